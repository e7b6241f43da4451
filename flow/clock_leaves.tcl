# CLOCK LEAVES
# A procedure of the ECO's first round (flow/eco.tcl), run on the routed
# database with its extraction read for the slow corner, before any repair.
# It takes place_alone from flow/routed_misses.tcl.
#
# A leaf's clock-pin slew comes from its routed wire, which the tree stage
# sees only as a placement estimate. On run14's base the leaf
# clkbuf_7_37__f_clk_regs, an sg13g2_buf_16, stood at (529, 790) um, held
# there by the tree builder's dummy load clkload17 at (562, 900), and drove
# through 0.32 pF of wire its three other loads at y 421 to 615; the flow's
# extraction read 0.338 ns of slew at slow at allocated_error's clock pin,
# and sign-off 262.58 ps at typical (at most 150). On run15's base the
# worst pin read 0.201 ns here and 160.29 ps at sign-off, so the slow
# figure runs about 1.3 times the typical one.
#
# Each tree buffer that drives a clock pin over LIMIT (ns, at slow) moves
# to the nearest point of the central half of the box of its loads that
# are not dummy loads (the box shrunk by a quarter of its width and height
# on each side), as BUFFERS AWAY FROM THEIR SINKS does in flow/cts.tcl, so
# that its parent's wire carries the distance; the dummy loads on its
# output go beside it, where they keep their load without the wire. The
# moved cells are legalized with every other cell locked. A buffer already
# within 20 um of that point, and a gated subtree's root, which stays
# beside its gate (flow/cts.tcl), are listed and left. Every pin over the
# limit is written to REPORT with what was done, and the moved cells' names
# to ::clock_leaf_cells. The result is the number
# of buffers moved and the number left. The moved cells' nets keep their
# extracted parasitics until the round's reroute and extraction (a
# placement estimate of one net, est::estimate_parasitic_net, stopped the
# session with a segmentation fault), so the round's repair sees their old
# delays; the diode session's passes judge hold on the new extraction.
proc move_clock_leaves {limit report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set over {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [sta::find_pin [$iterm getName]]
      if {$pin eq "NULL" || $pin eq "" || ![get_property $pin is_register_clock]} {
        continue
      }
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $limit} {
        dict lappend over [$net getName] [list [$iterm getName] $slew]
      }
    }
  }
  set lines {}
  set moved {}
  set left 0
  dict for {name pins} $over {
    set net [$block findNet $name]
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}]
    set driver [lindex $drivers 0]
    set what ""
    if {[llength $drivers] != 1 || ![string match clkbuf_* [$driver getName]]} {
      set what "left: not driven by a tree buffer"
    } else {
      set input [[$driver findITerm A] getNet]
      foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
          set what "left: a gated subtree's root, which stays beside its gate"
        }
      }
    }
    if {$what eq ""} {
      set xs {}
      set ys {}
      set dummies {}
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[string match clkload* [[$iterm getInst] getName]]} {
          lappend dummies [$iterm getInst]
          continue
        }
        set box [[$iterm getInst] getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set box [$driver getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      set x0 [tcl::mathfunc::min {*}$xs]
      set x1 [tcl::mathfunc::max {*}$xs]
      set y0 [tcl::mathfunc::min {*}$ys]
      set y1 [tcl::mathfunc::max {*}$ys]
      set quarter_x [expr {($x1 - $x0) / 4}]
      set quarter_y [expr {($y1 - $y0) / 4}]
      set new_x [expr {min(max($x, $x0 + $quarter_x), $x1 - $quarter_x)}]
      set new_y [expr {min(max($y, $y0 + $quarter_y), $y1 - $quarter_y)}]
      set distance [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}]
      if {$distance <= 20} {
        set what "left: already within 20 um of the central half of its sinks' box"
      } else {
        $driver setLocation [expr {$new_x - [$box getDX] / 2}] [expr {$new_y - [$box getDY] / 2}]
        $driver setPlacementStatus PLACED
        lappend moved $driver
        set offset [$box getDX]
        foreach dummy $dummies {
          $dummy setLocation [expr {$new_x + $offset}] [expr {$new_y - [$box getDY] / 2}]
          $dummy setPlacementStatus PLACED
          set offset [expr {$offset + [[$dummy getBBox] getDX]}]
          lappend moved $dummy
        }
        set what [format "moved %.1f um from (%.1f, %.1f) to (%.1f, %.1f) um with %d dummy loads" $distance \
          [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [expr {$new_x / double($dbu)}] [expr {$new_y / double($dbu)}] [llength $dummies]]
      }
    }
    if {[string match left* $what]} {
      incr left
    }
    foreach entry $pins {
      lappend lines [format "%s %.3f ns, driven by %s: %s" [lindex $entry 0] [lindex $entry 1] \
        [expr {$driver eq "" ? "none" : [$driver getName]}] $what]
    }
  }
  if {[llength $moved]} {
    lassign [place_alone [lmap inst $moved {$inst getName}]] placed message
    if {!$placed} {
      error "the moved clock leaves found no legal place within 300 um: $message"
    }
  }
  set file [open $report w]
  puts $file [join $lines \n]
  close $file
  set ::clock_leaf_cells [lmap inst $moved {$inst getName}]
  set buffers [llength [lmap inst $moved {expr {[string match clkbuf_* [$inst getName]] ? $inst : [continue]}}]]
  return [list $buffers $left]
}
