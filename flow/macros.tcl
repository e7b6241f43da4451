set gap 5.0                              ;# um, least space between macro edges

# Over an SRAM only Metal5, which runs east-west, is open to signals, so the
# macros stand as north-south columns, turned R90 (pins on the east edge) or
# R270 (pins on the west edge), and east-west wires cross them on Metal5.

# Every macro group is found by its unit and master, in instance-name order.
proc find_macros {unit master count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match "$unit/*" [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  if {[llength $found] != $count} {
    error "expected $count $master in $unit, found [llength $found]"
  }
  return [lsort -dictionary $found]
}

# Width and height of a macro once turned.
proc turned_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getHeight] / double($dbu)}] [expr {[$master getWidth] / double($dbu)}]]
}

proc on_sites {x} {
  return [expr {ceil($x / 0.48 - 1e-6) * 0.48}]
}

# Turned, the signal pins stand in one vertical line at 0.51 um or more, and
# the Metal3 tracks at 0.42 um meet only some of them. The macro is moved up
# by the fraction of a track that puts the most pins within 0.07 um of a
# track, where a via on the track still lands on the pin.
proc pin_track_shift {name} {
  set inst [[ord::get_db_block] findInst $name]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set pitch [expr {round(0.42 * $dbu)}]
  set centres {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$iterm getBBox]
    lappend centres [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set best 0
  set best_count -1
  for {set shift 0} {$shift < $pitch} {incr shift 5} {
    set count 0
    foreach centre $centres {
      set offset [expr {($centre + $shift) % $pitch}]
      if {$offset <= 70 || $offset >= $pitch - 70} {
        incr count
      }
    }
    if {$count > $best_count} {
      set best $shift
      set best_count $count
    }
  }
  return [list [expr {$best / double($dbu)}] $best_count [llength $centres]]
}

# A column of macros from the bottom edge y upwards, all with their pins on
# one side: R90 puts them on the east edge, R270 on the west. Returns the
# column's top edge.
proc place_column {names x y orientation} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x [on_sites $x]
  foreach name $names {
    lassign [turned_size $name] width height
    set inst [[ord::get_db_block] findInst $name]
    move_macro $inst $orientation $x $y
    lassign [pin_track_shift $name] shift on_track pins
    move_macro $inst $orientation $x [expr {$y + $shift}]
    puts [format "%s %s at %.2f %.2f, %d of %d pins under a Metal3 track" $name $orientation $x [expr {$y + $shift}] $on_track $pins]
    set y [expr {$y + $shift + $height + $::gap}]
  }
  return [expr {$y - $::gap}]
}

# The macro placer checks a turned macro against the core as if it were not
# turned, so the macros are placed through the database.
proc move_macro {inst orientation x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $inst setPlacementStatus PLACED
  $inst setOrient $orientation
  $inst setLocation 0 0
  set box [$inst getBBox]
  $inst setLocation [expr {round($x * $dbu) - [$box xMin]}] [expr {round($y * $dbu) - [$box yMin]}]
  $inst setPlacementStatus FIRM
}

# Height of a column of macros with the gaps between them and a track's
# shift for each.
proc column_height {names} {
  set height 0.0
  foreach name $names {
    set height [expr {$height + [lindex [turned_size $name] 1] + $::gap + 0.42}]
  }
  return [expr {$height - $::gap}]
}

set node_map [find_macros u_request_mapper RM_IHPSG13_1P_256x32_c2_bm_bist 4]
set descriptors [find_macros u_block_engine RM_IHPSG13_1P_64x64_c2_bm_bist 2]
set counts [find_macros u_count_table RM_IHPSG13_2P_256x16_c2_bm_bist 2]
set reorder [find_macros u_remote_load_path RM_IHPSG13_2P_256x32_c2_bm_bist 2]
set coalescer [find_macros u_store_coalescer RM_IHPSG13_2P_256x32_c2_bm_bist 2]
set send [find_macros u_block_engine RM_IHPSG13_2P_256x32_c2_bm_bist 2]
set receive [find_macros u_target_service RM_IHPSG13_2P_256x32_c2_bm_bist 2]

set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
set column_width [lindex [turned_size [lindex $reorder 0]] 0]

# NODE MAP
# Two columns of two against the north edge, facing each other across the
# request mapper's channel. The west column stands against the die edge.
# The bridge pins lie on the west edge below them.
set node_map_width [lindex [turned_size [lindex $node_map 0]] 0]
set node_map_bottom [expr {$core_top - $gap - [column_height [lrange $node_map 0 1]]}]
place_column [lrange $node_map 0 1] [expr {$core_left + $gap}] $node_map_bottom R90
set x [expr {$core_left + $gap + $node_map_width + 135.0}]
place_column [lrange $node_map 2 3] $x $node_map_bottom R270
set node_map_east [expr {[on_sites $x] + $node_map_width}]

# REORDER BUFFER AND COALESCER DATA
# Full-height columns with their pins to the east: the reorder buffer faces
# the remote load path, the coalescer data faces the coalescer's tags and
# flush logic.
set full_bottom [expr {$core_bottom + ($core_height - [column_height $reorder]) / 2}]
set reorder_west [expr {$node_map_east + $gap}]
place_column $reorder $reorder_west $full_bottom R90
set coalescer_west [expr {$reorder_west + $column_width + 175.0}]
place_column $coalescer $coalescer_west $full_bottom R90

# STAGING
# Send and receive pairs face each other across the staging channel, send
# above receive. The east column ends 25 um west of the keep-out, so that the
# rows between them keep their rails joined to the grid, and the network
# interface's port logic lies between it and the router pins.
set staging_east_column [on_sites [expr {$die_width - $keepout - 25.0 - $column_width}]]
set staging_west_column [expr {$staging_east_column - 120.0 - $column_width}]
set receive_bottom [expr {$core_bottom + 45.0}]
set send_bottom [place_column [lrange $receive 0 0] $staging_west_column $receive_bottom R90]
place_column [lrange $receive 1 1] $staging_east_column $receive_bottom R270
set send_bottom [expr {$send_bottom + $gap}]
place_column [lrange $send 0 0] $staging_west_column $send_bottom R90
place_column [lrange $send 1 1] $staging_east_column $send_bottom R270

# COUNT TABLES AND DESCRIPTORS
# Short columns against the north edge, under the configuration logic and
# the AHB pins between them. The descriptors stand back to back, read by the
# block engine on both sides, west of the send column.
set count_west [expr {$coalescer_west + $column_width + 215.0}]
place_column $counts $count_west [expr {$core_top - $gap - [column_height $counts]}] R90
set descriptor_width [lindex [turned_size [lindex $descriptors 0]] 0]
# A descriptor macro is 64 um wide, less than the pitch of the TopMetal1
# straps, and its Metal5 straps reach the grid only through a VDD and VSS
# pair that lies wholly over it (one that ended over its edge left the low
# descriptor's VDD! open). The pair moves west from 41 um off the send column
# until each macro holds a whole pair.
proc holds_strap_pair {x1 x2} {
  set pair [expr {2 * $::top_width + $::top_spacing}]
  for {set k 0} {$k * $::top_pitch < $x2} {incr k} {
    set left [expr {$::margin_x + $::top_offset - $::top_width / 2 + $k * $::top_pitch}]
    if {$left >= $x1 + 1.0 && $left + $pair <= $x2 - 1.0} {
      return 1
    }
  }
  return 0
}
set descriptor_west [on_sites [expr {$staging_west_column - 41.0 - 2 * $descriptor_width - $gap}]]
while {![holds_strap_pair $descriptor_west [expr {$descriptor_west + $descriptor_width}]] || \
       ![holds_strap_pair [expr {$descriptor_west + $descriptor_width + $gap}] [expr {$descriptor_west + 2 * $descriptor_width + $gap}]]} {
  set descriptor_west [expr {$descriptor_west - 0.48}]
}
set descriptor_bottom [expr {$core_top - $gap - [column_height [lrange $descriptors 0 0]]}]
place_column [lrange $descriptors 0 0] $descriptor_west $descriptor_bottom R270
place_column [lrange $descriptors 1 1] [expr {$descriptor_west + $descriptor_width + $gap}] $descriptor_bottom R90

# PIN SPANS
set bridge_span [list [expr {$core_bottom + 20.0}] [expr {$node_map_bottom - 20.0}]]
set router_span [list [expr {$keepout + 10.0}] [expr {$core_top - 10.0}]]
set memory_span [list [expr {$coalescer_west + $column_width + 20.0}] [expr {$staging_west_column - 10.0}]]
set north_span [list [expr {$count_west + $column_width + 4.0}] [expr {$descriptor_west - 4.0}]]

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
