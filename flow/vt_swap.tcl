# Setup repair on the routed and extracted database by threshold swaps alone.
# The kit's threshold flavours of a cell differ only in the implant layer, so a swap keeps
# every pin, wire and parasitic: no placement or routing changes. Each pass takes the SS
# paths below the target, and moves each data-path cell on them one flavour faster
# (R to L, L to SL); the clock network and the start and end registers are left alone.
# The pass stops when the worst SS setup slack reaches the target, or nothing is left to swap.
# Used by final.tcl after extraction; the caller has read the corners, the SPEF and the SDC.

proc vt_faster {master_name} {
  if {[regexp {^(.*_ASAP7_75t_)R$} $master_name -> stem]} { return ${stem}L }
  if {[regexp {^(.*_ASAP7_75t_)L$} $master_name -> stem]} { return ${stem}SL }
  return ""
}

# Returns a list: passes, cells swapped R to L, cells swapped L to SL, WNS before, WNS after (ps)
proc vt_swap_setup {target_ps max_passes} {
  set block [ord::get_db_block]
  set before [sta::worst_slack -scene SS -max]
  set to_l 0
  set to_sl 0
  set pass 0
  while {$pass < $max_passes && [sta::worst_slack -scene SS -max] < $target_ps} {
    incr pass
    set ends [find_timing_paths -path_delay max -scenes SS -group_path_count 2000 \
      -endpoint_path_count 1 -slack_max $target_ps -sort_by_slack]
    set todo [dict create]
    foreach path_end $ends {
      foreach pin [[$path_end path] pins] {
        if {![$pin is_driver]} continue
        set inst [$pin instance]
        set name [get_full_name $inst]
        # An input port starts the path
        set db_inst [$block findInst $name]
        if {$db_inst eq "NULL"} break
        set master [$db_inst getMaster]
        # The launching register or macro ends the data path; what follows is its clock
        if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]} break
        set faster [vt_faster [$master getName]]
        if {$faster ne ""} {
          dict set todo $name [list $inst $faster]
        }
      }
    }
    if {[dict size $todo] == 0} break
    dict for {name swap} $todo {
      lassign $swap inst faster
      replace_cell $inst $faster
      if {[string match *_SL $faster]} { incr to_sl } else { incr to_l }
    }
    puts [format "vt_swap: pass %d, %d paths under %.1f ps, %d cells swapped, SS setup WNS %.1f ps" \
      $pass [llength $ends] $target_ps [dict size $todo] [sta::worst_slack -scene SS -max]]
  }
  return [list $pass $to_l $to_sl $before [sta::worst_slack -scene SS -max]]
}

# Power recovery by threshold swaps. The kit's SL cells take about twice the internal energy
# of their L twins in the TT Liberty (INVx1, NAND2xp5, AO22x1 and BUFx2 compared), for the same
# pins and footprint. Each data-path cell in SL whose output keeps more than margin_ps of setup
# slack is moved to L; the clock network (nets of signal type CLOCK), registers, latches, clock
# gates and unconstrained cells are left alone. A slower data cell only adds hold margin. If the
# SS setup WNS then falls below floor_ps, the swapped cells on the paths under it go back to SL
# until it does not. Returns a list: cells swapped, cells swapped back, WNS before, WNS after (ps).
proc vt_slower {master_name} {
  if {[regexp {^(.*_ASAP7_75t_)SL$} $master_name -> stem]} { return ${stem}L }
  return ""
}

proc vt_recover_power {margin_ps floor_ps} {
  set block [ord::get_db_block]
  set before [sta::worst_slack -scene SS -max]
  set todo [dict create]
  foreach inst [sta::network_leaf_instances] {
    if {[$inst liberty_cell] eq "NULL"} continue
    set name [get_full_name $inst]
    set db_inst [$block findInst $name]
    if {$db_inst eq "NULL"} continue
    set master_name [[$db_inst getMaster] getName]
    if {[regexp {^(SDF|DFF|DHL|DLL|ICG)} $master_name]} continue
    set slower [vt_slower $master_name]
    if {$slower eq ""} continue
    set keep 0
    foreach iterm [$db_inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} { set keep 1 }
    }
    if {$keep} continue
    set worst inf
    foreach pin [get_pins -of_objects $inst] {
      if {[get_property $pin direction] ne "output"} continue
      set slack [get_property $pin slack_max]
      if {![string is double -strict $slack]} { set worst -inf; break }
      set worst [expr {min($worst, $slack)}]
    }
    if {$worst eq "inf" || $worst eq "-inf" || $worst > 1e6 || $worst <= $margin_ps} continue
    dict set todo $name [list $inst $master_name $slower]
  }
  dict for {name swap} $todo {
    lassign $swap inst faster slower
    replace_cell $inst $slower
  }
  set back 0
  set rounds 0
  while {[sta::worst_slack -scene SS -max] < $floor_ps && $rounds < 20} {
    incr rounds
    set undone 0
    foreach path_end [find_timing_paths -path_delay max -scenes SS -group_path_count 2000 \
                        -endpoint_path_count 1 -slack_max $floor_ps -sort_by_slack] {
      foreach pin [[$path_end path] pins] {
        set inst [$pin instance]
        if {$inst eq "NULL"} continue
        set name [get_full_name $inst]
        if {[dict exists $todo $name]} {
          lassign [dict get $todo $name] inst faster slower
          replace_cell $inst $faster
          dict unset todo $name
          incr undone
        }
      }
    }
    incr back $undone
    if {$undone == 0} break
  }
  set after [sta::worst_slack -scene SS -max]
  puts [format "vt_recover: %d cells SL to L with more than %.1f ps of setup slack, %d swapped back; SS setup WNS %.1f ps before, %.1f ps after" \
    [expr {[dict size $todo] + $back}] $margin_ps $back $before $after]
  return [list [expr {[dict size $todo] + $back}] $back $before $after]
}
