# Floorplan and scan check
set design $::env(DESIGN)
set out $::env(STAGE_DIR)
set placed [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$out/4_place.odb"}]

# the specification's targets
set targets [dict create \
  smc_port [dict create utilization 54.0 max_layer M5 chains 4 scan_ports 4] \
  smc_top [dict create utilization 50.0 max_layer M7 chains 4 scan_ports 36 channel 12.0 keepout 50.0]]
set target [dict get $targets $design]
set tolerance 2.0
set failures 0

proc verdict {ok what} {
  global failures
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr failures
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

# Give the placed area of cells and blocks, taps and end caps aside.
proc placed_area {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match TAPCELL* [$master getName]]} {
      continue
    }
    set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $area
}

# starting utilization, from the floorplan before any repair
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $out/2_floorplan.odb
set block [[$start_db getChip] getBlock]
set dbu [[$start_db getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set keepout [expr {[dict exists $target keepout] ? [dict get $target keepout] : 0.0}]
set free_area [expr {[um [$core dx]] * [um [$core dy]] - $keepout * $keepout}]
set starting [expr {100.0 * [placed_area $block] / $free_area}]
verdict [expr {abs($starting - [dict get $target utilization]) <= $tolerance}] \
  [format "starting utilization %.1f%% against %.0f%% (within %.0f points)" $starting [dict get $target utilization] $tolerance]

# placed database
read_db $placed
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set core [$block getCoreArea]
set placed_share [expr {100.0 * [placed_area $block] / $free_area}]
puts [format "INFO placed utilization %.1f%% (cells after repair, macros and partitions over the core less keep-outs)" $placed_share]

# every instance placed inside the core
set loose {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    lappend loose [$inst getName]
  }
}
verdict [expr {[llength $loose] == 0}] "every instance is placed ([llength $loose] not: [lrange $loose 0 4])"

# Name the edge a pin lies on.
proc pin_edge {bterm} {
  global die
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

# Give the layer of a pin's first shape.
proc pin_layer {bterm} {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [[$box getTechLayer] getName]
    }
  }
  return none
}

# Hold the signal pins to the edge of their interface and below the top layer.
set max_level [[$tech findLayer [dict get $target max_layer]] getRoutingLevel]
set wrong_edge {}
set too_high {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {$design eq "smc_port"} {
    switch -glob $name {
      scan_* { set wanted west }
      mem_* - mc_* { set wanted south }
      default { set wanted north }
    }
  } else {
    switch -glob $name {
      scan_* { set wanted west }
      dfi_* - mc_* - cfg_* { set wanted south }
      default { set wanted north }
    }
  }
  set edge [pin_edge $bterm]
  if {$edge ne $wanted} {
    lappend wrong_edge "$name ($edge, not $wanted)"
  }
  set layer [pin_layer $bterm]
  if {$layer eq "none" || [[$tech findLayer $layer] getRoutingLevel] > $max_level} {
    lappend too_high "$name ($layer)"
  }
}
verdict [expr {[llength $wrong_edge] == 0}] "pins lie on the edge of their interface ([llength $wrong_edge] wrong: [lrange $wrong_edge 0 4])"
verdict [expr {[llength $too_high] == 0}] "pins lie at or below [dict get $target max_layer] ([llength $too_high] above: [lrange $too_high 0 4])"

# routing layers in the flow's settings, and the supply pins
verdict [expr {$::env(MAX_LAYER) eq [dict get $target max_layer]}] \
  "routing layers M1 to $::env(MAX_LAYER) in the flow settings, against M1 to [dict get $target max_layer]"
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bterm [$net getBTerms] {
    lappend supply_layers [pin_layer $bterm]
  }
}
set supply_layers [lsort -unique $supply_layers]
verdict [expr {$supply_layers eq [list [dict get $target max_layer]]}] "supply pins on [dict get $target max_layer] (found: $supply_layers)"

# scan chains in the settings and at the ports
set own_chains [expr {$design eq "smc_port" ? $::env(PORT_SCAN_CHAINS) : $::env(TOP_SCAN_CHAINS)}]
set chains [expr {$design eq "smc_port" ? $own_chains : $own_chains + 8 * $::env(PORT_SCAN_CHAINS)}]
set scan_inputs [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in*}]]
verdict [expr {$own_chains == [dict get $target chains]}] "$own_chains own scan chains in the flow settings, against [dict get $target chains]"
verdict [expr {$chains == [dict get $target scan_ports] && $scan_inputs == $chains}] \
  "$chains chains in all and $scan_inputs scan inputs, against [dict get $target scan_ports]"

# Gather the instances of one master, by name.
proc instances_of {master_name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

if {$design eq "smc_port"} {
  # Hold the read FIFO pair to the east edge in R0 and the write FIFO pair to
  # the west edge in MY, so that the pins of both face the logic.
  set site [um [[lindex [$block getRows] 0] getSpacing]]
  foreach {master orient side} {fakeregfile_128x64 R0 east fakeregfile_64x64 MY west} {
    set insts [instances_of $master]
    verdict [expr {[llength $insts] == 2}] "two $master macros ([llength $insts] found)"
    foreach inst $insts {
      set box [$inst getBBox]
      set flush [expr {$side eq "east" ? abs([um [$core xMax]] - [um [$box xMax]]) <= $site
                                       : abs([um [$box xMin]] - [um [$core xMin]]) <= $site}]
      verdict [expr {[$inst getOrient] eq $orient && $flush && [$inst getPlacementStatus] eq "FIRM"}] \
        "[$inst getName] fixed at the $side edge in $orient (found [$inst getOrient] at x [um [$box xMin]])"
    }
  }
} else {
  # Hold the array to two rows of four in R0, port 2k north and 2k+1 south in column k.
  set columns {}
  set ok 1
  for {set column 0} {$column < 4} {incr column} {
    set north [$block findInst u_port[expr {2 * $column}]]
    set south [$block findInst u_port[expr {2 * $column + 1}]]
    set same_column [expr {[[$north getBBox] xMin] == [[$south getBBox] xMin]}]
    set stacked [expr {[[$north getBBox] yMin] > [[$south getBBox] yMax]}]
    verdict [expr {$same_column && $stacked && [$north getOrient] eq "R0" && [$south getOrient] eq "R0"}] \
      "column $column holds u_port[expr {2 * $column}] north of u_port[expr {2 * $column + 1}], both R0"
    lappend columns [list [um [[$south getBBox] xMin]] [um [[$south getBBox] xMax]] \
      [um [[$south getBBox] yMax]] [um [[$north getBBox] yMin]]]
  }
  set gaps {}
  foreach left [lrange $columns 0 2] right [lrange $columns 1 3] {
    lappend gaps [format %.2f [expr {[lindex $right 0] - [lindex $left 1]}]]
  }
  foreach column $columns {
    lappend gaps [format %.2f [expr {[lindex $column 3] - [lindex $column 2]}]]
  }
  set widest [tcl::mathfunc::max {*}$gaps]
  verdict [expr {$widest <= [dict get $target channel] && [tcl::mathfunc::min {*}$gaps] > 0}] \
    "channels of $gaps um, at most [dict get $target channel] um"

  # Hold the eight macros to one row east of the keep-out, in R0 but the
  # fourth from the west, which faces the centre in MY.
  set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} \
    [instances_of fakeregfile_128x64]]
  set rows [lsort -unique [lmap inst $macros {[$inst getBBox] yMin}]]
  set orients [lmap inst $macros {$inst getOrient}]
  set west [tcl::mathfunc::min {*}[lmap inst $macros {um [[$inst getBBox] xMin]}]]
  verdict [expr {[llength $macros] == 8 && [llength $rows] == 1 && $orients eq {R0 R0 R0 MY R0 R0 R0 R0} && $west >= $keepout}] \
    "eight macros in one row east of the keep-out, the fourth in MY ([llength $rows] rows, orientations $orients, west edge at $west um)"

  # Keep the PLL corner empty of cells, signal wires and grid metal.
  set limit [expr {round($keepout * $dbu)}]
  set inside {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < $limit && [$box yMin] < $limit} {
      lappend inside [$inst getName]
    }
  }
  verdict [expr {[llength $inside] == 0}] "no cell in the keep-out ([llength $inside] found: [lrange $inside 0 4])"
  set beside {}
  foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    if {[[$bterm getNet] getSigType] ni {POWER GROUND} && [$box xMin] < $limit && [$box yMin] < $limit} {
      lappend beside [$bterm getName]
    }
  }
  verdict [expr {[llength $beside] == 0}] "no pin on the keep-out's edges ([llength $beside] found: [lrange $beside 0 4])"
  set metal {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape xMin] < $limit && [$shape yMin] < $limit} {
          lappend metal "[$net getName] on [[$shape getTechLayer] getName]"
        }
      }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set box [$wire getBBox]
      if {$box ne "NULL" && [$box xMin] < $limit && [$box yMin] < $limit} {
        lappend metal "[$net getName] wire"
      }
    }
  }
  verdict [expr {[llength $metal] == 0}] "no signal wire or grid metal in the keep-out ([llength $metal] found: [lrange [lsort -unique $metal] 0 4])"
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $limit && [$box yMax] >= $limit} {
      lappend blocked [[$box getTechLayer] getName]
    }
  }
  set unblocked [lmap level {1 2 3 4 5 6 7} {expr {"M$level" in $blocked ? [continue] : "M$level"}}]
  verdict [expr {[llength $unblocked] == 0}] "routing blocked over the keep-out on M1 to M7 (open: $unblocked)"
}

if {$failures} {
  puts "Floorplan check of $design: $failures failed"
  exit 1
}
puts "Floorplan check of $design: all passed"
