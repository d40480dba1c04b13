# Clock tree synthesis
source flow/common/corners.tcl
set design $::env(DESIGN)
set out $::env(STAGE_DIR)
read_db $out/4_place.odb
read_sdc constraints/$design/func.sdc
source $platform/setRC.tcl
set block [ord::get_db_block]

# Clock nets are routed on M4 and M5 in the partition and on M6 and M7 at the
# top, so estimate them with the resistance of their lower layer rather than
# the platform's mean.
set_wire_rc -clock -layer $::env(CLOCK_RC_LAYER)
source flow/common/dont_use.tcl

# Find the clock mux that placement stood beside each clock pin, clear the
# marks that kept placement off it, and give it the strongest RVT size of its
# kind, since it drives the root of a tree.
set clock_roots {}
foreach port {core_clk mc_clk cfg_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    continue
  }
  set mux {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isInputSignal] && ![[[$iterm getInst] getMaster] isBlock]} {
      lappend mux [$iterm getInst]
    }
  }
  if {[llength $mux] != 1} {
    error "Clock: $port drives [llength $mux] cells, not one clock mux"
  }
  $mux setDoNotTouch 0
  [$bterm getNet] setDoNotTouch 0
  [[$mux findITerm Y] getNet] setDoNotTouch 0
  if {[regexp {^([A-Z0-9]+)x[p0-9]+_ASAP7_75t_[A-Z]+$} [[$mux getMaster] getName] -> kind]} {
    set strong [[ord::get_db] findMaster ${kind}x2_ASAP7_75t_R]
    if {$strong ne "NULL"} {
      $mux swapMaster $strong
    }
  }
  puts "Clock: [$mux getName] on $port is a [[$mux getMaster] getName]"
  lappend clock_roots [list [$mux getName] Y $port]
}

# Detach the register files' clock pins, so that the tree builder does not
# give them a macro tree of their own. They join their register tree below.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeregfile* [[$inst getMaster] getName]]} {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq {}} {
      error "Clock: no driver on [$net getName]"
    }
    lappend macro_clocks [list $iterm [[$driver getInst] getName] [[$driver getMTerm] getName]]
    $iterm disconnect
  }
}
puts "Clock: [llength $macro_clocks] register file clock pins detached"

# At the top, the partitions' mc_clk pins are taken off too. A designed trunk
# drives them below.
set partition_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "smc_port"} {
    set iterm [$inst findITerm mc_clk]
    lappend partition_clocks $iterm
    $iterm disconnect
  }
}

# Take out a buffer, joining its output net to its input net.
proc remove_buffer {inst} {
  global block
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$output ne "NULL"} {
    foreach iterm [$output getITerms] {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbNet_destroy $output
  }
}

# Clock buffers are RVT in the partition. The top's trees reach over the whole
# die from a pin in its corner, and meet the insertion caps only on SLVT.
set clock_vt [expr {$design eq "smc_top" ? "SL" : "R"}]

# Build the trees, one per root clock net. The root buffer is
# strong because each tree drives one to three thousand sinks. The top's
# leaves are driven by BUFx12f, and the tree builder places buffers along its
# wires every 60 um, since its long level nets crossed the 320 ps slew limit on
# the global route's estimate. The global router takes a leaf net, which
# drives registers, on the signal layers, where a long or detoured leaf in the
# crowded region east of the centre sets the clock slew at its far pins, so
# the top's clusters hold at most 10 sinks within 20 um.
if {$design eq "smc_top"} {
  set clusters [list -sink_clustering_size 10 -sink_clustering_max_diameter 20 -sink_clustering_buffer BUFx12f_ASAP7_75t_$clock_vt \
    -distance_between_buffers 60]
} else {
  set clusters {-sink_clustering_size 20 -sink_clustering_max_diameter 40}
}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_$clock_vt \
  -buf_list [lmap size {4 8 12f} {format BUFx%s_ASAP7_75t_%s $size $clock_vt}] \
  -sink_clustering_enable {*}$clusters -repair_clock_nets

# At the top, the clock pins lie at the die's edge and the mux's net runs about
# 200 um to the middle of the die, which is too much for a small gate. Put a
# BUFx16f beside each clock mux there to drive what the tree builder hung on
# the mux. The tree's root is then this buffer.
set entry_roots {}
foreach entry [expr {$design eq "smc_top" ? $clock_roots : {}}] {
  lassign $entry mux_name mux_pin port
  set mux [$block findInst $mux_name]
  set mux_net [[$mux findITerm $mux_pin] getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$clock_vt] clkbuf_entry_$port]
  set net [odb::dbNet_create $block clknet_entry_$port]
  $net setSigType CLOCK
  foreach iterm [$mux_net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  [$buffer findITerm A] connect $mux_net
  [$buffer findITerm Y] connect $net
  lassign [$mux getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend entry_roots [list clkbuf_entry_$port Y $port]
}
if {[llength $entry_roots]} {
  set clock_roots $entry_roots
}

# The tree builder roots the top's trees in the middle of the die and reaches
# them from the entry buffer through a chain of small wire and delay buffers
# (150 ps for mc_clk). Replace each chain by a trunk of BUFx16f every 80 um,
# built like the partitions' trunk below, so that the top's own sinks and the
# partitions see equal paths to the middle.
proc trunk_chain {net} {
  set roots {}
  set chain {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && ![string match clkbuf_* [$inst getName]]} {
        lappend chain $inst
        set below [[$inst findITerm Y] getNet]
        if {$below ne "NULL"} {
          lappend pending $below
        }
      } else {
        lappend roots $iterm
      }
    }
  }
  return [list $roots $chain]
}

set trunk_ends {}
foreach entry [expr {$design eq "smc_top" ? $entry_roots : {}}] {
  lassign $entry entry_name entry_pin port
  set entry_buffer [$block findInst $entry_name]
  set entry_net [[$entry_buffer findITerm Y] getNet]
  lassign [trunk_chain $entry_net] roots chain
  if {![llength $chain]} {
    continue
  }
  set sum_x 0
  set sum_y 0
  foreach iterm $roots {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
    $iterm disconnect
  }
  set end_x [expr {$sum_x / [llength $roots]}]
  set end_y [expr {$sum_y / [llength $roots]}]
  foreach inst $chain {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
  }

  # Repeat the trunk every 80 um and drive the trees' roots from its end.
  lassign [$entry_buffer getLocation] start_x start_y
  set length [expr {(abs($end_x - $start_x) + abs($end_y - $start_y)) / double([$block getDbUnitsPerMicron])}]
  set segments [expr {max(1, int(ceil($length / 80.0)))}]
  set net $entry_net
  for {set step 1} {$step <= $segments} {incr step} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$clock_vt] clkbuf_trunk_${port}_$step]
    set output [odb::dbNet_create $block clknet_trunk_${port}_$step]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {round($start_x + ($end_x - $start_x) * $step / double($segments))}] \
      [expr {round($start_y + ($end_y - $start_y) * $step / double($segments))}]
    $buffer setPlacementStatus PLACED
    set net $output
  }
  foreach iterm $roots {
    $iterm connect $net
  }
  dict set trunk_ends $port $net
  puts "Clock: $port trunk of $segments buffers over [format %.0f $length] um to [llength $roots] roots, [llength $chain] chain buffers removed"
}

# Give the nets of a tree below a net that drive registers, through clock
# buffers. The search starts at the clock's own driver, whose net is the
# root of the tree once it is built. Dummy loads have no output net.
proc register_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]] && [[$iterm getMTerm] getName] eq "A"} {
        set below [[[$iterm getInst] findITerm Y] getNet]
        if {$below ne "NULL"} {
          lappend pending $below
        }
      } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
        set drives_registers 1
      }
    }
    if {$drives_registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

# Hang each register file clock pin on its own tree beside the nearest leaf.
# A clock pin of the register file loads as much as fifty flops, so it gets a
# buffer of its own, driven by the net that drives that leaf's buffer.
set macro_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_$clock_vt]
set count 0
foreach entry $macro_clocks {
  lassign $entry iterm driver_name driver_pin
  set root [[[$block findInst $driver_name] findITerm $driver_pin] getNet]
  lassign [$iterm getAvgXY] found pin_x pin_y
  set parent $root
  set best_distance inf
  foreach leaf [register_leaves $root] {
    foreach driver [$leaf getITerms] {
      if {![$driver isOutputSignal]} {
        continue
      }
      lassign [$driver getAvgXY] found x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set parent [[[$driver getInst] findITerm A] getNet]
      }
    }
  }
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$count]
  set net [odb::dbNet_create $block clknet_macro_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts "Clock: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] on [$buffer getName] from [$parent getName]"
  incr count
}
global_connect

# The tree builder gives the clock gates a tree of their own, two or three
# buffers deep, and then delays the register tree to match the gated branches
# below it, which puts the partition's insertion delay near 430 ps. Drive the
# clock gates from one buffer at the root instead and take the delay chain out.

proc split_sinks {sinks size span} {
  set xs {}
  set ys {}
  set keyed {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
    lappend keyed [list $x $y $iterm]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $sinks] <= $size && $width + $height <= $span} {
    return [list $sinks]
  }
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lmap entry [lsort -integer -index $axis $keyed] {lindex $entry 2}]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [split_sinks [lrange $sorted $half end] $size $span]]
}

proc clock_gates_below {root} {
  set gates {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        set below [[[$iterm getInst] findITerm Y] getNet]
        if {$below ne "NULL"} {
          lappend pending $below
        }
      } elseif {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend gates $iterm
      }
    }
  }
  return $gates
}

# The insertion caps need these changes at both levels. The tree builder
# gives the clock gates a tree of their own and each gated branch three or
# four levels more (620 to 690 ps at the top's gated flops).
set rebuild_gated 1
set gate_buffer [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$clock_vt]
foreach entry [expr {$rebuild_gated ? $clock_roots : {}}] {
  lassign $entry driver_name driver_pin port
  set root [[[$block findInst $driver_name] findITerm $driver_pin] getNet]
  set gates [clock_gates_below $root]
  if {![llength $gates]} {
    continue
  }

  # Drive the gates from the end of the top's trunk, in groups of nearby
  # gates, since the top's gates spread along the south band.
  set groups [list $gates]
  if {[dict exists $trunk_ends $port]} {
    set root [dict get $trunk_ends $port]
    set groups [split_sinks $gates 12 [expr {80 * [$block getDbUnitsPerMicron]}]]
  }
  set count 0
  foreach group $groups {
    set suffix [expr {[llength $groups] > 1 ? "_$count" : ""}]
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    set buffer [odb::dbInst_create $block $gate_buffer clkbuf_gates_$port$suffix]
    set net [odb::dbNet_create $block clknet_gates_$port$suffix]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $root
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $buffer setPlacementStatus PLACED
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    incr count
  }
  puts "Clock: [llength $gates] clock gates of $port on $count buffers"
}

# The tree builder gives a gated branch of 133 flops three levels of buffers.
# Replace each gated subtree by one level of leaf buffers, each driving a
# cluster of at most 32 sinks that lie close together. A clock gate that
# drives several leaves gets a stronger gate cell with the same enable setup.
proc sinks_below {net} {
  set sinks {}
  set buffers {}
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        set below [[$inst findITerm Y] getNet]
        if {$below ne "NULL"} {
          lappend pending $below
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $sinks $buffers]
}


proc centre_of {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Split {x y item} points in halves along their longer side until each part
# has at most size points over at most span (x plus y).
proc split_points {points size span} {
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {[llength $points] <= $size && $width + $height <= $span} {
    return [list $points]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_points [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [split_points [lrange $sorted $half end] $size $span]]
}

# Give the output net of the gate buffer nearest to a point, among the gate
# buffers of the clock that drives a clock gate's CLK pin.
proc nearest_driver {clock_pin x y} {
  global block
  set driver {}
  foreach iterm [[$clock_pin getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq {} || ![regexp {^(clkbuf_gates_[a-z_]+?)(_[0-9]+)?$} [$driver getName] -> prefix]} {
    return {}
  }
  set best {}
  set best_distance inf
  foreach inst [$block getInsts] {
    if {![string match ${prefix}* [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] bx by
    set distance [expr {abs($bx - $x) + abs($by - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [[$inst findITerm Y] getNet]
    }
  }
  return $best
}

# A leaf of 27 flops over 15 x 22 um reached 83 ps of clock slew at TT on
# its far pins, against 60, so a leaf also spans at most 24 um (x plus y).
set leaf_span [expr {24 * [$block getDbUnitsPerMicron]}]
set group_span [expr {60 * [$block getDbUnitsPerMicron]}]
set leaf_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$clock_vt]
set strong_gate [[ord::get_db] findMaster ICGx5_ASAP7_75t_$clock_vt]
set leaf_count 0
foreach inst [expr {$rebuild_gated ? [$block getInsts] : {}}] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  lassign [sinks_below $gated] sinks buffers
  foreach iterm $sinks {
    $iterm disconnect
  }
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {$output ne "NULL" && $output ne $gated} {
      odb::dbNet_destroy $output
    }
  }
  set clusters [split_sinks $sinks 32 $leaf_span]

  # At the top, one gate's flops can spread along the whole south band (the
  # DFI read data capture reached 200 ps from its gate to a far leaf). There
  # each group of nearby leaves gets its own copy of the gate beside it, on
  # the same enable, clocked from the nearest gate buffer.
  set groups [list $clusters]
  if {$design eq "smc_top" && [llength $clusters] > 1} {
    set points {}
    foreach cluster $clusters {
      lassign [centre_of $cluster] x y
      lappend points [list $x $y $cluster]
    }
    set groups [lmap part [split_points $points 4 $group_span] {lmap point $part {lindex $point 2}}]
  }
  set copy 0
  foreach group $groups {
    set gate $inst
    set gate_net $gated
    lassign [centre_of [concat {*}$group]] x y

    # Move the gate itself beside its first group too. Left where placement
    # put it, one gate of the read return drove a lone far leaf over a net of
    # 39 fF and slewed 313 ps on the placement estimate.
    if {$copy == 0 && $design eq "smc_top"} {
      $inst setLocation $x $y
    }
    if {$copy > 0} {
      set gate [odb::dbInst_create $block [$inst getMaster] [$inst getName]_copy$copy]
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin ne "GCLK" && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          [$gate findITerm $pin] connect [$iterm getNet]
        }
      }
      set gate_net [odb::dbNet_create $block [$gated getName]_copy$copy]
      $gate_net setSigType CLOCK
      [$gate findITerm GCLK] connect $gate_net
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
      set nearest [nearest_driver [$inst findITerm CLK] $x $y]
      if {$nearest ne {}} {
        [$gate findITerm CLK] disconnect
        [$gate findITerm CLK] connect $nearest
      }
    }
    if {[llength $group] > 1} {
      $gate swapMaster $strong_gate
    }
    incr copy
    foreach cluster $group {
      lassign [centre_of $cluster] x y
      set buffer [odb::dbInst_create $block $leaf_buffer clkbuf_gated_$leaf_count]
      set net [odb::dbNet_create $block clknet_gated_$leaf_count]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $gate_net
      [$buffer findITerm Y] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      foreach iterm $cluster {
        $iterm connect $net
      }
      incr leaf_count
    }
  }
}
puts "Clock: gated subtrees rebuilt with $leaf_count leaf buffers"

# At the top, the gate copies stand beside their registers over the south
# band and the strips, and the group buffers at the trunk's end reached them
# over nets of 100 to 230 um, which the global route stretched further (one
# group buffer took 96 ps on the placement estimate and 259 ps on the global
# route's). Drive each trunk's gates instead through a tree of short nets:
# groups of at most 8 gates within 30 um (x plus y) on a BUFx12f beside them
# (or as many within as far as the caller gives), then groups of at most 4 of those buffers on a BUFx16f, within 80 um and
# twice that at each level above, up to the trunk's end. The top level is
# reached from the trunk's end over chains of buffers, since a star of long
# wires there slewed 199 ps on the placement estimate and 658 ps on the global
# route's.
proc distribute {pins driver prefix {fanout 8} {span 30}} {
  global block clock_vt
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_$clock_vt]
  set level 0
  set count 0
  while {1} {
    set groups [split_sinks $pins $fanout [expr {$span * [$block getDbUnitsPerMicron]}]]
    if {[llength $groups] == 1} {
      break
    }
    incr level
    set next {}
    foreach group $groups {
      lassign [centre_of $group] x y
      set buffer [odb::dbInst_create $block $master ${prefix}_$count]
      set net [odb::dbNet_create $block clknet_[string range $prefix 7 end]_$count]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      lappend next [$buffer findITerm A]
      incr count
    }
    set pins $next
    set fanout 4
    set span [expr {$level == 1 ? 80 : 2 * $span}]
    set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$clock_vt]
  }
  # Reach each subtree root from the driver over its own chain of buffers,
  # one every 80 um on the longest, the first beside the driver, so that the
  # driver's net is a set of short stubs rather than a star of long wires.
  # Every chain has as many buffers as the longest, spaced over its own
  # length. With one buffer every 80 um on each chain, the clock gates near
  # the trunk's end were clocked 91 ps ahead of the far ones.
  set source {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [$iterm getAvgXY] found sx sy
      set source [list $sx $sy]
    }
  }
  lassign $source sx sy
  set dbu [$block getDbUnitsPerMicron]
  set segments 0
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    set length [expr {(abs($x - $sx) + abs($y - $sy)) / double($dbu)}]
    if {$length > 40.0} {
      set segments [expr {max($segments, int(ceil($length / 80.0)))}]
    }
  }
  set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$clock_vt]
  foreach iterm $pins {
    $iterm disconnect
    lassign [$iterm getAvgXY] found x y
    set net $driver
    for {set step 0} {$step < $segments} {incr step} {
      set buffer [odb::dbInst_create $block $master ${prefix}_$count]
      set output [odb::dbNet_create $block clknet_[string range $prefix 7 end]_$count]
      $output setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $output
      $buffer setLocation [expr {round($sx + ($x - $sx) * $step / double($segments))}] \
        [expr {round($sy + ($y - $sy) * $step / double($segments))}]
      $buffer setPlacementStatus PLACED
      set net $output
      incr count
    }
    $iterm connect $net
  }
  return [list $level $count]
}

dict for {port trunk_end} $trunk_ends {
  set gates {}
  set drivers {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_gates_${port}* [$inst getName]]} {
      lappend drivers $inst
    }
  }
  foreach inst $drivers {
    set net [[$inst findITerm Y] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        lappend gates $iterm
      }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  if {[llength $gates]} {
    lassign [distribute $gates $trunk_end clkbuf_gatetree_$port] levels count
    puts "Clock: [llength $gates] clock gates of $port on $count buffers in $levels levels"
  }
}

# rebuild the top's register tree above its leaves
if {$design eq "smc_top"} {
  source flow/top_register_tree.tcl
}

# take out the balancing delay chains and the buffers left without loads
set removed 0
foreach inst [expr {$rebuild_gated ? [$block getInsts] : {}}] {
  if {[string match delaybuf_* [$inst getName]]} {
    remove_buffer $inst
    incr removed
  }
}
set orphans 1
while {$orphans} {
  set orphans 0
  foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    set loads 0
    if {$output ne "NULL"} {
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
    }
    if {$loads == 0} {
      remove_buffer $inst
      incr removed
      incr orphans
    }
  }
}
puts "Clock: $removed delay and unloaded buffers removed"
global_connect

# Drive the partitions from the mc_clk port through a trunk: one buffer beside
# the pin, one at the middle of the array and one for each column, beside the
# two partition pins that it drives. Each partition has its own scan clock mux, so the trunk
# starts ahead of the top's mux.
proc place_buffer {name master x y input} {
  global block
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $net
}


if {[llength $partition_clocks]} {
  foreach entry $clock_roots {
    lassign $entry driver_name driver_pin port
    if {$port eq "mc_clk"} {
      set mc_root [[[$block findInst $driver_name] findITerm $driver_pin] getNet]
    }
  }
  set mc_port [$block findBTerm mc_clk]
  set box [[lindex [$mc_port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set entry_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set entry_y [expr {[$core yMin] + 270}]
  set net [place_buffer clkbuf_trunk_entry BUFx16f_ASAP7_75t_$clock_vt $entry_x $entry_y [$mc_port getNet]]

  # Repeat the trunk every 80 um on its way to the middle of the array.
  lassign [centre_of $partition_clocks] x y
  set length [expr {(abs($x - $entry_x) + abs($y - $entry_y)) / 1000.0}]
  set segments [expr {int(ceil($length / 80.0))}]
  for {set step 1} {$step < $segments} {incr step} {
    set net [place_buffer clkbuf_trunk_repeat_$step BUFx16f_ASAP7_75t_$clock_vt \
      [expr {$entry_x + ($x - $entry_x) * $step / $segments}] \
      [expr {$entry_y + ($y - $entry_y) * $step / $segments}] $net]
  }
  set trunk [place_buffer clkbuf_trunk_mc BUFx16f_ASAP7_75t_$clock_vt $x $y $net]
  set columns [dict create]
  foreach iterm $partition_clocks {
    regexp {u_port([0-9]+)} [[$iterm getInst] getName] -> number
    dict lappend columns [expr {$number / 2}] $iterm
  }
  dict for {column iterms} $columns {
    lassign [centre_of $iterms] x y
    set net [place_buffer clkbuf_column_$column BUFx16f_ASAP7_75t_$clock_vt $x $y $trunk]
    foreach iterm $iterms {
      $iterm connect $net
    }
  }
  puts "Clock: mc_clk trunk to [llength $partition_clocks] partitions in [dict size $columns] columns"
}
global_connect

# mc_clk sinks and the DFI port registers at the top
if {$design eq "smc_top"} {
  source flow/dfi_ports.tcl
}

# Put a delay buffer ahead of the clock input of each cell named.
proc delay_ahead {names tag} {
  global block
  set delay_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  foreach name $names {
    set inst [$block findInst $name]
    set input [$inst findITerm A]
    set net [$input getNet]
    lassign [$input getAvgXY] found x y
    set buffer [odb::dbInst_create $block $delay_buffer clkbuf_${tag}_$name]
    set delayed [odb::dbNet_create $block clknet_${tag}_$name]
    $delayed setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $delayed
    $input connect $delayed
    $buffer setLocation [expr {round($x)}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
  }
}

# Read the constraints again with the trees built, so that the port budgets
# count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc constraints/$design/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_placement_padding -global -left 1 -right 1
detailed_placement
estimate_parasitics -placement

# Balance the top's gated mc_clk registers against its free ones. A gated
# branch passes a clock gate and a leaf buffer of its own below the gate
# tree, and on top-r14's routed layout the DFI data registers behind the
# gates came up to 81 ps after the mean of every mc_clk sink, and the top's
# mc_clk skew ran from a read return register at 386.5 ps to a write staging
# register at 533.6 ps. Delay the
# earlier side at its root, the register tree's root buffer or the heads of
# the gate tree's chains, before the partitions are balanced to the top.
if {$design eq "smc_top" && [dict exists $trunk_ends mc_clk]} {
  set gated [gated_registers]
  set gated_pins {}
  set free_pins {}
  foreach pin [clock_sinks mc_clk] {
    if {[dict exists $gated [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]]} {
      lappend gated_pins $pin
    } else {
      lappend free_pins $pin
    }
  }
  set gate_heads {}
  foreach iterm [[dict get $trunk_ends mc_clk] getITerms] {
    if {[$iterm isInputSignal] && [string match clkbuf_gatetree_mc_clk_* [[$iterm getInst] getName]]} {
      lappend gate_heads [[$iterm getInst] getName]
    }
  }
  for {set step 0} {$step < 8 && [llength $gated_pins] && [llength $free_pins]} {incr step} {
    set difference [expr {[mean_arrival $gated_pins] - [mean_arrival $free_pins]}]
    puts [format "Clock: mc_clk mean at %d gated registers %.1f ps, at %d free registers %.1f ps" \
      [llength $gated_pins] [mean_arrival $gated_pins] [llength $free_pins] [mean_arrival $free_pins]]
    if {abs($difference) < 20.0 || ($step > 0 && $difference * $last_difference < 0)} {
      break
    }
    set last_difference $difference
    if {$difference > 0} {
      delay_ahead clkbuf_regs_0_mc_clk balance_free_$step
    } else {
      delay_ahead $gate_heads balance_gated_$step
      set gate_heads [lmap name $gate_heads {string cat clkbuf_balance_gated_${step}_ $name}]
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
  }
}

# Balance the partitions against the top's own mc_clk sinks. A partition's
# flops see the clock at its pin plus its own tree, whose mean the
# partition's timing views record. The earlier side gets a delay chain.

if {[llength $partition_clocks]} {
  # Count the partition's own tree from its clock pin, as its timing view
  # does. The final stage's clock report counts from the first pin behind the
  # port and reads about 28 ps less at SS.
  source $::env(PORT_DIR)/smc_port_arrival.tcl
  set inside [dict get $partition_arrival_ps SS mc_clk]
  set top_sinks {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {[lmap c [get_property $pin clocks] {get_name $c}] eq "mc_clk"
        && [regexp {^(SDF|DFF)} [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend top_sinks $pin
    }
  }
  set partition_pins [lmap iterm $partition_clocks {get_pins "[[$iterm getInst] getName]/mc_clk"}]
  set delay_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  for {set step 0} {$step < 40} {incr step} {
    set top_mean [mean_arrival $top_sinks]
    set partition_mean [expr {[mean_arrival $partition_pins] + $inside}]
    set difference [expr {$top_mean - $partition_mean}]
    puts [format "Clock: mc_clk mean at top flops %.1f ps, at partition flops %.1f ps" $top_mean $partition_mean]
    if {abs($difference) < 20.0 || ($step > 0 && $difference * $last_difference < 0)} {
      break
    }
    set last_difference $difference

    # Put one delay buffer ahead of the earlier side's first buffer.
    if {$difference > 0} {
      set first [$block findInst clkbuf_trunk_mc]
    } else {
      set first {}
      foreach iterm [$mc_root getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getInst] getName] ne "clkbuf_trunk_mc"} {
          lappend first [$iterm getInst]
        }
      }
    }
    foreach inst $first {
      set input [$inst findITerm A]
      set net [$input getNet]
      lassign [$input getAvgXY] found x y
      set buffer [odb::dbInst_create $block $delay_buffer clkbuf_balance_${step}_[$inst getName]]
      set delayed [odb::dbNet_create $block clknet_balance_${step}_[$inst getName]]
      $delayed setSigType CLOCK
      $input disconnect
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $delayed
      $input connect $delayed
      $buffer setLocation [expr {round($x)}] [expr {round($y)}]
      $buffer setPlacementStatus PLACED
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
  }
}
# Bring cfg_clk up to just under the top's mc_clk sinks, so that the paths
# between the two clocks need little hold padding.

if {[llength [get_clocks -quiet cfg_clk]] && [llength [get_clocks -quiet mc_clk]]} {
  set cfg_sinks [clock_sinks cfg_clk]
  set mc_sinks [clock_sinks mc_clk]
  foreach entry $clock_roots {
    lassign $entry driver_name driver_pin port
    if {$port eq "cfg_clk"} {
      set cfg_root [[[$block findInst $driver_name] findITerm $driver_pin] getNet]
    }
  }
  set delay_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  for {set step 0} {$step < 40} {incr step} {
    set target [expr {[mean_arrival $mc_sinks] - 10.0}]
    set mean [mean_arrival $cfg_sinks]
    set latest [tcl::mathfunc::max {*}[lmap pin $cfg_sinks {get_property $pin arrival_max_rise}]]
    puts [format "Clock: cfg_clk mean %.1f ps, latest %.1f ps, against %.1f ps" $mean $latest $target]

    # Stop 40 ps short of the 420 ps insertion cap, since the routed tree
    # reads later than this estimate (top-r14's final layout read 446.7 ps).
    # One delay buffer adds about 35 ps.
    if {$mean > $target - 20.0 || $latest + 35.0 > 380.0} {
      break
    }
    foreach iterm [$cfg_root getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      lassign [$iterm getAvgXY] found x y
      set buffer [odb::dbInst_create $block $delay_buffer clkbuf_balance_cfg_${step}_[$inst getName]]
      set delayed [odb::dbNet_create $block clknet_balance_cfg_${step}_[$inst getName]]
      $delayed setSigType CLOCK
      $iterm disconnect
      [$buffer findITerm A] connect $cfg_root
      [$buffer findITerm Y] connect $delayed
      $iterm connect $delayed
      $buffer setLocation [expr {round($x)}] [expr {round($y)}]
      $buffer setPlacementStatus PLACED
    }
    global_connect
    detailed_placement
    estimate_parasitics -placement
  }
}
# balance the DFI port registers
if {$design eq "smc_top"} {
  source flow/top_port_clock.tcl
}

report_clock_skew
report_clock_latency

check_placement -verbose
write_db $out/5_cts.odb
