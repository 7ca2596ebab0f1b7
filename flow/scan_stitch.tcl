# SCAN DOMAINS
# Each scan flop goes by the clock port that its clock pin traces back to, through buffers,
# inverters and clock gates.
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set source [$inst findITerm CLK]
    if {$source eq "NULL"} {
      set source [$inst findITerm A]
    }
    if {$source eq "NULL"} {
      return ""
    }
    set net [$source getNet]
  }
  return ""
}

set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
set domain_flops [dict create clk_core {} clk_host {}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {![dict exists $domain_flops $root]} {
    error "scan stitch: [$inst getName] is clocked from '$root', not from clk_core or clk_host"
  }
  dict lappend domain_flops $root $inst
}

# SYNCHRONIZER PAIRS
# A synchronizer's first stage is followed in its chain by its own second stage and by
# nothing else, so that the metastable stage feeds one flop only and never ends a chain.
proc chain_units {flops} {
  set names {}
  foreach inst $flops {
    dict set names [$inst getName] $inst
  }
  set units {}
  foreach inst $flops {
    set name [$inst getName]
    set partner [string map {stage1_q stage2_q} $name]
    set leader [string map {stage2_q stage1_q} $name]
    if {$leader ne $name && [dict exists $names $leader]} {
      continue
    }
    if {$partner ne $name && [dict exists $names $partner]} {
      lappend units [list $inst [dict get $names $partner]]
    } else {
      lappend units [list $inst]
    }
  }
  return $units
}

proc unit_location {unit} {
  set box [[lindex $unit 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# CHAIN ORDER
# The core flops are cut into seven strips of equal count from west to east. Each chain runs
# north through the west half of its strip and back south through the east half, so that it
# starts and ends near its ports on the south edge.
proc order_strip {units} {
  set by_x [lsort -integer -index 1 [lmap unit $units {list $unit {*}[unit_location $unit]}]]
  set half [expr {[llength $by_x] / 2}]
  set up [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
  lmap entry [concat $up $down] {lindex $entry 0}
}

set core_units [lsort -integer -index 1 [lmap unit [chain_units [dict get $domain_flops clk_core]] {list $unit {*}[unit_location $unit]}]]
set core_units [lmap entry $core_units {lindex $entry 0}]
set core_chains 7
set chains {}
set start 0
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set end [expr {round(double([llength $core_units]) * ($chain + 1) / $core_chains)}]
  lappend chains [order_strip [lrange $core_units $start [expr {$end - 1}]]]
  set start $end
}
lappend chains [order_strip [chain_units [dict get $domain_flops clk_host]]]

# STITCH
proc output_net {inst} {
  set pin [$inst findITerm Q]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
    $pin connect $net
  }
  return $net
}

set chain_report {}
for {set chain 0} {$chain < [llength $chains]} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set length 0
  foreach unit [lindex $chains $chain] {
    foreach inst $unit {
      [$inst findITerm SCD] connect $net
      set net [output_net $inst]
      incr length
    }
  }

  # The RTL ties each scan output low. The tie is cut off and the port joins the last flop.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  if {$tied ne "NULL"} {
    foreach iterm [$tied getITerms] {
      set tie [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach pin [$tie getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          set used 1
        }
      }
      if {!$used} {
        odb::dbInst_destroy $tie
      }
    }
    $scan_out disconnect
    if {[llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }
  $scan_out connect $net
  lappend chain_report "chain $chain [expr {$chain < $core_chains ? "clk_core" : "clk_host"}] $length flops"
}
foreach line $chain_report {
  puts "scan stitch: $line"
}
