# rohcd route settings

# Route the top on 12 threads. On 8, its detailed route took 58, 67 and 40 minutes for its first three passes and
# used 25 GB (run 20), and no other stage of the top runs beside it.
set route_threads 12

# Stop the detailed router after its eighth pass. On the same placement its first three passes left 21,827, 4,228
# and 3,375 violations (run 20), so the later passes gain little each. A route that leaves markers is still a routed
# database for a first signoff run; the markers stay listed in signoff/pending.
set droute_end_iter 8
