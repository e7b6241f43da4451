# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails and TopMetal1 straps north-south, which are the block's supply
# pins and which the top joins from TopMetal2. The rails reach TopMetal1
# through via stacks.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 75.6 -offset 13.6 -spacing 4.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# METAL5 STRAPS
# East-west straps under TopMetal1, in a grid of their own because they run
# parallel to the rails. Each lies over a rail of its own net (VSS rails on
# even row boundaries, VDD on odd), so that the other net's via stacks stay
# free. Metal5 also carries the signals over the macros, so they are narrow.
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer Metal5 -width 2.0 -pitch 30.24 -offset 3.78 -spacing 9.34 -starts_with POWER
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# MACRO GRID
# The SRAMs bring their supplies up on Metal4 (VDD!, VDDARRAY! and VSS!).
# Metal5 straps across each macro pick them up and join the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells $::env(MACROS) -voltage_domains CORE -halo {2.0 2.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 30.24 -offset 8.0 -spacing 9.34
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# pdngen also makes pins of the rail and strap ends at the die edge. The
# block's supply pins are the TopMetal1 straps alone, so the pins are made
# again from those.
foreach name {VDD VSS} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set straps {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "TopMetal1"} {
        lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  foreach strap $straps {
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin {*}$strap
    $bpin setPlacementStatus FIRM
  }
}
