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
