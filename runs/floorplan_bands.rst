Floorplan trial: logic bands between macro rows
===============================================

The global route of the committed floorplan leaves its overflow where wires
cross macro rows north to south (:doc:`global_route_corridors`). We tried a
different arrangement of the same outline to see whether the crossings are
the floorplan's or the placer's. It was not adopted. The scripts of the
trial are in ``floorplan_bands.patch`` beside this record (against commit
fc5cc5e); all runs are on the RTL of f9580ce, at 8 threads, and every route
is a global route before the clock tree, as in gr4.

Arrangement
-----------

Macros stand in full-width rows, each turning its pins toward a band of open
logic, with two rows back to back where a band lies on each side:

==============================  ==============================  ==============
row, from the south edge        macros                          pins face
==============================  ==============================  ==============
south edge                      send staging                    staging band
back to back, lower             receive staging                 staging band
back to back, upper             coalescer, completion count     middle band
back to back, lower             reorder buffer, issue count     middle band
back to back, upper             node map                        north band
north edge                      descriptors                     north band
==============================  ==============================  ==============

A 100 um corridor on the west side and the row ends on the east side join
the bands. The memory port took the corner east of the staging rows, under
the stride reserve.

Runs
----

=====  ======================================  ==========  ===========  ==========
run    placement                               WNS (ns)    crossings    overflow
=====  ======================================  ==========  ===========  ==========
gr4    committed floorplan (place-fp2)         not read    not counted  9,567
grC    committed floorplan (run2's placement)  0.000       957          13,048
grA    bands, placer free                      0.00        1,621        16,151
grD    bands, each unit held to its band       +0.01       1,964        28,456
=====  ======================================  ==========  ===========  ==========

Overflow is in tracks summed over the congested cells of the router's report,
as the flow counts it. Crossings are the edges of each net's minimum
spanning tree (pins at cell centres) that run straight across a macro from
below it to above it, with both ends inside the macro's width: a rough count
of the wires that must find a gap in a row. grC is run2's placed database
with Metal2 to Metal4 obstructions added over every macro.

What the runs show
------------------

- The obstructions changed the router's Metal4 capacity by 7 tracks out of
  372,000, and its overflow not at all (grA against the same route with them),
  so the router already gives a macro no vertical room. The overflow inside
  macros is wires that it sent across anyway.
- In grA the placer split the remote load path over both sides of the node
  map's row, so its crossings rose to 1,621: 461 of them are that unit's own
  nets.
- grD held each unit to the band its macros face (regions for global
  placement only). The crossings became nets between units, above all the
  descriptor wrappers in the north band against the block engine in the
  staging band (518) and the node-map wrappers against the request mapper
  (429), and the overflow rose to 28,456 tracks.
- Outside the macros the overflow stayed small in every run (grA: 1,548
  tracks), so the corridors were not full. The router leaves a crossing net
  inside the macro rather than detour it by up to half a row.

So with the router's old view of the macros, the count of nets that must
cross a row, not the room beside the rows, set the overflow, and the
committed floorplan had the fewest of the arrangements tried. That view was
later found to leave out Metal5 over the macros (see "The router's view of
the macros" in :doc:`global_route_corridors`). Routed again with the
corrected view, grD's placement left 10,947 tracks, a placement from the
tool's own macro placer (halo 25 um, keep-out and pin sides given) 10,664,
and run2's placement on the committed floorplan 1,044 (grM), so the
committed floorplan stays.

Placement regions in this version
---------------------------------

Four behaviours of the placer with regions, each seen once in these runs:

- It ignores macros inside a region's bounding box and put cells on top of
  the staging and descriptor macros, so a region must be one rectangle free
  of macros.
- It counts every placement blockage (keep-out, stride reserve) as taken
  space inside each region, which stopped it on the thin bands with
  GPL-0301.
- A region without cells made it diverge at once (GPL-0304).
- Timing-driven placement with regions stopped in its trial repair with
  RSZ-2008 (``wire step options empty``) on a memory-port driver, so grD was
  placed without timing weights.

Not tried
---------

Rows broken into single macros with corridors on both sides, macros along
the die edges, and detailed routing on guides from the router's CUGR mode
(which routes Metal5 over the macros) were not run.
