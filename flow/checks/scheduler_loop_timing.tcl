# Scheduler pick loop timing
set out $::env(LOOP_DIR)
set netlist $out/smc_scheduler.v

# read the views that synthesis mapped onto
suppress_msg 1212
foreach group {AO OA SIMPLE INVBUF} {
  set stamp [expr {$group eq "INVBUF" ? "220122" : "211120"}]
  read_liberty $out/lib/asap7sc7p5t_${group}_LVT_SS_nldm_${stamp}.lib
}
read_liberty $out/lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib

# read the netlist
if {![file exists $netlist]} {
  puts "FAIL scheduler loop: no netlist $netlist"
  exit 1
}
puts "Reading $netlist"
read_verilog $netlist
if {![link_design smc_scheduler]} {
  puts "FAIL scheduler loop: cannot link smc_scheduler"
  exit 1
}

# Constrain the clock alone. The ports get no delay, so only register to
# register paths are timed.
create_clock -name mc_clk -period $::env(LOOP_CLOCK_PS) [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks mc_clk]

# count cells and area
set cells [get_cells *]
set area 0.0
foreach cell $cells {
  set area [expr {$area + [get_property [get_lib_cells -of_objects $cell] area]}]
}
puts "FIGURE scheduler_loop_cells [llength $cells]"
puts "FIGURE scheduler_loop_flops [llength [all_registers -cells]]"
puts [format "FIGURE scheduler_loop_area_um2 %.2f" $area]

# find the five worst register endpoints
puts "Timing register to register paths"
set path_ends [find_timing_paths -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
if {[llength $path_ends] == 0} {
  puts "FAIL scheduler loop: no register to register path found"
  exit 1
}

# Give each path's depth as the cells between the two registers, buffers included.
puts [format "%10s %6s  %-40s %s" "slack(ps)" "depth" "endpoint" "startpoint"]
foreach path_end $path_ends {
  set outputs 0
  foreach pin [[$path_end path] pins] {
    if {[get_property $pin direction] eq "output"} {
      incr outputs
    }
  }
  puts [format "%10.1f %6d  %-40s %s" [get_property $path_end slack] [expr {$outputs - 1}] \
    [get_full_name [get_property $path_end endpoint]] [get_full_name [get_property $path_end startpoint]]]
}
set worst [get_property [lindex $path_ends 0] slack]
puts [format "FIGURE scheduler_loop_wns_ps %.1f" $worst]

# keep the worst path
report_checks -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -path_delay max -fields {fanout cap slew} -digits 1 > $out/worst_path.rpt
puts "Wrote $out/worst_path.rpt"
