# Synthesis

yosys -import

set top $::env(LEVEL)
set reports $::env(REPORT_DIR)

# Read kit cells and macros as black boxes
foreach lib [concat $::env(LIB_SLOW) $::env(SYNTH_MEMORY_LIBS)] {
  read_liberty -lib -overwrite $lib
}

# Read the RTL, hardened partitions as black boxes
set slang_args [list --top $top --keep-hierarchy --ignore-assertions -j $::env(THREADS)]
foreach module $::env(SYNTH_BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $top
flatten

# Note where the synchronizers sit, before their module names are gone
set plain {}
foreach cell [split [string trim [tee -q -s result.string select -list t:\$scopeinfo]] "\n"] {
  set path [string range $cell [string length $top/] end]
  set module [lindex [split [rtlil::get_attr -string $top $path module] \$] 0]
  if {[dict exists $::env(SCAN_PLAIN_STAGES) $module]} {
    foreach stage [dict get $::env(SCAN_PLAIN_STAGES) $module] {
      lappend plain $path.${stage}_reg
    }
  }
}
set channel [open $::env(PLAIN_FLOPS) w]
puts $channel [join [lsort $plain] "\n"]
close $channel
puts "Synchronizer stages kept out of scan: [llength $plain]"

# Generic synthesis, with fast carry chains
synth -top $top -noabc {*}$::env(SYNTH_ARGS)
opt -purge

# Drop the parameters that black boxes carry over from their genvars, which no view of a partition has
foreach module $::env(SYNTH_BLACKBOXES) {
  set dump [tee -q -s result.string dump $top/t:$module]
  foreach {line name} [regexp -all -inline -line {^\s+parameter \\(\S+)} $dump] {
    setparam -unset $name $top/t:$module
  }
}

# Name each flop after its register, so that equivalence can pair them
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# Map flops to the primary flavour
set dont_use {}
foreach pattern $::env(DONT_USE) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $::env(SYNTH_FLOP_LIB) {*}$dont_use
opt
setundef -zero

# Map logic for delay in LVT, and SLVT where it needs the speed
set constraints $::env(BUILD_DIR)/abc.constr
set channel [open $constraints w]
puts $channel "set_driving_cell $::env(SYNTH_ABC_DRIVER)"
puts $channel "set_load $::env(SYNTH_ABC_LOAD)"
close $channel
set liberty {}
foreach lib $::env(SYNTH_MAP_LIBS) {
  lappend liberty -liberty $lib
}
abc -D $::env(SYNTH_DELAY_PS) -constr $constraints {*}$liberty {*}$dont_use
splitnets
opt_clean -purge

# Tie constants and buffer feed-throughs
hilomap -singleton -hicell {*}$::env(SYNTH_TIEHI) -locell {*}$::env(SYNTH_TIELO)
insbuf -buf {*}$::env(SYNTH_BUFFER)
check -assert -mapped

# Report cells
set liberty {}
foreach lib [concat $::env(LIB_SLOW) $::env(SYNTH_MEMORY_LIBS)] {
  lappend liberty -liberty $lib
}
tee -q -o $reports/synth_stat.txt stat {*}$liberty

proc count {args} {
  set listed [string trim [tee -q -s result.string select -list {*}$args]]
  return [expr {$listed eq "" ? 0 : [llength [split $listed "\n"]]}]
}
set cells [count $top/t:*_ASAP7_75t_*]
set drivers [count $top/t:BUF*_ASAP7_75t_* $top/t:HB*_ASAP7_75t_* $top/t:TIE*_ASAP7_75t_*]
set logic [expr {$cells - $drivers}]
set slvt [count $top/t:*_ASAP7_75t_SL]
set flops [count $top/t:DFF*_ASAP7_75t_* $top/t:SDF*_ASAP7_75t_*]
set limit [expr {int($::env(SYNTH_PLANNED_CELLS) * 1.5)}]
set share [expr {100.0 * $slvt / max($cells, 1)}]
set summary [format "cells %d\nlogic_cells %d\nlogic_cell_limit %d\nflops %d\nslvt_cells %d\nslvt_pct %.1f\n" \
  $cells $logic $limit $flops $slvt $share]
set channel [open $reports/synth_cells.txt w]
puts -nonewline $channel $summary
close $channel
puts $summary

if {$logic > $limit} {
  puts "Error: $logic logic cells, above 1.5 times the $::env(SYNTH_PLANNED_CELLS) planned"
  exit 1
}
if {$share > $::env(SYNTH_SLVT_PCT)} {
  puts "Error: SLVT is $share% of cells, above $::env(SYNTH_SLVT_PCT)%"
  exit 1
}

# Write the netlist
write_verilog -noexpr -noattr -nohex -nodec $::env(OUTPUT)
