source $::env(FLOW_DIR)/corners.tcl
set out $::env(STAGE_DIR)
set block [ord::get_db_block]

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp}

source $::env(FLOW_DIR)/macro_routes.tcl

# GLOBAL ROUTE
# The router may end with overflow, so that a congested route still leaves
# its report of the congested cells within minutes, from which make draws the
# congestion map. The overflow is summed from that report, which lists at
# most 20,000 cells, and the detailed route stage decides whether to start.
# While overflow is left after its extra iterations the router takes the
# trunk's rule off a few nets and starts them again, so the iterations bound
# the stage's time.
set die [$block getDieArea]
set file [open $out/die.txt w]
puts $file [format "%.3fx%.3f" [expr {[$die xMax] / double([$block getDbUnitsPerMicron])}] [expr {[$die yMax] / double([$block getDbUnitsPerMicron])}]]
close $file
file delete -force $out/congestion.rpt

# While the route has overflow, the router spends most of its time taking
# the trunk's rule off net by net. A pass that is known to be congested can
# take it off first (GROUTE_TRUNK_RULE 0).
if {!$::env(GROUTE_TRUNK_RULE)} {
  set freed 0
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      $net setNonDefaultRule NULL
      incr freed
    }
  }
  puts "trunk rule taken off $freed nets"
}

obstruct_macros
pin_access
sram_type CORE
global_route -congestion_iterations $::env(GROUTE_ITERATIONS) -allow_congestion -congestion_report_file $out/congestion.rpt -verbose

proc overflow_of {report} {
  set cells 0
  set tracks 0
  if {[file exists $report]} {
    set file [open $report]
    foreach line [split [read $file] \n] {
      if {[regexp {overflow:(\d+)} $line -> amount]} {
        incr cells
        incr tracks $amount
      }
    }
    close $file
  }
  return [list $cells $tracks]
}
lassign [overflow_of $out/congestion.rpt] cells tracks
set file [open $out/overflow.txt w]
puts $file "$tracks $cells"
close $file
puts "global route: overflow $tracks tracks in $cells cells"


# TIMING
# Setup is repaired at placement and after the tree, each on a global route
# of its own, and hold on the routed database by the ECO stage. Repairs here
# were undone by the route made again after them (run5: setup -0.42 to
# -2.38 ns), and run6's delay cells doubled the overflow, so this stage only
# routes and reports.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
release_macros
check_placement -verbose
estimate_parasitics -global_routing

write_db $out/global.odb
write_guides $out/route.guide

# REPORTS
set report [open $out/timing.txt w]
puts $report [join [corner_figures ""] \n]
close $report
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} > $out/setup_slow.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
check_antennas -report_file $out/antennas.txt
