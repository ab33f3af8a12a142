Eindhoven-ICE plan
==================

Eindhoven-ICE is the spatial interference covariance engine of a 32-receiver
massive-MIMO radio unit. For every 0.5 ms slot it forms the 32 x 32 Hermitian
covariance of the uplink in eight subbands, averages each over slots, and finds
its dominant eigenpair by power iteration. Twelve hardened tiles of complex
multiply-accumulators sit in two rows around a spine of 24 SRAMs and the top's
own logic. The block is built on ASAP7 and runs at 1,474.56 MHz.

What you see at the ports is specified in the Eindhoven-ICE interface, and the
tile's ports and timing in the Tile interface.

Rates and sizes
---------------

=============================== ============== ===========================================================
Figure                          Value          Derivation
=============================== ============== ===========================================================
Clock                           1,474.56 MHz   12 x 122.88 MHz, period 0.678168 ns
Slot                            737,280 cycles 0.5 ms at 30 kHz subcarrier spacing
Elements per slot               22,932         273 PRBs x 6 elements (every other subcarrier) x 14 symbols
Element time                    44 cycles      528 entries / (12 tiles x MACS), MACS = 1
Busy share of a full slot       137%           22,932 x 44 = 1,009,008 of 737,280 cycles
Elements a slot can take        16,588         (737,280 - 7,372 post-slot) / 44, 72% of a full slot
Stream rate in steady state     1 PRB / 264    6 elements of 44 cycles, 25 beats a PRB
Report deadline                 7,372 cycles   5 us after the slot's last data beat
=============================== ============== ===========================================================

MACS, the number of multiply-accumulators in a tile, is the constant ``MACS``
of the RTL package. The macro ``ICE_MACS`` sets it, and it is 1 when the macro
is not defined. MACS was set to 1 by the sizing rule of the first synthesis,
which takes the value that comes nearest the planned cell counts (First
synthesis at MACS = 2, section Choice of MACS).

MACS = 1 cannot carry all 22,932 elements of a full slot. The post-slot
sequence holds the stream for up to 7,372 cycles a slot, so at 44 cycles an
element a continuous stream carries (737,280 - 7,372) / 44 = 16,588 of them,
197 of the 273 PRBs of each symbol. ``smp_ready`` holds the stream to that
rate. Every third subcarrier (15,288 elements) fits.
At MACS = 2 the element time is 22 cycles, a full slot keeps the
multipliers busy for 504,504 cycles (68%), and the stream takes a PRB every
132 cycles.

Number widths
-------------

=============================== ========= ==============================================================
Quantity                        Width     Bound
=============================== ========= ==============================================================
Sample product, per part        19 bits   ``|I I + Q Q| <= 2 x 256^2 = 2^17``
Per-PRB sum, per part           24 bits   6 products, ``<= 786,432 < 2^20``
Alignment of a PRB              4 bits    1 to 15
Slot sum, per part              32 bits   saturating, see the alignment below
Peak of a subband               46 bits   on the reference scale, below 2^46
Averaged entry, per part        16 bits   with a 5-bit exponent E per subband, E <= 31
Update sum, per part            63 bits   ``(2^15 - 1) x 2^15 x 2^31 + 2^45 < 2^62``
Power-mode product, per part    26 bits   ``2 x 2^15 x 2^8 = 2^24``
Row sum, per part               32 bits   32 products, ``<= 2^29``
Rayleigh numerator              48 bits   ``32 x 2 x 2^8 x 2^29 = 2^43``
Rayleigh denominator            24 bits   ``32 x 2 x 2^16 = 2^22``
=============================== ========= ==============================================================

Each PRB is folded at its own alignment
``F_p = min(15, max(F_run, 2 e_max + 1))``, where ``e_max`` is the largest
exponent in its header and ``F_run`` the alignment of the subband's previous
PRB in the slot. A part of a per-PRB sum is at most 786,432 times
``2^(2 e_max)`` in product units, so at an alignment of ``2 e_max + 1`` or more
it adds at most 393,216 to a slot sum. Rounding never takes a value past an
integer bound, and a rising alignment only makes the older values smaller. A
subband can hold all 3,822 PRBs of a slot (273 PRBs in 14 symbols), and
3,822 x 393,216 = 1,502,871,552 is below 2^31. The slot sums therefore cannot
saturate while every exponent is at most 7. From ``e_max = 8`` on, the
alignment is clamped at 15 and the slot sums may saturate.

A slot-sum value ``v`` written at alignment ``F`` stands for ``v << (F - 1)``
on the reference scale. The largest, a saturated sum at F = 15, is
2^31 x 2^14 = 2^45, so the slot peak stays below 2^46. The peak of R as last
written, ``max |R'| << E'``, is held in the same 46 bits and clamped at
2^46 - 1. The new exponent ``E' = max(0, bitlen(P) - 15)`` of the larger peak
``P`` is therefore at most 31, which fits the 5-bit field. The update forms
``(S << (F_s - 1)) + (2^k - 1) (R << E)`` exactly before its one rounding, and
with ``k <= 15``, ``|R| <= 2^15`` and ``E <= 31`` the sum stays below 2^62.

Memories
--------

Each tile has two SRAMs in its bay at the top. The slot bank (fakeram_256x128)
holds the current slot's sums, 22 words a subband (176 of 256 words). The
averaged bank (fakeram_256x64) holds the averaged matrices in words 0 to 175
and the stored start vectors, 9 words a subband, in words 176 to 247. The
alignments and peaks of the slot are registers in the tile, not SRAM words.
The word layouts are in the Tile interface, section Entries and words.

Tile
----

The tile contains the sample file (64 x 18 flip-flops in two banks, two read
ports for each multiplier), the accumulator file (44 x 48 flip-flops, one read
port for each multiplier and two write ports), MACS complex multipliers, the
fold unit, the generated schedule table and the control. Every tile port is
registered inside the tile.

Sample mode
~~~~~~~~~~~

An element sits in one bank of the sample file while the next is written into
the other. In each cycle every multiplier reads ``x_i`` and ``x_j`` through two
read ports, forms ``x_i conj(x_j)`` in three pipeline stages, and adds it to its
entry's per-PRB sum in the accumulator file. The read selects are registered
one-hot, so the file read and the operand register share one cycle.

The fold unit aligns each finished per-PRB sum at its PRB's alignment and adds
it into its slot word by read-modify-write on the single-port slot bank, one
word every two cycles. A word written at a lower alignment is first rounded to
the new one. The tile takes ``e_max`` from each header as it arrives. At
MACS = 1 the last element of a PRB folds all 22 words, and DRAIN only waits
for the fold to be idle. At MACS = 2 the fold takes the even words from the
write-back of a PRB's last element and the odd words from the accumulator
read in the next PRB's first element, and DRAIN folds the odd words of the
slot's last PRB.

Power mode
~~~~~~~~~~

The accumulator file holds the subband's 44 averaged entries and the sample
file the vector ``v``. An entry ``(i, j)`` gives ``R_ij v_j`` to row ``i`` and
``conj(R_ij) v_i`` to row ``j``. The rows form eight groups of four, and the
schedule gives every group a window of 11 cycles, the same in every tile. The
528 entries give 1,024 products, and the generated entry table spreads them so
that every tile has exactly 44 entries and at most 11 products in any group,
so a tile without diagonal entries has exactly 11 in each. At MACS = 1 the one
lane takes the eight groups in turn, 88 product cycles an iteration. At
MACS = 2 lane 0 takes groups 0 to 3 and lane 1 groups 4 to 7, 44 product
cycles an iteration. A lane keeps each finished row in one of four row
registers until it leaves, and the twelve tiles send the same row in the same
cycle, so the top can add them as they come.

Top
---

================ =============== ================================================================
Unit             Module          Function
================ =============== ================================================================
Unpacker         ice_unpack      Stream handshake, PRB framing, malformed input, error count
Configuration    ice_config      Pending and active configuration
Broadcast        ice_broadcast   Trunk to the spine centre, one register stage per bay
Sequencer        ice_sequencer   Element commands, exponents and the post-slot sequence
Reduction        ice_reduce      Bay adders, two-stage 6-input adder, peaks by bitwise OR
Normalizer       ice_normalize   Shift, two-stage conversion, dithered start vectors, Rayleigh
                                 sums, 10-bit eigenvector
Divider          ice_divide      Eigenvalue and noise floor, two quotient bits a cycle
Report packer    ice_report      14 beats from the results that the divider and normalizer hold
SRAM wrappers    ice_slot_sram,  fakeram_256x128 and fakeram_256x64 in each bay
                 ice_avg_sram
================ =============== ================================================================

The reduction combines the tiles' peaks by a bitwise OR rather than a maximum.
The OR keeps the bit length of the largest peak, and that is all the exponent
uses. The stored vector words take the same path, and they are equal in every
tile. The divider and the normalizer hold a subband's results until the report
packer has put its last beat in the output register, so the packer keeps no
copy of its own.

Power-iteration turnaround
--------------------------

The turnaround runs from the last partial row sum in a tile's output register
to the last write of the new vector into the sample files. It takes 12 cycles,
the limit of the requirements, and the RTL asserts it on every iteration. The
bays compress the four tile values of each pair of bays before their register,
and the centre compresses the six results and adds them once. The normalizer
gathers the peak of the 32 sums as the rows arrive, holds its bit length in
the cycle after the last row, and rounds the vector straight into the spine's
half registers. The beats then pass the bay registers and the tiles' input
registers into the sample files. The next ITERATE reaches the tiles 8 cycles
after the last row sum, two cycles before the last beat, as
``iterate_after_write`` allows. An iteration therefore takes
``iterate_last_part + 8`` cycles, 104 at MACS = 1 and 61 at MACS = 2.

Post-slot sequence
------------------

After the slot's last data beat the sequencer holds ``smp_ready`` low, issues
the last element once the multipliers are free, and then DRAIN. PEAKS sends
the eight subband peaks, and the sequencer takes each new exponent from its
reduced peak as it arrives. UPDATE(0) follows. Each subband then runs LOAD,
its iterations and SAVE in turn:

* LOAD reads the stored vector words, from which the normalizer forms the
  dithered start vector, and the first ITERATE may follow it after 31 cycles.
* The updates of subbands 1 to 7 run beside the iterations of subband 0,
  because the averaged bank is free while the multipliers iterate. A
  subband's load therefore never starts before its own update has finished.
* The next subband's LOAD starts ``iterate_load_spacing`` after the last
  ITERATE, while that iteration's row sums still arrive.
* The SAVE of a subband follows the next LOAD, beside the new iterations.
* The results of a subband pass to the divider and the report packer while
  the next subband iterates.

Only the last subband's divisions and report therefore add to the latency.

The tables below are generated by ``model/cycles.py``, which takes the tile's
timing and the sequencer's waits from the RTL. They are for the workload case
of the testbench, in which every subband has PRBs, the iteration count is 8
and the vectors were stored in the slot before. Cycles count from the acceptance of the slot's last
data beat, and a command starts in the cycle in which it reaches the tile pins.
The totals agree to the cycle with ``report_latency_cycles`` of the testbench
at MACS = 1 (7,011) and of the MACS = 2 simulation (``tests/macs/run.sh 2``,
4,230) within two cycles. The first slot after reset has no stored vectors and ends at 6,965 and
4,191 cycles. The one figure taken from the run rather than the RTL is the
stream's phase at the end of the slot. The last data beat is accepted two
cycles after the element before it has reached the tile pins, and gaps in the
stream can move this by a few cycles.

MACS = 1, element time 44 cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================ ===== ===== ====== ===========================================
Step                             Start End   Cycles Remark
================================ ===== ===== ====== ===========================================
Last data beat to the tile pins      0     8      8 port, queue, framing, broadcast
Last ELEMENT                        42    86     44 44 after the element before, at -2
DRAIN                               86   101     15 drain_done, the longest
PEAKS                              102   111      9 values from 104
Exponents from the reduced peaks   108   115      7 one a cycle
UPDATE(0)                          112   165     53
LOAD(0)                            166   201     35 stored vector
ITERATE(0), iterations 1 to 7      197   925    728 104 each, the next 8 after the last row sum
UPDATE(1) to UPDATE(7)             202   579    377 beside ITERATE(0), 54 each
ITERATE(0), iteration 8            925 1,021     96 to the last row sum at the tile pins
LOAD(1)                          1,012 1,047     35 stored vector, 9 before the last row sum
Results and report of subband 0  1,035 1,087     52 beside ITERATE(1)
ITERATE(1), iterations 1 to 7    1,043 1,771    728 104 each, the next 8 after the last row sum
SAVE(0)                          1,048 1,059     11 beside ITERATE(1)
ITERATE(1), iteration 8          1,771 1,867     96 to the last row sum at the tile pins
Subbands 2 to 6, as subband 1    1,858 6,088  4,230 846 each
LOAD(7)                          6,088 6,123     35 stored vector, 9 before the last row sum
ITERATE(7), iterations 1 to 7    6,119 6,847    728 104 each, the next 8 after the last row sum
SAVE(6)                          6,124 6,135     11 beside ITERATE(7)
ITERATE(7), iteration 8          6,847 6,943     96 to the last row sum at the tile pins
Rayleigh sums                    6,943 6,957     14 reduction, products, to the divider
SAVE(7)                          6,955 6,966     11
Eigenvalue division              6,957 6,975     18 16 steps of two bits
Noise-floor division             6,975 6,993     18 16 steps of two bits
Report beats                     6,993 7,009     16 14 beats from 6,996
================================ ===== ===== ====== ===========================================

MACS = 2, element time 22 cycles
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

================================ ===== ===== ====== ==========================================
Step                             Start End   Cycles Remark
================================ ===== ===== ====== ==========================================
Last data beat to the tile pins      0     8      8 port, queue, framing, broadcast
Last ELEMENT                        20    42     22 22 after the element before, at -2
DRAIN                               42    79     37 drain_done, the longest
PEAKS                               80    89      9 values from 82
Exponents from the reduced peaks    86    93      7 one a cycle
UPDATE(0)                           90   143     53
LOAD(0)                            144   179     35 stored vector
ITERATE(0), iterations 1 to 7      175   602    427 61 each, the next 8 after the last row sum
UPDATE(1) to UPDATE(7)             180   557    377 beside ITERATE(0), 54 each
ITERATE(0), iteration 8            602   655     53 to the last row sum at the tile pins
LOAD(1)                            645   680     35 stored vector, 10 before the last row sum
Results and report of subband 0    669   721     52 beside ITERATE(1)
ITERATE(1), iterations 1 to 7      676 1,103    427 61 each, the next 8 after the last row sum
SAVE(0)                            681   692     11 beside ITERATE(1)
ITERATE(1), iteration 8          1,103 1,156     53 to the last row sum at the tile pins
Subbands 2 to 6, as subband 1    1,146 3,651  2,505 501 each
LOAD(7)                          3,651 3,686     35 stored vector, 10 before the last row sum
ITERATE(7), iterations 1 to 7    3,682 4,109    427 61 each, the next 8 after the last row sum
SAVE(6)                          3,687 3,698     11 beside ITERATE(7)
ITERATE(7), iteration 8          4,109 4,162     53 to the last row sum at the tile pins
Rayleigh sums                    4,162 4,176     14 reduction, products, to the divider
SAVE(7)                          4,174 4,185     11
Eigenvalue division              4,176 4,194     18 16 steps of two bits
Noise-floor division             4,194 4,212     18 16 steps of two bits
Report beats                     4,212 4,228     16 14 beats from 4,215
================================ ===== ===== ====== ==========================================

The last report leaves 363 cycles before the deadline of 7,372 at MACS = 1,
and 3,144 cycles before it at MACS = 2. Each subband adds 846 cycles at
MACS = 1 and 501 at MACS = 2, almost all of them iterations.

Floorplan
---------

The outlines are set from the first synthesis (the run record First synthesis). The tile is about a
3:2 rectangle at 72% utilization, with an even number of 0.27 um rows so that
the mirrored copy keeps the rail order. Every tile pin is on its spine-facing
long edge, grouped by interface: slot and averaged bank pins over the end that
faces their SRAMs, broadcast and reduction pins in the middle. The tile routes
on M1 to M6 and has its power pins on M6.

The top has two rows of six tiles, the north row in R0 and the south row
mirrored (MX), with their pins facing the spine. The spine is six bays, one per
tile column, each holding its column's four SRAMs with their pin edges toward a
logic channel. A bank is 84 um tall, so the east-west buses pass the banks
only in the 12 um channels above and below them, and the spine is 108 um tall
(a spine of 89.6 um did not route). Channels between tiles are at most 8 um. Stream, clock, reset
and scan pins are on the west edge and report pins on the east edge. Signals
route on M1 to M7, and M8 and M9 carry power. Below them the top's grid has
straps on M5, M6 and M7, each tied to the next layer up, and the same straps
cross the SRAMs, whose rails are on M4. A stack of vias from M5 straight to
M8 would leave M6 pads wider than the layer allows.

Outline
~~~~~~~

The top's outline follows from the tile and the banks. With the column pitch
rounded down to the 0.432 um column grid and end margins of 12 grid steps for
the stream and report registers, the die is 652.968 x 243.0 um, 2.69:1 against
the requirements' about 3:1.

=============================== ============= ===========================================
Figure                          Value         Derivation
=============================== ============= ===========================================
Column pitch                    108.432 um    tile 100.44 um plus at most 8 um, on the grid
Die width                       652.968 um    2 x 5.184 + 5 x 108.432 + 100.44
Spine height                    108.0 um      slot bank 84 um plus 2 x 12 um, whole double rows
Die height                      243.0 um      2 x 67.5 + 108.0
Aspect                          2.69:1        652.968 / 243.0
=============================== ============= ===========================================

3:1 would take either 76 um more width at this height, which is 11.7% more die
with nothing to place in it, or a spine of 82.7 um at this width, which is
shorter than a slot bank standing upright. The routed top's congestion map
places all 54 gcells over capacity after global routing between y = 66 and
120 um, 38 of them from 66 to 84 um, in and beside the 12 um channel between
the south tile row and the banks (67.5 to 79.5 um), so the bank channels are
the binding resource, and a shorter spine
with upright banks takes room from exactly those channels (with 2.7 um they
did not route). Turning the banks on their side would shorten the spine, but
their pins lie on M4, whose tracks run east-west, along a west edge; turned,
the pins would face the tracks end-on. No arrangement nearer 3:1 follows from
the congestion map, so the outline stays at 2.69:1, and the floorplan check
reports it.

Outline of the full-rate derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative (MACS = 2) takes its outlines from the same scripts and its own
synthesis, 31,317 cells in the tile with the clock gates that its synthesis
adds. The tile's outline script counts every flop as the scan flop that
replaces it and sizes the core at 70.0% with its tap cells, which leaves room
for the spare cells (section Spare cells). Placement, setup repair, the
read-net buffers and the spares then bring the placed tile to 73.1%. The top
keeps release 1.0's spine and end margins, and its columns widen with the
tile.

=============================== ============= ===========================================
Figure                          Value         Derivation
=============================== ============= ===========================================
Tile cells with scan flops      5,781.6 um2   synthesized cells, flops as scan flops
Tile rows                       276           even, core about 2:3 at 70.0% with taps
Tile core                       111.942 x     8,341.9 um2, whole sites
                                74.52 um
Tile die                        113.022 x     core plus 0.54 um each side, 8,544.5 um2,
                                75.6 um       1.50:1
Placed tile utilization         73.1%         6,094.4 um2 of cells, spares and taps in the
                                              core
Column pitch                    120.96 um     tile 113.022 um plus at most 8 um, on the grid
Die width                       728.19 um     2 x 5.184 + 5 x 120.96 + 113.022
Die height                      259.2 um      2 x 75.6 + 108.0
Aspect                          2.81:1        728.19 / 259.2
=============================== ============= ===========================================

The tile lies 0.4% under the specification's ceiling of 8,582 um2, release
1.1's outline of 113.508 x 75.6 um, which the derivative may shrink but never
grow. All 664 signal pins stand on the spine-facing long edge. The floorplan
check measures every figure of the table on the placed layouts (make
pnr-check-macs2). Release 1.2's tile, without spares, was 112.536 x 75.06 um
at 70.8%.

Four read ports need more wiring than two, so the derivative's register-file
regions are less dense: 0.75 for the sample file and 0.80 for the accumulator
file, against 0.86 in release 1.0. At 0.90 the sample region overflowed in
global routing and 194 read nets came out longer than 40 um after detailed
routing (the run record Register-file read nets of the tile, section Full-rate
derivative).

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
test enable. In scan mode the clock runs at 5 ns and ``scan_en`` is left free,
so its paths to every SE and test-enable pin are timed against that period.

Spare cells
-----------

Both levels of the full-rate derivative hold spare cells, so that a fix after
tape-out can be made in metal alone. They are placed in clusters on a regular
grid, each cluster the mix that a typical control fix needs:

==================== ===== ==========================================================
Cell                 Count Use
==================== ===== ==========================================================
``INVx1``            2     inversion, and the select of the multiplexer
``NAND2x1``          1     AND and OR terms
``NOR2x1``           1     AND and OR terms
``AOI21x1``          1     and-or terms with their inversion
``OAI21x1``          1     or-and terms with their inversion
``AO22x1``           1     2-to-1 multiplexer with one inverter, since the kit has no
                           multiplexer cell
``BUFx2``            1     delay for a hold fix, a short net
``BUFx4``            1     a longer net, or a heavier load
``SDFHx1`` (RVT)     2     a new register or pipeline stage
``TIELOx1``          1     holds every spare input low
==================== ===== ==========================================================

The gates are LVT like the bulk of the logic, and the flops are the scan flop
that every register of the design uses. A cluster is 12 cells and 1.575 um2.

============================ ======================= =======================
Figure                       Tile                    Top
============================ ======================= =======================
Grid                         8 x 5 over the core     14 x 3 over the spine
Clusters, cells              40, 480                 42, 504
Share of the level's cells   1.17% of 41,177         0.98% of 51,387
Share of the cell area       0.96%                   0.90%
Farthest point from a        18 um (15.0 um)         55 um (53.3 um)
cluster, limit (routed)
============================ ======================= =======================

A grid point of the top that falls on a bank moves sideways past the bank's
nearer edge. The distances are Manhattan, from every point of the tile's core
or of the spine outside the banks to the centre of the nearest cluster, as
``make spare-list-macs2`` measures them on the routed layouts.

The clusters are dropped after global placement, once the scan chains are
stitched, and detailed placement legalizes them with the rest. A cluster that
falls in a register-file region joins that region's group, because legalizing
moves every other cell out of it. After detailed placement the spares are held
in place (FIRM), since the repairs after the clock tree place cells again and
had moved whole clusters by up to 16 um. Each cluster's tie-low cell drives
every spare input, and every spare output stays open. The gates and the tie
cells are dont_touch, so no repair sizes, buffers or removes them.

The spare flops are not dont_touch, because the tree builder stops on a
dont_touch sink. Their clock pins are on the level's clock net before the tree
is built, so the tree clocks them like every other register, ungated. D, SI
and SE are tied low, so they hold 0 in every mode. They join no scan chain,
because they are made after the chains are stitched, and the scan check
(``tests/scan``) counts a flop named ``spare_*`` with its output open and D,
SI and SE on a tie-low net as a spare and every other scan flop as a chain
member. The equivalence proofs compare the outputs and the registers that the
RTL has. A spare flop reaches no output, and a spare gate drives nothing, so
neither enters a proof.

Spares count as cells everywhere: in the cell counts and area, in power, and
in the placed utilization. To keep the tile near 72%, its outline is sized at
70.0% in place of 70.8%, which gives a die of 113.022 x 75.6 um (8,544.5 um2,
1.49:1) under the specification's ceiling of 8,582 um2. The placed tile is at
73.1%.

Power
-----

The supply is 0.63 V at the slow corner. Static IR drop is at most 3% per rail,
shared as 1% in the tile and 2% at the top, with 2 mW counted for each SRAM.
The top is fed over all of its M9 straps, which are its supply pins, as the
radio unit's grid connects there. ``scripts/ir_share.py`` adds the top's drop
at each tile copy to the tile's own and holds the sum to 3%.
