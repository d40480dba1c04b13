# Shared procedures of the timing checks

# views.tcl is written for OpenROAD, so give sta its message command.
proc suppress_message {tool id} {
  suppress_msg $id
}

# Read one level's netlist and parasitics with the corner's views, then the
# constraints of one mode with the clock trees propagated.
proc read_level {design netlist spef mode} {
  source flow/common/views.tcl
  puts "Reading $netlist"
  read_verilog $netlist
  link_design $design
  puts "Reading $spef"
  read_spef $spef
  set ::clock_tree_built 1
  read_sdc constraints/$design/$mode.sdc
}

# Give the number of drivers whose loads lack parasitics, and the first names.
# Drivers without a load, such as the dummy loads of the clock trees, are left
# out, since their nets carry no delay.
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> whole]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "cannot read the parasitic annotation report"
  }
  set partial_start [string first "partially unannotated" $text]
  set missing {}
  foreach line [split [string range $text 0 $partial_start] "\n"] {
    if {![regexp {^ (\S+)$} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
    if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend missing $name
    }
  }
  foreach line [split [string range $text $partial_start end] "\n"] {
    if {[regexp {^ (\S+)$} $line -> name]} {
      lappend missing $name
    }
  }
  return [list [llength $missing] [join [lrange $missing 0 4] {, }]]
}

# Give {clock {pin insertion_ps ...}} for every flop and macro clock pin,
# clock gates aside.
proc clock_insertions {} {
  sta::worst_slack_cmd max
  set pins [all_registers -clock_pins]
  set macros [get_cells -hierarchical -filter "ref_name =~ fakeregfile_*"]
  if {[llength $macros]} {
    set pins [concat $pins [get_pins -of_objects $macros -filter "is_clock"]]
  }
  set found {}
  set seen {}
  foreach pin $pins {
    set name [get_full_name $pin]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[dict exists $seen $name] || [string match ICG* $cell]} {
      continue
    }
    dict set seen $name 1
    set latency [clock_latency $pin]
    if {![llength $latency]} {
      dict lappend found none $name 0.0
      continue
    }
    dict lappend found [lindex $latency 0] $name [lindex $latency 1]
  }
  return $found
}

# Give the clock that reaches a pin and the late arrival of the rising edge
# there, less the time of the source edge that it comes from, in ps.
proc clock_latency {pin} {
  set path [sta::vertex_worst_arrival_path_rf [lindex [$pin vertices] 0] rise max]
  if {$path eq "NULL" || ![regexp {^\S+ \S+ \S+ (\S+) ([v^]) \(clock prop} [$path tag] -> clock mark]} {
    return {}
  }
  set edge_time [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
  return [list $clock [expr {([$path arrival] - $edge_time) * 1e12}]]
}

# Judge a clock's insertion, counted from a start time, and its skew over its
# sinks. A limit given as "-" is only reported.
proc judge_clock {clock insertions start insertion_limit skew_limit} {
  global failures tag
  if {![llength $insertions]} {
    lappend failures "no sink of $clock"
    return
  }
  set low {}
  set high {}
  foreach {pin time} $insertions {
    if {$low eq "" || $time < [lindex $low 1]} {
      set low [list $pin $time]
    }
    if {$high eq "" || $time > [lindex $high 1]} {
      set high [list $pin $time]
    }
  }
  set insertion [expr {[lindex $high 1] - $start}]
  set skew [expr {[lindex $high 1] - [lindex $low 1]}]
  puts [format "%s: %d sinks, arrival %.1f to %.1f ps (%s to %s), insertion %.1f ps from %.1f ps" $clock \
    [expr {[llength $insertions] / 2}] [lindex $low 1] [lindex $high 1] [lindex $low 0] [lindex $high 0] $insertion $start]
  puts [format "FIGURE %s_%s_insertion_ps %.1f" $tag $clock $insertion]
  puts [format "FIGURE %s_%s_skew_ps %.1f" $tag $clock $skew]
  if {$insertion_limit ne "-" && $insertion > $insertion_limit} {
    lappend failures [format "%s insertion %.1f ps over %.0f ps" $clock $insertion $insertion_limit]
  }
  if {$skew_limit ne "-" && $skew > $skew_limit} {
    lappend failures [format "%s skew %.1f ps over %.0f ps" $clock $skew $skew_limit]
  }
}

# Print the final line and leave with the verdict.
proc finish {check failures} {
  if {[llength $failures]} {
    puts "FAIL $check: [join $failures {, }]"
    exit 1
  }
  puts "PASS $check"
}
