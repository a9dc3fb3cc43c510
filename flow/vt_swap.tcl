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
