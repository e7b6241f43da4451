Failing inputs for the project's own checks
===========================================

Our own checks beside the sign-off command are the scan shift simulation
(``scan-sim``), the four-state reset simulation (``xprop``) and the layout
figures (``layout-figures``). Each of them must be seen to fail on a bad
input, so ``make own-checks-fail`` runs each one on its good input and on bad
copies that ``tests/own_checks/run.py`` makes from that input at run time. A
case is met when the exit status is as expected and the check prints the
expected line, and a bad copy that the tools cannot read counts as a miss,
since it would fail for the wrong reason. No bad input is kept in the
repository.

We ran it with ``CHECK_STAGE=place`` on run2's placed database and netlist,
because no routed database exists yet. The layout figures were also run on
run2's clock-tree database (``cts/cts.odb``), the only one with a propagated
tree, so that the insertion delay and skew were measured once. The run took
3 minutes on two cores, and all 17 cases were met::

    own checks: 17 of 17 cases as expected

Before the run we found that the layout figures passed a database with ideal
clocks in every case, with the insertion delay and the port-register skew
left unmeasured. On a routed database this means a missing tree, so the check
now fails on ideal clocks unless ``--before-tree`` is given, which make passes
only at ``CHECK_STAGE=place``.

Cases
-----

==========================  ===============================================  ==========================================================================
case                        input                                            the check's own line
==========================  ===============================================  ==========================================================================
scan_good                   placed netlist                                   ``SCAN SHIFT PASS``
scan_missing                netlist path that does not exist                 ``FAIL  no netlist .../absent.v``
scan_cut                    SCD of one flop tied to 0                        ``FAIL  chain 3: 0 scan loads after \u_block_engine/end_chain$_DFFE_PN0P_``
scan_swap                   SCD of two linked flops swapped                  ``FAIL  1 scan flops on no chain, for example \u_block_engine/bte_busy$_DFFE_PN0P_``
scan_enable                 SCE of one flop tied to 0                        ``FAIL  chain 3: 257 of 257 bits wrong``
xprop_rtl_good              RTL of the design                                ``XPROP PASS``
xprop_netlist_good          placed netlist                                   ``XPROP PASS``
xprop_rtl_no_reset          ``pb_rsp_valid`` left out of its reset           ``FAIL  pb_rsp_valid unknown in 22 reset and 2 later cycles``
xprop_netlist_reset_x       RESET_B of the ``irq_done`` flop tied to X       ``FAIL  irq_done unknown in 1 reset and 312 later cycles``
layout_good                 placed database, ``--before-tree``               ``LAYOUT FIGURES DONE``
layout_tree_good            clock-tree database                              ``LAYOUT FIGURES DONE``
layout_missing              database path that does not exist                ``FAIL  no .../absent.odb``
layout_truncated            first megabyte of the placed database            ``FAIL  slow: OpenROAD failed ... [ERROR ORD-0054] odb file ... is invalid``
layout_bad_spef             SPEF header followed by text that is not SPEF    ``FAIL  slow: OpenROAD failed ... [ERROR STA-1670] ... syntax error``
layout_missing_spef         SPEF path that does not exist                    ``FAIL  no parasitics .../absent.spef for slow``
layout_ideal_clocks         database before repair, no ``--before-tree``     ``FAIL  slow: ideal clocks on a database that should have a clock tree ...``
layout_no_keepout           keep-out blockage made soft (density 50%)        ``FAIL  no hard placement blockage, so no keep-out to take from the core``
==========================  ===============================================  ==========================================================================

The scan check sees a cut or swapped link in its trace of the netlist, before
any simulation. A swap that leaves one flop shifting into itself still shifts
correctly through the other 1,275 flops of its chain, so only the count of
flops on no chain catches it. A flop whose scan enable is tied low is seen
only by the simulation, since the trace follows the SCD pins alone.

The tree database gave these figures at slow with placement parasitics::

    slow: insertion delay at flops 2.430 / 2.717 / 3.174 ns (min / mean / max, 10206 pins)
    slow: port registers mean 2.758 ns, largest deviation from the mean 275 ps, spread 500 ps

Final revision's utilization bound
----------------------------------

The floorplan check bounds the final revision's utilization at 56% by the
plan's definition (``VARIANT=final``). We ran it on the final revision's
placement from a CI run of ba98b97 (49.6%, passed), and on a bad copy of
the same global placement with 6,000 extra ``sg13g2_sdfrbp_2`` cells, made by
a throw-away OpenROAD script (``dbInst_create`` and ``write_db``), which it
failed as expected::

    standard cells 1327239 um2 in 1799069 um2 free; utilisation_pct as signoff counts it 83.8%
    FAIL  utilization 73.8% by the plan's definition (at most 56.0%)

This case is not part of ``make own-checks-fail``.

A utilization miss listed in ``signoff/pending`` under
``floorplan-utilization-base`` or ``floorplan-utilization-final`` is reported
as open and does not fail the check, and a listed item that passes fails it.
With the base's row in place, run17's base placement gave ``OPEN  utilization
51.4% ...`` and exit 0, and the CI placement of ba98b97 (48.8%) gave ``FAIL
utilization 48.8% ..., but signoff/pending lists floorplan-utilization-base:
remove the row`` and exit 1. Without the row run17's base failed
(``FAIL  utilization 51.4% by the plan's definition (target 49.0%)``).

Not covered
-----------

- The layout figures have no pass or fail bar on the utilization, skew or
  insertion delay. They report these figures and fail only when they cannot
  measure them, so no case crosses a bar.
- A SPEF that is read without error but names none of the design's nets was
  not tried. The check does not count unannotated nets, so such a file would
  likely pass with figures that lack wire parasitics.
- The four-state bench records a fixed list of 20 ports. A control output
  added to the design without an entry in the bench would not be judged.
- The scan check judges the sg13g2 scan flops only. A flop left without scan
  replacement is on no chain and is not reported. The placed netlist has none.
- The routed database and its SPEF files did not exist, so the route-stage
  defaults of the make target were not run.
