# Placement
source flow/common/views.tcl
set design $::env(DESIGN)
set out $::env(STAGE_DIR)
read_db $out/3_pdn.odb
read_sdc constraints/$design/func.sdc
source $platform/setRC.tcl
set block [ord::get_db_block]
proc worst_slack {} {
  return [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]]
}

source flow/common/dont_use.tcl

# Keep RVT logic for the clock trees to come, so that repair buffers and resized
# logic stay on LVT, and hold SLVT back until LVT has been tried.
set_dont_use [logic_cells R]
set slvt_logic [logic_cells SL]
set_dont_use $slvt_logic

# Stand each clock mux beside its clock pin, a row inside the core whose outer
# rows' rails end at the edge, and keep placement and repair off
# the clock entry. Timing-driven placement otherwise buffers the long net from
# the pin and clones the mux, and the tree builder later puts back such cells
# when they are taken out. The tree stage clears the marks.
set core [$block getCoreArea]
foreach port {core_clk mc_clk cfg_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    continue
  }
  set mux {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend mux [$iterm getInst]
    }
  }
  if {[llength $mux] != 1} {
    error "Clock: $port drives [llength $mux] cells, not one clock mux"
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + 270), [$core yMax] - 540)}]
  set x [expr {[$core xMin] + ($x - [$core xMin]) / 54 * 54}]
  set y [expr {[$core yMin] + ($y - [$core yMin]) / 270 * 270}]
  # Take the row's orientation, or the mux's rails face the wrong way and
  # short VDD to VSS. The orientation goes first, since setting it moves the
  # cell's origin.
  foreach row [$block getRows] {
    if {[[$row getBBox] yMin] == $y} {
      $mux setOrient [$row getOrient]
    }
  }
  $mux setLocation $x $y
  $mux setPlacementStatus FIRM
  $mux setDoNotTouch 1
  [$bterm getNet] setDoNotTouch 1
  [[$mux findITerm Y] getNet] setDoNotTouch 1
  puts "Clock: [$mux getName] on $port stands beside its pin"
}

# remove the buffers of synthesis and buffer the ports
remove_buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# buffer_ports skips inputs under case analysis, so scan_en, which reaches
# every scan flop, gets its port buffer here. Left on the port, its net drove
# 65 scan enables at 433 ps of slew (port-r10). At the top, scan_mode reaches
# the eight partitions, and left on its port it slewed up to 1.8 ns there
# (top-r10).
set held_ports [expr {$design eq "smc_top" ? {scan_en scan_mode} : {scan_en}}]
foreach port $held_ports {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] input_$port]
  set buffered [odb::dbNet_create $block net_input_$port]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $buffered
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $buffered
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

# Hold the port buffers that stand in a soft blockage at their pins during
# global placement, which would move them out of it. Legalization, which
# ignores soft blockages, then settles them there. The buffers stand on the
# pins, outside the core, so the test reaches 2 um past each blockage.
set held {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  foreach inst [$block getInsts] {
    if {![string match {input*} [$inst getName]] && ![string match {output*} [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= [$box xMin] - 2000 && $x <= [$box xMax] + 2000 && $y >= [$box yMin] - 2000 && $y <= [$box yMax] + 2000} {
      $inst setPlacementStatus FIRM
      lappend held $inst
    }
  }
}
puts "Placement: [llength $held] port buffers held at their pins"

# Global placement, timing and routability driven. The top holds its
# scheduler in a region at the centre of the south band, as the plan has it.
# Left free, global placement split the pick loop's registers between the west
# and east strips (top-r13: two wires of 207 and 250 ps in its worst path).
if {$design eq "smc_top"} {
  source flow/top_scheduler_region.tcl
} else {
  global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
    -pad_left 1 -pad_right 1
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement

# repair slew, capacitance and fanout, then legalize
repair_design
repair_tie_fanout -separation 2.0 [lindex [get_lib_pins */TIELOx1_ASAP7_75t_L/L] 0]
repair_tie_fanout -separation 2.0 [lindex [get_lib_pins */TIEHIx1_ASAP7_75t_L/H] 0]
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# Repair setup on LVT first. Gates are never cloned, because a cloned
# synchronizer stage would give a crossing a second first stage.
puts "Setup before repair: WNS [worst_slack] ps"
repair_timing -setup -repair_tns 100 -skip_gate_cloning -skip_vt_swap
detailed_placement
estimate_parasitics -placement
set slack [worst_slack]
puts "Setup after LVT repair: WNS $slack ps"

# Release SLVT only where LVT leaves a miss. The report below gives its share
# against the specification's 35%.
if {$slack < 0.0} {
  unset_dont_use $slvt_logic
  repair_timing -setup -repair_tns 100 -skip_gate_cloning
  detailed_placement
  estimate_parasitics -placement
  puts "Setup after SLVT repair: WNS [worst_slack] ps"
}

# finish legalization
optimize_mirroring
check_placement -verbose
write_db $out/4_place.odb
write_verilog $out/4_place.v

# Report cells, threshold flavours and utilization.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set counts [dict create cells 0 slvt 0 lvt 0 rvt 0 flops 0 gates 0 physical 0]
set cell_area 0.0
set block_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set block_area [expr {$block_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} {
    dict incr counts physical
    continue
  }
  dict incr counts cells
  switch -glob $name {
    *_ASAP7_75t_SL { dict incr counts slvt }
    *_ASAP7_75t_L { dict incr counts lvt }
    default { dict incr counts rvt }
  }
  if {[string match DFF* $name] || [string match SDF* $name]} {
    dict incr counts flops
  }
  if {[string match ICG* $name]} {
    dict incr counts gates
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu - $::env(PLL_KEEPOUT_UM) * $::env(PLL_KEEPOUT_UM)}]
set report [open $out/4_place.rpt w]
foreach key {cells flops gates rvt lvt slvt physical} {
  puts $report "${key} [dict get $counts $key]"
}
set slvt_share [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]
puts $report [format "slvt_pct %.1f" $slvt_share]
if {$slvt_share > 35.0} {
  puts [format "WARNING: SLVT on %.1f%% of the cells, over the specification's 35%%" $slvt_share]
}
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "block_area_um2 %.1f" $block_area]
puts $report [format "utilization_pct %.2f" [expr {100.0 * ($cell_area + $block_area) / $core_area}]]
if {$design eq "smc_top"} {
  set corners {}
  foreach inst [$block getInsts] {
    if {[string match u_scheduler.* [$inst getName]] && [[$inst getMaster] isSequential]} {
      set box [$inst getBBox]
      lappend corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set extent {}
  foreach index {0 1} {
    lappend extent [expr {double([tcl::mathfunc::min {*}[lmap corner $corners {lindex $corner $index}]]) / $dbu}]
  }
  foreach index {2 3} {
    lappend extent [expr {double([tcl::mathfunc::max {*}[lmap corner $corners {lindex $corner $index}]]) / $dbu}]
  }
  puts $report [format "scheduler_registers_box_um %.1f %.1f %.1f %.1f" {*}$extent]
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set paths [find_timing_paths -path_delay max -sort_by_slack -to [all_registers -clock $name -data_pins]]
  if {[llength $paths]} {
    puts $report [format "wns_to_%s_ps %.1f" $name [get_property [lindex $paths 0] slack]]
  }
}
puts $report "wns_ps [worst_slack]"
puts $report [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $report

# Report the worst paths with their levels of logic.
set report [open $out/4_place_paths.rpt w]
puts $report [format "%-9s %-6s %-60s %s" slack levels startpoint endpoint]
foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
  set levels 0
  set first ""
  catch {set first [get_full_name [get_cells -of_objects [get_property $path startpoint]]]}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] eq "output" && ![catch {get_cells -of_objects $pin} owner]
        && [get_full_name $owner] ne $first} {
      incr levels
    }
  }
  puts $report [format "%-9.1f %-6d %-60s %s" [get_property $path slack] $levels \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report
report_checks -path_delay max -sort_by_slack -group_path_count 5 -format full_clock_expanded -fields {fanout capacitance slew} \
  > $out/4_place_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $out/4_place_timing.rpt
