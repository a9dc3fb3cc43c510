# Failing endpoints and the worst paths of one mode at one corner, for the speed-grade
# measurement: every endpoint under SLACK_MAX (ps) with its startpoint and slack, and the
# PATH_COUNT worst paths in full. scripts/grade_paths.py classifies them.
source [file dirname [info script]]/../flow/settings.tcl
set database $::env(CHECK_ODB)
set spef_file $::env(CHECK_SPEF)
set mode $::env(MODE)
set corner $::env(CORNER)
set out $::env(CHECK_OUT)
set slack_max [expr {[info exists ::env(SLACK_MAX)] ? $::env(SLACK_MAX) : 0}]
set path_count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 30}]
set check [expr {[info exists ::env(CHECK_MIN)] && $::env(CHECK_MIN) ? "min" : "max"}]
foreach input [list $database $spef_file constraints/$mode.sdc] {
  if {![file readable $input]} {
    error "grade_paths: cannot read $input"
  }
}
file mkdir $out

read_design_views $corner
read_db $database
set ::clock_tree_built 1
source $platform_dir/setRC.tcl
read_spef $spef_file
# After the SPEF, so that the port budgets count from the register nearest the mean
read_sdc constraints/$mode.sdc
puts "grade_paths: $mode at $corner, clk period $::clk_period ps, $check checks"

set prefix $out/${mode}_${corner}_$check
report_checks -path_delay $check -group_path_count 200000 -endpoint_path_count 1 \
  -slack_max $slack_max -format summary -digits 2 > $prefix.summary
report_checks -path_delay $check -group_path_count $path_count -endpoint_path_count 1 \
  -fields {input_pins fanout} -digits 2 > $prefix.paths
tee -variable worst "report_worst_slack -$check -digits 2"
puts "grade_paths: $worst"
foreach file [list $prefix.summary $prefix.paths] {
  if {[file size $file] == 0} {
    error "grade_paths: $file is empty"
  }
}
