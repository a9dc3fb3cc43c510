# Clock tree
source [file dirname [info script]]/settings.tcl
set build_dir $::env(BUILD_DIR)
set reports $build_dir/reports
file mkdir $reports
set_thread_count 4

# Read the slow and the fast corner; the database holds the LEF views
source $platform_dir/liberty_suppressions.tcl
define_corners SS FF
foreach corner {SS FF} {
  foreach lib [concat [corner_libs $corner] $macro_libs] {
    read_liberty -corner $corner $lib
  }
}
read_db $build_dir/place.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
set_dont_use [get_lib_cells $dont_use_cells]

# The platform's clock wire estimate of 51 ohm/um is far above M5, where the trunks run
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Take the SRAM gates' clock pins off their nets. Each macro hangs on a gate of its own,
# and the tree builder would otherwise cluster the gates with the registers of their branch
# and leave each macro a cell later than them, or with the unit gates on the root.
set macro_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [expr {$pin eq "NULL" ? "NULL" : [$pin getNet]}]
  set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    error "cts: macro [$inst getName] has no clock gate on its clock pin"
  }
  set gate [$driver getInst]
  set gate_clock [$gate findITerm CLK]
  lappend macro_gates [list $pin $gate $gate_clock [$gate_clock getNet]]
  $gate_clock disconnect
}
puts "cts: [llength $macro_gates] macro clock gates set aside"

# Build the trees for clk and tck. The tree builder's macro avoidance is off, because it
# took each back-to-back macro pair as one rectangle, the open pocket under the shorter
# macro included, and moved the buffers for the flops there to the far side of the pair.
# Detailed placement legalizes any buffer that lands on a macro.
set tree_buffer BUFx12_ASAP7_75t_$primary_vt
clock_tree_synthesis -buf_list $tree_buffer -root_buf $tree_buffer \
  -sink_clustering_enable -balance_levels -repair_clock_nets -no_obstruction_aware
report_cts -out_file $reports/cts_tree.txt

# Put each SRAM gate just outside the halo, on the side that the macro's pins face
set buffer_master [[ord::get_db] findMaster $tree_buffer]
set offset [expr {round(($macro_halo + 1.0) * $dbu)}]
proc place_beside_macro {cell pin} {
  global offset
  set macro [$pin getInst]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set macro_box [$macro getBBox]
  if {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {[$macro_box xMax] + $offset}]
  } else {
    set x [expr {[$macro_box xMin] - $offset - [[$cell getMaster] getWidth]}]
  }
  $cell setLocation $x $pin_y
  $cell setPlacementStatus PLACED
}

# Give each gate a tree buffer beside the macro to drive its clock pin: an ICGx1 took 200 ps
# and a 290 ps slew into the pin, and the gates are kept out of sizing
set index 0
foreach entry $macro_gates {
  lassign $entry pin gate gate_clock root
  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_[incr index]]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  set gated [$pin getNet]
  $pin disconnect
  [$buffer findITerm A] connect $gated
  [$buffer findITerm Y] connect $net
  $pin connect $net
  place_beside_macro $buffer $pin
  place_beside_macro $gate $pin
}

# Read the constraints again so that port budgets count from the built tree
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement

# The clock pins of the cells whose name matches a pattern that clk reaches, each with its
# late arrival
proc clk_sink_arrivals {cell_pattern} {
  set sinks {}
  foreach pin [get_pins -hierarchical */CLK] {
    if {![regexp $cell_pattern [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set clocks [get_property $pin clocks]
    set arrival [get_property $pin arrival_max_rise]
    if {[llength $clocks] == 0 || [get_name [lindex $clocks 0]] ne "clk" || ![string is double -strict $arrival]} {
      continue
    }
    lappend sinks $pin $arrival
  }
  return $sinks
}

# Mean late arrival of clk at the register clock pins
proc register_arrival {} {
  set total 0.0
  set count 0
  foreach {pin arrival} [clk_sink_arrivals {^(SDF|DFF)}] {
    set total [expr {$total + $arrival}]
    incr count
  }
  if {$count == 0} {
    error "cts: no clk register has an arrival"
  }
  return [expr {$total / $count}]
}

# Each SRAM gate stands beside its macro (placed above) and takes its clock over a chain of
# its own (design review, R2-1): a feed buffer beside the driver of its tap net, repeaters on
# the way, the last of them close to the gate, and delay buffers beside the gate. In R12 the gates'
# clock pins, at the end of one long wire from a feed buffer beside the trunk, read 103 to
# 165 ps of slew at TT. The tap is a net of the macro's own branch: for a gate of a unit
# branch a net of its unit's tree, from the unit gate's output down to the nets above the
# leaves, so that the macro stays behind its unit's gate; for the heap's and the symbol
# store's gates a net of the ungated tree above the unit gates. The trunk carries only the
# feed buffer's input, no wire to the macro row (R10's ingest registers came 58 ps later when
# a gate's wire hung on it). Of the candidate nets the chain taps the one whose estimated
# arrival at the macro comes nearest to the registers' mean without passing it: the driver's
# arrival, stage_delay ps a repeater stage and gate_delay ps for the gate and the macro's
# clock buffer. Tapping at the unit gate's output alone put the sample memories, 200 um from
# ingest's gate, 95 ps after the registers' mean at this stage.
set repeater_span 60.0
set last_span 20.0
set stage_delay 32.0
set gate_delay 60.0
# Distances along the way at which the chain's buffers stand: the feed buffer at the tap,
# repeaters repeater_span um apart, and the last one last_span um before the gate, so that
# the gate's clock pin sees a short wire
proc chain_positions {length} {
  global repeater_span last_span
  set positions {0.0}
  set last [expr {$length - $last_span}]
  for {set along $repeater_span} {$along < $last - 0.5 * $repeater_span} {set along [expr {$along + $repeater_span}]} {
    lappend positions $along
  }
  if {$last > 0.0} {
    lappend positions $last
  }
  return $positions
}
proc new_clock_buffer {prefix x y} {
  global block buffer_master index
  set buffer [odb::dbInst_create $block $buffer_master ${prefix}_[incr index]]
  set net [odb::dbNet_create $block ${prefix}_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $buffer setLocation [expr {round($x)}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# The nets of a branch below a root net, through tree buffers; below the root of clk the
# walk stops at the unit gates. Nets that drive register clock pins (leaves) are left out.
proc branch_nets {root} {
  set nets {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(SDF|DFF|DHL|DLL)} $master_name]} {
        set leaf 1
      } elseif {[regexp {^BUF} $master_name] && ![string match macro_* [[$iterm getInst] getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
    if {!$leaf} {
      lappend nets $net
    }
  }
  return $nets
}

# Distance in um from a net's driver (or, for the clock port's net, the port) to a point
proc driver_distance {net x y} {
  global dbu
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [[$driver getInst] getLocation] driver_x driver_y
  } else {
    set bterm [lindex [$net getBTerms] 0]
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set driver_x [$box xMin]
    set driver_y [$box yMin]
  }
  return [list [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / double($dbu)}] $driver_x $driver_y]
}

# Late arrival at a net's driver output, or 0 at the clock port
proc net_arrival {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return 0.0
  }
  set pin [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"]
  set arrival [get_property $pin arrival_max_rise]
  return [expr {[string is double -strict $arrival] ? $arrival : 0.0}]
}

# Candidate taps of a macro with their estimated arrival at the macro, earliest first
proc tap_candidates {macro_name} {
  global chain_of repeater_span stage_delay gate_delay
  set chain [dict get $chain_of $macro_name]
  lassign [[dict get $chain gate] getLocation] gate_x gate_y
  set candidates {}
  foreach net [branch_nets [dict get $chain root]] {
    set length [lindex [driver_distance $net $gate_x $gate_y] 0]
    set stages [llength [chain_positions $length]]
    lappend candidates [list [expr {[net_arrival $net] + $stages * $stage_delay + $gate_delay}] $net]
  }
  return [lsort -real -index 0 $candidates]
}

# Build a macro's chain from a tap net to its gate; take down the chain it had
proc build_chain {macro_name tap} {
  global chain_of repeater_span dbu
  set chain [dict get $chain_of $macro_name]
  set gate_clock [dict get $chain gate_clock]
  foreach buffer [concat [dict get $chain buffers] [dict get $chain delays]] {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  if {[$gate_clock getNet] ne "NULL"} {
    $gate_clock disconnect
  }
  lassign [[dict get $chain gate] getLocation] end_x end_y
  lassign [driver_distance $tap $end_x $end_y] length start_x start_y
  set positions [chain_positions $length]
  set stages [llength $positions]
  # Stages along an L: north first, then east or west along the macro row
  set leg_y [expr {abs($end_y - $start_y)}]
  set leg_x [expr {abs($end_x - $start_x)}]
  set source $tap
  set buffers {}
  for {set stage 0} {$stage < $stages} {incr stage} {
    set along [expr {[lindex $positions $stage] * $dbu}]
    if {$along <= $leg_y} {
      set x $start_x
      set y [expr {$start_y + ($end_y >= $start_y ? $along : -$along)}]
    } else {
      set x [expr {$start_x + ($end_x >= $start_x ? 1 : -1) * ($along - $leg_y)}]
      set y $end_y
    }
    set buffer [new_clock_buffer [expr {$stage == 0 ? "macro_feed_buffer" : "macro_repeater"}] $x $y]
    [$buffer findITerm A] connect $source
    set source [[$buffer findITerm Y] getNet]
    lappend buffers $buffer
  }
  $gate_clock connect $source
  dict set chain buffers $buffers
  dict set chain delays {}
  dict set chain tap $tap
  dict set chain_of $macro_name $chain
  return [list $length $stages]
}

set chain_of [dict create]
foreach entry $macro_gates {
  lassign $entry pin gate gate_clock root
  dict set chain_of [[$pin getInst] getName] [dict create gate $gate gate_clock $gate_clock root $root \
    buffers {} delays {} tap NULL]
}
set mean_arrival [register_arrival]
dict for {macro_name chain} $chain_of {
  set candidates [tap_candidates $macro_name]
  if {[llength $candidates] == 0} {
    error "cts: no tap net for $macro_name below [[dict get $chain root] getName]"
  }
  lassign [lindex $candidates 0] estimate tap
  foreach candidate $candidates {
    if {[lindex $candidate 0] <= $mean_arrival} {
      lassign $candidate estimate tap
    }
  }
  lassign [build_chain $macro_name $tap] length stages
  puts [format "cts: %s taps %s, %.1f um away, over %d buffers, estimated at %.1f ps against the registers' %.1f ps" \
    $macro_name [$tap getName] $length $stages $estimate $mean_arrival]
}
estimate_parasitics -placement

# One delay buffer more or less ahead of a macro's gate, beside the gate
proc add_macro_delay {macro_name} {
  global chain_of
  set chain [dict get $chain_of $macro_name]
  set gate_clock [dict get $chain gate_clock]
  lassign [[dict get $chain gate] getLocation] x y
  set source [$gate_clock getNet]
  set buffer [new_clock_buffer macro_delay_buffer $x $y]
  $gate_clock disconnect
  [$buffer findITerm A] connect $source
  $gate_clock connect [[$buffer findITerm Y] getNet]
  dict lappend chain delays $buffer
  dict set chain_of $macro_name $chain
}
proc remove_macro_delay {macro_name} {
  global chain_of
  set chain [dict get $chain_of $macro_name]
  set delays [dict get $chain delays]
  if {[llength $delays] == 0} {
    return 0
  }
  set buffer [lindex $delays end]
  set gate_clock [dict get $chain gate_clock]
  set source [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  $gate_clock disconnect
  $gate_clock connect $source
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  dict set chain delays [lrange $delays 0 end-1]
  dict set chain_of $macro_name $chain
  return 1
}
# With no delay buffer left, a macro comes earlier by a new chain from the candidate tap whose
# estimate is the latest one at least 10 ps before that of its present tap
proc earlier_tap {macro_name} {
  global chain_of
  set present [dict get [dict get $chain_of $macro_name] tap]
  set candidates [tap_candidates $macro_name]
  set present_estimate ""
  foreach candidate $candidates {
    if {[lindex $candidate 1] eq $present} {
      set present_estimate [lindex $candidate 0]
    }
  }
  if {$present_estimate eq ""} {
    return 0
  }
  set tap NULL
  foreach candidate $candidates {
    if {[lindex $candidate 0] < $present_estimate - 10.0} {
      set tap [lindex $candidate 1]
    }
  }
  if {$tap eq "NULL"} {
    return 0
  }
  build_chain $macro_name $tap
  puts "cts: $macro_name taps [$tap getName] instead of [$present getName]"
  return 1
}
proc macro_arrival {macro_name} {
  return [get_property [get_pins "$macro_name/clk"] arrival_max_rise]
}
# Worst setup slack into a macro's input pins and out of its output pins, and the worst hold
# slack into its input pins, over the corners
proc macro_sides {macro_name} {
  set in_setup inf
  set out_setup inf
  set in_hold inf
  foreach pin [get_pins $macro_name/*] {
    if {[get_name $pin] eq "clk"} {
      continue
    }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {[get_property $pin direction] eq "output"} {
      if {[string is double -strict $setup]} {
        set out_setup [expr {min($out_setup, $setup)}]
      }
    } else {
      if {[string is double -strict $setup]} {
        set in_setup [expr {min($in_setup, $setup)}]
      }
      if {[string is double -strict $hold]} {
        set in_hold [expr {min($in_hold, $hold)}]
      }
    }
  }
  return [list $in_setup $out_setup $in_hold]
}

# Each macro's clock arrival is budgeted against the registers that launch into it and
# capture from it (specification, the 1.05 GHz grade, clock arrivals): first at the registers'
# mean, then moved by half the difference between the worst setup slack out of it and into it,
# at most max_shift either way, so that both sides keep the same slack. A macro moves later
# only while the worst hold slack into it stays at least hold_floor. At 0.952 ns, R12's heap
# memory, clocked 81 ps after the packer's registers that capture its words, missed by 26 ps,
# while the sample memories' write pins missed by up to 25 ps with 70 to 131 ps to spare on
# their read side.
set max_shift 60.0
set hold_floor 10.0
set mean_arrival [register_arrival]
dict for {macro_name chain} $chain_of {
  for {set added 0} {$added < 16 && [macro_arrival $macro_name] < $mean_arrival - 12.0} {incr added} {
    add_macro_delay $macro_name
    estimate_parasitics -placement
  }
}
for {set round 1} {$round <= 2} {incr round} {
  estimate_parasitics -placement
  dict for {macro_name chain} $chain_of {
    lassign [macro_sides $macro_name] in_setup out_setup in_hold
    set arrival [macro_arrival $macro_name]
    if {$in_setup == inf || $out_setup == inf} {
      puts "cts: round $round, $macro_name has no timed path on one side, left at [format %.1f $arrival] ps"
      continue
    }
    # Later helps the paths into the macro and costs the paths out of it
    set shift [expr {max(-$max_shift, min($max_shift, ($out_setup - $in_setup) / 2.0))}]
    set goal [expr {$arrival + $shift}]
    set moves 0
    if {$shift > 12.0} {
      while {$moves < 4 && [macro_arrival $macro_name] < $goal - 12.0} {
        add_macro_delay $macro_name
        estimate_parasitics -placement
        incr moves
        if {[lindex [macro_sides $macro_name] 2] < $hold_floor} {
          remove_macro_delay $macro_name
          estimate_parasitics -placement
          incr moves -1
          break
        }
      }
    } elseif {$shift < -12.0} {
      while {$moves > -4 && [macro_arrival $macro_name] > $goal + 12.0 &&
             ([remove_macro_delay $macro_name] || [earlier_tap $macro_name])} {
        estimate_parasitics -placement
        incr moves -1
      }
    }
    puts [format "cts: round %d, %s setup slack in %.1f out %.1f, hold in %.1f ps; clocked at %.1f ps, moved %+d buffers, now %.1f ps (registers' mean %.1f)" \
      $round $macro_name $in_setup $out_setup $in_hold $arrival $moves [macro_arrival $macro_name] $mean_arrival]
  }
}

# The clock gate that a clock net hangs below, or for an ungated net the clock port's net
proc branch_gate {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [$net getName]
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Registers on paths from the input ports or to the output ports
set port_registers [dict create]
foreach cell [concat [get_fanout -from [all_inputs -no_clocks] -endpoints_only -only_cells] \
                [get_fanin -to [all_outputs] -startpoints_only -only_cells]] {
  dict set port_registers [get_full_name $cell] 1
}
puts "cts: [dict size $port_registers] registers on port paths"

# Mean offset at SS of each unit gate's port registers from the mean of all registers, in ps,
# with each register's latency midway between early and late as the sign-off's rule for port
# registers takes it (the helper that the SDC sources for port budgets)
proc port_register_offsets {} {
  global port_registers
  set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set total 0.0
  dict for {pin corners} $latencies {
    set total [expr {$total + [dict get $corners SS]}]
  }
  set mean [expr {$total / [dict size $latencies]}]
  set sums [dict create]
  set counts [dict create]
  dict for {pin corners} $latencies {
    if {![dict exists $port_registers [get_full_name [$pin instance]]]} {
      continue
    }
    set gate [branch_gate [[sta::sta_to_db_pin $pin] getNet]]
    set offset [expr {1e12 * ([dict get $corners SS] - $mean)}]
    dict set sums $gate [expr {[dict exists $sums $gate] ? [dict get $sums $gate] + $offset : $offset}]
    dict incr counts $gate
  }
  return [dict map {gate sum} $sums {expr {$sum / [dict get $counts $gate]}}]
}

# Move a unit gate up the tree, one buffer at a time, while its port registers are clocked
# more than port_window after the mean. The sign-off holds port registers within 5% of the
# period (47.6 ps at 0.952 ns) of the mean at every corner. This stage's estimate runs above the extracted
# figure: in run R10 ingest's stream registers read 71 ps on average here and 55 ps at most
# after extraction. A move also takes the gate's own clock earlier, which shortens the path
# from the stream port to the gate's enable (in a trial at a window of 25 ps, ingest's gate
# moved for 26.9 ps and that path missed setup by 23.5 ps at SS), so the window is 35 ps.
set port_window 35.0
for {set climbed 0} {$climbed < 3} {incr climbed} {
  set moved 0
  dict for {gate_name offset} [port_register_offsets] {
    set gate [$block findInst $gate_name]
    if {$gate eq "NULL" || $offset <= $port_window} {
      continue
    }
    set gate_clock [$gate findITerm CLK]
    set driver [[$gate_clock getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    $gate_clock disconnect
    $gate_clock connect [[[$driver getInst] findITerm A] getNet]
    puts [format "cts: %s, port registers %.1f ps after the mean, moved over %s" $gate_name $offset \
      [[$driver getInst] getName]]
    incr moved
  }
  if {$moved == 0} {
    break
  }
  estimate_parasitics -placement
}
dict for {gate_name offset} [port_register_offsets] {
  puts [format "cts: port registers below %s clocked %+.1f ps from the mean" $gate_name $offset]
}

# A unit gate's enable is timed against the gate's own clock, which the tree takes high up,
# about 300 ps before the registers' mean. Where a unit gate's enable misses here and its
# driver drives that enable alone, the driver stands beside the gate where the tree builder
# put it, so that the enable's last wire is short (a driver shared by two gates stays). The
# tree builder places the unit gates itself (run C3, T6: a gate set beside its port ahead of
# the tree was placed 130 um away again). In run C3 (T4), ingest's enable from s_axis_tvalid
# left its OR gate 79 um from the gate and missed by 38 ps after repair; with the OR gate
# beside the gate it read +23.2 ps before repair (T9).
foreach gate [$block getInsts] {
  set name [$gate getName]
  if {![string match ICG* [[$gate getMaster] getName]] ||
      !([string match u_gate_* $name] || [string match g_lane*u_gate_lane* $name])} {
    continue
  }
  set slack [get_property [get_pins $name/ENA] slack_max]
  set driver [[[$gate findITerm ENA] getNet] getFirstOutput]
  if {![string is double -strict $slack] || $slack >= 0.0 || $driver eq "NULL" ||
      [llength [[[$gate findITerm ENA] getNet] getITerms]] != 2} {
    continue
  }
  lassign [$gate getLocation] gate_x gate_y
  [$driver getInst] setLocation $gate_x [expr {$gate_y + [[$gate getMaster] getHeight]}]
  estimate_parasitics -placement
  puts [format "cts: %s enable slack %.1f ps, %.1f ps with %s beside the gate" $name $slack \
    [get_property [get_pins $name/ENA] slack_max] [[$driver getInst] getName]]
}

# Legalize the tree buffers
detailed_placement
estimate_parasitics -placement

# Give each register more than far_sink um from its leaf buffer to the nearest leaf buffer of
# the same gate. In run R10 the tree builder left one lane register 61 um from its leaf,
# whose edge there took 93 ps at TT against the 60 ps limit.
set far_sink 40.0
set leaves [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^BUF} [[$inst getMaster] getName]]} {
    continue
  }
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(SDF|DFF|DLL|DHL)} [[[$iterm getInst] getMaster] getName]]} {
      dict lappend leaves [branch_gate $output] $inst
      break
    }
  }
}
set regathered 0
dict for {gate_name gate_leaves} $leaves {
  foreach leaf $gate_leaves {
    lassign [$leaf getLocation] leaf_x leaf_y
    set output [[$leaf findITerm Y] getNet]
    foreach iterm [$output getITerms] {
      set sink [$iterm getInst]
      if {![$iterm isInputSignal] || ![regexp {^(SDF|DFF|DLL|DHL)} [[$sink getMaster] getName]]} {
        continue
      }
      lassign [$sink getLocation] x y
      if {(abs($x - $leaf_x) + abs($y - $leaf_y)) / double($dbu) <= $far_sink} {
        continue
      }
      set nearest inf
      set target NULL
      foreach other $gate_leaves {
        lassign [$other getLocation] other_x other_y
        set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
        if {$other ne $leaf && $distance < $nearest} {
          set nearest $distance
          set target $other
        }
      }
      if {$target eq "NULL" || $nearest / double($dbu) > $far_sink} {
        puts [format "cts: %s lies %.1f um from its leaf %s and no leaf of its gate is nearer than %.1f um" \
          [$sink getName] [expr {(abs($x - $leaf_x) + abs($y - $leaf_y)) / double($dbu)}] [$leaf getName] $far_sink]
        continue
      }
      $iterm disconnect
      $iterm connect [[$target findITerm Y] getNet]
      puts [format "cts: %s moved from %s, %.1f um away, to %s, %.1f um away" [$sink getName] [$leaf getName] \
        [expr {(abs($x - $leaf_x) + abs($y - $leaf_y)) / double($dbu)}] [$target getName] [expr {$nearest / double($dbu)}]]
      incr regathered
    }
  }
}
puts "cts: $regathered registers moved to a nearer leaf"
estimate_parasitics -placement
# Even out the leaves, up to four rounds, with the tree's arrivals at placement:
# - A leaf whose sinks are clocked more than trim_window before the mean of clk's sinks
#   gets a tree buffer beside it on its input.
# - Leaves clocked more than late_window after the mean and over far_leaf um from their
#   parent move to a new buffer at their centre, fed from the parent's input net. In run
#   C1's tree, eight builder leaves hung 70 to 112 um from two parents were the latest
#   sinks, up to 47 ps after the mean: a parent's long wires to them slowed its edge. A
#   repeater halfway along each wire made them later still (one more buffer on the path);
#   the new buffer keeps the number of buffers and drives short wires.
set trim_window 35.0
set late_window 25.0
set far_leaf 40.0
for {set round 1} {$round <= 4} {incr round} {
  set sink_sum [dict create]
  set sink_count [dict create]
  set total 0.0
  set count 0
  foreach {pin arrival} [clk_sink_arrivals {^(SDF|DFF|DLL|DHL)}] {
    set total [expr {$total + $arrival}]
    incr count
    set net [[sta::sta_to_db_pin $pin] getNet]
    set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
    if {$driver eq "NULL" || ![string match clkbuf_leaf_* [[$driver getInst] getName]]} {
      continue
    }
    set leaf [[$driver getInst] getName]
    dict set sink_sum $leaf [expr {[dict exists $sink_sum $leaf] ? [dict get $sink_sum $leaf] + $arrival : $arrival}]
    dict incr sink_count $leaf
  }
  if {$count == 0} {
    error "cts: no clk sink has an arrival"
  }
  set mean [expr {$total / $count}]
  set trimmed 0
  dict for {leaf sum} $sink_sum {
    set leaf_mean [expr {$sum / [dict get $sink_count $leaf]}]
    if {$leaf_mean >= $mean - $trim_window} {
      continue
    }
    set inst [$block findInst $leaf]
    set input [$inst findITerm A]
    set parent_net [$input getNet]
    set index [incr ::trim_index]
    set buffer [odb::dbInst_create $block $buffer_master clock_trim_buffer_$index]
    set net [odb::dbNet_create $block clock_trim_net_$index]
    $net setSigType CLOCK
    $input disconnect
    [$buffer findITerm A] connect $parent_net
    [$buffer findITerm Y] connect $net
    $input connect $net
    lassign [$inst getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts [format "cts: round %d, %s clocked %.1f ps before the mean of %.1f ps, trimmed" $round $leaf [expr {$mean - $leaf_mean}] $mean]
    incr trimmed
  }
  # Late, far leaves grouped by parent
  set far_groups [dict create]
  dict for {leaf sum} $sink_sum {
    set leaf_mean [expr {$sum / [dict get $sink_count $leaf]}]
    if {$leaf_mean <= $mean + $late_window} {
      continue
    }
    set inst [$block findInst $leaf]
    set parent_net [[$inst findITerm A] getNet]
    if {$parent_net eq "NULL" || [$parent_net getFirstOutput] eq "NULL"} {
      continue
    }
    set parent [[$parent_net getFirstOutput] getInst]
    set parent_input [$parent findITerm A]
    if {![string match BUF* [[$parent getMaster] getName]] || [$parent_input getNet] eq "NULL"} {
      continue
    }
    lassign [$inst getLocation] x y
    lassign [$parent getLocation] parent_x parent_y
    if {(abs($x - $parent_x) + abs($y - $parent_y)) / double($dbu) > $far_leaf} {
      dict lappend far_groups [$parent getName] $inst
    }
  }
  set moved 0
  dict for {parent_name leaves} $far_groups {
    set parent [$block findInst $parent_name]
    set sum_x 0
    set sum_y 0
    foreach inst $leaves {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    set index [incr ::trim_index]
    set buffer [odb::dbInst_create $block $buffer_master clock_far_buffer_$index]
    set net [odb::dbNet_create $block clock_far_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[$parent findITerm A] getNet]
    [$buffer findITerm Y] connect $net
    foreach inst $leaves {
      set input [$inst findITerm A]
      $input disconnect
      $input connect $net
    }
    $buffer setLocation [expr {$sum_x / [llength $leaves]}] [expr {$sum_y / [llength $leaves]}]
    $buffer setPlacementStatus PLACED
    puts [format "cts: round %d, %d late leaves of %s moved to %s" $round [llength $leaves] $parent_name [$buffer getName]]
    incr moved [llength $leaves]
  }
  puts "cts: round $round trimmed $trimmed early leaves and moved $moved late ones"
  if {$trimmed + $moved == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}

# Delay the falling-edge branch of tck with tree buffers ahead of tck_inverter, up to
# falling_lead ps before clk's register mean. In shift those flops sample scan_en, and a
# chain's scan_in, at the falling edge, against input delays counted from clk's mean
# arrival, while the tck tree reaches its flops about 320 ps before clk's. Each buffer
# taken costs as much of tdo's 500 ps after the falling edge in shift.
set falling_lead 150
set clock_inverter [$block findInst tck_inverter]
if {$clock_inverter ne "NULL"} {
  set target [expr {[register_arrival] - $falling_lead}]
  set inverter_input [$clock_inverter findITerm A]
  lassign [$clock_inverter getLocation] x y
  set added 0
  while {1} {
    estimate_parasitics -placement
    set arrival [get_property [get_pins tck_inverter/A] arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "cts: tck_inverter has no clock arrival"
    }
    if {$arrival >= $target || $added == 16} {
      break
    }
    set buffer [new_clock_buffer falling_delay_buffer $x $y]
    set source [$inverter_input getNet]
    $inverter_input disconnect
    [$buffer findITerm A] connect $source
    $inverter_input connect [[$buffer findITerm Y] getNet]
    incr added
  }
  puts [format "cts: %d delay buffers ahead of tck_inverter, its clock at %.1f ps against %.1f ps" \
    $added $arrival $target]
}

# The port budgets count from the register that the finished tree puts nearest the mean
read_sdc constraints/func.sdc
estimate_parasitics -placement
puts "cts: before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1

# Repair setup at SS
repair_design
repair_timing -setup -setup_margin 10 -max_passes 100

# Repair hold at SS and FF. scan_en is freed so that the shift paths get hold buffers too.
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin 15
set_case_analysis 0 [get_ports scan_en]

# Legalize the repairs
detailed_placement
check_placement -verbose
global_connect

write_db $build_dir/cts.odb

# Report timing, skew and insertion delay
estimate_parasitics -placement
set report $reports/cts_timing.txt
file delete $report
proc record {text} {
  global report
  puts "cts: $text"
  set file [open $report a]
  puts $file $text
  close $file
}
foreach corner {SS FF} {
  record [format "%s setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner \
    [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
    [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}
foreach clock {clk tck} {
  foreach corner {SS FF} {
    record [format "%s mean insertion delay at the registers at %s: %.1f ps" $clock $corner [mean_clock_arrival $clock $corner]]
  }
}
tee -file $report -append {report_clock_latency -digits 1}
tee -file $report -append {report_clock_skew -setup -digits 1}
tee -file $report -append {report_clock_skew -hold -digits 1}
tee -file $report -append {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1}
tee -file $report -append {report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1}
tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout}
tee -file $report -append {report_design_area}
