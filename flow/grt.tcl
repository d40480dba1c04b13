# Global routing and repair
source flow/common/corners.tcl
set design $::env(DESIGN)
set out $::env(STAGE_DIR)
read_db $out/6_hold.odb
set block [ord::get_db_block]
source $platform/setRC.tcl
source flow/common/dont_use.tcl
set_dont_use [logic_cells R]
set max_layer $::env(MAX_LAYER)
set clock_bottom $::env(CLOCK_MIN_LAYER)
proc worst {kind} {
  return [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $kind]]]
}

# Signals use M2 up to the level's top layer, and clocks the upper layers.
set_routing_layers -signal M2-$max_layer -clock $clock_bottom-$max_layer
set_global_routing_layer_adjustment M2-$max_layer 0.25

# At the top, M6 and M7 carry the feedthroughs over the partitions, whose
# abstracts block M1 to M5, so little of them is held back for the router.
if {$max_layer eq "M7"} {
  set_global_routing_layer_adjustment M6-M7 0.05
}
set_macro_extension 2

# At the top, the router relaxed the clock nets' non-default rules one net at
# a time, with another ten rounds after each, for over an hour. The top's
# clock nets are therefore routed on the default rule.
if {$design eq "smc_top"} {
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
    }
  }
}

# The route goes on with any overflow that the rip-up rounds leave, which
# the detailed router and sign-off's routing check then judge. In the
# partition one gcell at the pin-dense north-west corner kept an overflow of
# one track after 20 rounds. At the top, 20 rounds ran for over an hour
# without clearing the overflow, so it stops after ten.
set iterations [expr {$design eq "smc_top" ? 10 : 20}]
global_route -congestion_iterations $iterations -allow_congestion -congestion_report_file $out/7_grt_congestion.rpt -verbose
estimate_parasitics -global_routing

# Repair the scan enable's buffer tree on the routed estimate. Both modes hold
# scan_en constant, so this repair runs on the Liberty limits alone, before the
# constraints are read, with the clock nets kept out of it.
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "CLOCK" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend clock_nets $net
  }
}
repair_design -slew_margin 20 -cap_margin 20
foreach net $clock_nets {
  $net setDoNotTouch 0
}
set ::clock_tree_built 1
read_sdc constraints/$design/func.sdc
estimate_parasitics -global_routing
puts "After global route: setup [worst max] ps, hold [worst min] ps"

# Repair slew and capacitance on the routed estimate, then timing.
repair_design
set_placement_padding -global -left 1 -right 1
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $out/7_grt_congestion_design.rpt
estimate_parasitics -global_routing
# At the top repair resizes and swaps only, as after the tree.
set setup_moves [list -repair_tns 100]
if {$design eq "smc_top"} {
  set setup_moves [list -repair_tns 25 -sequence unbuffer,vt_swap,sizeup,swap]
}
repair_timing -setup -skip_gate_cloning -setup_margin 5 {*}$setup_moves

# After the setup repair, 25 signal pins of the top were over the slew limit
# (top-r8), so repair slew and capacitance once more there.
if {$design eq "smc_top"} {
  repair_design
}

# Hold repair on this estimate had not ended after an hour on 2,103 endpoints
# at the top (top-r3), so the top repairs hold on its extracted routed layout
# in the ECO stage instead.
if {$design ne "smc_top"} {
  repair_timing -hold -hold_margin 10 -skip_gate_cloning
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $out/7_grt_congestion_timing.rpt
estimate_parasitics -global_routing
check_placement -verbose
puts "After repair: setup [worst max] ps, hold [worst min] ps"
report_check_types -max_slew -max_capacitance -max_fanout -violators
write_db $out/7_grt.odb
