# Every pin is placed at a computed spot in a fixed order, so that both
# revisions get the same pins whatever their logic.

# Ports matching the patterns, in pattern order and then by bit.
proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    if {![llength $matched]} {
      error "no port matches $pattern"
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

# Spreads the ports evenly over a span of an edge, on the layer's tracks.
proc spread {names edge from to} {
  set step [expr {($to - $from) / [llength $names]}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    switch $edge {
      west {
        set location [list 0 [expr {round($position / 0.42) * 0.42}]]
        place_pin -pin_name $name -layer Metal3 -location $location -pin_size {0.8 0.3} -force_to_die_boundary
      }
      east {
        set location [list $::die_width [expr {round($position / 0.42) * 0.42}]]
        place_pin -pin_name $name -layer Metal3 -location $location -pin_size {0.8 0.3} -force_to_die_boundary
      }
      south {
        set location [list [expr {round($position / 0.48) * 0.48}] 0]
        place_pin -pin_name $name -layer Metal2 -location $location -pin_size {0.3 0.8} -force_to_die_boundary
      }
      north {
        set location [list [expr {round($position / 0.48) * 0.48}] $::die_height]
        place_pin -pin_name $name -layer Metal2 -location $location -pin_size {0.3 0.8} -force_to_die_boundary
      }
    }
    set position [expr {$position + $step}]
  }
}

# PROCESSOR BRIDGE
# West edge, beside the coalescer and reorder buffer stacks.
set bridge [ports_of {pb_req_valid pb_req_ready pb_req_op* pb_req_addr* pb_req_data* pb_rsp_valid pb_rsp_ready pb_rsp_data* pb_rsp_error}]
spread $bridge west {*}$bridge_span

# ROUTER CROSSBAR
# East edge, from above the keep-out to below the count tables.
set router [ports_of {rt_inj_valid rt_inj_vc rt_inj_tail rt_inj_flit* rt_inj_credit* rt_ej_valid rt_ej_vc rt_ej_tail rt_ej_flit* rt_ej_credit*}]
spread $router east {*}$router_span

# MEMORY CONTROLLER
# South edge, between the staging row and the keep-out.
set memory [ports_of {mc_req_valid mc_req_ready mc_req_write mc_req_addr* mc_req_wdata* mc_rd_valid mc_rd_ready mc_rd_data*}]
spread $memory south {*}$memory_span

# AHB, INTERRUPTS, CLOCK, RESET AND TEST
# North edge, in the AHB corridor between the node map and the descriptors,
# with the clock in the middle.
set west_half [ports_of {ahb_hsel ahb_htrans* ahb_hwrite ahb_hsize* ahb_hready ahb_haddr* ahb_hwdata*}]
set middle [ports_of {scan_in* rst_n clk test_mode scan_en scan_out*}]
set east_half [ports_of {ahb_hreadyout ahb_hresp ahb_hrdata* irq_done irq_error}]
spread [concat $west_half $middle $east_half] north {*}$north_span

# Every port must have been placed by one of the groups above.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no pin"
  }
}
