# Routing
source [file dirname [info script]]/settings.tcl
set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports
file mkdir $reports
# Detailed routing peaked at 38 GB with six threads (run F1), so the count stays at six
set_thread_count 6

# Read the slow and the fast corner; the database holds the LEF views
source $platform_dir/liberty_suppressions.tcl
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [concat [corner_libs $corner] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $build_dir/cts.odb
set block [ord::get_db_block]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_dont_use [get_lib_cells $dont_use_cells]

set report $reports/route_summary.txt
file delete $report
proc record {text} {
  global report
  puts "route: $text"
  set file [open $report a]
  puts $file $text
  close $file
}
proc record_timing {stage} {
  foreach corner {SS FF} {
    record [format "%s %s setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $stage $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
  }
}

# Overflow from the last congestion table that the global router printed
proc total_overflow {log} {
  set overflow ""
  foreach line [split $log "\n"] {
    if {[regexp {^\s*Total\s.*\s(\d+)\s*$} $line -> total]} {
      set overflow $total
    }
  }
  if {$overflow eq ""} {
    error "route: no congestion table in the global router's output"
  }
  return $overflow
}

# Routing layers. M1 holds only the cells' own pins, so wires start on M2; the clock
# stays on M4 and above. The M7 reservation is a set of obstructions from the floorplan.
lassign $signal_layers bottom_layer top_layer
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25

# Global route, with a congestion picture if it fails
set ::env(QT_QPA_PLATFORM) offscreen
pin_access
if {[catch {tee -variable route_log [list global_route -congestion_iterations 100 \
    -congestion_report_file $reports/route_congestion.rpt -verbose]} message]} {
  save_image -resolution 0.3 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {{Heat Maps/Routing Congestion} true} $build_dir/route_congestion.png
  error "route: global routing failed: $message"
}
record "global route overflow [total_overflow $route_log]"
estimate_parasitics -global_routing
record_timing "global route"

# Repair slew, capacitance and hold on the global routes. scan_en is freed so that
# the shift paths get hold buffers too.
repair_design
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
tee -variable route_log [list global_route -end_incremental -verbose \
  -congestion_report_file $reports/route_congestion_repaired.rpt]
record "global route overflow after repair [total_overflow $route_log]"
estimate_parasitics -global_routing
record_timing "global route, repaired"

# Repair antennas on the global routes. The kit has no diode cell, so jumpers to a higher
# layer are the only repair.
proc antenna_count {log} {
  if {![regexp {Found (\d+) net violations} $log -> count]} {
    error "route: no antenna count in the checker's output"
  }
  return $count
}
tee -variable antenna_log {check_antennas}
set antenna_nets [antenna_count $antenna_log]
record "antenna net violations on the global routes $antenna_nets"
if {$antenna_nets > 0} {
  repair_antennas -jumper_only -iterations 3
}
write_db $build_dir/global_route.odb

# Detailed route
detailed_route -output_drc $reports/route_drc.rpt -verbose 1
if {![file exists $reports/route_drc.rpt]} {
  error "route: the detailed router wrote no violation report"
}
set drc_file [open $reports/route_drc.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $drc_file]]
close $drc_file
record "detailed route violations $violations"

# Count antenna violations on the routed wires
tee -variable antenna_log [list check_antennas -report_file $reports/route_antennas.txt]
record "antenna net violations [antenna_count $antenna_log]"

# Fill the rows. Plain fillers only, because the decap cells carry M1 shapes that can
# land on wires that are already routed.
set fillers {}
foreach vt $vt_tags {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose
global_connect

write_db $build_dir/route.odb

# Layout picture with the routing
save_image -resolution 0.3 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Blockages/Routing false} $build_dir/route.png

# Timing with extracted parasitics, the same RC at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/route.spef
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/route.spef
}
record_timing "extracted"
tee -file $reports/route_timing.txt {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1}
tee -file $reports/route_timing.txt -append {report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1}
tee -file $reports/route_timing.txt -append {report_clock_skew -setup -digits 1}
tee -file $reports/route_timing.txt -append {report_check_types -max_slew -max_capacitance -max_fanout}
tee -file $reports/route_timing.txt -append {report_design_area}
