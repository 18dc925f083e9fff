# -----------------------------------------------------------------------------
# droute_settings.tcl : settings of the detailed routing stages
# -----------------------------------------------------------------------------
# Only the detailed routing stages read this file, so a change here redoes the
# detailed route and what follows, not the global route.

# The router counts its passes from 0, and the last one named is run. Passes
# 0 to 2 reroute every net of each clip; from pass 3 on, only the clips that
# hold violations are routed again.
#
# The route runs as two stages, each saved, so that a session that stops
# between them resumes at the second:
#   5_2_1_full   passes 0 and 1, which reroute every net of each clip
#   5_2_route    one incremental pass, which routes only nets without wires
#                and finds the violations again, then the repair passes
# The incremental pass costs about as much as a full pass (82 minutes in
# r37), so the repair passes are not split further.
# The repair passes take the router's own settings of its passes 3 to 9, one
# line each: clip size in global-route cells, clip offset, maze iterations,
# costs of a violation, of a marker and of a fixed shape, marker decay. The
# third full pass is left out: in r36 it took 61 minutes and took the
# violations from 26,725 to 24,003, where pass 3 took them to 2,746. On this
# machine r37's pass 0 took 80 minutes on 14 threads (81,685 violations).
set droute_full_end_iteration 1
set droute_incremental_pass   {7 0 3 8 0 8 0.95}
set droute_repair_passes {
  {7  0 8 8 32 16 0.95}
  {7 -1 8 8 32 16 0.95}
  {7 -2 8 8 32 16 0.95}
  {7 -3 8 8 32 16 0.95}
  {7 -4 8 8 32 16 0.95}
  {7 -5 8 8 32 16 0.95}
  {7 -6 8 8 32 16 0.95}
}

# The full passes write the database after each pass into a folder of the
# build folder named after the stage (drt_iterN.odb, about 200 MB each), so
# that a route which is stopped keeps its passes.
set droute_snapshots          1
