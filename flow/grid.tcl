# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails and TopMetal1 straps north-south, which are the block's supply
# pins and which the top joins from TopMetal2. The rails reach TopMetal1
# through via stacks.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6 -spacing 4.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# METAL5 STRAPS
# East-west straps under TopMetal1, in a grid of their own because they run
# parallel to the rails. Each lies over a rail of its own net (VSS rails on
# even row boundaries, VDD on odd), so that the other net's via stacks stay
# free. Metal5 also carries the signals over the macros, so they are narrow.
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer Metal5 -width 2.0 -pitch 30.24 -offset 3.78 -spacing 9.34 -starts_with POWER
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# MACRO GRID
# The SRAMs bring their supplies up on Metal4 (VDD!, VDDARRAY! and VSS!).
# Metal5 straps across each macro pick them up and join the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells $::env(MACROS) -voltage_domains CORE -halo {2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 30.24 -offset 8.0 -spacing 9.34
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# pdngen also makes pins of the rail and strap ends at the die edge. The
# block's supply pins are the TopMetal1 straps alone, so the pins are made
# again from those.
foreach name {VDD VSS} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set straps {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  foreach strap $straps {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin {*}$strap
    $bpin setPlacementStatus FIRM
  }
}

# TOPVIA1 OVERLAPS
# Where a Metal5 strap ends beside a macro's grid, pdngen narrows its TopVia1
# array, which then stands off the centre of the rail stack's TopVia1 array
# at the same crossing: the cuts of the two merge into shapes of 0.42 x
# 0.605 um, which break TV1.a (8 markers in run3, 6 such crossings in this
# outline). At each such crossing the rail stack's array goes; the strap's
# array joins the same Metal5 and TopMetal1 shapes.
proc via_name {box} {
  set via [$box getTechVia]
  if {$via eq "NULL"} {
    set via [$box getBlockVia]
  }
  return [$via getName]
}
set removed 0
foreach name {VDD VSS} {
  set vias {}
  foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] && [string match via5_6_* [via_name $box]]} {
        lappend vias [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $box]
      }
    }
  }
  set vias [lsort -integer -index 0 $vias]
  set doomed {}
  for {set i 0} {$i < [llength $vias]} {incr i} {
    lassign [lindex $vias $i] ax1 ay1 ax2 ay2 a
    for {set j [expr {$i + 1}]} {$j < [llength $vias]} {incr j} {
      lassign [lindex $vias $j] bx1 by1 bx2 by2 b
      if {$bx1 >= $ax2} {
        break
      }
      if {$by1 >= $ay2 || $ay1 >= $by2 || ($ay1 + $ay2 == $by1 + $by2 && $ax1 + $ax2 == $bx1 + $bx2)} {
        continue
      }
      # The smaller array is the rail stack's.
      if {($ax2 - $ax1) * ($ay2 - $ay1) < ($bx2 - $bx1) * ($by2 - $by1)} {
        lappend doomed $a
      } else {
        lappend doomed $b
      }
    }
  }
  foreach box [lsort -unique $doomed] {
    odb::dbSBox_destroy $box
    incr removed
  }
}
puts "TopVia1 arrays off a strap's centre removed: $removed"
