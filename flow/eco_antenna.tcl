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
source $::env(FLOW_DIR)/routed_misses.tcl
source $::env(FLOW_DIR)/macro_diodes.tcl

# PASSES
# The stage runs this session twice or more (flow/backend.mk). The first
# pass starts from the ECO's last round; each later one (ECO_PASS 2 and up)
# starts from the pass before, after the shift mode's check has written its
# own electrical and hold reports (flow/eco_shift.tcl), and mends what that
# pass left: nets over a limit after its diodes, in either mode, scan
# inputs that miss shift hold, functional endpoints under their hold
# margin, and nets left without a wire. A later pass that finds nothing to
# mend writes nothing.
set pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
proc unwired_nets {} {
  set unwired {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend unwired $net
    }
  }
  return $unwired
}

# ROUTED NETS OVER THEIR LIMITS
# The ECO's last round routes and extracts after its own repair, so that a
# net that its reroute takes over a limit stays there: run13's base ended
# with u_block_engine/entry[31] at 0.54 pF against 0.30 after its second
# round, and sign-off read 543.7 fF and 10 slew pins. Such nets get their
# buffer here as in the ECO's rounds (flow/routed_misses.tcl), on the last
# round's extraction. The buffers alone are legalized, and their nets are
# routed before the diodes go in. Where the buffers find no room within
# 300 um they are taken out again.
# The SPEF goes in before the SDC and again after it (flow/eco.tcl, TIMING
# BEFORE).
foreach corner {slow fast} {
  read_spef -corner $corner $out/gaur_bte_$corner.spef
}
read_sdc constraints/func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $out/gaur_bte_$corner.spef
}
set start_unwired [unwired_nets]
set shift_hold_cells 0
set shift_hold_left 0
set hold_cells 0
set hold_left 0
if {$pass == 1} {
  lassign [buffer_routed_misses $out/routed_misses_last.txt] routed_misses buffers
} else {
  # The shift mode's report adds the nets that the functional constants
  # hold still: on run14's base the scan enable's buffer fanout34232 drove
  # 604.8 fF in shift (at most 600), which no functional report lists.
  lassign [buffer_routed_misses $out/routed_misses_pass$pass.txt $out/shift_electrical.txt] routed_misses buffers
  # SHIFT HOLD
  # The shift mode's hold repair runs before the ECO, whose reroute can
  # take a scan path below its margin again: run14's remade base ECO kept
  # -0.019 ns at slow on a scan input (SCD) between two coalescer slots,
  # with 0.65 ns of clock skew between them. Each scan input that the shift
  # check lists gets a delay cell, placed at it and routed as the buffers
  # are. A scan input is timed only in shift (the functional constants hold
  # the scan enable off), where setup has over 17 ns to spare, so the cell
  # costs no functional path. A miss at any other pin is left to the
  # report.
  set file [open $out/shift_hold.txt]
  set shift_hold_pins [split [string trim [read $file]] \n]
  close $file
  set shift_hold_cells 0
  set shift_hold_left 0
  foreach name $shift_hold_pins {
    if {![string match */SCD $name]} {
      incr shift_hold_left
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "pin $name of the shift hold list is not found"
    }
    set net [sta::sta_to_db_net [$pin net]]
    set guides [lmap guide [$net getGuides] {list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isConnectedToTerm]}]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set cell [sta::sta_to_db_inst [insert_buffer -load_pins $pin -buffer_cell sg13g2_dlygate4sd1_1 \
      -buffer_name eco_shift_hold -net_name eco_shift_hold_net]]
    $cell setLocation [$box xCenter] [$box yCenter]
    dict set ::miss_guides [$cell getName] $guides
    lappend buffers $cell
    incr shift_hold_cells
  }
  puts "pass $pass: shift hold misses [llength $shift_hold_pins], delay cells at scan inputs $shift_hold_cells, other pins left $shift_hold_left"
  # FUNCTIONAL HOLD
  # The ECO's rounds repair hold to ECO_HOLD_MARGIN before their reroute,
  # and the reroute and the diodes move some endpoints back: on run15's base
  # the flow's extraction after the passes read -0.075 ns at fast from the
  # input pb_req_valid to a node-map read flop's D pin, and sign-off
  # -0.038 ns. Each endpoint with less than ECO_PASS_HOLD_MARGIN of
  # functional hold slack at slow or fast on the pass's start extraction
  # gets a delay cell at its pin, placed and routed as the buffers are,
  # where setup at slow has ECO_PASS_SETUP_ROOM to spare before the cell
  # and keeps 0.1 ns after it (the new nets without parasitics); the cell
  # goes again otherwise. Scan inputs count too: the functional constants
  # leave their hold checks timed, and after this step without them (trial
  # e16b, on run15's base) six stood between -0.007 and 0.000 ns at fast
  # in the functional mode. An output port and an endpoint without setup
  # room are counted as left.
  set hold_pins {}
  foreach corner {slow fast} {
    foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 -endpoint_path_count 1 \
                        -slack_max $::env(ECO_PASS_HOLD_MARGIN)] {
      dict set hold_pins [get_full_name [$path_end pin]] [$path_end pin]
    }
  }
  set hold_cells 0
  set hold_left 0
  set hold_lines {}
  dict for {name pin} $hold_pins {
    set iterm [sta::sta_to_db_pin $pin]
    set hold [get_property $pin slack_min]
    set setup [get_property $pin slack_max]
    if {$iterm eq "NULL" || $setup < $::env(ECO_PASS_SETUP_ROOM)} {
      incr hold_left
      lappend hold_lines [format "%s hold %.3f setup %.3f: left" $name $hold $setup]
      continue
    }
    set net [$iterm getNet]
    set guides [lmap guide [$net getGuides] {list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isConnectedToTerm]}]
    set box [$iterm getBBox]
    set cell [insert_buffer -load_pins $pin -buffer_cell sg13g2_dlygate4sd1_1 -buffer_name eco_pass_hold -net_name eco_pass_hold_net]
    set after [get_property $pin slack_max]
    if {$after < 0.1} {
      set cell_name [get_full_name $cell]
      if {[llength [get_cells -quiet $cell_name]] != 1} {
        error "delay cell $cell_name to take out again is not found"
      }
      remove_buffers $cell_name
      incr hold_left
      lappend hold_lines [format "%s hold %.3f setup %.3f: left (setup %.3f with a delay cell)" $name $hold $setup $after]
      continue
    }
    set cell [sta::sta_to_db_inst $cell]
    $cell setLocation [$box xCenter] [$box yCenter]
    dict set ::miss_guides [$cell getName] $guides
    lappend buffers $cell
    incr hold_cells
    lappend hold_lines [format "%s hold %.3f setup %.3f: delay cell %s" $name $hold $setup [$cell getName]]
  }
  set file [open $out/pass_hold_$pass.txt w]
  puts $file [join $hold_lines \n]
  close $file
  puts "pass $pass: functional hold endpoints under $::env(ECO_PASS_HOLD_MARGIN) ns [dict size $hold_pins], delay cells $hold_cells, left $hold_left (pass_hold_$pass.txt)"
  if {![llength $buffers] && ![llength $start_unwired]} {
    set idle "pass $pass: no routed net over a limit in either mode, no hold endpoint to mend and no net without a wire; nothing to mend"
    puts $idle
    set report [open $out/timing.txt a]
    puts $report $idle
    close $report
    set file [open $out/pass.txt w]
    puts $file "idle $pass"
    close $file
    exit
  }
}
remove_fillers
set miss_buffers 0
set along_old_route 0
set nets {}
set pass_diodes {}
if {[llength $buffers]} {
  # A buffer or delay cell at a macro pin, or at a macro output, leaves that
  # pin or the new cell's input without a diode of its own (flow/eco.tcl,
  # MACRO DIODES). The diodes go on the new cells' nets only, which are
  # routed again below within their pins' box.
  set buffer_nets {}
  foreach buffer $buffers {
    foreach iterm [$buffer getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        dict set buffer_nets [$net getName] 1
      }
    }
  }
  set pass_diodes [macro_diodes 1 pass${pass}_diode $buffer_nets]
  set names [lmap buffer $buffers {$buffer getName}]
  lassign [place_alone [concat $names [lmap diode $pass_diodes {$diode getName}]]] placed message
  if {!$placed} {
    puts "WARNING: the buffers of routed nets over their limits found no room ($message); taken out again"
    foreach diode $pass_diodes {
      odb::dbInst_destroy $diode
    }
    set pass_diodes {}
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
    set miss_buffers [llength $buffers]
  }
}

# NETS WITHOUT A WIRE
# A net that an ECO round routed within its pins' box loses that guide once
# routed (flow/eco.tcl), and a later detailed route that rips the net up to
# make room cannot lay it again: run14 ended with one such net in each
# revision (sign-off's routing, LVS and parasitics checks). Each net found
# without a wire at the session's start gets its pins' box as its guide
# again and is routed with the buffers' nets. (Routed alone in a session of
# its own, trial unw1, the final revision's net was wired without a
# violation. In one session with the diodes, 18 such nets of run13's base
# held the router at 15 GB.)
foreach net $start_unwired {
  box_guides $net
  dict set nets [$net getName] $net
}
set mended [llength $start_unwired]
if {[dict size $nets]} {
  detailed_route -output_drc $out/misses_drc.rpt -droute_end_iter $::env(ECO_DROUTE_ITERATIONS) \
    -drc_report_iter_step 5 -verbose 1
  dict for {name net} $nets {
    foreach guide [$net getGuides] {
      odb::dbGuide_destroy $guide
    }
  }
}
set still_unwired [llength [lmap net $start_unwired {expr {[$net getWire] eq "NULL" ? $net : [continue]}}]]
puts "pass $pass: routed nets over a slew or capacitance limit $routed_misses, buffers beside their drivers $miss_buffers ($along_old_route routed along the old net's global route); nets without a wire at the start $mended, still without $still_unwired"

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
# The nets of two or more pins that this pass leaves without a wire are
# listed (unwired.txt) for the next pass, which routes them within their
# boxes; the last pass's list is what the stage leaves.
set unwired [lmap net [unwired_nets] {$net getName}]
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
if {$rounds || [dict size $nets]} {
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
} elseif {$pass > 1} {
  # Buffers that found no room and no net to lay: the database stays the
  # previous pass's.
  puts "pass $pass changed nothing that was routed; the database stays the previous pass's"
}
set file [open $out/pass.txt w]
puts $file [expr {$rounds || [dict size $nets] ? "changed $pass" : "idle $pass"}]
close $file

# REPORT
# Appended to the ECO's timing.txt: the figures after the diodes, when there
# were any to place.
set report [open $out/timing.txt a]
puts $report "diode session pass $pass: routed nets over a slew or capacitance limit $routed_misses, buffers and delay cells placed $miss_buffers ($along_old_route routed along the old net's global route); shift hold delay cells $shift_hold_cells, shift hold misses elsewhere $shift_hold_left; functional hold delay cells $hold_cells, endpoints left $hold_left"
puts $report "pass $pass: nets without a wire at its start $mended (routed within their boxes, $still_unwired still without), after the diodes [llength $unwired] (unwired.txt)"
puts $report "pass $pass: antenna nets at its start $before, after $rounds rounds of diodes $after; diodes in the design $diodes; router violations after its last route $violations"
lassign [diode_distances 1] far farthest
puts $report [format "pass %d: diodes beside the new cells' macro pins %d; pins without a diode of their own within %.0f um %d (diodes.txt); farthest pin to its diode %.2f um" \
  $pass [llength $pass_diodes] $::diode_reach [llength $far] $farthest]
set file [open $out/diodes.txt w]
puts $file [join $far \n]
close $file
if {$stopped ne ""} {
  puts $report $stopped
}
if {$rounds || [dict size $nets]} {
  puts $report [join [corner_figures "after pass $pass "] \n]
}
close $report
if {$violations} {
  puts "WARNING: the antenna reroute left $violations violations, see $out/antenna_drc.rpt"
}
