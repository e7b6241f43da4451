source $::env(FLOW_DIR)/corners.tcl
set out $::env(STAGE_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ROUNDS
# The first round starts from the routed database and its extraction by the
# shift session. A later round starts from the previous round's database and
# extraction, so that it repairs what the reroute changed: on run11 the
# reroute lost 1.1 to 1.3 ns of setup against the repair's estimate, and
# left 41 slew and 22 capacitance misses in the base, most on nets that it
# had sent round a macro column.
set round $::env(ECO_ROUND)
set suffix [expr {$round == 1 ? "" : "_$round"}]
set start_spef [expr {$round == 1 ? "$out/start" : "$out/gaur_bte"}]

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp}

# Flops keep their size, so that clock leaves keep their routes. A larger
# flop finds no room in a full row: on run5's database 361 flops were sized
# up, legalized up to 523 um away, and one reply_clk leaf went from 0.30 to
# 1.12 ns of wire delay at fast once rerouted.
set_dont_use {sg13g2_sdf*}

# LAYER ADJUSTMENTS AND MACROS
# The SRAMs count as core cells with their outlines obstructed but for the
# pin strip, as in the global-route stage (flow/macro_routes.tcl). The layer
# adjustments are lower than that stage's: the incremental route lays every
# net again to learn the usage, and routes the changed nets last in what is
# left. With the global-route stage's 0.3 on Metal2 and Metal3, run10's base
# got detours in the coalescer's column, where that stage had overflowed by
# 2 tracks: a 170 um net of a nand4_1 came out as 95 guides and 0.42 pF, and
# setup went from -3.832 to -9.857 ns once routed and extracted. The changed
# nets are a few thousand of 50,000, and the detailed router sees the real
# room.
source $::env(FLOW_DIR)/macro_routes.tcl
source $::env(FLOW_DIR)/routed_misses.tcl
foreach layer {Metal2 Metal3 Metal4 Metal5} {
  set_global_routing_layer_adjustment $layer 0.05
}

# ROUTED STATE
# Fillers go first, so that new and resized cells find room. Every other cell
# and net is recorded as routed, to tell later which ones the ECO changed.
remove_fillers
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
  }
  return $pins
}
set routed_cells {}
foreach inst [$block getInsts] {
  dict set routed_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] [$inst getOrient]]
}
set routed_pins [net_pins]

# REBUFFER CHAINS
# The setup repair strings rebuffer cells one behind the other on a side
# path and leaves them: run11's base came out of its ECO with a chain of 31
# sg13g2_buf_1, and in run13's final revision a chain of 44 on a side branch
# of the coalescer's decision took setup from -1.003 ns on the repair's
# estimate to -6.869 ns once rerouted. Every chain of four or more rebuffer
# cells, each driving only the next, is taken out before the incremental
# route starts and again after the setup repair, and the electrical repair
# that follows buffers the nets again as it needs. The loads move to the
# chain's input net and the cells and their nets are deleted in the
# database: remove_buffers stops the incremental route with GRT-0703.
set rebuffer_chains {}
set chain_inputs {}
proc remove_chains {} {
  set chains [find_rebuffer_chains]
  foreach chain $chains {
    set input [[[lindex $chain 0] findITerm A] getNet]
    set output [[[lindex $chain end] findITerm X] getNet]
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne [lindex $chain end]} {
        $iterm disconnect
        $iterm connect $input
      }
    }
    set nets [lmap cell $chain {[$cell findITerm X] getNet}]
    foreach cell $chain {
      odb::dbInst_destroy $cell
    }
    foreach net $nets {
      odb::dbNet_destroy $net
    }
    lappend ::rebuffer_chains [llength $chain]
    dict set ::chain_inputs [$input getName] 1
  }
  puts "rebuffer chains taken out: [llength $chains] ([join [lmap chain $chains {llength $chain}] {, }] cells)"
}
remove_chains

# INCREMENTAL GLOBAL ROUTE
# The router marks every net that the ECO touches and routes only those at
# the end. As in the global-route stage, the SRAMs count as core cells with
# their outlines obstructed on Metal1 to Metal4, but for a strip of Metal2
# along the pin edge, while the router builds its grid and while it routes.
# (Until 6f80705 this stage kept its own copy of the obstructions, which left
# the strip on the edges of an unturned macro; on the column floorplan its
# incremental route ended congested.)
obstruct_macros
sram_type CORE
global_route -start_incremental -allow_congestion
sram_type BLOCK

# TIMING BEFORE
# The parasitics come from the shift session, which extracted the routed
# database without writing it back.
set ::clock_tree_built 1
# The SPEF goes in before the SDC, as in sign-off: the port budgets count
# from the register nearest the mean clock arrival (at_mean_arrival), which
# is chosen as the SDC is read. Read before the SPEF, it was chosen on clock
# nets without wires: the diode session's pass on run15's base database
# listed no hold miss at pb_req_valid to a node-map read flop, where the
# same database read -0.075 ns at fast with the SPEF first (sign-off
# -0.038 ns). The SPEF is read again after the SDC, since a load that the
# SDC sets after it is timed wrongly until then.
foreach corner {slow fast} {
  read_spef -corner $corner ${start_spef}_$corner.spef
}
read_sdc constraints/func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner ${start_spef}_$corner.spef
}
proc figures {label} {
  set lines [corner_figures $label]
  puts [join $lines \n]
  return $lines
}
set timing_before [figures "before "]

# CLOCK LEAVES
# The first round moves each tree buffer that drives a clock pin over
# ECO_CLOCK_SLEW at slow to its sinks (flow/clock_leaves.tcl); the moved
# cells' nets are rerouted with the other changed nets (CHANGED NETS below).
source $::env(FLOW_DIR)/clock_leaves.tcl
set clock_leaves_moved 0
set clock_leaves_left 0
set ::clock_leaf_cells {}
if {$round == 1} {
  lassign [move_clock_leaves $::env(ECO_CLOCK_SLEW) $out/clock_leaves.txt] clock_leaves_moved clock_leaves_left
  puts "clock leaves over $::env(ECO_CLOCK_SLEW) ns of clock-pin slew at slow: $clock_leaves_moved buffers moved to their sinks, $clock_leaves_left left (clock_leaves.txt)"
}

# SHIFT HOLD CELLS
# The shift session's delay cells are made again from its list, newest
# first, each on its final loads and at its place. From here on the design
# is reported unrouted and touched nets are estimated from placement:
# repair_timing would otherwise switch a routed design to the
# detailed-routing parasitics, which rebuild each touched net from global
# routes that a database read from disk does not hold (RSZ-0074, GRT-0232 on
# run5's database). Every other net keeps its SPEF.
rename ::design_is_routed ::routed_design
proc ::design_is_routed {args} { return 0 }
est::set_parasitics_src placement

# A later round finds them in its database.
set entries {}
if {$round == 1} {
  set file [open $out/shift_repair.txt]
  set entries [lsearch -all -inline -not [split [read $file] \n] {}]
  close $file
}
set renamed {}
proc current_name {pin} {
  set parts [split $pin /]
  set inst [join [lrange $parts 0 end-1] /]
  if {[dict exists $::renamed $inst]} {
    return [dict get $::renamed $inst]/[lindex $parts end]
  }
  return $pin
}
foreach entry $entries {
  lassign $entry name master x y driver loads
  set pins [lmap load $loads {sta::find_pin [current_name $load]}]
  if {"NULL" in $pins || ![llength $pins]} {
    error "shift hold cell $name: a load of $loads is missing"
  }
  set cell [insert_buffer -load_pins $pins -buffer_cell $master -location [list $x $y] -buffer_name shift_hold -net_name shift_hold_net]
  dict set renamed $name [get_full_name $cell]
}
foreach entry $entries {
  lassign $entry name master x y driver loads
  set net [[[$block findInst [dict get $renamed $name]] findITerm A] getNet]
  set found [concat [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getName] : [continue]}}] \
    [lmap bterm [$net getBTerms] {$bterm getName}]]
  if {$found ne [lmap pin $driver {current_name $pin}]} {
    error "shift hold cell $name is driven by $found, not by $driver as in the shift session"
  }
}
puts "shift hold cells made again: [dict size $renamed]"

# REPAIR
# Cells that the ECO does not change are locked, so that the resizer's own
# legalization moves only new ones.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $routed_cells [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}

# RESET TREE
# The synchronizer's reset reaches its flops through the buffers that
# electrical repair put in at placement, most of them the smallest size: on
# run10e's final revision eight sg13g2_buf_1 in a row took 5.7 ns to the
# send staging's flops, with up to 1.19 ns of slew, and recovery failed by
# 0.075 ns at slow. The setup rounds take the worst endpoints first and did
# not reach it. Every buffer of one or two drive strengths on a recovery
# path with less than ECO_RECOVERY_MARGIN of slack at slow becomes an
# sg13g2_buf_4, for up to three rounds. On that database (trial run11u) 9
# buffers changed, and after the reroute recovery was +0.26 ns at slow and
# removal at least +0.63 ns at fast.
# The step runs before any repair, while every net still has its extracted
# parasitics. It ran after the setup repair at first, whose electrical
# step touches the reset nets, which are then estimated from placement:
# run13's base read +0.322 ns there in its second round, where the same
# database with its extraction reads -0.769 ns (a buffer of size 4 driving
# 0.64 pF across 900 um, then six of size 1), and sign-off read -0.660 ns.
proc recovery_slack {} {
  set ends [find_timing_paths -path_group asynchronous -path_delay max -scenes slow -group_path_count 1]
  return [expr {[llength $ends] ? [[lindex $ends 0] slack] * 1e9 : "none"}]
}
puts [format "worst recovery slack at slow before the reset tree: %s ns" [recovery_slack]]
set reset_resized 0
for {set round 0} {$round < 3} {incr round} {
  set buffers {}
  foreach path_end [find_timing_paths -path_group asynchronous -path_delay max -scenes slow \
                      -group_path_count 1000 -endpoint_path_count 1 -slack_max $::env(ECO_RECOVERY_MARGIN)] {
    # The path's pins run from the endpoint back to the launching clock
    # pin; the data part ends there.
    foreach pin [[$path_end path] pins] {
      if {[get_property $pin is_register_clock]} {
        break
      }
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL" && [[[$iterm getInst] getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2}} {
        dict set buffers [[$iterm getInst] getName] 1
      }
    }
  }
  if {![dict size $buffers]} {
    break
  }
  foreach name [dict keys $buffers] {
    replace_cell $name sg13g2_buf_4
  }
  incr reset_resized [dict size $buffers]
  puts [format "reset tree round %d: %d buffers to sg13g2_buf_4, worst recovery slack at slow now %.3f ns" [expr {$round + 1}] \
    [dict size $buffers] [recovery_slack]]
}
puts "reset tree: $reset_resized buffers resized"

# The resizer's buffer removal (UnbufferMove) takes a routed net's buffer
# out under the open incremental route, which then stops with GRT-0703, as
# remove_buffers did (run14's final revision, in its second setup round).
# Every repair_timing of this session runs without it.
rename repair_timing ::repair_timing_with_removal
proc repair_timing {args} {
  ::repair_timing_with_removal -skip_buffer_removal {*}$args
}

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose
set timing_hold [figures "hold repair "]

# Setup and electrical repair may speed up short paths, so hold is repaired
# again after them.
# The test controls are free for the electrical repair, as at placement and
# after the tree, so that nets which func.sdc holds constant, such as
# scan_en to the clock-gate clones, are buffered too (sign-off on run7's
# route: 67 capacitance and 74 fanout misses in the shift mode only).
# Capacitance is repaired to 80% of each limit, since touched nets are
# estimated from placement and come out longer once rerouted: on run11's
# final revision the SRAM outputs that the repair had left at most at their
# 64 fF reached up to 80 fF. The setup repair sizes up gates behind nets
# that the electrical repair has passed, so that repair runs again after it.
proc repair_electrical {} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin $::slew_margin -cap_margin 20
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}
repair_electrical
repair_setup_rounds $::env(ECO_SETUP_SECONDS) 0.0
remove_chains
repair_electrical

# ROUTED NETS OVER THEIR LIMITS
# A buffer at the driver's pin of each net over a slew or capacitance limit
# on its extracted parasitics (flow/routed_misses.tcl).
lassign [buffer_routed_misses $out/routed_misses$suffix.txt] routed_misses drive_buffers
set drive_buffers [llength $drive_buffers]
puts "nets over a slew or capacitance limit on their routed parasitics: $routed_misses, buffers beside their drivers $drive_buffers"

repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -verbose

# LEFTOVER HOLD
# repair_timing -hold can leave endpoints (RSZ-0064). Each gets a delay cell
# of its own, only where setup at slow has room for it, and the cell goes
# again if setup then fails.
proc hold_misses {} {
  set pins {}
  foreach corner {slow fast} {
    foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
      dict set pins [get_full_name [$path_end pin]] [$path_end pin]
    }
  }
  return $pins
}
set mended 0
set unmended {}
for {set round 0} {$round < $::env(ECO_MEND_ROUNDS)} {incr round} {
  set misses [hold_misses]
  if {![dict size $misses]} {
    break
  }
  set inserted {}
  dict for {name pin} $misses {
    if {[get_property $pin slack_max] < 0} {
      dict set unmended $name 1
      continue
    }
    lappend inserted [list $pin [insert_buffer -load_pins $pin -buffer_cell sg13g2_dlygate4sd1_1 -buffer_name eco_hold -net_name eco_hold_net]]
  }
  set undone {}
  foreach pair $inserted {
    lassign $pair pin cell
    if {[get_property $pin slack_max] < 0} {
      lappend undone $cell
      dict set unmended [get_full_name $pin] 1
    }
  }
  # remove_buffers strips every buffer of the design when its argument
  # matches nothing, so each name is checked first.
  set names [lmap cell $undone {get_full_name $cell}]
  if {[llength [get_cells -quiet $names]] != [llength $names]} {
    error "delay cells to take out again are not all found: $names"
  }
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  incr mended [expr {[llength $inserted] - [llength $undone]}]
  puts "leftover hold round [expr {$round + 1}]: [dict size $misses] endpoints, [llength $inserted] delay cells, [llength $undone] taken out again"
  if {[llength $inserted] == [llength $undone]} {
    break
  }
}

# MACRO DIODES
# A repair's buffer or delay cell between a macro pin and its diode leaves
# the pin without one beside it, and the clock pins have none yet (the
# placement leaves them to the tree). Each such pin gets its diode here
# (flow/macro_diodes.tcl), a new cell like the repair's, legalized and
# routed with them.
source $::env(FLOW_DIR)/macro_diodes.tcl
set eco_diodes [llength [macro_diodes 1 eco$::env(ECO_ROUND)_diode]]
puts "diodes beside macro pins and the gates that macro outputs drive: $eco_diodes new"

rename ::design_is_routed {}
rename ::routed_design ::design_is_routed
set timing_repaired [figures "repaired "]
set hold_left [dict size [hold_misses]]

# LEGALIZATION
# New cells are placed first, with every other cell locked. Where the
# legalizer leaves some unplaced, the unchanged cells near them are freed as
# well, at widening distances, and those that move count as moved. Flops and
# the cells on clock nets stay locked, so that no clock leaf is rerouted.
proc on_clock {inst} {
  if {[[$inst getMaster] isSequential]} {
    return 1
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}
set changed {}
set resized_cells {}
set bucket_size [expr {50 * $dbu}]
set buckets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed_cells $name]} {
    dict set changed $name $inst
    $inst setPlacementStatus PLACED
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
  if {[lindex [dict get $routed_cells $name] 1] ne [[$inst getMaster] getName]} {
    dict set changed $name $inst
    dict set resized_cells $name $inst
  } elseif {[$inst getPlacementStatus] eq "LOCKED" && ![on_clock $inst]} {
    lassign [$inst getLocation] x y
    dict lappend buckets [expr {$x / $bucket_size}],[expr {$y / $bucket_size}] $inst
  }
}
proc free_near {cells distance} {
  set freed 0
  set reach [expr {round($distance * $::dbu)}]
  foreach cell $cells {
    set box [$cell getBBox]
    for {set bx [expr {([$box xMin] - $reach) / $::bucket_size}]} {$bx <= ([$box xMax] + $reach) / $::bucket_size} {incr bx} {
      for {set by [expr {([$box yMin] - $reach) / $::bucket_size}]} {$by <= ([$box yMax] + $reach) / $::bucket_size} {incr by} {
        if {![dict exists $::buckets $bx,$by]} {
          continue
        }
        foreach inst [dict get $::buckets $bx,$by] {
          if {[$inst getPlacementStatus] ne "LOCKED"} {
            continue
          }
          set other [$inst getBBox]
          if {[$other xMax] >= [$box xMin] - $reach && [$other xMin] <= [$box xMax] + $reach &&
              [$other yMax] >= [$box yMin] - $reach && [$other yMin] <= [$box yMax] + $reach} {
            $inst setPlacementStatus PLACED
            incr freed
          }
        }
      }
    }
  }
  return $freed
}
proc unplaced {report} {
  set cells {}
  set file [open $report]
  set text [read $file]
  close $file
  foreach {match name} [regexp -all -inline {"type": "inst",\s*"name": "([^"]*)"} $text] {
    set inst [[ord::get_db_block] findInst [string map {\\/ / \\\\ \\} $name]]
    if {$inst ne "NULL"} {
      lappend cells $inst
    }
  }
  return $cells
}
set placed [expr {![catch {detailed_placement -report_file_name $out/legalization$suffix.json} message]}]
foreach distance {5 20 50} {
  if {$placed} {
    break
  }
  set cells [unplaced $out/legalization$suffix.json]
  puts "legalization left [llength $cells] cells ($message), freeing [free_near $cells $distance] cells within $distance um of them"
  set placed [expr {![catch {detailed_placement -report_file_name $out/legalization$suffix.json} message]}]
}
if {!$placed} {
  error "legalization of the ECO's new cells failed: $message"
}

# Resized cells follow, each within 20 um of its place. One that finds no
# room there keeps its old size and place, which its own outline, locked
# until now, has kept free. Where rows are full the legalizer would
# otherwise carry a cell far: on run5's database, whose densest regions were
# 100% used without fillers, resized cells went up to 600 um.
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
dict for {name inst} $resized_cells {
  $inst setPlacementStatus PLACED
}
set restored 0
for {set attempt 0} {$attempt < 4} {incr attempt} {
  if {![catch {detailed_placement -max_displacement 20 -report_file_name $out/legalization$suffix.json} message]} {
    break
  }
  foreach inst [unplaced $out/legalization$suffix.json] {
    set name [$inst getName]
    if {![dict exists $resized_cells $name]} {
      error "legalization moved $name, which is not a resized cell"
    }
    lassign [dict get $routed_cells $name] location master orient
    $inst swapMaster [[ord::get_db] findMaster $master]
    $inst setOrient $orient
    $inst setLocation {*}$location
    $inst setPlacementStatus LOCKED
    dict unset resized_cells $name
    dict unset changed $name
    incr restored
  }
  puts "resized cells without room within 20 um keep their old size: $restored so far"
}
# Restoring a cell can still leave an overlap where a neighbour took its
# place meanwhile (2 cells on run9's database after 267 restores). Then every
# cell but the flops and the cells on clock nets is legalized once more, and
# the cells that move count as moved.
if {[catch {check_placement} message]} {
  puts "WARNING: $message after the resized cells; legalizing every cell but flops and clock cells"
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![on_clock $inst]} {
      $inst setPlacementStatus PLACED
    }
  }
  detailed_placement
  if {[catch {check_placement} message]} {
    error "legalization of the ECO's resized cells failed: $message"
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
# A restored cell took its old place and size but kept the orientation of
# the row that the failed legalization had tried: on run10's base 3 cells
# stood flipped in their rows, with VDD on the VSS rail (sign-off: an LVS
# short and 14 supply pins cut off). The orientation is restored as well,
# and every cell is checked against its row (flow/checks/orientation.tcl).
source $::env(FLOW_DIR)/checks/orientation.tcl
set flipped [flipped_cells $block]
if {[llength $flipped]} {
  error "[llength $flipped] cells stand flipped in their rows: [lrange $flipped 0 9]"
}

# CHANGED NETS
# A net is rerouted when its pins changed or one of its cells is new,
# resized or moved (the clock leaves' cells are counted apart).
set moved 0
set farthest 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed_cells $name]} {
    continue
  }
  lassign [lindex [dict get $routed_cells $name] 0] x y
  lassign [$inst getLocation] new_x new_y
  set farthest [expr {max($farthest, (abs($new_x - $x) + abs($new_y - $y)) / double($dbu))}]
  if {![dict exists $changed $name] && ($new_x != $x || $new_y != $y)} {
    dict set changed $name $inst
    if {$name ni $::clock_leaf_cells} {
      incr moved
    }
  }
}
set touched {}
dict for {name pins} [net_pins] {
  if {![dict exists $routed_pins $name] || [dict get $routed_pins $name] ne $pins} {
    dict set touched $name 1
  }
}
dict for {name inst} $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      dict set touched [$net getName] 1
    }
  }
}
# The tree's trunk nets (the clock_trunk rule of flow/cts.tcl, double width
# and spacing) are routed again as well, without the rule. A detailed route
# in a session that reads them from the database opens them: on run10 the
# ECO left 9 of them open on the base and 10 on the final revision
# (sign-off's routing, parasitics and LVS opens), although the ECO changed
# none; a scratch reroute of the final revision's routed database with no
# change opened 4 of them even with the rule taken off first, while every
# other net stayed whole. Routed here with the default rule, they are
# ordinary wires to every later session.
set trunk_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    dict set touched [$net getName] 1
    incr trunk_nets
  }
}
set rerouted {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $net
}
set clock_nets [llength [lmap net $rerouted {expr {[$net getSigType] eq "CLOCK" ? $net : [continue]}}]]
puts [format "nets to reroute: %d (%d clock, %d trunk nets without their rule), cells moved beside new or resized ones: %d, largest move %.1f um" \
  [llength $rerouted] $clock_nets $trunk_nets $moved $farthest]

sram_type CORE
global_route -end_incremental -allow_congestion
release_macros
proc unguided_nets {nets} {
  set names {}
  foreach net $nets {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && ![llength [$net getGuides]]} {
      lappend names [$net getName]
    }
  }
  return $names
}
# A changed net can come out of the incremental route without a guide (one
# of 2,614 on run9's database). Such nets get a second incremental route of
# their own before the stage gives up.
set unguided [unguided_nets $rerouted]
if {[llength $unguided]} {
  puts "WARNING: [llength $unguided] changed nets have no global route, routing them again: [lrange $unguided 0 9]"
  obstruct_macros
  sram_type CORE
  global_route -start_incremental -allow_congestion
  sram_type BLOCK
  # A load taken off and put back marks the net for the router.
  foreach name $unguided {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $net
        break
      }
    }
  }
  sram_type CORE
  global_route -end_incremental -allow_congestion
  release_macros
  set unguided [unguided_nets $rerouted]
}
# A net that still has none gets its pins' box as guide below.
if {[llength $unguided]} {
  puts "WARNING: [llength $unguided] changed nets still have no global route, given their pins' box below: [lrange $unguided 0 9]"
}

# DETOURS
# The incremental route lays the changed nets last, in the room that the
# unchanged ones leave, and in a full channel it sends them round the next
# macro column: on run10e's base a 170 um net of the coalescer came out with
# 96 guides reaching 700 um east (0.42 pF), and setup went from -2.275 ns
# after the repair to -9.282 ns once routed and extracted; on the final
# revision from -1.114 to -2.552 ns. Lower layer adjustments did not help.
# A changed net whose guides reach more than ECO_DETOUR_GCELLS global-route
# cells beyond the box of its pins therefore gets guides of its own: that
# box and one cell round it on Metal2 to Metal5, and its pins' cells on
# Metal1. The detailed router, which sees the real room and may move other
# wires out of the way, then lays it within the box. A scratch reroute of
# two nets of run10's base with such guides routed both (trial in
# runs/eighth_route.rst). A net whose pins' box reaches over an SRAM keeps
# its global route: over a column only Metal5 is open, and there the room is
# really taken. Given the box as well, 208 such nets of the final revision
# left 3,612 violations after 7 iterations of the detailed route, 3,482 of
# them Metal5 shorts of those nets over the columns (trial run11t).
lassign [gcell_size] cell_x cell_y
set reach_x [expr {$::env(ECO_DETOUR_GCELLS) * $cell_x}]
set reach_y [expr {$::env(ECO_DETOUR_GCELLS) * $cell_y}]
set macro_boxes [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
# A net that the incremental route left without any guide gets the box
# as well, over an SRAM too: left to the detailed router without guides, the
# 10 and 11 such nets of run13's second rounds stayed open (sign-off's
# routing and LVS checks on run13f's final revision: 24 open nets). So does
# the input net of every rebuffer chain taken out, whose guides the
# incremental route may leave on the old pins. (Of the five open nets that
# sign-off named, map_compare[69] and net32263 were not among the ten that
# the ECO named as without a global route, and their cause is not traced.)
set detours {}
set crossing_detours 0
set boxed_unguided 0
foreach net $rerouted {
  set guides [$net getGuides]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  lassign [net_pin_box $net] x1 y1 x2 y2
  if {![llength $guides] || [dict exists $chain_inputs [$net getName]]} {
    if {![llength $guides]} {
      incr boxed_unguided
    }
  } else {
    set gx1 $x1; set gy1 $y1; set gx2 $x2; set gy2 $y2
    foreach guide $guides {
      set box [$guide getBox]
      set gx1 [expr {min($gx1, [$box xMin])}]; set gy1 [expr {min($gy1, [$box yMin])}]
      set gx2 [expr {max($gx2, [$box xMax])}]; set gy2 [expr {max($gy2, [$box yMax])}]
    }
    set excess [expr {max(max(($x1 - $gx1) - $reach_x, ($gx2 - $x2) - $reach_x), max(($y1 - $gy1) - $reach_y, ($gy2 - $y2) - $reach_y))}]
    if {$excess <= 0} {
      continue
    }
    set over_macro 0
    foreach box $macro_boxes {
      if {$x1 < [$box xMax] && $x2 > [$box xMin] && $y1 < [$box yMax] && $y2 > [$box yMin]} {
        set over_macro 1
        break
      }
    }
    if {$over_macro} {
      incr crossing_detours
      continue
    }
  }
  lappend detours [list [$net getName] [expr {[llength $guides] && ![dict exists $chain_inputs [$net getName]] ? ($gx2 - $gx1 + $gy2 - $gy1 - ($x2 - $x1 + $y2 - $y1)) / double($dbu) : 0.0}]]
  box_guides $net
}
set file [open $out/detours$suffix.txt w]
puts $file "# changed nets whose global route reached beyond its pins' box by more than $::env(ECO_DETOUR_GCELLS) cells;"
puts $file "# each got the box as its guide, as did every changed net without a global route (listed with 0)."
puts $file "# Name, then the guides' box beyond the pins' box (um, half-perimeter)."
foreach detour [lsort -real -decreasing -index 1 $detours] {
  puts $file [format "%s %.1f" {*}$detour]
}
close $file
puts "changed nets given their pins' box as guide: [llength $detours] (see detours$suffix.txt), $boxed_unguided of them without a global route; detours kept where the box reaches over an SRAM: $crossing_detours"

# DETAILED ROUTE
detailed_route -output_drc $out/route_drc$suffix.rpt -output_maze $out/maze$suffix.log \
  -droute_end_iter $::env(ECO_DROUTE_ITERATIONS) -drc_report_iter_step 5 -verbose 1

# LEFTOVER ROUTING VIOLATIONS
# On run7's routed database the reroute kept 3 Metal5 shorts inside the
# coalescer-data column from its 18th iteration to its 64th, between a net
# that crosses the column and one that the ECO's repair had made. The nets
# named in the router's report lose their wires and are routed again from
# their guides, up to ECO_REROUTE_ROUNDS times, as long as violations are
# left.
proc violation_nets {report} {
  set nets {}
  set file [open $report]
  foreach line [split [read $file] \n] {
    if {[regexp {^\s*srcs:\s*(.*)$} $line -> sources]} {
      # Words, not list elements: a name keeps its escaped brackets, as
      # the database writes it.
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[regexp {^net:(.+)$} $source -> name]} {
          dict set nets $name 1
        }
      }
    }
  }
  close $file
  return [dict keys $nets]
}
set reroute_rounds 0
while {$reroute_rounds < $::env(ECO_REROUTE_ROUNDS)} {
  set names [violation_nets $out/route_drc$suffix.rpt]
  if {![llength $names]} {
    break
  }
  set cleared {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    odb::dbWire_destroy [$net getWire]
    lappend cleared $name
  }
  if {![llength $cleared]} {
    puts "WARNING: the router's violations name no signal net that could be routed again: $names"
    break
  }
  incr reroute_rounds
  puts "reroute round $reroute_rounds: wires of [llength $cleared] nets cleared: $cleared"
  detailed_route -output_drc $out/route_drc$suffix.rpt -droute_end_iter $::env(ECO_DROUTE_ITERATIONS) \
    -drc_report_iter_step 5 -verbose 1
}

# GUIDES OF THE PINS' BOX
# The box guides are taken off again once the nets are routed. Left in the
# database, they stopped the diode session's second detailed route with
# "vector<bool>::_M_fill_insert" on run11's final revision; the same
# session on a copy with the guides of those nets removed routed its second
# and third rounds (trials ant1 and ant2, runs/eighth_route.rst).
foreach detour $detours {
  foreach guide [[$block findNet [lindex $detour 0]] getGuides] {
    odb::dbGuide_destroy $guide
  }
}

# ANTENNAS
# Diodes go in a session of their own (flow/eco_antenna.tcl): in this one
# the router's state after the incremental route made the reroute after a
# repair stop on congested guides (DRT-0352 on run7's database), where the
# route stage, which starts from a database, repairs without it.

# FILL AND DATABASE
fill_and_write $out/eco.odb

# PARASITICS
# Written after the database, because extraction drops the router's
# patches.
extract_corners $out/gaur_bte

# REPORTS
# The figures before the ECO and after its repair stand above the final
# ones. Those after the repair take touched nets from placement estimates.
set violations 0
set file [open $out/route_drc$suffix.rpt]
foreach line [split [read $file] \n] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr violations
  }
}
close $file
set kinds {delay 0 buffer 0 inverter 0 diode 0 other 0}
set resized 0
set fillers 0
set present {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict set present $name 1
  if {[string match sg13g2_fill_* $master]} {
    incr fillers
  } elseif {![dict exists $routed_cells $name]} {
    switch -glob $master {
      sg13g2_dlygate4sd* { dict incr kinds delay }
      sg13g2_buf_* { dict incr kinds buffer }
      sg13g2_inv_* { dict incr kinds inverter }
      sg13g2_antennanp { dict incr kinds diode }
      default { dict incr kinds other }
    }
  } elseif {[lindex [dict get $routed_cells $name] 1] ne $master} {
    incr resized
  }
}
set removed [llength [lmap name [dict keys $routed_cells] {expr {[dict exists $present $name] ? [continue] : $name}}]]

# A later round adds its lines below the first round's.
set report [open $out/timing.txt [expr {$round == 1 ? "w" : "a"}]]
if {$round > 1} {
  puts $report "round $round"
}
puts $report [join [concat $timing_before $timing_hold $timing_repaired] \n]
puts $report [join [figures ""] \n]
puts $report "router violations $violations"
puts $report "cells added: [join [lmap {kind count} $kinds {format "%s %d" $kind $count}] {, }]"
puts $report "cells resized $resized (and $restored put back for want of room), removed $removed, moved $moved; shift hold cells [dict size $renamed], leftover hold cells $mended"
puts $report "clock leaves over $::env(ECO_CLOCK_SLEW) ns of clock-pin slew at slow: buffers moved to their sinks $clock_leaves_moved, left $clock_leaves_left (clock_leaves.txt)"
puts $report "hold endpoints left after the repair $hold_left, of which setup bars a delay cell at [dict size $unmended]"
puts $report [format "nets rerouted %d, of which clock %d; largest move of a routed cell %.1f um; reroute rounds for leftover violations %d" \
  [llength $rerouted] $clock_nets $farthest $reroute_rounds]
puts $report [format "changed nets given their pins' box as guide %d, of them without a global route %d (detours over an SRAM kept %d); reset tree buffers sized up %d" \
  [llength $detours] $boxed_unguided $crossing_detours $reset_resized]
puts $report "rebuffer chains taken out [llength $rebuffer_chains], cells [tcl::mathop::+ 0 {*}$rebuffer_chains]; routed nets over a slew or capacitance limit $routed_misses, buffers beside their drivers $drive_buffers"
close $report
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} > $out/setup_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 5 > $out/hold_fast.txt
report_checks -path_delay min -scenes slow -group_path_count 5 > $out/hold_slow.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
if {$violations} {
  puts "WARNING: detailed route left $violations violations, see $out/route_drc$suffix.rpt"
}
