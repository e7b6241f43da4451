Runs
====

One line for each run that decided something. Timing is at the slow corner
in ``func``, with placement parasitics, ideal clocks, 5% derates and the
setup uncertainty. The first placement is before timing repair, later ones
after the setup repair of the placement stage. Area is the standard-cell area
of the netlist, after scan replacement where a placement was run, by the
floorplan check's definition (before the placement's repair).

==========================  ==========  ========  =========  =========  ========  =======  ==========
run                         stage       WNS (ns)  TNS (ns)   hold (ns)  overflow  DRC      area (um2)
==========================  ==========  ========  =========  =========  ========  =======  ==========
first synthesis, 32 blocks  synthesis   none      none       none       none      none     625,665
first synthesis, 20 blocks  synthesis   none      none       none       none      none     560,936
first placement             placement   -12.34    -11,805.9  -0.72      not run   not run  758,895
ci-placement                placement   -5.06     -3,379.9   -0.73      not run   not run  764,282
scan-strips                 placement   -2.35     -456.6     not run    41,500*   not run  not run
ci-233ec95                  placement   -1.01     -42.6      -0.73      not run   not run  868,537
outline-2                   placement   -1.20     -51.9      -0.72      not run   not run  868,537
route-1, c10e0d0            clock tree  -2.67     -542.4     -0.45      not run   not run  860,249
route-2, 96ed53b            clock tree  -0.882    -54.18     0.022      stopped   not run  860,372
ci-96d7217                  placement   -1.12     -99.3      -0.72      not run   not run  870,500
place-tflow, 56e1aa8        placement   0.00      0.00       -0.72      not run   not run  not run
trtl, f9580ce               placement   -0.04     -0.06      not run    not run   not run  not run
run1, fd6de4c               clock tree  -0.636    -23.83     -0.073     not run   not run  not run
gr4, place-fp2              placement   none      none       none       9,567*    not run  907,100
gr7, place-fp5              placement   -0.026    none       none       13,620*   not run  880,893
run2, 13da7a2               placement   0.000     0.00       none       none      none     881,757
run2, 13da7a2               clock tree  -0.852    -16.86     -0.004     27,470    none     none
grM, run2's placement       placement   none      none       none       1,044*    not run  881,757
run3, RTL f9580ce           clock tree  -0.558    -5.49      -0.022     none      none     881,757
run3 3e, b3b017a            global      -3.624    -656.26    -2.878     3,082     not run  881,757
run3 3e, b3b017a            routed      -9.548    -3,036.51  -4.736     3,082     16,040   881,757
pA, fe954e7's floorplan     placement   none      none       none       703*      not run  880,131
pB, 110 um corridor         placement   none      none       none       934*      not run  not run
run4, fe954e7               clock tree  -0.613    -6.29      0.009      2,480     not run  880,131
ctsA, 2735e59's tree        clock tree  -0.977    -22.62     0.015      2,420     not run  880,131
run5, 4e9af7d               placement   -0.12     -0.24      -0.71      none      none     880,131
run5, 4e9af7d               clock tree  -1.091    -48.46     0.028      none      none     880,131
run5, 4e9af7d               global      -2.383    -50.55     -0.968     3,074     not run  880,131
run5, 4e9af7d               routed      -4.396    -710.19    -1.068     3,074     11,170   880,131
run6, c7193ec               placement   0.00      0.00       -0.71      none      none     880,131
run6, c7193ec               clock tree  -0.376    -4.37      0.025      none      none     880,131
run6, c7193ec               global      -1.666    -71.55     -0.990     6,510     not run  880,131
cand-A, be76633             placement   0.00      0.00       none       none      none     not run
cand-A, be76633             global      -0.986    -112.72    none       0*        not run  not run
cand-B, 924e12c             placement   0.00      0.00       none       none      none     not run
cand-B, 924e12c             global      -0.735    -69.74     none       0*        not run  not run
run7, 7da02ef               placement   -0.20     none       none       none      none     878,679
run7, 7da02ef               clock tree  -1.607    -358.39    -0.021     none      none     878,679
run7, 7da02ef               global      -1.761    -371.06    0.011      9         not run  878,679
eco1, c997a19 on run5       ECO         -13.196   -1,206.78  -0.159     not read  13,324   not read
run8, df70bb3               placement   -0.16     none       none       none      none     878,679
run8, df70bb3               clock tree  -5.112    -1,075.99  -0.001     none      none     878,679
run8, ea9b38e               global      -9.695    -797.44    -0.215     2,228     not run  878,679
run9, d2aace4               placement   -0.04     0.00       none       none      none     878,679
run9, 4dc2b39               clock tree  -2.528    -1,009.27  -0.060     none      none     878,679
run9, 4dc2b39               global      -2.711    -1,054.20  -0.136     7         not run  878,679
run9 final, d2aace4         placement   -0.37     -1.70      none       none      none     891,790
run9 final, 6f80705         clock tree  -8.749    -1,632.36  -0.699     none      none     891,790
run9 final, 6f80705         global      -7.985    -1,563.15  -0.825     1,736     not run  891,790
run10, c13cc77              placement   -0.04     0.00       none       none      none     878,679
run10, c13cc77              clock tree  -2.434    -528.96    -0.024     none      none     878,679
run10, c13cc77              global      -2.131    -423.79    -0.047     2         not run  878,679
run10 final, c13cc77        placement   -0.37     -1.70      none       none      none     891,790
run10 final, c13cc77        clock tree  -1.140    -177.93    0.026      none      none     891,790
run10 final, c13cc77        global      -1.007    -151.55    0.029      0         not run  891,790
run10, c13cc77              routed      -3.832    -1,047.90  0.007      2         2        878,679
run10 final, c13cc77        routed      -2.124    -582.70    -0.223     0         0        891,790
run10d, c13cc77             ECO         -9.857    -3,795.76  -0.164     2         3        878,679
run10d final, c13cc77       ECO         -2.335    -581.19    -0.040     0         0        891,790
run10e, c9f2850             ECO         -9.282    -3,570.66  0.036      2         3        878,679
run10e final, c9f2850       ECO         -2.538    -588.80    0.077      0         0        891,790
run11u final, 31a0271       ECO         -2.685    -571.64    0.080      0         0        891,790
expB, density 0.70          placement   -0.09     0.00       none       none      none     878,694
expB, density 0.70          clock tree  -1.828    -323.86    -0.195     none      none     878,694
expB, density 0.70          global      -2.267    -479.32    -0.220     20        not run  878,694
run12, cb9eaf3              placement   -0.30     0.00       none       none      none     878,658
run12, cb9eaf3              clock tree  -2.108    -447.10    0.040      none      none     878,658
run12, cb9eaf3              global      -2.566    -746.00    -0.029     9         not run  878,658
run12 final, cb9eaf3        placement   -0.24     0.00       none       none      none     not run
run12 final, cb9eaf3        clock tree  -3.108    -241.09    -0.161     none      none     not run
run12 final, cb9eaf3        global      -2.791    -434.92    -0.087     1         not run  not run
run12, cb9eaf3              routed      -5.258    -1,817.36  -0.263     9         0        878,658
run12 final, cb9eaf3        routed      -3.466    -1,158.12  -0.098     1         0        not run
run11, cb9eaf3              ECO         -3.347    -946.67    0.057      2         3        878,679
run11 final, cb9eaf3        ECO         -2.445    -504.42    0.074      0         0        891,790
run11 final, 45efbd6        ECO         -2.450    -504.42    0.083      0         0        891,790
run13, 787d131              placement   -0.30     0.00       none       none      none     878,658
run13, 787d131              clock tree  -1.798    -330.18    0.032      none      none     878,658
run13, 787d131              global      -1.823    -396.69    -0.008     0         not run  878,658
run13, 787d131              routed      -3.076    -828.60    -0.351     0         0        878,658
run13 final, 787d131        placement   -0.24     0.00       none       none      none     not run
run13 final, 787d131        clock tree  -1.133    -199.10    -0.006     none      none     not run
run13 final, 787d131        global      -1.071    -175.79    -0.116     0         not run  not run
run13 final, 787d131        routed      -2.282    -661.76    -0.158     0         0        not run
run13, 787d131              ECO         -3.139    -706.87    0.111      0         0        878,658
run13 final, 787d131        ECO         -6.863    -423.14    0.135      0         0        not run
run13f final, 338af50       ECO         -1.890    -479.78    0.120      0         0        not run
t14, 04741d8                ECO         -3.239    -671.63    0.048      0         0        878,658
t14 final, 04741d8          ECO         -2.673    -540.98    0.045      0         0        not run
run14, 4a11a89              placement   -0.30     0.00       none       none      none     878,658
run14, 4a11a89              clock tree  -1.740    -379.14    -0.040     none      none     878,658
run14, 4a11a89              global      -2.248    -610.18    -0.049     0         not run  878,658
run14, 4a11a89              routed      -4.214    -1387.11   -0.107     0         0        878,658
run14 final, 4a11a89        placement   -0.24     0.00       none       none      none     not run
run14 final, 4a11a89        clock tree  -1.232    -223.65    -0.032     none      none     not run
run14 final, 4a11a89        global      -1.088    -165.38    0.010      0         not run  not run
run14 final, 4a11a89        routed      -3.024    -859.28    -0.015     0         0        not run
run14, 4a11a89              ECO         -3.138    -874.72    -0.073     0         0        878,658
run14 final, 4a11a89        ECO         -2.301    -443.69    0.002      0         0        not run
run15, 83a2a40              placement   -0.30     0.00       none       none      none     878,658
run15, 83a2a40              clock tree  -1.923    -498.42    -0.135     none      none     878,658
run15, 83a2a40              global      -2.343    -677.77    -0.219     0         not run  878,658
run15, 83a2a40              routed      -4.518    -1671.21   -0.303     0         0        878,658
run15 final, 83a2a40        placement   -0.24     0.00       none       none      none     not run
run15 final, 83a2a40        clock tree  -1.583    -330.01    -0.047     none      none     not run
run15 final, 83a2a40        global      -1.028    -136.23    0.006      0         not run  not run
run15 final, 83a2a40        routed      -2.292    -505.98    -0.032     0         0        not run
run15, aea58eb              ECO         -3.065    -850.32    -0.009     0         0        878,658
run15 final, aea58eb        ECO         -2.176    -507.78    0.036      0         0        not run
m14, 83a2a40                ECO         -3.421    -909.23    -0.019     0         0        not run
m14 final, 83a2a40          ECO         -2.301    -443.73    0.002      0         0        not run
m14h, aea58eb               ECO         -3.421    -909.23    0.023      0         0        not run
e16b, d473107               ECO         -3.065    -837.70    -0.007     0         0        not run
run16, cc2090d              placement   -0.30     0.00       none       none      none     878,658
run16, cc2090d              clock tree  -1.769    -385.52    -0.117     none      none     878,658
run16, cc2090d              global      -3.428    -1157.47   -0.163     1         not run  878,658
run16, cc2090d              routed      -4.899    -1785.84   -0.295     0         0        878,658
run16 final, cc2090d        placement   -0.24     0.00       none       none      none     not run
run16 final, cc2090d        clock tree  -1.232    -223.65    -0.032     none      none     not run
run16 final, cc2090d        global      -1.088    -165.38    0.010      0         not run  not run
run16 final, cc2090d        routed      -3.024    -859.28    -0.015     0         0        not run
run16, 03cba4e              ECO         -3.578    -786.27    0.020      0         0        878,658
run16 final, 03cba4e        ECO         -2.315    -447.81    0.024      0         0        not run
run17, 9cb4040              placement   -0.31     not read   -0.53      none      none     925,493
run17, 9cb4040              clock tree  -1.840    -503.59    -0.053     none      none     925,493
run17, 9cb4040              global      -1.494    -354.90    -0.029     21        not run  925,493
run17 final, 9cb4040        placement   -0.11     not read   -0.43      none      none     941,692
run17 final, 9cb4040        clock tree  -0.663    -51.46     -0.062     none      none     941,692
run17 final, 9cb4040        global      -0.675    -51.35     0.004      0         not run  941,692
run18, 072423a              placement   -0.30     not read   -0.54      none      none     902,151
run18, 072423a              clock tree  -1.246    -134.32    -0.164     none      none     902,151
run18, 072423a              global      -0.706    -61.84     -0.057     5         not run  902,151
run18 final, 072423a        placement   -0.06     not read   -0.52      none      none     913,893
run18 final, 072423a        clock tree  -0.799    -112.00    -0.024     none      none     913,893
run18 final, 072423a        global      -0.761    -106.89    -0.053     1         not run  913,893
run18 final, 072423a        routed      -1.601    -559.09    -0.322     1         0        913,893
run18, 072423a              routed      -1.651    -538.83    -0.076     5         0        902,151
run18, 072423a              ECO         -2.138    -449.89    0.028      5         0        902,151
run18 final, 9b71c37        ECO         -1.715    -305.69    0.046      1         0        913,893
run19, bc3f0e5              placement   -0.06     -0.26      -0.54      none      none     not read
run19, bc3f0e5              clock tree  -0.827    -67.73     -0.076     none      none     not read
run19, bc3f0e5              global      -1.344    -157.25    -0.058     6         not run  not read
run19, bc3f0e5              routed      -2.558    -856.07    -0.138     6         0        not read
run19, bc3f0e5              ECO         -4.280    -743.63    -0.035     6         0        not read
run19 final, bc3f0e5        placement   +0.06     0.00       -0.51      none      none     not read
run19 final, bc3f0e5        clock tree  -0.686    -54.97     -0.025     none      none     not read
run19 final, bc3f0e5        global      -0.631    -63.53     -0.012     3         not run  not read
run19 final, bc3f0e5        routed      -2.882    -458.64    -0.146     3         0        not read
run19 final, bc3f0e5        ECO         -3.597    -644.97    -0.008     3         0        not read
==========================  ==========  ========  =========  =========  ========  =======  ==========

Records: :doc:`fourteenth_route`, :doc:`thirteenth_route`, :doc:`twelfth_route`, :doc:`eleventh_route`, :doc:`tenth_route`, :doc:`ninth_route`, :doc:`eighth_route`, :doc:`seventh_route`, :doc:`sixth_route`, :doc:`fifth_route`, :doc:`floorplan_columns`, :doc:`first_eco`, :doc:`fourth_route`, :doc:`third_route`, :doc:`floorplan_bands`, :doc:`first_synthesis`, :doc:`first_placement`, :doc:`placement_repair`, :doc:`scan_stitching`, :doc:`first_route`, :doc:`global_route_corridors`, :doc:`second_route`, :doc:`own_checks`.

Run3's rows are the clock-tree stage and try 3e of :doc:`third_route`: the
global route with the SRAMs routed as core cells and no repair, and the
route stage's own extraction after two detailed-route iterations, whose
DRC column counts the router's markers. The sign-off run on it counted
4,461 DRC markers and 15,673 router markers.
The starred overflows are trial global routes before the clock tree, in
tracks summed over the congested cells.

Runs 4 to 6 are ``make signoff`` from clean checkouts, and pA, pB and ctsA
trials on the way (:doc:`fourth_route`). Their clock-tree rows are the
tree stage's report (propagated clocks, placement parasitics, after its
repairs); the overflow in run4's and ctsA's tree rows is that of a global
route of the tree database without repair. The global rows are the
global-route stage's last report, after its repairs and reroutes, and
run5's routed row the route stage's own extraction after nine detailed-route
iterations. The sign-off run on run5 read setup -4.27 ns, hold -1.00 ns and
958 DRC markers, with 12,494 router markers. The area column gives the
floorplan check's figure before the placement's repair.

Run ``ci-233ec95`` is ``make ci`` on commit 233ec95 in a clean worktree,
after the request-side and network-side timing rounds: 31,085 cells and
10,031 flops at ``OPEN_BLOCKS`` 32, the nearest setting to the planned 31,000
cells. Its floorplan check failed, since the added registers filled 56.0% of
the old outline by our definition. Run ``outline-2`` is the same netlist in
the outline re-sized from that area (core 2,039.52 x 1,459.08 um, die
2,046.24 x 1,466.64 um): 48.9% by our definition, 69.0% as sign-off counts
it, with region densities of 52.2% (open), 53.2% (channels) and 28.0%
(memory port). Placement varies by a few hundred picoseconds between such
runs.

The two ``route`` runs took the committed design towards a routed database
in a clean worktree (:doc:`first_route`). Their rows give the clock-tree
stage with propagated clocks and placement parasitics, route-1 before its
setup repair, which we stopped, and route-2 after it (hold at the fast
corner 0.019 ns, setup at fast +1.488 ns). Route-2's global route still had
overflow after more than 80 extra iterations and was stopped, so neither run reached
detailed routing or DRC.

Run ``ci-96d7217`` is ``make ci`` on commit 96d7217 in a clean worktree,
after the third timing round of the RTL: every check passed in 7 min 35 s,
with 49.4% utilization by our definition, chains of 1,274 to 1,275 flops and
region densities of 52.8% (open), 54.5% (channels) and 27.7% (memory port).
Its worst paths are select fan-outs built by the setup repair from chains of
small buffers (one path of 45 in series, whose logic alone meets with about
4 ns to spare) and long wires to the injection register on the east edge.

Run ``place-tflow`` is the placement script of 56e1aa8 on the netlist of
96d7217: holding the test controls low through timing-driven placement and
setup repair, and a second repair pass after legalization, took the same
netlist from -1.12 ns to met (:doc:`placement_repair`). Run ``trtl`` is that
flow on the RTL of f9580ce, after the fourth timing round of the RTL. Run
``run1`` is b2b17b8's RTL with the tree script of fd6de4c (fanout split), at
fast +1.647 ns setup and -0.015 ns hold.

Run ``run2`` is the second pass towards a routed database (:doc:`second_route`): RTL of f9580ce,
floorplan with the corridors of 13da7a2, 8 threads. At fast after the tree
it reads +1.654 ns setup and -0.016 ns hold, with 1,720 hold cells, 352 of
them at macro inputs and all of those in the channels, and a macro lead of
0.480 ns at slow and 0.253 ns at fast. Its region densities at placement are
52.9% (open), 53.2% (channels) and 27.5% (memory port), 49.6% by our
definition and 69.4% as sign-off counts it.

The candidate rows are the two floorplans of :doc:`floorplan_columns`, each
placed by the placement stage of its commit and globally routed before the
tree without repair; their global rows are at slow on the route's
parasitics with ideal clocks. Run7 is the adopted floorplan A with the flow
of 7da02ef (setup repair on a global route's parasitics at placement and
after the tree, clock-gate clones) in a kept worktree, 4 threads: its
placement row is on the placement stage's last global route, its tree row
the tree stage's report on a global route's parasitics after its hold
repair (774 delay cells), and its global row the global-route stage's, with
9 tracks of overflow in 9 cells.

Run ``eco1`` is the ECO stage of c997a19 on a copy of run5's routed
database, with one detailed-route iteration and no antenna round
(:doc:`first_eco`). Its row is the stage's own extraction after the
reroute; hold at fast read -0.233 ns there.

Run8 is ``make signoff-revision VARIANT=base`` from a clean checkout of
df70bb3, 6 threads, moved to ea9b38e after its tree; its placement row is on
the placement stage's last global route, its global row the route without
the trunk rule, after which it was stopped (:doc:`fifth_route`). Run9 is both
revisions of ``make signoff-revision`` side by side in one clean checkout,
7 threads each, moved forward between stages as :doc:`sixth_route` lists;
its rows are read as run7's. The final revision's tree needed the
legalization fallback of 6f80705 three times, which moved a few cells up to
564 um, and its global route overflowed in the south-east corner.
Run10 is both revisions from one clean checkout of c13cc77 (the clone groups
as strips of 8 again), 7 threads each, started while run9's ECO ran; its
rows are read as run9's. Its routed rows are the route stage's extraction
after its antenna round, with the router's violations in the DRC column.
Run10d is its ECO stage as of c13cc77 and run10e the same stage again at
c9f2850, on the same routed databases (:doc:`seventh_route`); their rows
are the ECO's extraction after its reroute (run10e's final revision after
its diodes), and each went on to a whole sign-off run.
Run11 is the ECO stage of cb9eaf3 on run10's routed databases, and run11u
the same stage of 31a0271 on the final revision (:doc:`eighth_route`);
their rows are read as run10e's, the base's after its diodes, the final
revision's of cb9eaf3 after its reroute (its diode session stopped). The
final revision's ECO was then made again with the ECO files of 45efbd6;
that row is after its diodes. Trial expB is the base placed at a target
density of 0.70 from the floorplan with the keep-out's strip, 4 threads,
read as run10's rows. Run12 is both revisions from a clean checkout of
cb9eaf3 (the keep-out's strip, density 0.60), 7 threads each, its worktree
moved to 01c4533 before its ECO stage; its rows are read as run10's.
Run13 is both revisions from one clean checkout of ca06fc8 with an empty
build folder, 7 threads each, its worktree moved to f179301 before its tree
stage and to 787d131 before its ECO stage (:doc:`ninth_route`); its rows
are read as run12's, its ECO row after the diodes. Run13f is the final
revision's ECO stage of 338af50 on run13's routed database, read the same
way.
Run14 is both revisions from one clean checkout of 04741d8 with an empty
build folder, 7 threads each, its worktree moved to 4a11a89 as
:doc:`tenth_route` lists (the tree-stage and ECO changes before the stages
that read them); its rows are read as run13's, its ECO rows after the
diode session (the final revision's from its first ECO stage). Trial t14 is the ECO stage
of 04741d8 on run13's routed databases, 4 threads each; its rows are after
the second round's diodes (the base's after its second round's reroute,
its diode session stopped by hand to free the cores).
Run15 is both revisions from one clean checkout of 83a2a40 with an empty
build folder, 7 threads each, its worktree moved to aea58eb during the
route stage, before the ECO stage (:doc:`eleventh_route`); its rows are
read as run14's, its ECO rows after the diode session's last pass. Its
placement is run14's (the same inputs). Trials m14 and m14h are the diode
session's later passes on copies of run14's ECO databases (m14h on m14's
base result), 4 threads each (:doc:`eleventh_route`); their rows are
after the pass.
Run16 is both revisions from one clean checkout of cc2090d with an empty
build folder, 7 threads each, its worktree moved to d473107 and 03cba4e
during the route stage, before either ECO stage (:doc:`twelfth_route`);
its rows are read as run15's, its ECO rows after the diode session's last
pass. Its placement repeats run14's; its base tree stage ran one setup
round fewer than run14's under the load of a CI run and two trials (the
rounds are bounded by wall time). Trial e16b is pass 2 of d473107's diode
session on a copy of run15's base ECO database, 2 threads; its row is
after the pass.
Run17 is both revisions from one clean checkout of 9cb4040 (RTL frozen at
c818243, the first form of the interface mends) with an empty build folder,
7 threads each, stopped by hand in the route stage when the count bank was
mended again (:doc:`thirteenth_route`); its rows are read as run16's, and
its area column now also counts the final revision's placement.
Run18 is both revisions from one clean checkout of 072423a (RTL frozen at
db5ccea) with an empty build folder, 7 threads each; its rows are read as
run17's. Its base's detailed route and its final revision's ECO were started
again at 3d17fc7 on the kept build folder (the flow of 072423a), and the
final revision's ECO rows are its second form, two repair rounds
(9b71c37); the ECO rows give the flow's own figures after the diode passes,
which sign-off reads 0.12 ns better.
Run19 is both revisions from one clean checkout of bc3f0e5 (run18's RTL,
with a diode beside every SRAM pin) with an empty build folder, 7 threads
each (:doc:`fourteenth_route`); its rows are read as run17's, its hold
column is at fast, and its ECO rows are the last round's figures after
its reroute (the base's first, the final revision's second), since the
diode session stopped in both revisions. Its area was not read.
