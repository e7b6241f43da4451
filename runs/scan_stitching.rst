Scan stitching and routing demand
=================================

The first global route of the full design asked for 105% of the block's
routing capacity, 9.42 m of wire for about 40,000 nets (see
:doc:`route_first_global`). We summed the half-perimeter wire length of the
placed nets by the units they join and found that nets between units with no
functional link, such as the coalescer and the target service, carried
half a metre. Their extra pins were scan inputs::

    u_store_coalescer/allocated_last[20]: u_target_service/data_entry[38] SCD, ...

The scan links alone, from each flop's output to the next flop's scan input,
summed to 4.09 m, and 5,809 of the 9,490 links were over 200 um. The stitching
script sorted each chain's flops by angle around the scan ports after
sorting them by distance, so the second sort undid the first and consecutive
flops lay across the block.

We rewrote the order in ``flow/scan.tcl``. The flops are dealt west to east
into eight strips of equal count, and each chain snakes through its strip in
bands of four rows from the north edge, where the scan ports are, to the
south. The same placement of RTL c16f5fd gave:

=============================  ==============  ==============
figure                         angle order     strips
=============================  ==============  ==============
scan link length               4.09 m          0.17 m
links over 200 um              5,809           24
global-route wire length       9.85 m          5.86 m
Metal2 usage                   118.4%          67.9%
Metal3 usage                   99.4%           73.6%
Metal4 usage                   124.2%          52.7%
Metal5 usage                   90.0%           52.6%
overflow after 3 iterations    283,000         41,500
placed WNS at slow             -2.69 ns        -2.35 ns
=============================  ==============  ==============

Both global routes were trial runs on the placed database, before the clock
tree, with the clock net unrouted as one net and only three congestion
iterations, so their overflow is an upper bound. The usage figures show that
the block fits its five routing layers.
