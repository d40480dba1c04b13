# Scan chain stitching
source flow/common/views.tcl
set design $::env(DESIGN)
set out $::env(STAGE_DIR)
read_db $out/5_cts.odb
read_sdc constraints/$design/func.sdc
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# The functional clock of each chain, by chain number. A chain never changes
# clock tree, so it needs no lockup latch.
set chain_clocks $::env(SCAN_CHAIN_CLOCKS)
set tile [expr {round($::env(SCAN_TILE_UM) * $dbu)}]

# Give the single functional clock that reaches a cell's clock pin.
proc clock_of {cell} {
  set pin [get_pins -of_objects $cell -filter "direction==input && name==CLK"]
  set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
  if {[llength $clocks] != 1} {
    error "Scan: [get_full_name $cell] is clocked by {$clocks}, not by one clock"
  }
  return [lindex $clocks 0]
}

# Give the registers in the fan-in of a net, up to a few cells back.
proc fanin_registers {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[regexp {^(SDF|DFF)} [[$driver getMaster] getName]]} {
      lappend found $driver
    } elseif {$depth > 0} {
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend found {*}[fanin_registers [$input getNet] [expr {$depth - 1}]]
        }
      }
    }
  }
  return $found
}

# collect scan flops by clock
set flops_of [dict create]
set clock_by_inst [dict create]
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  if {![regexp {^(SDF|DFF)} $master]} {
    continue
  }
  set inst [sta::sta_to_db_inst $cell]
  set clock [clock_of $cell]
  dict set clock_by_inst [$inst getName] $clock
  if {[string match SDFH* $master]} {
    dict lappend flops_of $clock $inst
  }
}
dict for {clock flops} $flops_of {
  puts "Scan: [llength $flops] flops on $clock"
}

# Mark the first stage of each synchronizer, a flop fed by a register of
# another clock through at most two gates, since a chain must not end on one.
set first_stages [dict create]
dict for {clock flops} $flops_of {
  foreach inst $flops {
    foreach source [fanin_registers [[$inst findITerm D] getNet] 2] {
      if {[dict get $clock_by_inst [$source getName]] ne $clock} {
        dict set first_stages [$inst getName] 1
      }
    }
  }
}
puts "Scan: [dict size $first_stages] synchronizer first stages"

# Order one clock's flops leaf by leaf of the clock tree, so that neighbours in
# a chain share a clock buffer and the shift paths need little hold padding.
# The leaves go in serpentine order of tiles by their centres, and the flops of
# a leaf in serpentine order of rows.
proc serpentine {flops tile} {
  set leaves [dict create]
  foreach inst $flops {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set keyed {}
  dict for {leaf members} $leaves {
    set sum_x 0
    set sum_y 0
    foreach inst $members {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $members]}]
    set y [expr {$sum_y / [llength $members]}]
    set tile_row [expr {$y / $tile}]
    set tile_column [expr {$x / $tile}]
    if {$tile_row % 2} {
      set tile_column [expr {-$tile_column}]
    }
    lappend keyed [list $tile_row $tile_column $y $x $members]
  }
  set sorted [lsort -integer -index 3 $keyed]
  set sorted [lsort -integer -index 2 $sorted]
  set sorted [lsort -integer -index 1 $sorted]
  set sorted [lsort -integer -index 0 $sorted]
  set ordered {}
  foreach entry $sorted {
    set rows {}
    foreach inst [lindex $entry 4] {
      lassign [$inst getLocation] x y
      lappend rows [list $y [expr {($y / 270) % 2 ? -$x : $x}] $inst]
    }
    foreach row [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
      lappend ordered [lindex $row 2]
    }
  }
  return $ordered
}

# Give the net that a scan input port drives, past its input buffer if it has one.
proc scan_in_net {bit} {
  global block
  set bterm [$block findBTerm "scan_in\[$bit\]"]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in_$bit"]
    $bterm connect $net
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    return [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }

  # An input that drove nothing got no port buffer at placement, so give it one.
  if {[llength $loads] == 0} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_input_$bit]
    set buffered [odb::dbNet_create $block scan_in_buffered_$bit]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [expr {max([$box xMin], [$core xMin])}] [expr {max(min([$box yMin], [$core yMax] - 540), [$core yMin])}]
    $buffer setPlacementStatus PLACED
    return $buffered
  }
  return $net
}

# Drive a scan output port from a net through its output buffer, and remove
# the tie cell that held it low.
proc drive_scan_out {bit net} {
  global block
  set bterm [$block findBTerm "scan_out\[$bit\]"]
  set port_net [$bterm getNet]
  set pin $bterm
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set pin [[$iterm getInst] findITerm A]
    }
  }
  set old_net [$pin getNet]
  $pin disconnect

  # An output that was tied low got no port buffer at placement, so give it
  # one, to keep the chain's last flop off the port's load.
  if {$pin eq $bterm} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] scan_output_$bit]
    set port_net [odb::dbNet_create $block scan_out_buffered_$bit]
    $bterm connect $port_net
    [$buffer findITerm Y] connect $port_net
    set pin [$buffer findITerm A]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [expr {max([$box xMin], [$core xMin])}] [expr {max(min([$box yMin], [$core yMax] - 540), [$core yMin])}]
    $buffer setPlacementStatus PLACED
  }
  $pin connect $net
  if {$old_net eq "NULL"} {
    return
  }
  set loads 0
  foreach iterm [$old_net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$old_net getBTerms]] == 0} {
    foreach iterm [$old_net getITerms] {
      set driver [$iterm getInst]
      if {[string match TIE* [[$driver getMaster] getName]]} {
        odb::dbInst_destroy $driver
      }
    }
    odb::dbNet_destroy $old_net
  }
}

# Split each clock's flops among its chains and stitch them, QN to the next SI.
set report [open $out/6_scan_chains.txt w]
set chain_count [dict create]
foreach clock $chain_clocks {
  dict incr chain_count $clock
}
set taken [dict create]
for {set chain 0} {$chain < [llength $chain_clocks]} {incr chain} {
  set clock [lindex $chain_clocks $chain]
  if {![dict exists $flops_of $clock]} {
    error "Scan: chain $chain is given $clock, which clocks no scan flop"
  }
  if {![dict exists $taken $clock]} {
    dict set taken $clock 0
    dict set ordered $clock [serpentine [dict get $flops_of $clock] $tile]
  }
  set flops [dict get $ordered $clock]
  set share [dict get $chain_count $clock]
  set index [llength [lmap c [lrange $chain_clocks 0 [expr {$chain - 1}]] {expr {$c eq $clock ? 1 : [continue]}}]]
  set first [expr {$index * [llength $flops] / $share}]
  set last [expr {($index + 1) * [llength $flops] / $share - 1}]
  set members [lrange $flops $first $last]

  # Move a synchronizer first stage off the end of the chain.
  for {set position [expr {[llength $members] - 1}]} {$position > 0} {incr position -1} {
    if {![dict exists $first_stages [[lindex $members $position] getName]]} {
      break
    }
  }
  if {$position != [llength $members] - 1} {
    set tail [lindex $members $position]
    set members [lreplace $members $position $position]
    lappend members $tail
  }

  set previous [scan_in_net $chain]
  foreach inst $members {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  drive_scan_out $chain $previous
  puts $report "chain $chain $clock [llength $members] scan_in\[$chain\] scan_out\[$chain\]"
  foreach inst $members {
    puts $report [$inst getName]
  }
  puts "Scan: chain $chain on $clock, [llength $members] flops"
}
close $report

# Every scan flop must now be on exactly one chain.
set stitched 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set si_net [[$inst findITerm SI] getNet]
    set qn_net [[$inst findITerm QN] getNet]
    if {$si_net eq $qn_net} {
      error "Scan: [$inst getName] is left on no chain"
    }
    incr stitched
  }
}
puts "Scan: $stitched flops on [llength $chain_clocks] chains"

# legalize the new port buffers
set_placement_padding -global -left 1 -right 1
detailed_placement
check_placement -verbose
write_db $out/6_scan.odb
write_verilog $out/6_scan.v
