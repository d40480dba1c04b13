# Utilization of a placed level
set design $::env(DESIGN)
set database $::env(CHECK_ODB)
set keepout_um $::env(PLL_KEEPOUT_UM)
puts "Reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set failures {}

# sum the placed areas by kind
set areas [dict create cells 0.0 macros 0.0 partitions 0.0]
set unplaced {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {![$inst isPlaced]} {
    lappend unplaced [$inst getName]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {$name eq "smc_port"} {
    dict set areas partitions [expr {[dict get $areas partitions] + $area}]
  } elseif {[$master isBlock]} {
    dict set areas macros [expr {[dict get $areas macros] + $area}]
  } else {
    dict set areas cells [expr {[dict get $areas cells] + $area}]
  }
}
if {[llength $unplaced]} {
  lappend failures "[llength $unplaced] instances unplaced ([join [lrange $unplaced 0 4] {, }])"
}
if {[dict get $areas cells] == 0.0} {
  lappend failures "no standard cell found"
}

# Subtract the part of the PLL keep-out that lies inside the core. The
# keep-out is drawn from the die corner, so the core margin trims it.
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set keepout_edge [expr {round($keepout_um * $dbu) + [$die xMin]}]
set keepout_width [expr {max(0, $keepout_edge - [$core xMin])}]
set keepout_height [expr {max(0, round($keepout_um * $dbu) + [$die yMin] - [$core yMin])}]
set keepout_area [expr {double($keepout_width) * $keepout_height / $dbu / $dbu}]
set free_area [expr {$core_area - $keepout_area}]
if {$free_area <= 0.0} {
  lappend failures "no core area"
}

# report the figures
set placed [expr {[dict get $areas cells] + [dict get $areas macros] + [dict get $areas partitions]}]
foreach kind {cells macros partitions} {
  puts [format "FIGURE %s_%s_area_um2 %.1f" $design $kind [dict get $areas $kind]]
}
puts [format "FIGURE %s_core_area_um2 %.1f" $design $core_area]
puts [format "FIGURE %s_keepout_area_um2 %.1f" $design $keepout_area]
if {$free_area > 0.0} {
  puts [format "FIGURE %s_utilization_pct %.2f" $design [expr {100.0 * $placed / $free_area}]]
}

if {[llength $failures]} {
  puts "FAIL utilization of $design: [join $failures {, }]"
  exit 1
}
puts "PASS utilization of $design (reported, not judged)"
