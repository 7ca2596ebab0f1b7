source flow/setup.tcl
set corner $::env(CORNER)
set_propagated_clock [all_clocks]
read_spef $::env(STAGE_DIR)/8_final.spef

# RESET PINS
# Every reset pin that the core synchronizer reaches, walking forward through inverters,
# buffers and the test-mode mux.
set reset_flop [sta::sta_to_db_inst [get_cells {u_core_reset.stage2_q*}]]
set reset_pins {}
set frontier [list [[$reset_flop findITerm Q] getNet]]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "RESET_B"} {
        dict set reset_pins [$inst getName] 1
      } elseif {[regexp {^sg13g2_(inv|buf|mux2)_} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
  }
  set frontier $next
}

# TREE
# The tree is walked down from its root buffer. A net of the tree may drive only buffers of
# the tree or reset pins, so a cell that repair put inside it stops the report.
set roots [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] reset_tree_*]
if {![llength $roots]} {
  error "reset report: no reset tree in the database"
}
set top_level [tcl::mathfunc::max {*}[lmap name $roots {lindex [split $name _] 2}]]
set root [$block findInst reset_tree_${top_level}_0]
set failures {}
set level_counts {}
set level_cells {}
set worst_fanout 0
set reached {}
set depth 0
set nets [list [[$root findITerm X] getNet]]
dict set level_counts $top_level 1
dict set level_cells $top_level [[$root getMaster] getName]
while {[llength $nets]} {
  incr depth
  set next {}
  foreach net $nets {
    set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : ""}}] ""]
    set worst_fanout [expr {max($worst_fanout, [llength $loads])}]
    foreach iterm $loads {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "RESET_B"} {
        dict set reached [$inst getName] 1
      } elseif {[string match reset_tree_* [$inst getName]]} {
        set level [lindex [split [$inst getName] _] 2]
        dict incr level_counts $level
        dict set level_cells $level [[$inst getMaster] getName]
        lappend next [[$inst findITerm X] getNet]
      } else {
        lappend failures "[$inst getName] ([[$inst getMaster] getName]) lies inside the tree on [$net getName]"
      }
    }
  }
  set nets $next
}
if {$worst_fanout > 8} {
  lappend failures "a net of the tree drives $worst_fanout pins"
}
if {$depth != $top_level} {
  lappend failures "the pins lie behind $depth buffers, not $top_level"
}
set missed [expr {[dict size $reset_pins] - [dict size $reached]}]
if {$missed} {
  lappend failures "$missed reset pins are not on the tree"
}

# TIMING
# Insertion delay is the release (rising) edge from the root buffer's input to each reset pin.
# Recovery and removal count from the synchronizer flop, and the test-mode bound from the pin.
set sinks [lmap name [dict keys $reached] {sta::db_to_sta_pin [[$block findInst $name] findITerm RESET_B]}]
set root_pin [sta::db_to_sta_pin [$root findITerm A]]
set latest [tcl::mathfunc::max {*}[lmap pin $sinks {get_property $pin arrival_max_rise}]]
set earliest [tcl::mathfunc::min {*}[lmap pin $sinks {get_property $pin arrival_min_rise}]]
set insertion_max [expr {$latest - [get_property $root_pin arrival_max_rise]}]
set insertion_min [expr {$earliest - [get_property $root_pin arrival_min_rise]}]

proc worst_slack {side from sinks} {
  set ends [find_timing_paths -path_delay $side -from $from -to $sinks -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "reset report: no $side path from [get_full_name $from]"
  }
  return [expr {[[lindex $ends 0] slack] * 1e9}]
}
set flop_clock [get_pins {u_core_reset.stage2_q*/CLK}]
set recovery [worst_slack max $flop_clock $sinks]
set removal [worst_slack min $flop_clock $sinks]
set test_bound [worst_slack max [get_ports rst_core_n] $sinks]

# REPORT
set report [open $::env(REPORT_DIR)/reset_$corner.rpt w]
puts $report "corner $corner"
puts $report "reset pins [dict size $reached] of [dict size $reset_pins]"
puts $report "root [$root getName]"
foreach level [lsort -integer -decreasing [dict keys $level_counts]] {
  puts $report "level $level: [dict get $level_counts $level] x [dict get $level_cells $level]"
}
puts $report "buffers [::tcl::mathop::+ {*}[dict values $level_counts]] levels $top_level worst fanout $worst_fanout"
puts $report [format "insertion delay %.3f to %.3f ns" $insertion_min $insertion_max]
puts $report [format "recovery slack %.3f ns" $recovery]
puts $report [format "removal slack %.3f ns" $removal]
puts $report [format "test-mode bound slack from rst_core_n %.3f ns" $test_bound]
foreach failure $failures {
  puts $report "fault: $failure"
}
close $report
if {[llength $failures]} {
  error "reset tree: [join $failures {; }]"
}
