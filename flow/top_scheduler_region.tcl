# Scheduler region

# Take the scheduler's registers by name, then every cell whose outputs drive
# only members, until no cell joins. Clock pins are not followed.
set started [clock milliseconds]
set members [dict create]
set queue {}
foreach inst [$block getInsts] {
  if {[string match u_scheduler.* [$inst getName]] && [[$inst getMaster] isSequential]} {
    dict set members $inst 1
    lappend queue $inst
  }
}
set registers [llength $queue]
while {[llength $queue]} {
  set next {}
  foreach inst $queue {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK" || [$iterm getNet] eq "NULL"} {
        continue
      }
      foreach source [[$iterm getNet] getITerms] {
        set driver [$source getInst]
        if {![$source isOutputSignal] || [dict exists $members $driver]} {
          continue
        }
        set master [$driver getMaster]
        if {[$master isBlock] || [$master isSequential] || [$driver isFixed] || [$driver isDoNotTouch]} {
          continue
        }
        set inside 1
        foreach output [$driver getITerms] {
          set net [$output getNet]
          if {![$output isOutputSignal] || $net eq "NULL"} {
            continue
          }
          if {[llength [$net getBTerms]]} {
            set inside 0
          }
          foreach sink [$net getITerms] {
            if {[$sink getInst] ne $driver && ![dict exists $members [$sink getInst]]} {
              set inside 0
              break
            }
          }
          if {!$inside} {
            break
          }
        }
        if {$inside} {
          dict set members $driver 1
          lappend next $driver
        }
      }
    }
  }
  set queue $next
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set member_area 0.0
foreach inst [dict keys $members] {
  set master [$inst getMaster]
  set member_area [expr {$member_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "Scheduler: %d registers and %d cells that drive only them, %.1f um2, found in %.1f s" \
  $registers [expr {[dict size $members] - $registers}] $member_area [expr {([clock milliseconds] - $started) / 1000.0}]]

# Put the region in the south-east corner, east of the partitions and the
# macro row, beside the command generator. Between the centre's macros it
# took the room that their pin logic needs, and global route overflowed there.
set array_right [$core xMin]
set macro_right [$core xMin]
set macro_foot [$core yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq "smc_port"} {
    set array_right [expr {max($array_right, [$box xMax])}]
    continue
  }
  set macro_right [expr {max($macro_right, [$box xMax])}]
  set macro_foot [expr {min($macro_foot, [$box yMin])}]
}
set region_density 0.55
set region_left [expr {[$core xMin] + ((max($array_right, $macro_right) + 10 * $dbu - [$core xMin]) / 54 + 1) * 54}]
set region_width [expr {[$core xMax] - $region_left}]
set region_height [expr {round($member_area / $region_density * $dbu * $dbu / $region_width / 270) * 270}]
set region_bottom $macro_foot
set region [odb::dbRegion_create $block scheduler]
$region setRegionType INCLUSIVE
odb::dbBox_create $region $region_left $region_bottom [expr {$region_left + $region_width}] [expr {$region_bottom + $region_height}]
set group [odb::dbGroup_create $region scheduler]
foreach inst [dict keys $members] {
  $group addInst $inst
}
puts [format "Scheduler: region %.2f %.2f %.2f %.2f um" [expr {double($region_left) / $dbu}] \
  [expr {double($region_bottom) / $dbu}] [expr {double($region_left + $region_width) / $dbu}] \
  [expr {double($region_bottom + $region_height) / $dbu}]]

# Global placement counts every placement blockage of the block against a
# group's region (GPL-0017: 16,421.9 um2 of channels, north band and PLL
# corner), so a region of a few thousand um2 diverged (GPL-0304). Cut the
# rows under the blockages instead for global placement, which keeps the
# other cells out alike, and restore rows and blockages after it.
set blockage_boxes {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend blockage_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$blockage isSoft] [$blockage getMaxDensity]]
}
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
set cut_rows {}
set row_parts {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lassign [$row getOrigin] row_x row_y
  set spacing [$row getSpacing]
  set count [$row getSiteCount]
  set free [list [list 0 $count]]
  foreach blockage $blockage_boxes {
    lassign $blockage x_min y_min x_max y_max
    if {$x_min >= [$box xMax] || $x_max <= [$box xMin] || $y_min >= [$box yMax] || $y_max <= [$box yMin]} {
      continue
    }
    set first [expr {($x_min - $row_x) / $spacing}]
    set last [expr {($x_max - $row_x + $spacing - 1) / $spacing}]
    set pieces {}
    foreach piece $free {
      lassign $piece start end
      if {$first > $start} {
        lappend pieces [list $start [expr {min($end, $first)}]]
      }
      if {$last < $end} {
        lappend pieces [list [expr {max($start, $last)}] $end]
      }
    }
    set free $pieces
  }
  if {$free eq [list [list 0 $count]]} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set direction [$row getDirection]
  lappend cut_rows [list $name $site $row_x $row_y $orient $direction $count $spacing]
  odb::dbRow_destroy $row
  set index 0
  foreach piece $free {
    lassign $piece start end
    if {$end > $start} {
      lappend row_parts [odb::dbRow_create $block ${name}_part$index $site [expr {$row_x + $start * $spacing}] \
        $row_y $orient $direction [expr {$end - $start}] $spacing]
      incr index
    }
  }
}
puts "Placement: [llength $blockage_boxes] blockages taken out of [llength $cut_rows] rows for global placement"

# global placement, timing and routability driven
global_placement -timing_driven -routability_driven -density $::env(PLACE_DENSITY) \
  -pad_left 1 -pad_right 1

# restore rows and blockages, release the group
foreach row $row_parts {
  odb::dbRow_destroy $row
}
foreach saved $cut_rows {
  odb::dbRow_create $block {*}$saved
}
foreach saved $blockage_boxes {
  lassign $saved x_min y_min x_max y_max soft density
  set blockage [odb::dbBlockage_create $block $x_min $y_min $x_max $y_max]
  $blockage setMaxDensity $density
  if {$soft} {
    $blockage setSoft
  }
}
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region
