# -----------------------------------------------------------------------------
# droute_settings.tcl : settings of the detailed routing stage
# -----------------------------------------------------------------------------
# Only the detailed routing stage reads this file, so a change here redoes the
# detailed route and what follows, not the global route. Every value stays on
# one line.

# The router counts its passes from 0, and the last one named is run. Passes
# 0 to 2 reroute every net of each clip; from pass 3 on, only the clips that
# hold violations are routed again, so a pass costs less as the count falls.
# Up to run r31 the route stopped after pass 1 (25,059 violations left, 67
# minutes at 12 threads, 43.9 GB peak), so that fill, GDS and the sign-off
# run fitted one working session; the router's memory does not grow with its
# threads (36.5 GB at 6 threads in run r28c, 38.3 GB at 8 in r27), so route.mk
# gives it 12 threads.
set droute_end_iteration    9

# The router writes its database after every pass into this folder of the
# stage's build folder (drt_iterN.odb, about 200 MB each, 0.1 GB of memory),
# so that a route which is stopped keeps its passes.
set droute_snapshots        5_2_snapshots
