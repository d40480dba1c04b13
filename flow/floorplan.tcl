# Floorplan
source flow/common/views.tcl
set design $::env(DESIGN)
set out $::env(STAGE_DIR)

# physical views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
read_lef $platform/lef/fakeregfile_64x64.lef
if {$design eq "smc_top"} {
  read_lef $::env(PORT_DIR)/smc_port.lef
}

# netlist and constraints
read_verilog $out/1_synth.v
link_design $design
read_sdc constraints/$design/func.sdc
set block [ord::get_db_block]
suppress_message PPL 70
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# Swap every flop for its scan twin before the outline is sized. The scan input
# of each flop takes its own output until the chains are stitched on the placed
# design, and the enable is the scan_en port's net.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_R$} [[$inst getMaster] getName] -> drive]} {
    continue
  }
  set scan_master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_R]
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $pins {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $pins QN]
  incr swapped
}
puts "Scan: $swapped flops swapped for SDFH cells"

# placed area of the netlist, cells apart from blocks
set cell_area 0.0
set block_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set block_area [expr {$block_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Netlist: %.1f um2 of cells, %.1f um2 of macros and partitions" $cell_area $block_area]

# grid of the rows
set site_width 0.054
set row_height 0.270
set margin 1.080
proc snap {value pitch} {
  return [expr {round($value / $pitch) * $pitch}]
}
proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

# Derive the outline from the specification's utilization, which counts cells,
# macros and partitions over the core less keep-outs.
set utilization $::env(FLOW_UTILIZATION)
set aspect $::env(FLOW_ASPECT)
set keepout $::env(PLL_KEEPOUT_UM)
set keepout_area [expr {$keepout * $keepout}]
set core_area [expr {($cell_area + $block_area) / $utilization + $keepout_area}]
set core_width [snap_up [expr {sqrt($core_area / $aspect)}] $site_width]
set core_height [snap_up [expr {$core_area / $core_width}] $row_height]

# The top must also hold the partition array and its bands, whatever the area gives.
if {$design eq "smc_top"} {
  set port_master [[$block findInst u_port0] getMaster]
  set port_width [expr {double([$port_master getWidth]) / $dbu}]
  set port_height [expr {double([$port_master getHeight]) / $dbu}]
  set channel $::env(CHANNEL_UM)
  set south_band $::env(SOUTH_BAND_UM)
  set north_band $::env(NORTH_BAND_UM)
  set array_width [expr {4 * $port_width + 3 * $channel}]
  set array_height [expr {2 * $port_height + $channel}]
  set needed_height [snap_up [expr {$south_band + $array_height + $north_band - 2 * $margin}] $row_height]
  if {$core_height < $needed_height} {
    puts "Outline: height raised from $core_height to $needed_height um to hold the array"
    set core_height $needed_height
    set core_width [snap_up [expr {$core_height / $aspect}] $site_width]
  }
  if {$core_width < $array_width} {
    set core_width [snap_up $array_width $site_width]
  }
}
# Keep the core outline of RTL freeze, which the area would now move by a few
# tenths of a micron.
if {[info exists ::env(FLOW_CORE_UM)]} {
  puts [format "Outline: core %.3f x %.3f um from the area, %s um at freeze" $core_width $core_height $::env(FLOW_CORE_UM)]
  lassign $::env(FLOW_CORE_UM) core_width core_height
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set placed_share [expr {100.0 * ($cell_area + $block_area) / ($core_width * $core_height - $keepout_area)}]
puts [format "Outline: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f%%" \
  $die_width $die_height $core_width $core_height $placed_share]

# Place a block near x y in orientation, fixed. place_macro moves it by less
# than a track so that its pins lie on the routing tracks, mirrored or not.
proc place_block {inst x y orient} {
  global dbu
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] placed_x placed_y
  puts [format "Placed %s (%s) at %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($placed_x) / $dbu}] [expr {double($placed_y) / $dbu}] $orient]
}

# Find the macros of one master, ordered by instance name.
proc macros_of {master_name} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# Spread pins evenly over a span of one edge, alternating between layers, each
# centred on a track of its layer.
proc place_edge_pins {pins edge layers from to} {
  global block tech dbu die_width die_height
  set count [llength $pins]
  if {$count == 0} {
    return
  }
  set step [expr {($to - $from) / $count}]
  set tracks {}
  foreach name $layers {
    set grid [$block findTrackGrid [$tech findLayer $name]]
    set coordinates [expr {$edge in {north south} ? [$grid getGridX] : [$grid getGridY]}]
    lappend tracks [lmap coordinate $coordinates {expr {double($coordinate) / $dbu}}]
  }
  set index 0
  foreach pin $pins {
    set along [expr {$from + ($index + 0.5) * $step}]
    set which [expr {$index % [llength $layers]}]
    set layer [lindex $layers $which]
    set best [lindex $tracks $which 0]
    foreach track [lindex $tracks $which] {
      if {abs($track - $along) < abs($best - $along)} {
        set best $track
      }
    }
    set width [expr {double([[$tech findLayer $layer] getWidth]) / $dbu}]
    switch $edge {
      north { set location [list $best $die_height]; set size [list $width 0.192] }
      south { set location [list $best 0]; set size [list $width 0.192] }
      west { set location [list 0 $best]; set size [list 0.192 $width] }
      east { set location [list $die_width $best]; set size [list 0.192 $width] }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary -placed_status
    incr index
  }
  puts [format "Pins: %d on the %s edge from %.2f to %.2f um on %s" $count $edge $from $to [join $layers ", "]]
}

# Expand a bus into its bits, from bit 0 up.
proc bits {name width} {
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}

# Core-side pins of one port in their edge order, west to east: write stream,
# descriptor push with the clock and reset at the middle, read stream.
proc core_group_pins {prefix clock_prefix} {
  set desc_data [bits ${prefix}desc_data 96]
  return [concat \
    [list ${prefix}wr_tvalid ${prefix}wr_tready ${prefix}wr_tlast] [bits ${prefix}wr_tdest 4] [bits ${prefix}wr_tdata 128] \
    [list ${prefix}desc_valid ${prefix}desc_ready] [lrange $desc_data 0 47] \
    [list ${clock_prefix}clk ${clock_prefix}rst_n] [lrange $desc_data 48 end] \
    [list ${prefix}rd_tvalid ${prefix}rd_tready ${prefix}rd_tlast] [bits ${prefix}rd_tdest 4] [bits ${prefix}rd_tdata 128]]
}

set macro_halo 1.080
if {$design eq "smc_port"} {
  set core_left $margin
  set core_right [expr {$margin + $core_width}]
  set middle [expr {$margin + $core_height / 2.0}]
  set gap 1.080

  # Stack the read FIFO pair on the east edge in R0 and the write FIFO pair on
  # the west edge in MY, centred, so that the pins of both face the logic.
  set read_macros [macros_of fakeregfile_128x64]
  set write_macros [macros_of fakeregfile_64x64]
  set read_height [expr {double([[[lindex $read_macros 0] getMaster] getHeight]) / $dbu}]
  set read_width [expr {double([[[lindex $read_macros 0] getMaster] getWidth]) / $dbu}]
  set write_height [expr {double([[[lindex $write_macros 0] getMaster] getHeight]) / $dbu}]
  set read_bottom [expr {$margin + [snap [expr {$middle - $margin - $read_height - $gap / 2.0}] $row_height]}]
  set write_bottom [expr {$margin + [snap [expr {$middle - $margin - $write_height - $gap / 2.0}] $row_height]}]
  set read_left [expr {$core_right - [snap_up $read_width $site_width]}]
  foreach inst [lreverse $read_macros] step {0 1} {
    place_block $inst $read_left [expr {$read_bottom + $step * ($read_height + $gap)}] R0
  }
  foreach inst [lreverse $write_macros] step {0 1} {
    place_block $inst $core_left [expr {$write_bottom + $step * ($write_height + $gap)}] MY
  }

  # Place core-side pins north, memory-side pins south and scan pins west just
  # north of the write FIFO macros, whose obstruction would block their nets.
  place_edge_pins [core_group_pins "" core_] north M5 0.5 [expr {$die_width - 0.5}]
  set request_pins [list mem_req_valid mem_req_ready mem_req_write {*}[bits mem_req_addr 26] mc_clk mc_rst_n \
    mem_flush_req mem_flush_ack mem_drop]
  set memory_pins [concat [list mem_wr_avail mem_wr_grant mem_wr_valid] [bits mem_wr_data 128] \
    $request_pins [list mem_rd_valid] [bits mem_rd_data 128]]
  place_edge_pins $memory_pins south M5 0.5 [expr {$die_width - 0.5}]
  set scan_pins [concat [list scan_clk scan_mode scan_en] [bits scan_in 4] [bits scan_out 4]]
  set write_top [expr {$write_bottom + 2 * $write_height + $gap}]
  place_edge_pins $scan_pins west M4 [expr {$write_top + 2.0}] [expr {$write_top + 12.0}]
} else {
  set array_left [snap [expr {($die_width - $array_width) / 2.0}] $site_width]
  set south_row [expr {$margin + [snap [expr {$south_band - $margin}] $row_height]}]
  set north_row [expr {$margin + [snap [expr {$south_band + $port_height + $channel - $margin}] $row_height]}]

  # Put column k of the array at port 2k (north row) and port 2k+1 (south row), all R0.
  set column_pitch [expr {$port_width + $channel}]
  for {set port 0} {$port < 8} {incr port} {
    set column [expr {$port / 2}]
    set x [snap [expr {$array_left + $column * $column_pitch}] $site_width]
    place_block [$block findInst u_port$port] $x [expr {$port % 2 ? $south_row : $north_row}] R0
  }

  # Keep global placement out of the channels between the partitions. Logic
  # placed there pulled nets across the partitions, where only M6 runs
  # horizontally, and global routing overflowed there. The blockages are soft,
  # so that buffers which repair puts on the partitions' pin nets may stay in
  # the channels, and the taps in them stay legal.
  set port_boxes {}
  for {set port 0} {$port < 8} {incr port} {
    set box [[$block findInst u_port$port] getBBox]
    lappend port_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set array_xmin [tcl::mathfunc::min {*}[lmap box $port_boxes {lindex $box 0}]]
  set array_ymin [tcl::mathfunc::min {*}[lmap box $port_boxes {lindex $box 1}]]
  set array_xmax [tcl::mathfunc::max {*}[lmap box $port_boxes {lindex $box 2}]]
  set array_ymax [tcl::mathfunc::max {*}[lmap box $port_boxes {lindex $box 3}]]
  for {set column 0} {$column < 3} {incr column} {
    set west [[$block findInst u_port[expr {2 * $column}]] getBBox]
    set east [[$block findInst u_port[expr {2 * $column + 2}]] getBBox]
    set channel_box [odb::dbBlockage_create $block [$west xMax] $array_ymin [$east xMin] $array_ymax]
    $channel_box setSoft
  }
  set south_box [[$block findInst u_port1] getBBox]
  set north_box [[$block findInst u_port0] getBBox]
  set channel_box [odb::dbBlockage_create $block $array_xmin [$south_box yMax] $array_xmax [$north_box yMin]]
  $channel_box setSoft

  # The north band holds only the core ports' buffers. Logic placed there split
  # the scheduler between the bands, across the whole array.
  set core [$block getCoreArea]
  set band_box [odb::dbBlockage_create $block [$core xMin] $array_ymax [$core xMax] [$core yMax]]
  $band_box setSoft

  # Keep the PLL corner free of cells, signal wires and grid metal: block
  # placement and routing there, and start the rows beside it at its east edge.
  set limit [expr {round($keepout * $dbu)}]
  odb::dbBlockage_create $block 0 0 $limit $limit
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= 7} {
      odb::dbObstruction_create $block $layer 0 0 $limit $limit
    }
  }
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $limit} {
      continue
    }
    set spacing [$row getSpacing]
    lassign [$row getOrigin] row_x row_y
    set start [expr {$row_x + int(ceil(double($limit - $row_x) / $spacing)) * $spacing}]
    set count [expr {([$box xMax] - $start) / $spacing}]
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $start $row_y $orient HORIZONTAL $count $spacing
  }

  # Stand the eight macros in one row over the DFI flops, staging and return
  # macros alternating, four on each side of the centre, each with a routing gap
  # on its west side. The return macro just west of the centre is mirrored to
  # face it, so that its pin logic sits in the centre. Facing west, that logic
  # filled the gap behind it, and the nets between the gap and the centre
  # crossed the macro on M6 alone (top-r7: 592 overflow, 107 route markers).
  # A return macro also ends the centre on the east. A staging macro there put
  # its write multiplexers into the east end of the centre, the densest part of
  # the band (top-r12: 769 overflow, most of it west of that macro on M6).
  set stage_macros {}
  set return_macros {}
  foreach inst [macros_of fakeregfile_128x64] {
    if {[string match *wr_stage* [$inst getName]]} {
      lappend stage_macros $inst
    } else {
      lappend return_macros $inst
    }
  }
  set macro_width [expr {double([[[lindex $stage_macros 0] getMaster] getWidth]) / $dbu}]
  set macro_row [expr {$margin + [snap [expr {$::env(MACRO_ROW_UM) - $margin}] $row_height]}]
  set centre [expr {$die_width / 2.0}]
  set centre_width $::env(CENTRE_UM)
  set west_start [expr {$keepout + $::env(DFI_PIN_GAP_UM)}]
  set macro_pitch [expr {($centre - $centre_width / 2.0 - $west_start) / 4.0}]
  set order {}
  foreach stage [lrange $stage_macros 0 1] return [lrange $return_macros 0 1] {
    lappend order $stage $return
  }
  foreach stage [lrange $stage_macros 2 3] return [lrange $return_macros 2 3] {
    lappend order $return $stage
  }
  foreach inst $order index {0 1 2 3 4 5 6 7} {
    if {$index < 4} {
      set x [expr {$west_start + ($index + 1) * $macro_pitch - $macro_width}]
    } else {
      set x [expr {$centre + $centre_width / 2.0 + ($index - 4) * $macro_pitch + ($macro_pitch - $macro_width)}]
    }
    set x [snap $x $site_width]
    place_block $inst $x $macro_row [expr {$index == 3 ? "MY" : "R0"}]
  }

  # Place the core groups over their columns, 2k over the west half and 2k+1 over
  # the east half of column k, and AXI4-Lite over the channel between columns 1 and 2.
  for {set port 0} {$port < 8} {incr port} {
    set column [expr {$port / 2}]
    set x [expr {$array_left + $column * $column_pitch + ($port % 2) * $port_width / 2.0}]
    place_edge_pins [core_group_pins core$port\_ core$port\_] north {M5 M7} $x [expr {$x + $port_width / 2.0}]
  }
  set axil_pins {}
  foreach port [get_ports axil_*] {
    lappend axil_pins [get_full_name $port]
  }
  set channel_left [expr {$array_left + 2 * $column_pitch - $channel}]
  place_edge_pins [lsort -dictionary $axil_pins] north {M5 M7} $channel_left [expr {$channel_left + $channel}]

  # Group the DFI data pins in 64-bit slices under the macros that hold them, and
  # put the command, enable and init pins at the centre.
  foreach inst $stage_macros slice {0 1 2 3} {
    set x [expr {double([lindex [$inst getLocation] 0]) / $dbu}]
    place_edge_pins [lrange [bits dfi_wrdata 256] [expr {64 * $slice}] [expr {64 * $slice + 63}]] south M5 \
      [expr {$x - 6.0}] [expr {$x + $macro_width}]
  }
  foreach inst $return_macros slice {0 1 2 3} {
    set x [expr {double([lindex [$inst getLocation] 0]) / $dbu}]
    place_edge_pins [lrange [bits dfi_rddata 256] [expr {64 * $slice}] [expr {64 * $slice + 63}]] south M5 \
      [expr {$x - 6.0}] [expr {$x + $macro_width}]
  }
  set command_pins [concat [list dfi_cs] [bits dfi_address 14] [list dfi_wrdata_en dfi_rddata_en dfi_rddata_valid \
    dfi_init_start dfi_init_complete] [bits dfi_wrdata_mask 32]]
  place_edge_pins $command_pins south M5 [expr {$centre - $centre_width / 2.0}] [expr {$centre + $centre_width / 2.0}]

  # Put the memory and register clocks and resets just east of the keep-out and
  # the scan pins on the west edge north of it.
  place_edge_pins {mc_rst_n mc_clk cfg_clk cfg_rst_n} south M5 $keepout [expr {$keepout + $::env(DFI_PIN_GAP_UM)}]
  set scan_pins [concat [list scan_clk scan_mode scan_en] [bits scan_in 36] [bits scan_out 36]]
  place_edge_pins $scan_pins west M4 [expr {$keepout + 2.0}] [expr {$die_height - $north_band}]
}

# Insert well taps every 25 um and end caps, cutting the rows under macros with a halo.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Report the outline against the specification's utilization.
set report [open $out/2_floorplan.rpt w]
puts $report [format "die_um %.3f %.3f" $die_width $die_height]
puts $report [format "core_um %.3f %.3f" $core_width $core_height]
puts $report [format "cell_area_um2 %.1f" $cell_area]
puts $report [format "block_area_um2 %.1f" $block_area]
puts $report [format "keepout_um2 %.1f" $keepout_area]
puts $report [format "utilization_pct %.2f" $placed_share]
close $report
write_db $out/2_floorplan.odb
