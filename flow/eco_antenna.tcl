source $::env(FLOW_DIR)/corners.tcl
set out $::env(STAGE_DIR)
set block [ord::get_db_block]

# ANTENNAS AFTER THE ECO
# The ECO's reroute breaks antenna rules again on some long nets. The diodes
# go in here, in a session that starts from the ECO's database as the route
# stage starts from its global route: within the ECO's own session, the
# router's state after the incremental global route made the reroute after a
# repair stop on congested guides (DRT-0352 on run7's database). Each round
# is one pass of the repair, diodes only, and a detailed route; fillers come
# out first so that diodes find room, and go back at the end.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
source $::env(FLOW_DIR)/routed_misses.tcl

# ROUTED NETS OVER THEIR LIMITS
# The ECO's last round routes and extracts after its own repair, so that a
# net that its reroute takes over a limit stays there: run13's base ended
# with u_block_engine/entry[31] at 0.54 pF against 0.30 after its second
# round, and sign-off read 543.7 fF and 10 slew pins. Such nets get their
# buffer here as in the ECO's rounds (flow/routed_misses.tcl), on the last
# round's extraction. The buffers alone are legalized, and their nets are
# routed before the diodes go in. Where the buffers find no room within
# 300 um they are taken out again.
foreach corner {slow fast} {
  read_spef -corner $corner $out/gaur_bte_$corner.spef
}
remove_fillers
lassign [buffer_routed_misses $out/routed_misses_last.txt] routed_misses buffers
set miss_buffers 0
set along_old_route 0
if {[llength $buffers]} {
  set names [lmap buffer $buffers {$buffer getName}]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $names} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  # With the fillers out, the rows round a driver are still full in places:
  # on run13's base 3 of 6 buffers found no site within 50 um. Each try
  # reaches further.
  foreach reach {50 150 300} {
    set placed [expr {![catch {detailed_placement -max_displacement $reach} message]}]
    if {$placed} {
      break
    }
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {!$placed} {
    puts "WARNING: the buffers of routed nets over their limits found no room ($message); taken out again"
    remove_buffers {*}$names
  } else {
    # Of the two nets, the driver's and the buffer's, the shorter one (by
    # its pins' box) is routed within that box, and so is the longer one
    # where its box reaches over no SRAM. Otherwise the longer net keeps the
    # old net's global route, joined to the buffer by the shorter net's
    # box: given its pins' box across a column, where only Metal5 is open,
    # one such net of run13's base was still in 34 shorts after 10
    # iterations, and given the old route joined by the longer net's box,
    # another in 113 after 12.
    set nets {}
    foreach buffer $buffers {
      set input [[$buffer findITerm A] getNet]
      set output [[$buffer findITerm X] getNet]
      foreach net [list $input $output] {
        if {[$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
        dict set nets [$net getName] $net
      }
      set sizes [lmap net [list $input $output] {
        lassign [net_pin_box $net] x1 y1 x2 y2
        expr {$x2 - $x1 + $y2 - $y1}
      }]
      if {[lindex $sizes 0] <= [lindex $sizes 1]} {
        lassign [list $input $output X] short long pin
      } else {
        lassign [list $output $input A] short long pin
      }
      box_guides $short
      if {![over_macro {*}[net_pin_box $long]]} {
        box_guides $long
        continue
      }
      foreach guide [$long getGuides] {
        odb::dbGuide_destroy $guide
      }
      foreach old [dict get $::miss_guides [$buffer getName]] {
        lassign $old layer via_layer box to_term
        set guide [odb::dbGuide_create $long $layer $via_layer $box 0]
        $guide setIsConnectedToTerm $to_term
      }
      add_box_guides $long {*}[net_pin_box $short] [list [$buffer findITerm $pin]]
      incr along_old_route
    }
    detailed_route -output_drc $out/misses_drc.rpt -droute_end_iter $::env(ECO_DROUTE_ITERATIONS) \
      -drc_report_iter_step 5 -verbose 1
    dict for {name net} $nets {
      foreach guide [$net getGuides] {
        odb::dbGuide_destroy $guide
      }
    }
    set miss_buffers [llength $buffers]
  }
}
puts "routed nets over a slew or capacitance limit after the last round: $routed_misses, buffers beside their drivers $miss_buffers ($along_old_route routed along the old net's global route)"

# A round whose detailed route stops with an error after an earlier round
# has routed is undone: its diodes come out again, and the database keeps
# the earlier rounds. The router writes its result back only at its end, so
# the wires are then those of the round before. (On run11's final revision
# the second round's route stopped with "vector<bool>::_M_fill_insert" after
# the first had taken 43 nets to 3; the whole session was lost.)
set before [check_antennas]
set rounds 0
set stopped ""
if {$before} {
  while {[check_antennas] && $rounds < $::env(ECO_ANTENNA_ROUNDS)} {
    set known {}
    foreach inst [$block getInsts] {
      dict set known [$inst getName] 1
    }
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -diode_only
    if {[catch {detailed_route -output_drc $out/antenna_drc.rpt -droute_end_iter $::env(ECO_DROUTE_ITERATIONS) \
                  -drc_report_iter_step 5 -verbose 1} message]} {
      if {!$rounds} {
        error "the first diode round's detailed route stopped: $message"
      }
      set undone 0
      foreach inst [$block getInsts] {
        if {![dict exists $known [$inst getName]]} {
          odb::dbInst_destroy $inst
          incr undone
        }
      }
      set stopped "diode round [expr {$rounds + 1}] stopped in its detailed route ($message); its $undone diodes taken out again"
      puts "WARNING: $stopped"
      break
    }
    incr rounds
  }
}

# NETS LEFT WITHOUT A WIRE
# A net that an ECO round routed within its pins' box loses that guide once
# routed (see flow/eco.tcl), and a later detailed route that rips the net
# up to make room cannot lay it again: the second ECO round of trial t14
# left 11 such nets of the final revision without a wire, all of them nets
# that its first round had given their box (sign-off's parasitics check).
# Routing such nets again within their boxes is not done: on run13's base,
# 18 of them given their boxes held the router's third iteration for over
# 20 minutes at 15 GB, and the trial was stopped. The nets of two or more
# pins left without a wire are counted and listed (unwired.txt), and the
# stage says so.
set unwired {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend unwired [$net getName]
  }
}
set file [open $out/unwired.txt w]
puts $file [join $unwired \n]
close $file
if {[llength $unwired]} {
  puts "WARNING: [llength $unwired] nets without a wire (unwired.txt): [lrange $unwired 0 9]"
}

set after [check_antennas -report_file $out/antennas.txt]

set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
    incr diodes
  }
}
set violations 0
if {$rounds || $miss_buffers} {
  # The last detailed route's report.
  set file [open $out/[expr {$rounds ? "antenna_drc.rpt" : "misses_drc.rpt"}]]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $file

  # FILL AND DATABASE
  fill_and_write $out/eco.odb

  # PARASITICS
  # As in the ECO's session: written after the database, because extraction
  # drops the router's patches.
  extract_corners $out/gaur_bte
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
}

# REPORT
# Appended to the ECO's timing.txt: the figures after the diodes, when there
# were any to place.
set report [open $out/timing.txt a]
puts $report "routed nets over a slew or capacitance limit after the last round $routed_misses, buffers beside their drivers $miss_buffers ($along_old_route routed along the old net's global route)"
puts $report "nets without a wire after the diodes [llength $unwired] (unwired.txt)"
puts $report "antenna nets after the ECO's reroute $before, after $rounds rounds of diodes $after; diodes in the design $diodes; router violations after the antenna reroute $violations"
if {$stopped ne ""} {
  puts $report $stopped
}
if {$rounds || $miss_buffers} {
  puts $report [join [corner_figures "after the diodes "] \n]
}
close $report
if {$violations} {
  puts "WARNING: the antenna reroute left $violations violations, see $out/antenna_drc.rpt"
}
