Eindhoven-ICE plan
==================

Eindhoven-ICE is the spatial interference covariance engine of a 32-receiver
massive-MIMO radio unit. For every 0.5 ms slot it forms the 32 x 32 Hermitian
covariance of the uplink in eight subbands, averages each over slots, and finds
its dominant eigenpair by power iteration. Twelve hardened tiles of complex
multiply-accumulators sit in two rows around a spine of 24 SRAMs and the top's
own logic. The block is built on ASAP7 and runs at 1,474.56 MHz.

This page is the specification of the implementation: the rates and sizes that
follow from the requirements, the units, the schedules, the floorplan and the
clocking. What is seen at the ports is in ``interface.rst``, and the tile's own
interface in ``tile.rst``.

Rates and sizes
---------------

=============================== ============== ===========================================================
Figure                          Value          Derivation
=============================== ============== ===========================================================
Clock                           1,474.56 MHz   12 x 122.88 MHz, period 0.678168 ns
Slot                            737,280 cycles 0.5 ms at 30 kHz subcarrier spacing
Elements per slot               22,932         273 PRBs x 6 elements (every other subcarrier) x 14 symbols
Element time                    22 cycles      528 entries / (12 tiles x MACS), MACS = 2
Busy share of a slot            68%            22,932 x 22 = 504,504 of 737,280 cycles
Stream rate in steady state     1 PRB / 132    6 elements of 22 cycles, 25 beats a PRB
Report deadline                 7,372 cycles   5 us after the slot's last data beat
=============================== ============== ===========================================================

MACS, the number of multiply-accumulators in a tile, is a parameter of
``ice_tile`` and ``ice_top`` with its default set in the RTL. At MACS = 1 the
element time is 44 cycles, and the block cannot carry the full carrier.

Number widths
-------------

=============================== ========= ==============================================================
Quantity                        Width     Bound
=============================== ========= ==============================================================
Sample product, per part        19 bits   ``|I I + Q Q| <= 2 x 256^2 = 2^17``
Per-PRB sum, per part           24 bits   6 products, ``<= 786,432 < 2^20``
Slot sum, per part              32 bits   saturating, see the alignment below
Averaged entry, per part        16 bits   with a 5-bit exponent E per subband, E <= 17
Power-mode product, per part    26 bits   ``2 x 2^15 x 2^8 = 2^24``
Row sum, per part               32 bits   32 products, ``<= 2^29``
Rayleigh numerator              45 bits   ``32 x 2 x 2^8 x 2^29 = 2^43``
Rayleigh denominator            23 bits   ``32 x 2 x 2^16 = 2^22``
=============================== ========= ==============================================================

The alignment F is the smallest that keeps a slot sum from saturating with
exponents up to 7 (a 16-bit source in 9-bit mantissas). A subband can hold all
273 PRBs of 14 symbols, 3,822 per-PRB sums of at most 786,432 x 2^14 at slot
scale. Their total stays below 2^31 when ``2^F > 3,822 x 786,432 x 2^14 / 2^31
= 22,934``, so F = 15.

The averaged exponent follows from the 32-bit slot sums. A peak of at most
2^31 needs ``E = bitlen(P) - 15 <= 17``, which fits the 5-bit field.

Memories
--------

Each tile has two SRAMs in its bay at the top. The slot bank (fakeram_256x128)
holds the current slot's sums, 22 words a subband (176 of 256 words). The
averaged bank (fakeram_256x64) holds the averaged matrices in words 0 to 175
and the stored start vectors, 9 words a subband, in words 176 to 247. The word
layouts are in ``tile.rst``.

Tile
----

The tile contains the sample file (64 x 18 flip-flops in two banks, four read
ports), the accumulator file (44 x 48 flip-flops, two read and two write
ports), MACS complex multipliers, the fold unit, the generated schedule table
and the control. Every tile port is registered inside the tile. The commands
and their timing are in ``tile.rst``.

Sample mode
~~~~~~~~~~~

An element sits in one bank of the sample file while the next is written into
the other. In each cycle every multiplier reads ``x_i`` and ``x_j`` through two
read ports, forms ``x_i conj(x_j)`` in three pipeline stages, and adds it to its
entry's per-PRB sum in the accumulator file. The read selects are registered
one-hot, so the file read and the operand register share one cycle.

The fold unit aligns each finished per-PRB sum and adds it into its slot word
by read-modify-write on the single-port slot bank, one word every two cycles.
At MACS = 2 it takes the even words from the write-back of a PRB's last element
and the odd words from the accumulator read in the next PRB's first element. A
drain after the slot's last PRB folds the remaining odd words.

Power mode
~~~~~~~~~~

The accumulator file holds the subband's 44 averaged entries and the sample
file the vector ``v``. An entry ``(i, j)`` gives ``R_ij v_j`` to row ``i`` and
``conj(R_ij) v_i`` to row ``j``. The rows form eight groups of four, and the
schedule gives every group a window of 11 cycles, the same in every tile. The
528 entries give 1,024 products, and the generated entry table spreads them so
that every tile has exactly 44 entries and at most 11 products in any group,
so a tile without diagonal entries has exactly 11 in each. At MACS = 2 lane 0
takes groups 0 to 3 and lane 1 groups 4 to 7, so an iteration takes 44 product
cycles (88 at MACS = 1). Each lane keeps four row sums and sends them, one a
cycle, at the end of the group's window, so the top can add the twelve tiles'
values for a row as they come.

Top
---

================ =============== ============================================================
Unit             Module          Function
================ =============== ============================================================
Unpacker         ice_unpack      Stream handshake, PRB framing, malformed input, error count
Configuration    ice_config      Pending and active configuration
Broadcast        ice_broadcast   Trunk to the spine centre, one register stage per bay
Sequencer        ice_sequencer   Element commands and the post-slot sequence
Reduction        ice_reduce      Bay adders, two-stage 6-input adder, maximum mode
Normalizer       ice_normalize   Peak, shift, new vector, Rayleigh sums, 10-bit eigenvector
Divider          ice_divide      Eigenvalue and noise floor, one quotient bit a cycle
Report packer    ice_report      One report buffer, 14 beats
SRAM wrappers    ice_slot_sram,  fakeram_256x128 and fakeram_256x64 in each bay
                 ice_avg_sram
================ =============== ============================================================

Power-iteration turnaround
--------------------------

============================================== ======
Step                                           Cycles
============================================== ======
Tile output register to bay adder              1
Bay sums to the centre, two-stage adder        2
Peak of the 32 sums and shift choice           1
Four broadcast beats of 8 entries              4
Centre to bay register to tile input register  2
Sample file write                              1
Total, last partial to last write              11
============================================== ======

The RTL asserts that the turnaround stays within 12 cycles.

Post-slot sequence
------------------

After the slot's last data beat the sequencer holds ``smp_ready`` low, lets
the elements in flight finish and drains the fold. The tiles then send their
peaks, from which the top sets each subband's new exponent. The subbands run in
turn. Each subband's update runs before its load, and the updates of subbands
1 to 7 overlap the iterations of the subband before, because the averaged bank
is free while the multipliers iterate. A subband's load therefore never starts
before its own update has finished.

The cycle tables for MACS = 2 and MACS = 1 are printed by ``model/cycles.py``
and measured by the testbench (``report_latency_cycles``) and by the MACS = 1
simulation.

Floorplan
---------

The outlines are set from the first synthesis (``runs/``). The tile is about a
3:2 rectangle at 72% utilization, with an even number of 0.27 um rows so that
the mirrored copy keeps the rail order. Every tile pin is on its spine-facing
long edge, grouped by interface: slot and averaged bank pins over the end that
faces their SRAMs, broadcast and reduction pins in the middle. The tile routes
on M1 to M6 and has its power pins on M6.

The top has two rows of six tiles, the north row in R0 and the south row
mirrored (MX), with their pins facing the spine. The spine is six bays, one per
tile column, each holding its column's four SRAMs with their pin edges toward a
logic channel. Channels between tiles are at most 8 um. Stream, clock, reset
and scan pins are on the west edge and report pins on the east edge. Signals
route on M1 to M7, and M8 and M9 carry power over an M5 macro grid for the
SRAMs.

Clock
-----

There is one clock domain. Each tile has its own tree. The top has one tree
rooted at the spine centre, fed from the clk pin on the west edge, and balances
the tiles' clock pins, the SRAMs' clock pins and its own flip-flops to the
tiles' internal register arrival, so that tile-to-SRAM paths see no systematic
skew. Port registers at the west and east ends arrive within 5% of the period
of the mean.

Scan
----

Both levels are full scan. After the floorplan every flip-flop is replaced by
the kit's scan flip-flop, and the chains are stitched by location after global
placement: four in each tile, and sixteen at the top, each through three tile
chains and part of the top's flip-flops. Clock gates take ``scan_en`` on their
test enable. In shift mode ``scan_en`` is 1 by case analysis and the clock runs
at 5 ns.

Power
-----

The supply is 0.63 V at the slow corner. Static IR drop is at most 3% per rail,
shared as 1% in the tile and 2% at the top, with 2 mW counted for each SRAM.
