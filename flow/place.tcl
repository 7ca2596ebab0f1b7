source flow/setup.tcl

# SLICE COLUMNS
# The equalizer's tap, coefficient and accumulator registers go to their scripted sites
# first, as FIRM, so that the placer builds the lanes around them.
source $::env(STAGE_DIR)/slice_sites.tcl

# FIRST GLOBAL PLACEMENT
global_placement -density 0.62 -pad_left 1 -pad_right 1

# SPARE CELLS
source flow/spares.tcl

# SCAN CHAINS
source flow/scan_stitch.tcl

# RESET NET
source flow/reset_net.tcl

# SPARE FLOP RESETS
# The spare flops join the core reset here, so that the reset tree serves them and a fix
# needs no reset wire of its own. The net is dont_touch until the tree is built.
$root_net setDoNotTouch 0
foreach inst [$block getInsts] {
  if {[string match spare_*_sdfrbpq_* [$inst getName]]} {
    [$inst findITerm RESET_B] connect $root_net
  }
}
$root_net setDoNotTouch 1

# GLOBAL PLACEMENT
global_placement -incremental -timing_driven -density 0.62 -pad_left 1 -pad_right 1

# PORT REGISTERS
# Each port register is drawn to 12 um inside its pin before legalization, which keeps the
# path between pin and flop short on every port.
set pull 12.0
set die [$block getDieArea]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in {clk_core clk_host}} {
    continue
  }
  set register ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      set register $inst
    }
  }
  if {$register eq "" || [$register getPlacementStatus] eq "FIRM"} {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set inset [ord::microns_to_dbu $pull]
  if {$x <= [$die xMin] + 1000} { set x [expr {$x + $inset}] }
  if {$x >= [$die xMax] - 1000} { set x [expr {$x - $inset - [[$register getMaster] getWidth]}] }
  if {$y <= [$die yMin] + 1000} { set y [expr {$y + $inset}] }
  if {$y >= [$die yMax] - 1000} { set y [expr {$y - $inset}] }
  $register setLocation $x $y
}

# PORT BUFFERS
# Sign-off asks for a buffer at every port that switches, between the pin and the logic.
buffer_ports -inputs -outputs

# RESET TREE
# The core reset reaches about 7,000 reset pins. It gets a tree of its own, planned from the
# placed flops and port registers, before repair would buffer it as one net.
source flow/reset_tree.tcl

# REPAIR AND LEGALIZATION
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
repair_timing -setup
detailed_placement
check_placement

# REPORTS
set reports $::env(REPORT_DIR)
report_worst_slack -max -digits 3 > $reports/place_wns.rpt
report_tns -digits 3 >> $reports/place_wns.rpt
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 3 > $reports/place_hold.rpt
report_design_area > $reports/place_area.rpt

# CHECKS
source flow/checks.tcl

write_verilog $::env(STAGE_DIR)/5_place.v
save_stage 5_place
