source flow/setup.tcl
set stage_dir $::env(STAGE_DIR)
set reports $::env(REPORT_DIR)
set_propagated_clock [all_clocks]
set started [clock seconds]

# PARASITICS
# The extraction rules hold one nominal model. Each corner reads its own copy of the SPEF,
# with the capacitance unit scaled by the spread of the sign-off corners (slow +12%, fast -12%),
# because the nominal file read for both corners left fast-corner hold 9 ps above sign-off's.
set capacitance_scale {slow 1.12 fast 0.88}

proc read_corner_parasitics {} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set nominal $::env(STAGE_DIR)/7_eco.spef
  write_spef $nominal
  set file [open $nominal]
  set text [read $file]
  close $file
  foreach {corner scale} $::capacitance_scale {
    set spef $::env(STAGE_DIR)/7_eco_$corner.spef
    set file [open $spef w]
    puts -nonewline $file [regsub -line {^\*C_UNIT .*$} $text "*C_UNIT $scale PF"]
    close $file
    read_spef -corner $corner $spef
  }
  file delete $nominal
}

# VIOLATIONS
# The flow constraints leave scan_en and test_mode free, so they time the functional and the
# shift paths together at the functional periods. Each mode is also reported alone by case
# analysis, shift at the functional periods as well, which is stricter than its own 40 ns.
proc limit_violations {kind} {
  with_output_to_variable text {report_check_types -$kind -violators}
  return [regexp -all {\(VIOLATED\)} $text]
}

proc report_eco {name} {
  set prefix $::env(REPORT_DIR)/eco_$name
  set test_controls [get_ports {scan_en test_mode}]
  set summary [open $prefix.rpt w]
  foreach {mode value} {func 0 shift 1 both free} {
    if {$value ne "free"} {
      set_case_analysis $value $test_controls
    }
    foreach corner {slow fast} {
      puts $summary [format "%-5s %-4s setup %7.3f tns %8.3f hold %7.3f tns %8.3f" $mode $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
        [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
    }
    if {$value ne "free"} {
      report_checks -path_delay max -group_path_count 3 -format end -digits 3 > $prefix.$mode.ends.rpt
      report_checks -path_delay min -group_path_count 3 -format end -digits 3 >> $prefix.$mode.ends.rpt
      unset_case_analysis $test_controls
    }
  }
  set counts {}
  foreach kind {max_slew max_capacitance max_fanout} {
    lappend counts [limit_violations $kind]
    puts $summary "$kind violations [lindex $counts end]"
  }
  close $summary
  report_checks -path_delay max -group_path_count 5 -digits 3 > $prefix.setup.rpt
  report_checks -path_delay min -group_path_count 5 -digits 3 > $prefix.hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.limits.rpt
  set result [dict create setup [worst_slack -max] hold [worst_slack -min] limits [tcl::mathop::+ {*}$counts]]
  puts [format "ECO %s: setup %.3f ns, hold %.3f ns, pins over the slew, capacitance and fanout limits %s" $name \
    [dict get $result setup] [dict get $result hold] [join $counts {, }]]
  return $result
}

proc violated {result} {
  expr {[dict get $result setup] < 0 || [dict get $result hold] < 0 || [dict get $result limits] > 0}
}

read_corner_parasitics
set before [report_eco before]

# NOTHING TO FIX
# The routed database is passed on byte for byte, and dated now so that make sees it newer
# than its stamp.
if {![violated $before]} {
  puts "ECO: no setup, hold, slew, capacitance or fanout violations; database unchanged"
  set routed [file rootname $::env(IN_DB)]
  foreach extension {odb def} {
    file copy -force $routed.$extension $stage_dir/7_eco.$extension
    file mtime $stage_dir/7_eco.$extension [clock seconds]
  }
  puts "ECO: [expr {[clock seconds] - $started}] s"
  exit
}

# STATE BEFORE REPAIR
proc cell_records {block} {
  set records [dict create]
  foreach inst [$block getInsts] {
    if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
      continue
    }
    dict set records [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $records
}

proc net_connections {block} {
  set connections [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set pins [lmap iterm [$net getITerms] {format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
    lappend pins {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    dict set connections [$net getName] [lsort $pins]
  }
  return $connections
}

set cells_before [cell_records $block]
set nets_before [net_connections $block]

# DECAP AND FILL
# With every unchanged cell locked, the rows hold room for new and resized cells only in the
# slots that the decap step kept, and no slot takes a scan flop. Decap and fill are taken out
# for the repair, and each decap cell goes back to its old place unless a cell now covers it.
# The router saw them there, so no wire comes too near.
set decap_places {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    lappend decap_places [list [$inst getName] [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers

# REPAIR
# Buffers for slew and load can cost setup and hold, so both timing repairs follow any repair.
global_route -start_incremental
if {[dict get $before limits] > 0} {
  repair_design
}
repair_timing -setup
set hold_repair_options {}
run_hook eco
repair_timing -hold -hold_margin 0.05 {*}$hold_repair_options

# LEGALIZATION
# Cells that the repair left alone are locked, so that only new and resized cells move and
# the routed wires of the rest stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name]
      && [dict get $cells_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# DECAP RETURN
set taken [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
dict for {y cells} $taken {
  dict set taken $y [lsort -integer -index 0 $cells]
}
set returned 0
foreach place $decap_places {
  lassign $place name master x y orient
  set east [expr {$x + [$master getWidth]}]
  set free 1
  if {[dict exists $taken $y]} {
    set cells [dict get $taken $y]
    set index [lsearch -bisect -integer -index 0 $cells [expr {$east - 1}]]
    if {$index >= 0 && [lindex $cells $index 1] > $x} {
      set free 0
    }
  }
  if {$free} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr returned
  }
}
puts "ECO: $returned of [llength $decap_places] decap cells returned"
check_placement

# CHANGED CELLS AND NETS
set cells_after [cell_records $block]
set changed_cells {}
dict for {name record} $cells_after {
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $record} {
    lappend changed_cells $name
  }
}
set removed_cells 0
foreach name [dict keys $cells_before] {
  if {![dict exists $cells_after $name]} {
    incr removed_cells
  }
}

set touched_nets [dict create]
dict for {name pins} [net_connections $block] {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    dict set touched_nets $name 1
  }
}
foreach name $changed_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched_nets [$net getName] 1
    }
  }
}

# The wires of every net whose pins changed or moved are removed, so that the router draws
# them again from the new guides instead of patching wires that end on old pin positions.
set destroyed 0
foreach name [dict keys $touched_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO: [llength $changed_cells] cells new, resized or moved, $removed_cells removed, [dict size $touched_nets] nets touched, $destroyed wires removed"
global_route -end_incremental

# DETAILED ROUTE
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -output_drc $reports/eco_drc.rpt
set file [open $reports/eco_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type} [read $file]]
close $file
puts "ECO: router DRC violations $drc_count"

# FILL
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

save_stage 7_eco

read_corner_parasitics
set after [report_eco after]
if {[violated $after]} {
  puts "ECO: violations remain after the repair"
}
puts "ECO: [expr {[clock seconds] - $started}] s"
