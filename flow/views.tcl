set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set out $::env(STAGE_DIR)

# The cell library names the fill cells for the logical netlist.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
read_db $::env(START)

# NETLISTS
# gaur_bte.v is the logical netlist for simulation, equivalence and timing:
# every cell but fill, without supply pins. gaur_bte_physical.v holds every
# placed cell and the supply connections, for LVS and power analysis.
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_*} $out/gaur_bte.v
write_verilog -include_pwr_gnd $out/gaur_bte_physical.v

# PARASITICS
# One extraction, with capacitance scaled 12% up for slow and 12% down for
# fast, as the route stage and sign-off do.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
write_spef $out/work/nominal.spef
set file [open $out/work/nominal.spef]
set spef [read $file]
close $file
foreach {corner scale} {slow 1.12 typ 1.00 fast 0.88} {
  set file [open $out/gaur_bte_$corner.spef w]
  puts -nonewline $file [regsub {\*C_UNIT 1 PF} $spef "*C_UNIT $scale PF"]
  close $file
}
