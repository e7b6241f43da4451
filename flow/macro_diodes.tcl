# MACRO DIODES
# An SRAM's inputs carry the macro's own wire, which the technology LEF
# gives only in part (ANTENNAPARTIALMETALAREA on Metal2) and which takes up
# to 41% of the antenna limit in the GDS, and its outputs reach their loads
# through the macro's own metal, so that a load's gate on a lower metal sees
# no driver there. Nets that cross a column on Metal5 join their driver only
# on that layer. check_antennas, which reads the LEF, passes such nets that
# the layout breaks, so every macro input and every gate that a macro output
# drives gets a diode of its own beside it, whatever its ratio.
#
# macro_diodes places a diode (sg13g2_antennanp) on the net of each such pin
# that has none of its own within diode_reach um (one diode a pin): beside the pin, outside the
# macro's edge, or at the load's cell, for the legalizer to put on the
# nearest free site. The functional clock pins (A_CLK, B_CLK) are left out
# while with_clock is 0, for the tree to see only its sinks. ONLY_NETS, a dictionary keyed by net name,
# restricts the diodes to those nets where given. It returns the diodes it
# made.
set ::diode_reach 25.0

proc diode_centre {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The pins that need a diode beside them: each macro input on a net, and
# each input of a standard cell that a macro output drives, diodes aside.
proc diode_targets {with_clock} {
  set targets {}
  foreach macro [[ord::get_db_block] getInsts] {
    if {![[$macro getMaster] isBlock]} {
      continue
    }
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal]} {
        if {!$with_clock && [string match {[AB]_CLK} $pin]} {
          continue
        }
        lappend targets [list $iterm $macro]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set inst [$load getInst]
          set master [$inst getMaster]
          if {[$load isInputSignal] && ![$master isBlock] && [$master getName] ne "sg13g2_antennanp"} {
            lappend targets [list $load ""]
          }
        }
      }
    }
  }
  return $targets
}

# The nearest diode on the pin's net within reach (dbu) that no other pin
# has taken yet, which it then takes; "" where there is none.
proc nearest_diode {iterm reach} {
  lassign [diode_centre $iterm] x y
  set best ""
  set best_distance [expr {$reach + 1}]
  foreach other [[$iterm getNet] getITerms] {
    if {[[[$other getInst] getMaster] getName] ne "sg13g2_antennanp" || [dict exists $::diodes_taken [$other getName]]} {
      continue
    }
    lassign [diode_centre $other] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best ne ""} {
    dict set ::diodes_taken [$best getName] 1
  }
  return $best
}

set ::diode_pins {}
proc macro_diodes {with_clock prefix {only_nets {}}} {
  set ::diodes_taken {}
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set width [$master getWidth]
  set height [$master getHeight]
  set reach [expr {round($::diode_reach * $dbu)}]
  set gap [expr {round(4.0 * $dbu)}]
  set made {}
  set index 0
  foreach target [diode_targets $with_clock] {
    lassign $target iterm macro
    set net [$iterm getNet]
    if {[llength $only_nets] && ![dict exists $only_nets [$net getName]]} {
      continue
    }
    lassign [diode_centre $iterm] x y
    if {[nearest_diode $iterm $reach] ne ""} {
      continue
    }
    while {[$block findInst "${prefix}_$index"] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $master "${prefix}_$index"]
    [$diode findITerm A] connect $net
    dict set ::diodes_taken [[$diode findITerm A] getName] 1
    set left [expr {$x - $width / 2}]
    if {$macro ne ""} {
      set outline [$macro getBBox]
      if {$x >= ([$outline xMin] + [$outline xMax]) / 2} {
        set left [expr {[$outline xMax] + $gap}]
      } else {
        set left [expr {[$outline xMin] - $gap - $width}]
      }
    }
    $diode setLocation $left [expr {$y - $height / 2}]
    $diode setPlacementStatus PLACED
    lappend made $diode
    if {$macro ne ""} {
      dict set ::diode_pins [$diode getName] [list $iterm $macro]
    }
  }
  return $made
}

# AT THE PIN EDGE
# Put after placement, the legalizer found room for a macro pin's diode only
# behind the capture flops and drivers that fill the rows at the pin edge:
# on run19's first base placement 1,069 pins had none within 25 um, and
# the diodes of one macro stood 6 to 45 um from its edge. pack_at_edges
# puts the diodes of the macro pins that DIODES holds on free sites of the
# row ends nearest each pin, in turn from the edge outwards, and fixes them
# there for the legalizer, which moves the other cells out of their way,
# and for every later legalization (flow/place.tcl). A site under a
# placement blockage is not used.
proc pack_at_edges {diodes} {
  set block [ord::get_db_block]
  set blockages [lmap blockage [$block getBlockages] {
    set box [$blockage getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]
  set height [[[lindex [$block getRows] 0] getSite] getHeight]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [expr {[$box yMin] / $height}] \
      [list $row [$box xMin] [$box yMin] [$box xMax] [[$row getSite] getWidth]]
  }
  set next {}
  set packed {}
  foreach diode $diodes {
    if {![dict exists $::diode_pins [$diode getName]]} {
      continue
    }
    lassign [dict get $::diode_pins [$diode getName]] iterm macro
    set outline [$macro getBBox]
    lassign [diode_centre $iterm] x y
    set east [expr {$x >= ([$outline xMin] + [$outline xMax]) / 2}]
    set width [[$diode getMaster] getWidth]
    set best ""
    set best_cost Inf
    set index [expr {$y / $height}]
    for {set near [expr {$index - 4}]} {$near <= $index + 4} {incr near} {
      if {![dict exists $rows $near]} {
        continue
      }
      foreach entry [dict get $rows $near] {
        lassign $entry row x1 y1 x2 site
        # Only the row ends that face the pin edge, within 30 um of it.
        if {$east ? ($x1 < [$outline xMax] || $x1 > [$outline xMax] + 30000)
                  : ($x2 > [$outline xMin] || $x2 < [$outline xMin] - 30000)} {
          continue
        }
        set step [expr {($width + $site - 1) / $site * $site}]
        set used [expr {[dict exists $next $row] ? [dict get $next $row] : 0}]
        while 1 {
          if {$east} {
            set left [expr {$x1 + $used}]
          } else {
            set left [expr {$x1 + ($x2 - $used - $width - $x1) / $site * $site}]
          }
          if {$left < $x1 || $left + $width > $x2} {
            set left ""
            break
          }
          set blocked 0
          foreach blockage $blockages {
            lassign $blockage bx1 by1 bx2 by2
            if {$left < $bx2 && $left + $width > $bx1 && $y1 < $by2 && $y1 + $height > $by1} {
              set blocked 1
              break
            }
          }
          if {!$blocked} {
            break
          }
          incr used $step
        }
        if {$left eq ""} {
          continue
        }
        set cost [expr {abs($left + $width / 2 - $x) + abs($y1 + $height / 2 - $y)}]
        if {$cost < $best_cost} {
          set best [list $row $left $y1 [expr {$used + $step}]]
          set best_cost $cost
        }
      }
    }
    if {$best eq ""} {
      continue
    }
    lassign $best row left bottom used
    dict set next $row $used
    $diode setOrient [$row getOrient]
    $diode setLocation $left $bottom
    $diode setPlacementStatus FIRM
    lappend packed $diode
  }
  return $packed
}

# Pins of diode_targets without a diode of their own within the reach, and
# the farthest distance from a pin to its own diode (um), pins without one
# aside.
proc diode_distances {with_clock} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set far {}
  set farthest 0.0
  set ::diodes_taken {}
  set reach [expr {round($::diode_reach * $dbu)}]
  foreach target [diode_targets $with_clock] {
    set iterm [lindex $target 0]
    set diode [nearest_diode $iterm $reach]
    if {$diode eq ""} {
      lappend far [$iterm getName]
      continue
    }
    lassign [diode_centre $iterm] x y
    lassign [diode_centre $diode] dx dy
    set farthest [expr {max($farthest, (abs($dx - $x) + abs($dy - $y)) / double($dbu))}]
  }
  return [list $far $farthest]
}
