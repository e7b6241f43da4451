source $::env(FLOW_DIR)/corners.tcl
set out $::env(STAGE_DIR)
set block [ord::get_db_block]

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp}

# LAYER ADJUSTMENTS
# Crowded Metal2 slows detailed routing the most, so global routing leaves
# most of it and half of Metal3 to the detailed router.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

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

# MACROS
# The router gives a block instance no room on any layer, although the SRAMs
# obstruct only Metal1 to Metal4 and Metal5 runs over them in the layout. Wires
# that could cross a macro on Metal5 then went round it, or through it as
# overflow: on run2's placement 13,048 tracks against 1,044 with the macros
# seen as they are. So for the route itself the SRAM masters count as core
# cells and each macro's outline is obstructed from Metal1 to Metal4, but for
# a strip of Metal2 along its pin edge. (A strip of 2 um on every layer left
# run3's detailed route with 2,762 Metal4 shorts to the SRAMs' supply pins.) Legalization needs the macros as blocks, so
# they are blocks while it runs, and again before the database is written.
set sram_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $sram_masters $master] < 0} {
    lappend sram_masters $master
  }
}
proc sram_type {type} {
  foreach master $::sram_masters {
    $master setType $type
  }
}

# Bounding box of a macro's signal pins.
proc pin_box {inst} {
  set x1 {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    if {$x1 eq {}} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    }
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
  return [list $x1 $y1 $x2 $y2]
}

set macro_obstructions {}
set pin_strip [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach layer {Metal1 Metal3 Metal4} {
    lappend macro_obstructions [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  # The signal pins are Metal2 shapes along one long edge, whichever way the
  # macro is turned.
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
  set pins [pin_box $inst]
  if {[lindex $pins 1] == $y1} {
    incr y1 $pin_strip
  } elseif {[lindex $pins 3] == $y2} {
    incr y2 -$pin_strip
  } elseif {[lindex $pins 0] == $x1} {
    incr x1 $pin_strip
  } else {
    incr x2 -$pin_strip
  }
  lappend macro_obstructions [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer Metal2] $x1 $y1 $x2 $y2]
}
# Pin access runs with the macros as blocks: access points made for them as
# core cells stopped run3's detailed route at its end, as it wrote them back
# (a crash in dbITerm::setAccessPoint).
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
# The route itself needs no constraints, so they are read only for the
# repair. The repair works on the routes' parasitics without rerouting as it
# goes: in the router's incremental mode the electrical repair had not
# finished the first 3,100 nets after 17 minutes on run3, and without it took
# 92 s for all. The whole route is made again after legalization instead.
# The repair runs whatever the overflow: a congested route still shows the
# detours round the macros, which placement and the tree did not see, and
# make signoff routes a congested design too (ROUTE_GATE report).
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -global_routing

proc reroute {label} {
  global out
  sram_type BLOCK
  detailed_placement
  global_connect
  pin_access
  sram_type CORE
  global_route -congestion_iterations $::env(GROUTE_ITERATIONS) -allow_congestion -congestion_report_file $out/congestion.rpt -verbose
  lassign [overflow_of $out/congestion.rpt] cells tracks
  set file [open $out/overflow.txt w]
  puts $file "$tracks $cells"
  close $file
  puts "global route $label: overflow $tracks tracks in $cells cells"
  estimate_parasitics -global_routing
}

# A fingerprint of the netlist's cells, to tell whether a repair changed any.
proc cell_fingerprint {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend names "[$inst getName] [[$inst getMaster] getName]"
  }
  return [llength $names]:[lindex [exec sha1sum << [join [lsort $names] \n]] 0]
}

# Wires that go round the macros are longer than placement assumed: run3's
# route left drivers at up to 7 ns of slew.
repair_design -slew_margin $::slew_margin

# Setup repair for 10 minutes at most, in rounds as after the tree.
repair_setup_rounds 600 0.0
repair_timing -hold -hold_margin 0.03
reroute "after repair"

# The new route can take a repaired net round a macro again (run3's try 3d:
# two a22oi_1 drivers met 0.33 pF), so the electrical repair looks once more,
# and the route is made again if it changed a cell.
set before [cell_fingerprint]
repair_design -slew_margin $::slew_margin
if {[cell_fingerprint] ne $before} {
  reroute "after the second electrical repair"
}

# Antenna diodes wait for the detailed route (route.tcl), since their
# incremental reroute here took as long as the repair's.
sram_type BLOCK
foreach obstruction $macro_obstructions {
  odb::dbObstruction_destroy $obstruction
}
check_placement -verbose
global_connect
estimate_parasitics -global_routing

write_db $out/global.odb
write_guides $out/route.guide

# REPORTS
set report [open $out/timing.txt w]
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts $report [format "%s setup wns %.3f tns %.2f hold wns %.3f tns %.2f ns" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
}
close $report
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} > $out/setup_slow.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
check_antennas -report_file $out/antennas.txt
