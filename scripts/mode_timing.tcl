# Setup slack of one mode on a placed database
source [file dirname [info script]]/../flow/settings.tcl
set database $::env(CHECK_ODB)
set mode $::env(MODE)

# Read the database and the mode's constraints
read_design_views SS
read_db $database
read_sdc constraints/$mode.sdc
source $platform_dir/setRC.tcl
estimate_parasitics -placement

# Report the worst path and the totals
report_checks -path_delay max -group_path_count 1 -digits 1
tee -variable worst {report_worst_slack -max -digits 1}
tee -variable total {report_tns -max -digits 1}
if {![regexp {worst slack max (\S+)} $worst -> wns] || ![regexp {tns max (\S+)} $total -> tns]} {
  error "mode_timing: no slack reported for $mode"
}
puts [format "mode %-8s setup WNS %8.1f ps  TNS %10.1f ps" $mode $wns $tns]
