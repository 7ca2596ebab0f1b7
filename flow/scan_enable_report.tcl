source flow/setup.tcl
set corner $::env(CORNER)
set_propagated_clock [all_clocks]
read_spef $::env(STAGE_DIR)/8_final.spef

# ENABLE PINS
# The scan-enable pin of every scan flop and the test enable of every clock gate.
set groups [dict create {scan flops} {} {clock gates} {}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_sdf* $master]} {
    set group {scan flops}
  } elseif {[string match sg13g2_slgcp* $master]} {
    set group {clock gates}
  } else {
    continue
  }
  dict lappend groups $group [sta::db_to_sta_pin [$inst findITerm SCE]]
}

# SLACK
# Each pin is timed against its own clock. A pin that no path from scan_en reaches has no
# figure, which fails as a miss.
set failures {}
set report [open $::env(REPORT_DIR)/scan_enable_$corner.rpt w]
puts $report "corner $corner, constraints [file tail $::env(FLOW_SDC)]"
dict for {group pins} $groups {
  if {![llength $pins]} {
    lappend failures "no $group in the database"
    continue
  }
  foreach {side check} {max setup min hold} {
    set paths [find_timing_paths -path_delay $side -from [get_ports scan_en] -to $pins \
      -group_path_count [llength $pins] -endpoint_path_count 1]
    set reached [llength [lsort -unique [lmap path $paths {get_full_name [get_property $path endpoint]}]]]
    if {$reached != [llength $pins]} {
      lappend failures "$check: [expr {[llength $pins] - $reached}] of [llength $pins] $group not timed from scan_en"
    }
    if {![llength $paths]} {
      puts $report [format "%-5s slack to %-11s        - ns (%d of %d pins)" $check $group $reached [llength $pins]]
      continue
    }
    set worst [lindex [lsort -real -increasing -index 0 \
      [lmap path $paths {list [get_property $path slack] [get_full_name [get_property $path endpoint]]}]] 0]
    lassign $worst slack endpoint
    puts $report [format "%-5s slack to %-11s %8.3f ns (%d of %d pins) at %s" $check $group $slack \
      $reached [llength $pins] $endpoint]
    if {$slack < 0} {
      lappend failures [format "%s slack to %s %.3f ns at %s" $check $group $slack $endpoint]
    }
  }
}
foreach failure $failures {
  puts $report "fault: $failure"
}
close $report
if {[llength $failures]} {
  error "scan enable: [join $failures {; }]"
}
