# The chains are stitched here from the placed positions of the scan flops.
# The flops are dealt west to east into SCAN_CHAINS strips of equal count, and
# each chain snakes through its strip in bands of rows from the north edge,
# where the scan ports sit, to the south. Consecutive flops are then
# neighbours, and only the two port connections of a chain are long.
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

# FLOPS BY POSITION
set flops {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
if {$count < $chains} {
  error "only $count scan flops for $chains chains"
}

# Band height of the walk through a strip: four rows, in database units.
set band [expr {round(4 * 3.78 * [$block getDbUnitsPerMicron])}]
proc snake {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {-($y / $band)}]
    lappend keyed [list $inst $row [expr {$row % 2 ? -$x : $x}]]
  }
  return [lmap flop [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $flop 0}]
}

# STITCHING
set scan_enable [port_net scan_en]
set first 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set last [expr {($chain + 1) * $count / $chains}]
  set order [snake [lrange $flops $first [expr {$last - 1}]] $band]
  set first $last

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
