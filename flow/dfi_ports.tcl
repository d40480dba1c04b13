# DFI port registers and the mc_clk sinks

# Find the registers behind the DFI pins, by their clock pins.
proc dfi_port_clock_pins {} {
  set cells {}
  foreach path [find_timing_paths -from [get_ports dfi_* -filter "direction == input"] \
                  -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend cells [get_cells -of_objects [get_property $path endpoint]]
  }
  foreach path [find_timing_paths -to [get_ports dfi_* -filter "direction == output"] \
                  -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    lappend cells [get_cells -of_objects [get_property $path startpoint]]
  }
  set pins [dict create]
  foreach cell $cells {
    if {![regexp {^(SDF|DFF)} [get_property $cell ref_name]]} {
      continue
    }
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin lib_pin_name] eq "CLK"} {
        dict set pins [get_full_name $pin] $pin
      }
    }
  }
  return [dict values $pins]
}

# The mean latest arrival of the clock at some pins
proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# The register clock pins of one clock
proc clock_sinks {name} {
  set sinks {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[lmap c [get_property $pin clocks] {get_name $c}] eq $name
        && [regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# The registers below the clock gates, by instance name.
proc gated_registers {} {
  global block
  set gated [dict create]
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pending [list $net]
    while {[llength $pending]} {
      set net [lindex $pending 0]
      set pending [lrange $pending 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[string match BUF* [[$load getMaster] getName]]} {
          set below [[$load findITerm Y] getNet]
          if {$below ne "NULL"} {
            lappend pending $below
          }
        } else {
          dict set gated [$load getName] 1
        }
      }
    }
  }
  return $gated
}

# Split clock pins into groups of at most `size`, neighbours by x, so that
# one RVT BUFx4 delay buffer drives each group within the slew limit.
proc split_by_x {iterms size} {
  set sorted [lsort -command {apply {{a b} {
    lassign [$a getAvgXY] found ax ay
    lassign [$b getAvgXY] found bx by
    expr {$ax < $bx ? -1 : ($ax > $bx ? 1 : 0)}
  }}} $iterms]
  set count [expr {int(ceil([llength $sorted] / double($size)))}]
  set per [expr {int(ceil([llength $sorted] / double($count)))}]
  set groups {}
  for {set first 0} {$first < [llength $sorted]} {incr first $per} {
    lappend groups [lrange $sorted $first [expr {$first + $per - 1}]]
  }
  return $groups
}
