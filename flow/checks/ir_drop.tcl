# Static IR drop of the top
source flow/common/views.tcl
set design $::env(DESIGN)
set database $::env(CHECK_ODB)
set limit_pct 2.0
set macro_mw [dict create fakeregfile_128x64 3.0 fakeregfile_64x64 2.0]
puts "Reading $database at $corner"
read_db $database
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/$design/func.sdc
read_spef $::env(CHECK_SPEF)
set sta_corner [sta::cmd_scene]

# Take each partition's power from its own sign-off run, as the partition's
# timing model carries none. The run must have measured it.
set channel [open $::env(CHECK_PORT_REPORT)]
set report [read $channel]
close $channel
if {![regexp {"power_mw":\s*([0-9.eE+-]+)} $report -> port_mw]} {
  puts "FAIL IR drop of $design: no power_mw in $::env(CHECK_PORT_REPORT)"
  exit 1
}
puts [format "FIGURE smc_port_power_mw %.3f" $port_mw]

# Give every macro its Liberty power plus the specification's share, and
# every partition its own run's power. Standard cells keep OpenSTA's power at
# its default activity (0.1 on inputs, propagated through the logic).
set counts [dict create partitions 0 macros 0]
set kinds [dict create]
set macro_total_mw 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "smc_port"} {
    set power_mw $port_mw
    dict incr counts partitions
    dict set kinds [$inst getName] partitions
  } elseif {[dict exists $macro_mw $master]} {
    dict set kinds [$inst getName] macros
    set sta_inst [sta::find_instance [$inst getName]]
    set power_mw [expr {[lindex [sta::instance_power $sta_inst $sta_corner] 3] * 1e3 + [dict get $macro_mw $master]}]
    dict incr counts macros
  } else {
    continue
  }
  set macro_total_mw [expr {$macro_total_mw + $power_mw}]
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$power_mw * 1e-3}]
}
if {[dict get $counts partitions] != 8 || [dict get $counts macros] != 8} {
  puts "FAIL IR drop of $design: [dict get $counts partitions] partitions and [dict get $counts macros] macros found, 8 of each expected"
  exit 1
}
set design_power [sta::design_power $sta_corner]
set cell_mw [expr {[lindex $design_power 3] * 1e3}]
puts [format "FIGURE %s_partition_and_macro_power_mw %.3f" $design $macro_total_mw]
puts [format "FIGURE %s_opensta_power_mw %.3f" $design $cell_mw]

# Solve each rail fed over every node of its top straps, and read the worst
# drop from the node voltages. The supply is the highest node voltage of VDD,
# which is solved first. The solver lists a node for each instance terminal,
# some macro terminals with a number appended to the instance name, and the
# drop is also given for partitions, macros and standard cells apart.
set failures 0
set supply 0.0
foreach net {VDD VSS} {
  set voltages $::env(CHECK_OUT)/${design}_${net}_voltage.csv
  file delete $voltages
  analyze_power_grid -net $net -source_type FULL -voltage_file $voltages
  if {![file exists $voltages]} {
    puts "FAIL IR drop of $design: no voltage file for $net"
    exit 1
  }
  set highest -1e9
  set lowest 1e9
  set nodes 0
  set extremes [dict create partitions {1e9 -1e9} macros {1e9 -1e9} cells {1e9 -1e9}]
  set channel [open $voltages]
  gets $channel
  while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    set volts [string trim [lindex $fields end]]
    if {![string is double -strict $volts]} {
      puts "FAIL IR drop of $design: unreadable line in $voltages: $line"
      exit 1
    }
    set highest [expr {max($highest, $volts)}]
    set lowest [expr {min($lowest, $volts)}]
    set name [lindex $fields 0]
    regsub {_[0-9]+$} $name {} base
    if {[dict exists $kinds $name]} {
      set kind [dict get $kinds $name]
    } elseif {[dict exists $kinds $base]} {
      set kind [dict get $kinds $base]
    } else {
      set kind cells
    }
    lassign [dict get $extremes $kind] low high
    dict set extremes $kind [list [expr {min($low, $volts)}] [expr {max($high, $volts)}]]
    incr nodes
  }
  close $channel
  if {!$nodes} {
    puts "FAIL IR drop of $design: no node in $voltages"
    exit 1
  }
  if {$net eq "VDD"} {
    set supply $highest
  }
  if {$supply <= 0.0} {
    puts "FAIL IR drop of $design: no supply voltage read for $net"
    exit 1
  }
  set worst [expr {$highest - $lowest}]
  set pct [expr {100.0 * $worst / $supply}]
  puts [format "FIGURE %s_ir_drop_%s_mv %.3f" $design $net [expr {$worst * 1e3}]]
  puts [format "FIGURE %s_ir_drop_%s_pct %.3f" $design $net $pct]
  dict for {kind range} $extremes {
    lassign $range low high
    if {$low > $high} {
      puts "FAIL IR drop of $design: no $kind node on $net"
      exit 1
    }
    set drop [expr {$net eq "VDD" ? $supply - $low : $high}]
    puts [format "FIGURE %s_ir_drop_%s_%s_pct %.3f" $design $net $kind [expr {100.0 * $drop / $supply}]]
  }
  if {$pct > $limit_pct} {
    puts [format "FAIL IR drop of %s on %s: %.3f%% over %.1f%%" $design $net $pct $limit_pct]
    incr failures
  } else {
    puts [format "PASS IR drop of %s on %s: %.3f%%, at most %.1f%%" $design $net $pct $limit_pct]
  }
}
exit [expr {$failures > 0}]
