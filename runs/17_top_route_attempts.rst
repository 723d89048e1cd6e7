=====================================
Run 17: the top's route, two attempts
=====================================

``make top-route`` on the clock tree of run 16, with CUGR as the top's
global router (M1 as its lowest layer, so that it uses M2). Neither attempt
reached the detailed router.

Attempt 1 repaired against the CUGR estimate. The first global route left
2,468 wires of overflow (``Min resource: -7.05``), but the estimate read
-2,031.3 ps of setup at SS. CUGR had taken some payload nets on long detours,
one of them 138.6 fF with a 3.8 ns slew at its load. Setup repair took that
to -522.4 ps (34 endpoints, worst at ``scan_out[39]``). Hold repair then ran
for over 10 minutes without finishing a pass of 2,047 endpoints (-127.7 ps),
each buffer being routed again incrementally, and the run was stopped.

Attempt 2 repaired the top against placement estimates after the first
global route. Repair took a few minutes: setup -102.8 ps on 14 endpoints
(``u_top_node.fb_records[15]``), and 24 hold buffers. The second global
route of the repaired placement overflowed by 35,999 wires (27,664 nets),
with its worst gcell short by 187 tracks at x 138.5, y 169.3 um, the corner
of lane 2 where the four lanes' clock pins and the two channels meet. It
then stopped with GRT-0076 (``clknet_2_2_0_clk`` has no route guides).

Lines from the tool reports::

    Total wire overflow:   2468      Min resource: -7.049999999999999     (first route)
    route_global: worst setup slack -2031.3 ps, setup TNS -346284.1 ps (ss), worst hold slack -409.3 ps (ff)
        final |       8 |      33 |        6 |      0 |     6 |    -0.0% | -102.784 | ... | u_top_node.fb_records\[15\]_reg/D
    [INFO RSZ-0032] Inserted 24 hold buffers.
    Total wire overflow:   35999     Min resource: -187.0333333333333     Bottleneck: (1, 243, 297)
    [ERROR GRT-0076] Net clknet_2_2_0_clk does not have route guides.

A test on the clock-tree database showed the cause. Two CUGR routes in a
row in one session, with nothing changed between them, gave 2,468 and then
35,517 wires of overflow (``Min resource: -187.03`` again), and the second
stopped on the same GRT-0076. The second route of a session starts from the
first one's usage, so the crowding is not in the placement. The route stage
now repairs the top against placement estimates first and routes it with
CUGR once, ahead of fill and detailed routing.

Attempt 3 ran the stage as it now stands. Its single CUGR route left 2,637
wires of overflow, and its estimate read -2,241.8 ps of setup and -1,432.5 ps
of hold, so the long routes of the first attempt remain. The first call of
the detailed router stopped at once on ``-bottom_routing_layer`` (DRT-0509),
which this OpenROAD no longer takes; the stage now sets the layers with
``set_routing_layers``. The detailed router then started from the same
global route. After 45 minutes at 8 threads its first pass was 80% done with
14,845 violations, against 9,605 at the end of the lane's first pass, and it
could not end within the session.

The top has no detailed route and no GDS in this record.
