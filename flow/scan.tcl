# The chains are stitched here from the placed positions of the scan flops.
# The scan ports sit together in the AHB corridor, so the flops are dealt
# into SCAN_CHAINS sectors of equal count around the ports. Each chain runs
# out through one half of its sector and back through the other, in bands of
# growing distance, so that both of its ends lie near the ports.
set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $iterm connect $net
  }
  return $net
}

# ANCHOR
set anchor_x 0.0
set anchor_y 0.0
for {set i 0} {$i < $chains} {incr i} {
  set box [[$block findBTerm "scan_in\[$i\]"] getBBox]
  set anchor_x [expr {$anchor_x + [$box xCenter] / double($chains)}]
  set anchor_y [expr {$anchor_y + [$box yCenter] / double($chains)}]
}

# FLOPS BY ANGLE AND DISTANCE
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set dx [expr {([$box xMin] + [$box xMax]) / 2.0 - $anchor_x}]
  set dy [expr {$anchor_y - ([$box yMin] + [$box yMax]) / 2.0}]
  lappend flops [list $inst [expr {atan2($dy, $dx)}] [expr {hypot($dx, $dy)}]]
}
set flops [lsort -real -index 1 $flops]
set count [llength $flops]
if {$count < $chains} {
  error "only $count scan flops for $chains chains"
}

# Band width of the out-and-back walk, in database units.
set band [expr {40.0 * [$block getDbUnitsPerMicron]}]
proc walk {flops band outward} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst angle distance
    set ring [expr {int($distance / $band)}]
    set turn [expr {$ring % 2 ? -$angle : $angle}]
    lappend keyed [list $inst [expr {$outward ? $ring : -$ring}] $turn]
  }
  return [lmap flop [lsort -real -index 2 [lsort -integer -index 1 $keyed]] {lindex $flop 0}]
}

# STITCHING
set scan_enable [port_net scan_en]
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set last [expr {($chain + 1) * $count / $chains}]
  set sector [lrange $flops $first [expr {$last - 1}]]
  set first $last
  set half [expr {[llength $sector] / 2}]
  set order [concat [walk [lrange $sector 0 [expr {$half - 1}]] $band 1] \
                    [walk [lrange $sector $half end] $band 0]]

  # A chain must not end on a reset synchronizer stage, whose output may feed
  # only the next stage, nor on a flop that already drives a port.
  set end [expr {[llength $order] - 1}]
  while {[string match u_reset_sync/* [[lindex $order $end] getName]] ||
         [llength [[output_net [lindex $order $end]] getBTerms]]} {
    set end [expr {$end - 1}]
  }
  set order [concat [lrange $order 0 [expr {$end - 1}]] [lrange $order [expr {$end + 1}] end] [list [lindex $order $end]]]

  set previous [port_net "scan_in\[$chain\]"]
  foreach inst $order {
    [$inst findITerm SCE] connect $scan_enable
    [$inst findITerm SCD] connect $previous
    set previous [output_net $inst]
  }

  # The RTL ties the scan outputs low until the chains exist. The tie and any
  # buffers synthesis put behind it are removed once they drive nothing.
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set tied [$bterm getNet]
  $bterm disconnect
  $bterm connect $previous
  set unused [expr {$tied eq "NULL" ? {} : [list $tied]}]
  while {[llength $unused]} {
    set net [lindex $unused 0]
    set unused [lrange $unused 1 end]
    if {[llength [$net getBTerms]] || [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend unused [$input getNet]
        }
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
  }
  puts "scan chain $chain: [llength $order] flops, [[lindex $order 0] getName] to [[lindex $order end] getName]"
}
