# Scan chain stitching

proc pin_location {iterm} {
  return [lrange [$iterm getAvgXY] 1 2]
}

proc port_location {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {from to} {
  return [expr {(abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])) \
    / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Root port and top-level clock gate of a clock net, traced back through buffers and gates.
# inverted_net records whether the net carries the root's clock inverted.
proc clock_branch {net} {
  global branch_of_net inverted_net
  set key [expr {$net eq "NULL" ? "NULL" : [$net getName]}]
  if {[info exists branch_of_net($key)]} {
    return $branch_of_net($key)
  }
  set gate ""
  set branch ""
  set inversions 0
  for {set depth 0} {$depth < 64 && $branch eq ""} {incr depth} {
    if {$net eq "NULL"} {
      set branch unclocked
      break
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set branch [string trim "[$bterm getName] $gate"]
      }
    }
    if {$branch ne ""} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set branch undriven
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set gate [$inst getName]
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      if {[regexp {^(INV|CKINV)} $master]} {
        incr inversions
      }
      set net [[$inst findITerm A] getNet]
    } else {
      set branch "driven by [$inst getName]"
    }
  }
  set branch_of_net($key) $branch
  set inverted_net($key) [expr {$inversions % 2}]
  return $branch
}

# Instance that drives a data net, looking through buffers, inverters and scan muxes
proc data_source {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    if {[$net getBTermCount] > 0} {
      return port
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[$inst findITerm B2] ne "NULL" && [[$inst findITerm B2] getNet] eq $::scan_enable} {
      set net [[$inst findITerm A1] getNet]
    } else {
      return $inst
    }
  }
  return ""
}

proc sort_by_x {ids} {
  set pairs {}
  foreach id $ids {
    lappend pairs [list $id $::element_x($id)]
  }
  set sorted {}
  foreach pair [lsort -integer -index 1 $pairs] {
    lappend sorted [lindex $pair 0]
  }
  return $sorted
}

# Order one part of a band. The running domain goes first and a domain that the following
# part carries on goes last. Each domain group is laid as a serpentine over sub-rows, fewer
# of them where the flops are sparse.
proc order_part {ids upward position domain following} {
  global element_y element_domain band_height subrow_height dbu
  set groups [dict create]
  foreach id $ids {
    dict lappend groups $element_domain($id) $id
  }
  set sizes {}
  dict for {name members} $groups {
    lappend sizes [list $name [llength $members]]
  }
  set names {}
  foreach entry [lsort -integer -decreasing -index 1 $sizes] {
    lappend names [lindex $entry 0]
  }
  set first [expr {$domain in $names ? $domain : ""}]
  set last ""
  set most 0
  foreach name $names {
    if {$name ne $first && [dict exists $following $name] && [dict get $following $name] > $most} {
      set last $name
      set most [dict get $following $name]
    }
  }
  set order {}
  if {$first ne ""} {
    lappend order $first
  }
  foreach name $names {
    if {$name ne $first && $name ne $last} {
      lappend order $name
    }
  }
  if {$last ne ""} {
    lappend order $last
  }

  set result {}
  foreach name $order {
    set members [dict get $groups $name]
    set row_count [expr {max(1, min(round($band_height / $subrow_height), [llength $members] / 4))}]
    set step [expr {round($band_height * $dbu / $row_count)}]
    set rows [dict create]
    foreach id [dict get $groups $name] {
      dict lappend rows [expr {$element_y($id) / $step}] $id
    }
    set row_keys [lsort -integer [dict keys $rows]]
    if {!$upward} {
      set row_keys [lreverse $row_keys]
    }
    set first_row [sort_by_x [dict get $rows [lindex $row_keys 0]]]
    set x [lindex $position 0]
    set eastward [expr {abs($x - $::element_x([lindex $first_row 0])) <= abs($x - $::element_x([lindex $first_row end]))}]
    foreach key $row_keys {
      set row [sort_by_x [dict get $rows $key]]
      if {!$eastward} {
        set row [lreverse $row]
      }
      lappend result {*}$row
      set eastward [expr {!$eastward}]
    }
    set position [list $::element_x([lindex $result end]) $element_y([lindex $result end])]
  }
  return [list $result $position [lindex $order end]]
}

# Split a band into the part on the way up and the part on the way down. Whole domains go
# to one side where a split between domains leaves each side a quarter at least, so that
# neighbouring units do not interleave. Otherwise the largest domain is halved by x.
proc split_band {ids} {
  global element_x element_domain
  set count [llength $ids]
  if {$count < 2} {
    return [list $ids {}]
  }
  set groups [dict create]
  foreach id [sort_by_x $ids] {
    dict lappend groups $element_domain($id) $id
  }
  set medians {}
  dict for {name members} $groups {
    lappend medians [list $name $element_x([lindex $members [expr {[llength $members] / 2}]])]
  }
  set names {}
  foreach entry [lsort -integer -index 1 $medians] {
    lappend names [lindex $entry 0]
  }

  set best -1
  set best_cost $count
  set west 0
  for {set k 0} {$k < [llength $names] - 1} {incr k} {
    incr west [llength [dict get $groups [lindex $names $k]]]
    set cost [expr {abs(2 * $west - $count)}]
    if {4 * $west >= $count && 4 * $west <= 3 * $count && $cost < $best_cost} {
      set best $k
      set best_cost $cost
    }
  }
  set up {}
  set down {}
  if {$best >= 0} {
    set k 0
    foreach name $names {
      if {$k <= $best} {
        lappend up {*}[dict get $groups $name]
      } else {
        lappend down {*}[dict get $groups $name]
      }
      incr k
    }
    return [list $up $down]
  }

  set largest [lindex $names 0]
  foreach name $names {
    if {[llength [dict get $groups $name]] > [llength [dict get $groups $largest]]} {
      set largest $name
    }
  }
  set side up
  foreach name $names {
    set members [dict get $groups $name]
    if {$name eq $largest} {
      set half [expr {max(1, [llength $members] / 2)}]
      lappend up {*}[lrange $members 0 [expr {$half - 1}]]
      lappend down {*}[lrange $members $half end]
      set side down
    } else {
      lappend $side {*}$members
    }
  }
  return [list $up $down]
}

# Pieces of one chain: its cells of the grid, grouped where they lie within two cells of
# each other, largest piece first
proc chain_pieces {cells chain} {
  set own [dict create]
  dict for {key ids} $cells {
    if {[lindex $key 0] == $chain} {
      dict set own [lrange $key 1 2] [llength $ids]
    }
  }
  set seen [dict create]
  set pieces {}
  dict for {cell count} $own {
    if {[dict exists $seen $cell]} {
      continue
    }
    set piece {}
    set size 0
    set queue [list $cell]
    dict set seen $cell 1
    while {[llength $queue]} {
      set queue [lassign $queue current]
      lappend piece $current
      incr size [dict get $own $current]
      lassign $current cx cy
      for {set dx -2} {$dx <= 2} {incr dx} {
        for {set dy -2} {$dy <= 2} {incr dy} {
          set next [list [expr {$cx + $dx}] [expr {$cy + $dy}]]
          if {[dict exists $own $next] && ![dict exists $seen $next]} {
            dict set seen $next 1
            lappend queue $next
          }
        }
      }
    }
    lappend pieces [list $size $piece]
  }
  set sorted {}
  foreach entry [lsort -integer -decreasing -index 0 $pieces] {
    lappend sorted [lindex $entry 1]
  }
  return $sorted
}

proc piece_members {cells chain piece} {
  set members {}
  foreach cell $piece {
    lappend members {*}[dict get $cells [concat $chain $cell]]
  }
  return $members
}

# Chain with the most flops within two cells of a piece, or -1
proc neighbour_chain {cells chain piece} {
  global chain_count
  set best -1
  set most 0
  for {set other 0} {$other < $chain_count} {incr other} {
    if {$other == $chain} {
      continue
    }
    set count 0
    foreach cell $piece {
      lassign $cell cx cy
      for {set dx -2} {$dx <= 2} {incr dx} {
        for {set dy -2} {$dy <= 2} {incr dy} {
          set key [list $other [expr {$cx + $dx}] [expr {$cy + $dy}]]
          if {[dict exists $cells $key]} {
            incr count [llength [dict get $cells $key]]
          }
        }
      }
    }
    if {$count > $most} {
      set best $other
      set most $count
    }
  }
  return $best
}

# Flops of a chain that lie nearest to a piece of another chain, nearest first, so that
# the flops handed back form one compact group by the piece
proc border_flops {cells chain piece count} {
  global element_x element_y
  set centre_x 0.0
  set centre_y 0.0
  foreach cell $piece {
    lassign $cell cx cy
    set centre_x [expr {$centre_x + $cx}]
    set centre_y [expr {$centre_y + $cy}]
  }
  set centre_x [expr {$centre_x / [llength $piece]}]
  set centre_y [expr {$centre_y / [llength $piece]}]
  set candidates {}
  dict for {key ids} $cells {
    lassign $key owner cx cy
    if {$owner != $chain} {
      continue
    }
    set reach -1
    foreach cell $piece {
      lassign $cell px py
      set span [expr {max(abs($cx - $px), abs($cy - $py))}]
      if {$reach < 0 || $span < $reach} {
        set reach $span
      }
    }
    if {$reach > 3} {
      continue
    }
    foreach id $ids {
      lappend candidates [list $id $reach [expr {hypot($cx - $centre_x, $cy - $centre_y)}]]
    }
  }
  set found {}
  foreach entry [lsort -integer -index 1 [lsort -real -index 2 $candidates]] {
    lappend found [lindex $entry 0]
  }
  return [lrange $found 0 [expr {$count - 1}]]
}

proc branch_change {domains a b} {
  set first [lindex $domains $a]
  set second [lindex $domains $b]
  return [expr {$first ne "" && $second ne "" && $first ne $second}]
}

# Shorten the longest hops of a chain by reversing the stretch between two hops (2-opt),
# keeping both ports as the ends and adding no change of clock branch
proc shorten_hops {order start finish} {
  global element_x element_y element_domain hop_target dbu
  set limit [expr {$hop_target * $dbu}]
  set points [list $start]
  set domains [list ""]
  foreach id $order {
    lappend points [list $element_x($id) $element_y($id)]
    lappend domains $element_domain($id)
  }
  lappend points $finish
  lappend domains ""
  set last [expr {[llength $points] - 1}]
  for {set round 0} {$round < 400} {incr round} {
    # list the hops over the target, longest first
    set long_hops {}
    for {set k 0} {$k < $last} {incr k} {
      lassign [lindex $points $k] x1 y1
      lassign [lindex $points [expr {$k + 1}]] x2 y2
      set length [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
      if {$length > $limit} {
        lappend long_hops [list $k $length]
      }
    }

    # try every other hop as the second cut, until one long hop gets shorter
    set best -1
    foreach entry [lsort -integer -decreasing -index 1 $long_hops] {
      lassign $entry worst worst_length
      set best_length $worst_length
      lassign [lindex $points $worst] ax ay
      lassign [lindex $points [expr {$worst + 1}]] bx by
      for {set j 0} {$j < $last} {incr j} {
        if {abs($j - $worst) < 2} {
          continue
        }
        lassign [lindex $points $j] cx cy
        lassign [lindex $points [expr {$j + 1}]] ex ey
        set old_second [expr {abs($cx - $ex) + abs($cy - $ey)}]
        set first [expr {abs($ax - $cx) + abs($ay - $cy)}]
        set second [expr {abs($bx - $ex) + abs($by - $ey)}]
        set longer [expr {max($first, $second)}]
        if {$longer >= $best_length || $longer >= max($worst_length, $old_second)} {
          continue
        }
        set before [expr {[branch_change $domains $worst [expr {$worst + 1}]] + [branch_change $domains $j [expr {$j + 1}]]}]
        set after [expr {[branch_change $domains $worst $j] + [branch_change $domains [expr {$worst + 1}] [expr {$j + 1}]]}]
        if {$after > $before} {
          continue
        }
        set best $j
        set best_length $longer
      }
      if {$best >= 0} {
        break
      }
    }
    if {$best < 0} {
      break
    }

    # reverse the stretch between the two hops
    set low [expr {min($worst, $best) + 1}]
    set high [expr {max($worst, $best)}]
    set points [lreplace $points $low $high {*}[lreverse [lrange $points $low $high]]]
    set domains [lreplace $domains $low $high {*}[lreverse [lrange $domains $low $high]]]
    set order [lreplace $order [expr {$low - 1}] [expr {$high - 1}] {*}[lreverse [lrange $order [expr {$low - 1}] [expr {$high - 1}]]]]
  }
  return $order
}

# Count the chains from the scan ports
set chain_count 0
while {[$block findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  if {[$block findBTerm "scan_out\[$chain_count\]"] eq "NULL"} {
    error "scan: scan_in\[$chain_count\] has no scan_out\[$chain_count\]"
  }
  incr chain_count
}
if {$chain_count == 0} {
  error "scan: the block has no scan_in ports"
}

# Collect the scan elements: scan flops, and asynchronously reset flops behind their muxes
set scan_enable [[$block findBTerm scan_en] getNet]
set tie_net [$block findNet scan_tie_low]
if {$tie_net eq "NULL"} {
  error "scan: net scan_tie_low is missing, so the scan inputs are not where global placement left them"
}
set element_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    set kind flop
    set scan_input [$inst findITerm SI]
  } elseif {[string match DFFASRHQN* $master]} {
    set kind muxed
    set driver [[[$inst findITerm D] getNet] getFirstOutput]
    set mux [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
    if {$mux eq "NULL" || [$mux findITerm B1] eq "NULL"} {
      error "scan: [$inst getName] has no scan mux ahead of D"
    }
    set scan_input [$mux findITerm B1]
  } elseif {[regexp {^(DFF|DHL|DLL)} $master]} {
    error "scan: [$inst getName] ($master) is not a scan flop"
  } else {
    continue
  }
  if {[$scan_input getNet] ne $tie_net} {
    error "scan: the scan input of [$inst getName] is not on scan_tie_low"
  }
  set id $element_count
  set element_inst($id) $inst
  set element_kind($id) $kind
  set element_input($id) $scan_input
  set element_output($id) [$inst findITerm QN]
  set element_clock($id) [[$inst findITerm CLK] getNet]
  set element_domain($id) [clock_branch $element_clock($id)]
  set inverted $inverted_net([expr {$element_clock($id) eq "NULL" ? "NULL" : [$element_clock($id) getName]}])
  set element_edge($id) [expr {[string match SDFL* $master] != $inverted ? "falling" : "rising"}]
  set box [$inst getBBox]
  set pin_at(input,$id) [pin_location $scan_input]
  set pin_at(output,$id) [pin_location $element_output($id)]
  set element_x($id) [expr {([$box xMin] + [$box xMax]) / 2}]
  set element_y($id) [expr {([$box yMin] + [$box yMax]) / 2}]
  incr element_count
}
puts "scan: $element_count scan elements for $chain_count chains"

# Check the clock of every element and count the domains
set domain_counts [dict create]
for {set id 0} {$id < $element_count} {incr id} {
  if {[regexp {^(unclocked|undriven|driven by)} $element_domain($id)]} {
    error "scan: the clock of [$element_inst($id) getName] is $element_domain($id)"
  }
  dict incr domain_counts $element_domain($id)
}
dict for {domain count} $domain_counts {
  puts [format "scan: %6d elements on %s" $count $domain]
}
set falling_count 0
for {set id 0} {$id < $element_count} {incr id} {
  if {$element_edge($id) eq "falling"} {
    incr falling_count
  }
}
puts "scan: $falling_count elements load on the falling edge"

# Mark synchroniser stages. A first stage is a flop named first_stage (the register of the
# synchroniser wrappers) or one fed straight from a flop on the other clock. A second stage
# is fed straight from a first stage.
for {set id 0} {$id < $element_count} {incr id} {
  set element_of([$element_inst($id) getName]) $id
}
set first_stages {}
for {set id 0} {$id < $element_count} {incr id} {
  set element_sync($id) 0
  set source [data_source [[$element_inst($id) findITerm D] getNet]]
  if {[string match *.first_stage [$element_inst($id) getName]]} {
    set element_sync($id) 1
  } elseif {$source ni {"" port} && [info exists element_of([$source getName])]} {
    set from $element_of([$source getName])
    if {[lindex $element_domain($from) 0] ne [lindex $element_domain($id) 0]} {
      set element_sync($id) 1
    }
  }
  if {$element_sync($id) == 1} {
    lappend first_stages $id
  }
}
for {set id 0} {$id < $element_count} {incr id} {
  if {$element_sync($id) != 0} {
    continue
  }
  set source [data_source [[$element_inst($id) findITerm D] getNet]]
  if {$source ni {"" port} && [info exists element_of([$source getName])]
      && $element_sync($element_of([$source getName])) == 1} {
    set element_sync($id) 2
    set second_stage($element_of([$source getName])) $id
  }
}
set sync_count 0
for {set id 0} {$id < $element_count} {incr id} {
  if {$element_sync($id)} {
    incr sync_count
  }
}
puts "scan: $sync_count synchroniser flops, [llength $first_stages] of them first stages"

# Move each first stage beside its second stage, so that the wire between them and the
# scan hop stay short; the placement stage legalizes it. The first stage's D is an
# asynchronous input, so its own input wire does not matter.
set sync_reach [expr {round(2.0 * $dbu)}]
foreach first $first_stages {
  if {![info exists second_stage($first)]} {
    continue
  }
  set second $second_stage($first)
  if {abs($element_x($first) - $element_x($second)) + abs($element_y($first) - $element_y($second)) <= $sync_reach} {
    continue
  }
  set inst $element_inst($first)
  set beside $element_inst($second)
  lassign [$beside getLocation] x y
  $inst setLocation [expr {$x + [[$beside getMaster] getWidth]}] $y
  if {$element_kind($first) eq "muxed"} {
    [$element_input($first) getInst] setLocation [expr {$x - [[[$element_input($first) getInst] getMaster] getWidth]}] $y
  }
  set box [$inst getBBox]
  set element_x($first) [expr {([$box xMin] + [$box xMax]) / 2}]
  set element_y($first) [expr {([$box yMin] + [$box yMax]) / 2}]
  set pin_at(input,$first) [pin_location $element_input($first)]
  set pin_at(output,$first) [pin_location $element_output($first)]
  puts "scan: [$inst getName] moved beside [$beside getName]"
}

# Cut the elements into strips of equal count, west to east, one chain each
set all_ids {}
for {set id 0} {$id < $element_count} {incr id} {
  lappend all_ids $id
}
set by_x [sort_by_x $all_ids]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach id [lrange $by_x [expr {$chain * $element_count / $chain_count}] \
      [expr {($chain + 1) * $element_count / $chain_count - 1}]] {
    set chain_of($id) $chain
  }
}

# A strip boundary can cut a sliver off a group of flops that lies across it, far from the
# rest of its own strip. Hand each such piece to the chain around it, and take back as many
# flops from that chain where it borders the strip, so that the lengths stay equal.
set cell_size 5.0
set cell_step [expr {round($cell_size * $dbu)}]
for {set pass 0} {$pass < 40} {incr pass} {
  set cells [dict create]
  for {set id 0} {$id < $element_count} {incr id} {
    dict lappend cells "$chain_of($id) [expr {$element_x($id) / $cell_step}] [expr {$element_y($id) / $cell_step}]" $id
  }
  set moved 0
  for {set chain 0} {$chain < $chain_count && !$moved} {incr chain} {
    set pieces [chain_pieces $cells $chain]
    foreach piece [lrange $pieces 1 end] {
      set members [piece_members $cells $chain $piece]
      set owner [neighbour_chain $cells $chain $piece]
      if {$owner < 0} {
        continue
      }
      set returned [border_flops $cells $owner [lindex $pieces 0] [llength $members]]
      if {[llength $returned] < [llength $members]} {
        continue
      }
      foreach id $members {
        set chain_of($id) $owner
      }
      foreach id $returned {
        set chain_of($id) $chain
      }
      puts "scan: [llength $members] flops moved from chain $chain to chain $owner, as many back"
      set moved 1
      break
    }
  }
  if {!$moved} {
    break
  }
}

# Give each port the chain's own flop nearest to it. Ports move to face the chain ends
# later, so a flop traded in from another strip would only leave a long hop inside the
# chain (chain 3 of run F2, 37.7 um). Falling-edge elements are kept for the head of
# the chain (below) and are never anchors.
set anchors [dict create]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] pin {input output} {
    lassign [port_location [$block findBTerm $port]] px py
    set nearest -1
    set nearest_distance 0
    for {set id 0} {$id < $element_count} {incr id} {
      if {$chain_of($id) != $chain || $element_sync($id) || [dict exists $anchors $id]
          || $element_edge($id) eq "falling"} {
        continue
      }
      lassign $pin_at($pin,$id) x y
      set span [expr {abs($x - $px) + abs($y - $py)}]
      if {$nearest < 0 || $span < $nearest_distance} {
        set nearest $id
        set nearest_distance $span
      }
    }
    dict set anchors $nearest $chain
    lappend chain_anchors($chain) $nearest
  }
}

# Put each second stage on its first stage's chain, trading it for that chain's flop
# nearest to it. A lockup latch after a first stage would be a second load on it.
foreach first $first_stages {
  if {![info exists second_stage($first)]} {
    continue
  }
  set second $second_stage($first)
  if {$element_domain($second) ne $element_domain($first)} {
    error "scan: [$element_inst($second) getName] is on another clock branch than [$element_inst($first) getName]"
  }
  set chain $chain_of($first)
  set owner $chain_of($second)
  if {$owner == $chain} {
    continue
  }
  set swap -1
  set swap_distance 0
  for {set id 0} {$id < $element_count} {incr id} {
    if {$chain_of($id) != $chain || $element_sync($id) || [dict exists $anchors $id]} {
      continue
    }
    set span [expr {abs($element_x($id) - $element_x($second)) + abs($element_y($id) - $element_y($second))}]
    if {$swap < 0 || $span < $swap_distance} {
      set swap $id
      set swap_distance $span
    }
  }
  set chain_of($swap) $owner
  set chain_of($second) $chain
  puts "scan: [$element_inst($second) getName] moved to chain $chain after its first stage"
}

set strips [dict create]
for {set id 0} {$id < $element_count} {incr id} {
  dict lappend strips $chain_of($id) $id
}

# Route each chain up its strip and back down, band by band, so that it starts and ends
# by its ports on the south edge. The 2-opt pass then works on hops over 20 um.
set band_height 10.8
set subrow_height 0.54
set hop_target 20.0
set core_bottom [[$block getCoreArea] yMin]
set band_step [expr {round($band_height * $dbu)}]
set chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set strip [dict get $strips $chain]

  # Take the falling-edge elements to the head of the chain, each the nearest to the last. A
  # falling-edge element after a rising-edge one would load its neighbour's new bit at the
  # end of the cycle and lose the bit that the neighbour captured.
  set falling {}
  set rising {}
  foreach id $strip {
    if {$element_edge($id) eq "falling"} {
      lappend falling $id
    } else {
      lappend rising $id
    }
  }
  set start [port_location [$block findBTerm "scan_in\[$chain\]"]]
  set head {}
  while {[llength $falling]} {
    set nearest [lindex $falling 0]
    foreach id $falling {
      if {[distance $start $pin_at(input,$id)] < [distance $start $pin_at(input,$nearest)]} {
        set nearest $id
      }
    }
    lappend head $nearest
    set falling [lsearch -all -inline -not -exact -integer $falling $nearest]
    set start $pin_at(output,$nearest)
  }
  set strip $rising

  # Split each band into the way up and the way down
  set bands [dict create]
  foreach id $strip {
    dict lappend bands [expr {($element_y($id) - $core_bottom) / $band_step}] $id
  }
  set band_keys [lsort -integer [dict keys $bands]]
  set up_parts [dict create]
  set down_parts [dict create]
  foreach key $band_keys {
    lassign [split_band [dict get $bands $key]] up down
    dict set up_parts $key $up
    dict set down_parts $key $down
  }
  set route {}
  foreach key $band_keys {
    lappend route [list $key 1]
  }
  foreach key [lreverse $band_keys] {
    lappend route [list $key 0]
  }

  # Walk the route from scan_in, or from the head, to scan_out
  set position $start
  set domain ""
  set order {}
  for {set index 0} {$index < [llength $route]} {incr index} {
    lassign [lindex $route $index] key upward
    set ids [expr {$upward ? [dict get $up_parts $key] : [dict get $down_parts $key]}]
    if {[llength $ids] == 0} {
      continue
    }
    set following [dict create]
    foreach later [lrange $route [expr {$index + 1}] end] {
      lassign $later later_key later_upward
      set later_ids [expr {$later_upward ? [dict get $up_parts $later_key] : [dict get $down_parts $later_key]}]
      if {[llength $later_ids]} {
        foreach id $later_ids {
          dict incr following $element_domain($id)
        }
        break
      }
    }
    lassign [order_part $ids $upward $position $domain $following] part position domain
    lappend order {*}$part
  }

  # Start and end on the flops nearest the ports; a chain with a head starts after it
  lassign $chain_anchors($chain) first_flop last_flop
  set ends [expr {[llength $head] ? [list $last_flop] : [list $first_flop $last_flop]}]
  foreach anchor $ends {
    set index [lsearch -exact -integer $order $anchor]
    set order [lreplace $order $index $index]
  }
  set order [concat [lrange $ends 0 end-1] $order [list $last_flop]]
  set order [shorten_hops $order $start [port_location [$block findBTerm "scan_out\[$chain\]"]]]

  # Keep synchroniser flops off both ends of the chain
  for {set index [expr {[llength $order] - 1}]} {$index > 0 && $element_sync([lindex $order $index])} {incr index -1} {}
  if {$index < [llength $order] - 1} {
    set flop [lindex $order $index]
    set order [concat [lreplace $order $index $index] [list $flop]]
  }
  for {set index 0} {$index < [llength $order] - 1 && $element_sync([lindex $order $index])} {incr index} {}
  if {$index > 0} {
    set flop [lindex $order $index]
    set order [concat [list $flop] [lreplace $order $index $index]]
  }

  # Follow each first stage with its own second stage
  foreach first $first_stages {
    if {$chain_of($first) != $chain || ![info exists second_stage($first)]} {
      continue
    }
    set second $second_stage($first)
    set index [lsearch -exact -integer $order $second]
    set order [lreplace $order $index $index]
    set index [lsearch -exact -integer $order $first]
    set order [linsert $order [expr {$index + 1}] $second]
  }
  lappend chains [concat $head $order]
}

# Move each chain's ports along the south edge to face its end flops, on free M5 tracks,
# since the placer leaves the south band thin and a port hop would otherwise be long
set die_box [$block getDieArea]
set track_pitch [expr {round(0.048 * $dbu)}]
set track_offset [expr {round(0.012 * $dbu)}]
set pin_spacing [expr {round(0.192 * $dbu)}]
set taken {}
foreach bterm [$block getBTerms] {
  if {[string match scan_in* [$bterm getName]] || [string match scan_out* [$bterm getName]]} {
    continue
  }
  set box [$bterm getBBox]
  if {[llength [$bterm getBPins]] > 0 && [$box yMin] == [$die_box yMin]} {
    lappend taken [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] location \
      [list $pin_at(input,[lindex $order 0]) $pin_at(output,[lindex $order end])] {
    set x [expr {$track_offset + $track_pitch * round(double([lindex $location 0] - $track_offset) / $track_pitch)}]
    for {set step 0} {$step < 400} {incr step} {
      set candidate [expr {$x + (($step + 1) / 2) * $track_pitch * ($step % 2 ? 1 : -1)}]
      set clear [expr {$candidate > [$die_box xMin] + 2 * $dbu && $candidate < [$die_box xMax] - 2 * $dbu}]
      foreach other $taken {
        if {abs($other - $candidate) < $pin_spacing} {
          set clear 0
          break
        }
      }
      if {$clear} {
        break
      }
    }
    if {!$clear} {
      error "scan: no free track on the south edge near $port"
    }
    place_pin -pin_name $port -layer M5 -location [list [expr {double($candidate) / $dbu}] 0.1] -pin_size {0.024 0.2}
    lappend taken $candidate
  }
}
puts "scan: ports moved to face the chain ends"

# Where the nearest element still lies beyond reach of its port (the placer leaves the
# south-west and south-east corners without flops), move that element straight towards
# the port, so that the port hop is port_reach; the placement stage legalizes it.
set port_reach 24.0
set pulled 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  foreach port [list "scan_in\[$chain\]" "scan_out\[$chain\]"] id [list [lindex $order 0] [lindex $order end]] \
      pin {input output} {
    set port_at [port_location [$block findBTerm $port]]
    set excess [expr {[distance $port_at $pin_at($pin,$id)] - $port_reach}]
    if {$excess <= 0} {
      continue
    }
    # The cell that carries the pin: the mux ahead of a muxed element's scan input
    set inst [expr {$pin eq "input" ? [$element_input($id) getInst] : $element_inst($id)}]
    lassign [$inst getLocation] x y
    set y [expr {max([[$block getCoreArea] yMin], $y - round($excess * $dbu))}]
    $inst setLocation $x $y
    set pin_at(input,$id) [pin_location $element_input($id)]
    set pin_at(output,$id) [pin_location $element_output($id)]
    puts [format "scan: %s moved %.1f um towards %s" [$inst getName] $excess $port]
    incr pulled

    # Pull the next elements after it, so that no hop behind the moved end grows past the target
    set step [expr {$pin eq "input" ? 1 : -1}]
    set index [expr {$pin eq "input" ? 0 : [llength $order] - 1}]
    for {set count 0} {$count < 16} {incr count} {
      set previous [lindex $order $index]
      incr index $step
      set current [lindex $order $index]
      set hop [expr {$pin eq "input" ? [distance $pin_at(output,$previous) $pin_at(input,$current)] \
        : [distance $pin_at(output,$current) $pin_at(input,$previous)]}]
      set rise [expr {([lindex $pin_at(input,$current) 1] - [lindex $pin_at(output,$previous) 1]) / double($dbu)}]
      set excess [expr {min($hop - $hop_target, $rise)}]
      if {$excess <= 0} {
        break
      }
      set cells [list $element_inst($current)]
      if {$element_kind($current) eq "muxed"} {
        lappend cells [$element_input($current) getInst]
      }
      foreach inst $cells {
        lassign [$inst getLocation] x y
        $inst setLocation $x [expr {max([[$block getCoreArea] yMin], $y - round($excess * $dbu))}]
      }
      set pin_at(input,$current) [pin_location $element_input($current)]
      set pin_at(output,$current) [pin_location $element_output($current)]
      puts [format "scan: %s moved %.1f um after the end of chain %d" [$element_inst($current) getName] $excess $chain]
    }
  }
}
puts "scan: $pulled chain ends moved towards their ports"

# Stitch each chain, with a lockup latch wherever the clock branch changes after a rising-edge
# flop. The latch takes the launching flop's clock and is open while it is low, so the next
# flop captures the value held since the launching edge for any skew under half a period.
# A falling-edge element already launches half a period ahead of the next rising edge, so
# it takes no latch.
set lockup_cell DLLx1_ASAP7_75t_$primary_vt
set lockup_master [$db findMaster $lockup_cell]
if {$lockup_master eq "NULL"} {
  error "scan: lockup latch $lockup_cell is not in the libraries"
}
set summary {}
set records {}
set lockup_total 0
set old_outputs {}
set max_hop 30.0
set long_hops {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set order [lindex $chains $chain]
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $net
  }
  set driver_location [port_location $in_port]
  set driver_domain ""
  set driver_clock NULL
  set driver_edge ""
  set longest 0.0
  set wire 0.0
  set lockups 0
  set lines {}
  set position 0
  foreach id $order {
    set target [pin_location $element_input($id)]

    # Insert a lockup latch at the middle of the hop
    set change [expr {$driver_domain ne "" && $driver_domain ne $element_domain($id)}]
    if {$change && $driver_edge eq "falling" && $element_edge($id) eq "falling"} {
      error "scan: chain $chain passes from $driver_domain to $element_domain($id) between falling-edge elements"
    }
    if {$change && $driver_edge eq "rising"} {
      set name "scan_lockup_${chain}_$lockups"
      set latch [odb::dbInst_create $block $lockup_master $name]
      set latch_out [odb::dbNet_create $block ${name}_q]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect $driver_clock
      [$latch findITerm Q] connect $latch_out
      $latch setLocation \
        [expr {([lindex $driver_location 0] + [lindex $target 0]) / 2 - [$lockup_master getWidth] / 2}] \
        [expr {([lindex $driver_location 1] + [lindex $target 1]) / 2 - [$lockup_master getHeight] / 2}]
      $latch setPlacementStatus PLACED
      set hop [distance $driver_location [pin_location [$latch findITerm D]]]
      if {$hop > $max_hop} {
        lappend long_hops [format "chain %d into %s %.1f um" $chain $name $hop]
      }
      set longest [expr {max($longest, $hop)}]
      set wire [expr {$wire + $hop}]
      incr position
      lappend lines [format "  %d %s %s lockup non-inverting level" $position $name $lockup_cell]
      set net $latch_out
      set driver_location [pin_location [$latch findITerm Q]]
      incr lockups
    }

    # Connect the scan input to the driver
    set hop [distance $driver_location $target]
    if {$hop > $max_hop} {
      lappend long_hops [format "chain %d into %s %.1f um" $chain [$element_inst($id) getName] $hop]
    }
    set longest [expr {max($longest, $hop)}]
    set wire [expr {$wire + $hop}]
    $element_input($id) disconnect
    $element_input($id) connect $net
    incr position
    lappend lines [format "  %d %s %s %s inverting %s" $position [string map {\\ ""} [$element_inst($id) getName]] \
      [[$element_inst($id) getMaster] getName] $element_kind($id) $element_edge($id)]

    # Take the chain on from QN
    set net [$element_output($id) getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$element_inst($id) getName]_scan_q"]
      $element_output($id) connect $net
    }
    set driver_location [pin_location $element_output($id)]
    set driver_domain $element_domain($id)
    set driver_clock $element_clock($id)
    set driver_edge $element_edge($id)
  }

  # Drive scan_out from the last flop instead of its constant
  set constant [$out_port getNet]
  $out_port disconnect
  lappend old_outputs $constant
  $out_port connect $net
  set hop [distance $driver_location [port_location $out_port]]
  if {$hop > $max_hop} {
    lappend long_hops [format "chain %d into scan_out\[%d\] %.1f um" $chain $chain $hop]
  }
  set longest [expr {max($longest, $hop)}]
  set wire [expr {$wire + $hop}]

  set in_hop [distance [port_location $in_port] [pin_location $element_input([lindex $order 0])]]
  lappend summary [list $chain [llength $order] $longest $lockups $in_hop $hop $wire]
  lappend records [format "chain %d in scan_in\[%d\] out scan_out\[%d\] length %d" $chain $chain $chain [llength $order]]
  lappend records {*}$lines
  incr lockup_total $lockups
  puts [format "scan: chain %2d stitched, %d flops, %d lockups, longest hop %.1f um" $chain [llength $order] $lockups $longest]
}

# Remove the constants that drove scan_out, and the buffers between them
set pending $old_outputs
set removed 0
while {[llength $pending]} {
  set pending [lassign $pending net]
  if {$net eq "NULL" || [$net getBTermCount] > 0} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
      error "scan: scan_out was driven by [$inst getName], which is not a constant"
    }
    set input [$inst findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL" && [$input getNet] ni $pending} {
      lappend pending [$input getNet]
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  odb::dbNet_destroy $net
}
puts "scan: $removed constant cells removed from scan_out"

# Remove the scan input tie, which must have no loads left
foreach iterm [$tie_net getITerms] {
  if {[$iterm isInputSignal]} {
    error "scan: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] is still on scan_tie_low"
  }
}
odb::dbInst_destroy [$block findInst scan_tie_low]
odb::dbNet_destroy $tie_net
global_connect

# Write the chain order
set chain_file $reports/scan_chains.txt
file mkdir $reports
set file [open $chain_file w]
puts $file "# Scan chain order of sce, generated by flow/scan_stitch.tcl in placement"
puts $file "# One line per element from scan_in to scan_out: position, instance, master, kind, polarity, edge."
puts $file "# Every flop shifts from QN, so it inverts. The edge is the clock edge that loads a flop;"
puts $file "# falling-edge flops come first in their chain. Lockup latches (edge level) pass data within"
puts $file "# the cycle and are not counted in the length, which is the number of shift cycles. Instance"
puts $file "# names are those of the flat netlist, without the database's escapes."
puts $file [join $records \n]
close $file
puts "scan: chain order written to $chain_file"

# Report the chains
set lengths {}
foreach row $summary {
  lappend lengths [lindex $row 1]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest_chain [tcl::mathfunc::max {*}$lengths]
set table [format "%-5s %6s %9s %7s %8s %8s %9s" chain length "hop (um)" lockups "in (um)" "out (um)" "wire (um)"]
foreach row $summary {
  append table \n [format "%-5d %6d %9.1f %7d %8.1f %8.1f %9.0f" {*}$row]
}
append table \n [format "lengths %d to %d (%.2f %% apart), %d lockup latches, %d falling-edge elements at chain heads, %d hops over %.0f um" \
  $shortest $longest_chain [expr {100.0 * ($longest_chain - $shortest) / $shortest}] $lockup_total $falling_count \
  [llength $long_hops] $max_hop]
foreach hop $long_hops {
  append table \n "  $hop"
}
set file [open $reports/scan_summary.txt w]
puts $file $table
close $file
puts $table
