source $::env(FLOW_DIR)/corners.tcl
set out $::env(STAGE_DIR)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc constraints/func.sdc

# START CONDITION
# Detailed routing takes most of the run, so it starts only from a global
# route without overflow and with setup close to met. With ROUTE_GATE set to
# report (as make signoff sets it, so that a whole sign-off run shows every
# miss of a dirty design) a route that misses the condition is made anyway,
# and the miss is written to gate.txt.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
estimate_parasitics -global_routing
set setup_slack [expr {[sta::worst_slack_scene [sta::find_scene slow] max] * 1e9}]
puts [format "setup slack at global route %.3f ns" $setup_slack]
set file [open [file dirname $::env(START)]/overflow.txt]
lassign [read $file] tracks cells
close $file
puts "global route overflow $tracks tracks in $cells cells"
set misses {}
if {$setup_slack < $::env(ROUTE_MIN_SLACK)} {
  lappend misses [format "setup slack %.3f ns is below %s ns, too far from closure to route" $setup_slack $::env(ROUTE_MIN_SLACK)]
}
if {$tracks > $::env(ROUTE_MAX_OVERFLOW)} {
  lappend misses "global route overflow of $tracks tracks is over $::env(ROUTE_MAX_OVERFLOW), see congestion.png"
}
set file [open $out/gate.txt w]
puts $file [expr {[llength $misses] ? [join $misses \n] : "start condition met"}]
close $file
if {[llength $misses]} {
  if {$::env(ROUTE_GATE) ne "report"} {
    error [join $misses "; "]
  }
  puts "WARNING: routing although the start condition is not met: [join $misses {; }]"
}

# DETAILED ROUTE
detailed_route -output_drc $out/route_drc.rpt -output_maze $out/maze.log \
  -droute_end_iter $::env(DROUTE_ITERATIONS) -drc_report_iter_step 5 -verbose 1

# ANTENNAS
# Each round of diodes needs another detailed route, which on run7 took as
# long as the first (20,316 violations in its first pass), so one round
# places diodes with a 10% margin on the ratio, and the ECO stage repairs
# again after its own route. One pass a round and diodes only: further
# passes on a detailed-routed source add jumpers, whose guides stopped the
# ECO's reroute on run7's database (GRT-0121, then DRT-0352).
set rounds 0
while {[check_antennas] && $rounds < $::env(ANTENNA_ROUNDS)} {
  repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -diode_only
  detailed_route -output_drc $out/route_drc.rpt -droute_end_iter $::env(DROUTE_ITERATIONS) -verbose 1
  incr rounds
}
check_antennas -report_file $out/antennas.txt

# FILL AND DATABASE
fill_and_write $out/final.odb

# PARASITICS
# The database and DEF are written first, because extraction drops the
# router's patches. The slow and fast views take the extracted capacitance
# 12% up and down, as sign-off does.
extract_corners $out/gaur_bte

# REPORTS
set violations 0
set file [open $out/route_drc.rpt]
foreach line [split [read $file] \n] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $file
set report [open $out/timing.txt w]
puts $report [join [corner_figures ""] \n]
puts $report "router violations $violations"
close $report
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} > $out/setup_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 5 > $out/hold_fast.txt
report_checks -path_delay min -scenes slow -group_path_count 5 > $out/hold_slow.txt
# The router's remaining violations are sign-off's routing check to judge;
# the stage reports them and goes on to the GDS.
if {$violations} {
  puts "WARNING: detailed route left $violations violations, see $out/route_drc.rpt"
}
