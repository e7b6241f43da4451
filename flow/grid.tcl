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
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch -offset $top_offset -spacing $top_spacing
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# METAL5 STRAPS
# East-west straps under TopMetal1, in a grid of their own because they run
# parallel to the rails. Each lies over a rail of its own net (VSS rails on
# even row boundaries, VDD on odd), so that the other net's via stacks stay
# free. Metal5 also carries the signals over the macros, so they are narrow.
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer Metal5 -width 2.0 -pitch 30.24 -offset 3.78 -spacing 9.34 -starts_with POWER
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# MACRO GRIDS
# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 stripes across the
# macro's short side. VDD! and VDDARRAY! share a column, split along it, and
# VSS! has columns of its own. Macros in a row keep their stripes
# north-south, so that east-west straps at any offset cross them all.
set turned_orients {R90 R270 MXR90 MYR90}
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set upright [lsort -unique [lmap inst $macros {
  if {[$inst getOrient] in $turned_orients} continue
  [$inst getMaster] getName
}]]
if {[llength $upright] > 0} {
  define_pdn_grid -name sram_rows -macro -cells $upright -orient {R0 R180 MX MY} \
    -voltage_domains CORE -halo {2.0 2.0} -grid_over_boundary
  add_pdn_stripe -grid sram_rows -layer Metal5 -width 2.0 -pitch 30.24 -offset 8.0 -spacing 9.34
  add_pdn_connect -grid sram_rows -layers {Metal4 Metal5}
  add_pdn_connect -grid sram_rows -layers {Metal5 TopMetal1}
}

# Supply columns of a macro: centre and width in um from its lower edge,
# with the pins on each.
proc supply_columns {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set bottom [[$inst getBBox] yMin]
  set columns [dict create]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {$pin ni {VDD! VDDARRAY! VSS!}} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer box
      if {[$layer getName] eq "Metal4"} {
        dict lappend columns [list [expr {[$box yMin] - $bottom}] [expr {[$box yMax] - $bottom}]] $pin
      }
    }
  }
  set found {}
  dict for {span pins} $columns {
    lassign $span low high
    lappend found [list [expr {($low + $high) / 2.0 / $dbu}] [expr {($high - $low) / double($dbu)}] [lsort -unique $pins]]
  }
  return [lsort -real -index 0 $found]
}

proc nearest_column {columns position} {
  set nearest [lindex $columns 0]
  foreach column $columns {
    if {abs([lindex $column 0] - $position) < abs([lindex $nearest 0] - $position)} {
      set nearest $column
    }
  }
  return $nearest
}

# A turned macro's stripes run east-west, under the only signal layer left
# over it, so each Metal5 strap lies exactly over one stripe. A pair of
# straps, over a VDD column and the VSS! column beside it, is placed every
# pair_pitch along the macro, so that the arrays and the periphery between
# them are fed alike. Every instance of a master in one orientation shares
# the offsets of the first. Note that pdngen takes a strap's offset at its
# centre.
# The drop over the macros is small at any pitch here. The pitch is set by
# the current that one strap and its TopVia1 array carry when both ports of
# a macro are busy every cycle, and a 2 um strap takes 6 or 7 Metal5 tracks.
set strap_width 2.0                      ;# um
set pair_pitch 100.0                     ;# um
set first [dict create]
foreach inst $macros {
  set key [list [[$inst getMaster] getName] [$inst getOrient]]
  if {[$inst getOrient] in $turned_orients && ![dict exists $first $key]} {
    dict set first $key $inst
  }
}
dict for {key inst} $first {
  lassign $key master orient
  set columns [supply_columns $inst]
  set vdd_columns [lsearch -all -inline -not -index 2 $columns {VSS!}]
  set vss_columns [lsearch -all -inline -index 2 $columns {VSS!}]
  set length [expr {[[$inst getBBox] getDY] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  set pairs [expr {max(1, round($length / $pair_pitch))}]
  set grid "sram_${orient}_$master"
  define_pdn_grid -name $grid -macro -cells $master -orient $orient \
    -voltage_domains CORE -halo {2.0 2.0} -grid_over_boundary
  set offsets {}
  set pins {}
  for {set i 0} {$i < $pairs} {incr i} {
    set vdd [nearest_column $vdd_columns [expr {($i + 0.5) * $length / $pairs}]]
    set vss [nearest_column $vss_columns [lindex $vdd 0]]
    foreach net {VDD VSS} column [list $vdd $vss] {
      add_pdn_stripe -grid $grid -layer Metal5 -nets $net -width $strap_width \
        -offset [lindex $column 0] -pitch [expr {$length + 1.0}]
      lappend offsets [format "%s %.3f" $net [lindex $column 0]]
      lappend pins {*}[lindex $column 2]
    }
  }
  if {[llength [lsort -unique $pins]] != 3} {
    error "$master $orient: straps reach only [lsort -unique $pins]"
  }
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
  puts "$master $orient straps: [join $offsets {, }]"
}

# EDGE CROSSINGS
# A TopMetal1 strap that lies partly over a macro meets the ends of the
# Metal5 straps on both sides of the edge with too little overlap for a
# TopVia1, and pdngen can't always stretch a macro strap over it beside the
# ends of the core straps (PDN-0110). Metal5 is kept off such a strap while
# the grid is built, so that all straps stop short of it. The macro's straps
# of the strap's own net are then stretched across it and joined to it by a
# second pass that only adds vias, since for some macros (the descriptors)
# it is the only strap of that net above them.
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set core [[ord::get_db_block] getCoreArea]
set metal5 [[ord::get_db_tech] findLayer Metal5]
set edge_blocks {}
set edge_straps {}
foreach inst $macros {
  set box [$inst getBBox]
  for {set x [expr {[$core xMin] + ($top_offset - $top_width / 2.0) * $dbu}]} {$x < [$core xMax]} {set x [expr {$x + $top_pitch * $dbu}]} {
    foreach left [list $x [expr {$x + ($top_width + $top_spacing) * $dbu}]] {
      set left [expr {round($left)}]
      set right [expr {$left + round($top_width * $dbu)}]
      if {$right > [$box xMin] && $left < [$box xMax] && ($left < [$box xMin] || $right > [$box xMax])} {
        lappend edge_blocks [odb::dbObstruction_create [ord::get_db_block] $metal5 \
          $left [expr {[$box yMin] - round(2.0 * $dbu)}] $right [expr {[$box yMax] + round(2.0 * $dbu)}]]
        lappend edge_straps [list $inst $left $right]
      }
    }
  }
}

pdngen

foreach obstruction $edge_blocks {
  odb::dbObstruction_destroy $obstruction
}

proc strap_net {left right} {
  foreach name {VDD VSS} {
    foreach swire [[[ord::get_db_block] findNet $name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1" && [$box xMin] == $left && [$box xMax] == $right} {
          return $name
        }
      }
    }
  }
  error "no TopMetal1 strap at $left to $right"
}
set stretched 0
foreach edge $edge_straps {
  lassign $edge inst left right
  set box [$inst getBBox]
  foreach swire [[[ord::get_db_block] findNet [strap_net $left $right]] getSWires] {
    foreach strap [$swire getWires] {
      if {[$strap isVia] || [$strap getTechLayer] ne $metal5 || [$strap yMin] < [$box yMin] || [$strap yMax] > [$box yMax]
          || [$strap xMin] < [$box xMin] || [$strap xMax] > [$box xMax]} {
        continue
      }
      set x1 [$strap xMin]
      set x2 [$strap xMax]
      if {$left < [$box xMin]} {
        set x1 $left
      } else {
        set x2 $right
      }
      set strap_box [list [$strap yMin] [$strap yMax] [$strap getWireShapeType]]
      odb::dbSBox_destroy $strap
      odb::dbSBox_create $swire $metal5 $x1 [lindex $strap_box 0] $x2 [lindex $strap_box 1] [lindex $strap_box 2]
      incr stretched
    }
  }
}
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name edges -existing
add_pdn_connect -grid edges -layers {Metal5 TopMetal1}
pdngen -dont_add_pins
puts "Macro straps stretched across TopMetal1 straps at macro edges: $stretched"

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
