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

# Nets of the tree below a root net that drive register clock pins
proc register_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master_name [[[$iterm getInst] getMaster] getName]
      if {[regexp {^(SDF|DFF|DHL|DLL)} $master_name]} {
        set drives_registers 1
      } elseif {[regexp {^BUF} $master_name]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    if {$drives_registers} {
      lappend leaves $net
    }
  }
  return $leaves
}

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

# Hang each gate of a unit branch on the net that feeds the nearest leaf buffer of its
# branch. Hung on a leaf net itself, a macro 100 um away got a 300 ps slew and came 190 ps
# after the registers.
set root_gates {}
set branch_gates {}
foreach entry $macro_gates {
  lassign $entry pin gate gate_clock root
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set leaf_buffer NULL
  set nearest inf
  foreach leaf [register_leaves $root] {
    set driver [$leaf getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set box [[$driver getInst] getBBox]
    set distance [expr {abs([$box xMin] - $pin_x) + abs([$box yMin] - $pin_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set leaf_buffer [$driver getInst]
    }
  }
  if {$leaf_buffer eq "NULL" || [$root getBTermCount] > 0} {
    lappend root_gates $entry
    continue
  }
  set parent [[$leaf_buffer findITerm A] getNet]
  # The gate hangs behind a feed buffer of its own beside the net's driver: hung on the net
  # itself, its wire of up to 100 um to the macro row loaded the trunk, and in run R10 the
  # ingest registers below that trunk came 58 ps later for it
  set feed [odb::dbInst_create $block $buffer_master macro_feed_buffer_[incr index]]
  set feed_net [odb::dbNet_create $block macro_feed_net_$index]
  $feed_net setSigType CLOCK
  [$feed findITerm A] connect $parent
  [$feed findITerm Y] connect $feed_net
  $gate_clock connect $feed_net
  $feed setLocation {*}[[[$parent getFirstOutput] getInst] getLocation]
  $feed setPlacementStatus PLACED
  lappend branch_gates [concat $entry [list $feed]]
  puts [format "cts: %s gated from %s, whose leaf buffer lies %.1f um away" [[$pin getInst] getName] \
    [$parent getName] [expr {$nearest / double($dbu)}]]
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

# Move a branch gate's feed buffer up its tree, one buffer at a time and to the side of that
# buffer, while its macro is clocked more than root_window after the registers' mean
set root_window 20.0
set target [register_arrival]
foreach entry $branch_gates {
  lassign $entry pin gate gate_clock root feed
  set feed_input [$feed findITerm A]
  set macro_name [[$pin getInst] getName]
  for {set climbed 0} {$climbed < 4} {incr climbed} {
    set arrival [get_property [get_pins "$macro_name/clk"] arrival_max_rise]
    set source [$feed_input getNet]
    set driver [$source getFirstOutput]
    if {$arrival <= $target + $root_window || $driver eq "NULL" ||
        ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set upper [[[$driver getInst] findITerm A] getNet]
    $feed_input disconnect
    $feed_input connect $upper
    if {[$upper getFirstOutput] ne "NULL"} {
      $feed setLocation {*}[[[$upper getFirstOutput] getInst] getLocation]
    }
    estimate_parasitics -placement
  }
  puts [format "cts: %s gated from %s, %d levels up, clocked at %.1f ps against the registers' %.1f ps" \
    $macro_name [[$feed_input getNet] getName] $climbed \
    [get_property [get_pins "$macro_name/clk"] arrival_max_rise] $target]
}

# Hang each gate on the root (the heap and the symbol store) on the input net of the unit
# gate nearest to it, and add tree buffers ahead of it until its macro is clocked within
# root_window of the registers' mean, so that the macro keeps its planned arrival. The
# buffers stand beside the driver of that net, so that the trunk carries no long wire to the
# macro row (R10's buffers beside the gate made the packer's registers 19 ps later).
foreach entry $root_gates {
  lassign $entry pin gate gate_clock root
  lassign [$gate getLocation] gate_x gate_y
  set trunk NULL
  set nearest inf
  foreach unit_gate [$block getInsts] {
    if {![string match ICG* [[$unit_gate getMaster] getName]] || ![string match u_gate_* [$unit_gate getName]] &&
        ![string match g_lane*u_gate_lane* [$unit_gate getName]]} {
      continue
    }
    set input [[$unit_gate findITerm CLK] getNet]
    if {$input eq "NULL"} {
      continue
    }
    lassign [$unit_gate getLocation] x y
    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    if {$distance < $nearest} {
      set nearest $distance
      set trunk $input
    }
  }
  if {$trunk eq "NULL"} {
    error "cts: no unit gate input net for [$gate getName]"
  }
  $gate_clock connect $trunk
  lassign [list $gate_x $gate_y] buffer_x buffer_y
  if {[$trunk getFirstOutput] ne "NULL"} {
    lassign [[[$trunk getFirstOutput] getInst] getLocation] buffer_x buffer_y
  }
  for {set added 0} {$added < 16} {incr added} {
    estimate_parasitics -placement
    set arrival [get_property [get_pins "[[$pin getInst] getName]/clk"] arrival_max_rise]
    if {$arrival >= $target - $root_window} {
      break
    }
    set buffer [odb::dbInst_create $block $buffer_master macro_delay_buffer_[incr index]]
    set net [odb::dbNet_create $block macro_delay_net_$index]
    $net setSigType CLOCK
    set source [$gate_clock getNet]
    $gate_clock disconnect
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $gate_clock connect $net
    $buffer setLocation $buffer_x $buffer_y
    $buffer setPlacementStatus PLACED
  }
  puts [format "cts: %s gated from %s behind %d tree buffers, clocked at %.1f ps against the registers' %.1f ps" \
    [[$pin getInst] getName] [$trunk getName] $added $arrival $target]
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
# period (50 ps) of the mean at every corner. This stage's estimate runs above the extracted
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
