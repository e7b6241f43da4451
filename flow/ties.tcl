# Synthesis leaves one tie cell a module, driving thousands of reset pins of
# flops without a reset and the macros' unused inputs. Once the loads are
# placed, each tie net is split into groups of neighbouring loads, with a tie
# cell for each group at its centre, so that no tie drives more than the
# library's fanout limit.
set block [ord::get_db_block]
set group_size 8
set band [expr {20.0 * [$block getDbUnitsPerMicron]}]
set span [expr {30.0 * [$block getDbUnitsPerMicron]}]
set created 0

foreach tie [$block getInsts] {
  set master [$tie getMaster]
  if {![string match sg13g2_tie* [$master getName]]} {
    continue
  }
  set output [lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set net [$output getNet]
  if {$net eq "NULL"} {
    continue
  }

  # Loads in bands of rows, west to east and back, so that each group of
  # consecutive loads lies close together.
  set loads {}
  foreach iterm [$net getITerms] {
    if {$iterm eq $output} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
      set box [[$iterm getInst] getBBox]
      set x [$box xMin]
      set y [$box yMin]
    }
    set row [expr {int($y / $band)}]
    lappend loads [list $iterm $row [expr {$row % 2 ? -$x : $x}] $x $y [[[$iterm getInst] getMaster] isBlock]]
  }
  if {[llength [$net getBTerms]]} {
    continue
  }
  set loads [lsort -real -index 2 [lsort -integer -index 1 $loads]]

  # A group that holds macro pins also ends where its loads spread over more
  # than the span, since a tie cell drives a long wire too slowly for the
  # macros' slew limit.
  set groups {}
  set group {}
  foreach load $loads {
    set macro [expr {[lindex $load 5] || [lsearch -exact -index 5 $group 1] >= 0}]
    if {[llength $group] == $group_size || ([llength $group] && $macro &&
        abs([lindex $load 3] - [lindex $group 0 3]) + abs([lindex $load 4] - [lindex $group 0 4]) > $span)} {
      lappend groups $group
      set group {}
    }
    lappend group $load
  }
  lappend groups $group
  if {[llength $groups] == 1} {
    continue
  }

  set first [llength [lindex $groups 0]]
  foreach group [lrange $groups 1 end] {
    set name "[$tie getName]_$first"
    set copy [odb::dbInst_create $block $master $name]
    set copy_net [odb::dbNet_create $block "${name}_net"]
    [$copy findITerm [[$output getMTerm] getName]] connect $copy_net
    set x 0
    set y 0
    foreach load $group {
      [lindex $load 0] disconnect
      [lindex $load 0] connect $copy_net
      set x [expr {$x + [lindex $load 3] / [llength $group]}]
      set y [expr {$y + [lindex $load 4] / [llength $group]}]
    }
    $copy setLocation [expr {int($x)}] [expr {int($y)}]
    $copy setPlacementStatus PLACED
    incr created
    incr first [llength $group]
  }

  # The original tie moves to the centre of the loads that it keeps.
  set x 0
  set y 0
  set kept [lindex $groups 0]
  foreach load $kept {
    set x [expr {$x + [lindex $load 3] / [llength $kept]}]
    set y [expr {$y + [lindex $load 4] / [llength $kept]}]
  }
  $tie setLocation [expr {int($x)}] [expr {int($y)}]
}
global_connect
puts "tie cells added: $created"
