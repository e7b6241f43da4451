source $::env(FLOW_DIR)/corners.tcl
set out $::env(STAGE_DIR)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

read_sdc constraints/func.sdc

# LEGALIZATION
# The strip between the east staging column and the die edge holds the
# network interface, the receive staging's capture flops and, after the
# clones and the tree, their clock cells. In the final revision the
# legalizer found no site for 7 flops there within its default reach (500
# sites and 100 rows) after the tree's roots moved beside their gates, and
# the stage stopped (DPL-0036). Where that happens the cells may go up to
# 600 um, and the stage says how many could not stay.
proc legalize {} {
  if {[catch {detailed_placement} message]} {
    puts "WARNING: legalization failed ($message); again with cells allowed up to 600 um from their place"
    detailed_placement -max_displacement {600 600}
  }
}
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp}

# SCAN CHAINS
# Each chain is followed from its scan_in port through the SCD pins, and
# through any buffers that placement repair put on the way, to its scan_out
# port. Flops that also drive functional ports stay in the chain.
proc scan_loads {net} {
  set loads {}
  foreach bterm [$net getBTerms] {
    if {[string match {scan_out\[*\]} [$bterm getName]]} {
      lappend loads [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend loads [list flop $inst]
    } elseif {[string match sg13g2_buf_* $master]} {
      lappend loads {*}[scan_loads [[$inst findITerm X] getNet]]
    }
  }
  return $loads
}

set chains [llength [lsearch -all -glob [lmap bterm [$block getBTerms] {$bterm getName}] {scan_in\[*\]}]]
if {$chains != $::env(SCAN_CHAINS)} {
  error "found $chains scan inputs, expected $::env(SCAN_CHAINS)"
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set last NULL
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      error "scan chain $chain forks or breaks after [expr {$last eq "NULL" ? "scan_in" : [$last getName]}]: $loads"
    }
    lassign [lindex $loads 0] kind target
    if {$kind eq "port"} {
      break
    }
    set last $target
    incr length
    set net [[$last findITerm Q] getNet]
  }
  if {$target ne "scan_out\[$chain\]" || $length == 0} {
    error "scan chain $chain ends on $target after $length flops"
  }
  if {[string match u_reset_sync/first_stage* [$last getName]]} {
    error "scan chain $chain ends on the first synchronizer stage"
  }
  puts "scan chain $chain: $length flops, ends on [$last getName]"
}

# CLOCK GATE CLONES
# A clock gate stands above its own subtree, so its clock pin is early by the
# subtree's delay, and its enable path loses that much: on the column
# floorplan's first tree the injection gate was clocked 1.5 ns before the
# flop that launched its enable, and 73 of 226 failing endpoints were gate
# enables (runs/floorplan_columns.rst). Each gate is therefore cloned, one
# gate for each group of up to 8 neighbouring sinks, so that it drives its
# flops directly. Every clone takes the same clock, enable and test enable;
# the enable nets are buffered by the repair after the tree.
# Groups are strips of the sinks sorted by x, each cut into runs of 8 by y.
# Halving groups that spread over more than 200 um (4dc2b39, for 9 clock
# pins over the slew limit on run7's route) took the clones from 811 to
# about 1,400 and cost setup: run9's tree ended at -2.528 ns in the base
# against run7's -1.607 ns, and in the final revision the extra clones
# filled the strip east of the staging columns, so that legalization
# failed there and its global route overflowed by 1,736 tracks; the same
# placement with the strips alone ended its tree at -1.140 ns and its
# global route without overflow (trial finspan, runs/sixth_route.rst).
proc group_centre {group} {
  set xs [lmap sink $group {lindex $sink 1}]
  set ys [lmap sink $group {lindex $sink 2}]
  return [list [expr {round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0)}] \
               [expr {round(([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0)}]]
}
# A group that still spreads over 400 um is cut at its widest gap along its
# longer side until each part is within that. A strip can hold a few flops
# far from the rest: on run11's base one skid-register group spanned x 56 to
# 1,195 um, and its leaf missed the clock slew limit (192.65 ps at typical).
# On run12's placement 60 of 952 groups in the base and 45 in the final
# revision spread over 400 um.
proc split_wide {group} {
  set limit [expr {400 * $::dbu}]
  set xs [lmap sink $group {lindex $sink 1}]
  set ys [lmap sink $group {lindex $sink 2}]
  set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $group] < 2 || max($span_x, $span_y) <= $limit} {
    return [list $group]
  }
  set axis [expr {$span_x >= $span_y ? 1 : 2}]
  set group [lsort -integer -index $axis $group]
  set cut 1
  set widest 0
  for {set index 1} {$index < [llength $group]} {incr index} {
    set gap [expr {[lindex $group $index $axis] - [lindex $group [expr {$index - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  return [concat [split_wide [lrange $group 0 [expr {$cut - 1}]]] [split_wide [lrange $group $cut end]]]
}
set gate_master [[ord::get_db] findMaster sg13g2_slgcp_1]
set cloned 0
set gates 0
foreach gate [$block getInsts] {
  if {[$gate getMaster] ne $gate_master} {
    continue
  }
  set output [[$gate findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {![llength $sinks]} {
    continue
  }
  # Strips of the sinks sorted by x, each cut into groups of 8 by y.
  set sinks [lsort -integer -index 1 $sinks]
  set columns [expr {int(ceil(sqrt(ceil([llength $sinks] / 8.0))))}]
  set per_column [expr {int(ceil([llength $sinks] / double($columns)))}]
  set groups {}
  for {set first 0} {$first < [llength $sinks]} {incr first $per_column} {
    set strip [lsort -integer -index 2 [lrange $sinks $first [expr {$first + $per_column - 1}]]]
    for {set start 0} {$start < [llength $strip]} {incr start 8} {
      lappend groups [lrange $strip $start [expr {$start + 7}]]
    }
  }
  set groups [concat {*}[lmap group $groups {split_wide $group}]]
  if {[llength $groups] == 1} {
    continue
  }
  incr gates
  # The original gate keeps the first group and moves to it.
  $gate setLocation {*}[group_centre [lindex $groups 0]]
  set index 0
  foreach group [lrange $groups 1 end] {
    incr index
    set name "[$gate getName]_clone_$index"
    set clone [odb::dbInst_create $block $gate_master $name]
    foreach pin {CLK GATE SCE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_gclk]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    foreach sink $group {
      [lindex $sink 0] disconnect
      [lindex $sink 0] connect $net
    }
    $clone setLocation {*}[group_centre $group]
    $clone setPlacementStatus PLACED
    incr cloned
  }
}
global_connect
legalize
puts "clock gates cloned: $cloned clones of $gates gates"

# MACRO CLOCK PINS
# The macros get a branch of their own, tapped early. Their clock pins leave
# the clock net here, so that the flop branch is balanced without them.
set clock_port_net [[$block findBTerm clk] getNet]
set macro_pins {}
foreach iterm [$clock_port_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_pins $iterm
  }
}
if {[llength $macro_pins] != 26} {
  error "found [llength $macro_pins] macro clock pins on clk, expected 26"
}
foreach iterm $macro_pins {
  $iterm disconnect
}

# FLOP BRANCH
# The library's fanout limit of 8 binds the tree too, so clusters hold at
# most 8 sinks. The tree builder's own rule also lands on the root of every
# gated subtree (about 130 nets), and global routing then spent over 20
# minutes taking it off again batch by batch, so the tree is built without
# it and the rule goes on the trunk nets below.
set tree_options [list -buf_list {sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_16 \
  -sink_clustering_enable -sink_clustering_size 8 -sink_clustering_max_diameter 100 \
  -distance_between_buffers 250 -repair_clock_nets]
clock_tree_synthesis {*}$tree_options -apply_ndr none

# FANOUT SPLIT
# The tree builder hangs every sink of a small gated subtree (16 or 32 flops)
# straight off the subtree's root buffer. Such a root gets one buffer for
# each group of up to 8 neighbouring sinks, so that the library's fanout
# limit holds on the clock too.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend sinks [list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  if {[llength $sinks] <= 8 || [llength [$net getBTerms]]} {
    continue
  }
  set sinks [lsort -integer -index 1 $sinks]
  set groups [expr {int(ceil([llength $sinks] / 8.0))}]
  if {$groups > 8} {
    error "clock net [$net getName] has [llength $sinks] sinks, more than one buffer level can split"
  }
  set size [expr {int(ceil([llength $sinks] / double($groups)))}]
  for {set first 0} {$first < [llength $sinks]} {incr first $size} {
    set group [lsort -integer -index 2 [lrange $sinks $first [expr {$first + $size - 1}]]]
    set pins [lmap sink $group {get_pins [[lindex $sink 0] getName]}]
    set buffer [insert_buffer -load_pins $pins -buffer_cell sg13g2_buf_8 -buffer_name clkbuf_split -net_name clknet_split]
    set x [expr {round(([tcl::mathfunc::min {*}[lmap sink $group {lindex $sink 1}]] + [tcl::mathfunc::max {*}[lmap sink $group {lindex $sink 1}]]) / 2.0)}]
    set y [expr {round(([tcl::mathfunc::min {*}[lmap sink $group {lindex $sink 2}]] + [tcl::mathfunc::max {*}[lmap sink $group {lindex $sink 2}]]) / 2.0)}]
    [sta::sta_to_db_inst $buffer] setLocation $x $y
    incr split
  }
}
puts "fanout split: $split buffers"

# BUFFERS AWAY FROM THEIR SINKS
# The register tree's sinks are few and far apart (mostly clock gates), and
# a tree buffer whose branch point falls on an SRAM is legalized to the
# macro's edge. On run13's final tree the leaf clkbuf_7_38__f_clk_regs stood
# at (533, 1000) um and drove four sinks at x 356 to 633 and y 142 to 444,
# 959 um from the farthest; sign-off read 343.62 ps of clock-pin slew there
# at typical (at most 150). Each tree buffer of level 2 or deeper that lies
# more than 50 um outside the central half of its sinks' box (the box shrunk
# by a quarter of its width and height on each side) moves to the nearest
# point of that central half, so that the buffer's own wire is short and its
# parent's wire carries the distance. Deeper levels go first, so that a
# parent sees where its children went.
set far_buffers {}
foreach inst [$block getInsts] {
  if {[regexp {^clkbuf_(\d+)_\d+_} [$inst getName] -> level] && $level >= 2} {
    lappend far_buffers [list $inst $level]
  }
}
set pulled 0
set pulled_far 0
foreach entry [lsort -integer -decreasing -index 1 $far_buffers] {
  set inst [lindex $entry 0]
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [[$iterm getInst] getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {![llength $xs]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set quarter_x [expr {($x1 - $x0) / 4}]
  set quarter_y [expr {($y1 - $y0) / 4}]
  set outside [expr {max($x0 + $quarter_x - $x, $x - $x1 + $quarter_x, 0) + max($y0 + $quarter_y - $y, $y - $y1 + $quarter_y, 0)}]
  if {$outside <= 50 * $dbu} {
    continue
  }
  set new_x [expr {min(max($x, $x0 + $quarter_x), $x1 - $quarter_x)}]
  set new_y [expr {min(max($y, $y0 + $quarter_y), $y1 - $quarter_y)}]
  $inst setLocation [expr {$new_x - [$box getDX] / 2}] [expr {$new_y - [$box getDY] / 2}]
  incr pulled
  set pulled_far [expr {max($pulled_far, $outside / $dbu)}]
}
puts "tree buffers moved to their sinks: $pulled (farthest was $pulled_far um outside the central half of its sinks' box)"

# LEAVES
# No leaf is split here. Run15 gave each leaf whose sinks spread over
# 400 um a copy on its parent's net; eight of the base's ten copies drove
# only tree buffers or the tree builder's dummy loads, their wires loaded
# the parents, and the node-map port registers took their clock 0.53 ns
# later at slow (port skew 0.892 ns against run14's 0.381;
# runs/eleventh_route.rst). A leaf's clock-pin slew depends on its routed
# wire, so it is mended on the routed database (CLOCK LEAVES in
# flow/eco.tcl).

# GATED SUBTREE ROOTS
# The clock gates are sg13g2_slgcp_1, the kit's only size, and the tree
# builder puts a gated subtree's root buffer at the middle of its sinks. The
# gate then drives a long wire alone: on run3's global route the wire from
# the send-staging slot gates to their root buffers, round the staging row,
# made every flop of those slots 3.3 ns late (setup -3.6 ns and hold -2.9 ns
# at slow). The root buffer moves beside its gate, so that the buffer
# drives the long wire.
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] != 1 || ![string match clkbuf_* [[lindex $loads 0] getName]]} {
    continue
  }
  set gate [$inst getBBox]
  [lindex $loads 0] setLocation [$gate xMax] [$gate yMin]
  incr moved
}
legalize
puts "gated subtree roots moved beside their gates: $moved"

# TRUNK RULE
# The trunk runs from the clock port through the first two levels of each
# tree (buffers clkbuf_0_* and clkbuf_1_*, with the balancing delay buffers
# between them), and through the buffer that starts the register tree. Its
# nets drive nothing but tree buffers.
create_ndr -name clock_trunk -spacing *2 -width *2
set trunk_nets {}
set level [list [[$block findBTerm clk] getNet]]
while {[llength $level]} {
  set next {}
  foreach net $level {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    set names [lmap inst $loads {$inst getName}]
    if {![llength $loads] || [llength [lsearch -all -regexp $names {^(clkbuf|delaybuf)_}]] != [llength $loads]} {
      continue
    }
    lappend trunk_nets [$net getName]
    foreach inst $loads name $names {
      if {[regexp {^(delaybuf|clkbuf_regs|clkbuf_[01])_} $name]} {
        lappend next [[$inst findITerm X] getNet]
      }
    }
  }
  set level $next
}
foreach name $trunk_nets {
  assign_ndr -ndr clock_trunk -net $name
}
puts "trunk rule on [llength $trunk_nets] nets: $trunk_nets"

# MACRO BRANCH
# The macro clock pins are clustered by channel, at most 8 to a leaf buffer.
# Each leaf is reached from the branch root by a repeater chain of its own,
# so that the chains can be trimmed one by one.
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

set clusters {}
foreach iterm $macro_pins {
  lassign [pin_center $iterm] x y
  set joined {}
  set rest {}
  foreach cluster $clusters {
    set near 0
    foreach other $cluster {
      lassign [pin_center $other] ox oy
      if {abs($x - $ox) + abs($y - $oy) < 150 * $dbu} {
        set near 1
      }
    }
    if {$near} {
      lappend joined {*}$cluster
    } else {
      lappend rest $cluster
    }
  }
  set clusters [concat $rest [list [concat $joined [list $iterm]]]]
}
if {[llength $clusters] > 64 || [tcl::mathfunc::max {*}[lmap cluster $clusters {llength $cluster}]] > 8} {
  error "macro clock pins fall into [llength $clusters] clusters, more than two levels of 8 allow"
}

proc add_buffer {master name input_net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [$port_box xMin]
set root_y [expr {[$port_box yMin] - 30 * $dbu}]
set root_net [add_buffer sg13g2_buf_16 clk_macro_root $clock_port_net $root_x $root_y]

# With more than 8 clusters (the columns put the clock pins of one group up
# to 700 um apart) the root drives one buffer for each run of up to 8
# clusters, taken west to east, and the chains start there.
proc cluster_x {cluster} {
  set sum 0.0
  foreach iterm $cluster {
    set sum [expr {$sum + [lindex [pin_center $iterm] 0]}]
  }
  return [expr {$sum / [llength $cluster]}]
}
set clusters [lmap entry [lsort -real -index 0 [lmap cluster $clusters {list [cluster_x $cluster] $cluster}]] {lindex $entry 1}]
set groups [expr {int(ceil([llength $clusters] / 8.0))}]
set group_size [expr {int(ceil([llength $clusters] / double($groups)))}]
set chain_starts {}
for {set group 0} {$group < [llength $clusters]} {incr group $group_size} {
  if {$groups == 1} {
    set start $root_net
  } else {
    set start [add_buffer sg13g2_buf_16 clk_macro_group_[expr {$group / $group_size}] $root_net [expr {$root_x + ($group / $group_size) * 12 * $dbu}] [expr {$root_y - 8 * $dbu}]]
  }
  foreach cluster [lrange $clusters $group [expr {$group + $group_size - 1}]] {
    lappend chain_starts $start
  }
}

set spacing [expr {300.0 * $dbu}]
set chain_inputs {}
set cluster_pins {}
set index 0
foreach cluster $clusters start $chain_starts {
  set x 0.0
  set y 0.0
  foreach iterm $cluster {
    lassign [pin_center $iterm] px py
    set x [expr {$x + $px / [llength $cluster]}]
    set y [expr {$y + $py / [llength $cluster]}]
  }
  set length [expr {abs($x - $root_x) + abs($y - $root_y)}]
  set steps [expr {max(1, int(ceil($length / $spacing)))}]
  set net $start
  for {set step 1} {$step < $steps} {incr step} {
    set along [expr {$length * $step / $steps}]
    set run_x [expr {min($along, abs($x - $root_x))}]
    set px [expr {$root_x + ($x > $root_x ? $run_x : -$run_x)}]
    set run_y [expr {$along - $run_x}]
    set py [expr {$root_y + ($y > $root_y ? $run_y : -$run_y)}]
    set net [add_buffer sg13g2_buf_8 clk_macro_${index}_$step $net $px $py]
    if {$step == 1} {
      lappend chain_inputs [[$block findInst clk_macro_${index}_1] findITerm A]
    }
  }
  set leaf_net [add_buffer sg13g2_buf_8 clk_macro_${index}_leaf $net $x $y]
  if {$steps == 1} {
    lappend chain_inputs [[$block findInst clk_macro_${index}_leaf] findITerm A]
  }
  foreach iterm $cluster {
    $iterm connect $leaf_net
  }
  lappend cluster_pins [lmap iterm $cluster {get_pins [$iterm getName]}]
  incr index
}
global_connect
legalize
write_db $out/tree.odb

# MACRO LEAD
# The lead is the mean arrival at the flops less that at the macro clock
# pins, at slow, each arrival the midpoint of its early and late value.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
estimate_parasitics -placement
report_worst_slack -max

proc clock_arrival {pin corner} {
  sta::worst_slack_cmd max
  set times {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[lindex [$path tag] 1] eq $corner && [string match "*(clock prop)*" [$path tag]]} {
        lappend times [$path arrival]
      }
    }
    $paths finish
  }
  return [expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2.0 * 1e9}]
}

proc mean_arrival {pins corner} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [clock_arrival $pin $corner]}]
  }
  return [expr {$sum / [llength $pins]}]
}

set flop_clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] ni $::env(MACROS)} {
    lappend flop_clock_pins $pin
  }
}
set macro_clock_pins [lmap iterm $macro_pins {get_pins [$iterm getName]}]

proc macro_lead {corner} {
  return [expr {[mean_arrival $::flop_clock_pins $corner] - [mean_arrival $::macro_clock_pins $corner]}]
}

# Buffers after the branch root first bring the latest leaf to 0.6 ns ahead
# of the flops' mean at slow. Each chain is then trimmed at its start until
# its own leaf arrives there too, within half a buffer delay.
set target [expr {[mean_arrival $flop_clock_pins slow] - 0.6}]
proc latest_leaf {} {
  return [tcl::mathfunc::max {*}[lmap pins $::cluster_pins {mean_arrival $pins slow}]]
}
set delays 0
while {[latest_leaf] < $target - 0.1 && $delays < 40} {
  set net [[[$block findInst clk_macro_root] findITerm X] getNet]
  set delay [insert_buffer -net [$net getName] -buffer_cell sg13g2_buf_8 -buffer_name clk_macro_delay -net_name clk_macro_delay_net]
  [sta::sta_to_db_inst $delay] setLocation [expr {round($root_x - ($delays + 1) * 8 * $dbu)}] [expr {round($root_y)}]
  incr delays
  estimate_parasitics -placement
}

set trims 0
for {set round 0} {$round < 30} {incr round} {
  set early 0
  foreach input $chain_inputs pins $cluster_pins {
    if {[mean_arrival $pins slow] > $target - 0.05} {
      continue
    }
    incr early
    set location [[$input getInst] getLocation]
    set trim [insert_buffer -load_pins [get_pins [$input getName]] -buffer_cell sg13g2_buf_4 -buffer_name clk_macro_trim -net_name clk_macro_trim_net]
    [sta::sta_to_db_inst $trim] setLocation [lindex $location 0] [expr {[lindex $location 1] + 4 * $dbu}]
    incr trims
  }
  if {!$early} {
    break
  }
  estimate_parasitics -placement
}
puts [format "macro branch: target %.3f ns, clusters %s" $target [lmap pins $cluster_pins {format %.3f [mean_arrival $pins slow]}]]

global_connect
legalize
estimate_parasitics -placement
puts [format "macro lead %.3f ns at slow, %.3f ns at fast, %d delay and %d trim buffers" [macro_lead slow] [macro_lead fast] $delays $trims]
if {[macro_lead slow] < 0.45 || [macro_lead slow] > 0.75} {
  error "macro clock lead at slow is outside 0.45 to 0.75 ns"
}

# TIMING REPAIR
# Port budgets follow the tree, so the constraints are read again now that
# it is built.
# The repair works on a global route's parasitics, clock nets included, so
# that it sees the detours that the final route will take.
read_sdc constraints/func.sdc
source $::env(FLOW_DIR)/macro_routes.tcl
route_for_parasitics
report_worst_slack -max
report_tns -max
report_worst_slack -min

# The test controls are free for the electrical repair, as at placement:
# the clock-gate clones put scan_en on 952 gates, which the repair left
# unbuffered while func.sdc held it at 0 (6.8 ns of slew at sign-off on
# run7's route).
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin $::slew_margin
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Setup repair for 15 minutes at most, in rounds. Over all endpoints one call
# took 18 to 59 minutes, and still ran after 12 minutes on 743 endpoints, on
# a netlist that repair cannot close.
repair_setup_rounds 900 0.05

# REBUFFER CHAINS
# The repair strings rebuffer cells one behind the other on a side path and
# leaves them: run12's final revision left this stage with chains of 33 and
# 14 sg13g2_buf_1, 6 ns of its worst path. Every chain of four or more
# rebuffer cells, each driving only the next, is taken out, and the nets are
# buffered again for slew. On run12's final tree this took setup on
# placement parasitics from -2.697 to -1.575 ns.
set chain_cells {}
set rebuffer_chains {}
foreach chain [find_rebuffer_chains] {
  lappend rebuffer_chains [llength $chain]
  lappend chain_cells {*}[lmap cell $chain {$cell getName}]
}

# remove_buffers strips every buffer of the design, the clock tree too, when
# its argument matches nothing, so each name is checked first.
if {[llength $chain_cells]} {
  if {[llength [get_cells -quiet $chain_cells]] != [llength $chain_cells]} {
    error "rebuffer chain cells are not all found: [lrange $chain_cells 0 9]"
  }
  remove_buffers {*}$chain_cells
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  repair_design -slew_margin $::slew_margin
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}
puts "rebuffer chains taken out: [llength $rebuffer_chains] ([join $rebuffer_chains {, }] cells)"
report_worst_slack -max
legalize
route_for_parasitics

set before [lmap inst [$block getInsts] {$inst getName}]
repair_timing -hold -hold_margin 0.03 -max_buffer_percent 20 -verbose
legalize
check_placement -verbose
route_for_parasitics

write_db $out/functional.odb

# HOLD CELLS AT MACRO INPUTS
# A delay cell counts as in the channel when it lies within the channel width
# of the macro it drives.
set known [dict create {*}[concat {*}[lmap name $before {list $name 1}]]]
set added 0
set at_macros 0
set in_channels 0
foreach inst [$block getInsts] {
  if {[dict exists $known [$inst getName]]} {
    continue
  }
  incr added
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    set macro [$iterm getInst]
    if {[[$macro getMaster] isBlock]} {
      incr at_macros
      set box [$macro getBBox]
      set cell [$inst getBBox]
      set x [expr {([$cell xMin] + [$cell xMax]) / 2}]
      set y [expr {([$cell yMin] + [$cell yMax]) / 2}]
      set dx [expr {max(0, max([$box xMin] - $x, $x - [$box xMax]))}]
      set dy [expr {max(0, max([$box yMin] - $y, $y - [$box yMax]))}]
      if {max($dx, $dy) <= 60 * $dbu} {
        incr in_channels
      }
      break
    }
  }
}
puts "hold repair: $added cells, $at_macros of them at macro inputs, $in_channels of those in the channels"


# REPORTS
set report [open $out/timing.txt w]
puts $report [join [corner_figures ""] \n]
puts $report [format "macro lead %.3f ns at slow, %.3f ns at fast" [macro_lead slow] [macro_lead fast]]
puts $report "hold cells $added, at macro inputs $at_macros, in the channels $in_channels"
puts $report "rebuffer chains taken out [llength $rebuffer_chains], cells [llength $chain_cells]"
close $report
report_clock_latency -clocks clk -scenes slow > $out/latency.txt
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} > $out/setup_slow.txt
report_checks -path_delay min -scenes fast -group_path_count 5 > $out/hold_fast.txt
report_checks -path_delay min -scenes slow -group_path_count 5 > $out/hold_slow.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.txt
