# Hold-buffer area of a level
set design $::env(DESIGN)
set database $::env(CHECK_ODB)
set limit_pct 8.0
puts "Reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Sum the standard-cell area with taps, and the area of the buffers that
# repair_timing -hold names hold*, which covers the flow's hold_eco* as well.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  set cell_area [expr {$cell_area + $area}]
  if {[string match hold* [$inst getName]]} {
    set hold_area [expr {$hold_area + $area}]
    incr hold_count
  }
}
if {$cell_area == 0.0} {
  puts "FAIL hold buffers of $design: no standard cell found"
  exit 1
}

set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "FIGURE %s_cell_area_um2 %.1f" $design $cell_area]
puts "FIGURE ${design}_hold_buffers $hold_count"
puts [format "FIGURE %s_hold_buffer_area_um2 %.2f" $design $hold_area]
puts [format "FIGURE %s_hold_buffer_pct %.2f" $design $share]
if {$share >= $limit_pct} {
  puts [format "FAIL hold buffers of %s: %.2f%% of the cell area, limit under %.0f%%" $design $share $limit_pct]
  exit 1
}
puts [format "PASS hold buffers of %s: %.2f%% of the cell area, under %.0f%%" $design $share $limit_pct]
