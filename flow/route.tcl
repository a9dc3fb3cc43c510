# Routing
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/route_procs.tcl
set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports
file mkdir $reports
# Detailed routing peaked at 38 GB with six threads (run F1), so the count stays at six
set_thread_count 6

open_stage_database $build_dir/cts.odb
set block [ord::get_db_block]

set report $reports/route_summary.txt
file delete $report
set_record_file $report "route"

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
read_constraints_on_parasitics
record_timing "global route"

# Repair slew, capacitance, setup and hold on the global routes. Run F1 repaired only hold
# here and missed setup by 59.2 ps after extraction. Buffer removal is skipped, as it
# crashed in the ECO stage. scan_en is freed so that its tree gets slew repair and the
# shift paths get hold buffers too.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 15 -cap_margin 15
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 10 -skip_buffer_removal
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10

# Repair what the setup and hold repairs broke, before the wires are drawn, and time the
# result again. In run R6 a setup clone left a heap read bit at 33 loads, and the ECO's
# fanout buffer on it cost its paths 40 ps after extraction. The fanout repair puts in
# small buffers (a BUFx2 on 32 loads in R9's first try, -100.9 ps), so setup is repaired
# after it, without clones, which would break the fanout limit again.
repair_design -slew_margin 15 -cap_margin 15
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin 10 -skip_buffer_removal -skip_gate_cloning
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 10
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
tee -variable route_log [list global_route -end_incremental -verbose \
  -congestion_report_file $reports/route_congestion_repaired.rpt]
record "global route overflow after repair [total_overflow $route_log]"
estimate_parasitics -global_routing
read_constraints_on_parasitics
record_timing "global route, repaired"

# Repair antennas on the global routes. The kit has no diode cell, so jumpers to a higher
# layer are the only repair.
tee -variable antenna_log {check_antennas}
set antenna_nets [antenna_count $antenna_log]
record "antenna net violations on the global routes $antenna_nets"
if {$antenna_nets > 0} {
  repair_antennas -jumper_only -iterations 3
}
write_db $build_dir/global_route.odb

# Detailed route, with the antenna violations on the routed wires counted
detailed_route_and_fill route

write_db $build_dir/route.odb

# Layout picture with the routing
save_image -resolution 0.3 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Blockages/Routing false} $build_dir/route.png

# Timing with extracted parasitics
extract_and_report "routed" $build_dir/route.spef $reports/route_timing.txt
