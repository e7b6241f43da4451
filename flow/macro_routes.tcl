# LAYER ADJUSTMENTS
# Crowded Metal2 slows detailed routing the most, so global routing leaves
# most of it and half of Metal3 to the detailed router.
set_global_routing_layer_adjustment Metal2 0.3
set_global_routing_layer_adjustment Metal3 0.3
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# MACROS
# The router gives a block instance no room on any layer, although the SRAMs
# obstruct only Metal1 to Metal4 and Metal5 runs over them in the layout. Wires
# that could cross a macro on Metal5 then went round it, or through it as
# overflow: on run2's placement 13,048 tracks against 1,044 with the macros
# seen as they are. So for the route itself the SRAM masters count as core
# cells and each macro's outline is obstructed from Metal1 to Metal4, but for
# a strip of Metal2 along its pin edge. (A strip of 2 um on every layer left
# run3's detailed route with 2,762 Metal4 shorts to the SRAMs' supply pins.)
# Legalization needs the macros as blocks, so they are blocks while it runs,
# and again before the database is written.
set ::sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [lsearch -exact $::sram_masters $master] < 0} {
    lappend ::sram_masters $master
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

# The signal pins are Metal2 shapes along one long edge, whichever way the
# macro is turned, and the strip along that edge stays open on Metal2.
proc obstruct_macros {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set pin_strip [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
  set ::macro_obstructions {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lassign [lmap side {xMin yMin xMax yMax} {[$inst getBBox] $side}] x1 y1 x2 y2
    foreach layer {Metal1 Metal3 Metal4} {
      lappend ::macro_obstructions [odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2]
    }
    lassign [pin_box $inst] pin_x1 pin_y1 pin_x2 pin_y2
    if {$pin_y1 == $y1} {
      incr y1 $pin_strip
    } elseif {$pin_y2 == $y2} {
      incr y2 -$pin_strip
    } elseif {$pin_x1 == $x1} {
      incr x1 $pin_strip
    } else {
      incr x2 -$pin_strip
    }
    lappend ::macro_obstructions [odb::dbObstruction_create $block [$tech findLayer Metal2] $x1 $y1 $x2 $y2]
  }
}

proc release_macros {} {
  sram_type BLOCK
  foreach obstruction $::macro_obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  set ::macro_obstructions {}
}

# A global route for the parasitics of placement and tree repair, so that
# they see the detours that the final route will take. It runs on the pin
# shapes, without the detailed router's access points.
proc route_for_parasitics {} {
  obstruct_macros
  sram_type CORE
  global_route -congestion_iterations 10 -allow_congestion
  estimate_parasitics -global_routing
  release_macros
}
