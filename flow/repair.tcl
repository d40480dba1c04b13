# Timing repair after the trees
source flow/common/corners.tcl
set design $::env(DESIGN)
set out $::env(STAGE_DIR)
read_db $out/6_scan.odb
set block [ord::get_db_block]
source $platform/setRC.tcl

# Buffer the scan enable, which reaches every scan flop. Both modes hold it
# constant, so repair under either SDC leaves it alone. Repair here runs on
# the Liberty limits alone, with the clock nets kept out of it.
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend clock_nets $net
  }
}
estimate_parasitics -placement

# The partitions' timing views give their pins no slew limit, so hold the top
# to the kit's 320 ps here too, or scan_mode, which both modes hold constant,
# reaches them unrepaired.
if {$design eq "smc_top"} {
  set_max_transition 320.0 [current_design]
}
repair_design -slew_margin 30 -cap_margin 20
foreach net $clock_nets {
  $net setDoNotTouch 0
}
set_placement_padding -global -left 1 -right 1
detailed_placement
set ::clock_tree_built 1
read_sdc constraints/$design/func.sdc
set_wire_rc -clock -layer $::env(CLOCK_RC_LAYER)
source flow/common/dont_use.tcl
estimate_parasitics -placement

# Repair setup, then hold at both corners with a small margin for routing.
# Repair takes LVT and SLVT logic and leaves RVT to the clock trees.
set_dont_use [logic_cells R]
proc worst {kind} {
  return [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $kind]]]
}
puts "Setup before repair: WNS [worst max] ps, hold [worst min] ps"
# At the top, buffering moves spent over 40 minutes on the first endpoint
# once the trees were built, so repair there resizes and swaps only, and on
# the worst quarter of the failing endpoints. Repair of all of them had not
# finished after 35 minutes.
set setup_moves [list -repair_tns 100]
if {$design eq "smc_top"} {
  set setup_moves [list -repair_tns 25 -sequence unbuffer,vt_swap,sizeup,swap]
}
repair_timing -setup -skip_gate_cloning -setup_margin 5 {*}$setup_moves
puts "Setup after repair: WNS [worst max] ps"
repair_timing -hold -hold_margin 5 -skip_gate_cloning
puts "Hold after repair: WNS [worst min] ps, setup [worst max] ps"
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
estimate_parasitics -placement
puts "Functional mode: setup [worst max] ps, hold [worst min] ps"
write_db $out/6_repair.odb
