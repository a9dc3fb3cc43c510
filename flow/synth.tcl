# Synthesis
yosys -import
source [file dirname [info script]]/settings.tcl

set build_dir $::env(BUILD_DIR)
set rtl_dir $::env(RTL_DIR)
file mkdir $build_dir/reports

# Read cells and macros as black boxes
set slow_libs [corner_libs SS]
foreach lib [concat $slow_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Elaborate the RTL without its assertions. Their cells, though removed before mapping, would
# renumber every later cell and so change the mapped netlist.
read_slang -j 4 --keep-hierarchy --ignore-assertions --top sce -G LANES=$lanes {*}[lsort [glob $rtl_dir/*.sv]]

# Drop initial values, which no ASAP7 flop can hold
setattr -unset init
hierarchy -check -top sce
delete {t:$print}

# Keep each unit as a module until mapping, so that units report their own cells
# and equal registers of two lanes are not merged.
set unit_modules [list sce_ingest* sce_lane* sce_builder* sce_packer* sce_mbist* sce_tap*]
setattr -mod -set keep_hierarchy 1 {*}$unit_modules
flatten

# Map arrays to one register per element, since synth's memory passes would widen them to a
# single word and number the flops across elements
memory_collect
memory_map

# Adders stay generic for ABC and mapping waits for the Liberty pass, because the kit's
# full-adder cells and an early generic ABC pass give paths too slow for 1 GHz at SS.
synth -top sce -nofsm -booth -noabc -extra-map +/choices/kogge-stone.v

# Name every flop after its register bit. This must come before any purge, because a purge
# hands a register's net to the output port that it drives and the flop would take the port's name.
yosys rename -wire -move-to-cell {t:$_*DFF*}
opt -purge

# Map flops to the first flavour: DFFHQNx*, DFFASRHQNx1 where the RTL has an asynchronous reset
set flop_lib [lsearch -inline [corner_libs SS] *SEQ_[string map {L LVT R RVT SL SLVT} $primary_vt]_SS*]
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero

# Map logic for the functional clock period (settings: clk_period)
set constraint_file $build_dir/abc.constr
set constraint_channel [open $constraint_file w]
puts $constraint_channel "set_driving_cell $port_buffer_cell"
puts $constraint_channel "set_load 3.898"
close $constraint_channel

set lib_args {}
foreach lib $slow_libs {
  lappend lib_args -liberty $lib
}
abc {*}$lib_args {*}$dont_use_args -constr $constraint_file -D $::clk_period
splitnets
opt_clean -purge

# Tie constants
hilomap -singleton -hicell {*}$tie_high_cell H -locell {*}$tie_low_cell L

# Count cells by unit
set cell_counts [dict create]
set module ""
foreach line [split [tee -q -s result.string stat] "\n"] {
  if {[regexp {^=== (\S+) ===} $line -> module]} {
    continue
  }
  if {$module ne "" && [regexp {^\s+(\d+)\s+cells$} $line -> count]} {
    dict set cell_counts $module $count
    set module ""
  }
}

set report [open $build_dir/reports/synth_cells.txt w]
set other [dict get $cell_counts sce]
set total 0
dict for {module count} $cell_counts {
  if {![regexp {\$sce\.([^.]+)} $module -> prefix]} {
    continue
  }
  puts $report [format "%-12s %8d" $prefix $count]
  incr other -1
  incr total $count
}
incr total $other
puts $report [format "%-12s %8d" other $other]
puts $report [format "%-12s %8d" total $total]
close $report
# Flatten and write the netlist
setattr -mod -unset keep_hierarchy {*}$unit_modules
flatten
opt_clean -purge

# Name the flops of one-bit unit outputs, which rename could only give a suffix while the port existed
yosys cd sce
foreach line [split [tee -q -s result.string select -list {c:*$_*DFF*_}] "\n"] {
  if {![regexp {^sce/(\S+?)(\$_\S+_)$} $line -> register suffix]} {
    continue
  }
  yosys rename -hide w:[string map {[ \\[ ] \\]} $register]
  yosys rename $register$suffix $register
}
yosys cd ..

# Falling-edge flops. ASAP7 has no falling-edge flop with an asynchronous reset, so dfflibmap
# maps one to DFFASRHQNx1 behind an inverter of its clock (one per unit), and one without a
# reset to DFFLQNx1. Each clock port gets one inverter of the flow's own cell, named after
# the port, which may drive flop clock pins alone, so that the tree builds below it.
proc selected {args} {
  set names {}
  foreach line [split [tee -q -s result.string select -list {*}$args] "\n"] {
    if {[regexp {^sce/(.+)$} $line -> name]} {
      lappend names $name
    }
  }
  return $names
}

yosys cd sce
set clock_inverters [selected t:DFF* {%ci1:+[CLK]} {%ci1:+[Y]} t:INV* %i]
if {[llength $clock_inverters]} {
  chtype -set $clock_inverter_cell {*}$clock_inverters
  opt_merge -share_all {*}$clock_inverters
  opt_clean -purge
}
set inverted_flops 0
foreach inverter [selected t:DFF* {%ci1:+[CLK]} {%ci1:+[Y]} t:INV* %i] {
  set port [selected $inverter {%ci1:+[A]} i:* %i]
  if {[llength $port] != 1} {
    error "synth: clock inverter $inverter is not fed from a clock port"
  }
  select -assert-none $inverter {%co1:+[Y]} w:* %i {%co1:-[CLK]} c:* %i
  yosys rename $inverter ${port}_inverter
  set count [llength [selected ${port}_inverter {%co1:+[Y]} w:* %i {%co1:+[CLK]} t:DFF* %i]]
  puts "synth: ${port}_inverter clocks $count flops"
  incr inverted_flops $count
}
set falling_flops [expr {$inverted_flops + [llength [selected t:DFFL*]]}]
yosys cd ..

insbuf -buf {*}$port_buffer_cell A Y
check -assert -mapped
tee -o $build_dir/reports/synth_check.txt check
foreach lib $macro_libs {
  lappend lib_args -liberty $lib
}
tee -o $build_dir/reports/synth_stat.txt stat {*}$lib_args

# Report the share of each flavour
set flavour_counts [dict create L 0 R 0 SL 0]
set channel [open $build_dir/reports/synth_stat.txt]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^\s+(\d+)\s+\S+\s+\S+_ASAP7_75t_(L|R|SL)$} $line -> count vt]} {
    dict incr flavour_counts $vt $count
  }
}
close $channel
set cell_total [tcl::mathop::+ {*}[dict values $flavour_counts]]
set report [open $build_dir/reports/synth_cells.txt a]
dict for {vt count} $flavour_counts {
  puts $report [format "%-12s %8d  %4.1f %%" $vt $count [expr {100.0 * $count / $cell_total}]]
}
puts $report [format "%-12s %8d  (%d behind a clock inverter)" falling $falling_flops $inverted_flops]
close $report

write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
puts [read [open $build_dir/reports/synth_cells.txt]]
