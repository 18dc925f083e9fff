# -----------------------------------------------------------------------------
# clock_tree_check.tcl : clock insertion and skew over every sink
# -----------------------------------------------------------------------------
# Run as: CLOCK_DATABASE=x.odb CLOCK_CORNER=slow openroad -exit clock_tree_check.tcl
# Optional: CLOCK_SETTINGS (limits), CLOCK_SPEF, CLOCK_REPORT.

set root_dir [file normalize [file join [file dirname [file normalize [info script]]] ..]]
set database $::env(CLOCK_DATABASE)
set corner   $::env(CLOCK_CORNER)
set settings [expr {[info exists ::env(CLOCK_SETTINGS)] ? $::env(CLOCK_SETTINGS) : "$root_dir/flow/pnr/settings.tcl"}]
set sdc      [expr {[info exists ::env(PNR_SDC)] ? $::env(PNR_SDC) : "$root_dir/flow/sdc/cxlha_flow.sdc"}]

proc fail_now {text} {
  puts "clock_tree_check: FAIL: $text"
  exit 1
}

# ---------------------------------------------------------------- limits
set limits [interp create -safe]
if {[catch {$limits invokehidden source $settings} message]} { fail_now "cannot read $settings: $message" }
foreach key {clock_insertion_limit clock_skew_limit sram_clock_pin} {
  if {![$limits eval info exists $key]} { fail_now "$settings lacks $key" }
  set $key [$limits eval set $key]
}
interp delete $limits
if {![file isfile $database]} { fail_now "no database $database" }
if {$corner ni {slow fast}} { fail_now "unknown corner '$corner'" }

# ---------------------------------------------------------------- session
# One corner a session, so that no arrival mixes two of them.
read_db $database
source [file join $root_dir build/tech/tech.tcl]
define_corners $corner
foreach path $::tech(lib_$corner) { read_liberty -corner $corner $path }
foreach path $::tech(macro_libs) { read_liberty -corner $corner $path }
read_sdc $sdc
source [file join $root_dir flow/tech/design_setup.tcl]
# The parasitics are estimated after the constraints that propagate the
# clocks: OpenROAD leaves the wires of ideal clock nets out of the estimate,
# and up to run r32 this stage timed the clock without its wires (run r32,
# section 4).
set ::clock_tree_built 1
read_sdc $sdc
if {[info exists ::env(CLOCK_SPEF)]} {
  read_spef $::env(CLOCK_SPEF)
} else {
  estimate_parasitics -placement
}

# ---------------------------------------------------------------- sinks
# Late rising arrival at every register and macro clock pin, in ps.
set macro_pins [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_pins [string map {\\ ""} "[$inst getName]/$sram_clock_pin"] $inst
  }
}
set failures {}
set lines [list "clock tree at the $corner corner, late rising arrival at each sink (ps)" ""]
lappend lines [format "%-8s%8s%8s%10s%10s%10s%10s" clock sinks macros min mean max skew]
set sinks [dict create]
foreach clock [all_clocks] {
  set name [get_property $clock name]
  set arrivals {}
  set macros 0
  foreach pin [all_registers -clock $name -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    set full [get_full_name $pin]
    dict set sinks $name $full $arrival
    lappend arrivals $arrival
    if {[dict exists $macro_pins $full]} { incr macros }
  }
  if {![llength $arrivals]} {
    lappend failures "$name: no sinks"
    continue
  }
  set low  [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  lappend lines [format "%-8s%8d%8d%10.1f%10.1f%10.1f%10.1f" $name [llength $arrivals] $macros $low $mean $high \
    [expr {$high - $low}]]
  if {$high > $clock_insertion_limit} {
    lappend failures [format "%s: insertion %.1f ps over %.0f ps" $name $high $clock_insertion_limit]
  }
  if {$high - $low > $clock_skew_limit} {
    lappend failures [format "%s: skew %.1f ps over %.0f ps" $name [expr {$high - $low}] $clock_skew_limit]
  }
}

# ---------------------------------------------------------------- macro clock pins
lappend lines "" [format "%-56s%8s%10s" "macro clock pin" clock arrival]
dict for {label inst} $macro_pins {
  set iterm [$inst findITerm $sram_clock_pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    lappend failures "$label is on no net"
    lappend lines [format "%-56s%8s" $label none]
    continue
  }
  set names {}
  foreach clock [get_property [get_pins $label] clocks] { lappend names [get_property $clock name] }
  if {[llength $names] != 1 || ![dict exists $sinks [lindex $names 0] $label]} {
    lappend failures "$label is no sink of one clock ([join $names] )"
    lappend lines [format "%-56s%8s" $label [expr {[llength $names] ? [join $names] : "none"}]]
    continue
  }
  lappend lines [format "%-56s%8s%10.1f" $label $names [dict get $sinks $names $label]]
}
if {![dict size $macro_pins]} { lappend failures "the design holds no macro" }

# ---------------------------------------------------------------- extremes
dict for {name pins} $sinks {
  set ranked [lsort -real -stride 2 -index 1 $pins]
  lappend lines "" "$name: earliest and latest sinks"
  foreach {pin arrival} [concat [lrange $ranked 0 5] [lrange $ranked end-5 end]] {
    lappend lines [format "  %-70s%10.1f" $pin $arrival]
  }
}

lappend lines ""
foreach text $failures { lappend lines "FAIL: $text" }
lappend lines [format "clock_tree_check: %s corner %s, limits %.0f ps insertion, %.0f ps skew" $corner \
  [expr {[llength $failures] ? "FAIL" : "PASS"}] $clock_insertion_limit $clock_skew_limit]
set text [join $lines "\n"]
puts $text
if {[info exists ::env(CLOCK_REPORT)]} {
  set handle [open $::env(CLOCK_REPORT) w]
  puts $handle $text
  close $handle
}
exit [expr {[llength $failures] ? 1 : 0}]
