# Global placement
source [file dirname [info script]]/settings.tcl
set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports
set_thread_count 4

read_design_views SS
read_db $build_dir/floorplan.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Read the functional constraints and stop on a name that matches nothing
tee -variable sdc_log {read_sdc constraints/func.sdc}
if {[regexp -line {^.*(not found|matches nothing).*$} $sdc_log unmatched]} {
  error "place: the SDC names an object that is not in the design: $unmatched"
}
source $platform_dir/setRC.tcl
set_dont_use [get_lib_cells $dont_use_cells]

# Swap flops for scan flops. OpenROAD's scan_replace does not serve ASAP7, so each DFFHQN
# (DFFLQN) is rebuilt as the SDFH (SDFL) of the same drive under the same name. Both have
# only QN, so the polarity stays. SE takes scan_en; SI is tied low until the chains are stitched.
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_net [odb::dbNet_create $block scan_tie_low]
set tie [odb::dbInst_create $block [$db findMaster $tie_low_cell] scan_tie_low]
[$tie findITerm L] connect $tie_net

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QN(x[0-9]+)_ASAP7_75t_(\w+)$} $master_name -> edge drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDF${edge}${drive}_ASAP7_75t_$vt]
  set name [$inst getName]
  set connections {}
  foreach pin {D CLK QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $tie_net
  incr swapped
}
puts "place: $swapped flops swapped for scan flops"

# Put a scan mux ahead of D on each asynchronously reset flop, since no ASAP7 scan flop has a reset
set scan_enable_low [odb::dbNet_create $block scan_en_low]
set inverter [odb::dbInst_create $block [$db findMaster $scan_inverter_cell] scan_en_inverter]
[$inverter findITerm A] connect $scan_enable
[$inverter findITerm Y] connect $scan_enable_low
set muxed 0
foreach inst [$block getInsts] {
  if {![string match DFFASRHQN* [[$inst getMaster] getName]]} {
    continue
  }
  set data_pin [$inst findITerm D]
  set data [$data_pin getNet]
  set muxed_data [odb::dbNet_create $block "[$inst getName]_scan_d"]
  set mux [odb::dbInst_create $block [$db findMaster $scan_mux_cell] "[$inst getName]_scan_mux"]
  [$mux findITerm A1] connect $data
  [$mux findITerm A2] connect $scan_enable_low
  [$mux findITerm B1] connect $tie_net
  [$mux findITerm B2] connect $scan_enable
  [$mux findITerm Y] connect $muxed_data
  $data_pin disconnect
  $data_pin connect $muxed_data
  incr muxed
}
puts "place: $muxed asynchronously reset flops given a scan mux"
global_connect

# Stop on an unconstrained endpoint or an unclocked register
tee -variable setup_log {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
if {[regexp {[A-Za-z]} $setup_log]} {
  puts $setup_log
  error "place: check_setup reports problems"
}

# Global placement, timing-driven
global_placement -timing_driven -density $placement_density

# Check the grid, and that every cell has its supply pins on it. Cells are not on rows yet,
# so the grid is checked as at the floorplan.
global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}
set unsupplied 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unsupplied
    }
  }
}
if {$unsupplied > 0} {
  error "global_place: $unsupplied supply pins are not connected"
}

# Scan chains in placement order
set dbu [$block getDbUnitsPerMicron]
source [file dirname [info script]]/scan_stitch.tcl
write_db $build_dir/global_place.odb
