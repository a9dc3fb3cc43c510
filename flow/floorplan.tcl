# Floorplan
source [file dirname [info script]]/settings.tcl
set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports
set_thread_count 4

# Read the netlist
read_design_views SS
read_verilog $build_dir/synth.v
link_design sce
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}

# Measure the synthesized cells
set cell_area 0.0
set macro_area 0.0
set flop_count 0
set async_flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match DFF* [$master getName]]} {
    incr flop_count
  }
  if {[string match DFFASRHQN* [$master getName]]} {
    incr async_flop_count
  }
}
puts [format "floorplan: %.0f um2 of cells (%d flops), %.0f um2 of macros" $cell_area $flop_count $macro_area]

# Size the core for the target at the end of the flow. Scan adds the SDFH/DFFHQN
# difference for every flop, a mux for each asynchronous flop and one tie cell for
# 32 scan inputs; repair and the clock tree add their shares of the settings.
set scan_growth [expr {$flop_count * ([master_area SDFHx1_ASAP7_75t_$primary_vt] - [master_area DFFHQNx1_ASAP7_75t_$primary_vt]) \
  + $async_flop_count * [master_area $scan_mux_cell] + $flop_count / 32.0 * [master_area $tie_low_cell]}]
set repair_growth [expr {($placement_growth + $tree_growth) * ($cell_area + $scan_growth)}]
set final_cell_area [expr {$cell_area + $scan_growth + $repair_growth}]

# Choose the outline: core 2:1, its height the whole number of rows nearest to the target
# that also ends on an M4 track (2.16 um), so that macros flush with the north edge have
# their pins on track. One such step is 2.7% of the core area.
# The die margin is twice as wide on the west and east sides, so the die is 2:1 too.
set row_height 0.27
set grid 2.16
set margin_y 2.16
set margin_x 4.32
set tap_area [master_area $tap_cell]
set core_area [expr {($final_cell_area + $macro_area) / $target_utilization}]
for {set pass 0} {$pass < 2} {incr pass} {
  set core_height [expr {$grid * round(sqrt($core_area / $target_aspect) / $grid)}]
  set core_width [expr {$target_aspect * $core_height}]
  set tap_estimate [expr {$core_height / $row_height * ($core_width / 25.0 + 2) * $tap_area}]
  set core_area [expr {($final_cell_area + $tap_estimate + $macro_area) / $target_utilization}]
}
set sized_height [expr {$grid * round(sqrt($core_area / $target_aspect) / $grid)}]
set sized_width [expr {$target_aspect * $sized_height}]

# The outline is pinned to release 1.1's (specification, floorplan), so that the 1.05 GHz grade
# drops into its place: the sizing above only reports where the synthesised area would put it.
lassign $pinned_core core_width core_height
set planned_utilization [expr {($final_cell_area + $tap_estimate + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: sized core %.2f x %.2f um; pinned core %.2f x %.2f um, planned utilization %.1f%%" \
  $sized_width $sized_height $core_width $core_height [expr {100 * $planned_utilization}]]

# Stop above the target unless signoff/pending lists the utilization as an open miss
if {$planned_utilization > $target_utilization + $utilization_tolerance} {
  set message [format "floorplan: planned utilization %.1f%% of the pinned core is over %.0f%%" \
    [expr {100 * $planned_utilization}] [expr {100 * ($target_utilization + $utilization_tolerance)}]]
  set handle [open [file join [file dirname [info script]] .. signoff pending]]
  set listed [regexp -line {^floorplan_utilization\s} [read $handle]]
  close $handle
  if {!$listed} {
    error $message
  }
  puts "$message, listed in signoff/pending as floorplan_utilization"
}
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Macro row along the north edge
set macro_widths 0.0
foreach entry $macro_row {
  set inst [$block findInst [lindex $entry 0]]
  if {$inst eq "NULL"} {
    error "floorplan: macro [lindex $entry 0] is not in the netlist"
  }
  set macro_widths [expr {$macro_widths + [[$inst getMaster] getWidth] / double($dbu)}]
}
set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$macro_count != [llength $macro_row]} {
  error "floorplan: the netlist has $macro_count macros and the row plans [llength $macro_row]"
}

# Pairs sit back to back, two halos apart; the rest of the width goes to the channels
set pair_count [expr {[llength $macro_row] / 2}]
set edge_gap 6.0
set pair_gap [expr {2 * $macro_halo}]
set channel [expr {($core_width - $macro_widths - 2 * $edge_gap - ($pair_count - 1) * $pair_gap) / $pair_count}]
if {$channel < 12.0} {
  error [format "floorplan: channels of %.1f um, below 12 um; the core is too narrow for the macro row" $channel]
}
puts [format "floorplan: core %.3f x %.3f um, channels %.2f um" $core_width $core_height $channel]

# The fakeram pins all lie on the west edge (M4) in R0, so the west macro of each pair
# is mirrored (MY) to face east and the east one stays R0 to face west.
set site_width 0.054
set core_top [expr {$margin_y + $core_height}]
set x [expr {$margin_x + $edge_gap}]
set index 0
foreach entry $macro_row {
  lassign $entry name orientation
  set inst [$block findInst $name]
  set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
  set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
  set snapped_x [expr {$margin_x + $site_width * floor(($x - $margin_x) / $site_width + 1e-6)}]
  place_macro -macro_name $name -location [list $snapped_x [expr {$core_top - $height}]] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst \
    [expr {round($macro_halo * $dbu)}] [expr {round($macro_halo * $dbu)}] \
    [expr {round($macro_halo * $dbu)}] [expr {round($macro_halo * $dbu)}]
  set x [expr {$x + $width + ($index % 2 == 0 ? $channel : $pair_gap)}]
  incr index
}

# Well taps; rows are cut at the macro halos
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Reserve a third of the M7 tracks as vertical stripes: 28 of every 84 tracks,
# placed between the M5 straps so that no grid via lands in a reserved stripe.
set m7 [[$db getTech] findLayer M7]
set m7_pitch 0.064
set m7_offset 0.016
set stripe_period [expr {84 * $m7_pitch}]
set stripe_width [expr {28 * $m7_pitch}]
set m5_pitch $stripe_period
set m5_offset 0.3
set m5_width 0.12
set m5_spacing 0.6
set stripe_start [expr {$margin_x + $m5_offset + 1.5 * $m5_width + $m5_spacing + 0.8}]
set stripe_start [expr {$m7_offset - $m7_pitch / 2 + $m7_pitch * round(($stripe_start - $m7_offset + $m7_pitch / 2) / $m7_pitch)}]
set stripe_start [expr {$stripe_start - $stripe_period * floor($stripe_start / $stripe_period)}]
for {set left $stripe_start} {$left < $die_width} {set left [expr {$left + $stripe_period}]} {
  set right [expr {min($left + $stripe_width, $die_width)}]
  odb::dbObstruction_create $block $m7 [expr {round($left * $dbu)}] 0 [expr {round($right * $dbu)}] [expr {round($die_height * $dbu)}]
}

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bump array at a 50 um pitch, VDD and VSS alternating, centred on the die
set bump_pitch 50.0
set bump_columns [expr {int(floor($die_width / $bump_pitch))}]
set bump_rows [expr {int(floor($die_height / $bump_pitch))}]
set bump_x0 [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]
set bump_y0 [expr {($die_height - ($bump_rows - 1) * $bump_pitch) / 2}]

# Core grid, offsets to strap centres. The M8 straps run in the gaps between M6 strap
# pairs, because pdngen builds no M5 to M8 via stack through an M6 strap.
set m6_pitch 5.4
set m6_width 0.288
set m6_spacing 0.096
set m6_offset 1.0
set m8_width 1.6
set m8_spacing 1.0
set m8_gap [expr {$m6_pitch - 2 * $m6_width - $m6_spacing}]
set m8_offset [expr {$m6_offset + 1.5 * $m6_width + $m6_spacing + ($m8_gap - 2 * $m8_width - $m8_spacing) / 2 + $m8_width / 2}]

# Each bump column has a VDD and a VSS rail on M9 under its 16 um pad, built from straps
# of 1.92 um, since the deck allows M9 up to 2 um wide (M9.W.5) and wants 1 um between wide
# straps. Rail centres lie 5 um either side of the bump column. Three straps a rail are
# asked for, 3 um apart, but pdngen leaves out the middle one without a message, so each
# rail has two straps 6 um apart (run F2).
set m9_width 1.92
set m9_rail_gap 10.0
set m9_strap_step 3.0
set m9_spacing [expr {$m9_rail_gap - $m9_width}]
set m9_offset [expr {$bump_x0 - $margin_x - $m9_rail_gap / 2}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $m6_pitch -offset $m8_offset
foreach side {-1 0 1} {
  add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $bump_pitch \
    -offset [expr {$m9_offset + $side * $m9_strap_step}]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays from M6 up break the V6 and V8 cut spacing of the deck. The M5 to
# M8 stack is at most 8 cuts (0.6 um) tall, since its M6 and M7 pads take the array's
# height and the deck allows M6 at most 0.64 um tall (M6.W.2); at the full 1.6 um of an M8
# strap they broke that rule and V7's enclosure by M7 (sign-off run of F1). An M8 pair in
# every gap between M6 pairs makes up for the shorter stacks.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 8
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids reach the M4 supply pins from the M5 straps above them
define_pdn_grid -name macros -voltage_domains CORE -macro -cells $macro_masters -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}
pdngen

# Pins: streams on the west and east, test and TAP on the south, clk and rst_n in its middle
set tallest 0
foreach entry $macro_row {
  set tallest [expr {max($tallest, [[[$block findInst [lindex $entry 0]] getMaster] getHeight])}]
}
set below_macros [expr {$core_top - $tallest / double($dbu) - $macro_halo}]
set middle [expr {$die_width / 2}]
proc ports_matching {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
      lappend names [$bterm getName]
    }
  }
  return $names
}
set_io_pin_constraint -pin_names [ports_matching s_axis_*] -region [format "left:%.2f-%.2f" $margin_y $below_macros]
set_io_pin_constraint -pin_names [ports_matching m_axis_*] -region [format "right:%.2f-%.2f" $margin_y $below_macros]
set_io_pin_constraint -pin_names {scan_en tck tms tdi tdo trst_n} -region [format "bottom:%.2f-%.2f" [expr {$middle - 30}] [expr {$middle + 30}]]
set_io_pin_constraint -pin_names {clk rst_n} -region [format "bottom:%.2f-%.2f" [expr {$middle - 3}] [expr {$middle + 3}]]

# Chain i starts and ends in the i-th sixteenth of the south edge, so that the chains,
# stitched in placement order, run from the south upward.
set chain_count [llength [ports_matching scan_in*]]
set chain_span [expr {$core_width / $chain_count}]
set m5_track 0.048
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set centre [expr {$margin_x + ($chain + 0.5) * $chain_span}]
  foreach port [list scan_in\[$chain\] scan_out\[$chain\]] offset {-0.96 0.96} {
    set x [expr {0.012 + $m5_track * round(($centre + $offset - 0.012) / $m5_track)}]
    place_pin -pin_name $port -layer M5 -location [list $x 0.1] -pin_size {0.024 0.2}
  }
}
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 0.192

# Write the bump feed points for the sign-off configuration: three points along each of
# the bump's own M9 straps under its 16 um pad
set m9 [[$db getTech] findLayer M9]
set sources [open $reports/power_sources.toml w]
foreach net {VDD VSS} rail {0 1} {
  set points {}
  for {set column 0} {$column < $bump_columns} {incr column} {
    for {set row 0} {$row < $bump_rows} {incr row} {
      if {($column + $row) % 2 != $rail} {
        continue
      }
      set bump_x [expr {$bump_x0 + $column * $bump_pitch}]
      set bump_y [expr {$bump_y0 + $row * $bump_pitch}]
      foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [$box getTechLayer] ne $m9} {
            continue
          }
          set centre [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
          if {abs($centre - $bump_x) < 9.0} {
            foreach offset {-6.0 0.0 6.0} {
              lappend points [format {["M9", %.3f, %.3f]} $centre [expr {$bump_y + $offset}]]
            }
          }
        }
      }
    }
  }
  puts $sources "sources.$net = \[[join $points {, }]\]"
}
close $sources

# Check the supplies
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

write_db $build_dir/floorplan.odb

# Record the outline
set report [open $reports/floorplan.txt w]
puts $report [format "die            %.3f x %.3f um" $die_width $die_height]
puts $report [format "core           %.3f x %.3f um (%.0f um2)" $core_width $core_height [expr {$core_width * $core_height}]]
puts $report [format "cells          %.0f um2 synthesized, %.0f um2 planned after scan and repair" $cell_area $final_cell_area]
puts $report [format "macros         %.0f um2" $macro_area]
puts $report [format "channels       %.2f um" $channel]
puts $report [format "planned util   %.1f %%" [expr {100 * ($final_cell_area + $tap_estimate + $macro_area) / ($core_width * $core_height)}]]
puts $report [format "bumps          %d x %d at %.0f um" $bump_columns $bump_rows $bump_pitch]
close $report
puts [read [open $reports/floorplan.txt]]

# Drop estimate. The cells are spread evenly over the rows, 65 mW is shared by cell area,
# and each macro adds its own figure. The timer's own power is zeroed, because the analysis
# adds it to the figures given here. The database is not written again.
source $platform_dir/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops the analysis; take the extraction rules' figures
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_power_activity -global -density 0
set_power_activity -input -density 0

# Spread the cells over the rows and charge each one its share
set row_length 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_length [expr {$row_length + ([$box xMax] - [$box xMin]) / double($dbu)}]
}
set cell_width 0.0
set widest 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isPlaced]} {
    continue
  }
  lappend cells $inst
  set cell_width [expr {$cell_width + [$master getWidth] / double($dbu)}]
  set widest [expr {max($widest, [$master getWidth] / double($dbu))}]
}
set rows [$block getRows]

# Leave the widest cell's width free at the end of every row, since a cell that does not
# fit moves to the next row and would otherwise push the last cells past the last row
set spread [expr {($row_length - [llength $rows] * $widest) / $cell_width}]
if {$spread < 1.0} {
  error "floorplan: the cells do not fit the rows for the drop estimate (spread $spread)"
}
set row_index 0
set cursor [[[lindex $rows 0] getBBox] xMin]
foreach inst $cells {
  set box [[lindex $rows $row_index] getBBox]
  while {$cursor + [[$inst getMaster] getWidth] > [$box xMax] && $row_index < [llength $rows] - 1} {
    incr row_index
    set box [[lindex $rows $row_index] getBBox]
    set cursor [$box xMin]
  }
  $inst setOrient [[lindex $rows $row_index] getOrient]
  $inst setLocation [expr {int($cursor)}] [$box yMin]
  $inst setPlacementStatus PLACED
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {0.065 * [[$inst getMaster] getWidth] / double($dbu) / $cell_width}]
  set cursor [expr {$cursor + [[$inst getMaster] getWidth] * $spread}]
}

# Charge the macros
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { set_pdnsim_inst_power -inst [$inst getName] -power 0.004 }
    fakeram_256x64  { set_pdnsim_inst_power -inst [$inst getName] -power 0.0025 }
    fakeram7_256x32 { set_pdnsim_inst_power -inst [$inst getName] -power 0.0015 }
  }
}

# Model each bump by source points over its 16 um pad
foreach net {VDD VSS} rail {0 1} {
  set bump_file [open $build_dir/bumps_$net.csv w]
  for {set column 0} {$column < $bump_columns} {incr column} {
    for {set row 0} {$row < $bump_rows} {incr row} {
      if {($column + $row) % 2 == $rail} {
        puts $bump_file [format "%.3f,%.3f,16,%s" [expr {$bump_x0 + $column * $bump_pitch}] [expr {$bump_y0 + $row * $bump_pitch}] [expr {$net eq "VDD" ? 0.63 : 0.0}]]
      }
    }
  }
  close $bump_file
}

set drop_report $reports/floorplan_ir.txt
file delete $drop_report
foreach net {VDD VSS} {
  tee -file $drop_report -append [list analyze_power_grid -net $net -vsrc $build_dir/bumps_$net.csv]
}
set worst 0.0
set drop_file [open $drop_report]
foreach line [split [read $drop_file] "\n"] {
  if {[regexp {Percentage drop\s*:\s*([0-9.]+)} $line -> percent]} {
    set worst [expr {max($worst, $percent)}]
  }
}
close $drop_file
set drop_file [open $drop_report a]
puts $drop_file [format "worst drop %.2f %% (limit 2.4 %% at the workload's power)" $worst]
close $drop_file
puts [format "floorplan: worst static drop %.2f %%" $worst]
