set views $::env(VIEW_DIR)
set top $::env(DESIGN_TOP)
set report [open $::env(REPORT_DIR)/macro_check.rpt w]

# VIEWS
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $views/$top.lef
read_liberty $::env(SLOW_LIB)
read_liberty $views/${top}_slow.lib
read_verilog tests/cases/macro_top.v
link_design macro_top

# ABSTRACT
# Every port of the timing view must be a pin of the abstract, with a shape on a layer.
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
  error "macro check: the abstract holds no block $top"
}
set pin_layers {}
foreach mterm [$master getMTerms] {
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      dict lappend pin_layers [$mterm getName] [[$box getTechLayer] getName]
    }
  }
}
set missing {}
foreach lib_pin [get_lib_pins ${top}_slow/$top/*] {
  set name [get_property $lib_pin name]
  if {![dict exists $pin_layers $name]} {
    lappend missing $name
  }
}
if {[llength $missing] > 0} {
  error "macro check: ports without a pin in the abstract: [lrange $missing 0 4]"
}
foreach supply {VDD VSS} {
  if {![dict exists $pin_layers $supply]} {
    error "macro check: the abstract has no $supply pin"
  }
}
puts $report [format "abstract %s: %.1f x %.1f um, %d pins, supply pins on %s" $top \
  [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]] \
  [dict size $pin_layers] [lsort -unique [concat [dict get $pin_layers VDD] [dict get $pin_layers VSS]]]]

# CHIP CONSTRAINTS
create_clock -name clk_core -period 9.259 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk_core]
set_clock_uncertainty -hold 0.05 [get_clocks clk_core]
set_propagated_clock [all_clocks]

# PORT PATHS
# The paths are timed twice: with every register clocked straight from the pin, and with the
# top registers clocked at the block's insertion delay, as a chip tree balanced to the block
# would clock them. Only the balanced case must meet setup and hold.
set paths_report $::env(REPORT_DIR)/macro_check_paths.rpt
file delete $paths_report
set arrivals [open $::env(REPORT_DIR)/views_arrival_slow.txt]
set insertion [lindex [regexp -inline -line {^clk_core (\S+)$} [read $arrivals]] 1]
close $arrivals
set top_clock_pins [get_pins {u_adc_register/CLK u_gain_register/CLK}]
foreach case {unbalanced balanced} {
  if {$case eq "balanced"} {
    set_clock_latency $insertion $top_clock_pins
  }
  puts $report "$case (top registers clocked [expr {$case eq "balanced" ? "$insertion ns" : "0 ns"}] after the pin)"
  foreach {name through} {adc_data {u_block/adc_data[0]} agc_gain {u_block/agc_gain[0]}} {
    foreach delay {max min} {
      set paths [find_timing_paths -path_delay $delay -through [get_pins $through]]
      if {[llength $paths] == 0} {
        error "macro check: no timed path through $through"
      }
      set slack [get_property [lindex $paths 0] slack]
      puts $report [format "  %s %s slack %.3f ns" $name [dict get {max setup min hold} $delay] $slack]
      if {$case eq "balanced" && $slack < 0} {
        error "macro check: $name misses [dict get {max setup min hold} $delay] by [format %.3f [expr {-$slack}]] ns with the top balanced to the block"
      }
    }
    exec echo "== $case" >> $paths_report
    report_checks -path_delay min_max -through [get_pins $through] -format full_clock_expanded -digits 3 >> $paths_report
  }
}

# CHIP FLOORPLAN
# The block sits 400 um east and 300 um north of the chip's origin, with the two top registers
# west of its ADC and AGC pins.
initialize_floorplan -die_area {0 0 2400 2000} -core_area {20 20 2380 1980} -site CoreSite
source $::env(PLATFORM_DIR)/make_tracks.tcl
set block [ord::get_db_block]
set block_x [ord::microns_to_dbu 400]
set block_y [ord::microns_to_dbu 300]
set macro [$block findInst u_block]
$macro setOrient R0
$macro setLocation $block_x $block_y
$macro setPlacementStatus FIRM
cut_rows -halo_width_x 5 -halo_width_y 5
place_pins -hor_layers Metal3 -ver_layers Metal2
foreach {name x y} {u_adc_register 360 1070 u_gain_register 360 790} {
  [$block findInst $name] setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
}
detailed_placement

# CHIP GRID
# The chip's TopMetal2 straps join the block's TopMetal1 supply pins through a macro grid.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name chip -voltage_domains CORE
add_pdn_stripe -grid chip -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid chip -layer TopMetal1 -width 6.0 -pitch 75.0 -offset 20.0 -spacing 6.0
add_pdn_stripe -grid chip -layer TopMetal2 -width 10.0 -pitch 150.0 -offset 75.0 -spacing 10.0
add_pdn_connect -grid chip -layers {Metal1 TopMetal1}
add_pdn_connect -grid chip -layers {TopMetal1 TopMetal2}
define_pdn_grid -name block -macro -instances u_block -voltage_domains CORE
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}
pdngen

# Vias that land inside the block's outline can only land on its supply pins, since the
# abstract covers TopMetal1 everywhere else.
set outline [$macro getBBox]
set keepout_x [expr {$block_x + [ord::microns_to_dbu 290]}]
set keepout_y [expr {$block_y + [ord::microns_to_dbu 290]}]
foreach net {VDD VSS} {
  set vias 0
  set keepout_straps 0
  foreach swire [[$block findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] && [$wire xMin] >= [$outline xMin] && [$wire xMax] <= [$outline xMax] \
          && [$wire yMin] >= [$outline yMin] && [$wire yMax] <= [$outline yMax]} {
        incr vias
      }
      if {![$wire isVia] && [$wire xMin] < $keepout_x && [$wire yMax] > $block_y && [$wire yMin] < $keepout_y \
          && [$wire xMax] > $block_x} {
        incr keepout_straps
      }
    }
  }
  if {$vias == 0} {
    error "macro check: the chip grid joins no $net pin of the block"
  }
  puts $report "$net: $vias vias onto the block's straps, $keepout_straps chip grid shapes in the keep-out"
}

# ROUTING
set_routing_layers -signal Metal2-TopMetal2
global_route
detailed_route -output_drc $::env(REPORT_DIR)/macro_check_drc.rpt
set markers 0
if {[file exists $::env(REPORT_DIR)/macro_check_drc.rpt]} {
  set markers [llength [regexp -all -inline -line {^violation type} [exec cat $::env(REPORT_DIR)/macro_check_drc.rpt]]]
}
foreach name {adc_data[0] agc_gain[0] clk rst_n} {
  if {[[$block findNet $name] getWire] eq "NULL"} {
    error "macro check: $name is not routed"
  }
}
if {$markers > 0} {
  error "macro check: $markers routing violations at the block"
}
puts $report "routing: adc_data\[0\], agc_gain\[0\], clk and rst_n routed to the block's pins, $markers violations"
close $report
