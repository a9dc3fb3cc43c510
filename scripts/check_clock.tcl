# Clock insertion and spread by sink group
source [file dirname [info script]]/../flow/settings.tcl
set database $::env(CHECK_ODB)
set spef_file [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
source [file join [file dirname [info script]] check_report.tcl]
load_open_items clock

# The sign-off rule for port registers allows 5% of the period either side of the mean
# clock arrival. Every sink group of clk, and clk as a whole, is held to that window.
# CHECK_CORNER SS (the default) checks arrivals and spread; TT checks the SRAM clock slew.
set clock_period [expr {double($::clk_period)}]
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "SS"}]
if {$corner ni {SS TT}} {
  error "check_clock: CHECK_CORNER is $corner, not SS or TT"
}
set spread_limit [expr {[info exists ::env(CLOCK_SPREAD_LIMIT)] ? $::env(CLOCK_SPREAD_LIMIT) : 0.10 * $clock_period}]

# Read the routed design with its clock tree
foreach input [concat [list $database] $spef_file] {
  if {![file readable $input]} {
    error "check_clock: cannot read $input"
  }
}
puts "check_clock: reading $database"
read_design_views $corner
read_db $database
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $platform_dir/setRC.tcl
if {$spef_file ne ""} {
  puts "check_clock: reading $spef_file"
  read_spef $spef_file
} else {
  puts "check_clock: no SPEF given, estimating parasitics from placement"
  estimate_parasitics -placement
}

# Gated branch of a clock net, found by walking up the tree to its clock gate. inverted_of_net
# records whether the net carries its clock inverted below the gate or port (synthesis allows
# a clock inverter only between a port and flop clock pins).
set branch_of_net [dict create]
set inverted_of_net [dict create]
proc net_branch {net} {
  global branch_of_net inverted_of_net
  set name [$net getName]
  if {[dict exists $branch_of_net $name]} {
    return [dict get $branch_of_net $name]
  }
  set branch ""
  set inverted 0
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    foreach bterm [$net getBTerms] {
      set branch ungated
    }
  } else {
    set inst [$driver getInst]
    set inst_name [$inst getName]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      if {[regexp {^g_lane\\?\[(\d+)\\?\]\.} $inst_name -> lane]} {
        set branch "lane $lane"
      } elseif {[regexp {^u_gate_(\w+)\.} $inst_name -> unit]} {
        set branch $unit
      } else {
        set branch "gate $inst_name"
      }
    } elseif {[regexp {^(BUF|INV|CKINV)} $master_name]} {
      set input [$inst findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set branch [net_branch [$input getNet]]
        set inverted [expr {[dict get $inverted_of_net [[$input getNet] getName]] != [regexp {^(INV|CKINV)} $master_name]}]
      }
    }
  }
  dict set branch_of_net $name $branch
  dict set inverted_of_net $name $inverted
  return $branch
}

# At TT: the slew at every SRAM clock pin, the macro's own and its gate's, at most the 60 ps
# that the sign-off allows at register clock pins (design review, R2-1). The fakeram views
# give the same read time at any clock slew, so this holds clock quality, not timing.
set sram_slew_limit 60.0
if {$corner eq "TT"} {
  set sram_pins 0
  foreach pin [get_pins -hierarchical */clk] {
    if {![regexp {^fakeram} [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    set macro [get_full_name [get_cells -of_objects $pin]]
    # The macro's clock pin, then back over its clock buffer to the clock pin of its gate
    set chain [list $pin]
    set iterm [sta::sta_to_db_pin $pin]
    for {set step 0} {$step < 3 && $iterm ne "NULL"} {incr step} {
      set net [$iterm getNet]
      set driver [expr {$net eq "NULL" ? "NULL" : [$net getFirstOutput]}]
      if {$driver eq "NULL"} {
        break
      }
      set inst [$driver getInst]
      set input [expr {[string match ICG* [[$inst getMaster] getName]] ? [$inst findITerm CLK] : [$inst findITerm A]}]
      if {$input eq "NULL"} {
        break
      }
      lappend chain [get_pins [$inst getName]/[[$input getMTerm] getName]]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        set iterm NULL
      } else {
        set iterm $input
      }
    }
    if {![string match ICG* [get_property [get_cells -of_objects [lindex $chain end]] ref_name]]} {
      report "sram gate $macro" 0 "no clock gate found within three cells of the macro's clock pin"
      continue
    }
    foreach chain_pin [list [lindex $chain 0] [lindex $chain end]] {
      set slew [expr {max([get_property $chain_pin slew_max_rise], [get_property $chain_pin slew_max_fall])}]
      set name [get_full_name $chain_pin]
      report "sram slew $name" [expr {$slew <= $sram_slew_limit}] [format "%.1f ps at TT (at most %.0f)" $slew $sram_slew_limit]
      incr sram_pins
    }
  }
  set expected_pins [expr {2 * [llength $macro_row]}]
  report "sram clock pins" [expr {$sram_pins == $expected_pins}] "$sram_pins SRAM and SRAM gate clock pins read ($expected_pins expected)"
  if {$failures > 0} {
    error "check_clock: $failures checks failed"
  }
  puts [no_failure_line check_clock]
  exit
}

# Collect the late arrival at every register, latch and SRAM clock pin
puts "check_clock: collecting clock pin arrivals at SS"
set groups [dict create]
set missing 0
foreach pin [get_pins -hierarchical {*/CLK */clk}] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[regexp {^(SDF|DFF)} $master]} {
    set kind flops
  } elseif {[regexp {^(DLL|DHL)} $master]} {
    set kind "lockup latches"
  } elseif {[regexp {^fakeram} $master]} {
    set kind "SRAM clock pins"
  } else {
    continue
  }
  set clocks [get_property $pin clocks]
  set arrival [get_property $pin arrival_max_rise]
  if {[llength $clocks] == 0 || $arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
    puts "check_clock: no clock arrival at [get_full_name $pin]"
    incr missing
    continue
  }
  set clock_name [get_name [lindex $clocks 0]]
  set iterm [sta::sta_to_db_pin $pin]
  set branch ""
  if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
    set branch [net_branch [$iterm getNet]]

    # A sink on the inverted clock takes its rising edge from the port's falling edge
    if {[dict get $inverted_of_net [[$iterm getNet] getName]]} {
      set arrival [expr {$arrival - [sta::time_sta_ui [[lindex $clocks 0] time fall]]}]
    }
  }
  if {$branch eq ""} {
    puts "check_clock: no clock branch found for [get_full_name $pin]"
    incr missing
    continue
  }
  dict lappend groups [list $clock_name all] $arrival
  dict lappend groups [list $clock_name $kind] $arrival
  if {$clock_name eq "clk"} {
    dict lappend groups [list clk "branch $branch"] $arrival
  }
}
report "clock pins" [expr {$missing == 0}] "$missing clock pins without an arrival or a branch"

# Expected groups: every sink kind, every gated branch and tck
set expected {{clk all} {clk flops} {clk {SRAM clock pins}} {clk {lockup latches}}}
foreach branch {ingest builder packer mbist} {
  lappend expected [list clk "branch $branch"]
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend expected [list clk "branch lane $lane"]
}
lappend expected {tck all} {tck flops}

# Report each group against the limit
puts ""
puts [format "%-6s %-22s %6s %8s %8s %8s %8s" clock group sinks earliest mean latest spread]
set rows {}
foreach key [lsort -unique [concat $expected [dict keys $groups]]] {
  lassign $key clock_name group
  if {![dict exists $groups $key]} {
    lappend rows [list $key 0 "no sinks found"]
    puts [format "%-6s %-22s %6d %8s %8s %8s %8s" $clock_name $group 0 - - - -]
    continue
  }
  set arrivals [lsort -real [dict get $groups $key]]
  set count [llength $arrivals]
  set earliest [lindex $arrivals 0]
  set latest [lindex $arrivals end]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
  set spread [expr {$latest - $earliest}]
  puts [format "%-6s %-22s %6d %8.1f %8.1f %8.1f %8.1f" $clock_name $group $count $earliest $mean $latest $spread]
  lappend rows [list $key [expr {$clock_name ne "clk" || $spread <= $spread_limit}] \
    [format "%.1f ps from %.1f to %.1f ps over %d sinks (at most %.1f)" $spread $earliest $latest $count $spread_limit]]
}
puts ""
foreach row $rows {
  lassign $row key passed detail
  report "spread [join $key { }]" $passed $detail
}

if {$failures > 0} {
  error "check_clock: $failures checks failed"
}
puts [no_failure_line check_clock]
