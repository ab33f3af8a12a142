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

Not checked
-----------

The check measures each net as the half perimeter of its pins, not as the
routed wire, which can be longer where the router detours.
