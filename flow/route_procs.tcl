# Procedures of the routing and ECO stages

# The slow and the fast corner, a database with its LEF views, the built tree's wire RC and
# the functional constraints
proc open_stage_database {odb} {
  source $::platform_dir/liberty_suppressions.tcl
  define_corners SS FF
  foreach corner {SS FF} {
    foreach lib [concat [corner_libs $corner] $::macro_libs] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $odb
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer M5
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  set_dont_use [get_lib_cells $::dont_use_cells]
}

# The constraints count the port budgets from the register clock pin that arrives nearest the
# mean, and choose that pin when they are read. A stage reads them again once the parasitics
# that it times with are in, so that it takes the pin that sign-off, reading the SPEF first,
# takes on the same wires.
proc read_constraints_on_parasitics {} {
  read_sdc constraints/func.sdc
}

# Lines go to the log with a prefix and to a summary file
proc set_record_file {file prefix} {
  set ::record_file $file
  set ::record_prefix $prefix
}
proc record {text} {
  puts "$::record_prefix: $text"
  set file [open $::record_file a]
  puts $file $text
  close $file
}
proc record_timing {stage} {
  foreach corner {SS FF} {
    record [format "%s %s setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $stage $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
  }
}

# Overflow from the last congestion table that the global router printed
proc total_overflow {log} {
  set overflow ""
  foreach line [split $log "\n"] {
    if {[regexp {^\s*Total\s.*\s(\d+)\s*$} $line -> total]} {
      set overflow $total
    }
  }
  if {$overflow eq ""} {
    error "$::record_prefix: no congestion table in the global router's output"
  }
  return $overflow
}

proc antenna_count {log} {
  if {![regexp {Found (\d+) net violations} $log -> count]} {
    error "$::record_prefix: no antenna count in the checker's output"
  }
  return $count
}

# Violations in a detailed router's report; a missing report is an error
proc drc_count {file} {
  if {![file exists $file]} {
    error "$::record_prefix: the detailed router wrote no violation report"
  }
  set handle [open $file]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $violations
}

# Plain fillers only, because the decap cells carry M1 shapes that can land on routed wires
proc fill_rows {} {
  set fillers {}
  foreach vt $::vt_tags {
    lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
  }
  filler_placement $fillers
  check_placement -verbose
}

# Extract (ASAP7 has one RC set, so one SPEF serves both corners), record and report timing
proc extract_and_report {stage spef report} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {SS FF} {
    read_spef -corner $corner $spef
  }
  read_constraints_on_parasitics
  record_timing "$stage, extracted"
  tee -file $report {report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1}
  tee -file $report -append {report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1}
  tee -file $report -append {report_clock_skew -setup -digits 1}
  tee -file $report -append {report_check_types -max_slew -max_capacitance -max_fanout}
  tee -file $report -append {report_design_area}
}

# Take a net's wires off; 1 if it had any
proc unroute {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  odb::dbWire_destroy $wire
  return 1
}

# Detailed routing with its violations and the antenna check of the routed wires recorded,
# then fill and supply connections
proc detailed_route_and_fill {stage} {
  set reports $::env(BUILD_DIR)/reports
  detailed_route -output_drc $reports/${stage}_drc.rpt -verbose 1
  record "detailed route violations [drc_count $reports/${stage}_drc.rpt]"
  tee -variable antenna_log [list check_antennas -report_file $reports/${stage}_antennas.txt]
  record "antenna net violations [antenna_count $antenna_log]"
  fill_rows
  global_connect
}
