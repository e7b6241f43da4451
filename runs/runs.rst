Runs
====

One line for each run that decided something. Timing is at the slow corner
in ``func``, with placement parasitics, ideal clocks, 5% derates and the
setup uncertainty. The first placement is before timing repair, later ones
after the setup repair of the placement stage. Area is the standard-cell area
of the netlist, after scan replacement where a placement was run. Global
routing and DRC have not been run yet.

==========================  ==========  ========  =========  =========  ========  =======  ==========
run                         stage       WNS (ns)  TNS (ns)   hold (ns)  overflow  DRC      area (um2)
==========================  ==========  ========  =========  =========  ========  =======  ==========
first synthesis, 32 blocks  synthesis   none      none       none       none      none     625,665
first synthesis, 20 blocks  synthesis   none      none       none       none      none     560,936
first placement             placement   -12.34    -11,805.9  -0.72      not run   not run  758,895
ci-placement                placement   -5.06     -3,379.9   -0.73      not run   not run  764,282
scan-strips                 placement   -2.35     -456.6     not run    41,500*   not run  not run
==========================  ==========  ========  =========  =========  ========  =======  ==========

Records: :doc:`first_synthesis`, :doc:`first_placement`, :doc:`placement_repair`, :doc:`scan_stitching`.
The starred overflow is a trial global route before the clock tree.
