set_thread_count $::env(THREADS)

# LIBRARIES
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}

# A session that writes a timing view loads one corner alone, because with both loaded the
# fast view takes the slow clock-to-output.
set corners {slow fast}
if {[info exists ::env(CORNER)]} {
  set corners $::env(CORNER)
}
define_corners {*}$corners
foreach corner $corners {
  set libraries [expr {$corner eq "slow" ? [list $::env(SLOW_LIB) {*}$::env(MACRO_SLOW_LIBS)] : [list $::env(FAST_LIB) {*}$::env(MACRO_FAST_LIBS)]}]
  foreach lib $libraries {
    read_liberty -corner $corner $lib
  }
}

# DESIGN
if {[info exists ::env(IN_DB)]} {
  read_db $::env(IN_DB)
} else {
  read_verilog $::env(NETLIST)
  link_design $::env(DESIGN_TOP)
}
set block [ord::get_db_block]

# CONSTRAINTS
# A pattern in the constraints that finds nothing stops the run instead of leaving a silent
# hole in the timing, so every query is wrapped while the file is read.
proc read_strict_sdc {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks}
  foreach query $queries {
    rename $query ::strict_sdc_$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::strict_sdc_QUERY {*}$args]
      if {[llength $found] == 0 && "-quiet" ni $args} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::strict_sdc_$query ::$query
  }
  if {$failed} {
    error "constraints: $message"
  }
}

# Stages after the clock tree read the port budgets against the built tree.
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_strict_sdc $::env(FLOW_SDC)

# PARASITICS
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# ROUTING LAYERS
# The tracks exist once the floorplan stage has made them.
if {[info exists ::env(IN_DB)]} {
  set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
}

# HOOKS
# A stage calls on commands of the router's own through a hook of its name, where one exists.
proc run_hook {name} {
  if {[info exists ::env(FLOW_HOOKS)]} {
    set hook [file join $::env(FLOW_HOOKS) $name.tcl]
    if {[file exists $hook]} {
      uplevel #0 [list source $hook]
    }
  }
}

# STAGE OUTPUT
proc save_stage {name} {
  write_db $::env(STAGE_DIR)/$name.odb
  write_def $::env(STAGE_DIR)/$name.def
}
