# Clock insertion and skew of one level
source flow/checks/timing.tcl
set design $::env(DESIGN)
set corner $::env(FLOW_CORNER)
read_level $design $::env(CHECK_NETLIST) $::env(CHECK_SPEF) func
set failures {}
set tag [string tolower "${design}_${corner}"]

# check the parasitics
lassign [unannotated_drivers] missing names
puts "FIGURE ${tag}_unannotated_drivers $missing"
if {$missing} {
  lappend failures "$missing drivers without parasitics ($names)"
}

# measure every sink
set sinks [clock_insertions]
if {[dict exists $sinks none]} {
  set unclocked [dict keys [dict get $sinks none]]
  lappend failures "[llength $unclocked] sinks reached by no clock ([join [lrange $unclocked 0 4] {, }])"
}

# Judge the core clock of the partition and report its share of mc_clk.
if {$design eq "smc_port"} {
  judge_clock core_clk [dict get $sinks core_clk] 0.0 350.0 80.0
  judge_clock mc_clk [dict get $sinks mc_clk] 0.0 - -
} else {
  # Split off the partitions' clock pins, which end the top's trees.
  set own {}
  set boundary {}
  dict for {clock insertions} $sinks {
    foreach {pin time} $insertions {
      if {[string match u_port*/*clk $pin]} {
        dict lappend boundary $clock $pin $time
      } else {
        dict lappend own $clock $pin $time
      }
    }
  }

  # The top alone sees only its own sinks of mc_clk, so their insertion and
  # skew are necessary but not sufficient. The flat check judges both levels.
  judge_clock mc_clk [dict get $own mc_clk] 0.0 600.0 100.0
  judge_clock cfg_clk [dict get $own cfg_clk] 0.0 420.0 -

  # report the arrivals at the partition pins
  dict for {clock insertions} $boundary {
    foreach {pin time} $insertions {
      puts [format "FIGURE %s_%s_at_%s_ps %.1f" $tag $clock [string map {/ _} $pin] $time]
    }
  }
}

finish "clock trees of $design at $corner" $failures
