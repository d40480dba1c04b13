# DFI port registers on the routed layout
#
# Routed, the gated trees are slower than the estimate that the tree stage
# balanced: in top-r4e the 512 DFI data registers came at 535 to 619 ps (SS,
# extracted) and the free control registers up to 130 ps ahead of them, and
# on top-r14 the gated DFI data registers stood up to 81 ps after the mean of
# every mc_clk sink. Sign-off holds every port register within 53.3 ps of
# that mean. Where the gated registers' mean lies more than 20 ps after the
# free registers', delay the free register tree and the partitions' trunk
# alike by a chain of RVT BUFx4, about 35 ps each at SS, ahead of their root
# buffers, so that the partitions keep their balance with the top. Then
# delay each early port register by a chain on a branch of its own leaf net.
# The ECO stage then legalizes the chains and routes their nets with the hold
# buffers'.

source flow/dfi_ports.tcl
set port_pins [dfi_port_clock_pins]
set port_tolerance 30.0
set port_step 35.0
set port_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

# centre the free registers and the partitions on the gated registers
proc chain_ahead {name length} {
  global block port_buffer
  set input [[$block findInst $name] findITerm A]
  set net [$input getNet]
  lassign [$input getAvgXY] found x y
  $input disconnect
  for {set index 0} {$index < $length} {incr index} {
    set buffer [odb::dbInst_create $block $port_buffer clkbuf_centre_eco_${index}_$name]
    set delayed [odb::dbNet_create $block clknet_centre_eco_${index}_$name]
    $delayed setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
    set net $delayed
  }
  $input connect $net
}
set gated [gated_registers]
set gated_pins {}
set free_pins {}
set mc_pins [clock_sinks mc_clk]
foreach pin $mc_pins {
  if {[dict exists $gated [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]]} {
    lappend gated_pins $pin
  } else {
    lappend free_pins $pin
  }
}
set gap [expr {[mean_arrival $gated_pins] - [mean_arrival $free_pins]}]
puts [format "ECO: mc_clk mean at %d gated registers %.1f ps, at %d free registers %.1f ps" \
  [llength $gated_pins] [mean_arrival $gated_pins] [llength $free_pins] [mean_arrival $free_pins]]
if {$gap > 20.0} {
  set length [expr {max(1, round($gap / $port_step))}]
  foreach name {clkbuf_regs_0_mc_clk clkbuf_trunk_mc} {
    chain_ahead $name $length
  }
  puts "ECO: $length delay buffers ahead of the free register tree and of the partitions' trunk"
  puts [format "ECO: mc_clk mean at gated registers %.1f ps, at free registers %.1f ps" \
    [mean_arrival $gated_pins] [mean_arrival $free_pins]]
}

# measure the port registers against the mean of every mc_clk register
set arrivals [dict create]
foreach pin $port_pins {
  dict set arrivals $pin [get_property $pin arrival_max_rise]
}
set values [dict values $arrivals]
set mean [mean_arrival $mc_pins]
puts [format "ECO: %d DFI port registers at %.1f to %.1f ps, mean %.1f ps against %.1f ps over %d mc_clk registers" \
  [llength $values] [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
  [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $mean [llength $mc_pins]]

# group the early registers by leaf net and chain length
set groups [dict create]
dict for {pin time} $arrivals {
  if {$time >= $mean - $port_tolerance} {
    continue
  }
  set length [expr {max(1, round(($mean - $time) / $port_step))}]
  set iterm [[sta::sta_to_db_inst [get_cells -of_objects $pin]] findITerm CLK]
  dict lappend groups [list [[$iterm getNet] getName] $length] $iterm
}

# insert a chain at the centre of each group of at most eight neighbours
set port_chains 0
set split {}
dict for {key iterms} $groups {
  set part 0
  foreach group [split_by_x $iterms 8] {
    lappend split [concat $key $part] $group
    incr part
  }
}
foreach {key iterms} $split {
  lassign $key net_name length part
  set net [$block findNet $net_name]
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set x [expr {$x / [llength $iterms]}]
  set y [expr {$y / [llength $iterms]}]
  set name [string map {/ _ . _ [ _ ] _} $net_name]_${length}_$part
  for {set index 0} {$index < $length} {incr index} {
    set buffer [odb::dbInst_create $block $port_buffer clkbuf_dfi_eco_${index}_$name]
    set delayed [odb::dbNet_create $block clknet_dfi_eco_${index}_$name]
    $delayed setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set net $delayed
  }
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  incr port_chains
}
puts "ECO: $port_chains buffer chains for [tcl::mathop::+ 0 {*}[lmap {key iterms} $groups {llength $iterms}]] early DFI port registers"
