Top-level RTL for placed timing
===============================

The first placement of the top at MACS = 1 missed the clock by 244 ps, with a
total of -32.8 ns. Most of the miss was the reset, which ran from the west pin
to every unit in one cycle. The rest came from deep arithmetic in the
reduction and the normalizer, and from paths that crossed half the die twice.
This record gives each change to the top's RTL that those paths called for,
with the slack it left.

Slack is read at the slow corner after placement and its setup repair, as in
the record of the top's placement (Placed timing of the top at MACS = 1).
"Before" is the first placement. "After" is a placement of the netlist that
``make synth-top`` wrote from the changed RTL, with the flow and tile views of
the same day. The second row is the unchanged RTL, synthesized at an aim of
0.9 and placed with the same flow and the tile views of that morning.

================================================ ========= ===========
Run                                              WNS       TNS
================================================ ========= ===========
First placement                                  -244.2 ps -32,834 ps
Unchanged RTL, the flow of the last run          -260.4 ps -92,394 ps
Changed RTL from ``make synth-top``              +30.3 ps  0 ps
================================================ ========= ===========

.. code-block:: text

   worst setup slack (slow): 30.3 ps
   total negative slack (slow): 0.0 ps
   worst hold slack (fast): -15.9 ps

Changes
-------

Cells count buffers, and wire is the length along the path.

=============================== ====================================================== ========= ===== ====== =========
Change                          Path before                                            Slack     Cells Wire   After
=============================== ====================================================== ========= ===== ====== =========
Reset pipeline                  port ``rst_n`` to ``tile_bay[5].tile/rst_n``           -244.2 ps 15    748 um +86.6 ps
Report handshake                port ``rpt_ready`` to ``divider.state[1]``             -142.5 ps 17    410 um +86.5 ps
Rayleigh products               ``normalizer.term_im[9]`` to ``product_q_low[24]``     -169.8 ps 16    83 um  +30.3 ps
Reduction add                   ``reduction.pair_value[53]`` to ``out_value[63]``      -159.0 ps 17    273 um +32.0 ps
Tile outputs to the reduction   ``tile_bay[11].tile/part_data[37]`` to                 -125.3 ps 17    165 um +77.8 ps
                                ``reduction.bay_value[382]``
Report word selection           ``report_packer.beat[3]`` to ``rpt_data[25]``          -124.8 ps 21    794 um +85.7 ps
Spine broadcast                 ``spine.centre_data[128]`` to ``bay_data[848]``        -80.3 ps  14    766 um +96.0 ps
Noise-floor decision            ``divider.eigenvalue[0]`` to ``divider.state[1]``      -77.2 ps  18    103 um +59.9 ps
Slot count                      ``sequencer.channel_wait[1]`` to ``slot_number[15]``   -79.6 ps  20    260 um +54.6 ps
=============================== ====================================================== ========= ===== ====== =========

The last two paths did not show in the first placement. The divider's showed
once the other paths were mended, and the slot count's in a later placement
of the unchanged RTL. The worst paths after the changes are
``normalizer.term_vq[3]`` to ``product_sum[13]`` (17 cells, 49 um) and
``reduction.saved_re_sum[0]`` to ``out_magnitude[26]`` (20 cells, 74 um).

*Reset.* The reset pin is timed like any input, 300 ps into the cycle, and
its net reached the tiles, the spine, the sequencer, the normalizer and the
packer through 15 buffers. Only the unpacker and ``smp_ready`` now take
``rst_n``. Every other unit takes a copy from a chain of registers that
follows the path of its data. A beat or command that left a unit before its
reset therefore meets the reset at every later stage, and one reset cycle
resets the whole block.

============================= ========== ================================================= =========
Copy                          Fed from   Units                                             Cleared at
============================= ========== ================================================= =========
``rst_n``                     pin        unpacker, ``smp_ready``                           edge 1
``west_reset_n``              ``rst_n``  configuration, releases at the west end           edge 2
``trunk_reset_n``             ``rst_n``  trunk stage, forwarded slot settings              edge 2
``centre_reset_n``            trunk      spine centre, sequencer, reduction, normalizer,   edge 3
                                         divider
``east_reset_n``              trunk      report packer                                     edge 3
``half_reset_n``, two         centre     half registers of the spine                       edge 4
``bay_reset_n``, one a bay    half       bay registers and the two tiles' ``rst_n``        edge 5
============================= ========== ================================================= =========

Edges count from the first one at which ``rst_n`` is low. The tiles register
their reset pin and clear at edge 6. The unpacker holds ``smp_ready`` low for
five cycles after ``rst_n`` rises, until the tiles are out of reset. The
port timing that follows is in the Eindhoven-ICE interface, section Reset.
Placed, the longest reset hops are ``rst_n`` to the trunk copy (285 um,
+86.6 ps), the trunk copy to the east copy (358 um, +180.6 ps), the centre
copy to the spine's forwarded settings (346 um, +85.5 ps) and an east half
copy to bay 5 (309 um, +166.0 ps).

*Report.* ``rpt_ready`` gated the output register and, through the packer's
release, the divider's state and the sequencer. The packer now copies a
report from the divider and the normalizer into the east end, one cycle
after the divider offers it, and releases them at once. Its beat counter then
selects among registers beside it, and a skid buffer drives the port from
registers. ``rpt_ready`` reaches only the output registers and the skid flag,
67 flops beside the pins. A pair of registers read through a multiplexer
would have spared the output register its enable, but the multiplexer after
the register missed the output budget by 74 ps in the synthesis estimate.

*Reduction.* Both stages carried a 31-bit carry-propagate add, and the first
also the tiles' own output delay. The tiles of each pair of bays are now
compressed 4:2 between the two bays and registered there, the three pairs 6:2
at the centre, and the last stage adds sum and carry once. The magnitude that
the normalizer needs for its shift is formed beside that add, from the
negated words. Peaks and vector words take a separate OR.

*Normalizer.* The Rayleigh products were 9 x 17-bit multipliers followed by
carry-propagate adds. Products and the power are now formed as sum and carry
words (19 partial products, six levels of full adders), and the numerator and
denominator accumulate in that form. They are resolved a byte a cycle after
the last row, while the wide eigenvector is still being written, so the
results wait no longer than the eigenvector. The dithered entries of a start
vector are formed a cycle ahead, and each row is stored over two cycles.

*Spine.* Each bay register took the broadcast straight from the centre
register, up to 300 um away. A register stage for each half of the spine now
sits between them, and every bay sees a beat or command in the same cycle.
To keep the turnaround at 12 cycles, the normalizer's rounding drives the
half registers directly, in place of its own beat register. The cycle that
this frees takes the peak's bit length, so that the rounding window starts
from registers.

*Divider and sequencer.* The noise-floor decision subtracted the eigenvalue
from the trace and tested the sign in the cycle that chose the next state.
The difference is now registered on its own and loaded in a first noise
cycle. The slot number counts from the slot release a cycle after the
decision that ends the slot.

Turnaround and latency
----------------------

============================================== ======
Step                                           Cycles
============================================== ======
Tile output register to pair register          1
Pair sums to the centre, 6:2                   1
Add, magnitude and one-hot row                 1
Peak length kept, job start                    1
Rounding window                                1
Rounding into the half registers               1
Half register to bay register                  1
Three more broadcast beats of 8 entries        3
Tile input register                            1
Sample file write                              1
Total, last partial to last write              12
============================================== ======

The assertion in ``ice_top`` still holds the turnaround at 12 cycles. Set to
11, it fails with "turnaround of 12 cycles". An iteration still takes 104
cycles at MACS = 1 and 61 at MACS = 2.

=========== ========================= ================
MACS        Report latency, before    After
=========== ========================= ================
1           7,003 cycles              7,011 cycles
2           4,222 cycles              4,230 cycles
=========== ========================= ================

Both runs are bit for bit, on every case of the testbench at MACS = 1 and
MACS = 2. The latency stays 361 cycles inside the deadline of 7,372.

Synthesis
---------

``make synth-top`` meets the clock by its estimate of the layout with 135 ps
to spare (31,734 cells, 8,820 registers). Timed without buffers, its worst
paths all run from ``rpt_ready`` into the output stage, whose 67 loads the
layout buffers:

.. code-block:: text

   Endpoint report_packer.skid_valid$_SDFFE_PP0P_/D, slack -25.7952
   Endpoint report_packer.rpt_last$_SDFFE_PP0P_/D, slack -13.0806
   Endpoint report_packer.rpt_data[20]$_DFFE_PP_/D, slack -9.6248

Synthesized alike, from the same script and tile view, the changes add 1,859
registers (6,961 to 8,820) and 2,599 cells (29,719 to 32,318).

Not checked
-----------

The timing is from placement only, with ideal clocks. The worst hold slack,
-15.9 ps, is at the slot banks' ``addr_in[7]`` from the tiles, whose views
changed on the same day. The cycle tables of the plan no longer match:
``model/cycles.py`` gives 7,059 and 4,278 cycles, 48 more than measured,
because its stage counts for the turnaround, the Rayleigh sums, the report
and the noise division are those of the old RTL. The four-state reset check
still expects ``rpt_valid`` and ``rpt_last`` to be known from the second
edge of reset, and fails on them alone. Equivalence, gate-level simulation,
coverage and mutants were not run on the changed RTL.
