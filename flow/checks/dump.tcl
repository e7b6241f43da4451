read_db $::env(DUMP_DB)
set block [ord::get_db_block]
set file [open $::env(DUMP_OUT) w]

# OUTLINE
puts $file "dbu\t[$block getDbUnitsPerMicron]"
set die [$block getDieArea]
puts $file "die\t[$die xMin]\t[$die yMin]\t[$die xMax]\t[$die yMax]"
set core [$block getCoreArea]
puts $file "core\t[$core xMin]\t[$core yMin]\t[$core xMax]\t[$core yMax]"

# INSTANCES
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  puts $file [join [list inst [$inst getName] [$master getName] [$master isBlock] [$master getType] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient] [$inst getPlacementStatus]] "\t"]
}

# PINS
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $file [join [list pin [$bterm getName] [$bterm getSigType] [[$box getTechLayer] getName] \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
    }
  }
}

# BLOCKAGES AND OBSTRUCTIONS
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $file [join [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
    [$blockage getMaxDensity] [$blockage isSoft]] "\t"]
}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  puts $file [join [list obstruction [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]] "\t"]
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    puts $file "layer\t[$layer getName]\t[$layer getRoutingLevel]"
  }
}

# SUPPLY SHAPES
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set layer [expr {[$wire isVia] ? "via" : [[$wire getTechLayer] getName]}]
      puts $file [join [list special [$net getName] $layer [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]] "\t"]
    }
  }
}

# NET EXTENTS AND MACRO PINS
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set boxes [concat [lmap iterm [$net getITerms] {$iterm getBBox}] [lmap bterm [$net getBTerms] {$bterm getBBox}]]
  if {[llength $boxes] < 2} {
    continue
  }
  set xs [lmap box $boxes {expr {([$box xMin] + [$box xMax]) / 2}}]
  set ys [lmap box $boxes {expr {([$box yMin] + [$box yMax]) / 2}}]
  puts $file [join [list net [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]] "\t"]
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set boxes {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      lappend boxes [$iterm getBBox]
    }
  }
  puts $file [join [list macropins [$inst getName] [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] \
    [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]] "\t"]
}

# SIGNAL WIRING
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  foreach box [[$net getWire] getGeometry] {
    if {![$box isVia]} {
      puts $file "wire\t[$net getName]\t[[$box getTechLayer] getName]"
    }
  }
}

# SCAN CHAINS
# Each chain is followed from its scan input through SCD and Q to the port
# that it reaches, through any buffers that repair put on the way.
proc reached {net pin} {
  set pending [list $net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {$pin eq "port" && [string match scan_out* [$bterm getName]]} {
        return $bterm
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD" && [[$iterm getMTerm] getName] eq "SCD"} {
        return $iterm
      }
      if {[regexp {^sg13g2_(buf|dlygate)} $master] && [$iterm isInputSignal]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return "NULL"
}

foreach bterm [$block getBTerms] {
  if {![string match scan_in* [$bterm getName]]} {
    continue
  }
  set chain [list [$bterm getName]]
  set net [$bterm getNet]
  set seen [dict create]
  while {$net ne "NULL"} {
    set iterm [reached $net SCD]
    if {$iterm eq "NULL" || [dict exists $seen [[$iterm getInst] getName]]} {
      set port [reached $net port]
      if {$port ne "NULL"} {
        lappend chain [$port getName]
      }
      break
    }
    set inst [$iterm getInst]
    dict set seen [$inst getName] 1
    lappend chain [$inst getName]
    set net [[$inst findITerm Q] getNet]
  }
  puts $file "chain\t[join $chain \t]"
}
close $file
