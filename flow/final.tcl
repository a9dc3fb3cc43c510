# Final views
source [file dirname [info script]]/settings.tcl
set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports
file mkdir $reports
set_thread_count 8

# Read the slow and the fast corner; the database holds the LEF views
source $platform_dir/liberty_suppressions.tcl
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [concat [corner_libs $corner] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $build_dir/eco.odb
set block [ord::get_db_block]

# Connect the supplies of every cell, fill included
global_connect

# Timing for the swaps below on the ECO's own extraction of the same wires. The database
# and the DEF are written before this stage's extraction, which rewrites every wire into
# another encoding that flow/gds.py does not read correctly (run R4: LVS and DRC failed).
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/eco.spef
}
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# Setup repair by threshold swaps alone, on the paths that the ECO's rerouting left short
# of the target (run R3: the ECO ended at -18.3 ps at SS, where routing had +8.9 ps)
source [file dirname [info script]]/vt_swap.tcl
set vt_target_ps 15
lassign [vt_swap_setup $vt_target_ps 8] passes to_l to_sl wns_before wns_after
set vt_line [format "threshold swaps: %d pass(es), %d cells R to L, %d cells L to SL; SS setup WNS %.1f ps before, %.1f ps after (target %.1f ps)" \
  $passes $to_l $to_sl $wns_before $wns_after $vt_target_ps]
puts "final: $vt_line"
# Internal power of SL cells with setup slack to spare (vt_swap.tcl), keeping the SS setup WNS
lassign [vt_recover_power 50 [sta::worst_slack -scene SS -max]] recovered swapped_back wns_before wns_after
set recover_line [format "power swaps: %d cells SL to L with more than 50 ps of setup slack, %d swapped back; SS setup WNS %.1f ps before, %.1f ps after" \
  $recovered $swapped_back $wns_before $wns_after]
puts "final: $recover_line"

write_db $build_dir/final.odb
write_def $build_dir/final.def

# Netlists: without the cells that have no function for simulation, and with supplies and every cell
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {![$master isBlock] && [get_lib_cells -quiet */[$master getName]] eq ""} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $build_dir/final.v
write_verilog -include_pwr_gnd $build_dir/final_pg.v
puts "final: netlists written without [llength $physical_only] physical-only masters and with supplies"

# Extract parasitics; ASAP7 has one RC set, so one SPEF serves both corners.
# A threshold swap changes no wire, so this extraction matches the ECO's.
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/final.spef
}

# Timing at both corners with the built tree
set report $reports/final_timing.txt
file delete $report
set file [open $report w]
puts $file $vt_line
puts $file $recover_line
close $file
foreach corner {SS FF} {
  set line [format "%s setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
    [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
    [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
  puts "final: $line"
  set file [open $report a]
  puts $file $line
  close $file
}
tee -file $report -append {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1}
tee -file $report -append {report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1}
tee -file $report -append {report_clock_skew -setup -digits 1}
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout}
tee -file $report -append {report_cell_usage}
