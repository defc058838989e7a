# Session setup

set_thread_count $::env(THREADS)

# Leave out the kit's Liberty notes: timing groups from output pins, and arcs that differ between corners
suppress_message STA 1212
suppress_message STA 1111

# Macros have one typical view, read into both corners
suppress_message STA 1140

# Spare cells are joined to the supplies when they are made, and global_connect skips them as dont_touch
suppress_message ODB 383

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

# Follow a scan net through buffers and inverters to the next scan input or chain output, as {iterm-or-bterm inversions}
proc next_scan_stage {net inversions {depth 0}} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] in $::scan_outputs} {
      return [list $bterm $inversions]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list $iterm $inversions]
    }
  }
  if {$depth > 8} {
    return {}
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB|INV)} [$master getName] -> kind]} {
      continue
    }
    set output [[$iterm getInst] findITerm Y]
    if {[$output getNet] eq "NULL"} {
      continue
    }
    set found [next_scan_stage [$output getNet] [expr {$inversions + ($kind eq "INV")}] [expr {$depth + 1}]]
    if {[llength $found]} {
      return $found
    }
  }
  return {}
}

# Trace a chain from its input port, as {flops inversions output-port}
proc trace_scan_chain {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  set flops {}
  set inversions 0
  while {1} {
    set found [next_scan_stage $net $inversions]
    if {![llength $found]} {
      error "chain from $port ends at net [$net getName] after [llength $flops] flops"
    }
    lassign $found term inversions
    if {[string match *dbBTerm* $term]} {
      return [list $flops $inversions [$term getName]]
    }
    set inst [$term getInst]
    lappend flops [$inst getName]
    if {[llength $flops] > 100000} {
      error "chain from $port does not end"
    }
    # The scan flop's only output is QN, so every stage inverts
    incr inversions
    set net [[$inst findITerm QN] getNet]
  }
}

# Write each chain's length and inversion parity, for the shift simulation
proc write_scan_chains {path} {
  set ::scan_outputs {}
  foreach chain $::env(STITCH_CHAINS) {
    lappend ::scan_outputs [lindex $chain 2]
  }
  set channel [open $path w]
  puts $channel "# chain input output flops inversions parity"
  foreach chain $::env(STITCH_CHAINS) {
    lassign $chain clock input output
    lassign [trace_scan_chain $input] flops inversions end
    if {$end ne $output} {
      error "chain from $input ends at $end, not $output"
    }
    puts $channel [format "%s %s %d %d %s" $input $output [llength $flops] $inversions \
      [expr {$inversions % 2 ? "inverted" : "true"}]]
    puts [format "  chain %s -> %s: %d flops, %d inversions" $input $output [llength $flops] $inversions]
  }
  close $channel
  puts "Wrote $path"
}
