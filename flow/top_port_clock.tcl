# DFI port register balance
#
# Sign-off holds the mc_clk arrival of each register behind the DFI pins
# within 5% of the period (53.3 ps) of the mean over every mc_clk sink, not of
# the port registers' own mean. They hang on leaves of both trees across the
# south band. Delay the early ones on the placement estimate by a buffer on
# their own branch of the leaf net, step by step, until every one lies within
# the tolerance below of the mean of the top's mc_clk registers. The ECO stage
# balances them again on the routed layout.

source flow/dfi_ports.tcl
set port_pins [dfi_port_clock_pins]
set mc_pins [clock_sinks mc_clk]
set port_tolerance 30.0
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
for {set step 0} {$step < 6} {incr step} {
  set arrivals [dict create]
  foreach pin $port_pins {
    dict set arrivals $pin [get_property $pin arrival_max_rise]
  }
  set values [dict values $arrivals]
  set own_mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set mean [mean_arrival $mc_pins]
  set early [dict filter $arrivals script {pin time} {expr {$time < $mean - $port_tolerance}}]
  set late [dict filter $arrivals script {pin time} {expr {$time > $mean + $port_tolerance}}]
  puts [format "Clock: %d DFI port registers at %.1f to %.1f ps, mean %.1f ps against %.1f ps over %d mc_clk registers; %d early, %d late by over %.0f ps" \
    [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $own_mean $mean [llength $mc_pins] \
    [dict size $early] [dict size $late] $port_tolerance]
  if {![dict size $early]} {
    break
  }

  # Group the early registers by the net that clocks them, in groups of at
  # most eight neighbours, and put one delay buffer at each group's centre to
  # drive it alone.
  set by_net [dict create]
  dict for {pin time} $early {
    set iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm CLK]
    dict lappend by_net [[$iterm getNet] getName] $iterm
  }
  set groups {}
  dict for {net_name iterms} $by_net {
    set part 0
    foreach group [split_by_x $iterms 8] {
      lappend groups [list $net_name $part] $group
      incr part
    }
  }
  foreach {key iterms} $groups {
    lassign $key net_name part
    set net [$block findNet $net_name]
    set x 0
    set y 0
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found pin_x pin_y
      incr x $pin_x
      incr y $pin_y
    }
    set name [string map {/ _ . _ [ _ ] _} $net_name]_$part
    set buffer [odb::dbInst_create $block $port_buffer clkbuf_dfi_${step}_$name]
    set delayed [odb::dbNet_create $block clknet_dfi_${step}_$name]
    $delayed setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $delayed
    }
    $buffer setLocation [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]
    $buffer setPlacementStatus PLACED
  }
  puts "Clock: [expr {[llength $groups] / 2}] delay buffers for the early DFI port registers"
  global_connect
  detailed_placement
  estimate_parasitics -placement
}
