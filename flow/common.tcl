# Session setup

set_thread_count $::env(THREADS)

# Leave out the kit's Liberty notes: timing groups from output pins, and arcs that differ between corners
suppress_message STA 1212
suppress_message STA 1111

# Macros have one typical view, read into both corners
suppress_message STA 1140

# Read the libraries of both timing corners
proc read_libraries {} {
  define_corners slow fast
  foreach lib [concat $::env(LIB_SLOW) $::env(MACRO_LIBS_SLOW)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(LIB_FAST) $::env(MACRO_LIBS_FAST)] {
    read_liberty -corner fast $lib
  }
}

# Read the technology, cells and macros
proc read_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
  read_libraries
}

# Open the previous stage's database
proc read_stage {} {
  read_db $::env(INPUT)
  read_libraries
}

# Read the SDC of a mode, failing on any name that matches nothing
set strict_commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}

proc read_constraints {mode} {
  foreach command $::strict_commands {
    rename ::$command ::strict_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [::strict_COMMAND {*}$args]
      if {![llength $found] && "-quiet" ni $args} {
        error "COMMAND $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {source $::env(SDC_DIR)/$::env(LEVEL).$mode.sdc} message]
  foreach command $::strict_commands {
    rename ::$command {}
    rename ::strict_$command ::$command
  }
  if {$failed} {
    error "constraints/$::env(LEVEL).$mode.sdc: $message"
  }
}

# Free the scan controls, so that repair buffers their nets and sees shift paths as well
proc free_scan_controls {} {
  unset_case_analysis [get_ports $::env(SCAN_CONTROL_PORTS)]
}

# Estimate wires as the platform does, clock nets on M5
proc set_wire_models {} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Keep synthesis exclusions in force for repair
proc set_repair_cells {} {
  foreach pattern $::env(DONT_USE) {
    set cells [get_lib_cells -quiet */$pattern]
    if {[llength $cells]} {
      set_dont_use $cells
    }
  }
}

# Save the database of this stage
proc write_stage {} {
  write_db $::env(OUTPUT)
  puts "Wrote $::env(OUTPUT)"
}

# Route signals and clocks within the level's layers
proc set_layers {} {
  lassign $::env(ROUTING_LAYERS) bottom top
  set_routing_layers -signal $bottom-$top -clock $bottom-$top
}
