# smc_top functional mode

# memory clock
create_clock -name mc_clk -period 1066.667 [get_ports mc_clk]
set_clock_uncertainty -setup 30.0 [get_clocks mc_clk]
set_clock_uncertainty -hold 10.0 [get_clocks mc_clk]

# register clock, mc_clk divided by 2 outside the block with its rising edges on
# every other mc_clk rising edge, so both are timed together as single-cycle paths
create_clock -name cfg_clk -period 2133.334 -waveform {0.000 1066.667} [get_ports cfg_clk]
set_clock_uncertainty -setup 60.0 [get_clocks cfg_clk]
set_clock_uncertainty -hold 10.0 [get_clocks cfg_clk]

# Paths between mc_clk and cfg_clk take the larger uncertainty of the two,
# whichever clock captures them.
set_clock_uncertainty -setup 60.0 -from [get_clocks cfg_clk] -to [get_clocks mc_clk]
set_clock_uncertainty -setup 60.0 -from [get_clocks mc_clk] -to [get_clocks cfg_clk]

# core clocks
for {set core 0} {$core < 8} {incr core} {
  create_clock -name core${core}_clk -period 1000.000 [get_ports core${core}_clk]
  set_clock_uncertainty -setup 30.0 [get_clocks core${core}_clk]
  set_clock_uncertainty -hold 10.0 [get_clocks core${core}_clk]
}

# clock trees once built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# Scan is off in this mode, so every clock mux passes its functional clock and
# every clock gate follows its functional enable.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# boundary drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [get_ports dfi_* -filter "direction == output"]
set_load 10.0 [get_ports {core*_desc_* core*_wr_* core*_rd_*} -filter "direction == output"]
set_load 10.0 [get_ports axil_* -filter "direction == output"]
set_load 10.0 [get_ports {scan_out[*]}]

# The partitions' timing views give their pins no slew limit, so the kit's
# 320 ps applies to the whole design. Without it, repair left 100 partition
# pins over 320 ps, up to 1.9 ns on scan_mode.
set_max_transition 320.0 [current_design]

source /opt/signoff/sdc.tcl

# DFI, south edge
set dfi_outside [at_mean_arrival mc_clk]
set_input_delay {*}$dfi_outside -max 375.0 [get_ports dfi_* -filter "direction == input"]
set_input_delay {*}$dfi_outside -min 0.0 [get_ports dfi_* -filter "direction == input"]
set_output_delay {*}$dfi_outside -max 375.0 [get_ports dfi_* -filter "direction == output"]
set_output_delay {*}$dfi_outside -min 0.0 [get_ports dfi_* -filter "direction == output"]

# AXI4-Lite registers, north edge mid-way
set axil_outside [at_mean_arrival cfg_clk]
set_input_delay {*}$axil_outside -max 1000.0 [get_ports axil_* -filter "direction == input"]
set_input_delay {*}$axil_outside -min 0.0 [get_ports axil_* -filter "direction == input"]
set_output_delay {*}$axil_outside -max 1000.0 [get_ports axil_* -filter "direction == output"]
set_output_delay {*}$axil_outside -min 0.0 [get_ports axil_* -filter "direction == output"]

# The core ports' registers lie in the partitions, whose timing views hide
# their clock trees, so the top sees no register of a core clock. Once the
# trees are built, these budgets count from the partition's clock pin plus its
# mean register arrival behind the pin, written with the partition's timing
# views, so that the two always match (views/ keeps the final one). A
# session that loads several corners takes the slow corner's arrival, except
# for the minimum output budgets, which take the fast corner's. With the slow
# arrival there, hold at the fast corner read 127 ps pessimistic on every core
# output, and the hold buffers that the flow added cost the outputs' setup at
# the slow corner. The inputs' minimum budgets read hold at the fast corner
# optimistic by as much, which sign-off, one corner at a time, checks. A flat
# netlist shows the registers, and then the usual mean arrival applies.
proc partition_arrival {clock {side max}} {
  if {![info exists ::clock_tree_built] || !$::clock_tree_built || [llength [get_cells -quiet u_port0/*]]} {
    return 0.0
  }
  set views [expr {[info exists ::env(PORT_DIR)] ? $::env(PORT_DIR) : "build/smc_port"}]
  source $views/smc_port_arrival.tcl
  if {[info exists ::env(SIGNOFF_CORNER)]} {
    set corner $::env(SIGNOFF_CORNER)
  } elseif {![sta::multi_scene] && [info exists ::env(FLOW_CORNER)]} {
    set corner $::env(FLOW_CORNER)
  } elseif {$side eq "min"} {
    set corner FF
  } else {
    set corner SS
  }
  return [dict get $partition_arrival_ps $corner $clock]
}

# Give the reference of core N's budgets and the time behind it, for the
# maximum budgets and the minimum output budgets.
proc core_reference {core} {
  set inside [partition_arrival core_clk]
  if {$inside == 0.0} {
    return [list [at_mean_arrival core${core}_clk] 0.0 0.0]
  }
  set inside_min [partition_arrival core_clk min]
  return [list [list -clock core${core}_clk -reference_pin [get_pins u_port${core}/core_clk]] $inside $inside_min]
}

# core ports, north edge over their columns
for {set core 0} {$core < 8} {incr core} {
  set patterns [list core${core}_desc_* core${core}_wr_* core${core}_rd_*]
  set core_inputs [get_ports $patterns -filter "direction == input"]
  set core_outputs [get_ports $patterns -filter "direction == output"]
  lassign [core_reference $core] core_outside core_inside core_inside_min
  set_input_delay {*}$core_outside -max [expr {550.0 + $core_inside}] $core_inputs
  set_input_delay {*}$core_outside -min $core_inside $core_inputs
  set_output_delay {*}$core_outside -max [expr {550.0 - $core_inside}] $core_outputs
  set_output_delay {*}$core_outside -min [expr {-$core_inside_min}] $core_outputs
}

# Scan ports, west edge, held still by the tester in this mode. Each chain's
# ports are timed on the clock of its flops: the top's chains 0 to 2 on
# mc_clk and 3 on cfg_clk, and chains 0 and 1 of port n on its core clock and
# 2 and 3 on mc_clk. Nothing samples them in this mode, so their budget of
# 100 ps only keeps them constrained. A chain's end in the east partitions
# lies about 300 um from its pin.
set scan_clocks [list mc_clk {0 1 2} cfg_clk {3}]
for {set core 0} {$core < 8} {incr core} {
  lappend scan_clocks core${core}_clk [list [expr {4 + 4 * $core}] [expr {5 + 4 * $core}]]
  lappend scan_clocks mc_clk [list [expr {6 + 4 * $core}] [expr {7 + 4 * $core}]]
}
foreach {clock chains} $scan_clocks {
  if {[regexp {^core([0-7])_clk$} $clock -> core]} {
    lassign [core_reference $core] scan_outside scan_inside scan_inside_min
  } else {
    set scan_outside [at_mean_arrival $clock]
    set scan_inside 0.0
    set scan_inside_min 0.0
  }
  set scan_inputs [get_ports [lmap chain $chains {format {scan_in[%d]} $chain}]]
  set scan_outputs [get_ports [lmap chain $chains {format {scan_out[%d]} $chain}]]
  set_input_delay {*}$scan_outside -max [expr {100.0 + $scan_inside}] $scan_inputs
  set_input_delay {*}$scan_outside -min $scan_inside $scan_inputs
  set_output_delay {*}$scan_outside -max [expr {100.0 - $scan_inside}] $scan_outputs
  set_output_delay {*}$scan_outside -min [expr {-$scan_inside_min}] $scan_outputs
}

# Every reset is asserted asynchronously and released through a synchronizer in
# its own domain, so the resets are bounded like crossings and have no hold check.
set reset_ports [get_ports {mc_rst_n cfg_rst_n core*_rst_n}]
set_max_delay 1000.0 -ignore_clock_latency -from $reset_ports
# Hold is not checked on the asynchronous resets, whose release is synchronized.
set_false_path -hold -from $reset_ports
