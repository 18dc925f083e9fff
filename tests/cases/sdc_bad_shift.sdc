# -----------------------------------------------------------------------------
# sdc_bad_shift.sdc : deliberate bad input, scan_en held in shift
# -----------------------------------------------------------------------------

# The shift constraints with scan_en held at 1, which leaves its tree to the
# scan inputs untimed in every mode. The SDC check must report it.
source [file join [file dirname [file normalize [info script]]] ../../flow/sdc/cxlha_shift.sdc]

# Deliberate fault: scan_en held by case analysis.
set_case_analysis 1 [get_ports scan_en]
