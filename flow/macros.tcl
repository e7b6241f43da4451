set channel 60.0                         ;# um between the pin edges of a pair
set gap 5.0                              ;# um, least space between macro edges
set corridor 55.0                        ;# um, north-south corridor between pairs

# Metal2 and Metal4 are blocked over the macros, so north-south wires can
# cross a row of pairs only between them. A corridor splits each row of two
# pairs, so that the channels also open in their middle.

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

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# Macros stand on the row and site grid, inside the core.
proc on_rows {y} {
  return [expr {max(ceil($y / 3.78 - 1e-6) * 3.78, $::margin_y)}]
}

proc on_sites {x} {
  return [expr {max(ceil($x / 0.48 - 1e-6) * 0.48, $::margin_x)}]
}

# The signal pins are 0.26 um squares on the macro's south edge. Mirrored,
# they lie at the top of its outline, at a height that rows do not fix: on
# the node map's pair none of them met a Metal3 track, and the router found
# no access on its grid for 166 pins (DRT-0418 in run3). A mirrored macro
# therefore stands a fraction of a track above its row, so that its pins'
# centres lie on the Metal3 tracks.
proc mirrored_lift {y height} {
  set centre [expr {$y + $height - 0.13}]
  return [expr {ceil($centre / 0.42 - 1e-6) * 0.42 - $centre}]
}

# A facing pair: the lower macro is mirrored so that both rows of pins face
# the channel between them. Returns the top edge of the pair.
proc place_pair {lower upper x y} {
  set x [on_sites $x]
  set y [on_rows $y]
  lassign [macro_size $lower] width height
  set lift [mirrored_lift $y $height]
  place_macro -macro_name $lower -location [list $x [expr {$y + $lift}]] -orientation MX
  set y_upper [on_rows [expr {$y + $height + $::channel}]]
  place_macro -macro_name $upper -location [list $x $y_upper] -orientation R0
  lassign [macro_size $upper] width height
  return [expr {$y_upper + $height}]
}

# Height of a pair after row rounding, for groups that hang from the top edge.
proc pair_height {lower upper} {
  set height [expr {[lindex [macro_size $lower] 1] + $::channel + [lindex [macro_size $upper] 1]}]
  return [expr {$height + 2 * 3.78}]
}

set node_map [find_macros u_request_mapper RM_IHPSG13_1P_256x32_c2_bm_bist 4]
set descriptors [find_macros u_block_engine RM_IHPSG13_1P_64x64_c2_bm_bist 2]
set counts [find_macros u_count_table RM_IHPSG13_2P_256x16_c2_bm_bist 2]
set reorder [find_macros u_remote_load_path RM_IHPSG13_2P_256x32_c2_bm_bist 2]
set coalescer [find_macros u_store_coalescer RM_IHPSG13_2P_256x32_c2_bm_bist 2]
set send [find_macros u_block_engine RM_IHPSG13_2P_256x32_c2_bm_bist 2]
set receive [find_macros u_target_service RM_IHPSG13_2P_256x32_c2_bm_bist 2]

# STAGING
# Send row on the south edge, receive row above it, between the memory port
# and the network interface.
set staging_width [lindex [macro_size [lindex $send 0]] 0]
set staging_top [place_pair [lindex $send 0] [lindex $receive 0] 40.0 0.0]
set x [expr {40.0 + $staging_width + $corridor}]
place_pair [lindex $send 1] [lindex $receive 1] $x 0.0
set staging_east [expr {[on_sites $x] + $staging_width}]

# COALESCER AND REORDER BUFFER
# Stacked west of centre, the coalescer nearer the staging row.
set coalescer_top [place_pair {*}$coalescer 300.0 [expr {$staging_top + $gap}]]
set reorder_top [place_pair {*}$reorder 300.0 [expr {$coalescer_top + $gap}]]

# NODE MAP
# A 2 x 2 block against the north edge, west of the AHB corridor.
set node_map_width [lindex [macro_size [lindex $node_map 0]] 0]
set y [expr {floor(($core_height - [pair_height {*}[lrange $node_map 0 1]]) / 3.78) * 3.78}]
place_pair {*}[lrange $node_map 0 1] 50.0 $y
set x [expr {[on_sites 50.0] + $node_map_width + $corridor}]
place_pair {*}[lrange $node_map 2 3] $x $y
set node_map_east [expr {[on_sites $x] + $node_map_width}]
set node_map_south $y

# DESCRIPTORS
# Stacked against the north edge, east of the AHB corridor.
set descriptor_width [lindex [macro_size [lindex $descriptors 0]] 0]
set descriptor_west [expr {floor(($core_width - $corridor - $descriptor_width) / 0.48) * 0.48}]
set descriptor_south [expr {floor(($core_height - [pair_height {*}$descriptors]) / 3.78) * 3.78}]
place_pair {*}$descriptors $descriptor_west $descriptor_south

# COUNT TABLES
# Stacked on the east side under the descriptors, near the router port.
set count_width [lindex [macro_size [lindex $counts 0]] 0]
set count_south [expr {floor(($descriptor_south - 18.0 - [pair_height {*}$counts]) / 3.78) * 3.78}]
place_pair {*}$counts [expr {$core_width - 45.0 - $count_width}] $count_south

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
