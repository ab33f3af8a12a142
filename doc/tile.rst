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
cmd_bank      in    1     Sample-file bank the command reads or writes
cmd_subband   in    3     Subband
cmd_flags     in    2     Command flags
cmd_exp_old   in    5     Exponent E before an update
cmd_exp_new   in    5     Exponent E' of an update
cmd_k         in    4     Forgetting exponent of an update
cmd_done      out   1     One-cycle pulse when a DRAIN, UPDATE, LOAD or SAVE has finished
part_valid    out   1     Partial value present
part_max      out   1     The value is reduced by maximum (else by sum)
part_tag      out   5     Row, subband or word number of the value
part_data     out   64    Value: real part [31:0], imaginary part [63:32]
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

============== ======== =============================================================
Memory         Address  Word layout
============== ======== =============================================================
slot bank      22s + w  entry 2w: re [31:0], im [63:32]; entry 2w+1: re [95:64], im [127:96]
averaged bank  22s + w  entry 2w: re [15:0], im [31:16]; entry 2w+1: re [47:32], im [63:48]
averaged bank  176 + 9s + m  word m (0 to 8) of the stored start vector of subband s
============== ======== =============================================================

The stored vector is the 576-bit concatenation of the 32 entries (entry ``r`` in
bits ``[18r+17:18r]``, I low). Word ``m`` holds bits ``[64m+63:64m]``.

Sample file entries hold I in ``[8:0]`` and Q in ``[17:9]``. A kind-0 broadcast
beat writes entries ``8 * bcast_beat`` to ``8 * bcast_beat + 7`` of bank
``bcast_bank``. A kind-1 beat loads the tile's next-PRB header register with
the exponents (``bcast_data[127:0]``) and the subband (``bcast_data[130:128]``).

Commands
--------

===== ======== ============================================================================
Code  Name     Action
===== ======== ============================================================================
1     ELEMENT  Sample mode: process one element from sample bank ``cmd_bank``.
               ``cmd_flags[0]`` first element of a PRB, ``cmd_flags[1]`` last element
2     DRAIN    Fold what is still in the accumulator file from the slot's last PRB,
               then clear the PRB-sum valid flag. Ends with ``cmd_done``
3     PEAKS    Send ``max(slot peak, R peak)`` of subbands 0 to 7 (tag = subband,
               ``part_max`` high), then clear the slot peaks and the written flags
4     UPDATE   Averaging update of subband ``cmd_subband`` with ``cmd_exp_old``,
               ``cmd_exp_new``, ``cmd_k``. ``cmd_flags[0]`` first update (R = S).
               Records the R peak. Ends with ``cmd_done``
5     LOAD     Load subband ``cmd_subband``'s averaged entries into the accumulator file.
               If ``cmd_flags[0]``, also load its stored vector into bank ``cmd_bank`` and
               send the nine vector words (tags 0 to 8, ``part_max`` high). Then send the
               tile's partial trace (tag 16, sum) with ``cmd_done``
6     ITERATE  Power mode: form the tile's 32 partial row sums of R v from bank
               ``cmd_bank`` and send them (tag = row, sum)
7     SAVE     Write bank ``cmd_bank`` as subband ``cmd_subband``'s stored vector.
               Ends with ``cmd_done``
===== ======== ============================================================================

The tile takes commands and beats from the first cycle in which ``rst_n`` is
high. DRAIN at ``MACS = 1`` has nothing to fold, since the last element of a
PRB folds all its words, and it only waits until the fold is idle.

Partial values
--------------

Each value is at the pins for one cycle with ``part_valid`` high.

========================= ======== ======== ===================================================
Source                    part_max part_tag part_data
========================= ======== ======== ===================================================
ITERATE row sum           0        row      real part [31:0], imaginary part [63:32], signed
LOAD vector word          1        0 to 8   averaged bank word 176 + 9s + tag
LOAD partial trace        0        16       [31:0] signed, [63:32] zero
PEAKS                     1        subband  [31:0] unsigned, [63:32] zero
========================= ======== ======== ===================================================

ITERATE sends the row sums of rows 0 to 31 in order at ``MACS = 1``, one every
three cycles. At ``MACS = 2`` row r leaves in cycle 3r and row r + 16 in the
cycle after it, counted from the first value. The sums of all twelve tiles
leave in the same cycles, so the top can add them as they come.

Timing
------

The top issues a command only when the tile can take it. The numbers it relies
on are constants and functions of MACS in ``rtl/ice_pkg.sv``. A delay counts
from the cycle in which a command or beat is at the tile's pins to the cycle in
which the result is at its pins.

======================= ====== ====== ==============================================================
Constant                MACS 2 MACS 1 Meaning
======================= ====== ====== ==============================================================
element_cycles          22     44     Earliest spacing of ELEMENT commands: 528 / (12 MACS)
element_bank_free       25     47     A kind-0 beat for the bank of an ELEMENT may reach the pins
                                      this many cycles after the command did
ELEMENT_AFTER_WRITE     -2     -2     An ELEMENT may reach the pins this many cycles after the last
                                      kind-0 beat of its bank, that is, up to two cycles before it
iterate_after_write     -2     -2     The same for an ITERATE
HEADER_AFTER_FIRST      2      2      A kind-1 beat may reach the pins from this many cycles after
                                      the first ELEMENT of the PRB before, and no later than the first
                                      ELEMENT of its own PRB
ITERATE_FIRST_PART      11     11     ITERATE to the sum of row 0
iterate_last_part       57     104    ITERATE to the last row sum
PEAKS_FIRST_PART        5      5      PEAKS to the value of subband 0, the others follow in order
LOAD_FIRST_WORD         28     28     LOAD to vector word 0, the others follow in order
LOAD_DONE               28     28     LOAD without the vector to its trace and ``cmd_done``
LOAD_VECTOR_DONE        37     37     LOAD with the vector to its trace and ``cmd_done``
UPDATE_DONE             56     56     UPDATE to ``cmd_done``
SAVE_DONE               13     13     SAVE to ``cmd_done``
drain_done              37     16     DRAIN to ``cmd_done`` at most, when it follows the last
                                      ELEMENT by element_cycles
======================= ====== ====== ==============================================================

The tile starts an element only in every other cycle of its own count, which
keeps every slot bank read of the fold in cycles of one parity and every write
in the others. An element may therefore start one cycle after its command, and
element_bank_free allows for that.

Rules for the top
-----------------

UPDATE may run while an ITERATE runs. Every other pair of DRAIN, UPDATE, LOAD,
SAVE, ELEMENT and ITERATE runs one after the other: the top waits for
``cmd_done`` or for the last partial value before it issues the next. After
the last ELEMENT of a slot the next command is DRAIN, at least element_cycles
later. PEAKS ends with its eighth value.

A PRB has six elements, so no ELEMENT has both flags set. The exponents of an
UPDATE come from 32-bit peaks and are at most 17. Kind-0 beats for the other
bank may reach the tile while a LOAD with the vector runs, so the top can send
the last vector of one subband while the next subband loads. The RTL asserts
these rules, and that the slot bank and the averaged bank are never asked for
two accesses in one cycle.
