=============================================
Run 21: the lane's full signoff after run 19
=============================================

``signoff run signoff/rohcd_lane.toml -j 6 --record`` on the lane finished
from its post-route stage (run 19), with the views written again, one corner
a session.

A first run was stopped after its layout checks had failed:

- routing: 13,825 Min_Area markers on M2 and about 5,000 other markers. The
  post-route stage had written its database after extracting it, and
  extraction drops the router's patches. The stage now extracts in a session
  of its own and keeps its database whole.
- lvs, ``gds/wires``: 10 wires of the database were missing from the GDS,
  each at a flop pin. OpenROAD draws each segment of a path with its own end
  extensions, so a 3 nm last segment with no extension at its end leaves the
  segment before it reaching 6 nm past the path's end. The DEF reader that
  streams the GDS stops the path at its last point. ``flow/finish.tcl`` now
  lists every wire segment as the database draws it, and ``flow/gds.py`` adds
  those shapes to the GDS.

The post-route database was not routed again for this. Its 1,077 cell swaps
were applied to the routed database that the stage had saved before
extracting (``postroute_routed.odb``, with its patches), and the result took
the stage's place. The stage as it now stands, with its extraction in a
session of its own, has not been run from the start.

The second run passed every check:

Lines from the report::

    PASS  lvs          7 of 7 items passed
    PASS  slack        54 of 54 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    figures: setup_slack_ns=0.000166 hold_slack_ns=0.005442 power_mw=17.738 wire_length_um=2.2432e+05
    SIGNOFF PASS rohcd_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Run 15
     - Run 21
   * - slack, setup at SS
     - -32.35 ps, 29 endpoints
     - +0.17 ps
   * - slack, hold at FF
     - +8.0 ps
     - +5.4 ps
   * - routing
     - 1 marker
     - none
   * - lvs
     - passes
     - passes (after the GDS fix above)
   * - power (storm)
     - 17.71 mW
     - 17.74 mW
   * - verdict
     - SIGNOFF FAIL
     - SIGNOFF PASS

The setup margin in ``signoff`` is 0.17 ps, against +6.9 ps in the flow's own
report of the same database, so the two differ by 6.7 ps on the worst path.
The stage's 20 ps target margin was not reached (run 19). Any change that
moves a wire of the lane can take it under zero, so the lane is signed off as
it stands in the build, and its outline and layout must not change without
another full run.
