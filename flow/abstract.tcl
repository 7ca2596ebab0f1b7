source flow/setup.tcl
set views $::env(VIEW_DIR)
set top $::env(DESIGN_TOP)

# NETLISTS
# Fill cells hold no logic and stay out of the timing netlist. The netlist for the chip's
# LVS keeps every cell of the layout, with its supply pins.
set fill_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master getType] eq "CORE_SPACER"} {
      lappend fill_cells [$master getName]
    }
  }
}
write_verilog -remove_cells $fill_cells $views/$top.v
write_verilog -include_pwr_gnd $views/${top}_power.v

# ABSTRACT
# The keep-out's routing blockages are the block's own rule, not metal. Taken off the
# abstract, they leave the corner free for the chip's PLL and its wiring.
set tech [ord::get_db_tech]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbObstruction_destroy $obstruction
}

# Metal1 to Metal5 are covered over the whole block outside the keep-out, so that the chip
# routes over the block on TopMetal2 alone. The cover stops 1 um inside the die edge to
# leave the signal pins, which reach 0.72 um into the block, free.
set die [$block getDieArea]
set edge [ord::microns_to_dbu 1.0]
lassign $keepout keepout_west keepout_south keepout_east keepout_north
set regions [list \
  [list $keepout_east [expr {[$die yMin] + $edge}] [expr {[$die xMax] - $edge}] [expr {[$die yMax] - $edge}]] \
  [list [expr {[$die xMin] + $edge}] $keepout_north $keepout_east [expr {[$die yMax] - $edge}]]]
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  foreach region $regions {
    odb::dbObstruction_create $block [$tech findLayer $name] {*}$region
  }
}

# TopMetal1 carries the supply pins. It is covered between the straps alone, each strap kept
# clear by the layer's spacing, so that the chip's TopMetal2 straps can land on them.
set top_metal [$tech findLayer TopMetal1]
set spacing [$top_metal getSpacing]
set straps {}
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal1"} {
        lappend straps [list [expr {[$wire xMin] - $spacing}] [expr {[$wire yMin] - $spacing}] \
          [expr {[$wire xMax] + $spacing}] [expr {[$wire yMax] + $spacing}]]
      }
    }
  }
}
foreach region $regions {
  lassign $region region_west region_south region_east region_north
  set columns [list $region_west $region_east]
  foreach strap $straps {
    lassign $strap west south east north
    if {$east > $region_west && $west < $region_east} {
      lappend columns [expr {max($west, $region_west)}] [expr {min($east, $region_east)}]
    }
  }
  set columns [lsort -integer -unique $columns]
  foreach column_west [lrange $columns 0 end-1] column_east [lrange $columns 1 end] {
    set blocked {}
    foreach strap $straps {
      lassign $strap west south east north
      if {$west <= $column_west && $east >= $column_east} {
        lappend blocked [list $south $north]
      }
    }
    set bottom $region_south
    foreach span [lsort -integer -index 0 $blocked] {
      lassign $span south north
      if {$south >= $region_north} {
        break
      }
      if {$south > $bottom} {
        odb::dbObstruction_create $block $top_metal $column_west $bottom $column_east $south
      }
      set bottom [expr {max($bottom, $north)}]
    }
    if {$bottom < $region_north} {
      odb::dbObstruction_create $block $top_metal $column_west $bottom $column_east $region_north
    }
  }
}

write_abstract_lef -bloat_factor 0 $views/$top.lef
