yosys -import

set out $::env(STAGE_DIR)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set stdcell_lib $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# LIBRARIES
read_liberty -lib $stdcell_lib
foreach macro $::env(MACROS) {
  read_liberty -lib $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# ELABORATION
set defines {}
foreach name $::env(RTL_DEFINES) {
  lappend defines -D $name
}
read_slang -D SYNTHESIS {*}$defines --keep-hierarchy --top gaur_bte \
  -G OPEN_BLOCKS=$::env(OPEN_BLOCKS) {*}$::env(RTL_FILES)
hierarchy -check -top gaur_bte

# HIERARCHY
# The elaborator names every module after its instance path. The units and
# the reset synchronizer, which the top instantiates, keep a module of their
# own under their plain name, so that cells stay attributable by unit. Wrappers
# and the units' own submodules are dissolved into their unit.
foreach module [split [tee -q -s result.string select -list-mod =*] "\n"] {
  if {![regexp {^([^$]+)\$gaur_bte\.[^.]+$} $module -> base]} {
    continue
  }
  if {[regexp {^(sram_|clock_gate)} $base]} {
    continue
  }
  setattr -mod -set keep_hierarchy 1 =$module
  yosys rename $module $base
  chtype -map $module $base
}
flatten
hierarchy -top gaur_bte
foreach module [split [string trim [tee -q -s result.string select -list-mod =A:keep_hierarchy]] "\n"] {
  puts "kept module $module"
}

# GENERIC SYNTHESIS
synth -top gaur_bte -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean -purge

# Registers take the name of the signal they hold, so that the netlist can be
# compared with the RTL register by register.
splitnets
yosys rename -wire {t:$_*DFF*}

# FLIP-FLOPS
set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $stdcell_lib {*}$dont_use
opt

# LOGIC
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell sg13g2_buf_4"
puts $file "set_load 6.0"
close $file
abc -liberty $stdcell_lib {*}$dont_use -constr $constraints \
  -D $::env(ABC_DELAY_PS) -script $::env(FLOW_DIR)/abc.script
setundef -zero
splitnets
opt_clean -purge

# TIES AND PASS-THROUGH WIRES
hilomap -singleton -hicell sg13g2_tiehi L_HI -locell sg13g2_tielo L_LO
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

# REPORTS
tee -o $out/check.txt check -mapped
tee -o $out/stat.txt stat -liberty $stdcell_lib
tee -q -o $out/stat.json stat -json -liberty $stdcell_lib

write_verilog -noattr -noexpr -nohex -nodec $out/gaur_bte.v
