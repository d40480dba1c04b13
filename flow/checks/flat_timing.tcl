# Flat timing of the top with its eight partitions
source flow/checks/timing.tcl
set platform $::env(PLATFORM_DIR)
source flow/common/flop_views.tcl
set corner $::env(FLOW_CORNER)
set mode $::env(CHECK_MODE)
set tag [string tolower "flat_${corner}_${mode}"]
set failures {}

# Read the standard cells and register files as views.tcl does, but never the
# partition's timing model, since the partitions are read as netlists here.
suppress_msg 1212
foreach vt {RVT LVT SLVT} {
  foreach {group stamp} {AO 211120 OA 211120 SIMPLE 211120 INVBUF 220122} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_${stamp}.lib.gz
  }
  read_liberty [flop_view $vt $corner]
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# link both netlists
puts "Reading $::env(PORT_NETLIST) and $::env(TOP_NETLIST)"
read_verilog $::env(PORT_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design smc_top
set ports [lsort -dictionary [lmap cell [get_cells -filter "ref_name == smc_port" u_port*] {get_full_name $cell}]]
if {[llength $ports] != 8} {
  puts "FAIL flat timing at $corner in $mode: [llength $ports] partitions linked, not 8"
  exit 1
}

# Stitch the parasitics of every partition to the top's. Read the top's first,
# because read after the partitions' they left the nets across the boundary
# partly unannotated.
puts "Reading $::env(TOP_SPEF)"
read_spef $::env(TOP_SPEF)
foreach port $ports {
  puts "Reading $::env(PORT_SPEF) for $port"
  read_spef -path $port $::env(PORT_SPEF)
}
lassign [unannotated_drivers] missing names
puts "FIGURE ${tag}_unannotated_drivers $missing"
if {$missing} {
  lappend failures "$missing drivers without parasitics ($names)"
}

set ::clock_tree_built 1
read_sdc constraints/smc_top/$mode.sdc

# The top's constraints see the crossings of each partition only through its
# timing model, so apply the partition's own bounds on them to every core clock.
if {$mode eq "func"} {
  for {set core 0} {$core < 8} {incr core} {
    # Gray pointers, synchronizers and queue entries into mc_clk, bounded to one core cycle
    set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks core${core}_clk] -to [get_clocks mc_clk]
    # read FIFO pointers and flush handshake into the core clock, bounded the same way
    set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks mc_clk] -to [get_clocks core${core}_clk]
    # no hold check across the asynchronous crossing into mc_clk
    set_false_path -hold -from [get_clocks core${core}_clk] -to [get_clocks mc_clk]
    # no hold check across the asynchronous crossing into the core clock
    set_false_path -hold -from [get_clocks mc_clk] -to [get_clocks core${core}_clk]
  }
}

# Give the hierarchical pins of every partition.
set boundary {}
foreach port $ports {
  set boundary [concat $boundary [get_pins $port/*]]
}

# report the worst slack overall and across the partition boundary
foreach {check side} {setup max hold min} {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  if {$slack > 1e6} {
    lappend failures "no $check path found"
    continue
  }
  puts [format "FIGURE %s_%s_wns_ps %.1f" $tag $check $slack]
  if {$slack < 0.0} {
    lappend failures [format "%s slack %.1f ps" $check $slack]
  }
  set paths [find_timing_paths -path_delay $side -through $boundary -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    lappend failures "no $check path across the partition boundary"
    continue
  }
  set rows [lsort -real -index 0 [lmap path $paths {
    list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
  }]]
  puts [format "FIGURE %s_%s_boundary_wns_ps %.1f" $tag $check [lindex $rows 0 0]]
  puts "Worst $check paths across the partition boundary:"
  foreach row [lrange $rows 0 4] {
    puts [format "  %8.1f ps  %s -> %s" {*}$row]
  }
}

# Measure the clock trees of both levels together in the functional mode.
if {$mode eq "func"} {
  set sinks [clock_insertions]
  if {[dict exists $sinks none]} {
    set unclocked [dict keys [dict get $sinks none]]
    lappend failures "[llength $unclocked] sinks reached by no clock ([join [lrange $unclocked 0 4] {, }])"
  }

  # judge mc_clk over both levels and cfg_clk from their top pins
  judge_clock mc_clk [dict get $sinks mc_clk] 0.0 600.0 100.0
  judge_clock cfg_clk [dict get $sinks cfg_clk] 0.0 420.0 -

  # Take the core clock's arrival at the top's driver of each partition pin, so
  # that the insertion counted from the pin includes the top's last wire and
  # errs long. Where the top port drives the pin, the arrival there is zero.
  for {set core 0} {$core < 8} {incr core} {
    set net [get_nets -of_objects [get_pins u_port${core}/core_clk]]
    set drivers [get_pins -of_objects $net -filter "direction == output"]
    set sources [get_ports -quiet -of_objects $net -filter "direction == input"]
    if {[llength $drivers] + [llength $sources] != 1} {
      lappend failures "no single driver of u_port${core}/core_clk"
      continue
    }
    if {[llength $drivers]} {
      set latency [clock_latency [lindex $drivers 0]]
      if {[lindex $latency 0] ne "core${core}_clk"} {
        lappend failures "core${core}_clk does not reach u_port${core}/core_clk"
        continue
      }
      set start [lindex $latency 1]
      set driver [get_full_name [lindex $drivers 0]]
    } else {
      set start 0.0
      set driver "port [get_full_name [lindex $sources 0]]"
    }
    puts [format "core%d_clk reaches u_port%d/core_clk from %s at %.1f ps" $core $core $driver $start]
    judge_clock core${core}_clk [dict get $sinks core${core}_clk] $start 350.0 80.0
  }
}

finish "flat timing at $corner in $mode" $failures
