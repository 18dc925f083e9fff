# -----------------------------------------------------------------------------
# droute_settings.tcl : settings of the detailed routing stages
# -----------------------------------------------------------------------------
# Only the detailed routing stages read this file, so a change here redoes the
# detailed route and what follows, not the global route.

# The router counts its passes from 0. Passes 0 to 2 reroute every net of
# each clip; from pass 3 on, only the clips that hold violations are routed
# again.
#
# The route runs as two stages, each saved, so that a session that stops
# between them resumes at the second:
#   5_2_1_full   pass 0, which routes every net from the global route
#   5_2_route    pass 1, which reroutes every net of each clip on the loaded
#                wires, then the repair passes
# Pass 1 opens the second stage because it needs no violation markers: the
# router keeps them only in memory, and a stage that opened with repair passes
# had first to find them again with an incremental pass, which cost as much
# as a full pass (82 minutes in r37). The stepped router counts its passes
# from 0 again in a new session, and at its pass 0 it sets clips up only for
# offset 0, so that pass 1's offset of -2 stops it (seen on OpenROAD-flow-
# scripts' gcd example on ASAP7). The stage therefore steps one repair-mode
# pass first: with no markers loaded it routes nothing and takes no time, and
# pass 1 then runs as the router's pass 1.
# Each pass is one line of the router's own settings: clip size in
# global-route cells, clip offset, maze iterations, costs of a violation, of a
# marker and of a fixed shape, marker decay. The third full pass is left
# out: in r36 it took 61 minutes and took the violations from 26,725 to
# 24,003, where pass 3 took them to 2,746.
set droute_full_end_iteration 0
set droute_opening_pass       {7 0 8 8 32 16 0.95}
set droute_second_full_pass   {7 -2 3 8 8 8 0.95}
# No repair pass uses a clip offset that is a multiple of the clip size (0,
# or -7 at size 7): at those clip boundaries a repair pass stopped the router
# with DRT-1231 on each RTL laid out with this stage, at offset 0 on the D pin
# of u_snoop.response_op[55]_reg (run records r39 and r40, RTL of 7d7e811)
# and at offset -7 on the D pin of u_tracker.prior[1]_reg (run record r41,
# RTL of 9699a8b), while offsets -1 to -6 ran without a stop. The passes
# are the router's passes 3 to 8.
set droute_repair_passes {
  {7 -1 8 8 32 16 0.95}
  {7 -2 8 8 32 16 0.95}
  {7 -3 8 8 32 16 0.95}
  {7 -4 8 8 32 16 0.95}
  {7 -5 8 8 32 16 0.95}
  {7 -6 8 8 32 16 0.95}
}
foreach settings $droute_repair_passes {
  lassign $settings size offset
  if {$offset % $size == 0} {
    error "droute_settings: repair pass {$settings} has a clip offset that is a multiple of its clip size"
  }
}
