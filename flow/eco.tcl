# Timing ECO on the routed database, first session: setup and hold repair against the
# extracted parasitics of the routing stage, legalization of the changed cells only, and
# incremental global routing of the nets whose pins changed or moved. Detailed routing
# runs in a session of its own (flow/eco_route.tcl, driven by flow/eco.sh).
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/route_procs.tcl
set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports
file mkdir $reports
# Detailed routing holds the whole routed design in each thread's view; six threads as in routing
set_thread_count 6

open_stage_database $build_dir/route.odb
set block [ord::get_db_block]
foreach corner {SS FF} {
  read_spef -corner $corner $build_dir/route.spef
}
read_constraints_on_parasitics

set report $reports/eco_summary.txt
file delete $report
set_record_file $report "eco"
record_timing "routed, extracted"

# Margins over the flow's own extraction, which sign-off's may not match exactly
set setup_margin 20
set hold_margin 15

# What each net connects to, with the place, orientation and footprint of every cell on it.
# The kit's threshold flavours of a cell differ only in the implant layer, so a swap between
# them keeps the pins and their wires.
proc footprint {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} [$master getName] {} name
  return $name
}
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [footprint [$inst getMaster]] \
      [$inst getOrient] {*}[$inst getLocation]]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [list port [$bterm getName]]
  }
  return [lsort $pins]
}
proc signatures {block} {
  set result [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    dict set result [$net getName] [net_signature $net]
  }
  return $result
}
proc cell_footprints {block} {
  set result [dict create]
  foreach inst [$block getInsts] {
    dict set result [$inst getName] [footprint [$inst getMaster]]
  }
  return $result
}

remove_fillers
set nets_before [signatures $block]
set cells_before [cell_footprints $block]

# From here the global router marks every net that the edits touch
global_route -start_incremental

# Every input port's net meets buffers only, as the sign-off's electrical check holds. The
# loads of any other cell on it move to a buffer of their own beside the port's buffer; the
# clock ports' nets are the trees' and stay as they are.
set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [$clock sources] {
    lappend clock_ports [get_full_name $pin]
  }
}
set port_feeds 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $port in $clock_ports || $net eq "NULL"} {
    continue
  }
  set buffer_loads {}
  set other_loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      lappend buffer_loads $iterm
    } else {
      lappend other_loads $iterm
    }
  }
  if {![llength $other_loads]} {
    continue
  }
  if {![llength $buffer_loads]} {
    error "eco: port $port has no buffer to stand beside"
  }
  set feed_net [odb::dbNet_create $block ${port}_feed]
  set feed [odb::dbInst_create $block [[ord::get_db] findMaster $port_buffer_cell] ${port}_feed_buffer]
  [$feed findITerm A] connect $net
  [$feed findITerm Y] connect $feed_net
  $feed setLocation {*}[[[lindex $buffer_loads 0] getInst] getLocation]
  $feed setPlacementStatus PLACED
  foreach iterm $other_loads {
    $iterm disconnect
    $iterm connect $feed_net
  }
  puts [format "eco: %d loads of port %s moved to %s" [llength $other_loads] $port [$feed getName]]
  incr port_feeds
}
record "input ports whose other loads moved to a buffer of their own $port_feeds"

# Registers that launch a path to an output port with less setup slack than the margin take
# their clock from the input net of their leaf buffer, one tree level earlier, as long as
# that net's arrival stays within half the port window (5% of the period) of the register
# that the constraints count the port budgets from. The paths from the synchronised MBIST
# select through the output gating to m_axis_* run 390 ps of logic at SS, on cells that the
# repair cannot size up further. The hold repair below mends the paths that this shortens.
proc output_launch_skew {margin_ps window_ps} {
  # The same choice as the constraints' port budgets, on the present parasitics
  set reference [dict get [at_mean_arrival clk] -reference_pin]
  set reference_arrival [get_property $reference arrival_max_rise]
  # Read every path first: an edit of the netlist frees the path ends
  set candidates [dict create]
  foreach path_end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000 \
      -endpoint_path_count 1 -slack_max $margin_ps] {
    set cell [get_cells -of_objects [get_property $path_end startpoint]]
    set cell_name [get_full_name $cell]
    if {![dict exists $candidates $cell_name]} {
      dict set candidates $cell_name [list $cell [get_property $path_end slack] \
        [get_full_name [get_property $path_end endpoint]]]
    }
  }
  set moved 0
  dict for {cell_name entry} $candidates {
    lassign $entry cell slack endpoint
    set inst [sta::sta_to_db_inst $cell]
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      continue
    }
    set leaf_net [$clock_pin getNet]
    set driver [$leaf_net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      puts "output_launch_skew: $cell_name kept, its clock net has no buffer driver"
      continue
    }
    set feed_net [[[$driver getInst] findITerm A] getNet]
    set feed_arrival [get_property [get_pins [[$driver getInst] getName]/A] arrival_max_rise]
    set before [get_property [get_pins -of_objects $cell -filter "lib_pin_name == CLK"] arrival_max_rise]
    if {$feed_arrival < $reference_arrival - $window_ps / 2} {
      puts [format "output_launch_skew: %s kept, its leaf buffer's input at %.1f ps against the reference's %.1f ps" \
        $cell_name $feed_arrival $reference_arrival]
      continue
    }
    $clock_pin disconnect
    $clock_pin connect $feed_net
    incr moved
    puts [format "output_launch_skew: %s (%.1f ps to %s) clocked from %s instead of %s: %.1f ps, its feed %.1f ps, the reference %.1f ps" \
      $cell_name $slack $endpoint [$feed_net getName] [$leaf_net getName] $before $feed_arrival $reference_arrival]
  }
  return $moved
}
record "output launch registers clocked one tree level earlier [output_launch_skew $setup_margin [expr {0.05 * $::clk_period}]]"

# Move each lockup latch that the tree builder left on a trunk net down to the nearest
# leaf net below that trunk. On a trunk 115 um long, three lockup clock pins saw 215 ps
# of slew at TT in run F1's sign-off, against 60 ps.
proc leaf_nets_below {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set current [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set buffered 0
    foreach iterm [$current getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
          set buffered 1
        }
      }
    }
    if {!$buffered} {
      lappend leaves $current
    }
  }
  return $leaves
}
set moved_lockups 0
foreach inst [$block getInsts] {
  if {![string match scan_lockup_* [$inst getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set trunk [$clock_pin getNet]
  set leaves [leaf_nets_below $trunk]
  if {[llength $leaves] == 1 && [lindex $leaves 0] eq $trunk} {
    continue
  }
  lassign [$inst getLocation] x y
  set nearest ""
  foreach leaf $leaves {
    if {$leaf eq $trunk} {
      continue
    }
    lassign [[[$leaf getFirstOutput] getInst] getLocation] leaf_x leaf_y
    set span [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$nearest eq "" || $span < $nearest_span} {
      set nearest $leaf
      set nearest_span $span
    }
  }
  $clock_pin disconnect
  $clock_pin connect $nearest
  puts [format "eco: %s clocked from %s instead of %s" [$inst getName] [$nearest getName] [$trunk getName]]
  incr moved_lockups
}
record "lockup latches moved from trunk to leaf clock nets $moved_lockups"

# Repair. scan_en is freed for slew and hold, so that its tree and the shift paths are
# repaired too. Sign-off found slews up to 0.371 ns at SS on the scan_en tree and up to
# 0.347 ns at FF on placement buffers, against 0.32 (run F1), hence the slew margin.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 15 -cap_margin 15
set_case_analysis 0 [get_ports scan_en]
# Buffer removal is skipped: with extracted parasitics it crashed in
# Resizer::stitchTrees (signal 11, run F1 ECO), the other moves ran
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -skip_buffer_removal
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]

# Legalize only the new and the resized cells: the others, threshold swaps included, are
# locked meanwhile
set changed_cells 0
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [footprint [$inst getMaster]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  } else {
    incr changed_cells
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
record "cells added or resized to another footprint $changed_cells"

# Take the wires off every net whose pins changed or moved, and route those again
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_signature $net]} {
    continue
  }
  unroute $net
  incr rerouted
}
record "nets rerouted $rerouted"
tee -variable route_log [list global_route -end_incremental -verbose \
  -congestion_report_file $reports/eco_congestion.rpt]
record "global route overflow after the ECO [total_overflow $route_log]"

write_db $build_dir/eco_grt.odb
