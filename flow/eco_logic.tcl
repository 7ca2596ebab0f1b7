source flow/setup.tcl
source $::env(ECO_PATCH)
set stage_dir $::env(STAGE_DIR)
set reports $::env(REPORT_DIR)
set db [ord::get_db]
set started [clock seconds]

# Spare gates are taken within this distance of the place the new gate wants, and spare
# flops within the wider one, since a flop has a single input to reach.
set spare_gate_reach [ord::microns_to_dbu [expr {[info exists ::env(ECO_SPARE_GATE_REACH)] ? $::env(ECO_SPARE_GATE_REACH) : 120}]]
set spare_flop_reach [ord::microns_to_dbu [expr {[info exists ::env(ECO_SPARE_FLOP_REACH)] ? $::env(ECO_SPARE_FLOP_REACH) : 250}]]

if {[llength $eco_unsupported]} {
  error "functional ECO: the patch holds changes that the layout stage cannot make:\n  [join $eco_unsupported "\n  "]"
}

# NOTHING TO PATCH
# Both syntheses agree at every endpoint, so the released database passes on unchanged.
if {![llength $eco_cells] && ![llength $eco_rewires] && ![llength $eco_registers] && ![llength $eco_renames] && ![llength $eco_removed]} {
  puts "functional ECO: no endpoint changed; database unchanged"
  set source [file rootname $::env(IN_DB)]
  foreach extension {odb def} {
    file copy -force $source.$extension $stage_dir/7_logic.$extension
    file mtime $stage_dir/7_logic.$extension [clock seconds]
  }
  exit
}

# NAMES
# The database keeps the brackets of a name that is not a bus bit escaped.
proc escaped {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [escaped $name]]
  }
  if {$net eq "NULL"} {
    error "functional ECO: net $name is not in the database"
  }
  return $net
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [escaped $name]]
  }
  if {$inst eq "NULL"} {
    error "functional ECO: instance $name is not in the database"
  }
  return $inst
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Where a net of the database is driven from, by its driver or its port.
proc driver_place {net} {
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    return [center [$driver getInst]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return ""
}

# The first cell that is neither buffer nor inverter on the way back from a pin, with the
# number of inversions on the way, so that two pins on one clock or clear tree compare equal.
proc tree_root {iterm} {
  set net [$iterm getNet]
  set parity 0
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [list [lmap bterm [$net getBTerms] {$bterm getName}] $parity]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[regexp {^sg13g2_inv_} $master]} {
      set net [[$inst findITerm A] getNet]
      set parity [expr {!$parity}]
    } else {
      return [list [$inst getName] [[$driver getMTerm] getName] $parity]
    }
  }
  return {}
}

# STATE BEFORE THE PATCH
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
# Decap and fill leave the rows, and each decap cell returns to its place after legalization
# unless a new cell now covers it.
set decap_places {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    lappend decap_places [list [$inst getName] [$inst getMaster] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
global_route -start_incremental

# NODES
# Every cell that the patch places is a node: a copied gate, a new register, or a tie cell
# for each input that the patch holds at a constant.
set nodes [dict create]
set ties 0
proc tie_for {reference} {
  if {[lindex $reference 0] ne "tie"} {
    return $reference
  }
  set name "${::eco_prefix}tie_[incr ::ties]"
  set master [expr {[lindex $reference 1] eq "1" ? "sg13g2_tiehi" : "sg13g2_tielo"}]
  set pin [expr {[lindex $reference 1] eq "1" ? "L_HI" : "L_LO"}]
  dict set ::nodes $name [dict create kind tie master $master pins [list [list $pin [list new "${name}_net"]]]]
  return [list new "${name}_net"]
}

foreach cell $eco_cells {
  lassign $cell name master connections
  set pins [lmap connection $connections {list [lindex $connection 0] [tie_for [lindex $connection 1]]}]
  dict set nodes $name [dict create kind gate master $master pins $pins]
}
foreach register $eco_registers {
  lassign $register name master data outputs peers
  set pins [lmap connection [concat $data $outputs] {list [lindex $connection 0] [tie_for [lindex $connection 1]]}]
  dict set nodes $name [dict create kind register master $master pins $pins peers $peers]
}
set rewires [lmap rewire $eco_rewires {list [lindex $rewire 0] [lindex $rewire 1] [tie_for [lindex $rewire 2]]}]
foreach name $eco_removed {
  lappend rewires [list $name D [tie_for {tie 0}]]
}

# NETS OF THE NODES
# Each net lists the nodes on it and the fixed points that pull them: the driver of a net of
# the database, and every endpoint that the patch rewires.
set net_nodes [dict create]
set net_points [dict create]
dict for {name node} $nodes {
  foreach connection [dict get $node pins] {
    lassign $connection pin reference
    dict lappend net_nodes $reference $name
    if {[lindex $reference 0] eq "db" && ![dict exists $net_points $reference]} {
      set place [driver_place [find_net [lindex $reference 1]]]
      dict set net_points $reference [expr {$place eq "" ? {} : [list $place]}]
    }
  }
}
foreach rewire $rewires {
  lassign $rewire inst pin reference
  if {[dict exists $net_nodes $reference]} {
    dict lappend net_points $reference [center [find_inst $inst]]
  }
}

# PLACES
# Each free node moves to the mean of the pulls of its nets, a few dozen times over.
set core [$block getCoreArea]
set fixed [dict create]
proc settle {} {
  set names [dict keys $::nodes]
  foreach name $names {
    if {![dict exists $::place $name]} {
      dict set ::place $name [list [expr {([$::core xMin] + [$::core xMax]) / 2}] [expr {([$::core yMin] + [$::core yMax]) / 2}]]
    }
  }
  for {set round 0} {$round < 40} {incr round} {
    foreach name $names {
      if {[dict exists $::fixed $name]} {
        continue
      }
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach connection [dict get $::nodes $name pins] {
        set reference [lindex $connection 1]
        set points {}
        if {[dict exists $::net_points $reference]} {
          set points [dict get $::net_points $reference]
        }
        foreach other [dict get $::net_nodes $reference] {
          if {$other ne $name} {
            lappend points [dict get $::place $other]
          }
        }
        foreach point $points {
          set sum_x [expr {$sum_x + [lindex $point 0]}]
          set sum_y [expr {$sum_y + [lindex $point 1]}]
          incr count
        }
      }
      if {$count} {
        dict set ::place $name [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
      }
    }
  }
}
set place [dict create]
settle

# SPARE CELLS
# A spare is free while its inputs sit on the tie nets of its cluster and, for a gate, its
# output is open.
proc kind_of {master} {
  regsub {_[0-9]+$} [regsub {^sg13g2_} $master {}] {}
}

set free_spares [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_* $name] || [string match sg13g2_tie* [[$inst getMaster] getName]]} {
    continue
  }
  set used 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ![string match sdf* [kind_of [[$inst getMaster] getName]]]} {
      set used 1
    }
    if {$pin in {A B A0 A1 S D} && ($net eq "NULL" || ![string match spare_*_net [$net getName]])} {
      set used 1
    }
  }
  if {!$used} {
    dict lappend free_spares [kind_of [[$inst getMaster] getName]] $inst
  }
}

puts "functional ECO: free spares [join [lmap kind [lsort [dict keys $free_spares]] {format "%s %d" $kind [llength [dict get $free_spares $kind]]}] {, }]"

proc nearest_spare {kind point reach {accept {}}} {
  set best ""
  set best_distance $reach
  if {![dict exists $::free_spares $kind]} {
    return ""
  }
  foreach inst [dict get $::free_spares $kind] {
    lassign [center $inst] x y
    set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
    if {$distance <= $best_distance && ($accept eq "" || [{*}$accept $inst])} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

proc take_spare {name inst} {
  dict set ::spare_of $name $inst
  dict set ::fixed $name 1
  dict set ::place $name [center $inst]
  set kind [kind_of [[$inst getMaster] getName]]
  dict set ::free_spares $kind [lsearch -all -inline -not -exact [dict get $::free_spares $kind] $inst]
}
set spare_of [dict create]

proc flop_fits {pins roots inst} {
  foreach pin $pins {
    if {[$inst findITerm $pin] eq "NULL"} {
      return 0
    }
  }
  expr {[list [tree_root [$inst findITerm CLK]] [tree_root [$inst findITerm RESET_B]]] eq $roots}
}

# A new register takes a spare flop on the same clock and clear trees as the released
# registers that share its clock and clear cones. It keeps the flop's place in its chain.
set exceptions {}
dict for {name node} $nodes {
  if {[dict get $node kind] ne "register"} {
    continue
  }
  set peer ""
  set peer_distance ""
  lassign [dict get $place $name] x y
  foreach candidate [dict get $node peers] {
    set inst [$block findInst $candidate]
    if {$inst eq "NULL"} {
      continue
    }
    lassign [center $inst] peer_x peer_y
    set distance [expr {abs($peer_x - $x) + abs($peer_y - $y)}]
    if {$peer eq "" || $distance < $peer_distance} {
      set peer $inst
      set peer_distance $distance
    }
  }
  if {$peer eq ""} {
    error "functional ECO: no released register shares the clock and clear of $name"
  }
  set roots [list [tree_root [$peer findITerm CLK]] [tree_root [$peer findITerm RESET_B]]]
  set pins [lmap connection [dict get $node pins] {lindex $connection 0}]
  set spare [nearest_spare sdfrbpq [dict get $place $name] $spare_flop_reach [list flop_fits $pins $roots]]
  if {$spare ne ""} {
    take_spare $name $spare
  } else {
    dict set nodes $name peer $peer
    lappend exceptions "$name: no free spare flop on its clock and clear trees within reach, placed as a new flop outside the scan chains"
  }
}
settle

# Gates go in order of their distance to the nearest free spare of their kind.
set wanted {}
set spare_kinds 0
dict for {name node} $nodes {
  set kind [kind_of [dict get $node master]]
  if {[dict get $node kind] eq "gate" && $kind in {inv nand2 nor2 xor2 mux2}} {
    incr spare_kinds
    set spare [nearest_spare $kind [dict get $place $name] $spare_gate_reach]
    if {$spare ne ""} {
      lassign [center $spare] x y
      lappend wanted [list [expr {abs($x - [lindex [dict get $place $name] 0]) + abs($y - [lindex [dict get $place $name] 1])}] $name $kind]
    }
  }
}
foreach entry [lsort -integer -index 0 $wanted] {
  lassign $entry distance name kind
  set spare [nearest_spare $kind [dict get $place $name] $spare_gate_reach]
  if {$spare ne ""} {
    take_spare $name $spare
  }
}
settle

# EDITS
# A dont_touch cell keeps its connections, so the spare and its tie nets lose the flag for
# the edit. Both get it back after routing, and a used spare flop gets it too, which keeps
# the repair from resizing a cell that sits fixed among the others of its cluster.
set tie_nets {}
dict for {name inst} $spare_of {
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [string match spare_*_net [$net getName]]} {
      $net setDoNotTouch 0
      lappend tie_nets $net
      $iterm disconnect
    }
  }
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set row_x [[[lindex [$block getRows] 0] getBBox] xMin]
set row_y [[[lindex [$block getRows] 0] getBBox] yMin]
set new_nets [dict create]
proc net_of {reference} {
  lassign $reference kind name
  if {$kind eq "db"} {
    return [find_net $name]
  }
  if {![dict exists $::new_nets $name]} {
    dict set ::new_nets $name [odb::dbNet_create $::block [escaped $name]]
  }
  return [dict get $::new_nets $name]
}

# A dont_touch net refuses new and lost connections, so it gives up the flag for the moment
# of the edit.
proc attach {iterm net} {
  set old [$iterm getNet]
  set flags [dict create]
  foreach held [list $old $net] {
    if {$held ne "NULL"} {
      dict set flags $held [$held isDoNotTouch]
      $held setDoNotTouch 0
    }
  }
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  if {$net ne "NULL"} {
    $iterm connect $net
  }
  dict for {held flag} $flags {
    $held setDoNotTouch $flag
  }
}

set created 0
set created_insts [dict create]
set renamed_insts [dict create]
set renamed_nets [dict create]
set spare_count [dict create]
dict for {name node} $nodes {
  if {[dict exists $spare_of $name]} {
    set inst [dict get $spare_of $name]
    dict incr spare_count [kind_of [[$inst getMaster] getName]]
    if {[dict get $node kind] eq "register"} {
      # The spare flop's output already drives the scan input of the next flop, so its net
      # becomes the register's output net.
      foreach connection [dict get $node pins] {
        lassign $connection pin reference
        if {[[$inst findITerm $pin] isOutputSignal]} {
          set net [[$inst findITerm $pin] getNet]
          dict set renamed_nets [escaped [lindex $reference 1]] [$net getName]
          $net rename [escaped [lindex $reference 1]]
          dict set new_nets [lindex $reference 1] $net
        }
      }
      dict set renamed_insts [escaped $name] [$inst getName]
      $inst rename [escaped $name]
    }
  } else {
    set master [$db findMaster [dict get $node master]]
    set inst [odb::dbInst_create $block $master [escaped $name]]
    lassign [dict get $place $name] x y
    set x [expr {$row_x + int(round(($x - [$master getWidth] / 2 - $row_x) / double($site_width))) * $site_width}]
    set y [expr {$row_y + int(round(($y - $row_height / 2 - $row_y) / double($row_height))) * $row_height}]
    $inst setLocation [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}] \
      [expr {max([$core yMin], min($y, [$core yMax] - $row_height))}]
    $inst setPlacementStatus PLACED
    incr created
    dict set created_insts [$inst getName] 1
    # A register without a spare flop joins the leaf nets of its nearest peer.
    if {[dict get $node kind] eq "register"} {
      set peer [dict get $node peer]
      foreach pin {CLK RESET_B} {
        attach [$inst findITerm $pin] [[$peer findITerm $pin] getNet]
      }
    }
  }
  dict set node inst $inst
  dict set nodes $name $node
}
dict for {name node} $nodes {
  set inst [dict get $node inst]
  foreach connection [dict get $node pins] {
    lassign $connection pin reference
    attach [$inst findITerm $pin] [net_of $reference]
  }
}

# REWIRED ENDPOINTS
# The nets that the endpoints leave are where the sweep starts.
set left_nets {}
foreach rewire $rewires {
  lassign $rewire inst pin reference
  set iterm [[find_inst $inst] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend left_nets [$iterm getNet]
  }
  attach $iterm [net_of $reference]
}

# RENAMED REGISTERS
# A register whose reset value changed holds the complement from now on, so the flop and its
# output net take the new names.
foreach rename $eco_renames {
  lassign $rename old_name new_name outputs
  set inst [find_inst $old_name]
  dict set renamed_insts [escaped $new_name] [$inst getName]
  $inst rename [escaped $new_name]
  foreach output $outputs {
    lassign $output pin net_name
    set net [[$inst findITerm $pin] getNet]
    dict set renamed_nets [escaped $net_name] [$net getName]
    $net rename [escaped $net_name]
  }
}

# SWEEP
# Cells whose outputs no longer reach a load go, and then those that fed only them. Spare
# cells, registers, macros, dont_touch cells and nets, and clock nets stay.
proc dead {inst} {
  set master [$inst getMaster]
  if {[string match spare_* [$inst getName]] || [$inst isDoNotTouch] || [$master isBlock] || [$master isSequential]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[$net isDoNotTouch] || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}

proc driver_name {net} {
  set driver [$net getFirstOutput]
  expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}
}

set swept 0
set work [lmap net $left_nets {driver_name $net}]
while {[llength $work]} {
  set inst [$block findInst [lindex $work end]]
  set work [lrange $work 0 end-1]
  if {$inst eq "NULL" || ![dead $inst]} {
    continue
  }
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      lappend outputs $net
    } else {
      lappend inputs $net
    }
  }
  odb::dbInst_destroy $inst
  incr swept
  foreach net [lsort -unique $outputs] {
    if {![llength [$net getITerms]]} {
      odb::dbNet_destroy $net
    }
  }
  foreach net [lsort -unique $inputs] {
    if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
      odb::dbNet_destroy $net
    } else {
      lappend work [driver_name $net]
    }
  }
}

# LEGALIZATION
# Every cell but the new ones is locked, so that only the new cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $created_insts [$inst getName]]} {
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
foreach decap $decap_places {
  lassign $decap name master x y orient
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
set lifted [expr {[llength $decap_places] - $returned}]
check_placement

# CHANGED CELLS AND NETS
# The wires of every net whose pins changed or moved are removed, so that the router draws
# them again from new guides.
# Renamed registers and nets are compared under their old names, so that a rename alone
# leaves the clock, clear and scan wires of the flop in place.
proc old_name {renamed name} {
  expr {[dict exists $renamed $name] ? [dict get $renamed $name] : $name}
}

set cells_after [dict create]
dict for {name record} [cell_records $block] {
  dict set cells_after [old_name $renamed_insts $name] $record
}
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
  set pins [lsort [lmap pin $pins {
    set parts [split $pin /]
    join [list [old_name $renamed_insts [join [lrange $parts 0 end-1] /]] [lindex $parts end]] /
  }]]
  set before [old_name $renamed_nets $name]
  if {![dict exists $nets_before $before] || [dict get $nets_before $before] ne $pins} {
    dict set touched_nets $name 1
  }
}
foreach name $changed_cells {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [lindex [lmap {new old} $renamed_insts {expr {$old eq $name ? $new : [continue]}}] 0]]
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched_nets [$net getName] 1
    }
  }
}
set destroyed 0
foreach name [dict keys $touched_nets] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
global_route -end_incremental

# DETAILED ROUTE
detailed_route -bottom_routing_layer Metal2 -top_routing_layer Metal5 \
  -output_drc $reports/eco_logic_drc.rpt
set file [open $reports/eco_logic_drc.rpt]
set drc_count [regexp -all -line {^\s*violation type} [read $file]]
close $file

dict for {name inst} $spare_of {
  $inst setDoNotTouch 1
}
foreach net [lsort -unique $tie_nets] {
  $net setDoNotTouch 1
}

# FILL
filler_placement {sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement

save_stage 7_logic

# REPORT
set report [open $reports/eco_logic.rpt w]
puts $report "cells copied from the new netlist [dict size $nodes] (gates [llength $eco_cells], registers [llength $eco_registers], tie cells $ties)"
puts $report "  of a kind the spare clusters hold $spare_kinds, within reach of a free spare [llength $wanted]"
puts $report "  on spare cells [dict size $spare_of] ([join [lmap {kind count} $spare_count {format "%s %d" $kind $count}] {, }])"
puts $report "  new cells $created"
puts $report "endpoints rewired [llength $rewires], registers renamed [llength $eco_renames], registers tied off [llength $eco_removed]"
puts $report "cells swept $swept, cells removed in all $removed_cells"
puts $report "cells new or moved [llength $changed_cells]"
puts $report "decap cells lifted $lifted of [llength $decap_places]"
puts $report "nets touched [dict size $touched_nets], wires removed $destroyed"
puts $report "router DRC violations $drc_count"
puts $report "exceptions [llength $exceptions]"
foreach exception $exceptions {
  puts $report "  $exception"
}
puts $report "time [expr {[clock seconds] - $started}] s"
close $report
puts "functional ECO: [dict size $nodes] cells placed, [dict size $spare_of] on spares, $swept swept, $lifted decap lifted, [dict size $touched_nets] nets rerouted, router DRC violations $drc_count"
