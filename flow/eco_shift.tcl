source $::env(FLOW_DIR)/corners.tcl
set out $::env(STAGE_DIR)
set block [ord::get_db_block]

set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp}
set ::clock_tree_built 1

proc shift_figures {label} {
  set lines {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    lappend lines [format "%s shift %s setup wns %.3f hold wns %.3f tns %.2f ns" $label $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]]
  }
  puts [join $lines \n]
  return $lines
}

# SHIFT HOLD AFTER THE ECO
# The ECO's own session holds the functional constraints, so the shift
# paths on its result are timed here, on its extracted parasitics.
# The SPEF goes in before the SDC and again after it, in both steps
# (flow/eco.tcl, TIMING BEFORE).
if {$::env(ECO_STEP) eq "check"} {
  foreach corner {slow fast} {
    read_spef -corner $corner $out/gaur_bte_$corner.spef
  }
  read_sdc constraints/shift.sdc
  foreach corner {slow fast} {
    read_spef -corner $corner $out/gaur_bte_$corner.spef
  }
  set label [expr {[info exists ::env(ECO_PASS)] ? "after pass $::env(ECO_PASS)" : "after"}]
  set file [open $out/shift_timing.txt a]
  puts $file [join [shift_figures $label] \n]
  close $file
  report_checks -path_delay min -scenes fast -group_path_count 5 > $out/shift_hold_fast.txt
  # The shift mode's slew and capacitance violators, for the diode
  # session's next pass (flow/eco_antenna.tcl): the scan enable's nets are
  # constant in the functional mode and are judged only here.
  report_check_types -max_slew -max_capacitance -violators > $out/shift_electrical.txt
  # The shift mode's hold misses at slow or fast, one endpoint pin a line,
  # for the same pass.
  set misses {}
  foreach corner {slow fast} {
    foreach path_end [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
      dict set misses [get_full_name [$path_end pin]] 1
    }
  }
  set file [open $out/shift_hold.txt w]
  puts $file [join [dict keys $misses] \n]
  close $file
  exit
}

# PARASITICS
# Extraction rewrites the routed wires and drops the router's patches, so it
# runs in this session, which writes no database, and the ECO's own session
# reads the SPEF files. The slow and fast views take the extracted
# capacitance 12% up and down, as the route stage does.
extract_corners $out/start 0
read_sdc constraints/shift.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $out/start_$corner.spef
}
set file [open $out/shift_timing.txt w]
puts $file [join [shift_figures before] \n]
close $file

# SHIFT HOLD REPAIR
# The fillers go, so that delay cells find room, and every other cell is
# locked, so that the resizer's own legalization moves only the new ones.
# repair_timing switches a routed design to the detailed-routing parasitics,
# which rebuild each touched net from global routes that a database read
# from disk does not hold (RSZ-0074, GRT-0232 on run5's database). The
# design is reported unrouted while it runs, so that extracted nets keep
# their SPEF and touched nets are estimated from placement.
remove_fillers
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

# The shift mode times every functional path too, against a 40 ns period.
# A register path's setup slack there exceeds its functional slack by the
# difference of the periods, and a port path's by less, since the shift
# budgets are longer. The repair keeps that difference as setup margin, so
# that its delay cells cannot make functional setup fail.
rename ::design_is_routed ::routed_design
proc ::design_is_routed {args} { return 0 }
est::set_parasitics_src placement
set file [open constraints/func.sdc]
if {![regexp {create_clock -name clk -period ([0-9.]+)} [read $file] -> functional_period]} {
  error "constraints/func.sdc has no period for clk"
}
close $file
set setup_margin [expr {[get_property [get_clocks clk] period] - $functional_period}]
puts [format "shift hold repair keeps %.2f ns of setup slack" $setup_margin]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $setup_margin -verbose
rename ::design_is_routed {}
rename ::routed_design ::design_is_routed

# REPAIR LIST
# The ECO's session makes the same repair again from this list, each new
# cell by insert_buffer on its final loads, so that the resizer estimates the
# touched nets there as it did here. A cell is listed after every new cell
# that it drives, so that its loads exist when it is made, and each entry
# names the driver of its input, which the ECO checks after the insertion.
set added {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name]} {
    dict set added $name $inst
    continue
  }
  lassign [dict get $cells $name] location master
  if {$location ne [$inst getLocation] || $master ne [[$inst getMaster] getName]} {
    error "the shift hold repair moved or resized $name, which the repair list cannot carry"
  }
}
proc net_pins {net direction} {
  set names [lmap iterm [$net getITerms] {expr {[$iterm is${direction}Signal] ? [$iterm getName] : [continue]}}]
  return [concat $names [lmap bterm [$net getBTerms] {$bterm getName}]]
}
set dbu [$block getDbUnitsPerMicron]
set entries {}
set listed {}
proc list_cell {inst} {
  global entries listed added dbu
  dict set listed [$inst getName] 1
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    set load [[$iterm getInst] getName]
    if {[dict exists $added $load] && ![dict exists $listed $load]} {
      list_cell [dict get $added $load]
    }
  }
  lassign [$inst getLocation] x y
  lappend entries [list [$inst getName] [[$inst getMaster] getName] [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
    [net_pins [[$inst findITerm A] getNet] Output] [net_pins $output Input]]
}
dict for {name inst} $added {
  if {![dict exists $listed $name]} {
    list_cell $inst
  }
}
set file [open $out/shift_repair.txt w]
puts $file [join $entries \n]
close $file
puts "shift hold repair: [llength $entries] cells"

set file [open $out/shift_timing.txt a]
puts $file [join [shift_figures repaired] \n]
puts $file "shift hold cells [llength $entries]"
close $file
