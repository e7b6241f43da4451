set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# CORNERS
# Setup is closed at slow and hold at both corners. The SRAM views have no
# -40 C corner, so the fast corner takes their -55 C view.
define_corners slow fast
foreach {corner cells memories} {
  slow slow_1p08V_125C slow_1p08V_125C
  fast fast_1p32V_m40C fast_1p32V_m55C
} {
  read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
  foreach macro $::env(MACROS) {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_$memories.lib
  }
}
read_db $::env(START)

# WIRE PARASITICS
# The platform's layer values, with capacitance 12% up at slow and 12% down at
# fast, which is the spread sign-off puts on its extraction at those corners.
set file [open $platform/setRC.tcl]
set lines [split [read $file] \n]
close $file
foreach {corner scale} {slow 1.12 fast 0.88} {
  foreach line $lines {
    if {![regexp {^(set_layer_rc|set_wire_rc)\s+(.*)$} $line -> command arguments]} {
      continue
    }
    set words {}
    set pairs {}
    foreach word $arguments {
      if {$word in {-signal -clock}} {
        lappend words $word
      } else {
        lappend pairs $word
      }
    }
    foreach {flag value} $pairs {
      if {$flag eq "-capacitance"} {
        set value [expr {$value * $scale}]
      }
      lappend words $flag $value
    }
    $command {*}$words -corner $corner
  }
}
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

source $::env(FLOW_DIR)/slew.tcl

# SETUP REPAIR IN ROUNDS
# Each round takes the worst 5% of the violating endpoints. The rounds stop
# after the given seconds, or when one gains less than 10 ps of WNS and 1% of
# TNS.
proc repair_setup_rounds {seconds margin} {
  set start [clock seconds]
  set wns [worst_slack -max]
  set tns [total_negative_slack -max]
  while {[clock seconds] - $start < $seconds} {
    repair_timing -setup -setup_margin $margin -repair_tns 5 -skip_last_gasp -verbose
    set gain [expr {[worst_slack -max] - $wns}]
    set tns_gain [expr {$tns < 0 ? ([total_negative_slack -max] - $tns) / -$tns : 0}]
    set wns [worst_slack -max]
    set tns [total_negative_slack -max]
    puts [format "setup repair round: wns %.3f ns, tns %.1f ns, after %d s" $wns $tns [expr {[clock seconds] - $start}]]
    if {$wns >= 0 || ($gain < 0.01 && $tns_gain < 0.01)} {
      break
    }
  }
}

# REBUFFER CHAINS
# A chain is a run of rebuffer cells from the setup repair, each driving
# only the next. The tree stage and the ECO take chains of four or more out.
proc is_rebuffer {inst} {
  return [expr {$inst ne "NULL" && [string match *rebuffer* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]}]
}
proc chain_next {inst} {
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [llength [$net getBTerms]]} {
    return NULL
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || ![is_rebuffer [[lindex $loads 0] getInst]]} {
    return NULL
  }
  return [[lindex $loads 0] getInst]
}

proc find_rebuffer_chains {} {
  set chains {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![is_rebuffer $inst]} {
      continue
    }
    set head 1
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [is_rebuffer [$iterm getInst]] && [chain_next [$iterm getInst]] eq $inst} {
        set head 0
      }
    }
    if {!$head} {
      continue
    }
    set chain [list $inst]
    while {[set next [chain_next [lindex $chain end]]] ne "NULL"} {
      lappend chain $next
    }
    if {[llength $chain] >= 4} {
      lappend chains $chain
    }
  }
  return $chains
}

# EXTRACTED PARASITICS
# The routed database is extracted once; the slow and fast views take the
# extracted capacitance 12% up and down, as sign-off does, and are read for
# their corners. PREFIX names the files: PREFIX.spef and PREFIX_CORNER.spef.
# Callers write their database first, because extraction drops the
# router's patches.
proc extract_corners {prefix {keep_typical 1}} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/IHP_rcx_patterns.rules
  write_spef $prefix.spef
  set file [open $prefix.spef]
  set spef [read $file]
  close $file
  if {!$keep_typical} {
    file delete $prefix.spef
  }
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set file [open ${prefix}_$corner.spef w]
    puts -nonewline $file [regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $scale PF"]
    close $file
    read_spef -corner $corner ${prefix}_$corner.spef
  }
}

# One line a corner: worst and total setup and hold slack, in ns.
proc corner_figures {label} {
  set lines {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    lappend lines [format "%s%s setup wns %.3f tns %.2f hold wns %.3f tns %.2f ns" $label $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
  }
  return $lines
}

# FILL AND DATABASE
# Plain fill cells only (the decap cells break Metal1 spacing in the kit's
# deck), then the database, its DEF and the netlist beside it.
proc fill_and_write {odb} {
  filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
  check_placement -verbose
  global_connect
  write_db $odb
  write_def [file rootname $odb].def
  write_verilog [file dirname $odb]/gaur_bte.v
}
