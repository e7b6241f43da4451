set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set views $::env(VIEWS_DIR)
set corner $::env(VIEWS_CORNER)
set design $::env(VIEWS_DESIGN)
set out [open $::env(VIEWS_OUT) w]
array set cell_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set memory_views {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

# DESIGN
# The block is either its Liberty model, instantiated alone in a wrapper, or
# its logical netlist on the kit's libraries.
if {$design eq "model"} {
  read_liberty $views/gaur_bte_$corner.lib
  read_verilog $::env(VIEWS_WRAPPER)
  link_design views_top
} else {
  read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_views($corner).lib
  foreach macro $::env(MACROS) {
    read_liberty $kit/sg13g2_sram/lib/${macro}_$memory_views($corner).lib
  }
  read_verilog $views/gaur_bte.v
  link_design gaur_bte
}
puts $out "cells\t[llength [get_cells *]]"

# HAND-OFF SDC
# The netlist, its SPEF and the hand-off SDC of one mode, timed as they are.
if {$design eq "sdc"} {
  read_sdc $views/gaur_bte_$::env(VIEWS_MODE).sdc
  read_spef $views/gaur_bte_$corner.spef
  foreach side {max min} {
    puts $out [join [list slack $side [sta::time_sta_ui [sta::worst_slack_cmd $side]] \
      [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]] \t]
  }
  puts $out "done"
  close $out
  exit
}

# CONSTRAINTS
# The clock is propagated from the port, every other port has a zero delay,
# outputs carry the budget check's load, and there are no derates or
# uncertainty. A port's slack then gives its setup, hold or clock-to-output
# directly. The load is set ahead of the SPEF, which a later load would not
# reach.
create_clock -name clk -period 7.14 [get_ports clk]
set_propagated_clock [get_clocks clk]
set_case_analysis 0 [get_ports {scan_en test_mode}]
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set_output_delay 0 -clock clk [all_outputs]
set_load 0.020 [all_outputs]
if {$design eq "flat"} {
  read_spef $views/gaur_bte_$corner.spef
}

# SPEF COVERAGE
# A driver that the SPEF leaves out counts only if its net has a load.
if {$design eq "flat"} {
  report_parasitic_annotation -report_unannotated > $::env(VIEWS_OUT).annotation
  set file [open $::env(VIEWS_OUT).annotation]
  set lines [split [read $file] \n]
  close $file
  set unloaded 0
  foreach line $lines {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
      set net [get_nets -quiet -of_objects $pin]
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net eq "" || $net eq "NULL" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      incr unloaded
    } else {
      puts $out "unannotated\t$name"
    }
  }
  puts $out "unannotated_without_load\t$unloaded"
}

# PORT SLACKS
# The ports held by case analysis, and inputs that reach nothing, are not
# timed.
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  set net [get_nets -quiet $name]
  if {$name in {clk scan_en test_mode}} {
    set slacks {held held}
  } elseif {$direction eq "input" && ($net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]])} {
    set slacks {INF INF}
  } else {
    set slacks [list [get_property $port slack_max] [get_property $port slack_min]]
  }
  puts $out [join [list port $name $direction {*}$slacks] \t]
}
puts $out "done"
close $out
