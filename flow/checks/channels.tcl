# Channels between partitions
set design $::env(DESIGN)
set database $::env(CHECK_ODB)
set limit_um 12.0
puts "Reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures {}

# gather the partitions
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "smc_port"} {
    if {![$inst isPlaced]} {
      lappend failures "[$inst getName] unplaced"
    }
    set box [$inst getBBox]
    lappend partitions [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $partitions] != 8} {
  puts "FAIL channels of $design: [llength $partitions] partitions found, not 8"
  exit 1
}

# Measure from each partition to its nearest neighbour east and north, among
# those that face it over part of its edge.
set widest 0.0
foreach this $partitions {
  lassign $this name x0 y0 x1 y1
  set east {}
  set north {}
  foreach other $partitions {
    lassign $other other_name ox0 oy0 ox1 oy1
    if {$other_name eq $name} {
      continue
    }
    if {$ox0 < $x1 && $ox1 > $x0 && $oy0 < $y1 && $oy1 > $y0} {
      lappend failures "$name overlaps $other_name"
    }
    if {$oy0 < $y1 && $oy1 > $y0 && $ox0 >= $x1} {
      lappend east [list [expr {double($ox0 - $x1) / $dbu}] $other_name]
    }
    if {$ox0 < $x1 && $ox1 > $x0 && $oy0 >= $y1} {
      lappend north [list [expr {double($oy0 - $y1) / $dbu}] $other_name]
    }
  }
  foreach side {east north} {
    set found [set $side]
    if {![llength $found]} {
      continue
    }
    lassign [lindex [lsort -real -index 0 $found] 0] gap neighbour
    puts [format "channel %s to %s (%s) %.2f um" $name $neighbour $side $gap]
    set widest [expr {max($widest, $gap)}]
    if {$gap > $limit_um} {
      lappend failures [format "%s to %s %.2f um" $name $neighbour $gap]
    }
  }
}

puts [format "FIGURE %s_widest_channel_um %.2f" $design $widest]
if {[llength $failures]} {
  puts "FAIL channels of $design: [join $failures {, }], limit $limit_um um"
  exit 1
}
puts [format "PASS channels of %s: widest %.2f um, at most %.0f um" $design $widest $limit_um]
