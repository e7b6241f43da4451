# ROUTED NETS OVER THEIR LIMITS
# Procedures that the ECO's rounds (flow/eco.tcl) and its diode session
# (flow/eco_antenna.tcl) share. Both sessions have the extracted parasitics
# of their start read for the slow and fast corners.

# repair_design judges every net on a placement estimate, so it passes a net
# that the router laid round a macro column: on run11's base the test enable
# of the slot-24 clock gates went from 0.31 to 0.75 pF in the ECO's reroute,
# and stayed at 3.38 ns of slew (2.51 allowed) through a second round. Each
# signal net that still breaks a slew or capacitance limit on its extracted
# parasitics gets an sg13g2_buf_16 at its driver's pin. (At the driver's
# origin, run13f put the buffers of an SRAM's outputs 600 um from their
# pins, at the macro's corner.) REPORT keeps the violators; the result is
# the number of nets over a limit and the list of new buffers. EXTRA names
# reports of the same form written in another mode's session, whose pins
# count too.
proc buffer_routed_misses {report {extra {}}} {
  report_check_types -max_slew -max_capacitance -violators > $report
  set lines {}
  foreach name [concat [list $report] $extra] {
    set file [open $name]
    lappend lines {*}[split [read $file] \n]
    close $file
  }
  set miss_nets {}
  set miss_pins {}
  foreach line $lines {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "NULL" || $pin eq ""} {
      error "pin $name of the electrical report is not found"
    }
    set net [sta::sta_to_db_net [$pin net]]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
      continue
    }
    dict set miss_nets [$net getName] $net
    dict lappend miss_pins [$net getName] [sta::sta_to_db_pin $pin]
  }
  set buffers {}
  dict for {name net} $miss_nets {
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] != 1} {
      continue
    }
    # Where only loads miss (slew at their pins, the driver within its
    # limits), the wire's resistance is the cause, and the buffer goes to
    # the middle of those loads: after a buffer at the driver, four flops'
    # D pins of run13's base still read 2.58 ns against 2.51.
    set pins [lsort -unique [dict get $miss_pins $name]]
    if {[lindex $drivers 0] in $pins} {
      set pin [[lindex $drivers 0] getBBox]
      set location [list [$pin xCenter] [$pin yCenter]]
    } else {
      set xs [lmap iterm $pins {[$iterm getBBox] xCenter}]
      set ys [lmap iterm $pins {[$iterm getBBox] yCenter}]
      set location [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
        [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
    }
    # The net's global route, for a session that routes the buffer's
    # output along it (flow/eco_antenna.tcl).
    set guides [lmap guide [$net getGuides] {list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isConnectedToTerm]}]
    set buffer [sta::sta_to_db_inst [insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_16 \
      -buffer_name eco_drive -net_name eco_drive_net]]
    $buffer setLocation {*}$location
    dict set ::miss_guides [$buffer getName] $guides
    lappend buffers $buffer
  }
  return [list [dict size $miss_nets] $buffers]
}
set ::miss_guides {}

# Whether a box (x1 y1 x2 y2, database units) reaches over an SRAM.
proc over_macro {x1 y1 x2 y2} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x1 < [$box xMax] && $x2 > [$box xMin] && $y1 < [$box yMax] && $y2 > [$box yMin]} {
      return 1
    }
  }
  return 0
}

# GUIDES OF THE PINS' BOX
# A net's guides become the box of its pins and one global-route cell round
# it on Metal2 to Metal5, and its pins' cells on Metal1. The detailed router
# then lays the net within that box.
proc net_pin_box {net} {
  set boxes [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]]
  set box [lindex $boxes 0]
  set x1 [$box xMin]; set y1 [$box yMin]; set x2 [$box xMax]; set y2 [$box yMax]
  foreach box $boxes {
    set x1 [expr {min($x1, [$box xMin])}]; set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]; set y2 [expr {max($y2, [$box yMax])}]
  }
  return [list $x1 $y1 $x2 $y2]
}
proc gcell_size {} {
  set grid [[ord::get_db_block] getGCellGrid]
  if {$grid eq "NULL"} {
    error "the database has no global-route grid"
  }
  set cell_x [lindex [$grid getGridX] 1]
  set cell_y [lindex [$grid getGridY] 1]
  if {[lindex [$grid getGridX] 0] != 0 || [lindex [$grid getGridY] 0] != 0 || $cell_x <= 0 || $cell_y <= 0} {
    error "the global-route grid does not start at the origin with even cells"
  }
  return [list $cell_x $cell_y]
}
# Guides on Metal2 to Metal5 over a box (database units) and one cell round
# it, and on Metal1 over the cells of ITERMS' pins.
proc add_box_guides {net x1 y1 x2 y2 iterms} {
  lassign [gcell_size] cell_x cell_y
  set die [[ord::get_db_block] getDieArea]
  set tech [[ord::get_db] getTech]
  set bx1 [expr {max([$die xMin], ($x1 / $cell_x - 1) * $cell_x)}]
  set by1 [expr {max([$die yMin], ($y1 / $cell_y - 1) * $cell_y)}]
  set bx2 [expr {min([$die xMax], ($x2 / $cell_x + 2) * $cell_x)}]
  set by2 [expr {min([$die yMax], ($y2 / $cell_y + 2) * $cell_y)}]
  foreach name {Metal2 Metal3 Metal4 Metal5} {
    set layer [$tech findLayer $name]
    odb::dbGuide_create $net $layer $layer [odb::new_Rect $bx1 $by1 $bx2 $by2] 0
  }
  set metal1 [$tech findLayer Metal1]
  foreach iterm $iterms {
    set box [$iterm getBBox]
    set cx [expr {(([$box xMin] + [$box xMax]) / 2) / $cell_x * $cell_x}]
    set cy [expr {(([$box yMin] + [$box yMax]) / 2) / $cell_y * $cell_y}]
    set guide [odb::dbGuide_create $net $metal1 $metal1 [odb::new_Rect $cx $cy [expr {min([$die xMax], $cx + $cell_x)}] [expr {min([$die yMax], $cy + $cell_y)}]] 0]
    $guide setIsConnectedToTerm 1
  }
}
proc box_guides {net} {
  foreach guide [$net getGuides] {
    odb::dbGuide_destroy $guide
  }
  add_box_guides $net {*}[net_pin_box $net] [$net getITerms]
}

# PLACING NEW CELLS ALONE
# Legalizes the named cells with every other placed cell locked, at
# widening reaches: with the fillers out, the rows round a driver are still
# full in places (on run13's base 3 of 6 buffers found no site within
# 50 um). The result is whether they found room, and the legalizer's last
# message.
proc place_alone {names} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $names} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set message ""
  foreach reach {50 150 300} {
    set placed [expr {![catch {detailed_placement -max_displacement $reach} message]}]
    if {$placed} {
      break
    }
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  return [list $placed $message]
}
