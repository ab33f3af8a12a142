First synthesis
===============

Both levels were synthesized from the RTL as it first compiled, and again
after its next changes, with ``make synth-tile`` and ``make synth-top``. The
figures below are from the second build. Synthesis reads the slow corner
(SS, 0.63 V, 100 C) in the LVT, RVT and SLVT flavours and the functional
constraints of its level. The tile is a black box at the top. The top was
built twice: first before the tile had a layout, then with the tile's slow
timing view from the first tile placement, which the table below gives. MACS
stands at its default of 2.

To see what the sizing parameter changes, both levels were also built once at
MACS = 1 from a scratch copy of the script that overrides the parameter. That
run is outside the flow, which never overrides MACS.

Cell counts
-----------

Buffers are left to the layout, so a placed netlist will hold more cells.
"Logic" counts every standard cell but buffers and tie cells, as sign-off's
size check does. The top's count leaves out the 12 tiles and 24 SRAMs.

===================== ======= ============= ======= ============= ======
Level                 Cells   Logic cells   Flops   Clock gates   Plan
===================== ======= ============= ======= ============= ======
``ice_tile``, MACS 2  31,156  31,151        8,365   56            25,000
``ice_top``, MACS 2   38,461  38,443        8,862   0             30,000
``ice_tile``, MACS 1  25,453  25,448        7,514   56            25,000
``ice_top``, MACS 1   37,849  37,831        8,862   0             30,000
===================== ======= ============= ======= ============= ======

At MACS = 2 a tile is 25% over its plan and the top 28% over, which makes
412,300 cells in all against the planned 330,000. At MACS = 1 the tile comes
within 2% of its plan, and the whole is 343,300 cells. The top's own logic
hardly depends on MACS. Note that the locked goal of 22 cycles per element
holds only at MACS = 2, since MACS = 1 takes 44.

Both levels stay within sign-off's size bar (1.5 times the limits' 50,000 and
60,000 cells).

Timing
------

The clock of 678 ps is met by synthesis's own estimate of the layout, with
1 ps to spare in the tile and 2 ps at the top. Synthesis trades every spare
picosecond for area, so these small figures are expected. The worst paths of
that estimate are:

============ ================================================================== ======
Level        Path                                                               Slack
============ ================================================================== ======
``ice_tile`` ``u_fold.average_q[15]`` to ``u_fold.entry_peak_q[11]`` (13 cells) 1.3 ps
``ice_tile`` ``part_data[47]`` register to its port                             3.4 ps
``ice_top``  ``normalizer.term_vq[3]`` to ``normalizer.product_q_low[24]``      1.7 ps
``ice_top``  ``tile_bay[2].tile/part_max`` to ``reduction.bay_value[191]``      2.3 ps
``ice_top``  ``normalizer.beat[0]`` to ``normalizer.vector[182]``               2.4 ps
============ ================================================================== ======

The tile's worst path starts at a register that drives 12 loads with 152 ps
of slew, and the synthesis log names 97 nets of up to 154 loads whose buffer
trees it leaves to the layout. At the top, ``part_max`` of the control tile
selects sum or maximum in all six bays, so it crosses the spine within the
cycle that the tile's output budget leaves.

Timed without those buffers (``report_checks``, ideal clock), the tile's
worst slack is -38 ps (``u_fold.weighted_q[89]``) and the top's -144 ps
(``report_packer.remaining[2]``). In an earlier build the top's path read:

.. code-block:: text

   Endpoint report_packer.remaining[1]$_SDFFE_PP0P_/D, slack -132.1944
     270.0000   270.0000    input delay and latency
     241.5199   578.1411 ^  81  80.5560  470.5878  _46332_/B -> Y (AO21x2_ASAP7_75t_L)

``rpt_ready`` arrives 270 ps into the cycle and reaches 81 register inputs
through one gate, so its buffer tree takes most of what is left. Registering
``rpt_ready`` at the port, or the layout buffering it first, avoids a miss
there.

Choice of MACS
--------------

MACS is set to 1. The sizing rule takes the value in the range 1 to 2 that
comes nearest the planned 25,000 cells a tile and 30,000 at the top. At
MACS = 1 the tile is within 2% of its plan (25,453 cells) and the top 26% over
(37,849); at MACS = 2 they are 25% and 28% over. The top's own logic hardly
depends on MACS, so its excess stays whichever value is taken, and it is
reported here rather than padded or cut.

MACS = 1 has two consequences that stand as open items. The element time is
44 cycles, so the locked goal of 22 cycles per element is missed, and the
block carries half the elements of the full carrier at the planned rate. The
post-slot sequence also becomes the long one, so the report deadline of
7,372 cycles has to be met with 88-cycle iterations (first RTL: 7,913 cycles
at MACS = 1, 4,883 at MACS = 2).

Vt mix
------

With the default price on leakage, a stand-in tile came out with 36% SLVT
cells, over the 25% allowed. The synthesis script now prices leakage five
times higher (``leak_price`` 0.2), which gave:

============ ====== ====== ===== ==========
Level        LVT    RVT    SLVT  SLVT share
============ ====== ====== ===== ==========
``ice_tile`` 4,177  26,551 428   1.4%
``ice_top``  10,466 25,326 2,669 6.9%
============ ====== ====== ===== ==========

``scripts/slvt_share.py`` measures this. On a copy of the tile netlist with
every cell forced to SLVT it failed as it should:

.. code-block:: text

   FAIL tile_forced_slvt.v: 31840 cells (SLVT 31840), SLVT 100.0% against at most 25%

With the default price the real tile had 8.1% SLVT, so the higher price is
a margin for the layout's repairs rather than a need of the RTL.

Constraint checks
-----------------

``make early-tile`` passed on the first tile netlist (SIGNOFF PARTIAL, with
lock, sdc, constrained and exceptions passed and 16,534 endpoints timed), and
again on the first placed tile, where the taps passed too and 32,488
endpoints were timed.

At the top, the first netlist failed to load in the timer:

.. code-block:: text

   ERROR sdc  error run: openroad exited with 1: [ERROR STA-0171] .../build/ice_top/synth/synth.v line 44980, syntax error

``ice_top`` instantiates the tile as ``ice_tile #(.MACS(MACS))``, and a black
box is written with its parameters. Once the tile's timing view was read, the
tile became a library cell and the netlist lost the parameter. The override
must still go from the RTL, because sign-off's design check of the tile
fails on it (``bench/parameters: rtl/ice_top.sv:273 ice_tile #``).

The top's early check then stops at the tile's typical view, which the
layout does not write yet:

.. code-block:: text

   error run: corner TT: there is no file build/ice_tile/pnr/views/ice_tile_typical.lib

With the slow view standing in for the typical one, in a scratch copy of the
configuration, lock, constrained and exceptions passed with 31,726 endpoints
timed. That copy failed only on the derate of a view that then looks
typical-only, which the real typical view removes.

Not checked
-----------

Synthesis's self-check proved every step at the top, but in the tile two of
its four register steps were only simulated. No equivalence check of either
netlist against the RTL has been run yet, nor a gate-level simulation.

Full-rate derivative (MACS = 2)
-------------------------------

The derivative is synthesized from the same sources with ``ICE_MACS=2`` from
its design files (``make synth-tile-macs2 synth-top-macs2``), the top against
the derivative tile's slow view from its routed layout. The figures are those
of synthesis's closing note on the builds of commit ``e2fcbf1``, beside
release 1.0's from the same tree:

=================== ================ ================ ================ ================
Level               Cells            Registers        Cell area (um2)  Estimate of the
                                                                       clock's slack
=================== ================ ================ ================ ================
``ice_tile``        25,038           7,350            4,091.4          0 ps
``ice_tile_macs2``  32,551           8,711            5,237.6          1 ps
``ice_top``         31,766           8,820            (with macros)    112 ps
``ice_top_macs2``   32,233           8,820            (with macros)    130 ps
=================== ================ ================ ================ ================

The derivative has 390,612 cells in its twelve tiles and 32,197 in the
top's own logic (the top's count less its 12 tiles and 24 SRAMs),
422,809 in all against the plan's 412,000 from an older RTL. Its tile has 30%
more cells than release 1.0's, of which 1,361 are registers: the second
lane's multiplier and accumulator, and the wider read ports of both register
files. The top's own logic is nearly unchanged, since MACS sets only the
element time in the top's sequencer.

The tile's latest path at synthesis runs through the second lane's
accumulator (``g_lane[1].u_cmac.sum_q``), met by 1 ps by the estimate; the
routed tile closes at +37.3 ps with the setup margin of its configuration
(``runs/read_nets.rst`` and ``runs/signoff_tile.rst``).
