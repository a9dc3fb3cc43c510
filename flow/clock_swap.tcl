# Clock arrival repair on the routed and extracted database by threshold swaps of clock
# buffers. The kit's threshold flavours of a buffer share pins and footprint, so a swap moves
# the clock arrival of every sink below the buffer by a few ps without touching a wire: at SS
# a BUFx12 takes about 32 ps in L, 8 ps less in SL and 8 ps more in R (run R17's trials).
# Not part of the build: no stage sources this file. At commit 50314d1 the final stage ran
# clock_swap_repair after the setup swaps of data cells (run R17, whose sign-off did not finish).
# The caller has read the SS and FF corners, the SPEF and the functional constraints, with
# scan_en held at 0.
#
# Each trial swaps one buffer, times the design again and keeps the swap only if every
# measure below holds; otherwise the buffer goes back to its flavour:
#  - the SS setup WNS does not fall, and the sum of setup slack under the target over the
#    endpoints under it improves (for setup swaps) or does not fall (for port swaps);
#  - the FF and SS hold WNS stay at or above the floor, or do not fall where already under it;
#  - the port registers stay within the window around the mean clock arrival at SS and FF,
#    or do not move further out where already outside it.
# Hold with scan_en free (the shift paths) is checked once at the end, and the swaps on the
# registers of a path under the floor go back.

proc clock_swap_faster {master_name} {
  if {[regexp {^(BUF.*_ASAP7_75t_)R$} $master_name -> stem]} { return ${stem}L }
  if {[regexp {^(BUF.*_ASAP7_75t_)L$} $master_name -> stem]} { return ${stem}SL }
  return ""
}

proc clock_swap_slower {master_name} {
  if {[regexp {^(BUF.*_ASAP7_75t_)SL$} $master_name -> stem]} { return ${stem}L }
  if {[regexp {^(BUF.*_ASAP7_75t_)L$} $master_name -> stem]} { return ${stem}R }
  return ""
}

# Register instances that a port reaches or that reach a port: the end registers of paths
# from the inputs other than the clocks, and the start registers of paths to the outputs
proc clock_swap_port_registers {} {
  set registers [dict create]
  set inputs {}
  foreach port [get_ports *] {
    if {[get_property $port direction] eq "input" && [get_name $port] ni {clk tck}} {
      lappend inputs $port
    }
  }
  foreach path_end [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1] {
    set pin [get_property $path_end endpoint]
    if {[get_property $pin is_port]} continue
    dict set registers [get_full_name [$pin instance]] 1
  }
  foreach pin [get_fanin -to [get_ports -filter "direction == output"] -flat -startpoints_only] {
    if {[get_property $pin is_port]} continue
    dict set registers [get_full_name [$pin instance]] 1
  }
  return $registers
}

# The port registers' clock arrivals from the mean of all registers, in ps: the latest and the
# earliest at SS and at FF, and the register that stands furthest out
proc clock_swap_port_window {port_registers} {
  lassign [::clock_arrival::measure clk] name pins means
  set result [dict create]
  foreach corner {SS FF} {
    set mean [dict get $means $corner]
    set late -inf
    set early inf
    set late_reg ""
    set early_reg ""
    dict for {pin corners} $pins {
      set inst [get_full_name [$pin instance]]
      if {![dict exists $port_registers $inst] || ![dict exists $corners $corner]} continue
      set offset [expr {([dict get $corners $corner] - $mean) * 1e12}]
      if {$offset > $late} { set late $offset; set late_reg $inst }
      if {$offset < $early} { set early $offset; set early_reg $inst }
    }
    dict set result $corner [list $late $early $late_reg $early_reg]
  }
  return $result
}

# The furthest port register offset over both corners, in ps
proc clock_swap_port_worst {window} {
  set worst 0
  foreach corner {SS FF} {
    lassign [dict get $window $corner] late early
    set worst [expr {max($worst, $late, -$early)}]
  }
  return $worst
}

# Setup slack under the target summed over the SS endpoints under it, in ps (0 or negative)
proc clock_swap_setup_shortfall {target_ps} {
  set sum 0.0
  foreach path_end [find_timing_paths -path_delay max -scenes SS -group_path_count 5000 \
                      -endpoint_path_count 1 -slack_max $target_ps] {
    set sum [expr {$sum + [get_property $path_end slack] - $target_ps}]
  }
  return $sum
}

proc clock_swap_measure {target_ps port_registers} {
  set window [clock_swap_port_window $port_registers]
  return [dict create \
    wns [sta::worst_slack -scene SS -max] \
    shortfall [clock_swap_setup_shortfall $target_ps] \
    hold_ff [sta::worst_slack -scene FF -min] \
    hold_ss [sta::worst_slack -scene SS -min] \
    port [clock_swap_port_worst $window] \
    window $window]
}

# Whether a trial's measures keep the rules in the header against the measures before it
proc clock_swap_keeps {before after kind hold_floor_ps port_bar_ps} {
  if {[dict get $after wns] < [dict get $before wns] - 0.05} { return 0 }
  if {$kind eq "setup"} {
    if {[dict get $after shortfall] < [dict get $before shortfall] + 0.5} { return 0 }
  } elseif {[dict get $after shortfall] < [dict get $before shortfall] - 0.05} {
    return 0
  }
  foreach key {hold_ff hold_ss} {
    set floor [expr {min($hold_floor_ps, [dict get $before $key])}]
    if {[dict get $after $key] < $floor - 0.05} { return 0 }
  }
  set bar [expr {max($port_bar_ps, [dict get $before port])}]
  if {[dict get $after port] > $bar + 0.05} { return 0 }
  return 1
}

# The buffer that drives a register's clock pin, where the buffer drives register clock pins only
proc clock_swap_leaf_buffer {inst_name} {
  set inst [sta::find_instance $inst_name]
  if {$inst eq "NULL"} { return "" }
  set clock_pin ""
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_clock]} { set clock_pin $pin }
  }
  if {$clock_pin eq ""} { return "" }
  return [clock_swap_buffer_above $clock_pin 1]
}

# Whether a pin belongs to a cell that drives nothing, such as the tree builder's balancing loads
proc clock_swap_dummy_load {pin} {
  foreach other [get_pins -of_objects [$pin instance]] {
    if {[get_property $other direction] ne "output"} continue
    set net [get_nets -quiet -of_objects $other]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
      return 0
    }
  }
  return 1
}

# The buffer that drives a pin's net; with leaf_only, only where every load on that net is a
# register's clock pin
proc clock_swap_buffer_above {pin leaf_only} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return "" }
  set driver ""
  foreach other [get_pins -of_objects $net] {
    if {[get_property $other direction] eq "output"} {
      set driver $other
    } elseif {$leaf_only && ![get_property $other is_register_clock] && ![clock_swap_dummy_load $other]} {
      return ""
    }
  }
  if {$driver eq ""} { return "" }
  set buffer [$driver instance]
  if {![string match BUF* [get_property $buffer ref_name]]} { return "" }
  return [get_full_name $buffer]
}

# The clock buffers above a register up to its clock gate or the root, nearest first
proc clock_swap_buffers_above {inst_name} {
  set chain {}
  set inst [sta::find_instance $inst_name]
  set pin ""
  foreach other [get_pins -of_objects $inst] {
    if {[get_property $other is_clock]} { set pin $other }
  }
  while {$pin ne ""} {
    set buffer [clock_swap_buffer_above $pin 0]
    if {$buffer eq ""} break
    lappend chain $buffer
    set pin [get_pins $buffer/A]
  }
  return $chain
}

proc clock_swap_try {buffer master kind state} {
  upvar 1 $state s
  set cell [get_cells $buffer]
  set old [get_property $cell ref_name]
  replace_cell $cell $master
  set after [clock_swap_measure [dict get $s target] [dict get $s port_registers]]
  if {[clock_swap_keeps [dict get $s measure] $after $kind [dict get $s hold_floor] [dict get $s port_bar]]} {
    dict set s measure $after
    dict lappend s swaps [list $buffer $old $master $kind]
    puts [format "clock_swap: %s %s to %s kept (%s): SS setup WNS %.1f ps, shortfall %.1f ps, hold FF %.1f ps, SS %.1f ps, port registers %.1f ps" \
      $buffer $old $master $kind [dict get $after wns] [dict get $after shortfall] \
      [dict get $after hold_ff] [dict get $after hold_ss] [dict get $after port]]
    return 1
  }
  puts [format "clock_swap: %s %s to %s not kept (%s): SS setup WNS %.1f ps, shortfall %.1f ps, hold FF %.1f ps, SS %.1f ps, port registers %.1f ps" \
    $buffer $old $master $kind [dict get $after wns] [dict get $after shortfall] \
    [dict get $after hold_ff] [dict get $after hold_ss] [dict get $after port]]
  replace_cell $cell $old
  return 0
}

# Port registers first: while one stands further from the mean than port_bar_ps, each buffer
# above it is tried one flavour faster (a late register) or slower (an early one), and the
# trial that brings the port registers nearest the mean is kept. Then setup: for each SS
# endpoint under target_ps, worst first, the leaf buffer of its capture register is tried one
# flavour slower and that of its launch register one flavour faster. Each buffer is tried once
# in each direction. Returns the list of kept swaps {buffer old new kind}.
proc clock_swap_repair {target_ps hold_floor_ps port_bar_ps max_trials} {
  set s [dict create target $target_ps hold_floor $hold_floor_ps port_bar $port_bar_ps swaps {}]
  dict set s port_registers [clock_swap_port_registers]
  dict set s measure [clock_swap_measure $target_ps [dict get $s port_registers]]
  set start [dict get $s measure]
  puts [format "clock_swap: %d port registers; SS setup WNS %.1f ps, shortfall %.1f ps, hold FF %.1f ps, SS %.1f ps, port registers %.1f ps from the mean" \
    [dict size [dict get $s port_registers]] [dict get $start wns] [dict get $start shortfall] \
    [dict get $start hold_ff] [dict get $start hold_ss] [dict get $start port]]
  set tried [dict create]
  set trials 0

  # Port registers
  while {[dict get $s measure port] > $port_bar_ps && $trials < $max_trials} {
    set window [dict get $s measure window]
    set side ""
    foreach corner {SS FF} {
      lassign [dict get $window $corner] late early late_reg early_reg
      if {$late > $port_bar_ps && $side eq ""} { set side late; set register $late_reg }
      if {-$early > $port_bar_ps && $side eq ""} { set side early; set register $early_reg }
    }
    if {$side eq ""} break
    set best ""
    foreach buffer [clock_swap_buffers_above $register] {
      set old [get_property [get_cells $buffer] ref_name]
      set new [expr {$side eq "late" ? [clock_swap_faster $old] : [clock_swap_slower $old]}]
      if {$new eq "" || [dict exists $tried $buffer,$side]} continue
      dict set tried $buffer,$side 1
      incr trials
      replace_cell [get_cells $buffer] $new
      set after [clock_swap_measure $target_ps [dict get $s port_registers]]
      replace_cell [get_cells $buffer] $old
      if {[clock_swap_keeps [dict get $s measure] $after port $hold_floor_ps $port_bar_ps]
          || ([dict get $after port] < [dict get $s measure port] - 0.5
              && [dict get $after wns] >= [dict get $s measure wns] - 0.05
              && [dict get $after hold_ff] >= min($hold_floor_ps, [dict get $s measure hold_ff]) - 0.05
              && [dict get $after hold_ss] >= min($hold_floor_ps, [dict get $s measure hold_ss]) - 0.05)} {
        if {$best eq "" || [dict get $after port] < [lindex $best 2]} {
          set best [list $buffer $new [dict get $after port]]
        }
      }
    }
    if {$best eq ""} {
      puts "clock_swap: no buffer above $register brings it nearer the mean"
      break
    }
    lassign $best buffer new
    set old [get_property [get_cells $buffer] ref_name]
    replace_cell [get_cells $buffer] $new
    dict set s measure [clock_swap_measure $target_ps [dict get $s port_registers]]
    dict lappend s swaps [list $buffer $old $new port]
    puts [format "clock_swap: %s %s to %s kept (port): port registers %.1f ps from the mean, SS setup WNS %.1f ps, hold FF %.1f ps" \
      $buffer $old $new [dict get $s measure port] [dict get $s measure wns] [dict get $s measure hold_ff]]
  }

  # Setup
  set progress 1
  while {$progress && [dict get $s measure wns] < $target_ps && $trials < $max_trials} {
    set progress 0
    foreach path_end [find_timing_paths -path_delay max -scenes SS -group_path_count 200 \
                        -endpoint_path_count 1 -slack_max $target_ps -sort_by_slack] {
      set candidates {}
      set end_pin [get_property $path_end endpoint]
      if {![get_property $end_pin is_port]} {
        set buffer [clock_swap_leaf_buffer [get_full_name [$end_pin instance]]]
        if {$buffer ne ""} { lappend candidates [list $buffer slower] }
      }
      set start_pin [get_property $path_end startpoint]
      if {![get_property $start_pin is_port]} {
        set buffer [clock_swap_leaf_buffer [get_full_name [$start_pin instance]]]
        if {$buffer ne ""} { lappend candidates [list $buffer faster] }
      }
      foreach candidate $candidates {
        lassign $candidate buffer direction
        if {[dict exists $tried $buffer,$direction]} continue
        dict set tried $buffer,$direction 1
        set old [get_property [get_cells $buffer] ref_name]
        set new [expr {$direction eq "faster" ? [clock_swap_faster $old] : [clock_swap_slower $old]}]
        if {$new eq ""} continue
        incr trials
        if {[clock_swap_try $buffer $new setup s]} {
          set progress 1
          break
        }
      }
      if {$progress || $trials >= $max_trials} break
    }
  }

  # Hold with scan_en free: the swaps on the registers of a path under the floor go back
  unset_case_analysis [get_ports scan_en]
  set undone 0
  for {set round 0} {$round < 5} {incr round} {
    set floor [expr {min($hold_floor_ps, [dict get $start hold_ff], [dict get $start hold_ss])}]
    set back {}
    foreach scene {FF SS} {
      foreach path_end [find_timing_paths -path_delay min -scenes $scene -group_path_count 500 \
                          -endpoint_path_count 1 -slack_max [expr {$floor - 0.05}]] {
        foreach pin [list [get_property $path_end startpoint] [get_property $path_end endpoint]] {
          if {[get_property $pin is_port]} continue
          set above [clock_swap_buffers_above [get_full_name [$pin instance]]]
          foreach swap [dict get $s swaps] {
            if {[lindex $swap 0] in $above} { dict set back [lindex $swap 0] $swap }
          }
        }
      }
    }
    puts [format "clock_swap: with scan_en free, hold FF %.1f ps, SS %.1f ps; %d swap(s) to undo" \
      [sta::worst_slack -scene FF -min] [sta::worst_slack -scene SS -min] [dict size $back]]
    if {[dict size $back] == 0} break
    set kept {}
    foreach swap [dict get $s swaps] {
      lassign $swap buffer old new kind
      if {[dict exists $back $buffer]} {
        replace_cell [get_cells $buffer] $old
        incr undone
      } else {
        lappend kept $swap
      }
    }
    dict set s swaps $kept
  }
  set_case_analysis 0 [get_ports scan_en]
  set final [clock_swap_measure $target_ps [dict get $s port_registers]]
  puts [format "clock_swap: %d swap(s) kept, %d undone for hold with scan_en free, %d trial(s); SS setup WNS %.1f ps, shortfall %.1f ps, hold FF %.1f ps, SS %.1f ps, port registers %.1f ps from the mean" \
    [llength [dict get $s swaps]] $undone $trials [dict get $final wns] [dict get $final shortfall] \
    [dict get $final hold_ff] [dict get $final hold_ss] [dict get $final port]]
  return [dict get $s swaps]
}
