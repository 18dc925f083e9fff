# -----------------------------------------------------------------------------
# views.tcl : hand-off abstract, timing models and mode constraints
# -----------------------------------------------------------------------------

source [file join [file dirname [file normalize [info script]]] setup.tcl]
if {[info exists ::env(THREADS)]} { set_thread_count $::env(THREADS) }
source [file join $root_dir build/tech/tech.tcl]
set view  $::env(VIEW)
set views [file join $pnr_dir views]
file mkdir $views
read_db [file join $pnr_dir 6_final.odb]
set block [ord::get_db_block]

proc microns {value} {
  format "%.3f" [expr {double($value) / [$::block getDbUnitsPerMicron]}]
}

proc rect_line {x1 y1 x2 y2} {
  return "        RECT [microns $x1] [microns $y1] [microns $x2] [microns $y2] ;"
}

# Each committed view opens with a banner that names its generator.
proc write_with_banner {path comment_open comment_close description text} {
  set rule [string repeat - 77]
  set handle [open $path w]
  puts $handle "$comment_open $rule$comment_close"
  puts $handle "$comment_open [file tail $path] : $description$comment_close"
  puts $handle "$comment_open $rule$comment_close"
  puts -nonewline $handle $text
  close $handle
}

switch -- $view {
  lef {
    # ---------------------------------------------------------------- abstract
    set die [$block getDieArea]
    if {[$die xMin] != 0 || [$die yMin] != 0} { error "views: the die does not start at the origin" }
    set width  [$die xMax]
    set height [$die yMax]
    set techdb [[ord::get_db] getTech]
    set signal_top [[$techdb findLayer $max_routing_layer] getRoutingLevel]
    set supply_top [[$techdb findLayer $max_supply_layer] getRoutingLevel]

    set lef [list "VERSION 5.8 ;" "BUSBITCHARS \"\[\]\" ;" "DIVIDERCHAR \"/\" ;" \
      "UNITS" "  DATABASE MICRONS [$block getDbUnitsPerMicron] ;" "END UNITS" "" \
      "MACRO cxlha" "  CLASS BLOCK ;" "  ORIGIN 0 0 ;" "  FOREIGN cxlha 0 0 ;" \
      "  SIZE [microns $width] BY [microns $height] ;"]

    # signal pins
    # Each pin's own track is cut out of the obstruction of its layer, one
    # spacing wide on each side and past its inner end, so that the parent can
    # reach it from outside the block.
    set cuts    [dict create]
    set depths  [dict create]
    set centres [dict create]
    set names {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] ni {POWER GROUND}} { lappend names [$bterm getName] }
    }
    foreach name [lsort -dictionary $names] {
      set bterm [$block findBTerm $name]
      lappend lef "  PIN $name" "    DIRECTION [$bterm getIoType] ;" "    USE [$bterm getSigType] ;" "    PORT"
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set layer [$box getTechLayer]
          lappend lef "      LAYER [$layer getName] ;" [rect_line [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
          if {[$box xMin] == 0} {
            lassign [list west [$box yMin] [$box yMax] [$box xMax]] edge low high reach
          } elseif {[$box xMax] == $width} {
            lassign [list east [$box yMin] [$box yMax] [expr {$width - [$box xMin]}]] edge low high reach
          } elseif {[$box yMin] == 0} {
            lassign [list south [$box xMin] [$box xMax] [$box yMax]] edge low high reach
          } elseif {[$box yMax] == $height} {
            lassign [list north [$box xMin] [$box xMax] [expr {$height - [$box yMin]}]] edge low high reach
          } else {
            error "views: pin $name lies on no edge"
          }
          set spacing [$layer getSpacing]
          set key [list [$layer getName] $edge]
          dict lappend cuts $key [list [expr {$low - $spacing}] [expr {$high + $spacing}]]
          set reach [expr {$reach + $spacing}]
          if {![dict exists $depths $key] || [dict get $depths $key] < $reach} { dict set depths $key $reach }
          dict lappend centres [list $edge [$layer getName]] [expr {($low + $high) / 2.0}]
        }
      }
      lappend lef "    END" "  END $name"
    }

    # supply pins
    # The M8 and M9 straps are the pins, so the parent's grid can land on any
    # of them.
    foreach net [$block getNets] {
      set use [$net getSigType]
      if {$use ni {POWER GROUND}} continue
      set shapes [dict create]
      foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
          if {[$wire isVia]} continue
          set level [[$wire getTechLayer] getRoutingLevel]
          if {$level <= $signal_top || $level > $supply_top} continue
          dict lappend shapes [[$wire getTechLayer] getName] \
            [rect_line [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
        }
      }
      if {![dict size $shapes]} { error "views: supply net [$net getName] has no strap above $max_routing_layer" }
      lappend lef "  PIN [$net getName]" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT"
      foreach layer [lsort [dict keys $shapes]] {
        lappend lef "      LAYER $layer ;" {*}[lsort -dictionary [dict get $shapes $layer]]
      }
      lappend lef "    END" "  END [$net getName]"
    }

    # obstructions
    # Every signal layer is routed over the whole block, so each one is
    # obstructed whole, less the pin cut-outs. M8 and M9 hold only the supply
    # pins and stay open.
    lappend lef "  OBS"
    foreach layer [$techdb getLayers] {
      if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $signal_top} continue
      set name [$layer getName]
      foreach edge {west east south north} {
        set depth($edge) [expr {[dict exists $depths [list $name $edge]] ? [dict get $depths [list $name $edge]] : 0}]
      }
      set boxes [list [list $depth(west) $depth(south) [expr {$width - $depth(east)}] [expr {$height - $depth(north)}]]]
      foreach edge {west east south north} {
        if {$depth($edge) == 0} continue
        if {$edge in {west east}} {
          set span [list 0 $height]
        } else {
          set span [list $depth(west) [expr {$width - $depth(east)}]]
        }
        set gaps {}
        set from [lindex $span 0]
        foreach cut [lsort -integer -index 0 [dict get $cuts [list $name $edge]]] {
          lassign $cut low high
          set low [expr {min($low, [lindex $span 1])}]
          if {$low > $from} { lappend gaps [list $from $low] }
          set from [expr {max($from, $high)}]
        }
        if {$from < [lindex $span 1]} { lappend gaps [list $from [lindex $span 1]] }
        foreach gap $gaps {
          lassign $gap low high
          switch -- $edge {
            west  { lappend boxes [list 0 $low $depth(west) $high] }
            east  { lappend boxes [list [expr {$width - $depth(east)}] $low $width $high] }
            south { lappend boxes [list $low 0 $high $depth(south)] }
            north { lappend boxes [list $low [expr {$height - $depth(north)}] $high $height] }
          }
        }
      }
      lappend lef "    LAYER $name ;"
      foreach box $boxes { lappend lef [rect_line {*}$box] }
    }
    lappend lef "  END" "END cxlha" "" "END LIBRARY" ""
    write_with_banner [file join $views cxlha.lef] "#" "" \
      "abstract of cxlha, written by flow/pnr/views.tcl" [join $lef "\n"]

    foreach key [lsort [dict keys $centres]] {
      set values [lsort -real [dict get $centres $key]]
      set closest {}
      foreach one [lrange $values 0 end-1] next [lrange $values 1 end] {
        if {$closest eq "" || $next - $one < $closest} { set closest [expr {$next - $one}] }
      }
      puts [format "views: %s pins on %s: %d, centres %s to %s um, closest pitch %s um" {*}$key \
        [llength $values] [microns [lindex $values 0]] [microns [lindex $values end]] \
        [expr {$closest eq "" ? "none" : [microns $closest]}]]
    }
    puts "views: abstract [microns $width] x [microns $height] um, [llength $names] signal pins,\
      M1 to $max_routing_layer obstructed"
  }

  ss - tt - ff {
    # ---------------------------------------------------------------- timing model
    # Only this corner's Liberty is loaded. With two corners in one session the
    # fast model took the slow corner's clock-to-output.
    set role [dict get {ss slow tt typical ff fast} $view]
    define_corners $view
    foreach path $::tech(lib_$role) { read_liberty -corner $view $path }
    foreach path $::tech(macro_libs) { read_liberty -corner $view $path }
    source [file join $root_dir flow/tech/design_setup.tcl]

    # The kit has one set of extraction rules, so the typical model reads the
    # same extraction as the other two.
    read_spef [file join $pnr_dir 6_final_[expr {$view eq "ff" ? "fast" : "slow"}].spef]
    read_sdc [file join $root_dir flow/sdc/cxlha_views.sdc]

    set model [file join $views cxlha_$view.lib]
    write_timing_model -library_name cxlha_$view -cell_name cxlha $model.part
    set handle [open $model.part]
    set text [read $handle]
    close $handle
    file delete $model.part
    if {![regexp {cell\s*\(\s*"?cxlha"?\s*\)} $text]} { error "views: $model holds no cell cxlha" }

    # The SRAM macros have only a typical model, which stands at every corner,
    # so a port arc that passes one is an estimate at SS and FF.
    set macro_inputs  {}
    set macro_outputs {}
    foreach master $::tech(macros) {
      foreach pin [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == $master" *]] {
        if {[get_property $pin direction] eq "input"} { lappend macro_inputs $pin } else { lappend macro_outputs $pin }
      }
    }
    set macro_arcs 0
    if {[llength $macro_inputs]} {
      incr macro_arcs [llength [find_timing_paths -from [all_inputs -no_clocks] -to $macro_inputs -unconstrained]]
    }
    if {[llength $macro_outputs]} {
      incr macro_arcs [llength [find_timing_paths -from $macro_outputs -to [all_outputs] -unconstrained]]
    }
    if {$view ne "tt"} {
      if {$macro_arcs} {
        set note "Port arcs that pass an SRAM macro rest on its typical-only model\n   and are estimates at this corner."
      } else {
        set note "No port arc passes an SRAM macro, whose model is typical-only."
      }
      set text "/* $note */\n$text"
    }
    write_with_banner $model "/*" " */" \
      "timing model of cxlha at [string toupper $view], written by flow/pnr/views.tcl" $text
    puts "views: [string toupper $view] model written, [expr {$macro_arcs ? "port paths through an SRAM macro" : "no port path through an SRAM macro"}]"

    # Clock arrival at every register and macro clock pin, measured from the
    # block's own clock pin, where the parent's tree ends.
    foreach clock [all_clocks] {
      set arrivals {}
      foreach pin [all_registers -clock [get_property $clock name] -clock_pins] {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
      set low  [tcl::mathfunc::min {*}$arrivals]
      set high [tcl::mathfunc::max {*}$arrivals]
      set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
      puts [format "views: %s %s clock, %d sinks, insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps" \
        [string toupper $view] [get_property $clock name] [llength $arrivals] $low $high $mean [expr {$high - $low}]]
    }
  }

  func - shift {
    # ---------------------------------------------------------------- mode constraints
    # The port budgets refer to the register nearest the mean clock arrival,
    # which is measured on the extracted parasitics of both corners.
    source [file join $root_dir flow/tech/libs.tcl]
    source [file join $root_dir flow/tech/design_setup.tcl]
    foreach corner {slow fast} {
      read_spef -corner $corner [file join $pnr_dir 6_final_$corner.spef]
    }
    set ::clock_tree_built 1
    read_sdc [file join $root_dir flow/sdc/cxlha_$view.sdc]
    write_sdc -no_timestamp [file join $views cxlha_$view.sdc]
    puts "views: $view constraints written, [llength [all_clocks]] clocks"
  }

  default {
    error "views: unknown view '$view'"
  }
}
