source $::env(FLOW_DIR)/load.tcl
source $platform/setRC.tcl
set out $::env(STAGE_DIR)
set block [ord::get_db_block]

read_sdc constraints/func.sdc
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp}

# GLOBAL PLACEMENT
set options [list -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1]
# Timing-driven placement weights the nets from a trial repair, which it then
# undoes, so the netlist reaches the scan stitching unchanged.
if {$::env(TIMING_DRIVEN)} {
  lappend options -timing_driven -keep_resize_below_overflow 0
}
global_placement {*}$options

# SCAN CHAINS
source $::env(FLOW_DIR)/scan.tcl
write_db $out/global.odb

# ELECTRICAL REPAIR
# Only slew, capacitance and fanout are repaired here. Timing repair follows
# the clock tree.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
write_db $out/placed.odb
write_verilog $out/gaur_bte.v

# TIMING
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Worst endpoints with the unit of each end.
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_[a-z_]+)/} $name -> unit]} {
    return $unit
  }
  return port
}
set file [open $out/worst_paths.txt w]
puts $file [format "%-9s  %-20s  %-20s  %s" slack_ns start_unit end_unit endpoint]
foreach path [find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  puts $file [format "%-9.3f  %-20s  %-20s  %s" [get_property $path slack] [unit_of $start] [unit_of $end] [get_full_name $end]]
}
close $file
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $out/worst_checks.txt
