source $::env(FLOW_DIR)/load.tcl
source $platform/setRC.tcl
set out $::env(STAGE_DIR)
set block [ord::get_db_block]

# The placer's net weights and the setup repair see the test controls held
# low, as func.sdc holds them. Left free, the scan enable and the reset bypass
# fail at the functional period on about 15,000 endpoints, which only the
# 25 MHz shift mode uses, and the repair spent its passes there.
read_sdc constraints/func.sdc
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp}

# GLOBAL PLACEMENT
set options [list -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1]
# Timing-driven placement weights the nets from a trial repair, which it then
# undoes, so the netlist reaches the scan stitching unchanged.
if {$::env(TIMING_DRIVEN)} {
  lappend options -timing_driven -keep_resize_below_overflow 0
}
global_placement {*}$options

# CAPTURE FLOPS
# Every macro output goes straight into a flop, which the read path needs at
# the macro's pins: the clock-to-output leaves about 1 ns. The placer put
# them a median 330 to 830 um away on the column floorplan, so each flop that
# is its output's only load is moved beside its pin, outside the strip that
# the rows leave along the pin edge, and legalized with the rest. Outputs
# with two to four capture flops stay where the placer put them: run8, which
# moved those too (1,272 flops against run7's 276), overflowed by 2,228
# tracks after its tree where run7 had 9 (runs/fifth_route.rst).
set dbu [$block getDbUnitsPerMicron]
set pulled 0
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock]} {
    continue
  }
  set outline [$macro getBBox]
  foreach iterm [$macro getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    set loads [lmap load [$net getITerms] {expr {[$load isInputSignal] ? $load : [continue]}}]
    if {[llength $loads] != 1 || [[[lindex $loads 0] getMTerm] getName] ne "D"} {
      continue
    }
    set flop [[lindex $loads 0] getInst]
    set pin [$iterm getBBox]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {[$pin xMax] >= [$outline xMax]} {
      set x [expr {[$outline xMax] + round(4.0 * $dbu)}]
    } elseif {[$pin xMin] <= [$outline xMin]} {
      set x [expr {[$outline xMin] - round(4.0 * $dbu) - [[$flop getMaster] getWidth]}]
    } else {
      continue
    }
    $flop setLocation $x $y
    incr pulled
  }
}
puts "capture flops moved beside their macro pins: $pulled"

# TIES AND SCAN CHAINS
source $::env(FLOW_DIR)/ties.tcl
source $::env(FLOW_DIR)/scan.tcl
write_db $out/global.odb

# ELECTRICAL REPAIR
# The test controls are free here, so that the scan enable and the reset
# bypass are buffered like any other net. A net held constant is left as it is.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# PORT BUFFERS
# Every port but the clock meets a buffer of its own, so that the top sees
# one known load and one known driver (run3: 101 ports met logic directly).
buffer_ports -inputs -outputs
# The reset's port buffer drives both synchronizer stages and the test
# bypass; at the tool's smallest size its slew cost the recovery check
# 13 ps at sign-off on run7's route.
foreach iterm [[[$block findBTerm rst_n] getNet] getITerms] {
  if {[$iterm isInputSignal]} {
    replace_cell [[$iterm getInst] getName] sg13g2_buf_4
  }
}
estimate_parasitics -placement
source $::env(FLOW_DIR)/slew.tcl
repair_design -slew_margin $::slew_margin
detailed_placement

# SETUP REPAIR
# A first pass on placement parasitics, so that the placed timing judges the
# RTL and not missing buffers. The full repair at both corners follows the
# clock tree.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -max_passes 200
detailed_placement

# Legalizing the first pass's new and resized cells cost up to 0.2 ns on
# paths that it had just met, so a second pass repairs them in place.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -max_passes 200
detailed_placement

# SETUP REPAIR ON A GLOBAL ROUTE
# Wires that cross a column on Metal5, or go round its end, are longer than
# placement assumes: candidate A's placement met setup on placement
# parasitics and missed by 0.99 ns on those of its global route. A third
# pass repairs on a global route's parasitics.
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
source $::env(FLOW_DIR)/macro_routes.tcl
route_for_parasitics
repair_timing -setup -skip_pin_swap -max_passes 200

# MACRO DIODES
# A diode beside each macro input and each gate that a macro output drives
# (flow/macro_diodes.tcl), after the repairs, so that none splits a diode
# from its pin here; the clock pins get theirs in the ECO, after the tree.
# The diodes at the macro pin edges stay FIRM from here on: left PLACED,
# they moved with the tree stage's legalizations, which make room for the
# clock-gate clones and the tree's buffers, and in run19's final revision
# 2,070 pins had no diode of their own within 25 um after that stage (5
# after placement).
source $::env(FLOW_DIR)/macro_diodes.tcl
set diodes [macro_diodes 0 macro_diode]
set packed [pack_at_edges $diodes]
detailed_placement
set diodes [llength $diodes]
lassign [diode_distances 0] far farthest
set file [open $out/diodes.txt w]
puts $file [format "diodes placed %d, %d of them at macro pin edges; pins without a diode of their own within %.0f um %d; farthest pin to its diode %.2f um" \
  $diodes [llength $packed] $::diode_reach [llength $far] $farthest]
puts $file [join $far \n]
close $file
puts "macro diodes placed: $diodes, pins without one within $::diode_reach um: [llength $far], farthest [format %.2f $farthest] um"
route_for_parasitics
report_worst_slack -max
global_connect
check_placement -verbose
write_db $out/placed.odb
write_verilog $out/gaur_bte.v

# TIMING
source $::env(FLOW_DIR)/timing.tcl
