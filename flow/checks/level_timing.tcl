# Setup and hold of one level
source flow/checks/timing.tcl
set design $::env(DESIGN)
set corner $::env(FLOW_CORNER)
set mode $::env(CHECK_MODE)
read_level $design $::env(CHECK_NETLIST) $::env(CHECK_SPEF) $mode
set failures {}
set tag [string tolower "${design}_${corner}_${mode}"]

# check the parasitics
lassign [unannotated_drivers] missing names
puts "FIGURE ${tag}_unannotated_drivers $missing"
if {$missing} {
  lappend failures "$missing drivers without parasitics ($names)"
}

# Judge hold at every corner and setup at SS, where setup is signed off.
set checks [expr {$corner eq "SS" ? {hold min setup max} : {hold min}}]
foreach {check side} $checks {
  set slack [sta::time_sta_ui [sta::worst_slack_cmd $side]]
  if {$slack > 1e6} {
    lappend failures "no $check path found"
    continue
  }
  puts [format "FIGURE %s_%s_wns_ps %.1f" $tag $check $slack]
  if {$slack < 0.0} {
    lappend failures [format "%s slack %.1f ps" $check $slack]
    report_checks -path_delay $side -group_path_count 3 -format end
  }
}

finish "timing of $design at $corner in $mode" $failures
