Top clock tree and routing
==========================

``ice_top`` is taken through its clock tree and routing to GDS with ``make
ice_top-final``, against the routed tile's views. The stages run on 8 threads
pinned to cores 7 to 14, and from the netlist to the GDS they take about 3.5
minutes: placement about a minute, the tree and global routing half a minute
each, detailed routing 16 seconds, and the GDS merge with the tile's half a
minute.

The floorplan of the trial netlist did not route, because its SRAM banks
walled off the spine (section Routing). With 12 um channels above and below
the banks (commit ``707a50d``) the top routes with no violation, and with a
setup repair margin of 15 ps (commit ``1aed002``) it meets timing at both
corners on the flow's extraction:

============================ =========== =========== ========== ======== ========
Stage, commit ``1aed002``    Setup WNS   TNS         Hold WNS   Cells    Buffers
============================ =========== =========== ========== ======== ========
Placed                       +23.9 ps    0           -10.1 ps   47,989   15,983
Clock tree                   +22.6 ps    0           +9.9 ps    45,800   11,266
Global route                 +21.4 ps    0           +10.0 ps   50,243   15,593
Final, extracted             +3.1 ps     0           +9.9 ps    50,243   15,593
============================ =========== =========== ========== ======== ========

The top's first whole sign-off run failed drc at the via stacks of its grid
(runs/signoff_top.rst), so the grid now has M6 and M7 straps of its own, and
with the tile of commit ``3825bb7`` the top was built again (commit
``dfc5aa3``): +4.3 ps of setup and +9.5 ps of hold on the extracted final
database, 52,269 cells of which 19,154 buffers, and 103 gcell edges over the
reserved capacity after global routing, by 108 tracks, with no violation after
detailed routing.

Setup is at SS and hold at FF, with the 5% derates. The die is 652.968 x
243.0 um. Global routing ends with 556 gcell edges over the capacity that the
router keeps after its layer reserve, by 623 tracks, and none short of real
tracks, and detailed routing closes with no violation.

Setup margin
------------

With no setup margin the same floorplan ended at +6.8 ps after global routing
and -9.0 ps on the extracted wires, on a partial sum of tile 4 into
``reduction.pair_im_sum[75]``:

.. code-block:: text

     1  332.96  668.79 v tile_bay[4].tile/part_data[45] (ice_tile)
     1   51.01  719.80 v rebuffer6250/Y (BUFx2_ASAP7_75t_L)
     ...
     1   76.09 1108.88 v hold31892/Y (BUFx4_ASAP7_75t_R)
     1   31.89 1140.77 v hold33305/Y (BUFx2_ASAP7_75t_R)
                 -9.05   slack (VIOLATED)

The extracted wires of these tile-to-adder paths are 16 ps slower than the
global routes' estimate, so the top now repairs setup with a margin of 15 ps
(``SETUP_SLACK_MARGIN`` in ``flow/ice_top/config.mk``). The repair then
removed more buffers than it added at the tree, and the final slack is
+3.1 ps. Its worst setup path is a tile's ``scan_out[2]`` into a lockup latch
on the falling edge, which matters only in shift mode.

The sign-off command's slack check, on its own extraction, passed every item
on both layouts (``--only slack,electrical,clocks``, run ``top_slack1`` on the
layout without the margin).

Clock tree
----------

These figures are from the floorplan of the trial netlist, and the tree is
built the same way on the committed one. The tree starts at a ``BUFx24`` at
the spine centre, which
the clk pin on the west edge feeds over a trunk of two buffers. From there
526 buffers, 411 of them at the leaves, reach the top's 8,868 registers and
the 12 tile clock pins, whose views carry the tile's own latency
(``max_clock_tree_path``, 156 to 216 ps at SS). The 24 bank clock pins are
taken off the clock while the tree is built. After it, each bank gets a
``BUFx8`` of its own, fed from the net that feeds the nearest leaf buffer:
20 of them stand within 5 um of their bank's pin, and four, where the rows
were full, 17 to 41 um away.

The arrival at each kind of sink on the committed placement, from
``4_cts_slack.rpt`` (medians, derates included), with the tile's registers
taken as its clock pin plus the view's latency:

============================== =========== ===========
Sinks                          SS, late    FF, early
============================== =========== ===========
Top registers                  582 ps      318 ps
Slot banks                     599 ps      330 ps
Averaged banks                 598 ps      327 ps
Tile clock pins                365 ps      208 ps
Tile registers (pin and view)  529-592 ps  296-332 ps
============================== =========== ===========

On the tree's own estimate the banks and the top's registers therefore
arrive with the tiles' registers. On the global routes of the earlier
placement the top's branches came out later than the tiles' registers, by up
to 85 ps at SS and 48 ps at FF, so paths from the tiles' partial sums into
the bay adders missed hold by up to 26 ps at FF. The unpacker's registers in
the 5 um strip west of bay 0 got 103 to 116 ps clock edges at SS there,
because the rows had no room for a leaf buffer.

On the committed floorplan the extracted final database gives these arrivals
(``6_final_slack.rpt``, range and median):

============================== ======================= =======================
Sinks                          SS, late                FF, early
============================== ======================= =======================
Top registers (8,868)          527 to 557, 543 ps      283 to 307, 297 ps
Slot banks                     553 to 571, 564 ps      298 to 311, 308 ps
Averaged banks                 555 to 573, 561 ps      296 to 314, 306 ps
Tile clock pins                333 to 348, 342 ps      185 to 196, 192 ps
============================== ======================= =======================

With the tile's internal latency of 156 to 216 ps at SS added to its pin, the
tiles' registers arrive at 489 to 564 ps, with the banks and the top's
registers. Of the 24 bank clock buffers, 21 stand within 3.2 um of their
bank's pin and three 10.8 to 11.7 um away. The sign-off command's clocks check
passed every item on the layout without the margin, with 42.7 ps as the
slowest clock edge at a register and 13.6 ps of port register skew, so the
slow edges west of bay 0 are gone with the taller spine.

Earlier floorplan and placements
--------------------------------

Setup is at SS and hold at FF. Placement is timed with ideal clocks. The
taller spine rows are the scratch trial of section Taller spine, before the
setup margin.

============================ =========== =========== ========== ======== ========
Placement and stage          Setup WNS   TNS         Hold WNS   Cells    Buffers
============================ =========== =========== ========== ======== ========
Earlier, placed              +17.6 ps    0           -10.7 ps   46,934   14,115
Earlier, clock tree          +1.2 ps     0           +10.0 ps   49,887   17,068
Earlier, global route        -154.1 ps   -8,969 ps   -26.1 ps   51,103   17,406
Committed RTL, placed        +22.2 ps    0           -11.2 ps   47,989   15,983
Committed RTL, clock tree    +7.5 ps     0           +9.9 ps    49,336   17,332
Taller spine, placed         +23.9 ps    0           -10.1 ps   50,412   18,406
Taller spine, clock tree     +3.2 ps     0           +10.1 ps   52,201   20,195
Taller spine, global route   +6.8 ps     0           +10.1 ps   55,555   23,549
Taller spine, routed         -9.0 ps     -9.0 ps     +8.2 ps    55,555   23,549
============================ =========== =========== ========== ======== ========

The routed figures read the extracted parasitics once for each corner.

On the earlier placement the worst setup path at global routing ran from
``reduction.out_select[27]`` to ``normalizer.term_vi[1]``.

Routing
-------

On the earlier placement, global routing used 1,451,000 um of wire and ended
with 8,104 gcell edges over the capacity that the router keeps after its 25%
layer reserve, by 15,080 tracks, with no edge short of real tracks. Detailed
routing then stopped at 453 violations, and a second call from its wires
ended at the same count. The router names the wires over the averaged bank of
bay 3 as the cause.

On the committed placement, global routing ends with 1,080 gcell edges short
of real tracks, up to 148% near (438.9, 82.1) um. The router finds 2,681 nets
that must cross the edges of the column from x = 379.6 to 441.8 um, where it
counts 2,149 tracks. With the router's cures against crosstalk left on, the
earlier placement already failed the same way, with 3,929 nets across
x = 330.6 to 439.5 um against 1,953 tracks.

The cause is the floorplan. The spine is 89.6 um tall, and each bank is 84 um
tall (a slot bank) or stacked with its neighbour to 84.5 um (the two averaged
banks), so every bank or stack walls off the spine from y = 70 to 155 um but
for 2.5 um above and below it, inside the rows' halo. The banks block M1 to
M4 and the tiles M1 to M6, so wires that run east and west across a wall have
only M6 over the banks, about 1,300 tracks. Column 3, where the averaged
banks of bays 3 and 9 stand at x = 412 to 428 um, carries the traffic between
the spine centre and the east bays, which is more than that. The spine needs
room for horizontal channels past its banks (a taller spine, or banks turned
or moved so that the buses go round) before the top can route.

Taller spine
~~~~~~~~~~~~

To check the cause, the top was floorplanned, placed and routed again from
the committed netlist in a scratch copy of the floorplan scripts, with 12 um
instead of 2.7 um between the banks and the tiles (``bank_room``, set in the
top's plan script). The spine grew from 89.6 to 108 um and the die from 224.6 to
243 um. Every other setting, and all of the flow above, was the same.

Global routing then ended with 532 gcell edges over the reserved capacity by
592 tracks, none short of real tracks, and the tightest area at 108%.
Detailed routing closed with no violation in 35 seconds, and the final
database, extraction and a GDS merged with the tile's (148 MB) followed. The
one endpoint that misses setup, by 9 ps, is a partial sum of tile 4 into
``reduction.pair_im_sum[75]``. On the extracted wires the clock reaches the
top's registers at 519 to 550 ps (SS, late), the banks at 548 to 564 ps and
the tiles' registers at 484 to 566 ps, and hold is met at every register.
The flow's own drop analysis reads 12% there, which sign-off has not judged.

Placement of the first RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~

A placement of the first RTL went through with the cures on. Detailed
routing closed with no violation in 2 minutes, the final report extracted it
with the extraction rules' resistance on M8 and M9, and the GDS was merged
with the tile's (159 MB). The cures had added 23,000 buffers at global
routing, and its setup read -504 ps there against -102 ps without them on the
same placement, which is why they are now off.

Not checked
-----------

* The whole sign-off of the top is recorded in its own run record.
* The flow's own drop analysis read 12% on the scratch trial. It feeds the grid
  at other points than the M9 straps, so the drop is judged by the sign-off
  command's ir check and the shared IR-drop check instead.
