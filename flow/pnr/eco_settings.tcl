# -----------------------------------------------------------------------------
# eco_settings.tcl : settings of the routed ECO
# -----------------------------------------------------------------------------
# Only the ECO stage reads this file, so a change here redoes the ECO and what
# follows, not the route.

# A setup swap needs this much hold slack (ps) at the cell's output, and a
# hold swap this much setup slack, enough for the change of flavour.
set eco_setup_rounds        8
set eco_setup_paths         5000
set eco_hold_keep           15.0
set eco_hold_rounds         6
set eco_hold_paths          5000
set eco_setup_keep          40.0
# Hold is repaired to this slack (ps): the session loads both corners and so
# takes one reference register for the port budgets, where sign-off takes the
# one nearest each corner's own mean.
set eco_hold_target         5.0
# Rounds of faster drivers on nets over their slew or capacitance limit.
set eco_slew_rounds         3
