Tile interface
==============

``ice_tile`` is hardened once and placed twelve times. The top drives all twelve
copies with the same broadcast and the same commands in the same cycle, so the
copies run in lockstep. A copy differs from the others only by its
``tile_index`` input, which selects its 44 entries of the covariance from a
generated table (``rtl/ice_tile_schedule.sv``, written by
``scripts/gen_schedule.py``). Every tile port is registered inside the tile,
with no logic between the pin and its flip-flop.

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

The top issues a command only when the tile can take it. The numbers it relies
on are constants in ``rtl/ice_pkg.sv``:

======================= =====================================================================
Constant                Meaning
======================= =====================================================================
ELEMENT_CYCLES          Earliest spacing of ELEMENT commands: 528 / (12 MACS)
ELEMENT_BANK_FREE       A kind-0 beat for the bank of an ELEMENT may reach the tile's pins
                        this many cycles after the command did
ITERATE_AFTER_WRITE     An ITERATE may reach the pins this many cycles after the last kind-0
                        beat of its bank
======================= =====================================================================

UPDATE may run while an ITERATE runs. Every other pair of DRAIN, UPDATE, LOAD,
SAVE, ELEMENT and ITERATE runs one after the other: the top waits for
``cmd_done`` or for the last partial value before it issues the next.
