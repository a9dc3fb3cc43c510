# Setup slack of one mode on a placed database
source [file dirname [info script]]/../flow/settings.tcl
set database $::env(CHECK_ODB)
set mode $::env(MODE)

# Read the database and the mode's constraints
read_design_views SS
read_db $database
source $platform_dir/setRC.tcl
estimate_parasitics -placement
# After the parasitics, so that the port budgets count from the register nearest the mean
read_sdc constraints/$mode.sdc

# Report the worst path and the totals
report_checks -path_delay max -group_path_count 1 -digits 1
tee -variable worst {report_worst_slack -max -digits 1}
tee -variable total {report_tns -max -digits 1}
if {![regexp {worst slack max (\S+)} $worst -> wns] || ![regexp {tns max (\S+)} $total -> tns]} {
  error "mode_timing: no slack reported for $mode"
}
puts [format "mode %-8s setup WNS %8.1f ps  TNS %10.1f ps" $mode $wns $tns]

# Report the worst paths into and out of the registers on the falling edge of tck (tdo's among them)
set falling_data [all_registers -fall_clock tck -data_pins]
set falling_clocks [all_registers -fall_clock tck -clock_pins]
if {[llength $falling_data] > 0} {
  set figures {}
  foreach delay {max min} {
    foreach direction {-to -from} pins [list $falling_data $falling_clocks] {
      set ends [find_timing_paths -path_delay $delay $direction $pins -group_path_count 1 -sort_by_slack]
      if {[llength $ends] == 0} {
        lappend figures -
        continue
      }
      lappend figures [format %.1f [get_property [lindex $ends 0] slack]]
      report_checks -path_delay $delay $direction $pins -group_path_count 1 -digits 1
    }
  }
  puts [format "mode %-8s tck falling edge: setup into %s ps, out of %s ps; hold into %s ps, out of %s ps" $mode {*}$figures]
}
