# Clock ECO on the routed top
#
# Outside the flow: no make target runs it. It ran on top-r14's routed
# database as the stage 8_clock (make top-clock) at commit c0f7b8b.
#
# Sign-off holds each DFI port register's mc_clk arrival within 5% of the
# period (53.3 ps) of the mean over every mc_clk sink, not of the port
# registers' own mean, and every register clock pin within 60 ps of slew at
# TT. The routed top-r14 had 186 gated DFI data registers up to 81 ps after
# that mean, and 36 register clock pins at up to 141 ps of slew on leaf nets
# that the router took over M2 and M3 (TT slew there is within 5% of SS,
# since the wire sets it). This stage moves the late port registers up their
# delay chains and their clock gates up the gate tree, gives the slow leaves a
# second driver, repairs hold, and routes the touched nets again.
source flow/common/corners.tcl
set design $::env(DESIGN)
set out $::env(STAGE_DIR)
read_db $out/8_shift.odb
set block [ord::get_db_block]
proc worst {kind} {
  return [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd $kind]]]
}
proc arrival {pin} {
  return [get_property $pin arrival_max_rise]
}
proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

read_spef -corner ss $out/8_shift.spef
read_spef -corner ff $out/8_shift.spef
set ::clock_tree_built 1
read_sdc constraints/$design/func.sdc
puts "Clock ECO: routed setup [worst max] ps, hold [worst min] ps"

set max_layer $::env(MAX_LAYER)
set_routing_layers -signal M2-$max_layer -clock $::env(CLOCK_MIN_LAYER)-$max_layer
remove_fillers
set locations [dict create]
foreach inst [$block getInsts] {
  dict set locations [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set rewired [dict create]
global_route -start_incremental

# Measure the mean arrival over the mc_clk registers at SS, with the SDC's
# derates, and keep every port register within 30 ps of it.
set sinks [all_registers -clock mc_clk -edge_triggered -clock_pins]
set sum 0.0
foreach pin $sinks {
  set sum [expr {$sum + [arrival $pin]}]
}
set mean [expr {$sum / [llength $sinks]}]
set window 30.0

# Read the slow register clock pins that the fast-corner session listed.
set slow_pins {}
set list [open $out/8_clock_slow.txt]
foreach line [split [string trim [read $list]] \n] {
  lassign $line inst_name pin_name slew
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "Clock ECO: listed instance $inst_name not found"
  }
  lappend slow_pins [$inst findITerm $pin_name] $slew
}
close $list

source flow/dfi_ports.tcl
set port_pins [dfi_port_clock_pins]
proc port_spread {} {
  global port_pins
  set values [lmap pin $port_pins {arrival $pin}]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
lassign [port_spread] low high
puts [format "Clock ECO: mc_clk mean %.1f ps over %d registers; %d DFI port registers at %.1f to %.1f ps" \
  $mean [llength $sinks] [llength $port_pins] $low $high]

# Move each late register ahead of the delay buffers that placement and the
# functional ECO put on its branch, one buffer at a time, while it stays
# within the window. The arrival at a buffer's input stands for the new one.
set skipped 0
foreach pin $port_pins {
  set iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm CLK]
  set time [arrival $pin]
  while {$time > $mean + $window} {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "" || ![string match clkbuf_dfi_* [[$driver getInst] getName]]} {
      break
    }
    set input [[$driver getInst] findITerm A]
    set earlier [arrival [sta_pin $input]]
    if {$earlier < $mean - $window} {
      break
    }
    dict set rewired [[$iterm getNet] getName] [$iterm getNet]
    $iterm disconnect
    $iterm connect [$input getNet]
    dict set rewired [[$input getNet] getName] [$input getNet]
    set time $earlier
    incr skipped
  }
}

# Take out the delay buffers left without loads.
set removed 0
set found 1
while {$found} {
  set found 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_dfi_* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [loads_of $output]]} {
      continue
    }
    set input [[$inst findITerm A] getNet]
    dict set rewired [$input getName] $input
    dict unset rewired [$output getName]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    set found 1
  }
}
puts "Clock ECO: $skipped delay buffer steps skipped by late port registers, $removed delay buffers taken out"

# Hang each clock gate whose port registers are still late one level higher
# in its tree, while its earliest register stays within the window. One level
# is the gain from the clock gate's pin to the input of the buffer above it.
set gates [dict create]
foreach pin $port_pins {
  set net [[[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm CLK] getNet]
  set driver [driver_of $net]
  while {$driver ne "" && [string match clkbuf_dfi_* [[$driver getInst] getName]]} {
    set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set gate [driver_of [[[$driver getInst] findITerm A] getNet]]
  if {$gate eq "" || ![string match ICG* [[[$gate getInst] getMaster] getName]]} {
    continue
  }
  dict lappend gates [[$gate getInst] getName] [arrival $pin]
}
set lifted 0
dict for {name times} $gates {
  set gate [$block findInst $name]
  set clock [$gate findITerm CLK]
  set latest [tcl::mathfunc::max {*}$times]
  set earliest [tcl::mathfunc::min {*}$times]
  set start [arrival [sta_pin $clock]]
  set gain 0.0
  while {$latest - $gain > $mean + $window} {
    set above [driver_of [$clock getNet]]
    if {$above eq "" || ![string match BUF* [[[$above getInst] getMaster] getName]]} {
      break
    }
    set input [[$above getInst] findITerm A]
    set next_gain [expr {$start - [arrival [sta_pin $input]]}]
    if {$earliest - $next_gain < $mean - $window} {
      break
    }
    dict set rewired [[$clock getNet] getName] [$clock getNet]
    $clock disconnect
    $clock connect [$input getNet]
    dict set rewired [[$input getNet] getName] [$input getNet]
    set gain $next_gain
  }
  if {$gain > 0.0} {
    puts [format "Clock ECO: %s hung %.1f ps earlier, its port registers at %.1f to %.1f ps" \
      $name $gain [expr {$earliest - $gain}] [expr {$latest - $gain}]]
    incr lifted
  }
}
puts "Clock ECO: $lifted clock gates hung higher"

# Give each leaf whose register clock pins slew over 55 ps at FF a second
# driver of the same size, fed from the leaf driver's input, at the centre of
# its slow pins. The pins nearer to it than to the first driver move to it.
set dbu [$block getDbUnitsPerMicron]
set slow_nets [dict create]
foreach {iterm slew} $slow_pins {
  dict lappend slow_nets [[$iterm getNet] getName] [list $iterm $slew]
}
set split 0
dict for {net_name slow} $slow_nets {
  set net [$block findNet $net_name]
  set driver [driver_of $net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    puts "Clock ECO: $net_name has slow pins but no buffer to copy"
    continue
  }
  set x 0
  set y 0
  foreach item $slow {
    lassign [[lindex $item 0] getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set x [expr {$x / [llength $slow]}]
  set y [expr {$y / [llength $slow]}]
  lassign [$driver getAvgXY] found driver_x driver_y
  set source [[$driver getInst] findITerm A]
  set name [string map {/ _ . _ [ _ ] _} $net_name]
  set buffer [odb::dbInst_create $block [[$driver getInst] getMaster] clkbuf_split_$name]
  set branch [odb::dbNet_create $block clknet_split_$name]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect [$source getNet]
  [$buffer findITerm Y] connect $branch
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set moved 0
  foreach iterm [loads_of $net] {
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {abs($pin_x - $x) + abs($pin_y - $y) < abs($pin_x - $driver_x) + abs($pin_y - $driver_y)} {
      $iterm disconnect
      $iterm connect $branch
      incr moved
    }
  }
  set worst_slew [tcl::mathfunc::max {*}[lmap item $slow {lindex $item 1}]]
  puts [format "Clock ECO: %s split, %d of its pins on a second driver at (%.1f, %.1f) um, slew up to %.1f ps before" \
    $net_name $moved [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] $worst_slew]
  dict set rewired $net_name $net
  dict set rewired [[$source getNet] getName] [$source getNet]
  incr split
}
puts "Clock ECO: $split leaf nets split"

# Repair hold at both corners within the area that keeps hold buffers under
# 8% of the cell area. The rewired clock nets have lost their extracted
# parasitics, so their arrivals here are those of ideal wires.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  incr cell_count
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
set buffer_area [expr {$hold_area / max($hold_count, 1)}]
set allowed [expr {max(int((0.075 * $cell_area - $hold_area) / 0.925 / $buffer_area), 0)}]
puts [format "Clock ECO: hold buffers %.2f%% of %.1f um2, room for %d more; setup [worst max] ps, hold [worst min] ps" \
  [expr {100.0 * $hold_area / $cell_area}] $cell_area $allowed]
source flow/common/dont_use.tcl
set_dont_use [logic_cells R]
if {[worst min] < 5.0 && $allowed} {
  if {[catch {repair_timing -hold -hold_margin 5 -skip_gate_cloning \
    -max_buffer_percent [format %.3f [expr {100.0 * $allowed / $cell_count}]]} message]} {
    if {![string match *RSZ-0060* $message]} {
      error $message
    }
    puts "Clock ECO: hold repair stopped at its buffer limit"
  }
}
puts "Clock ECO: repaired setup [worst max] ps, hold [worst min] ps"

# Legalize the new cells with every other cell locked.
set locked {}
foreach inst [$block getInsts] {
  if {[dict exists $locations [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -global -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set_placement_padding -global -left 0 -right 0

# Collect the rewired nets and those whose pins are new or moved.
set touched [dict create]
dict for {name net} $rewired {
  if {[$block findNet $name] ne "NULL"} {
    dict set touched $name $net
  }
}
set added 0
set moved {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $locations $name]} {
    incr added
  } elseif {[dict get $locations $name] ne [list [$inst getLocation] [[$inst getMaster] getName]]} {
    lappend moved $name
  } else {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
puts "Clock ECO: $added new cells, [llength $moved] cells moved or resized, [dict size $touched] nets touched"
global_route -end_incremental -allow_congestion

# Route the touched nets again. Where the router stops on a pin of an
# untouched net without an access point (DRT-1231), that net is routed again
# too. Routing every signal net again instead left 232 markers in the first
# run of this stage on top-r14.
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
for {set attempt 1} {$attempt <= 4} {incr attempt} {
  # Keep the router's messages, which name the pin, and echo them to the log.
  utl::redirectStringBegin
  set failed [catch {detailed_route -output_drc $out/8_clock_drc.rpt -droute_end_iter 5 -verbose 1} message]
  set text [utl::redirectStringEnd]
  puts $text
  if {!$failed} {
    break
  }
  if {$attempt == 4 || ![regexp {Pin (\S+)/(\S+) does not have access point} $text -> inst_name pin_name]} {
    error "Clock ECO: detailed route stopped ($message)"
  }
  set net [[[$block findInst $inst_name] findITerm $pin_name] getNet]
  puts "Clock ECO: detailed route stopped at $inst_name/$pin_name, routing [$net getName] again"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Route the nets of any marker left once more.
set marked [dict create]
set report [open $out/8_clock_drc.rpt]
foreach line [split [read $report] \n] {
  foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set marked $name $net
    }
  }
}
close $report
if {[dict size $marked]} {
  puts "Clock ECO: routing [dict size $marked] nets of the markers again ([join [dict keys $marked] {, }])"
  dict for {name net} $marked {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $out/8_clock_drc.rpt -droute_end_iter 5 -verbose 1
}

# Fill again and check
filler_placement {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
global_connect
check_placement -verbose
write_db $out/8_clock.odb
