# Slow register clock pins of the routed top
#
# Outside the flow: no make target runs it. It ran on top-r14's routed
# database as the stage 8_clock (make top-clock) at commit c0f7b8b.
#
# Sign-off limits clock slew at TT. On the top's leaf nets the wire sets the
# slew, and FF reads within 1% of TT there, while SS reads up to half as much
# again where a small buffer drives (a delay chain's BUFx4: 66.6 ps at SS,
# 44.3 ps at TT). So the pins are chosen at FF, in a session of that corner.
source flow/common/views.tcl
set design $::env(DESIGN)
set out $::env(STAGE_DIR)
read_db $out/8_shift.odb
read_spef $out/8_shift.spef
set ::clock_tree_built 1
read_sdc constraints/$design/func.sdc

# list register clock pins over 55 ps
set list [open $out/8_clock_slow.txt w]
set count 0
foreach pin [all_registers -clock mc_clk -edge_triggered -clock_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  if {$slew > 55.0} {
    puts $list [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [format %.1f $slew]]
    incr count
  }
}
close $list
puts "Clock ECO: $count register clock pins over 55 ps of slew at $corner"
