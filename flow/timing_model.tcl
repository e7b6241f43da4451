set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set corner $::env(VIEW_CORNER)
set out $::env(STAGE_DIR)

# LIBRARIES
# One corner a session, because with several loaded write_timing_model gives
# every corner the slow clock-to-output. The SRAM views have no -40 C corner,
# so the fast corner takes their -55 C view.
array set cell_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set memory_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_views($corner).lib
foreach macro $::env(MACROS) {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$memory_views($corner).lib
}
read_db $::env(START)
read_spef $out/gaur_bte_$corner.spef

# CONSTRAINTS
# The functional SDC without its driving cells and output loads, which
# write_timing_model would count into the arcs. A driving cell adds its delay
# to every arc from the clock port, and to a data input's setup and hold,
# where the chip's own driver adds it again. An output load moves the
# clock-to-output table by the driver's delay into that load. The port delays
# and derates are the model's to leave out.
set file [open constraints/func.sdc]
set sdc [read $file]
close $file
foreach command {set_driving_cell set_load} {
  if {![regsub -all -line "^$command .*\$" $sdc {} sdc]} {
    error "constraints/func.sdc: no $command to take out"
  }
}
set file [open $out/work/model_$corner.sdc w]
puts -nonewline $file $sdc
close $file
set ::clock_tree_built 1
read_sdc $out/work/model_$corner.sdc

# MODEL
write_timing_model -library_name gaur_bte_$corner -cell_name gaur_bte $out/work/gaur_bte_$corner.lib

# SUPPLY PINS AND AREA
# The model lists VDD and VSS as plain inputs and gives the cells' area; the
# view gets supply pins and the outline's area.
set file [open $out/work/gaur_bte_$corner.lib]
set liberty [read $file]
close $file
set die [[ord::get_db_block] getDieArea]
set microns [[ord::get_db_block] getDbUnitsPerMicron]
set area [expr {double([$die dx]) * [$die dy] / $microns / $microns}]
regexp {nom_voltage\s*:\s*([0-9.]+)} $liberty -> voltage
set edits [list \
  {(\n\s*nom_voltage\s*:[^\n]*\n)} "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n" \
  {pin\("VDD"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}} {pg_pin("VDD") {
      voltage_name : VDD;
      pg_type : primary_power;
    }} \
  {pin\("VSS"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}} {pg_pin("VSS") {
      voltage_name : VSS;
      pg_type : primary_ground;
    }} \
  {(\n\s*area\s*:\s*)[0-9.]+} "\\1[format %.3f $area]"]
foreach {pattern replacement} $edits {
  if {[regsub $pattern $liberty $replacement liberty] != 1} {
    error "gaur_bte_$corner.lib: no single match for $pattern"
  }
}
set file [open $out/gaur_bte_$corner.lib w]
puts -nonewline $file $liberty
close $file
