# CLUSTERS
# Points {pin x y} are cut in two across the longer side of their bounding box, in proportion
# to the groups that each half gets, until every group holds one cluster of at most $size.
proc split_clusters {points groups size} {
  if {$groups == 1} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $points]
  set count [llength $points]
  set lower [expr {$groups / 2}]
  set upper [expr {$groups - $lower}]
  set cut [expr {round(double($count) * $lower / $groups)}]
  set cut [expr {min($cut, $lower * $size)}]
  set cut [expr {max($cut, $count - $upper * $size)}]
  return [concat [split_clusters [lrange $sorted 0 $cut-1] $lower $size] \
    [split_clusters [lrange $sorted $cut end] $upper $size]]
}

# TREE
# Built from the flops up, each buffer at the centroid of the pins it drives, until a single
# root buffer remains under the inverter. The fanout is the library's limit of 8.
set fanout 8
unset_dont_touch [lmap net $source_nets {get_nets [$net getName]}]
set level_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
# Clock gates that the reset holds open read it through logic, which stays on the inverter's
# net beside the tree, so that the tree drives reset pins and its own buffers alone.
set loads {}
set logic_loads 0
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  if {[[$iterm getMTerm] getName] ne "RESET_B"} {
    incr logic_loads
    continue
  }
  lassign [$iterm getAvgXY] found x y
  lappend loads [list [sta::db_to_sta_pin $iterm] $x $y]
}
set sink_count [llength $loads]
set tree_nets [list $root_net]
set tree_buffers {}
set level 0
while {[llength $loads] > 1} {
  incr level
  set cell [lindex $level_cells [expr {min($level, [llength $level_cells]) - 1}]]
  set groups [expr {([llength $loads] + $fanout - 1) / $fanout}]
  set next {}
  set index 0
  foreach cluster [split_clusters $loads $groups $fanout] {
    set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap point $cluster {lindex $point 1}]]] / [llength $cluster])}]
    set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap point $cluster {lindex $point 2}]]] / [llength $cluster])}]
    set buffer [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -load_pins [lmap point $cluster {lindex $point 0}] \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name reset_tree -net_name reset_net]]
    $buffer rename reset_tree_${level}_$index
    set net [[$buffer findITerm X] getNet]
    $net rename reset_net_${level}_$index
    lappend tree_buffers $buffer
    lappend tree_nets $net
    lappend next [list [sta::db_to_sta_pin [$buffer findITerm A]] $x $y]
    incr index
  }
  dict set level_counts $level $index
  set loads $next
}

# SYNCHRONIZER AT THE ROOT
# The synchronizer, the test-mode mux and the inverter go beside the root buffer, so that the
# release leaves the flop at the centre of the tree. Only the asynchronous paths from the pin
# grow longer, and they keep the pin's own bound.
lassign [[lindex $tree_buffers end] getLocation] x y
foreach inst $source_cells {
  $inst setLocation $x $y
}

# KEEP THE TREE
# Repair would otherwise buffer the tree's nets again, as it did the flat reset net. The
# flop's own output stays free, since the scan chain runs on it as well.
set source_nets [lsearch -all -inline -not -exact $source_nets [[$reset_flop findITerm Q] getNet]]
set_dont_touch [lmap net [lsort -unique [concat $source_nets $tree_nets]] {get_nets [$net getName]}]
set_dont_touch [lmap buffer $tree_buffers {get_cells [$buffer getName]}]

# TREE REPORT
set worst_fanout 0
foreach net $tree_nets {
  set worst_fanout [expr {max($worst_fanout, [llength [$net getITerms]] - 1)}]
}
set report [open $::env(REPORT_DIR)/reset_tree.rpt w]
puts $report "reset pins $sink_count"
puts $report "root [$root_driver getName] ([[$root_driver getMaster] getName]), [llength $reset_nets] reset nets joined, $logic_loads logic loads beside the tree"
dict for {level count} $level_counts {
  puts $report "level $level buffers $count cell [lindex $level_cells [expr {min($level, [llength $level_cells]) - 1}]]"
}
puts $report "buffers [llength $tree_buffers] levels $level worst fanout $worst_fanout"
close $report
