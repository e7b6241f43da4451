source $::env(FLOW_DIR)/load.tcl
set out $::env(STAGE_DIR)

read_verilog $::env(NETLIST)
link_design gaur_bte
source $platform/setRC.tcl
set block [ord::get_db_block]

# OUTLINE
# Utilization counts the standard cells of the scan-inserted netlist at
# placement over the core less the macros and the keep-out. The cell area is
# that of the frozen RTL's placement (run2 and run3) and sizes the core for
# 49% at 1.4:1: core 2,049.12 x 1,462.86 um, die 2,055.84 x 1,470.42 um. The
# outline is fixed for both revisions from RTL freeze.
set cell_area 881757.0                   ;# um2, scan inserted, OPEN_BLOCKS 32
set macro_area 1184110.0                 ;# um2, 16 macros from their LEFs
set keepout 120.0                        ;# um, south-east corner
set target_utilization 0.49
set core_area [expr {$cell_area / $target_utilization + $macro_area + $keepout * $keepout}]
set site_width 0.48
set row_height 3.78
set core_width [expr {ceil(sqrt($core_area * 1.4) / $site_width) * $site_width}]
set core_height [expr {round($core_width / 1.4 / $row_height) * $row_height}]
puts "core $core_width x $core_height um"

# The die is one margin wider than the core on every side, so that the rails
# of the outer rows stay inside it: seven sites across and one row up and down.
set margin_x 3.36
set margin_y 3.78
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$core_width + $margin_x}] [expr {$core_height + $margin_y}]]

# TRACKS
# Signal layers share the site and row pitches, so that pins and tracks meet.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# TOPMETAL1 STRAPS
# The block's supply pins, north-south, in VDD and VSS pairs. They are set
# here because the narrow descriptor macros are placed to hold a whole pair.
set top_width 4.0                        ;# um
set top_pitch 75.6
set top_offset 13.6
set top_spacing 4.0

# MACROS
source $::env(FLOW_DIR)/macros.tcl

# KEEP-OUT
# The process and temperature monitor of the chip sits here: no cells, no
# wires and no grid.
set keepout_box [list [expr {$die_width - $keepout}] 0 $die_width $keepout]
create_blockage -region $keepout_box
set dbu [$block getDbUnitsPerMicron]
lassign [lmap value $keepout_box {expr {round($value * $dbu)}}] x1 y1 x2 y2
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
  }
}
# A cell flush against the keep-out's west edge can have a Metal1 pin within
# the spacing rule of the obstruction: on run10e's base the pin of a mux4
# there kept the one router violation left (runs/seventh_route.rst). A strip
# of one site along that edge is blocked for placement too (57.6 um2, which
# the layout figures count with the keep-out). The rows above the keep-out
# start 0.96 um above it, so its north edge needs none.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
odb::dbBlockage_create $block [expr {$x1 - $site_width}] $y1 $x1 $y2

# STRIDE RESERVE
# The final revision adds the stride logic beside the memory port. A partial
# blockage keeps about 0.1 mm2 of the memory-port region free for it, and the
# final revision drops it.
if {$::env(VARIANT) ne "final"} {
  set stride_box [list [expr {[lindex $memory_span 0] + 100.0}] 120.0 [expr {[lindex $memory_span 0] + 500.0}] 430.0]
  lassign $stride_box x1 y1 x2 y2
  puts "stride reserve [expr {($x2 - $x1) * ($y2 - $y1) * 0.8 / 1e6}] mm2"
  create_blockage -region $stride_box -max_density 20
}

# ROWS
# Slivers of row between macros are removed, since they can hold no useful
# logic. Rows stop 3 um short of a macro on every side: at 2 um, cells on
# the west side left 1.76 um of P-well between their N-well and the macro's,
# under the deck's 1.80 um (NW.b1, 188 markers in run3), and the row 2.18 um
# above the node map's upper macros left 1.79 um (264 markers in run5).
cut_rows -halo_width_x 3.0 -halo_width_y 3.0 -row_min_width 20.0

# PINS
source $::env(FLOW_DIR)/pins.tcl

# SCAN FLOPS
# Scan cells replace the flops here because scan_replace fails once the grid
# is built. The chains are stitched after global placement.
scan_replace

# POWER GRID
source $::env(FLOW_DIR)/grid.tcl

# AREA
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set free_area [expr {$core_width * $core_height - $macro_area - ($keepout - $margin_x) * ($keepout - $margin_y)}]
puts [format "standard cells %.0f um2, utilization %.1f%%" $cell_area [expr {100.0 * $cell_area / $free_area}]]

write_db $out/floorplan.odb
