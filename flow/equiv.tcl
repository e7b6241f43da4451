yosys -import

set out $::env(EQUIV_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# NETLISTS
# Standard cells take their function from the library and the clock gate its
# own model, so the gated clocks stay exact. The SRAMs are cut out: their
# outputs become inputs that both sides share, and their inputs are compared.
foreach side {gold gate} {
  design -reset
  read_liberty -ignore_miss_func $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
  read_verilog -overwrite $::env(FLOW_DIR)/equiv_clock_gate.v
  foreach macro $::env(MACROS) {
    read_liberty -lib $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
  }
  read_verilog $::env(EQUIV_[string toupper $side])
  hierarchy -check -top gaur_bte
  yosys proc
  flatten
  expose -evert gaur_bte/t:RM_*
  yosys rename gaur_bte $side
  design -stash $side
}

design -reset
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate

# MITER
# Every flop and latch of both sides starts at zero. The clock becomes an
# input sampled at every step, so that a gated flop loads only on its own
# clock edge.
miter -equiv -flatten gold gate miter
hierarchy -top miter
setundef -zero -init
clk2fflogic
setundef -zero
dffunmap
techmap
aigmap
opt_clean
tee -o $out/miter.txt stat
write_aiger -zinit -map $out/miter.map $out/miter.aig
