Tile interface
==============

``ice_tile`` is hardened once and placed twelve times. The top drives all twelve
copies with the same broadcast and the same commands in the same cycle, so the
copies run in lockstep. A copy differs from the others only by its
``tile_index`` input, which selects its 44 entries of the covariance from a
generated table (``rtl/ice_tile_schedule.sv``, written by
``scripts/gen_schedule.py``). Every tile port is registered inside the tile,
with no logic between the pin and its flip-flop. The one exception is
``scan_en``, which drives the test enable of the clock gates directly.

The number of multiply-accumulators, MACS, is the constant ``MACS`` of
``rtl/ice_pkg.sv``, which the macro ``ICE_MACS`` sets (1 when it is not
defined). ``ice_tile`` takes it as the default of its parameter ``MACS``, and
the top instantiates the tile without an override. To build at MACS = 2 you
define ``ICE_MACS=2`` for every source file.

Ports
-----

============= ===== ===== ==========================================================
Port          Dir   Width Function
============= ===== ===== ==========================================================
clk           in    1     Clock
rst_n         in    1     Synchronous reset, active low
tile_index    in    4     Tile number, 0 to 11, tied off in each bay
scan_en       in    1     Scan shift enable and clock-gate test enable
scan_in       in    4     Scan chain inputs
scan_out      out   4     Scan chain outputs (low in the RTL)
bcast_valid   in    1     Broadcast beat present
bcast_kind    in    1     0 sample-file write, 1 PRB header
bcast_bank    in    1     Sample-file bank written by a kind-0 beat
bcast_beat    in    2     Group of eight entries written by a kind-0 beat
bcast_data    in    144   Eight 18-bit entries, or a header
cmd_valid     in    1     Command present
cmd_op        in    3     Command, see below
cmd_bank      in    1     Sample-file bank the command reads
cmd_subband   in    3     Subband
cmd_flags     in    2     Command flags
cmd_exp_old   in    5     Exponent E before an update
cmd_exp_new   in    5     Exponent E' of an update
cmd_k         in    4     Forgetting exponent of an update
cmd_done      out   1     One-cycle pulse when a DRAIN, UPDATE, LOAD or SAVE has finished
part_valid    out   1     Partial value present
part_max      out   1     The value is reduced by maximum (else by sum)
part_tag      out   5     Row, subband or word number of the value
part_data     out   64    Value, see the table of partial values
slot_ce       out   1     Slot bank (fakeram_256x128) chip enable
slot_we       out   1     Slot bank write enable
slot_addr     out   8     Slot bank address
slot_wdata    out   128   Slot bank write data
slot_rdata    in    128   Slot bank read data
avg_ce        out   1     Averaged bank (fakeram_256x64) chip enable
avg_we        out   1     Averaged bank write enable
avg_addr      out   8     Averaged bank address
avg_wdata     out   64    Averaged bank write data
avg_rdata     in    64    Averaged bank read data
============= ===== ===== ==========================================================

The SRAMs return read data in the cycle after the read, and their output is
unknown after a cycle without ``ce``. The tile registers ``slot_rdata`` and
``avg_rdata`` at its pins and uses them only in the cycle after a read.

Entries and words
-----------------

Each tile owns 44 entries ``(i, j)``, numbered 0 to 43. Entry ``e`` of tile
``t`` comes from the generated table. Slot word ``w`` of subband ``s`` holds
entries ``2w`` and ``2w + 1`` at address ``22s + w`` (0 to 175).

============== ============= =============================================================
Memory         Address       Word layout
============== ============= =============================================================
slot bank      22s + w       entry 2w: re [31:0], im [63:32]; entry 2w+1: re [95:64], im [127:96]
averaged bank  22s + w       entry 2w: re [15:0], im [31:16]; entry 2w+1: re [47:32], im [63:48]
averaged bank  176 + 9s + m  word m (0 to 8) of the stored vector of subband s
============== ============= =============================================================

The stored vector is the 576-bit concatenation of the 32 entries (entry ``r`` in
bits ``[18r+17:18r]``, I low). Word ``m`` holds bits ``[64m+63:64m]``.

Sample file entries hold I in ``[8:0]`` and Q in ``[17:9]``. Only the broadcast
writes the sample file. A kind-0 beat writes entries ``8 * bcast_beat`` to
``8 * bcast_beat + 7`` of bank ``bcast_bank``. A kind-1 beat loads the tile's
next-PRB header register with the exponents (``bcast_data[127:0]``) and the
subband (``bcast_data[130:128]``).

Commands
--------

===== ======== ============================================================================
Code  Name     Action
===== ======== ============================================================================
1     ELEMENT  Sample mode: process one element from sample bank ``cmd_bank``.
               ``cmd_flags[0]`` first element of a PRB, ``cmd_flags[1]`` last element
2     DRAIN    Fold what is still in the accumulator file from the slot's last PRB,
               then clear the PRB-sum valid flag. Ends with ``cmd_done``
3     PEAKS    Send the peak of subbands 0 to 7 (tag = subband, ``part_max`` high),
               then clear the written flags and the alignments of the slot
4     UPDATE   Averaging update of subband ``cmd_subband`` with ``cmd_exp_old``,
               ``cmd_exp_new``, ``cmd_k``. ``cmd_flags[0]`` first update (R = S).
               Replaces the subband's peak with its R peak. Ends with ``cmd_done``
5     LOAD     Load subband ``cmd_subband``'s averaged entries into the accumulator file.
               If ``cmd_flags[0]``, also send the nine words of its stored vector (tags 0
               to 8, ``part_max`` high). Then send the tile's partial trace (tag 16, sum)
               with ``cmd_done``
6     ITERATE  Power mode: form the tile's 32 partial row sums of R v from bank
               ``cmd_bank`` and send them (tag = row, sum)
7     SAVE     Write bank ``cmd_bank`` as subband ``cmd_subband``'s stored vector.
               Ends with ``cmd_done``
===== ======== ============================================================================

The tile takes commands and beats from the first cycle in which ``rst_n`` is
high. DRAIN at MACS = 1 has nothing to fold, since the last element of a PRB
folds all its words, and it only waits until the fold is idle.

LOAD reads six matrix words, then the nine vector words if ``cmd_flags[0]`` is
set, then the other sixteen matrix words. The top forms every start vector
itself and broadcasts it, so LOAD never writes the sample file.

Alignment and peaks
-------------------

The fold adds each PRB into the slot sums at the alignment ``F_p`` that the
interface specification defines (Eindhoven-ICE interface, section Fold). The
tile finds the largest exponent of a header as the header arrives, sets
``F_p`` when the header becomes the current one, and keeps it beside the
current header and, at MACS = 2, the previous one. For every subband it keeps
the alignment of its latest PRB in the slot, which PEAKS clears with the
written flags. For every subband and word parity it also keeps the alignment
at which those words were last written, so that a later PRB first brings the
old words to its own alignment. UPDATE takes the subband's final alignment
``F_s`` from its even words.

Each subband has one peak register on the reference scale, below 2^46. The
fold raises it to ``|v| << (F_p - 1)`` of every value ``v`` that it writes,
and UPDATE sets it to the R peak, ``max |R'| << E'`` over the tile's entries.
PEAKS reads the registers, which therefore hold ``max(slot peak, R peak)`` as
long as the top updates every subband that received a PRB before the next
slot starts. An R peak of 2^46, which only E' = 31 with a saturated R' can give,
is held as 2^46 - 1.

Power mode
----------

The rows form eight groups of four (group ``g`` holds rows ``4g`` to
``4g + 3``), and every group gets a window of 11 product cycles. At MACS = 2
lane 0 takes groups 0 to 3 and lane 1 groups 4 to 7, at MACS = 1 the one lane
takes groups 0 to 7 in order. The generated table gives every tile at most
three products in a row and at most eleven in a group, so a tile without
diagonal entries has exactly eleven in each. Within its window a group's
products follow each other row by row from the first cycle. The lane adds the
products of a row in its running sum and keeps each finished row in one of
four row registers until the row leaves.

The sums of all twelve tiles leave in the same cycles, one a cycle, so the top
can add them as they come. Counted from the ITERATE, the row sums reach the
pins at:

======== ============================ ==========================================
MACS     Rows                         Cycle
======== ============================ ==========================================
1        ``4g + r`` (r = 0 to 3)      ``iterate_first_part(1) + 11g + r``
2        ``4g + r`` (g = 0 to 3)      ``iterate_first_part(2) + 11g + 2r``
2        ``16 + 4g + r`` (g = 0 to 3) ``iterate_first_part(2) + 11g + 2r + 1``
======== ============================ ==========================================

Partial values
--------------

Each value is at the pins for one cycle with ``part_valid`` high.

========================= ======== ======== ===================================================
Source                    part_max part_tag part_data
========================= ======== ======== ===================================================
ITERATE row sum           0        row      real part [31:0], imaginary part [63:32], signed
LOAD vector word          1        0 to 8   averaged bank word 176 + 9s + tag
LOAD partial trace        0        16       [31:0] signed, [63:32] zero
PEAKS                     1        subband  [45:0] unsigned, [63:46] zero
========================= ======== ======== ===================================================

Timing
------

The top issues a command only when the tile can take it. The numbers it relies
on are constants and functions of MACS in ``rtl/ice_pkg.sv``. A delay counts
from the cycle in which a command or beat is at the tile's pins to the cycle in
which the result is at its pins. A spacing counts from one command or beat at
the pins to the other.

=========================== ====== ====== ==========================================================
Constant                    MACS 2 MACS 1 Meaning
=========================== ====== ====== ==========================================================
element_cycles              22     44     Earliest spacing of ELEMENT commands: 528 / (12 MACS)
element_bank_free           25     47     A kind-0 beat for the bank of an ELEMENT may reach the pins
                                          this many cycles after the command did
ELEMENT_AFTER_WRITE         -2     -2     An ELEMENT may reach the pins this many cycles after the last
                                          kind-0 beat of its bank, that is, up to two cycles before it
iterate_after_write         -2     -2     The same for an ITERATE
HEADER_AFTER_FIRST          2      2      A kind-1 beat may reach the pins from this many cycles after
                                          the first ELEMENT of the PRB before, and no later than the first
                                          ELEMENT of its own PRB
iterate_first_part          13     16     ITERATE to the first row sum
iterate_last_part           53     96     ITERATE to the last row sum
PEAKS_FIRST_PART            2      2      PEAKS to the value of subband 0, the others follow in order
LOAD_FIRST_WORD             11     11     LOAD to vector word 0, the others follow in order
LOAD_DONE                   26     26     LOAD without the vector to its trace and ``cmd_done``
LOAD_VECTOR_DONE            35     35     LOAD with the vector to its trace and ``cmd_done``
UPDATE_DONE                 53     53     UPDATE to ``cmd_done``
SAVE_DONE                   11     11     SAVE to ``cmd_done``
drain_done                  37     15     DRAIN to ``cmd_done`` at most, when it follows the last
                                          ELEMENT by element_cycles
iterate_load_spacing        43     87     Earliest LOAD after an ITERATE
LOAD_ITERATE_SPACING        22     22     Earliest ITERATE after a LOAD without the vector
LOAD_VECTOR_ITERATE_SPACING 31     31     Earliest ITERATE after a LOAD with the vector
SAVE_BANK_FREE              9      9      A kind-0 beat for the bank of a SAVE may reach the pins this
                                          many cycles after the SAVE
=========================== ====== ====== ==========================================================

The spacings around LOAD come from the accumulator file. An ITERATE reads it
from four cycles after the command, and its last read comes
``11 * lane_windows + 3`` cycles after it. LOAD writes its first matrix word
four cycles after the command and its last one at ``LOAD_VECTOR_DONE - 1``
(``LOAD_DONE - 1`` without the vector). The spacing after an ITERATE is also
long enough that the vector words follow its last row sum.

The tile starts an element only in every other cycle of its own count, which
keeps every slot bank read of the fold in cycles of one parity and every write
in the others. An element may therefore start one cycle after its command, and
element_bank_free allows for that.

Rules for the top
-----------------

Commands run one after the other: the top waits the delay of the table, or for
the last partial value, before it issues the next. These pairs may overlap:

============================= ====================================================================
Pair                          Condition
============================= ====================================================================
UPDATE beside ITERATE         Any time while the ITERATE runs
SAVE beside ITERATE           Any time while the ITERATE runs, on either bank
LOAD after ITERATE            From iterate_load_spacing on, before the last row sums have left
ITERATE after LOAD            From LOAD_ITERATE_SPACING or LOAD_VECTOR_ITERATE_SPACING on, before
                              ``cmd_done``
============================= ====================================================================

UPDATE, LOAD and SAVE all use the averaged bank, so no two of them overlap.
After the last ELEMENT of a slot the next command is DRAIN, at least
element_cycles later. PEAKS ends with its eighth value. Every subband that
received a PRB is updated before the next slot's first ELEMENT, since the
peak registers and the final alignments carry over until then.

A PRB has six elements, so no ELEMENT has both flags set. UPDATE takes any
exponents of 0 to 31 and computes with 63 bits, which hold every intermediate
value exactly. Kind-0 beats may
reach the tile while a LOAD runs, since LOAD leaves the sample file alone. The
RTL asserts these rules where the tile can see them, and that the slot bank
and the averaged bank are never asked for two accesses in one cycle.
