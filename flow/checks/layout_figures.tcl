set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(FIGURES_CORNER)
set out [open $::env(FIGURES_OUT) w]

# LIBRARIES
# The SRAM views have no -40 C corner, so the fast corner takes their -55 C view.
array set cell_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set memory_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_db $::env(FIGURES_DB)
set block [ord::get_db_block]
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_views($corner).lib
set memories [lsort -unique [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
}]]
foreach memory $memories {
  read_liberty $kit/sg13g2_sram/lib/${memory}_$memory_views($corner).lib
}
read_sdc $::env(FIGURES_SDC)

# GEOMETRY
set dbu [$block getDbUnitsPerMicron]
proc area {box} {
  global dbu
  return [expr {double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / $dbu / $dbu}]
}
puts $out "core\t[area [$block getCoreArea]]"
puts $out "die\t[area [$block getDieArea]]"
foreach blockage [$block getBlockages] {
  puts $out "blockage\t[area [$blockage getBBox]]\t[$blockage getMaxDensity]\t[$blockage isSoft]"
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  puts $out "inst\t[$inst getName]\t[$master getName]\t[$master getType]\t[area [$inst getBBox]]"
}
if {[info exists ::env(FIGURES_GEOMETRY_ONLY)]} {
  puts $out "done"
  close $out
  exit
}

# CLOCK TREE
# Without a tree the clock port's net still reaches the registers directly,
# and the clocks stay ideal.
set clock_net [[$block findBTerm clk] getNet]
set direct 0
foreach iterm [$clock_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] || [regexp {^sg13g2_(s?df|dl[hl]|slgcp|lgcp)} [$master getName]]} {
    incr direct
  }
}
if {$direct > 0} {
  puts $out "clocks\tideal\t$direct sinks on the clock port's net"
} else {
  set_propagated_clock [all_clocks]
  puts $out "clocks\tpropagated"
}

# PARASITICS
if {[info exists ::env(FIGURES_SPEF)] && $::env(FIGURES_SPEF) ne ""} {
  read_spef $::env(FIGURES_SPEF)
  puts $out "parasitics\t$::env(FIGURES_SPEF)"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  puts $out "parasitics\tplacement estimate"
}

# CLOCK ARRIVALS
# The latest and earliest rising clock arrival at every register and macro
# clock pin, in seconds from the edge at the port. Only paths tagged as clock
# paths count, because a clock pin also carries the clock as data. Ideal
# clocks have no arrival to report.
proc clock_arrival {pin min_max} {
  set arrival ""
  foreach vertex [$pin vertices] {
    set iterator [$vertex path_iterator rise $min_max]
    while {[$iterator has_next]} {
      set path [$iterator next]
      if {![string match "*(clock prop)*" [$path tag]]} {
        continue
      }
      set value [$path arrival]
      if {$arrival eq "" || ($min_max eq "max" ? $value > $arrival : $value < $arrival)} {
        set arrival $value
      }
    }
    $iterator finish
  }
  return $arrival
}

if {$direct == 0} {
  report_wns > /dev/null
  foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set split [string last / $name]
    puts $out [join [list arrival [string range $name 0 [expr {$split - 1}]] [string range $name [expr {$split + 1}] end] \
      [clock_arrival $pin max] [clock_arrival $pin min]] \t]
  }
}

# PORT REGISTERS
# A register is a port register when its D or SCD pin, or its Q, reaches a
# port through at most one logic gate. Buffers, inverters and delay cells do
# not count as gates.
proc kind {inst} {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    return macro
  } elseif {[regexp {^sg13g2_(s?df|dl[hl])} $name]} {
    return register
  } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $name]} {
    return buffer
  } elseif {[regexp {^sg13g2_(tie|fill|decap|antenna)} $name]} {
    return other
  }
  return gate
}

proc fan_out {net gates port} {
  global out seen
  if {[info exists seen($net,$gates)]} {
    return
  }
  set seen($net,$gates) 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    switch [kind $inst] {
      register {
        if {$pin in {D SCD}} {
          puts $out "port_register\t[$inst getName]\t$port\tin"
        }
      }
      buffer {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            fan_out [$output getNet] $gates $port
          }
        }
      }
      gate {
        if {$gates == 0} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              fan_out [$output getNet] 1 $port
            }
          }
        }
      }
    }
  }
}

proc fan_in {net gates port} {
  global out seen
  if {[info exists seen($net,$gates)]} {
    return
  }
  set seen($net,$gates) 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    switch [kind $inst] {
      register {
        puts $out "port_register\t[$inst getName]\t$port\tout"
      }
      buffer -
      gate {
        set next [expr {[kind $inst] eq "gate" ? $gates + 1 : $gates}]
        if {$next > 1} {
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            fan_in [$input getNet] $next $port
          }
        }
      }
    }
  }
}

# The test controls reach every flop's SCE or reset and are not data.
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getSigType] ne "SIGNAL" || $port in {clk rst_n scan_en test_mode}} {
    continue
  }
  array unset seen
  if {[$bterm getIoType] eq "INPUT"} {
    fan_out $net 0 $port
  } else {
    fan_in $net 0 $port
  }
}
puts $out "done"
close $out
