Register-file read nets of the tile
===================================

The tile reads its sample file (64 entries of 18 bits, two read ports and the
stored-vector word read at MACS = 1) and its accumulator file (44 entries of
48 bits, one read port) through one-hot selects into AND-OR trees, which end
on the multiplier's operand registers, the accumulator operand and the
averaged bank's write data. ``scripts/read_nets.py`` measures every net from
the file flops and select registers up to those 200 registers as a
half-perimeter and holds each to 40 um. The first placement had 227 nets over
that, the longest 94 um, with nothing holding the files together.

The figures below come from the MACS = 1 tile netlist of the revised RTL
(25,038 cells), placed by ``make ice_tile-place`` or by the same flow in a
scratch folder, at 70 to 72.5% utilization.

Attempts
--------

================================================= ========== ========= ======== ======
Attempt                                           Nets > 40  Longest   WNS      Util.
================================================= ========== ========= ======== ======
No region (first placement, MACS = 2)             227        94 um     +19.8 ps 70.4%
1. A region for each file, its logic and its      111        67.9 um   +20.5 ps 70.7%
   operand registers, at 80%
2. Both regions side by side at 90%, operand      64         60.8 um   +32.6 ps 70.5%
   registers and shared logic in a strip between
3. As 2, then every wire cut to 20 um by repair   0          38.1 um   -582 ps  74.2%
4. As 2, then each long read net split by place   0          37.8 um   +1.8 ps  72.5%
================================================= ========== ========= ======== ======

The regions are inclusive in name, but the placer keeps other cells out of
them, so they are sized for their own cells. Overlapping regions stopped
detailed placement (DPL-0036, 1,025 sites short), so the strip lies between
the two regions rather than over their border.

Attempts 1 and 2 missed for one reason. The placer arranges each file by bit:
the 44 flops of one bit of the accumulator file lie within 6.5 x 7.2 um, but
the 48 flops of one entry spread over 25 x 29 um. Each select register drives
one gate in every bit column, so its net spans the whole region. Of the 64
long nets of attempt 2, 59 were select nets and their buffers; the other five
ran from a tree's root to an operand register across the region.

Attempt 3 ran ``repair_design -max_wire_length 20`` after setup repair. It cut
every long net in the tile, inserted 3,521 buffers and left the tile 582 ps
short, so it was dropped.

Fix
---

Attempt 4 is the flow now. After setup repair, ``flow/ice_tile/read_buffers.tcl``
walks the read nets as the check does and splits each one longer than 34 um:
it halves the loads along the longer side of their box and drives each half
from a buffer at its centre, or puts a buffer half way to loads that stand
close together, until every piece is within the length. The split nets are
held while setup repair runs again, and the split runs once more after
legalization, which moves cells by a few um:

.. code-block:: text

   read nets: 108 of 6419 over 34 um split with 255 buffers
   read nets: 5 of 6674 over 34 um split with 7 buffers
   read_nets: ok: longest read net 37.81 um, 0 over 40.0 um

The regions stay, since without them the trees spread over the tile and the
split would need many more buffers. With the tile's own port budgets the same
flow gave +26.8 ps and a longest net of 37.5 um; the +1.8 ps of the table
comes from the tighter port paths that the flow now asks of the tile for the
top's sake (see the record of the top's placement).

Routed tile
-----------

Run on the routed tile, the check failed where it passed at placement:

.. code-block:: text

   read_nets: FAIL: longest read net 56.86 um, 56 over 40.0 um

Every one of the long nets grew in the clock tree stage, and none in global
or detailed routing. The timing repair after the tree removes buffers where it
can, and it took out split buffers, so that one buffer drove up to 50 read
gates across 57 um (``net1024``). Three changes, in the order tried, brought
the routed tile within the limit:

================================================== ======================= =============
Change                                             Longest routed read net Over 40 um
================================================== ======================= =============
None (layout of commit ``6421a0a``)                56.86 um                56
Repairs after placement keep every buffer          51.91 um                8
(``SKIP_BUFFER_REMOVAL``, tile only)
The tree stage splits the read nets once more      43.18 um                1
behind its repair
The split looks one cell deeper, as the check      36.96 um                0
does, and runs again behind legalizing
================================================== ======================= =============

The tree stage now runs ``flow/ice_tile/tree_repair.tcl``, which repairs as
the top does, then splits again:

.. code-block:: text

   read nets: 28 of 7669 over 34 um split with 39 buffers
   read nets: 12 of 7708 over 34 um split with 12 buffers
   read nets: 7 of 7720 over 34 um split with 7 buffers

The last net over the limit before the fourth change was a new split buffer
that legalizing had moved 15 um. The routed tile then ends at +17.6 ps of
setup and +7.2 ps of hold at the flow's extraction, against +24.3 ps and
+5.0 ps before. CI runs the check on the routed tile.

Routed distance
---------------

The half perimeter bounds the distance between two pins of a net, not the
wire that joins them. ``scripts/register_files.py`` now walks the routed
wires of the tile's DEF from each read net's driver to each of its loads
(``make read-nets-routed``). On the frozen tile, every sample-file read net
is within 38.92 um, but five accumulator-file read nets are longer than
40 um from driver to farthest load, while their half perimeters are 26 to
34 um:

.. code-block:: text

   register_files: u_acc_rf: 4642 read nets, most wire net1076 61.10 um, farthest load read_split3594 45.54 um
   register_files: u_acc_rf: 5 read nets over 40 um driver to load, 0 loads reached through an abutting pin
   register_files: FAIL: 5 read nets longer than 40 um from driver to farthest load, the longest 45.54 um

The longest, ``read_split3594``, has its farthest load 15.86 um from its
driver in x and y, and 47.29 um of wire in all. The router joins its loads
in one long chain that leaves the driver and comes back, so the path to the
last load is almost the whole net. The check is listed in
``signoff/pending`` as ``read_nets_routed``.

Two changes of the split length were tried in a scratch copy of the flow,
on the same netlist and outline:

========================= ======================================= ====================================
Split length              Result                                  Read nets, routed
========================= ======================================= ====================================
34 um (the flow)          routed, +17.6 ps                        5 over 40 um, longest 45.54 um
20 um                     1,287 and 147 buffers at placement;     not routed
                          the tree stage's legalizing fails,
                          287 sites short (DPL-0036)
25 um                     781 buffers at placement, routed,       3 over 40 um, longest 49.97 um;
                          +21.0 ps, hold +4.1 ps                  half perimeter 47.91 um, over too
========================= ======================================= ====================================

A shorter split needs more buffers than the file regions hold at the frozen
outline, and the moderate one moved the long nets rather than removing them.
The cause is the router's chains through the crowded file regions, which a
split by half perimeter does not see. A split that reads the global routes,
or room for more buffers in the regions, is the next step; either changes the
frozen tile and its sign-off.

Repair on the routed database
-----------------------------

The third attempt measures the routed wires themselves and mends the nets that
they leave too long. The tile's detail stage (``flow/route.mk``) now writes the
routed DEF after detailed routing, and ``scripts/register_files.py --loads``
lists every load of each read net over 40 um with its routed distance from the
driver. ``flow/ice_tile/read_eco.tcl`` then gives each such net's loads beyond
half its farthest load's distance to a new ``BUFx4f`` buffer, aimed half way
between the driver and the centre of those loads, and routes the changed nets
again with the flow's own detailed-routing arguments. The stage repeats while a
net is over, up to three rounds, and a net still over is left to ``make
read-nets-routed``, which then fails.

It was first tried in a scratch folder on the routed database of commit
``39318e3`` (the build of its ``make signoff``), with the flow's own stages and
reports after it. The placement of the buffers took three tries:

============================================ ===========================================
Buffer placement                             Result
============================================ ===========================================
Every other cell locked, the legalizer       DPL-0036: the five buffers find no place.
places the buffers                           The accumulator file's region is full to the
                                             last site, and cells of no region are kept
                                             out of it
The regions taken off, logic cells within    Placed and routed, 0 nets over 40 um, but
3 um free to give way                        the legalizer moved 25 cells, one
                                             (``remap3332``) by 7 um, and setup fell to
                                             -13.6 ps at the flow's extraction
The regions taken off, every other cell      Placed and routed, 0 nets over 40 um, the
locked, each buffer on the free sites        longest 39.99 um; setup +17.6 ps and hold
nearest its aim within 12 um                 +7.2 ps, as before the repair
============================================ ===========================================

The regions held each file's logic together in placement and constrain
nothing once the tile is routed, so the stage takes them off before it places
its buffers. The nearest free sites lay 8 to 10 um from the aims in the
crowded file regions. In the kept version the five nets went from 40.01 to
45.54 um to within 40 um:

.. code-block:: text

   read-net repair: read_split3594, 7 of 12 loads beyond 22.768 um (farthest 45.536 um) to read_eco11017 at (75.924, 51.03)
   read-net repair: read_split3476, 6 of 12 loads beyond 21.233 um (farthest 42.466 um) to read_eco11018 at (76.896, 51.03)
   read-net repair: read_split3458, 6 of 12 loads beyond 20.855 um (farthest 41.71 um) to read_eco11019 at (75.87, 51.3)
   read-net repair: read_split3538, 9 of 12 loads beyond 20.357 um (farthest 40.714 um) to read_eco11020 at (72.576, 51.03)
   read-net repair: read_split3456, 7 of 12 loads beyond 20.004 um (farthest 40.008 um) to read_eco11021 at (74.25, 16.2)
   register_files: u_acc_rf: 4647 read nets, most wire net1076 61.10 um, farthest load net1076 39.99 um from rebuffer1076/Y to _30575_/A1
   register_files: ok: every read net within 40 um from driver to farthest load

The stage is part of the flow from commit ``188adac``, and the tile of every
run from then on carries it; ``signoff/pending`` no longer lists
``read_nets_routed``. The routed tile's whole sign-off with the stage is
recorded in ``runs/make_signoff.rst``.

Full-rate derivative
--------------------

At MACS = 2 the sample file has four read ports and the accumulator file two,
so the read logic in the sample region grows from 1,645 to 2,764 cells and the
operand strip from 200 to 336 registers. The first derivative tile kept
release 1.0's region density of 0.90 and routed with 496 overflowed edges,
9.3% of the die over capacity at global routing, the tightest spot at the
sample region's corner by the operand strip. The router detoured round it: the
read nets over 40 um ran 2.4 times their driver-to-load Manhattan distance
(median), none of which was over 40 um. The read-net repair found 194 nets
over 40 um and stopped in its first round with no free sites within 12 um.

Two region densities were compared at global routing and after detailed
routing, both from the same netlist (commit ``2dd3e5b``, four threads in the
routing stages):

====================== =============== ================ ======================= =============
Sample, accumulator    Overflow (GRT)  Setup (GRT)      Read nets over 40 um,   After repair
region density                                          first round
====================== =============== ================ ======================= =============
0.90, 0.90             496 edges       -6.7 ps          194                     stopped
0.70, 0.90             18 edges        -1.0 ps          27                      0
0.75, 0.80             11 edges        +10.6 ps         12                      0
====================== =============== ================ ======================= =============

The derivative's configuration takes 0.75 and 0.80 (``READ_REGION_DENSITY``
in ``flow/ice_tile_macs2/config.mk``; the region script now takes one density
for each file). Release 1.0 keeps its single 0.90. Its build at the same
thread counts gave the same final DEF as before (the README's hashes).

The derivative tile's own build (commit ``eebb3df``, eight threads) repaired
12 nets in the first round and none in the second:

.. code-block:: text

   register_files: u_sample_rf: 3 read nets over 40 um driver to load, 0 loads reached through an abutting pin
   register_files: u_acc_rf: 9 read nets over 40 um driver to load, 0 loads reached through an abutting pin
   ice_tile_macs2: read-net repair: round 1, 12 read nets over 40 um
   register_files: u_sample_rf: 0 read nets over 40 um driver to load, 0 loads reached through an abutting pin
   register_files: u_acc_rf: 0 read nets over 40 um driver to load, 0 loads reached through an abutting pin
   ice_tile_macs2: read-net repair: round 2, every read net within 40 um

The routed tile closed at +18.9 ps of setup and +7.4 ps of hold at the flow's
extraction.

Routed wire
-----------

The specification's 40 um is now held against each read net's routed wire,
summed over every segment, which is the length of a net in the usual sense
and in the router's own reports. ``scripts/read_nets.py`` and ``make
read-nets-routed`` (``scripts/register_files.py --check``) both measure it on
the routed DEF, and ``make read-nets-bad`` shows ``read_nets.py`` failing on a
copy of the DEF whose longest read net gets 41 um more wire. The earlier
measures, the half perimeter and the routed distance from the driver to the
farthest load, both lie well under the wire of a net with many loads. On the
layouts built from commit ``97cccae`` the new check failed at both tiles:

.. code-block:: text

   register_files: FAIL: 90 read nets with more than 40 um of routed wire, the longest net1591 83.48 um
   register_files: FAIL: 127 read nets with more than 40 um of routed wire, the longest net2237 69.78 um

On the derivative's layout the routed wire of a read net follows the
rectilinear spanning tree of its pins within a few percent (median ratio 1.01,
90th percentile 1.10, for nets of a tree over 10 um), where the half
perimeter understates nets of many loads. The placement's split now buffers a
net whose spanning tree exceeds 30 um (``READ_NET_SPLIT``), and the routed
repair buffers the loads of any net over 40 um of wire, as it did by the
distance before. The attempts (flow's extraction, release 1.0 and the
derivative):

===================================== ============ ============ ================== =====================
Split                                 Tile         Setup at     Read nets over     Most wire after the
                                                   SS           40 um, routed      routed repair
                                                                repair's 1st round
===================================== ============ ============ ================== =====================
Tree over 30 um, halved (regions at   release 1.0  +18.2 ps     0                  33.48 um
0.86)
Same                                  derivative   -7.7 ps      15                 under 40 um
Same, 15 ps setup margin              derivative   -19.1 ps at  not routed
                                                   global route
Tree over 30 um, parted into groups   release 1.0  +14.2 ps     0                  34.02 um
that each fit
Same, 15 ps setup margin              derivative   +13.4 ps     19                 39.95 um
===================================== ============ ============ ================== =====================

Halving a net's loads again and again built chains of up to nine buffers on
the accumulator file's select nets, and the later splits behind the repairs
added more, so the derivative's reads missed setup. Parting the loads into
groups that each fit, with one buffer a group on the driver's net, keeps the
trees shallower. Release 1.0's regions are packed at 0.86 in place of
0.90, since at 0.90 the tree stage's legalizing fell 418 sites short with the
new buffers. The tiles of those layouts (commit ``ae38bc1``) hold 32,355
cells (release 1.0) and 41,177 (the derivative).

Placed utilization
------------------

The groups above held every read net to 40 um, but took the placed tiles out
of the specification's 72% +- 2: 74.11% at release 1.0 and 74.59% in the
derivative, in outlines that the die-area goals fix (6,780 and 8,582 um2).
The split's buffers were the cause. Release 1.0's placement carried 974 of
them, all BUFx4f, and the derivative's 2,799. Tracing each buffer back to the
register that drives its tree showed where they went: on the accumulator
file's select nets of release 1.0, each of 49 loads, the global placer's
repair had already put two buffers, which cut the net into arbitrary parts,
and the split then gave those parts 16 to 20 buffers a net. Of the
derivative's split buffers, 2,273 stood behind such repair buffers.

The split now takes placement's repair buffers off the read nets first
(``remove_read_repair_buffers`` in ``flow/ice_tile/read_buffers.tcl``; 236 at
release 1.0, 500 in the derivative), grows each long net's spanning tree from
its driver, and cuts it from the leaves up into parts that fill at most 80% of
the 30 um split length (``READ_NET_FILL``), the part that saves the most wire
first. Each part gets one buffer on the edge into it. A first version that put
the buffer on the part's first load left nets whose single edge was longer
than the fill, and split them again and again into chains of up to 22 buffers
(-140.3 ps placed at MACS = 2), so the buffer now stands on the edge as near
the parent as lets the part fit. The routed repair is unchanged and keeps
BUFx4f, since no timing repair follows it. Behind the clock tree the split
leaves the repair's buffers in place.

Placement of both tiles from the same netlists (placed figures, ideal
clocks, slow corner; the first two rows are the layouts of commit
``ae38bc1``, the BUFx4f row was placed in a scratch copy of commit
``da53bbb`` with the new split):

===================================== ============ ============== ========== ========= =========
Split                                 Tile         Split buffers  Placed     Placed    Most wire,
                                                                  WNS        util.     routed
===================================== ============ ============== ========== ========= =========
Groups that each fit, BUFx4f          release 1.0  974            -73.2 ps   74.11%    34.02 um
Same                                  derivative   2,799          not kept   74.59%    39.95 um
Tree cut at 80% of 30 um, BUFx4f      release 1.0  540            -17.2 ps   73.03%    not routed
Same                                  derivative   1,308          -6.8 ps    73.78%    not routed
Tree cut at 80% of 30 um, BUFx2       release 1.0  540            +5.5 ps    72.46%    33.81 um
Same                                  derivative   1,306          -13.6 ps   73.06%    39.43 um
===================================== ============ ============== ========== ========= =========

The BUFx2 of the last rows is what the repair after the clock tree chose for
910 of the 1,000 split buffers of release 1.0's routed tile before. Both tiles
are back in the band with the split's own figures. The routed layouts of
commit ``bb4f495`` closed at +16.2 ps (release 1.0) and +24.9 ps (the
derivative) of setup on the flow's extraction. Release 1.0's tile needed no
routed repair, and the derivative's repaired 12 nets in its first round and
none in its second:

.. code-block:: text

   register_files: u_acc_rf: 4720 read nets, most wire read_split7630 33.81 um, farthest load read_split7630 33.81 um from read_split7941/Y to _34221_/A
   ice_tile: read-net repair: round 1, every read net within 40 um
   ice_tile_macs2: read-net repair: round 1, 12 read nets over 40 um
   register_files: u_acc_rf: 4979 read nets, most wire read_split11682 39.43 um, farthest load read_split11682 39.43 um from read_split12484/Y to remap8151/A
   ice_tile_macs2: read-net repair: round 2, every read net within 40 um

The floorplan check of the placed tiles:

.. code-block:: text

   check_floorplan: die area: ok: 6779.7 um2 against at most 6780 um2
   check_floorplan: utilization: ok: 72.46% (4782.1 um2 of cells, taps and macros in 6599.5 um2 of core) against 72.0% +- 2.0
   check_floorplan: die area: ok: 8544.5 um2 against at most 8582 um2
   check_floorplan: utilization: ok: 73.06% (6094.4 um2 of cells, taps and macros in 8341.9 um2 of core) against 72.0% +- 2.0

