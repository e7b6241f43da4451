source $::env(FLOW_DIR)/load.tcl
source $platform/setRC.tcl
set out $::env(STAGE_DIR)
set block [ord::get_db_block]

# The flow leaves the test controls free, so that the scan enable and the
# reset bypass are buffered and timed like any other net.
read_sdc constraints/func.sdc
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_dont_use {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp}

# GLOBAL PLACEMENT
set options [list -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1]
# Timing-driven placement weights the nets from a trial repair, which it then
# undoes, so the netlist reaches the scan stitching unchanged.
if {$::env(TIMING_DRIVEN)} {
  lappend options -timing_driven -keep_resize_below_overflow 0
}
global_placement {*}$options

# TIES AND SCAN CHAINS
source $::env(FLOW_DIR)/ties.tcl
source $::env(FLOW_DIR)/scan.tcl
write_db $out/global.odb

# ELECTRICAL REPAIR
estimate_parasitics -placement
repair_design
detailed_placement

# SETUP REPAIR
# A first pass on placement parasitics, so that the placed timing judges the
# RTL and not missing buffers. The full repair at both corners follows the
# clock tree.
estimate_parasitics -placement
repair_timing -setup -skip_pin_swap -max_passes 200
detailed_placement
global_connect
check_placement -verbose
write_db $out/placed.odb
write_verilog $out/gaur_bte.v

# TIMING
source $::env(FLOW_DIR)/timing.tcl
