# Timing ECO on the routed layout
source flow/common/corners.tcl
set design $::env(DESIGN)
set out $::env(STAGE_DIR)
read_db $out/8_route.odb
set block [ord::get_db_block]
proc worst {kind} {
  return [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $kind]]]
}

# Time both corners on the routed wires, extracted in a session of their own
# because extraction drops the router's patches from the database.
read_spef -corner ss $out/8_route.spef
read_spef -corner ff $out/8_route.spef
set ::clock_tree_built 1
read_sdc constraints/$design/func.sdc
puts "Routed: setup [worst max] ps, hold [worst min] ps"

# Swap the logic cells of failing paths to SLVT. A cell's flavours share its
# layout apart from the implant, so every wire stays as routed. The resizer's
# own threshold swap crashed here, and any other repair would need a new
# detailed route, which rips up every net.
set swapped {}
for {set pass 1} {$pass <= 10} {incr pass} {
  set paths [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 -slack_max 0.0]
  if {![llength $paths]} {
    break
  }
  set count 0
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL"} {
        continue
      }
      set name [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $name -> stem] || [regexp {^(SDF|DFF|ICG|BUFx16f|BUFx12f)} $name]} {
        continue
      }
      set clocked 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set clocked 1
        }
      }
      set faster [[ord::get_db] findMaster ${stem}SL]
      if {$clocked} {
        continue
      }
      if {$faster eq "NULL" || [$faster getWidth] != [[$inst getMaster] getWidth]} {
        continue
      }
      $inst swapMaster $faster
      dict set swapped [$inst getName] 1
      incr count
    }
  }
  puts "ECO pass $pass: [llength $paths] failing endpoints, $count cells swapped, setup [worst max] ps"
  if {!$count} {
    break
  }
}
puts "ECO: [dict size $swapped] cells on SLVT, setup [worst max] ps, hold [worst min] ps"

# Limit hold buffers to the area that keeps them under 8% of the cell area.
# The repair's own limit counts instances, and its delay cells are larger than
# the average cell, so a limit of 5% took the top to 11.4%.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cell_count
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
if {$hold_count} {
  set buffer_area [expr {$hold_area / $hold_count}]
} else {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set buffer_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set allowed [expr {max(int((0.075 * $cell_area - $hold_area) / 0.925 / $buffer_area), 0)}]
puts [format "ECO: hold buffers %.2f%% of %.1f um2, room for %d more of %.3f um2" \
  [expr {100.0 * $hold_area / $cell_area}] $cell_area $allowed $buffer_area]
if {[worst min] < 0.0 && !$allowed} {
  puts "ECO: no room for hold buffers, hold left at [worst min] ps"
}

# Collect the signal nets of the markers that the detailed route left, to be
# routed again with the nets that this stage touches.
set marked [dict create]
set report [open $out/8_route_drc.rpt]
foreach line [split [read $report] \n] {
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet [string map {\\ {}} $name]]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set marked $name $net
    }
  }
}
close $report
puts "ECO: [dict size $marked] signal nets in the detailed route's markers"

# Where routing leaves hold misses, insert hold buffers on the routed layout,
# route their nets globally and route the layout again in detail. The fill
# comes out to give them room, every other cell is locked, and the fill goes
# back afterwards. At the top, the DFI port registers' clocks are balanced
# first. A partition without hold misses or markers is written as it is.
set top [expr {$design eq "smc_top"}]
if {$top || ([worst min] < 0.0 && $allowed) || [dict size $marked]} {
  set max_layer $::env(MAX_LAYER)
  set_routing_layers -signal M2-$max_layer -clock $::env(CLOCK_MIN_LAYER)-$max_layer
  remove_fillers
  set locations [dict create]
  foreach inst [$block getInsts] {
    dict set locations [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  global_route -start_incremental
  if {$top} {
    source flow/top_port_eco.tcl
  }
  source flow/common/dont_use.tcl
  set_dont_use [logic_cells R]
  # The repair stops with RSZ-0060 once it reaches its buffer limit, and the
  # buffers that it inserted up to then stay.
  if {[worst min] < 0.0 && $allowed} {
    if {[catch {repair_timing -hold -hold_margin 5 -skip_gate_cloning \
      -max_buffer_percent [format %.3f [expr {100.0 * $allowed / $cell_count}]]} message]} {
      if {![string match *RSZ-0060* $message]} {
        error $message
      }
      puts "ECO: hold repair stopped at its buffer limit, hold [worst min] ps"
    }
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $locations [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # Clear the padding again, or the final placement check holds the locked
  # cells to it and fails (439 cells at the top).
  set_placement_padding -global -left 0 -right 0

  # Count the nets whose pins are new, moved or resized.
  set touched $marked
  set added 0
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $locations $name]} {
      incr added
    } elseif {[dict get $locations $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
      lappend moved $name
    } else {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  puts "ECO: $added new cells, [llength $moved] cells moved or resized ([join [lrange $moved 0 4] {, }]), [dict size $touched] nets touched"
  global_route -end_incremental -allow_congestion

  # Route the touched nets again. The detailed router stopped twice on the
  # partition with a pin of an untouched scan flop's enable net left without
  # an access point (DRT-1231); every signal net is then routed again on its
  # global route guides. The top goes there at once, since its touched nets
  # cover the die: each round of its incremental route took as long as one of
  # a full route (35 min), and it stopped on DRT-1231 in the third.
  dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set route_all [expr {$top && [dict size $touched] > 0}]
  if {![dict size $touched]} {
    puts "ECO: no net touched"
  } elseif {!$top && [catch {detailed_route -output_drc $out/8_eco_drc.rpt -droute_end_iter 5 -verbose 1} message]} {
    puts "ECO: detailed route of the touched nets stopped ($message)"
    set route_all 1
  }
  if {$route_all} {
    puts "ECO: routing every signal net again"
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    detailed_route -output_drc $out/8_eco_drc.rpt -droute_end_iter 5 -verbose 1
  }
  filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
    FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
  global_connect
  check_placement -verbose
}
write_db $out/8_eco.odb
