# Power by component and unit
source [file dirname [info script]]/../flow/settings.tcl
set database $::env(CHECK_ODB)
set spef_file $::env(CHECK_SPEF)
set activity_file [expr {[info exists ::env(POWER_ACTIVITY)] ? $::env(POWER_ACTIVITY) : "build/signoff/sce/activity/activity.tcl"}]
set corner [expr {[info exists ::env(POWER_CORNER)] ? $::env(POWER_CORNER) : "TT"}]
foreach input [list $database $spef_file $activity_file] {
  if {![file readable $input]} {
    error "power_breakdown: cannot read $input"
  }
}

# Read the routed design at the typical corner
puts "power_breakdown: reading $database at $corner"
read_design_views $corner
read_db $database
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc constraints/func.sdc
puts "power_breakdown: reading $spef_file"
read_spef $spef_file

# Apply the workload activity. The file sets every pin and port that the
# gate-level workload toggled, clock pins included.
puts "power_breakdown: reading $activity_file"
namespace eval ::so {}
source $activity_file

# Check that the activity covers the design
set annotated 0
set counted 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    continue
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    incr counted
    if {[lindex [get_property $pin activity] 2] eq "user"} {
      incr annotated
    }
  }
}
if {$counted == 0} {
  error "power_breakdown: no cell pins found"
}
set coverage [expr {double($annotated) / $counted}]
puts [format "power_breakdown: activity set on %d of %d pins (%.1f %%)" $annotated $counted [expr {100 * $coverage}]]
if {$coverage < 0.95} {
  error "power_breakdown: the activity covers less than 95 % of the pins"
}

# Report the tool's own groups
report_power -digits 4

# Fixed macro charge of the drop analysis, in mW per instance
set macro_charge {}
set limits [open [file join [file dirname [info script]] .. signoff sce.limits.toml]]
foreach line [split [read $limits] "\n"] {
  if {[regexp {^\s*macro_mw\.(\w+)\s*=\s*([0-9.]+)} $line -> master milliwatts]} {
    dict set macro_charge $master $milliwatts
  }
}
close $limits
if {[dict size $macro_charge] == 0} {
  error "power_breakdown: no macro_mw entries in signoff/sce.limits.toml"
}

# Units by instance name. A clock gate counts to the unit that it clocks.
set unit_patterns {
  {^u_ingest\.}           u_ingest
  {^u_gate_ingest\.}      u_ingest
  {^u_builder\.}          u_builder
  {^u_gate_builder\.}     u_builder
  {^g_lane\\?\[(\d+)\\?\]\.}  g_lane
  {^u_packer\.}           u_packer
  {^u_gate_packer\.}      u_packer
  {^u_mbist\.}            u_mbist
  {^u_gate_mbist\.}       u_mbist
  {^u_tap\.}              u_tap
}
set units {u_ingest u_builder}
for {set lane 0} {$lane < $lanes} {incr lane} {
  lappend units "g_lane\[$lane\]"
}
lappend units u_packer u_mbist u_tap top

proc named_unit {name} {
  global unit_patterns
  foreach {pattern unit} $unit_patterns {
    if {[regexp $pattern $name -> lane]} {
      if {$unit eq "g_lane"} {
        return "g_lane\[$lane\]"
      }
      return $unit
    }
  }
  return ""
}

# Units of the clock nets, by the gated clock that the tree was built from
proc clock_unit {net_name} {
  if {[regexp {g_lane\\?\[(\d+)\\?\]\.u_gate_lane\.gated_clock$} $net_name -> lane]} {
    return "g_lane\[$lane\]"
  }
  foreach unit {ingest builder packer mbist} {
    if {[string match "*clk_$unit" $net_name]} {
      return u_$unit
    }
  }
  if {[string match "*tck" $net_name]} {
    return u_tap
  }
  return ""
}

# An unnamed cell counts to the unit of the first named cell that it drives
set memo [dict create]
proc driven_unit {inst depth} {
  global memo
  set name [$inst getName]
  if {[dict exists $memo $name]} {
    return [dict get $memo $name]
  }
  set unit [named_unit $name]
  if {$unit ne "" || $depth > 200} {
    return $unit
  }
  dict set memo $name ""
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach load [[$output getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set unit [driven_unit [$load getInst] [expr {$depth + 1}]]
      if {$unit ne ""} {
        break
      }
    }
    if {$unit ne ""} {
      break
    }
  }
  dict set memo $name $unit
  return $unit
}

# Classify every cell
proc component {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  set master_name [$master getName]
  if {[string match ICG* $master_name]} {
    return clock
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && ![regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $master_name]} {
      return clock
    }
  }
  if {[regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $master_name]} {
    return sequential
  }
  return combinational
}

set components {clock sequential combinational macro}
set fields {internal switching leakage total}
foreach unit $units {
  foreach component $components {
    dict set table $unit $component 0.0
  }
  dict set table $unit leakage 0.0
  dict set table $unit charge 0.0
}
foreach component $components {
  foreach field $fields {
    dict set totals $component $field 0.0
  }
}

puts "power_breakdown: summing [llength [$block getInsts]] instances"
set scene [sta::cmd_scene]
foreach inst [$block getInsts] {
  set sta_inst [sta::find_instance [$inst getName]]
  if {$sta_inst eq "NULL" || [$sta_inst liberty_cell] eq "NULL"} {
    continue
  }
  lassign [sta::instance_power $sta_inst $scene] internal switching leakage total
  set component [component $inst]

  # Find the unit: by name, by the clock net a tree cell hangs on, or by what it drives
  set unit [named_unit [$inst getName]]
  if {$unit eq "" && $component eq "clock"} {
    set input [$inst findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      set net_name [[$input getNet] getName]
      set unit [clock_unit $net_name]
      if {$unit eq "" && [regexp {(^|_)clk$} $net_name]} {
        set unit top
      }
    }
  }
  if {$unit eq ""} {
    set unit [driven_unit $inst 0]
  }
  if {$unit eq ""} {
    set unit top
  }

  dict set table $unit $component [expr {[dict get $table $unit $component] + 1e3 * $total}]
  dict set table $unit leakage [expr {[dict get $table $unit leakage] + 1e3 * $leakage}]
  foreach field $fields value [list $internal $switching $leakage $total] {
    dict set totals $component $field [expr {[dict get $totals $component $field] + 1e3 * $value}]
  }
  if {$component eq "macro"} {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $macro_charge $master_name]} {
      error "power_breakdown: no macro_mw entry for $master_name"
    }
    dict set table $unit charge [expr {[dict get $table $unit charge] + [dict get $macro_charge $master_name]}]
  }
}

# Print the component table
puts ""
puts "Power by component (mW, $corner, workload activity)"
puts [format "%-14s %10s %10s %10s %10s" component internal switching leakage total]
set sum 0.0
set leakage_sum 0.0
foreach component $components {
  puts [format "%-14s %10.3f %10.3f %10.3f %10.3f" $component {*}[dict values [dict get $totals $component]]]
  set sum [expr {$sum + [dict get $totals $component total]}]
  set leakage_sum [expr {$leakage_sum + [dict get $totals $component leakage]}]
}
set charge_sum 0.0
foreach unit $units {
  set charge_sum [expr {$charge_sum + [dict get $table $unit charge]}]
}
puts [format "%-14s %10s %10s %10s %10.3f" "macro charge" "" "" "" $charge_sum]
puts [format "%-14s %10s %10s %10.3f %10.3f" total "" "" $leakage_sum [expr {$sum + $charge_sum}]]

# Print the unit table
puts ""
puts "Power by unit (mW; leakage is included in the other columns)"
puts [format "%-12s %9s %9s %9s %9s %9s %9s %9s" unit clock sequential combin macro charge leakage total]
foreach unit $units {
  set row {}
  set unit_total 0.0
  foreach column {clock sequential combinational macro charge} {
    lappend row [dict get $table $unit $column]
    set unit_total [expr {$unit_total + [dict get $table $unit $column]}]
  }
  puts [format "%-12s %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f %9.3f" $unit {*}$row [dict get $table $unit leakage] $unit_total]
}

# Print each clock gate's open share: its output's edges against clk's
if {![info exists ::so::activity(clk)]} {
  error "power_breakdown: the activity file gives no rate for clk"
}
set clock_rate [lindex $::so::activity(clk) 0]
puts ""
puts "Clock gates (share of the window's clk edges let through)"
puts [format "%-44s %8s" gate open]
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {![info exists ::so::activity($name.GCLK)]} {
    error "power_breakdown: the activity file gives no rate for $name.GCLK"
  }
  set rate [lindex $::so::activity($name.GCLK) 0]
  dict set gate_share $name [expr {$rate / $clock_rate}]
  incr gates
}
foreach name [lsort [dict keys $gate_share]] {
  puts [format "%-44s %7.1f%%" $name [expr {100 * [dict get $gate_share $name]}]]
}

# Print each macro's power, with the fixed charge apart
puts ""
puts "Macros (mW)"
puts [format "%-44s %9s %9s" macro liberty charge]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set sta_inst [sta::find_instance [$inst getName]]
  set total [lindex [sta::instance_power $sta_inst $scene] 3]
  puts [format "%-44s %9.3f %9.3f" [string map {\\ ""} [$inst getName]] [expr {1e3 * $total}] [dict get $macro_charge [$master getName]]]
}
puts "power_breakdown: $gates clock gates, done"
