# A fresh session that takes the block from its abstract and its slow timing view alone, as
# the chip does, and times one path into the block and one out of it.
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
close $report
