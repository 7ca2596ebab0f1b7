source flow/setup.tcl

# OUTLINE
# The core stands about 10 um inside the die on every side, on whole sites and rows, which
# leaves the edge to the pins.
initialize_floorplan -die_area {0 0 1888 1452} -core_area {10.08 11.34 1877.28 1436.40} -site CoreSite
source $::env(PLATFORM_DIR)/make_tracks.tcl

# SRAM ROW
# The four SRAMs stand along the north edge of the core in data-flow order, west to east, all
# at R0 so that their pins face the logic to the south. The row is centred, and the three
# channels between the macros are equal.
set core [$block getCoreArea]
set core_west [ord::dbu_to_microns [$core xMin]]
set core_east [ord::dbu_to_microns [$core xMax]]
set core_north [ord::dbu_to_microns [$core yMax]]

set sram_order {u_ref_ram u_bank0 u_bank1 u_coef_ram}
set sram_channel 50.0
set srams {}
set row_width 0.0
foreach unit $sram_order {
  set inst [$block findInst $unit.u_macro]
  if {$inst eq "NULL"} {
    error "floorplan: no SRAM instance $unit.u_macro"
  }
  lappend srams $inst
  set row_width [expr {$row_width + [ord::dbu_to_microns [[$inst getMaster] getWidth]]}]
}
set row_width [expr {$row_width + $sram_channel * ([llength $srams] - 1)}]
set x [expr {$core_west + ($core_east - $core_west - $row_width) / 2.0}]
foreach inst $srams {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  set x_site [expr {floor($x / 0.48) * 0.48}]
  place_macro -macro_name [$inst getName] -location [list $x_site [expr {$core_north - $height}]] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set x [expr {$x + $width + $sram_channel}]
}

# SRAM CHANNELS
# The channels hold only buffers, because logic packed there chokes the wires that leave the
# SRAM pins.
foreach west_inst [lrange $srams 0 end-1] east_inst [lrange $srams 1 end] {
  set west [ord::dbu_to_microns [[$west_inst getBBox] xMax]]
  set east [ord::dbu_to_microns [[$east_inst getBBox] xMin]]
  set south [ord::dbu_to_microns [[$west_inst getBBox] yMin]]
  set south [expr {max($south, [ord::dbu_to_microns [[$east_inst getBBox] yMin]])}]
  create_blockage -region [list $west $south $east $core_north] -soft
}

# PLL KEEP-OUT
# The video PLL owns the south-west corner. The keep-out and its halo get a hard placement
# blockage and a routing blockage on every metal layer, so neither cells nor wires enter.
set keepout {0 0 290 290}
create_blockage -region $keepout
set tech [ord::get_db_tech]
foreach layer [$tech getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer {*}[lmap value $keepout {ord::microns_to_dbu $value}]
  }
}

# ROWS
# Rows stop 10 um short of each SRAM, and none enters the keep-out, so that neither cells
# nor the Metal1 rails reach there.
cut_rows -halo_width_x 10 -halo_width_y 10

set keepout_edge [ord::microns_to_dbu 290]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_edge || [$box xMin] >= $keepout_edge} {
    continue
  }
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set site_width [$site getWidth]
  set west [expr {[$box xMin] + (($keepout_edge - [$box xMin] + $site_width - 1) / $site_width) * $site_width}]
  set sites [expr {([$box xMax] - $west) / $site_width}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site $west [$box yMin] $orient HORIZONTAL $sites $site_width
  }
}

save_stage 1_floorplan
