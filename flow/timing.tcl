# Reported in functional mode, with the test controls held as func.sdc holds them.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# WORST PATH BY UNIT
# The worst endpoint for each pair of start and end units.
proc unit_of {pin} {
  if {[regexp {^(u_[a-z_]+)/} [get_full_name $pin] -> unit]} {
    return $unit
  }
  return port
}
set worst [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
  set pair "[unit_of [get_property $path startpoint]] [unit_of [get_property $path endpoint]]"
  if {![dict exists $worst $pair]} {
    dict set worst $pair [list [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
set file [open $::env(STAGE_DIR)/worst_paths.txt w]
puts $file [format "%-9s  %-20s  %-20s  %s" slack_ns start_unit end_unit "startpoint -> endpoint"]
foreach entry [lsort -real -index 1 [lmap {pair value} $worst {list $pair [lindex $value 0] [lindex $value 1] [lindex $value 2]}]] {
  lassign $entry pair slack start end
  puts $file [format "%-9.3f  %-20s  %-20s  %s -> %s" $slack {*}$pair $start $end]
}
close $file
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $::env(STAGE_DIR)/worst_checks.txt
