# Placement
source [file dirname [info script]]/settings.tcl
set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports
set_thread_count 4

read_design_views SS
read_db $build_dir/global_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use [get_lib_cells $dont_use_cells]
set dbu [$block getDbUnitsPerMicron]

# Port buffers and electrical repair. Both skip a net held constant by case analysis,
# so scan_en is freed for them: its tree reaches every scan flop and needs buffering too.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
repair_design

# Feed the scan muxes of the falling-edge flops from a buffer of their own beside the
# scan_en port buffer, off the port's net. In shift they sample scan_en at the falling edge,
# half a period after the edge that its input delay counts to, which leaves no time for
# the port buffer's tree. The port net meets buffers only.
set scan_en_port [[$block findBTerm scan_en] getNet]
set port_buffer ""
foreach iterm [$scan_en_port getITerms] {
  if {[$iterm isInputSignal]} {
    set port_buffer [$iterm getInst]
  }
}
if {$port_buffer eq ""} {
  error "place: the scan_en port has no buffer"
}
set scan_en_falling [odb::dbNet_create $block scan_en_falling]
set feed_buffer [odb::dbInst_create $block [$db findMaster $port_buffer_cell] scan_en_falling_buffer]
[$feed_buffer findITerm A] connect $scan_en_port
[$feed_buffer findITerm Y] connect $scan_en_falling
$feed_buffer setLocation {*}[$port_buffer getLocation]
$feed_buffer setPlacementStatus PLACED
set falling_muxes {}
foreach inst [$block getInsts] {
  if {![string match DFFASRHQN* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$clock_driver eq "NULL" || ![string match INV* [[[$clock_driver getInst] getMaster] getName]]} {
    continue
  }
  set mux [$block findInst "[$inst getName]_scan_mux"]
  if {$mux eq "NULL"} {
    error "place: falling-edge flop [$inst getName] has no scan mux"
  }
  lappend falling_muxes $mux
}
set scan_en_falling_low [odb::dbNet_create $block scan_en_falling_low]
set feed_inverter [odb::dbInst_create $block [$db findMaster $scan_inverter_cell] scan_en_falling_inverter]
[$feed_inverter findITerm A] connect $scan_en_falling
[$feed_inverter findITerm Y] connect $scan_en_falling_low
set sum_x 0
set sum_y 0
foreach mux $falling_muxes {
  foreach {pin net} [list B2 $scan_en_falling A2 $scan_en_falling_low] {
    [$mux findITerm $pin] disconnect
    [$mux findITerm $pin] connect $net
  }
  lassign [$mux getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
if {[llength $falling_muxes]} {
  $feed_inverter setLocation [expr {$sum_x / [llength $falling_muxes]}] [expr {$sum_y / [llength $falling_muxes]}]
  $feed_inverter setPlacementStatus PLACED
}
puts "place: [llength $falling_muxes] falling-edge scan muxes fed from scan_en_falling_buffer"
set_case_analysis 0 [get_ports scan_en]

# Repair setup at SS, then legalize
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -max_passes 200
detailed_placement
check_placement -verbose

# Check the supplies
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build_dir/place.odb

# Report timing at SS with the functional constraints
estimate_parasitics -placement
tee -file $reports/place_timing.txt {report_worst_slack -max -digits 1}
tee -file $reports/place_timing.txt -append {report_tns -max -digits 1}
tee -file $reports/place_timing.txt -append {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1}
tee -file $reports/place_timing.txt -append {report_check_types -max_slew -max_capacitance -max_fanout}

# Count flavours
set flavour_counts [dict create L 0 R 0 SL 0]
set cell_count 0
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
    dict incr flavour_counts $vt
    incr cell_count
  }
}
set report [open $reports/place_cells.txt w]
dict for {vt count} $flavour_counts {
  puts $report [format "%-3s %7d  %5.1f %%" $vt $count [expr {100.0 * $count / $cell_count}]]
}
close $report
puts [read [open $reports/place_timing.txt]]

# Layout picture with the placement density, drawn without a display
set ::env(QT_QPA_PLATFORM) offscreen
save_image -resolution 0.3 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Blockages/Routing false} -display_option {{Heat Maps/Placement Density} true} \
  $build_dir/place.png
