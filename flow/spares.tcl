# SPARE CLUSTERS
# Each cluster holds the gates of a typical metal-only fix, two scan flops and the tie cells
# that hold their inputs. The clusters stand on a regular grid over the core, moved to the
# nearest free place outside the SRAMs, their channels, the keep-out and the slice columns.
set spare_pitch 240.0
set spare_gates {
  sg13g2_inv_2 2
  sg13g2_nand2_2 2
  sg13g2_nor2_2 2
  sg13g2_xor2_1 1
  sg13g2_mux2_2 1
  sg13g2_buf_4 1
}
set spare_flop sg13g2_sdfrbpq_1
set spare_flop_count 2
set db [ord::get_db]

# ROWS
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight]}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_origin [[[lindex [$block getRows] 0] getBBox] xMin]

# AREAS TO AVOID
# Blockages cover the keep-out and the SRAM channels. The slice columns are the FIRM
# registers that the slice script placed, with a margin for the lane multiplexers.
set margin [ord::microns_to_dbu 10]
set avoid {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend avoid [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set slice {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "FIRM" || [[$inst getMaster] getType] eq "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  if {$slice eq ""} {
    set slice [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  } else {
    lassign $slice x0 y0 x1 y1
    set slice [list [expr {min($x0, [$box xMin])}] [expr {min($y0, [$box yMin])}] \
      [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
  }
}
if {$slice ne ""} {
  lassign $slice x0 y0 x1 y1
  lappend avoid [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

# CLUSTER FOOTPRINT
# Gates and ties fill the lower row, the flops the upper one.
set lower {}
dict for {master count} $spare_gates {
  for {set index 0} {$index < $count} {incr index} {
    lappend lower $master
  }
}
lappend lower sg13g2_tielo sg13g2_tielo sg13g2_tiehi
set upper [lrepeat $spare_flop_count $spare_flop]
proc row_width {masters} {
  set width 0
  foreach master $masters {
    incr width [[[ord::get_db] findMaster $master] getWidth]
  }
  return $width
}
set footprint [expr {max([row_width $lower], [row_width $upper])}]

proc in_row {y x0 x1} {
  if {![dict exists $::rows $y]} {
    return ""
  }
  foreach segment [dict get $::rows $y] {
    lassign $segment west east orient
    if {$x0 >= $west && $x1 <= $east} {
      return $orient
    }
  }
  return ""
}

proc free_place {x y} {
  set x1 [expr {$x + $::footprint}]
  set y1 [expr {$y + 2 * $::row_height}]
  if {[in_row $y $x $x1] eq "" || [in_row [expr {$y + $::row_height}] $x $x1] eq ""} {
    return 0
  }
  foreach box $::avoid {
    lassign $box a0 b0 a1 b1
    if {$x < $a1 && $x1 > $a0 && $y < $b1 && $y1 > $b0} {
      return 0
    }
  }
  return 1
}

# GRID
# Each cluster goes to the free place nearest the middle of its grid cell, searched within
# the cell. A cell that holds no free place, such as one under the SRAMs, gets no cluster.
set core [$block getCoreArea]
set columns [expr {int(ceil(double([$core xMax] - [$core xMin]) / [ord::microns_to_dbu $spare_pitch]))}]
set lines [expr {int(ceil(double([$core yMax] - [$core yMin]) / [ord::microns_to_dbu $spare_pitch]))}]
set cell_width [expr {([$core xMax] - [$core xMin]) / double($columns)}]
set cell_height [expr {([$core yMax] - [$core yMin]) / double($lines)}]

set offsets {}
set steps_x [expr {int($cell_width / 2 / $site_width / 10)}]
set steps_y [expr {int($cell_height / 2 / $row_height)}]
for {set step_y -$steps_y} {$step_y <= $steps_y} {incr step_y} {
  for {set step_x -$steps_x} {$step_x <= $steps_x} {incr step_x} {
    set dx [expr {$step_x * 10 * $site_width}]
    set dy [expr {$step_y * $row_height}]
    lappend offsets [list [expr {abs($dx) + abs($dy)}] $dx $dy]
  }
}
set offsets [lsort -integer -index 0 $offsets]

set clusters {}
for {set line 0} {$line < $lines} {incr line} {
  for {set column 0} {$column < $columns} {incr column} {
    set middle_x [expr {[$core xMin] + ($column + 0.5) * $cell_width - $footprint / 2}]
    set middle_y [expr {[$core yMin] + ($line + 0.5) * $cell_height - $row_height}]
    set base_x [expr {$row_origin + int(round(($middle_x - $row_origin) / $site_width)) * $site_width}]
    set base_y [expr {[$core yMin] + int(round(($middle_y - [$core yMin]) / $row_height)) * $row_height}]
    foreach offset $offsets {
      lassign $offset distance dx dy
      set x [expr {$base_x + $dx}]
      set y [expr {$base_y + $dy}]
      if {[free_place $x $y]} {
        lappend clusters [list $column $line $x $y]
        lappend avoid [list [expr {$x - $margin}] [expr {$y - $margin}] \
          [expr {$x + $footprint + $margin}] [expr {$y + 2 * $row_height + $margin}]]
        break
      }
    }
  }
}

# CELLS
# Gates and ties are dont_touch, so that repair neither sizes nor removes them. The flops
# join the clk_core tree, a scan chain and the core reset tree, and the tree builder stops at
# a dont_touch flop, so they stay free.
set clock [[$block findBTerm clk_core] getNet]
set scan_enable [$block findNet scan_en]
set spare_count 0
foreach cluster $clusters {
  lassign $cluster column line x y
  set prefix "spare_${column}_${line}_"
  set ties {}
  set members {}
  foreach {master y_row} [list $lower $y $upper [expr {$y + $row_height}]] {
    set orient [in_row $y_row $x [expr {$x + $footprint}]]
    set position $x
    set serial [dict create]
    foreach name $master {
      set kind [regsub {^sg13g2_} $name {}]
      dict incr serial $kind
      set inst [odb::dbInst_create $block [$db findMaster $name] "$prefix$kind\_[dict get $serial $kind]"]
      $inst setOrient $orient
      $inst setLocation $position $y_row
      $inst setPlacementStatus FIRM
      set position [expr {$position + [[$inst getMaster] getWidth]}]
      if {[string match sg13g2_tie* $name]} {
        set net [odb::dbNet_create $block "[$inst getName]_net"]
        [$inst findITerm [expr {$name eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]] connect $net
        lappend ties $name $net
        $inst setDoNotTouch 1
      } else {
        lappend members $inst
        incr spare_count
      }
    }
  }

  # Inputs go to the tie nets, at most seven on each. NAND inputs are held high, every other
  # input low. The flop resets join the core reset tree later.
  set high [lindex $ties 5]
  set low [list [lindex $ties 1] [lindex $ties 3]]
  set low_loads 0
  foreach inst $members {
    set master [[$inst getMaster] getName]
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {![$iterm isInputSignal] || $pin in {SCD SCE CLK RESET_B}} {
        continue
      }
      if {[string match sg13g2_nand* $master]} {
        $iterm connect $high
      } else {
        $iterm connect [lindex $low [expr {$low_loads / 7}]]
        incr low_loads
      }
    }
    if {$master eq $spare_flop} {
      [$inst findITerm CLK] connect $clock
      [$inst findITerm SCE] connect $scan_enable
    } else {
      $inst setDoNotTouch 1
    }
  }
  foreach {name net} $ties {
    $net setDoNotTouch 1
  }
}
global_connect
puts "spares: [llength $clusters] clusters, $spare_count cells on a grid of $columns x $lines"
