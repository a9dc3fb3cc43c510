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
