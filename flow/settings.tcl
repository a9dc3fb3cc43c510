# Flow settings

# clk's functional period in ps: the constraints of func and mbist read it, and so does
# synthesis's delay target. The flow implements the 1.05 GHz grade (952); the 1.0 GHz
# sign-off reads the same constraints at 1000 on the same database.
set ::clk_period [expr {[info exists ::env(CLK_PERIOD_PS)] ? $::env(CLK_PERIOD_PS) : 952}]

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Threshold flavours, the first one gives flops, ties and clock buffers
set vt_tags {L R SL}
set primary_vt [lindex $vt_tags 0]

# Liberty by corner
proc corner_libs {corner} {
  global lib_dir vt_tags
  set files {}
  foreach vt $vt_tags {
    set name [string map {L LVT R RVT SL SLVT} $vt]
    lappend files \
      $lib_dir/asap7sc7p5t_AO_${name}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${name}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${name}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${name}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${name}_${corner}_nldm_220123.lib
  }
  return $files
}

# SRAM macros, typical view only
set macro_masters {fakeram_256x128 fakeram_256x64 fakeram7_256x32}
set macro_libs {}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_libs $lib_dir/$master.lib
  lappend macro_lefs $lef_dir/$master.lef
}

# Physical views
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_tags {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Views for an OpenROAD session at one corner
proc read_design_views {corner} {
  global tech_lef cell_lefs macro_lefs macro_libs platform_dir
  source $platform_dir/liberty_suppressions.tcl
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
  }
  foreach lib [concat [corner_libs $corner] $macro_libs] {
    read_liberty $lib
  }
}

# Cells kept out of mapping and repair
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* ICG* DHL* DLL*}

# Library cells the flow instantiates
set tie_low_cell TIELOx1_ASAP7_75t_$primary_vt
set tie_high_cell TIEHIx1_ASAP7_75t_$primary_vt
set tap_cell TAPCELL_ASAP7_75t_$primary_vt
set scan_mux_cell AO22x1_ASAP7_75t_$primary_vt
set scan_inverter_cell INVx1_ASAP7_75t_$primary_vt
set port_buffer_cell BUFx2_ASAP7_75t_$primary_vt
set clock_inverter_cell INVx2_ASAP7_75t_$primary_vt

# Floorplan targets. Utilization counts cells with taps, and macros, over the core, at the
# end of the flow. Repair in placement added no net cell area here (run P2: 13,280 um2 placed
# against 13,363 planned after scan). Placement repair, the clock tree and hold buffers
# together took the cells from 13,408 um2 planned after scan to 14,247 um2 routed, taps
# aside (run F1), which is 6.3%.
set target_utilization 0.52
set utilization_tolerance 0.01
set placement_growth 0.0
set tree_growth 0.063
set target_aspect 2.0
# Release 1.1's core (die 324.0 x 162.0 um less the margins), pinned for the 1.05 GHz grade
set pinned_core {315.36 157.68}
set signal_layers {M1 M7}
set m7_reserved_share [expr {1.0 / 3.0}]

# Macro row, west to east, each pair facing its shared channel (names as the database keeps them)
set lanes [expr {[info exists ::env(LANES)] ? $::env(LANES) : 2}]
set macro_row {}
lappend macro_row {u_ingest.u_sample_0.u_macro MY} {u_ingest.u_sample_1.u_macro R0}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend macro_row [list "g_lane\\\[$lane\\\].u_lane.u_hash_table.u_macro" MY]
  lappend macro_row [list "g_lane\\\[$lane\\\].u_lane.u_first_table.u_macro" R0]
}
lappend macro_row {u_builder.u_pair_table.u_macro MY} {u_builder.u_heap.u_macro R0}
lappend macro_row {u_builder.u_symbol_store.u_macro MY} {u_builder.u_single_count.u_macro R0}
set macro_halo 2.0

# Global placement target density. At 0.60 the placer left the south band empty, and
# scan port hops reached 43 um (run P7), against 36 um at 0.50 (run P8).
set placement_density [expr {[info exists ::env(PLACE_DENSITY)] ? $::env(PLACE_DENSITY) : 0.50}]

# Port sides
set port_sides {
  {s_axis_* left}
  {m_axis_* right}
  {scan_*   bottom}
  {tck      bottom}
  {tms      bottom}
  {tdi      bottom}
  {tdo      bottom}
  {trst_n   bottom}
  {clk      bottom}
  {rst_n    bottom}
}
