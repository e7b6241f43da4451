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
