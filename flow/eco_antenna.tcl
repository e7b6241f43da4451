source $::env(FLOW_DIR)/corners.tcl
set out $::env(STAGE_DIR)
set block [ord::get_db_block]

# ANTENNAS AFTER THE ECO
# The ECO's reroute breaks antenna rules again on some long nets. The diodes
# go in here, in a session that starts from the ECO's database as the route
# stage starts from its global route: within the ECO's own session, the
# router's state after the incremental global route made the reroute after a
# repair stop on congested guides (DRT-0352 on run7's database). Each round
# is one pass of the repair, diodes only, and a detailed route; fillers come
# out first so that diodes find room, and go back at the end.
set ::clock_tree_built 1
read_sdc constraints/func.sdc

# A round whose detailed route stops with an error after an earlier round
# has routed is undone: its diodes come out again, and the database keeps
# the earlier rounds. The router writes its result back only at its end, so
# the wires are then those of the round before. (On run11's final revision
# the second round's route stopped with "vector<bool>::_M_fill_insert" after
# the first had taken 43 nets to 3; the whole session was lost.)
set before [check_antennas]
set rounds 0
set stopped ""
if {$before} {
  remove_fillers
  while {[check_antennas] && $rounds < $::env(ECO_ANTENNA_ROUNDS)} {
    set known {}
    foreach inst [$block getInsts] {
      dict set known [$inst getName] 1
    }
    repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin 10 -diode_only
    if {[catch {detailed_route -output_drc $out/antenna_drc.rpt -droute_end_iter $::env(ECO_DROUTE_ITERATIONS) \
                  -drc_report_iter_step 5 -verbose 1} message]} {
      if {!$rounds} {
        error "the first diode round's detailed route stopped: $message"
      }
      set undone 0
      foreach inst [$block getInsts] {
        if {![dict exists $known [$inst getName]]} {
          odb::dbInst_destroy $inst
          incr undone
        }
      }
      set stopped "diode round [expr {$rounds + 1}] stopped in its detailed route ($message); its $undone diodes taken out again"
      puts "WARNING: $stopped"
      break
    }
    incr rounds
  }
}
set after [check_antennas -report_file $out/antennas.txt]

set diodes 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_antennanp"} {
    incr diodes
  }
}
set violations 0
if {$rounds} {
  set file [open $out/antenna_drc.rpt]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $file

  # FILL AND DATABASE
  fill_and_write $out/eco.odb

  # PARASITICS
  # As in the ECO's session: written after the database, because extraction
  # drops the router's patches.
  extract_corners $out/gaur_bte
}

# REPORT
# Appended to the ECO's timing.txt: the figures after the diodes, when there
# were any to place.
set report [open $out/timing.txt a]
puts $report "antenna nets after the ECO's reroute $before, after $rounds rounds of diodes $after; diodes in the design $diodes; router violations after the antenna reroute $violations"
if {$stopped ne ""} {
  puts $report $stopped
}
if {$rounds} {
  puts $report [join [corner_figures "after the diodes "] \n]
}
close $report
if {$violations} {
  puts "WARNING: the antenna reroute left $violations violations, see $out/antenna_drc.rpt"
}
