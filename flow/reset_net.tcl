# RESET SOURCE
# The core reset leaves the synchronizer's second flop, passes the test-mode mux, and reaches
# the reset pins through inverters. Walk forward from the flop to the nets that drive them.
set reset_flop [sta::sta_to_db_inst [get_cells {u_core_reset.stage2_q*}]]
set reset_nets {}
set source_cells [list [[[[$reset_flop findITerm D] getNet] getFirstOutput] getInst] $reset_flop]
set source_nets {}
set frontier [list [[$reset_flop findITerm Q] getNet]]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    lappend source_nets $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq "RESET_B"} {
        if {$net ni $reset_nets} {
          lappend reset_nets $net
        }
        continue
      }
      set inst [$iterm getInst]
      if {![regexp {^sg13g2_(inv|buf|mux2)_} [[$inst getMaster] getName]]} {
        continue
      }
      lappend source_cells $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set frontier $next
}

# ONE ROOT
# Synthesis splits the reset between parallel inverters of one signal. Their loads move to the
# first inverter and the others are removed, so that a single tree serves every flop.
set root_net [lindex $reset_nets 0]
set root_driver [[$root_net getFirstOutput] getInst]
foreach net [lrange $reset_nets 1 end] {
  set driver [[$net getFirstOutput] getInst]
  if {[[[$driver findITerm A] getNet] getName] ne [[[$root_driver findITerm A] getNet] getName]
      || ![string match sg13g2_inv_* [[$driver getMaster] getName]]} {
    error "reset tree: [$net getName] is not driven by an inverter parallel to [$root_driver getName]"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $root_net
    }
  }
  set source_cells [lsearch -all -inline -not -exact $source_cells $driver]
  set source_nets [lsearch -all -inline -not -exact $source_nets $net]
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
}

# The path from the synchronizer to the joined net is kept from timing-driven placement, which
# would buffer it as one net, until the tree is built on the final positions of the flops.
set_dont_touch [lmap net $source_nets {get_nets [$net getName]}]
