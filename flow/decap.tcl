# DECOUPLING
# The decap cells go in after global routing and before detailed routing, so that the router
# sees them. Placed after routing they can break spacing to the wires. The target lies above
# what the free rows hold, so every gap of four sites or more outside the ECO slots gets decap.
# That is more than the derived need of release 2.0, and holds the droop further below its aim.
set decap_target_pf 3000.0
set decap_cells {sg13g2_decap_8 0.03547 sg13g2_decap_4 0.01792}
set slot_sites 8
set slot_pitch 80.0

# ROW OCCUPANCY
proc row_gaps {} {
  set block [ord::get_db_block]
  set taken [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" || ![$inst isPlaced] || [string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set gaps {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set x [$box xMin]
    set cells {}
    if {[dict exists $taken [$box yMin]]} {
      set cells [lsort -integer -index 0 [dict get $taken [$box yMin]]]
    }
    foreach cell $cells {
      lassign $cell west east
      if {$east <= $x || $west >= [$box xMax]} {
        continue
      }
      if {$west > $x} {
        lappend gaps [list [$box yMin] $x $west [$row getOrient]]
      }
      set x [expr {max($x, $east)}]
    }
    if {$x < [$box xMax]} {
      lappend gaps [list [$box yMin] $x [$box xMax] [$row getOrient]]
    }
  }
  return $gaps
}

proc free_area {} {
  set area 0
  foreach gap [row_gaps] {
    lassign $gap y west east
    set area [expr {$area + double($east - $west)}]
  }
  set height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  return [expr {$area * $height / 1e6}]
}

set free_before [free_area]

# ECO ROOM
# Every 80 um along each row a slot of eight sites is held by an unconnected buffer while the
# decap goes in, since the decap step refuses to run beside fill cells, so that the ECO stage and a later fix find room near every cell. The slot takes
# the first gap wide enough at or after each mark.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set slot_width [expr {$slot_sites * $site_width}]
set placeholder [[ord::get_db] findMaster sg13g2_buf_4]
set placeholders {}
set pitch [ord::microns_to_dbu $slot_pitch]
set mark_of [dict create]
foreach row [$block getRows] {
  set y [[$row getBBox] yMin]
  if {![dict exists $mark_of $y]} {
    dict set mark_of $y [expr {[[$row getBBox] xMin] + $pitch / 2}]
  }
}
foreach gap [row_gaps] {
  lassign $gap y west east orient
  set mark [dict get $mark_of $y]
  while {max($west, $mark) + $slot_width <= $east} {
    set x [expr {max($west, $mark)}]
    set inst [odb::dbInst_create $block $placeholder "eco_slot_[llength $placeholders]"]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend placeholders $inst
    set west [expr {$x + $slot_width}]
    set mark [expr {$x + $pitch}]
  }
  dict set mark_of $y $mark
}

# INSERTION
# The cells go first where the supply drop is highest, which follows the power density. The
# drop is found with the slots held, since any later change to the cells discards it.
analyze_power_grid -net VDD -source_type STRAPS
insert_decap -target_cap $decap_target_pf -cells $decap_cells -net VDD

# SMALL GAPS
# Gaps too narrow for a decap cell get plain fill now, while the slots are still held. The
# repair after routing fills beside its new buffers, and with only decap in the rows it
# stopped on a gap of three sites that no decap cell fits, and its round was undone.
filler_placement -prefix GAPFILL_ {sg13g2_fill_2 sg13g2_fill_1}
foreach inst $placeholders {
  odb::dbInst_destroy $inst
}
global_connect

# REPORT
# Capacitance by tile of a 4 x 3 grid over the core, and the free share of the core.
set core [$block getCoreArea]
set tile_width [expr {([$core xMax] - [$core xMin]) / 4.0}]
set tile_height [expr {([$core yMax] - [$core yMin]) / 3.0}]
set tiles [dict create]
set tiles_pf [dict create]
for {set line 0} {$line < 3} {incr line} {
  for {set column 0} {$column < 4} {incr column} {
    dict set tiles "$column $line" 0
    dict set tiles_pf "$column $line" 0.0
  }
}
set total_count 0
set total_pf 0.0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $decap_cells $master]} {
    continue
  }
  set box [$inst getBBox]
  set column [expr {min(3, int(([$box xMin] - [$core xMin]) / $tile_width))}]
  set line [expr {min(2, int(([$box yMin] - [$core yMin]) / $tile_height))}]
  dict incr tiles "$column $line"
  dict set tiles_pf "$column $line" [expr {[dict get $tiles_pf "$column $line"] + [dict get $decap_cells $master]}]
  incr total_count
  set total_pf [expr {$total_pf + [dict get $decap_cells $master]}]
}
set core_area [expr {double([$core dx]) * [$core dy] / 1e6}]
set free_after [free_area]
set report [open $::env(REPORT_DIR)/decap.rpt w]
puts $report [format "decap cells %d, %.1f pF placed of %.1f pF asked" $total_count $total_pf $decap_target_pf]
set slot_area [expr {[llength $placeholders] * double($slot_width) * [[[lindex [$block getRows] 0] getSite] getHeight] / 1e6}]
puts $report [format "free row area %.0f um2 before, %.0f um2 after (%.1f%% of the core), of which %.0f um2 in %d empty slots of %d sites and the rest in plain fill" \
  $free_before $free_after [expr {100 * $free_after / $core_area}] $slot_area [llength $placeholders] $slot_sites]
puts $report "tile (column line, south-west first)  cells  pF"
for {set line 0} {$line < 3} {incr line} {
  for {set column 0} {$column < 4} {incr column} {
    set key "$column $line"
    puts $report [format "%-38s %6d %7.1f" $key [dict get $tiles $key] [dict get $tiles_pf $key]]
  }
}
close $report
puts "decap: $total_count cells, [format %.1f $total_pf] pF, free core [format %.1f [expr {100 * $free_after / $core_area}]]%"
