# Scan chain check
set chain_count 16
set length_spread 0.02
set max_hop 30.0
source [file join [file dirname [info script]] check_report.tcl]
load_open_items chains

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

proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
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
  if {$branch eq ""} {
    set branch "too deep"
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
    } elseif {[$inst findITerm B2] ne "NULL" && [from_port [[$inst findITerm B2] getNet] scan_en]} {
      set net [[$inst findITerm A1] getNet]
    } else {
      return $inst
    }
  }
  return ""
}

# Whether a net comes from a port through buffers alone
proc from_port {net port} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Scan inputs and output ports reached from a net through buffers
proc scan_sinks {net} {
  global element_of_input
  set sinks {}
  set nets [list $net]
  for {set depth 0} {$depth < 32 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend sinks [list port $bterm]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set key "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {[info exists element_of_input($key)]} {
          lappend sinks [list element $element_of_input($key) $iterm]
        } elseif {[is_buffer [$iterm getInst]]} {
          set output [[$iterm getInst] findITerm Y]
          if {[$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  return $sinks
}

proc run_checks {} {
  global chain_count length_spread max_hop failures element_of_input inverted_net
  if {![info exists ::env(CHECK_ODB)] || ![info exists ::env(CHAIN_FILE)]} {
    error "CHECK_ODB and CHAIN_FILE must name the placed database and the chain file"
  }
  set database $::env(CHECK_ODB)
  set chain_file $::env(CHAIN_FILE)
  foreach path [list $database $chain_file] {
    if {![file readable $path]} {
      error "$path cannot be read"
    }
  }
  puts "check_chains: reading $database"
  read_db $database
  set block [ord::get_db_block]

  # Collect the scan elements and their scan inputs
  set unscanned {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {[string match SDF* $master]} {
      set element_of_input($name/SI) $name
      set kind($name) flop
      set input($name) [$inst findITerm SI]
      set output($name) [$inst findITerm QN]
    } elseif {[string match DFFASRHQN* $master]} {
      set driver [[[$inst findITerm D] getNet] getFirstOutput]
      set mux [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
      if {$mux eq "NULL" || [$mux findITerm B1] eq "NULL" || ![from_port [[$mux findITerm B2] getNet] scan_en]} {
        lappend unscanned $name
        continue
      }
      set element_of_input([$mux getName]/B1) $name
      set kind($name) muxed
      set input($name) [$mux findITerm B1]
      set output($name) [$inst findITerm QN]
    } elseif {[string match DLL* $master]} {
      set element_of_input($name/D) $name
      set kind($name) lockup
      set input($name) [$inst findITerm D]
      set output($name) [$inst findITerm Q]
    } elseif {[regexp {^(DFF|DHL|SDF)} $master]} {
      lappend unscanned $name
      continue
    } else {
      continue
    }
    set instance($name) $inst
    set clock [[$inst findITerm CLK] getNet]
    set domain($name) [clock_branch $clock]

    # The edge that loads a flop: the cell's own, turned over by an inverted clock
    set inverted $inverted_net([expr {$clock eq "NULL" ? "NULL" : [$clock getName]}])
    if {$kind($name) eq "lockup"} {
      set edge($name) level
    } else {
      set edge($name) [expr {[string match SDFL* $master] != $inverted ? "falling" : "rising"}]
    }
  }
  set flops {}
  set lockups {}
  foreach name [array names kind] {
    if {$kind($name) eq "lockup"} {
      lappend lockups $name
    } else {
      lappend flops $name
    }
  }
  report flops [expr {[llength $unscanned] == 0}] \
    "[llength $flops] scan flops, [llength $lockups] lockup latches, [llength $unscanned] flops without scan[expr {[llength $unscanned] ? " ([lrange $unscanned 0 4])" : ""}]"
  set unclocked {}
  foreach name [array names domain] {
    if {[regexp {^(unclocked|undriven|driven by|too deep)} $domain($name)]} {
      lappend unclocked "$name ($domain($name))"
    }
  }
  report clocks [expr {[llength $unclocked] == 0}] "[llength $unclocked] elements without a traced clock[expr {[llength $unclocked] ? ": [lrange $unclocked 0 4]" : ""}]"

  # Trace every chain from its scan_in port
  set ports 0
  foreach bterm [$block getBTerms] {
    if {[regexp {^scan_in\[\d+\]$} [$bterm getName]]} {
      incr ports
    }
  }
  report ports [expr {$ports == $chain_count}] "$ports scan_in ports, $chain_count chains specified"
  set traced {}
  set trace_faults {}
  set visits [dict create]
  for {set chain 0} {$chain < $ports} {incr chain} {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set net [$in_port getNet]
    set from [port_location $in_port]
    set members {}
    set hops {}
    set ending ""
    for {set step 0} {$step <= [array size kind] && $net ne "NULL"} {incr step} {
      set sinks [scan_sinks $net]
      if {[llength $sinks] != 1} {
        set ending "[llength $sinks] scan loads on net [$net getName]"
        break
      }
      lassign [lindex $sinks 0] type target pin
      if {$type eq "port"} {
        lappend hops [distance $from [port_location $target]]
        set ending [$target getName]
        break
      }
      if {[dict exists $visits $target]} {
        set ending "$target reached again"
        break
      }
      dict set visits $target $chain
      lappend members $target
      lappend hops [distance $from [pin_location $pin]]
      set from [pin_location $output($target)]
      set net [$output($target) getNet]
    }
    if {$ending ne "scan_out\[$chain\]"} {
      lappend trace_faults "chain $chain: [expr {$ending eq "" ? "ends on an open output" : $ending}]"
    }
    lappend traced [list $members $hops]
  }
  report trace [expr {[llength $trace_faults] == 0}] \
    "[llength $traced] chains traced from scan_in to scan_out[expr {[llength $trace_faults] ? ", [join [lrange $trace_faults 0 3] {; }]" : ""}]"

  # Check that every scan flop and latch is on a chain once
  set missed 0
  foreach name [array names kind] {
    if {![dict exists $visits $name]} {
      incr missed
    }
  }
  report coverage [expr {$missed == 0}] "[dict size $visits] of [array size kind] scan flops and latches on a chain, $missed off every chain"

  # Count the lengths in flops
  set lengths {}
  foreach chain $traced {
    set length 0
    foreach name [lindex $chain 0] {
      if {$kind($name) ne "lockup"} {
        incr length
      }
    }
    lappend lengths $length
  }
  set shortest [tcl::mathfunc::min {*}$lengths]
  set longest [tcl::mathfunc::max {*}$lengths]
  set spread [expr {$shortest > 0 ? ($longest - $shortest) / double($shortest) : 1.0}]
  report lengths [expr {$shortest > 0 && $spread <= $length_spread}] \
    [format "%d to %d flops, %.2f %% apart (limit %.0f %%)" $shortest $longest [expr {100 * $spread}] [expr {100 * $length_spread}]]

  # Measure the hops from each driving pin to the next scan input, and from and to the ports
  set worst 0.0
  set worst_at ""
  set over 0
  set port_worst 0.0
  set port_worst_at ""
  set port_over {}
  for {set index 0} {$index < [llength $traced]} {incr index} {
    lassign [lindex $traced $index] members hops
    set last [expr {[llength $hops] - 1}]
    for {set position 0} {$position <= $last} {incr position} {
      set hop [lindex $hops $position]
      if {$position == 0 || $position == $last} {
        set port [expr {$position == 0 ? "scan_in\[$index\]" : "scan_out\[$index\]"}]
        if {$hop > $max_hop} {
          lappend port_over [format "%s %.1f" $port $hop]
        }
        if {$hop > $port_worst} {
          set port_worst $hop
          set port_worst_at $port
        }
        continue
      }
      if {$hop > $max_hop} {
        incr over
      }
      if {$hop > $worst} {
        set worst $hop
        set worst_at "chain $index into [lindex $members $position]"
      }
    }
  }
  report hops [expr {$over == 0 && $worst > 0}] [format "longest %.1f um (%s), %d over %.0f um" $worst $worst_at $over $max_hop]
  report port_hops [expr {[llength $port_over] == 0 && $port_worst > 0}] \
    [format "longest %.1f um (%s), %d over %.0f um%s" $port_worst $port_worst_at [llength $port_over] $max_hop \
      [expr {[llength $port_over] ? " ([join $port_over {, }] um)" : ""}]]

  # Look for a lockup latch on the launching clock at every change of clock branch
  set missing {}
  set wrong_clock {}
  set needless 0
  set passes 0
  set falling_passes 0
  for {set index 0} {$index < [llength $traced]} {incr index} {
    set previous ""
    set latches {}
    foreach name [lindex $traced $index 0] {
      if {$kind($name) eq "lockup"} {
        lappend latches $name
        continue
      }
      # A falling-edge element launches half a period ahead of the next rising edge and takes
      # no latch; one behind it would open on the rising edge and pass the new bit at once.
      if {$previous ne ""} {
        if {$domain($previous) ne $domain($name) && $edge($previous) eq "rising"} {
          incr passes
          if {[llength $latches] == 0} {
            lappend missing "chain $index: $previous to $name"
          } elseif {$domain([lindex $latches 0]) ne $domain($previous)} {
            lappend wrong_clock "chain $index: [lindex $latches 0]"
          }
        } elseif {$edge($previous) eq "falling" && [llength $latches]} {
          lappend wrong_clock "chain $index: [lindex $latches 0] after falling-edge $previous"
        } elseif {$domain($previous) ne $domain($name) && $edge($name) eq "falling"} {
          incr passes
          lappend missing "chain $index: falling-edge $previous to falling-edge $name"
        } elseif {$domain($previous) ne $domain($name)} {
          incr passes
          incr falling_passes
        } elseif {[llength $latches]} {
          incr needless [llength $latches]
        }
      }
      set previous $name
      set latches {}
    }
  }
  report lockups [expr {[llength $missing] == 0 && [llength $wrong_clock] == 0}] \
    "$passes changes of clock branch ($falling_passes after a falling-edge element, which needs no latch), [llength $missing] without a lockup, [llength $wrong_clock] latched on the wrong clock, $needless latches with no change[expr {[llength $missing] + [llength $wrong_clock] ? ": [lrange [concat $missing $wrong_clock] 0 3]" : ""}]"

  # Look for falling-edge elements behind a rising-edge flop. Such an element loads the flop's
  # new bit at the end of the cycle, so the bit that the flop captured is lost.
  set falling 0
  set behind {}
  for {set index 0} {$index < [llength $traced]} {incr index} {
    set rising ""
    foreach name [lindex $traced $index 0] {
      if {$edge($name) eq "rising"} {
        set rising $name
      } elseif {$edge($name) eq "falling"} {
        incr falling
        if {$rising ne ""} {
          lappend behind "chain $index: $name after $rising"
        }
      }
    }
  }
  report falling_heads [expr {[llength $behind] == 0}] \
    "$falling falling-edge elements, [llength $behind] behind a rising-edge flop[expr {[llength $behind] ? ": [lrange $behind 0 3]" : ""}]"

  # Look for synchroniser stages at the chain ends
  set first_stages 0
  set sync_stages 0
  foreach name [array names kind] {
    set stage($name) 0
    if {$kind($name) eq "lockup"} {
      continue
    }
    set source [data_source [[$instance($name) findITerm D] getNet]]
    if {[string match *.first_stage $name]} {
      set stage($name) 1
    } elseif {$source ni {"" port} && [info exists domain([$source getName])]
        && [lindex $domain([$source getName]) 0] ne [lindex $domain($name) 0]} {
      set stage($name) 1
    }
  }
  foreach name [array names kind] {
    if {$kind($name) ne "lockup" && $stage($name) == 0} {
      set source [data_source [[$instance($name) findITerm D] getNet]]
      if {$source ni {"" port} && [info exists stage([$source getName])] && $stage([$source getName]) == 1} {
        set stage($name) 2
        set second_stage([$source getName]) $name
      }
    }
    if {$stage($name) == 1} {
      incr first_stages
    }
    if {$stage($name) != 0} {
      incr sync_stages
    }
  }
  set bad_ends {}
  set sync_ends {}
  for {set index 0} {$index < [llength $traced]} {incr index} {
    set chain_flops {}
    foreach name [lindex $traced $index 0] {
      if {$kind($name) ne "lockup"} {
        lappend chain_flops $name
      }
    }
    if {[llength $chain_flops] == 0} {
      continue
    }
    if {$stage([lindex $chain_flops end]) == 1} {
      lappend bad_ends "chain $index ends on [lindex $chain_flops end]"
    }
    foreach name [list [lindex $chain_flops 0] [lindex $chain_flops end]] {
      if {$stage($name) != 0} {
        lappend sync_ends "chain $index: $name"
      }
    }
  }
  report sync_ends [expr {[llength $bad_ends] == 0 && [llength $sync_ends] == 0 && $first_stages > 0}] \
    "$sync_stages synchroniser flops ($first_stages first stages), [llength $bad_ends] chains end on a first stage, [llength $sync_ends] synchroniser flops at chain ends[expr {[llength $sync_ends] ? ": [lrange $sync_ends 0 3]" : ""}]"

  # Look at the element after each first stage: its own second stage where it has one,
  # and never a lockup latch, which would be a second load on the first stage
  set sync_loads {}
  set checked_pairs 0
  foreach chain $traced {
    set names [lindex $chain 0]
    for {set index 0} {$index < [llength $names] - 1} {incr index} {
      set name [lindex $names $index]
      if {$kind($name) eq "lockup" || $stage($name) != 1} {
        continue
      }
      set next [lindex $names [expr {$index + 1}]]
      incr checked_pairs
      if {$kind($next) eq "lockup"} {
        lappend sync_loads "$name feeds $next"
      } elseif {[info exists second_stage($name)] && $next ne $second_stage($name)} {
        lappend sync_loads "$name feeds $next, not $second_stage($name)"
      }
    }
  }
  report sync_pairs [expr {[llength $sync_loads] == 0 && $checked_pairs == $first_stages}] \
    "$checked_pairs of $first_stages first stages followed in their chain, [llength $sync_loads] by another element than their second stage[expr {[llength $sync_loads] ? ": [lrange $sync_loads 0 3]" : ""}]"

  # Trace scan enable to every clock gate and scan flop. A scan mux counts as one only with
  # its B2 on scan_en, so the muxed flops were held to it above.
  set gates 0
  set off {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      incr gates
    } elseif {![string match SDF* $master]} {
      continue
    }
    if {![from_port [[$inst findITerm SE] getNet] scan_en]} {
      lappend off [$inst getName]
    }
  }
  report scan_enable [expr {[llength $off] == 0 && $gates > 0}] \
    "$gates clock gates, [llength $off] clock gate or flop enables not on scan_en[expr {[llength $off] ? ": [lrange $off 0 3]" : ""}]"

  # Compare the chain file with the traced nets
  set file [open $chain_file]
  set lines [split [read $file] \n]
  close $file
  set listed {}
  set header_faults {}
  set unparsed {}
  set current -1
  foreach line $lines {
    if {[string trim $line] eq "" || [string match "#*" $line]} {
      continue
    }
    if {[regexp {^chain (\d+) in scan_in\[(\d+)\] out scan_out\[(\d+)\] length (\d+)$} $line -> index in out length]} {
      if {$index != $in || $index != $out || $index != [llength $listed]} {
        lappend header_faults "chain $index out of order or on other ports"
      }
      set current [llength $listed]
      lappend listed $length
      set rows_of($current) {}
    } elseif {$current >= 0 && [regexp {^  (\d+) (\S+) (\S+) (flop|muxed|lockup) (inverting|non-inverting) (rising|falling|level)$} \
        $line -> position name master type polarity element_edge]} {
      lappend rows_of($current) [list $position $name $master $type $polarity $element_edge]
    } else {
      lappend unparsed $line
    }
  }
  set mismatches {}
  if {[llength $listed] != [llength $traced]} {
    lappend mismatches "[llength $listed] chains listed, [llength $traced] traced"
  }
  for {set index 0} {$index < min([llength $listed], [llength $traced])} {incr index} {
    set length [lindex $listed $index]
    set rows $rows_of($index)
    set members [lindex $traced $index 0]
    if {$length != [lindex $lengths $index]} {
      lappend mismatches "chain $index length $length listed, [lindex $lengths $index] traced"
    }
    if {[llength $rows] != [llength $members]} {
      lappend mismatches "chain $index has [llength $rows] elements listed, [llength $members] traced"
    }
    for {set position 0} {$position < min([llength $rows], [llength $members])} {incr position} {
      set row [lindex $rows $position]
      set name [lindex $members $position]
      set expected [list [expr {$position + 1}] [string map {\\ ""} $name] [[$instance($name) getMaster] getName] $kind($name) \
        [expr {$kind($name) eq "lockup" ? "non-inverting" : "inverting"}] $edge($name)]
      if {$row ne $expected} {
        lappend mismatches "chain $index: listed {$row}, traced {$expected}"
      }
    }
  }
  report chain_file [expr {[llength $mismatches] == 0 && [llength $unparsed] == 0 && [llength $header_faults] == 0}] \
    "[llength $listed] chains in $chain_file, [llength $mismatches] differences from the nets, [llength $unparsed] unparsed lines[expr {[llength $mismatches] + [llength $unparsed] + [llength $header_faults] ? ": [lrange [concat $header_faults $mismatches $unparsed] 0 2]" : ""}]"
}

if {[catch {run_checks} message]} {
  report run 0 $message
}
if {$failures} {
  puts "check_chains: $failures checks failed"
  exit 1
}
puts [no_failure_line check_chains]
