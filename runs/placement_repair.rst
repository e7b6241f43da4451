Setup repair at placement
=========================

The first placement read -12.34 ns at the slow corner. Its worst paths ran
through chains of ``sg13g2_buf_1`` that the electrical repair builds on high
fanout nets (the coalescer's compare inputs, the reset), about 1 ns a stage::

    5    0.20    1.03    0.93    1.37 v fanout26956/X (sg13g2_buf_1)
    5    0.18    0.90    1.01    2.38 v fanout26947/X (sg13g2_buf_1)
    8    0.21    1.33    1.25    5.71 ^ u_store_coalescer/fanout25496/X (sg13g2_buf_1)

So placed timing judged missing buffers rather than the RTL. We added a setup
repair on placement parasitics to ``flow/place.tcl`` after the electrical
repair. A trial on the first placed database went from -12.34 to -5.50 ns.

The same stage on the committed RTL of the first timing changes (run
``ci-placement``, ``make ci`` in a clean worktree, 7 minutes for the bench and
the flow through placement) gave:

==================  ==========  ============
figure              before      after
==================  ==========  ============
WNS                 -12.34 ns   -5.06 ns
TNS                 -11,806 ns  -3,380 ns
worst hold          -0.72 ns    -0.73 ns
cells               28,268      27,772
==================  ==========  ============

The paths left are logic depth in the RTL, by unit pair (slack in ns):

==========  ====================  ====================  ===============================================
slack       from                  to                    path
==========  ====================  ====================  ===============================================
-5.06       request mapper        store coalescer       ``map_route`` to the coalescer's data write row
-4.68       store coalescer       network interface     block read queue to ``rt_inj_flit``
-4.52       remote load path      remote load path      tag head to the reorder read
-4.22       store coalescer       store coalescer       slot state to the flush header
-4.13       network interface     remote load path      ejected reply to ``completion_valid``
-3.57       target service        target service        staging prefetch to ``tgt_mem_addr``
-3.42       block engine          block engine          end of transfer to the engine state
==========  ====================  ====================  ===============================================

Each is being shortened in the RTL (registered handshakes between units,
selections made a cycle ahead). Hold is not repaired at placement and is
left to the clock tree stage.

Test controls held during the repair
------------------------------------

The CI run on 96d7217 read -1.12 ns and a TNS of -99.3 ns after this repair,
yet its worst paths were gates that the repair had not sized. The worst one
ends in two ``sg13g2_a22oi_1`` that drive the long wires to the injection
register on the east edge::

     1    0.17    1.56    1.33    4.87 v u_network_interface/_1214_/Y (sg13g2_a22oi_1)
     1    0.15    2.01    2.36    7.22 ^ u_network_interface/_1216_/Y (sg13g2_a22oi_1)

The repair's own log shows where its passes went. The placement script freed
``scan_en`` and ``test_mode`` for the whole stage, so the repair timed the
scan enable and the reset bypass at 7.14 ns::

    [INFO RSZ-0094] Found 14985 endpoints with setup violations.
       0* | ... |   -5.579 | ... |  14985 | u_target_service/head_flit\[9\]$_DFF_P_/SCE
    final | ... |   -1.143 | ... |   7023 | u_remote_load_path/arrived\[229\]$_DFFE_PN0P_/RESET_B

Only the shift mode times those paths, and at 25 MHz. The repair stopped
with 7,023 of them failing and the functional paths half repaired.

We now hold both controls low, as the functional constraints do, during the
timing-driven global placement and the setup repair. They are freed only for
the electrical repair, because ``repair_design`` leaves alone a net that case
analysis holds constant (a trial left the scan enable with a slew of 131 ns).
Legalizing the repaired cells cost up to 0.17 ns on paths that the repair
had just met, so a second repair pass follows the first. The repair now
starts from 771 failing endpoints and ends with none. On the placed database
the shift mode keeps 21.3 ns of setup slack, against 25.7 ns before.

Run ``place-tflow`` is the placement script of commit 56e1aa8 on the
floorplan of ``VARIANT=tflow``, which holds the netlist of 96d7217 (the RTL
of b2b17b8), at 4 threads. ``make ci`` in a clean export of b2b17b8 with that
script gave the same figures and passed every check in 9 min 53 s. The
column before is the same floorplan with the previous script, which
reproduced ``ci-96d7217`` exactly:

=====================  ================  ================
figure                 before            ``place-tflow``
=====================  ================  ================
WNS, slow              -1.12 ns          0.00 ns
TNS, slow              -99.3 ns          0.00 ns
worst hold             -0.72 ns          -0.72 ns
placement stage        132 s             245 s
=====================  ================  ================

The second time was measured while a CI run shared the machine. Alone, a
trial of the same steps with the repair's buffers removed before the second
pass took 142 s.

The paths nearest to failing are now the cycle-4 compare and the select
fan-outs (slack in ns):

=======  ==================================  ========================================  ===================================================
slack    from                                to                                        path
=======  ==================================  ========================================  ===================================================
0.000    mapper ``map_compare[84]``          coalescer ``short_header[44]``            14 logic levels, 2.0 ns in fan-out buffers
0.004    mapper ``map_compare[64]``          mapper ``map_short``                      14 logic levels, 1.8 ns in fan-out buffers
0.011    mapper ``map_short``                network interface ``rt_inj_flit[48]``     7 logic levels, 1.1 ns in buffers
0.011    target ``prefetch_read_index[0]``   target ``head_key_ok``                    three ``buf_1`` fan-out stages (2.5 ns) into a mux4
0.018    network ``vc0_read_index[0]``       network ``ej_req_flit[50]``               4 logic levels, 4.4 ns in a select's buffer tree
=======  ==================================  ========================================  ===================================================

The same script on the netlist of aca7a5f, whose placement had strung 44
``rebuffer`` cells in series on ``map_compare`` to a coalescer slot, went from
-1.40 ns (TNS -60.5 ns) to -0.51 ns (TNS -3.5 ns). No chain of repair buffers
there is now longer than four. Its worst paths left run from
``map_compare`` to ``short_header`` and ``tag_available``, through the cycle-4
compare.

We also tried removing the repair's own buffers (``rebuffer*`` and
``split*``) after the first pass and repairing again, with ``remove_buffers``
given the listed names only. Once the repair works in the functional mode it
builds no long chains, and the removal did no better than the plain second
pass (-0.003 against 0.000 ns on 96d7217, -0.68 against -0.51 ns on aca7a5f),
so we left it out.

Not checked or not met in this run:

- Hold is not repaired at placement and stays at -0.72 ns.
- The tied inputs of the send staging's high macro read a slew of 0.99 ns
  against the limit of 0.60 ns (0.71 ns before), since the tie cells follow
  the new placement.
- One fan-out buffer in the target service drives 0.34 pF against 0.30 pF
  after the repair sized up its loads.
- The clock tree and global route have not been run on this placement.
