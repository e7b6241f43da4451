# ROW ORIENTATION
# A standard cell's supply pins meet the rails only in the orientation of
# its row (R0 or MY in an R0 row, MX or R180 in an MX row). flipped_cells
# returns the names of placed standard cells that stand otherwise; fillers,
# macros and unplaced cells are left out. run10's base ECO database, whose
# restored cells kept a foreign orientation, gives 3.
proc flipped_cells {block} {
  set fits {R0 {R0 MY} MX {MX R180}}
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict set rows [$box yMin] [$row getOrient]
  }
  set flipped {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set y [[$inst getBBox] yMin]
    if {![dict exists $rows $y]} {
      lappend flipped [$inst getName]
      continue
    }
    if {[$inst getOrient] ni [dict get $fits [dict get $rows $y]]} {
      lappend flipped [$inst getName]
    }
  }
  return $flipped
}
