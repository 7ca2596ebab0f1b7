set_thread_count $::env(THREADS)
set views $::env(VIEW_DIR)
set top $::env(DESIGN_TOP)
set corner $::env(CORNER)
set library ${top}_$corner
set cell_lib [dict get [list slow $::env(SLOW_LIB) fast $::env(FAST_LIB)] $corner]
set abstract $views/$top.lef
set timing_view $views/$library.lib
set netlist $views/$top.v
set sdc $views/func_$corner.sdc
set chip_top tests/cases/chip_top.v

# VIEWS
foreach file [list $::env(TECH_LEF) $::env(CELL_LEF) $cell_lib $abstract $timing_view $netlist $sdc $chip_top] {
  if {![file readable $file]} {
    error "chip read-back: cannot read $file"
  }
}
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $abstract
read_liberty $cell_lib
read_liberty $timing_view
read_verilog $chip_top
link_design chip_top
set report [open $::env(REPORT_DIR)/chip_readback_$corner.rpt w]
puts $report "views $views, $corner corner"

# ABSTRACT PINS
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL" || [$master getType] ne "BLOCK"} {
  error "chip read-back: the abstract holds no block $top"
}
set lef_pins {}
set supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getName]
  } else {
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
}

# NETLIST PORTS
# The port declarations stand ahead of the first wire, so the netlist is read only that far.
set netlist_pins {}
set text [open $netlist]
while {[gets $text line] >= 0 && ![regexp {^\s*wire\s} $line]} {
  if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+);} $line -> direction msb lsb name]} {
    if {$msb eq ""} {
      dict set netlist_pins $name $direction
    } else {
      for {set bit $lsb} {$bit <= $msb} {incr bit} {
        dict set netlist_pins "$name\[$bit\]" $direction
      }
    }
  }
}
close $text

# PIN MATCH
# Every signal pin of the abstract must be a pin of the timing view and a port of the netlist
# and of the chip top, with one direction in all three views.
set mismatches {}
dict for {name direction} $lef_pins {
  set lib_pin [get_lib_pins -quiet "$library/$top/$name"]
  if {[llength $lib_pin] != 1} {
    lappend mismatches "$name has no pin in $library"
  } elseif {[get_property $lib_pin direction] ne $direction} {
    lappend mismatches "$name is $direction in the abstract and [get_property $lib_pin direction] in $library"
  }
  if {![dict exists $netlist_pins $name]} {
    lappend mismatches "$name is no port of the netlist"
  } elseif {[dict get $netlist_pins $name] ne $direction} {
    lappend mismatches "$name is $direction in the abstract and [dict get $netlist_pins $name] in the netlist"
  }
  if {[llength [get_ports -quiet $name]] != 1} {
    lappend mismatches "$name is no port of the chip top"
  }
}
foreach lib_pin [get_lib_pins "$library/$top/*"] {
  set name [get_property $lib_pin name]
  set bus_bits [dict filter $lef_pins key "$name\\\[*"]
  if {![dict exists $lef_pins $name] && [dict size $bus_bits] == 0} {
    lappend mismatches "$name of $library has no pin in the abstract"
  }
}
dict for {name direction} $netlist_pins {
  if {![dict exists $lef_pins $name]} {
    lappend mismatches "$name of the netlist has no pin in the abstract"
  }
}
foreach supply {VDD VSS} {
  if {$supply ni $supplies} {
    lappend mismatches "the abstract has no $supply pin"
  }
}
if {[llength $mismatches] > 0} {
  error "chip read-back: [llength $mismatches] pin mismatches: [lrange $mismatches 0 4]"
}
set inputs [llength [dict keys [dict filter $lef_pins value input]]]
set outputs [llength [dict keys [dict filter $lef_pins value output]]]
puts $report "pins: [dict size $lef_pins] signal pins ($inputs in, $outputs out) match in the abstract, $library and the netlist, supply pins [lsort $supplies]"

# CHIP CONSTRAINTS
# OpenSTA cannot set a leaf instance as the current design, so the chip top's ports stand
# for the block's pins and the file is read unchanged. Every pattern of every query must
# find something, so each query is wrapped while the file is read. A query whose list holds
# one good pattern still finds objects and would hide a stale name beside it.
set queries {get_ports get_pins get_cells get_nets get_clocks}
foreach query $queries {
  rename $query ::strict_$query
  proc ::$query {args} [string map [list QUERY $query] {
    set found [::strict_QUERY {*}$args]
    if {"-quiet" ni $args && "-of_objects" ni $args} {
      foreach pattern [lindex $args end] {
        if {[llength [::strict_QUERY {*}[lrange $args 0 end-1] -quiet $pattern]] == 0} {
          error "QUERY $pattern matches nothing"
        }
      }
    }
    if {[llength $found] == 0 && "-quiet" ni $args} {
      error "QUERY $args matches nothing"
    }
    return $found
  }]
}
set failed [catch {read_sdc $sdc} message]
foreach query $queries {
  rename ::$query {}
  rename ::strict_$query ::$query
}
if {$failed} {
  error "chip read-back: [file tail $sdc]: $message"
}
if {![check_setup -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock -loops]} {
  error "chip read-back: [file tail $sdc] leaves ports or endpoints without constraints"
}
puts $report "constraints: [file tail $sdc], no query unmatched, every port and endpoint constrained"

# The chip times the block against its built tree. With ideal clocks the block's own tree
# counts as part of the ideal network, and the budgets, which already hold its insertion
# delay, would count it twice.
set_propagated_clock [all_clocks]

# CLOCKS
foreach clock [all_clocks] {
  set name [get_property $clock name]
  set sources [get_property $clock sources]
  set clock_pins {}
  foreach source $sources {
    foreach pin [get_pins -quiet -of_objects [get_nets [get_full_name $source]] -filter "direction == input"] {
      if {[get_property [get_lib_pins "$library/$top/[get_property $pin lib_pin_name]"] is_clock]} {
        lappend clock_pins [get_full_name $pin]
      }
    }
  }
  if {[llength $clock_pins] == 0} {
    error "chip read-back: clock $name reaches no clock pin of $top"
  }
  puts $report [format "clock %s: %.3f ns, clock pin %s" $name [get_property $clock period] $clock_pins]
}

# PORT SLACK
# Setup and hold slack at this corner, worst of each group of ports.
proc worst_slack {ports delay} {
  set worst ""
  foreach path [find_timing_paths -path_delay $delay -through [get_ports $ports]] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
set core_scan_in {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}
set core_scan_out {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}
set misses 0
puts $report [format "%-44s %9s %9s" "port slack (ns)" setup hold]
foreach {label ports} [list \
    {adc_data[0]} {adc_data[0]} \
    {agc_gain[0]} {agc_gain[0]} \
    {bb_i[0]} {bb_i[0]} \
    {vid_data[0]} {vid_data[0]} \
    {host_addr[0]} {host_addr[0]} \
    {host_rdata[0]} {host_rdata[0]} \
    {host_ack} {host_ack} \
    {adc_data, adc_valid} {adc_data[*] adc_valid} \
    {agc_gain} {agc_gain[*]} \
    {bb_*, vid_*} {bb_i[*] bb_q[*] bb_valid vid_data[*] vid_valid vid_hs vid_vs} \
    {host_req, host_we, host_addr, host_wdata} {host_req host_we host_addr[*] host_wdata[*]} \
    {host_ack, host_rdata, host_irq} {host_ack host_rdata[*] host_irq} \
    {scan_in[6:0]} $core_scan_in \
    {scan_out[6:0]} $core_scan_out \
    {scan_in[7]} {scan_in[7]} \
    {scan_out[7]} {scan_out[7]} \
    {rst_core_n, rst_host_n} {rst_core_n rst_host_n}] {
  set row {}
  foreach delay {max min} {
    set slack [worst_slack $ports $delay]
    if {$slack eq ""} {
      lappend row -
    } else {
      lappend row [format %.3f $slack]
      if {$slack < 0} {
        incr misses
      }
    }
  }
  puts $report [format "  %-42s %9s %9s" $label {*}$row]
}
close $report
if {$misses > 0} {
  error "chip read-back: $misses port slacks below zero at the $corner corner"
}
