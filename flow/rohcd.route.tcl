# rohcd route settings

# Route the top on 14 threads, leaving one core. On 8, its detailed route took 58, 67 and 40 minutes for its first
# three passes and used 25 GB (run 20); on 12 it took 2 h 31 min (run 32) and 26.9 GB at its peak (run 34). No other
# stage of the top runs beside it.
set route_threads 14

# End the detailed route with pass 8, the ninth, since passes count from 0. The first three passes left 21,827, 4,228
# and 3,375 violations in 2.7 hours (run 20), and a route that leaves markers still serves a first signoff run, with
# the markers listed in signoff/pending. In run 22 the fourth pass took the count to 266 and the ninth to 1.
set droute_end_iter 8

# Route globally and repair on 4 threads, since global routing and repair use one thread for most of their time
set groute_threads 4

# Delay cells for the hold repair on the global route, which the kit's list of cells not to use otherwise bars. At FF,
# HB4xp67 gives about 35 ps into a register's data pin for 1.4 times the area of BUFx2, which gives about 13. The
# repair's 1,955 BUFx2 put 1,064 cells within 20 um of the ingress's input pins on the west edge, beside the tree's
# own hold cells; the full global route that followed detoured the ingress's nets and clocks there (a data net of
# 1,101 ps and the held clock 928 ps late at SS), and the incremental routes of runs 39, 41 and 44 did not end (run 45).
set hold_delay_cells [lmap vt $vt_flavours {string cat HB*xp67_ASAP7_75t_ $vt}]
