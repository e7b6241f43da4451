set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set mode $::env(VIEW_MODE)
set out $::env(STAGE_DIR)

# CORNERS
# All three are loaded, so that the port budgets' reference register is the
# one nearest the mean clock arrival at every corner.
define_corners slow typ fast
foreach {corner cells memories} {
  slow slow_1p08V_125C slow_1p08V_125C
  typ typ_1p20V_25C typ_1p20V_25C
  fast fast_1p32V_m40C fast_1p32V_m55C
} {
  read_liberty -corner $corner $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
  foreach macro $::env(MACROS) {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${macro}_$memories.lib
  }
}
read_db $::env(START)
foreach corner {slow typ fast} {
  read_spef -corner $corner $out/gaur_bte_$corner.spef
}

# CONSTRAINTS
# write_sdc resolves the port budgets' reference pin and every port list, so
# the hand-off SDC needs neither /opt/signoff/sdc.tcl nor the flow's Tcl.
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
write_sdc -no_timestamp $out/gaur_bte_$mode.sdc
