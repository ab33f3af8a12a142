Eindhoven-ICE interface
=======================

Eindhoven-ICE takes the post-FFT resource elements of a 32-receiver uplink
carrier (273 PRBs, 30 kHz) on a 144-bit valid/ready stream. For every slot it
forms the 32 x 32 Hermitian covariance of each of eight subbands, averages it
over slots and finds its dominant eigenpair by power iteration. It sends one
report per subband on a 64-bit valid/ready stream after every slot. This page
gives what you see at the ports, fully enough to verify the block from it. The
reference model in ``model/`` computes the same results bit for bit.

The block runs on one clock, ``clk``, at 1,474.56 MHz. Every port is sampled or
driven on the rising edge of ``clk``.

Ports
-----

========== ===== ===== ==========================================================
Port       Dir   Width Function
========== ===== ===== ==========================================================
clk        in    1     Clock
rst_n      in    1     Reset, active low, synchronous to clk
smp_valid  in    1     Sample stream: beat offered
smp_ready  out   1     Sample stream: beat accepted when valid and ready are high
smp_kind   in    2     Beat kind (see below)
smp_data   in    144   Beat contents
rpt_valid  out   1     Report stream: beat offered
rpt_ready  in    1     Report stream: beat taken when valid and ready are high
rpt_data   out   64    Report beat
rpt_last   out   1     High on the last beat of each subband's report
scan_en    in    1     Scan shift enable, also the test enable of every clock gate
scan_in    in    16    Scan chain inputs
scan_out   out   16    Scan chain outputs (low in the RTL, stitched in the layout)
========== ===== ===== ==========================================================

A transfer takes place in every cycle in which both valid and ready are high.
Once ``rpt_valid`` is high, it stays high and ``rpt_data`` and ``rpt_last``
hold their values until the beat is taken, except where reset cuts a report
off (section Reset). ``smp_valid`` may fall, and the offered beat change,
without a transfer. The block takes only transfers. ``smp_ready`` does not
depend on ``smp_valid`` in the same cycle, and it falls with ``rst_n`` in the
same cycle (section Reset).

Sample stream
-------------

``smp_kind`` selects the meaning of a beat.

==== ===================== ===========================================================
Kind Name                  Meaning
==== ===================== ===========================================================
0    Data beat             Eight receivers of one element
1    PRB header            Exponents and position of the PRB that follows
2    Configuration beat    New subband map, forgetting exponent and iteration count
3    Reserved              Dropped and counted as an error
==== ===================== ===========================================================

A PRB is one header followed by 24 data beats. The data beats carry six
elements (every other subcarrier of the PRB) of four beats each. Beat ``b`` of
an element (``b`` = 0 to 3) carries receivers 8b to 8b+7.

Data beat
~~~~~~~~~

Receiver ``8b + r`` of beat ``b`` occupies bits ``[18r+17:18r]``. Its I mantissa
is in the low nine bits ``[18r+8:18r]`` and its Q mantissa in ``[18r+17:18r+9]``,
both two's complement.

PRB header
~~~~~~~~~~

============= ===========================================================
Bits          Field
============= ===========================================================
[4r+3:4r]     Exponent of receiver r (r = 0 to 31), unsigned, 0 to 15
[136:128]     PRB index, unsigned
[140:137]     Symbol number, not used by the block
[141]         Last PRB of the slot
[143:142]     Reserved, ignored
============= ===========================================================

The value of a sample is its mantissa times ``2^e``, where ``e`` is the
receiver's exponent in the PRB's header.

Subband of a PRB
~~~~~~~~~~~~~~~~

A PRB with index ``p`` belongs to the highest subband ``s`` (0 to 7) whose start
PRB is at most ``p``. If no start is at most ``p``, it belongs to subband 0.
Start PRBs need not be sorted. Two equal starts leave the lower subband empty.

Configuration beat
~~~~~~~~~~~~~~~~~~

============= ===========================================================
Bits          Field
============= ===========================================================
[9s+8:9s]     Start PRB of subband s (s = 0 to 7), unsigned
[75:72]       Forgetting exponent k, 0 to 15
[79:76]       Iteration count, 1 to 8
[143:80]      Reserved, ignored
============= ===========================================================

After reset the configuration is: starts 0, 34, 68, 102, 136, 170, 204 and 238,
k = 4 and 8 iterations. A configuration beat is accepted only between PRBs. It
is held as the pending configuration and becomes active with the first header
of the next slot. A slot, including its post-slot sequence, keeps the
configuration that was active at its first header. A later configuration beat
replaces an earlier pending one.

Slots
~~~~~

A slot ends with the last data beat of the PRB whose header has the last-PRB
flag set. The block then runs the post-slot sequence. ``smp_ready`` is low
from the cycle after that data beat until the sequence has released the tiles'
sample files, which is before or while the last reports are sent.

Malformed input
~~~~~~~~~~~~~~~

Each malformed beat adds one to the error count, even where it meets more than
one row of the table below. The count saturates at 65,535 and is cleared only by
reset. A report header carries the count as it stands when the subband's
results are taken for the report. It can therefore include errors counted after
the slot has ended, and two reports of one slot can differ.

============================================ ==========================================================
Case                                         Outcome
============================================ ==========================================================
Data beat while no PRB is open               Dropped. This covers a 25th or later data beat of a PRB
Header while a PRB is open (short PRB)       The header, and at most one beat after it, are taken;
                                             the open PRB is then completed with zero-valued data
                                             beats before the header takes effect. ``smp_ready`` is
                                             low while the zero beats are inserted. If the open PRB
                                             had the last-PRB flag, its slot ends first
Configuration beat while a PRB is open       Dropped. The PRB continues
Configuration beat with iteration count 0,
or above 8                                   Dropped
Reserved kind                                Dropped, wherever it comes
============================================ ==========================================================

A short PRB is therefore the same as a PRB whose missing samples are zero.

Processing
----------

Covariance
~~~~~~~~~~

For every element, each of the 528 upper-triangle entries ``(i, j)``, ``i <= j``,
takes the exact product ``x_i conj(x_j)`` of the two 9-bit mantissas. Its real
part is ``I_i I_j + Q_i Q_j`` and its imaginary part ``Q_i I_j - I_i Q_j``.

The six products of a PRB add up to the per-PRB sum, 24 bits per part.

Fold
~~~~

Each subband adds its per-PRB sums into 32-bit slot sums at an alignment ``F``
that it sets anew for every PRB. PRB ``p`` takes::

    F_p = min(15, max(F_run, 2 e_max + 1))

where ``e_max`` is the largest of the 32 exponents in the PRB's header and
``F_run`` is the alignment of the subband's previous PRB in this slot (0 before
its first PRB). The alignment therefore rises within a slot and never falls,
and it lies between 1 and 15. Every per-PRB sum ``a`` (each part separately) is
aligned with::

    t = e_i + e_j - F_p
    aligned = sat32(a << t)              if t >= 0
    aligned = sat32(rne(a, -t))          if t < 0

``rne(x, n)`` divides ``x`` by ``2^n`` and rounds half to even, with
``rne(x, 0) = x``, and ``sat32`` clamps to the signed 32-bit range.

The first PRB of a subband in a slot writes the aligned value alone. A later
PRB first brings the old slot sum to its own alignment and then adds::

    slot = sat32(rne(old, F_p - F_old) + aligned)

where ``F_old`` is the alignment at which the old value was written. Every PRB
writes all 528 entries of its subband, so at the end of the slot they all
stand at the subband's final alignment ``F_s``.

A slot-sum value ``v`` written at alignment ``F`` stands for ``v * 2^(F - 1)``
on the reference scale. One unit of the reference scale is two units of the
product of two mantissas times ``2^(e_i + e_j)``, that is, twice the product of
two sample values.

The slot sums cannot saturate while every exponent is at most 7. A part of a
per-PRB sum is at most 6 x 2 x 256^2 = 786,432, so a PRB whose exponents are at
most ``e_max`` contributes at most 786,432 x 2^(2 e_max) in product units. At
any alignment of ``2 e_max + 1`` or more it adds at most 393,216 to a slot sum.
Rounding never takes a value past an integer bound, and a rising alignment
only makes the old values smaller. A subband can hold all 3,822 PRBs of a slot
(273 PRBs in 14 symbols), and 3,822 x 393,216 = 1,502,871,552 is below 2^31.
An exponent of 8 or more would need an alignment above 15. The alignment is
then clamped at 15, and the slot sums may saturate.

Each subband keeps its slot peak, the largest ``|v| << (F - 1)`` over every
value ``v`` written into its slot sums during the slot, where ``F`` is the
alignment of that write. It is an unsigned number below 2^46.

Averaging
~~~~~~~~~

After the slot, each subband that received at least one PRB is updated. Its
averaged matrix ``R`` holds 16-bit signed parts and one 5-bit exponent ``E``
per subband, so that an entry's value on the reference scale is ``R * 2^E``.

The new exponent is::

    P = max(slot peak, peak of R as last written)
    E' = max(0, bitlen(P) - 15)

where ``bitlen(0) = 0`` and the peak of R as last written is the largest
``|part| << E`` that the subband's last update wrote (0 after reset). Neither
peak can exceed 2^45, the peak of a saturated slot sum at ``F = 15``, so ``E'``
is at most 31 and fits the 5-bit field. With the subband's slot sum ``S`` (32
bits) at its final alignment ``F_s``, every part becomes::

    R' = sat16(rne(S << (F_s - 1), E'))                                 first update since reset
    R' = sat16(rne((S << (F_s - 1)) + (2^k - 1) * (R << E), k + E'))    otherwise

This is ``R + 2^-k (S - R)`` on the reference scale with a single rounding. A
subband that received no PRB in the slot keeps ``R``, ``E`` and its peak.

Power iteration
~~~~~~~~~~~~~~~

The eigenvector works in the sample format: 9-bit signed I and Q per receiver.
Iteration ``n`` (``n`` = 1 to the iteration count N) forms ``y = R v_(n-1)``
exactly, with ``R_ji = conj(R_ij)``, and normalizes it::

    peak = largest |part| over the 32 entries of y
    sh   = bitlen(peak) - 8
    v_n  = sat9(rne(y, sh))   for sh > 0,   y << -sh   otherwise

After iteration N, the block stores ``v_N`` as the subband's next start vector.

The start vector is dithered, so that the iteration can leave a stale
eigenvector. The dither comes from a 16-bit Galois LFSR ``s``, which reset sets
to 0xACE1. One draw is::

    b = s & 1
    s = s >> 1
    s = s ^ 0xB400            if b = 1
    d = (s & 63) - 32

so ``d`` is taken from the new state and lies between -32 and 31. A vector
takes 64 draws, for entries 0 to 31 in order, I before Q in each entry.

=============================== =============================================
Case                            Each part of ``v_0``
=============================== =============================================
Subband has a stored vector     ``sat9(stored + d)``, about 1/8 of full scale
No stored vector (after reset)  ``8 d``, -256 to 248
=============================== =============================================

If every part of ``y`` is zero, the iteration falls back to ``v_n = 8 d`` from
64 new draws. A zero vector is never stored.

The subbands draw in the post-slot sequence, subband 0 first. A subband that
iterates draws its start vector and then one vector for each fallback, in
iteration order. A subband that runs no iteration draws nothing. The generator
keeps running from slot to slot, and only reset sets it back to 0xACE1.

Results
~~~~~~~

From the last iteration's input ``v = v_(N-1)`` and output ``y``:

============== ============================================================================
Result         Definition
============== ============================================================================
eigenvalue     ``rne(num / den)``, with ``num = sum(I_v I_y + Q_v Q_y)`` and
               ``den = sum(I_v^2 + Q_v^2)``. It is 0 when ``num <= 0`` or ``den = 0``,
               and saturates at ``2^32 - 1``
trace          Sum of the real parts of the 32 diagonal entries of R, signed
noise floor    ``rne((trace - eigenvalue) / 31)``, 0 when ``trace <= eigenvalue``
eigenvector    ``y`` normalized to 10 bits with ``sh10 = bitlen(peak) - 9``, as above
               with ``sat10``. Zero, and sh10 is -9, when ``y`` is zero
============== ============================================================================

``rne(num / den)`` rounds the exact quotient half to even. The eigenvalue,
trace and noise floor are in units of R. A value ``X`` in these units stands
for ``X * 2^E`` on the reference scale, that is, ``X * 2^(E + 1)`` products of
mantissas times ``2^(e_i + e_j)``, where ``E`` is the exponent in the report's
header.

A subband that has never been updated since reset, and received no PRB in this
slot, runs no iteration. Its report has the no-history flag and zero values.

Report stream
-------------

After every slot the block sends eight reports, subband 0 first. A report is
14 beats, and ``rpt_last`` is high on its last beat.

======= ============ ==========================================================
Beat    Bits         Field
======= ============ ==========================================================
0       [2:0]        Subband
0       [3]          No PRB in this slot: R was kept, not updated
0       [4]          No history: no iteration ran and every value is zero
0       [5]          Fallback: some iteration had y = 0 and used a fallback vector
0       [10:6]       Exponent E after this slot's update, the scale of the results
0       [14:11]      Iterations run
0       [31:16]      Error count, taken with the subband's results
0       [47:32]      Slot number, 0 for the first slot after reset, wrapping
1       [31:0]       Eigenvalue, unsigned
1       [63:32]      Trace, signed
2       [31:0]       Noise floor, unsigned
2       [39:32]      sh10, signed
3 to 13 [20q+19:20q] Eigenvector entry 3(beat - 3) + q, q = 0 to 2: I in [9:0], Q in [19:10]
======= ============ ==========================================================

Every other bit is zero. Beat 13 holds entries 30 and 31.

Throughput and latency
----------------------

The block takes one element every 528 / (12 MACS) cycles in steady state: 44
cycles at the default MACS = 1, and 22 at MACS = 2. The sample stream
therefore accepts a PRB (25 beats) every 264 cycles (132 at MACS = 2) while
the sample files stay full. The last report of a slot leaves at most 7,372
cycles (5 us) after the slot's last data beat was accepted, with ``rpt_ready``
high. A slot that a header ends counts its deadline from the insertion of its
last zero beat, which waits until every earlier slot's post-slot sequence has
released the sample files. The cycle tables of the post-slot sequence are in
the plan (Eindhoven-ICE plan, section Post-slot sequence).

At MACS = 1 the post-slot sequence holds the stream for up to 7,372 cycles a
slot. A continuous stream therefore carries (737,280 - 7,372) / 44 = 16,588
elements in a slot of 737,280 cycles (0.5 ms). That is enough for every third
subcarrier of the full carrier (4 elements a PRB, 15,288 in a slot of 273 PRBs
and 14 symbols), but not every other subcarrier (22,932 elements). With six
elements a PRB, as a PRB of the stream carries them, the block takes 197 of
the 273 PRBs of each symbol, and ``smp_ready`` holds the stream to that rate.
At MACS = 2 every other subcarrier of the full carrier fits, and the
multipliers are busy for 68% of the slot.

Reset
-----

Reset clears every control register, the configuration (to its defaults), the
error count, the slot number and the averaging history of every subband, and
it sets the dither generator to 0xACE1. It does not clear the SRAMs, and no
SRAM word is read before this slot, or an update since reset, has written it.
A reset of one cycle or more resets the whole block.

The block registers the reset along the spine, so it reaches the units in
turn and the two streams leave it at different times. The table counts rising
edges of ``clk`` from the first one at which ``rst_n`` is low, and cycles
after reset from the first cycle in which ``rst_n`` is high again.

============= ======================= ===============================
Port          Low from                Low at least to the end of
============= ======================= ===============================
``smp_ready`` the cycle before edge 1 cycle 5 after reset
``rpt_valid`` edge 3                  cycle 3 after reset
============= ======================= ===============================

``smp_ready`` falls in the cycle in which ``rst_n`` falls, through a gate from
the ``rst_n`` pin, so no beat is transferred while ``rst_n`` is low. A beat
that you keep offering is taken once ``smp_ready`` rises, in cycle 6 after
reset at the earliest, when every unit has left reset. A PRB that was open is
lost.

A report that was being sent when reset came is cut off at edge 3. Up to that
edge ``rpt_valid`` can still offer its beats, also after ``rst_n`` has risen
when the reset lasts one or two cycles. A beat that you take then belongs to
the report that is cut off, and the rest of that report is not sent.

Where requests meet
-------------------

============================================ ==========================================================
Requests                                     Outcome
============================================ ==========================================================
Configuration beat during a slot             Pending until the first header of the next slot
Configuration beat during the post-slot      Not possible: ``smp_ready`` is low
sequence
``rpt_ready`` held low                       The report buffer holds one report. Once it is full, the
                                             post-slot sequence waits before handing on the next
                                             subband's results. ``smp_ready`` rises once the
                                             sequence has handed on the last subband's results.
                                             The slot's last two reports, and up to two beats of
                                             the one before, can then still wait for ``rpt_ready``.
                                             Each cycle of ``rpt_ready`` low after the slot's last
                                             data beat delays the last report by at most one cycle
Reset in a slot or in the post-slot sequence All state but the SRAM contents is lost, see Reset
Malformed PRB or reserved kind               See Malformed input
============================================ ==========================================================

Inside the block, slot and averaged bank accesses, the accumulator file's ports
and the sample file's banks are each used by one unit at a time, in the order
that the plan gives. The RTL asserts that no SRAM is asked for two
accesses in one cycle.
