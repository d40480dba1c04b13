# Functional setup guard for the shift ECO
source flow/common/views.tcl
set design $::env(DESIGN)
set out $::env(STAGE_DIR)
read_db $out/8_eco.odb
read_spef $out/8_eco.spef
set ::clock_tree_built 1
read_sdc constraints/$design/func.sdc
puts [format "Functional mode at %s: setup %.1f ps, hold %.1f ps" $corner \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# List the nets on functional paths with less setup slack than two hold
# buffers take at SS (up to 25 ps each). The shift ECO's session holds the
# shift mode alone, whose setup has ample room, so without the list its hold
# buffers went onto descriptor port nets and took the functional setup from
# +0.3 to -12.0 ps (port-r13).
set guard 50.0
set nets {}
foreach pin [get_pins -hierarchical * -filter "direction == output"] {
  if {[get_property $pin slack_max] < $guard} {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ne ""} {
      lappend nets [get_full_name $net]
    }
  }
}
foreach port [all_inputs] {
  if {[get_property $port slack_max] < $guard} {
    lappend nets [get_full_name $port]
  }
}
set channel [open $out/8_shift_guard.txt w]
puts $channel [join [lsort -unique $nets] \n]
close $channel
puts "Guard: [llength [lsort -unique $nets]] nets under $guard ps of functional setup slack"

# Record the functional setup slack at each input pin under 200 ps, for the
# delay buffers that mend what the repair leaves.
set count 0
set channel [open $out/8_shift_pins.txt w]
foreach pin [get_pins -hierarchical * -filter "direction == input"] {
  set slack [get_property $pin slack_max]
  if {$slack < 200.0} {
    puts $channel [list [get_full_name $pin] [format %.1f $slack]]
    incr count
  }
}
close $channel
puts "Guard: $count input pins under 200 ps of functional setup slack"
