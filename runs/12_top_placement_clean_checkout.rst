=================================================
Run 12: the top placed again from a clean checkout
=================================================

A clean clone of commit 2b346ce, with an empty ``build/``, was taken through
``make top-place LANE_VIEW_STAGE=place``: both syntheses, the lane to
placement and its views, then the top's floorplan, grid, scan and placement.
It gave the same figures as the working build, so the placement is rebuilt
from committed files alone.

Lines from the tool reports::

    rohcd_lane: 30060 cells synthesized; rohcd: 20186 cells synthesized
    place: worst setup slack 0.1 ps, setup TNS 0.0 ps (ss), worst hold slack 2.7 ps (ff)       (lane)
    place: 32860 cells, cell area 4981 um2, utilization 53.9% of the core less macros, SLVT 0.1% of cells
    place: worst setup slack 0.1 ps, setup TNS 0.0 ps (ss), worst hold slack -3.5 ps (ff)      (top)
    place: 33038 cells, cell area 4699 um2, utilization 12.8% of the core less macros, SLVT 0.2% of cells

Both levels are within the trial's 62 ps at SS after placement with ideal
clocks.
