source $::env(FLOW_DIR)/corners.tcl
set block [ord::get_db_block]
set out $::env(STAGE_DIR)
set macros $::env(TRIAL_MACROS)

# KEPT CELLS
# The trial column's macros, every cell on their signal nets (capture flops,
# delay cells, ties, drivers), and the cells one buffer or delay cell further
# back. Clock, reset and other nets of more than 40 pins keep only their tie
# cells.
set keep {}
foreach name $macros {
  set inst [$block findInst $name]
  lappend keep $inst
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set others [$net getITerms]
    foreach other $others {
      if {[llength $others] <= 40 || [string match sg13g2_tie* [[[$other getInst] getMaster] getName]]} {
        lappend keep [$other getInst]
      }
    }
  }
}
set more {}
foreach inst [lsort -unique $keep] {
  if {[string match sg13g2_dly* [[$inst getMaster] getName]] || [string match sg13g2_buf* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        foreach other [$net getITerms] {
          lappend more [$other getInst]
        }
      }
    }
  }
}
set keep [lsort -unique [concat $keep $more]]
set names [lsort [lmap inst $keep {$inst getName}]]
set removed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [lsearch -exact -sorted $names [$inst getName]] < 0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}

# The other macros and the nets left with one pin take no part.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [lsearch -exact $macros [$inst getName]] < 0} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
    }
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    odb::dbNet_destroy $net
  }
}
set kinds {}
foreach inst $keep {
  dict incr kinds [[$inst getMaster] getName]
}
puts "trial: kept [llength $keep] instances, removed $removed"
dict for {master count} $kinds {
  puts "  $master $count"
}

# ROUTE
global_route -congestion_iterations 20 -allow_congestion
detailed_route -output_drc $out/route_drc.rpt -droute_end_iter 20 -verbose 1
write_db $out/trial.odb
write_def $out/trial.def

# PINS
# Each signal pin of the trial macros with its net and box, for the check
# that a routed shape of the net lands on it.
set file [open $out/pins.txt w]
foreach name $macros {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set net [$iterm getNet]
    set box [$iterm getBBox]
    if {$net eq "NULL"} {
      puts $file "$name [[$iterm getMTerm] getName] unconnected"
    } else {
      puts $file "$name [[$iterm getMTerm] getName] [$net getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [llength [$net getITerms]]"
    }
  }
}
close $file

# SUPPLY PINS
# Metal4 to Metal5 vias of each supply net over each trial macro.
proc via_name {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [$via getName]
}
foreach name $macros {
  set outline [[$block findInst $name] getBBox]
  foreach supply {VDD VSS} {
    set vias 0
    foreach swire [[$block findNet $supply] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] && [string match -nocase *via4* [via_name $box]] && \
            [$box xMin] >= [$outline xMin] && [$box xMax] <= [$outline xMax] && \
            [$box yMin] >= [$outline yMin] && [$box yMax] <= [$outline yMax]} {
          incr vias
        }
      }
    }
    puts "trial: $name $supply Metal4-Metal5 via arrays $vias"
  }
}
