Power and area of the full-rate derivative
==========================================

The derivative's power is the sign-off command's figure: the routed level at
the typical corner, with the extracted parasitics and the activity of the
sign-off workload. Its power group writes each instance's internal, switching
and leakage power to ``power/instances.tsv`` of the run folder.
``scripts/power_breakdown.py`` sums that table by the kind of each cell of the
routed DEF and gives cells and area by kind and by Vt, and the share of
registers behind a clock gate. You run it on the derivative's last sign-off
runs with ``make power-breakdown-macs2``. Given no power table, it gives cells
and area alone, which serves layouts that have not been signed off.

The kinds are found from the layout, not from names alone. The clock tree is
every buffer and inverter that the clock reaches from ``clk``, through clock
gates too, and a register is behind a gate where its clock pin is reached
through one. Hold buffers are the ``hold*`` buffers of the hold repair, and
repair buffers the other buffers that the layout's repairs add (setup, design
rules, ports, the register-file read nets). Logic is all other cells, the
cells that the repairs rebuild included. Taps are listed, but the sign-off's
cell area leaves them out, and so do the area figures below. Fill and decap
cells are not counted.

Release 1.1
-----------

The baseline is release 1.1's layout of the derivative (tile DEF
``fd63975b02d6``, top ``84b99c393957``), with the instance tables of the
release 1.1 run of ``make signoff-macs2`` on commit ``34841dc``.

.. code-block:: text

   ice_tile_macs2: power at the sign-off workload (mW)
   Group             Internal Switching   Leakage     Total   Share
   registers           10.732     0.800    0.0184    11.551   53.9%
   clock gates          0.033     0.001    0.0000     0.034    0.2%
   clock tree           1.263     2.661    0.0025     3.927   18.3%
   hold buffers         0.212     0.083    0.0003     0.296    1.4%
   repair buffers       0.289     1.400    0.0157     1.705    7.9%
   logic                1.618     2.277    0.0382     3.933   18.3%
   all                 14.148     7.223    0.0752    21.446  100.0%

   ice_tile_macs2: cells and area by kind
   Kind               Cells   Area um2   Share
   registers           8711     3188.7   49.0%
   clock gates           56       14.7    0.2%
   clock tree           674      112.5    1.7%
   hold buffers        2686      219.0    3.4%
   repair buffers      4363      329.5    5.1%
   logic              23780     2612.9   40.1%
   without taps       40270     6477.4

   ice_tile_macs2: standard cells by Vt
   LVT       7076   17.6%      954.0
   RVT      28449   70.6%     4948.9
   SLVT      4745   11.8%      574.4

   ice_tile_macs2: 3858 of 8711 registers behind a clock gate (44.3%)

The tile's 3,858 gated registers are those behind the RTL's own gates: the
entries of both register files and the fold's header and read-data registers.
By module, the ungated registers of the fold (2,289 flops, 3.86 mW) and of the
two multiply-accumulate lanes (1,252 flops, 3.41 mW) take most of the
registers' power, then the control (485 flops, 1.01 mW) and the sample rows
(432 flops, 0.79 mW).

.. code-block:: text

   ice_top_macs2: power at the sign-off workload, the top's own cells and banks (mW)
   Group             Internal Switching   Leakage     Total   Share
   registers           15.782     0.406    0.0142    16.203   12.3%
   clock tree           3.290     5.882    0.0014     9.173    7.0%
   hold buffers         0.295     0.236    0.0018     0.532    0.4%
   repair buffers       0.925     3.716    0.0601     4.701    3.6%
   logic                0.490     1.029    0.0448     1.564    1.2%
   macros              95.289     0.823    3.0936    99.205   75.5%
   all                116.070    12.092    3.2160   131.378  100.0%

   ice_top_macs2: cells and area by kind
   registers           8868     3264.1
   clock tree           534      100.5
   hold buffers        2833      238.0
   repair buffers     13160     1038.4
   logic              23419     2273.4
   without taps       48850     6914.3 (and 36 macros, 128,255.1 um2)

   ice_top_macs2: standard cells by Vt
   LVT       9629   19.7%     1358.9
   RVT      30410   62.3%     4670.5
   SLVT      8775   18.0%      885.0

   ice_top_macs2: 0 of 8868 registers behind a clock gate (0.0%)

In the top's table the macros are the 24 banks (99.2 mW), and the top's own
cells take 32.2 mW. The twelve tiles show no power there, since their views
carry none. The top's sign-off figure of 436.7 mW counts them at the tile
run's 21.45 mW each, and the banks at their Liberty power plus 2 mW each
(147.2 mW), so the tiles make 59% of it.

What the record shows
~~~~~~~~~~~~~~~~~~~~~

* R1. Registers take 54% of the tile's power and 49% of its cell area. Their
  power is nearly all internal power of the clock pin, which toggles every
  cycle whether the register loads or not, and 56% of them are not behind a
  gate.
* R2. The clock tree takes 18% of the power, 2.80 mW of it in the 272 BUFx4
  leaf buffers and their nets, whose load is mostly the registers' clock
  pins. The tree has 196 BUFx12f, 148 of them leaves.
* R3. Leakage is 0.075 mW at the typical corner, 0.35% of the total. A swap
  of SLVT cells to LVT cannot reach the power aim, and LVT and SLVT cells have
  the same footprints, so it saves no area either.
* R4. Hold buffers are 3.4% of the area. Of the 2,686, 1,063 pad scan paths
  into an SI pin, 806 of them on the 2,882 links of a chain that join
  registers behind different gates (or a gated and a free register), whose
  clocks arrive apart. The 5,791 links within one gate's registers need 257.
* R5. Registers are 3,189 um2 of the 6,477 um2 cell area, all single-height
  scan flops of the smallest size, which the frozen RTL and full scan fix. A
  5% cut of the cell area (324 um2) must therefore come from the other 3,289
  um2, about a tenth of it.

Recovery
--------

Every change is made in the derivative's configuration alone: its synthesis
rule in the Makefile, ``flow/ice_tile_macs2/config.mk`` and the derivative's
route settings in ``flow/route.mk``. The shared hooks take the new steps only
where a setting asks for them, so release 1.0's netlists and layouts stay as
they were.

Trials
~~~~~~

Each trial is a routed tile from the same flow, built in a folder of its own
with four threads, and judged by the sign-off command's power group alone
(``signoff run ... --only power``, with ``slack`` and ``clocks`` where named).
The cell area leaves the taps out, as the sign-off's does.

===================================== ============ ========== =========== ========== =========== ======================
Tile                                  Power mW     Cell um2   Hold bufs   Tree bufs  Flow setup  Based on
===================================== ============ ========== =========== ========== =========== ======================
Release 1.1                           21.45        6,477.4    2,686       674        see README  baseline
A. Clock gates from synthesis         20.24        6,412.5    2,280       766        +34.1 ps    R1
A with 10 ps setup margin             20.67        6,425.2    2,290       784        +16.3 ps    RV-1 (trial)
B. A, tree of BUFx4 and BUFx8         19.48        6,414.2    2,715       841        +33.9 ps    R2
C. A, chains grouped by clock gate    20.59        6,441.4    2,168       935        +46.5 ps    R4
D. A, B and C, no setup margin        19.44        6,364.9    2,204       882        +15.6 ps    all, RV-1
===================================== ============ ========== =========== ========== =========== ======================

Trials A to C kept the 30 ps setup margin. D is the derivative tile of this
configuration (final DEF ``8927c36d46e6``), built with the Makefile's thread
counts; its row comes from a whole sign-off run (below).

*A, clock gates (R1).* Synthesis now gates the clocks of registers that load
under an enable (``TILE2_CLOCK_GATE`` in the Makefile). It added 220 gates
over 1,223 bits and kept no multiplexer, and the registers' power fell from
11.55 to 9.57 mW. The tree grew, though: the tree builder drove most leaves
with BUFx12f, and the tree took 4.62 mW against 3.93. The gates' test enable
comes from synthesis tied low, so the scan swap ties it to ``scan_en``
(``flow/common/scan_swap.tcl``). The routed tile's equivalence proof passed
in 23 s with the synthesis stages as hints, and the scan check shifted
through every chain of it.

*B, the tree's buffers (R2).* Built of BUFx4 and BUFx8 alone, the tree took
3.81 mW, below the baseline's 3.93, and the sign-off's clock checks passed
(skew 49.7 ps, slew 43.1 ps). Its insertion delay at the slow corner rose from
219.5 to 238.7 ps, which the top's tree takes from the tile's views.

*C, chains grouped by clock gate (R4).* Each chain keeps the flops behind one
gate together, in their order by place (``SCAN_GROUP_BY_GATE``). The links
between gate domains fell from 3,927 to 330, and the hold buffers on them
from 616 to 24. The tile's other hold buffers rose in the same run, and the
tree's buffers with them, so the total fell by 112 only.

*Setup margin (RV-1).* With 10 ps of setup margin in place of 30, the tile
came out no smaller (6,425.2 against 6,412.5 um2). The margin was not what
cost area, and it is given back whole, since its cause was the flat session's
own (``runs/flat_timing.rst``, section Paths inside the tiles).

*Vt swap (R3).* Not tried. Leakage is 0.35% of the power at the typical
corner, and a swap keeps the footprints.

*Synthesis aimed at area.* Two trial syntheses with clock gates gave the
logic a longer aim than the clock (``SYNTH_AIM`` 1.1 and 1.25, a share of
the period). Their area fell from 5,146.6 to 5,122.9 and 5,113.8 um2, 0.5%
and 0.6%, while their estimates missed the clock by 64 and 168 ps. The logic
is already built near its least area at this clock, so no layout was made
from them.

The derivative's tile
~~~~~~~~~~~~~~~~~~~~~

Layout D ran through a whole sign-off of ``ice_tile_macs2`` on 2026-12-23
(04:11 to 04:33 UTC, commit ``41a6eda`` with the records after it, no
``--record``). Every check passed but ``record``, whose figures were those of
release 1.1 (power 19.444 against 21.446 mW, setup, synthesis cells and wire
length beyond their tolerance), so the run ended SIGNOFF FAIL on the record
alone.

.. code-block:: text

   ice_tile_macs2: power at the sign-off workload (mW)
   Group             Internal Switching   Leakage     Total   Share
   registers            8.647     0.898    0.0162     9.561   49.2%
   clock gates          0.160     0.004    0.0001     0.165    0.8%
   clock tree           1.440     2.533    0.0025     3.975   20.4%
   hold buffers         0.230     0.099    0.0003     0.329    1.7%
   repair buffers       0.256     1.207    0.0150     1.478    7.6%
   logic                1.568     2.339    0.0291     3.936   20.2%
   all                 12.300     7.081    0.0632    19.444  100.0%

   ice_tile_macs2: cells and area by kind
   registers           8711     3188.1   49.8%
   clock gates          276       72.4    1.1%
   clock tree           882      124.2    1.9%
   hold buffers        2204      178.9    2.8%
   repair buffers      4545      337.1    5.3%
   logic              22326     2464.2   38.5%
   without taps       38944     6364.9

   ice_tile_macs2: standard cells by Vt
   LVT       7095   18.2%      949.9
   RVT      27923   71.7%     4961.3
   SLVT      3926   10.1%      453.8

   ice_tile_macs2: 5081 of 8711 registers behind a clock gate (58.3%)

========================================= ============== ==============
Tile figure (sign-off)                    Release 1.1    Layout D
========================================= ============== ==============
Power, workload at TT                     21.45 mW       19.44 mW
Cell area                                 6,477.4 um2    6,364.9 um2
Synthesis cells                           32,551         31,317
Die                                       113.508 x 75.6 112.536 x 75.06
                                          um, 8,581.2    um, 8,447.0
                                          um2            um2
Placed utilization                        73.1%          73.8%
Setup at SS / hold at FF                  +44.2 / +3.1   +23.9 / +7.5
                                          ps             ps
Clock insertion at SS / skew              219.5 / 51.6   252.0 / 55.1
                                          ps             ps
SLVT share (routed)                       11.8%          10.1%
========================================= ============== ==============

The power aim is met: 19.44 mW is 9.3% below 21.45 mW, against at least 8%.
The cell area aim is missed: 6,364.9 um2 is 1.7% below 6,477.4 um2, against at
least 5%, after the three layouts A, C and D and the synthesis trials, each
aimed at its own share of the area. What limits it is R5: the registers are
half the cell area and cannot shrink under the frozen RTL and full scan, and
the logic is already near its least area at this clock, so the 324 um2 would
have to come from the buffers, gates and tree (722 um2 in D), a cut of nearly
half.

The derivative's top
~~~~~~~~~~~~~~~~~~~~

The first top built on layout D (the stopped run of ``888ef45``,
``runs/make_signoff.rst``) failed the SLVT check: 16,126 of its 52,494 cells
were SLVT (30.7%, against at most 25%), with 20,198 buffers against release
1.1's 14,539. The cause is the clock. The tree builder takes the tiles'
insertion delay from their views, and it placed the tiles' clock pins 220 ps
before the top's registers (median at the slow corner after the tree, 451.0
against 670.9 ps), while the gated tile's own tree takes 252 ps (272 ps by the
flow's median). The top's registers were therefore clocked about 40 ps before
the tiles' registers, where release 1.1's were 12 ps after them, and the
repair after the tree met the tiles' output paths with SLVT cells and new
buffers. Placed with ideal clocks the same top held 16.9% SLVT.

The derivative's top now delays its own registers by two BUFx4 behind each
leaf buffer of the tree that clocks registers and no lockup latch (736 leaves,
``CLOCK_REGISTER_DELAY_*`` in ``flow/route.mk``, done in
``flow/common/top_clock_banks.tcl`` before the banks are hung on the delayed
nets). The lockup latches stay, since they hand the chains to the tiles on the
falling edge: delayed too, their paths into the tiles' ``scan_in`` missed
setup by 12.3 ps at sign-off. Its final stage also swaps hold buffers to LVT
on paths that the hold repair left late (``flow/common/hold_swap.tcl``).

================================ ============== ============== ==============
Top (flow's report, routed)      Release 1.1    First on D     With the delay
================================ ============== ============== ==============
Registers' clock, median at SS   645.8 ps       606.6 ps       669.3 ps
Tiles' clock pins, median at SS  414.1 ps       394.1 ps       403.7 ps
Cells / buffers                  48,850 /       52,530 /       49,565 /
                                 14,539         20,198         14,553
SLVT share (SLVT check)          18.0%          30.7%          16.4%
Setup / hold (flow)              +0.7 / +6.4 ps +6.0 / +9.0 ps +5.3 / +4.3 ps
Sign-off setup / hold            +4.4 / +5.6 ps not run         +18.9 / +0.5 ps
================================ ============== ============== ==============

The last column's sign-off figures come from ``signoff run
signoff/ice_top_macs2.toml --only slack,clocks,electrical`` on that layout
(top DEF ``55dd527ccec3``, 2026-12-23, 05:40 UTC), which passed all three
groups; its flat timing read +12.9 ps setup and +3.8 ps hold. The worst hold
end is ``rst_n`` into ``unpacker.bank_free[0]`` at +0.5 ps. The delay nets
first took their buffers' names, which cost them their parasitics in
sign-off's extraction. Named apart, the top (``51ce53fb8fb4``) has the same
timing, and the ``parasitics``, ``slack`` and ``electrical`` groups passed on
it.

A whole sign-off run of this top in the working build (``signoff run
signoff/ice_top_macs2.toml``, 07:12 to 08:11 UTC, without ``--record``)
passed 28 checks, ``slack`` among them (setup +19.2 ps, hold +0.9 ps), and
failed two:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail ice_tile: no run of its own has judged this GDS; see 'signoff help levels'
   FAIL  record       15 of 17 items passed, 0 s
           fail power_mw: 185.03, recorded as 436.73 (within 8.73)
           fail setup_slack_ns: 0.019213, recorded as 0.004375 (within 0.0136)

The tile's GDS had been written again after its own sign-off run (a trial of
a tree option rebuilt the tile's stages to the same DEF, ``8927c36d46e6``), so
no run of the tile had judged that file, and the top's power then counted no
tile. The release 1.2 run measured the top's power (below).

The top's power in the release 1.2 run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release 1.2 run (``runs/make_signoff.rst``, commit ``088e022``) signed off
the same top (DEF ``51ce53fb8fb4``) at 418.4 mW, setup +19.2 ps and hold
+0.9 ps. ``make power-breakdown-macs2`` on that run's instance table gives:

.. code-block:: text

   ice_top_macs2: power at the sign-off workload, the top's own cells and banks (mW)
   Group             Internal Switching   Leakage     Total   Share
   registers           15.757     0.388    0.0139    16.159   11.8%
   clock tree           8.280     6.970    0.0033    15.253   11.1%
   hold buffers         0.276     0.214    0.0020     0.493    0.4%
   repair buffers       0.775     3.519    0.0430     4.337    3.2%
   logic                0.477     1.092    0.0415     1.611    1.2%
   macros              95.289     0.801    3.0936    99.183   72.4%
   all                120.853    12.984    3.1973   137.034  100.0%

   ice_top_macs2: cells and area by kind
   registers           8868     3261.6
   clock tree          2427      273.7
   hold buffers        3175      258.0
   repair buffers     11809      874.0
   logic              23250     2250.4
   without taps       49565     6917.7 (and 36 macros)

   ice_top_macs2: standard cells by Vt
   LVT      11085   22.4%     1458.1
   RVT      30299   61.2%     4691.2
   SLVT      8145   16.4%      768.4

=============================================== ============== ==============
Top (sign-off, workload at TT)                  Release 1.1    Release 1.2
=============================================== ============== ==============
Power of the top                                436.7 mW       418.4 mW
Twelve tiles at the tile run's power            257.4 mW       233.3 mW
24 banks (Liberty power plus 2 mW each)         147.2 mW       147.2 mW
Top's own cells                                 32.2 mW        37.9 mW
of which the clock tree                         9.17 mW        15.25 mW
Top's cells (taps left out) / their area        48,850 /       49,565 /
                                                6,914.3 um2    6,917.7 um2
SLVT share (routed)                             18.0%          16.4%
Setup at SS / hold at FF                        +4.4 / +5.6 ps +19.2 / +0.9 ps
Cells of every level (placed)                   422,719        407,772
=============================================== ============== ==============

The derivative's power at the workload falls by 18.4 mW (4.2%): the twelve
tiles save 24.0 mW, and the top's own cells take 5.7 mW more, nearly all in
the clock tree, whose 1,472 delay buffers (two behind each of 736 leaves) and
their nets add 6.1 mW. That delay is the price of keeping the top's
registers in step with the gated tile's longer tree (section The derivative's
top); without it the top held 30.7% SLVT and failed the SLVT check. A tree
that balanced the top's registers against the tiles' own insertion delay
would need fewer stages; the tree builder does not do that, and the README
lists it as open.

Threshold swap at the tops
--------------------------

The tops laid out on the tiles of commit ``bb4f495`` (``runs/read_nets.rst``,
section Placed utilization) came out of routing with 31.8% (release 1.0's
configuration) and 34.6% (the derivative) of their cells SLVT, against the
specification's 25%, and failed the SLVT check. The repair after the tree
sizes every cell together, and at release 1.0's top it changed the threshold
of 11,225 cells while it won back 10.7 ps on 13 endpoints:

.. code-block:: text

   [INFO RSZ-0051] Resized 24150 instances: 11806 up, 0 up match, 1119 down, 11225 VT
   FAIL build/ice_top/pnr/final.def: 51119 cells (LVT 5607, RVT 29237, SLVT 16275), SLVT 31.8% against at most 25%

The router's own power recovery on the routed top changed no cell and took
the detailed wires off 29 nets, so it was not used. The tops' final report
now starts with a swap of their own (``flow/common/vt_swap.tcl``): each SLVT
cell, the cells with the most setup slack first, becomes its RVT twin of the
same footprint, and the swap stays only while the cell's pins and the drivers
of its inputs keep ``VT_SWAP_MARGIN`` of setup slack at the slow corner on the
flow's extraction. No wire changes, and slower cells only add hold slack.

=================================== ============== ==============
Top, flow's extraction              Release 1.0    Derivative
=================================== ============== ==============
Margin                              20 ps          45 ps
SLVT cells before / after           16,275 /       19,228 /
                                    2,730          4,565
SLVT share after                    5.3%           8.2%
Setup at SS before / after          +21.5 /        +19.3 /
                                    +18.9 ps       +19.1 ps
Hold at FF                          +6.7 ps,       +10.7 ps,
                                    unchanged      unchanged
=================================== ============== ==============

The derivative keeps 45 ps, since at 20 ps its flat timing missed by 1.97 ps
on four paths from the SRAMs into the tiles (``runs/flat_timing.rst``).
