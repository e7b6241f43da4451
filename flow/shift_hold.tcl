source $::env(FLOW_DIR)/corners.tcl
set out $::env(STAGE_DIR)
set block [ord::get_db_block]

# SCAN SHIFT HOLD
# The functional constraints hold scan_en low, so the shift paths from each
# flop to the next one's SCD pin were not seen by the repair after the tree.
# They are repaired here under the shift constraints, in a session of their
# own, since one session cannot swap the two modes' port budgets.
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp}
estimate_parasitics -placement
report_worst_slack -min

set before [llength [$block getInsts]]
repair_timing -hold -hold_margin 0.03 -verbose
# As in the tree stage, a legalization that finds no site within its
# default reach is made again with cells allowed up to 600 um away.
if {[catch {detailed_placement} message]} {
  puts "WARNING: legalization failed ($message); again with cells allowed up to 600 um from their place"
  detailed_placement -max_displacement {600 600}
}
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $out/cts.odb

# REPORTS
set report [open $out/shift_timing.txt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $report [format "shift %s setup wns %.3f hold wns %.3f tns %.2f ns" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
}
puts $report "shift hold cells [expr {[llength [$block getInsts]] - $before}]"
close $report
report_checks -path_delay min -scenes fast -group_path_count 5 > $out/shift_hold_fast.txt
