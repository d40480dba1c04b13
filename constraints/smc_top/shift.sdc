# smc_top scan shift mode

# scan clock
create_clock -name scan_clk -period 5000.000 [get_ports scan_clk]
set_clock_uncertainty -setup 30.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 10.0 [get_clocks scan_clk]

# clock trees once built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_*]

# Shift selects scan_clk at every clock mux of both levels and opens every
# clock gate, so all flops shift on one clock.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The functional clocks are deselected at every clock mux while shifting, and
# the partitions' timing views know them only by their own clock pins, so they
# are held still in this mode.
set_case_analysis 0 [get_ports {mc_clk cfg_clk core*_clk}]

# boundary drive and load
set data_patterns {dfi_* axil_* core*_desc_* core*_wr_* core*_rd_*}
set data_inputs [get_ports $data_patterns -filter "direction == input"]
set data_outputs [get_ports $data_patterns -filter "direction == output"]
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5.0 [get_ports dfi_* -filter "direction == output"]
set_load 10.0 [get_ports {core*_desc_* core*_wr_* core*_rd_* axil_*} -filter "direction == output"]
set_load 10.0 $scan_outputs

# The partitions' timing views give their pins no slew limit, so the kit's
# 320 ps applies to the whole design. Without it, repair left 100 partition
# pins over 320 ps, up to 1.9 ns on scan_mode.
set_max_transition 320.0 [current_design]

source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# scan chains, west edge
set_input_delay {*}$scan_outside -max 1000.0 $scan_inputs
set_input_delay {*}$scan_outside -min 0.0 $scan_inputs
set_output_delay {*}$scan_outside -max 1000.0 $scan_outputs
set_output_delay {*}$scan_outside -min 0.0 $scan_outputs

# functional ports, timed on scan_clk with the core ports' budget
set_input_delay {*}$scan_outside -max 550.0 $data_inputs
set_input_delay {*}$scan_outside -min 0.0 $data_inputs
set_output_delay {*}$scan_outside -max 550.0 $data_outputs
set_output_delay {*}$scan_outside -min 0.0 $data_outputs

# Every reset is asserted asynchronously and released through a synchronizer in
# its own domain, so the resets are bounded like crossings and have no hold check.
set reset_ports [get_ports {mc_rst_n cfg_rst_n core*_rst_n}]
set_max_delay 1000.0 -ignore_clock_latency -from $reset_ports
# Hold is not checked on the asynchronous resets, whose release is synchronized.
set_false_path -hold -from $reset_ports
