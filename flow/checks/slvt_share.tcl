# SLVT share of a level
set design $::env(DESIGN)
set database $::env(CHECK_ODB)
set limit_pct 35.0
puts "Reading $database"
read_db $database
set block [ord::get_db_block]

# count the standard cells by flavour, taps, fill and decap aside
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
if {$cells == 0} {
  puts "FAIL SLVT share of $design: no standard cell found"
  exit 1
}

set share [expr {100.0 * $slvt / $cells}]
puts "FIGURE ${design}_cells $cells"
puts "FIGURE ${design}_slvt_cells $slvt"
puts [format "FIGURE %s_slvt_pct %.2f" $design $share]
if {$share > $limit_pct} {
  puts [format "FAIL SLVT share of %s: %.2f%% over %.0f%%" $design $share $limit_pct]
  exit 1
}
puts [format "PASS SLVT share of %s: %.2f%%, at most %.0f%%" $design $share $limit_pct]
