Flat timing
===========

Sign-off times ``ice_top`` with each tile as a block that the tile's Liberty
views describe, and times the tile alone. The flat check times both levels
together. The top's routed netlist is linked with the tile's routed netlist
under each of the twelve ``ice_tile`` instances, the top's SPEF is read for the
top and the tile's SPEF once for each copy at its instance path, and the
mode's constraints are read behind a built tree. The check therefore sees the
clock path from the top's tree into every copy, and the tile's own register
paths under the top's clock.

Running the check
-----------------

You run it with ``make flat-timing``. The target runs four
sessions of the router, for the functional and the scan shift mode at the slow
and the fast corner, and then ``scripts/flat_timing.py``. Each session loads
the cell libraries of its own corner and the two SRAM libraries, but neither
the tile's views nor its LEF. Several corners in one session would mix their
delays. The sessions run one after the other on cores 13 and 14 with two
threads (``FLAT_CPUS``, ``FLAT_THREADS``). Each takes 40 to 80 s, depending on
the load of the machine, and up to 2.8 GB.

The inputs are the routed results in the two layout folders, unless you name
others with ``FLAT_TILE_DIR`` and ``FLAT_TOP_DIR``. A session is redone only
when the content of an input changes: the netlists and SPEFs of both levels,
the top's DEF, the mode's constraints, the script or the list of libraries.

Three parts of the session follow the top's sign-off rather than the router's or the SDC
procedures' own reading of a flat netlist:

* Port budgets count from the register nearest the mean clock arrival at the top's own
  registers, with the tiles' registers and the banks left out, as in the top's sign-off,
  where each tile is a block. The session reads the mode's constraints up to the SDC
  procedures, takes that register by sign-off's rule and reads the constraints whole with
  the pin written in. Every register counts into the mean at the edge that opens it (the
  8,820 flip-flops at the rising edge, the 48 lockup latches at the falling edge), each at
  the midpoint of its earliest and latest arrival. The reference is the register whose
  rising arrival lies nearest that mean, the first by name on a tie. The log and the report
  name the pin and the mean (``reference pin``, ``reference register mean``). Section Port
  reference compares them with sign-off's.
* Functional mode holds each copy's ``scan_in`` at 0, as the top's sign-off
  does (its ``[[inserted]]`` entry). With ``scan_en`` at 0 every scan flop
  takes D, so ``scan_in`` reaches no register and no output: the tile's
  equivalence proof shows it, with ``scan_en`` held at 0 and ``scan_in`` free
  in the routed netlist against the RTL, which reads no ``scan_in``. The path
  from the top's lockup latches into the tiles is a shift path, which the
  shift sessions time.
* The router's own delay for gate inputs that switch together is turned off, since
  sign-off's timer has no such delay. The setting stands in the tool include
  (``FLAT_TIMER_SETTINGS``), and a session refuses to run where it is not given. Section
  Paths inside the tiles gives the reason.

Each session writes ``build/flat/MODE_CORNER.rpt``. It begins with summary
lines, then has a table with one row for each tile copy, and ends with the
worst paths. The orientation of each copy is taken from the top's DEF (N is
R0, FS is MX). The groups of paths are:

=============== ===========================================================================
Group           Paths
=============== ===========================================================================
read            sample-file read selects and entries (``u_sample_rf``) to the D pins of
                the operand registers (``g_lane[0].u_cmac.a_*_q`` and ``b_*_q``)
tile to top     through an output pin of the copy
top to tile     through an input pin of the copy
inside tile     between registers of the copy
inside top      between the top's own registers, banks and ports
=============== ===========================================================================

The checker reads the four reports and judges:

=========================================== ==============================
Target                                      Judged in
=========================================== ==============================
Setup slack of at least 0                   each mode, at the slow corner
Hold slack of at least 0                    each mode, at the fast corner
Six copies in R0 and six in MX              every session
Parasitics on every net that has a load     every session
=========================================== ==============================

It exits with 0 when all are met, with 1 and a FAIL line for each miss, and
with 2 when a report is missing, truncated or cannot be parsed. Unused
outputs, such as some full-adder carries, have no net in the SPEF, so a driver
without parasitics counts only where its net has a load.

Layouts
-------

Both tops were timed with the same tile, from
``build/ice_tile/pnr/results/asap7/ice_tile/base/`` (netlist ``7abb9ee7eb73``,
SPEF ``7357eb981a42``). A hash is the first 12 hex digits of the file's
SHA-256.

============= ============================================================== ================ ======================
Top           Folder                                                         Netlist          Flow's final slack
============= ============================================================== ================ ======================
Taller spine  ``build/route_scratch/tall/work/results/asap7/ice_top/base/``  ``19845216d896`` setup -9.0, hold +8.2
Rebuilt       ``build/ice_top/pnr/results/asap7/ice_top/base/``, 18:17 UTC   ``f30557ecfd1b`` setup +3.1, hold +9.9
============= ============================================================== ================ ======================

The rebuilt top's folder was written again while the check was developed, so
its results of 18:17 were copied to ``build/flat/top_rebuilt/`` and timed
there. At 18:25 the folder was written once more (netlist ``cf8b3df1aaea``).
That netlist differs only in the names of clock-bank nets. The flow's report,
and every flat figure of the default run on it, are the same as at 18:17.

Results
-------

Slacks are in ps. The figures of the corner that is not judged are given for
reference.

============= ===== ====== ========= ========= ======= ======== =======
Top           Mode  Corner Setup WNS Setup TNS Failing Hold WNS Failing
============= ===== ====== ========= ========= ======= ======== =======
Taller spine  func  slow   -6.7      -6.7      1       +18.9    0
Taller spine  func  fast   +161.3    0         0       +6.2     0
Taller spine  shift slow   +2,148.9  0         0       +18.9    0
Taller spine  shift fast   +2,322.2  0         0       +6.2     0
Rebuilt       func  slow   +5.2      0         0       +18.9    0
Rebuilt       func  fast   +168.3    0         0       +6.2     0
Rebuilt       shift slow   +2,166.1  0         0       +18.9    0
Rebuilt       shift fast   +2,329.2  0         0       +6.2     0
============= ===== ====== ========= ========= ======= ======== =======

The checker passes the rebuilt top and fails the taller spine:

.. code-block:: text

   flat_timing: FAIL: func setup at slow: worst slack -6.7 ps, total -6.7 ps, 1 failing endpoint
   flat_timing: 3 of 4 timing targets met, 1 failure

On both tops the worst setup path leaves a tile: on the taller spine from
``tile_bay[4].tile/part_data[45]`` into ``reduction.pair_im_sum[75]``, on the
rebuilt top from ``tile_bay[10].tile/avg_rdata_q[58]`` through ``scan_out[2]``
into the lockup latch ``scan_lockup_6_132``. The flow's report names the same
endpoints. The worst hold path at the fast corner lies inside every tile
copy, from ``u_acc_rf.g_entry[12].value[30]`` to
``u_acc_rf.g_entry[11].value[5]``.

Read paths by orientation, functional mode (worst over the six copies of each):

============= ====== ======== ======== ======= =======
Top           Corner Setup R0 Setup MX Hold R0 Hold MX
============= ====== ======== ======== ======= =======
Taller spine  slow   +45.6    +45.8    +144.5  +144.5
Taller spine  fast   +340.5   +340.8   +68.3   +68.3
Rebuilt       slow   +45.7    +45.8    +144.5  +144.5
Rebuilt       fast   +340.7   +340.8   +68.3   +68.3
============= ====== ======== ======== ======= =======

The copies read from +45.6 to +46.8 ps of setup. The mirrored copies are
within 0.1 ps of the upright ones, since every copy has the same netlist and
parasitics, and both ends of a read path see the same clock at the tile pin.

The rebuilt top's other groups, functional mode, setup at the slow corner and
hold at the fast one:

============ ======== ======== ======= =======
Group        Setup R0 Setup MX Hold R0 Hold MX
============ ======== ======== ======= =======
tile to top  +23.9    +5.2     +34.2   +35.8
top to tile  +56.1    +44.7    +63.9   +70.0
inside tile  +11.5    +11.5    +6.2    +6.2
inside top   +23.2             +9.9
============ ======== ======== ======= =======

Against the flow's report
-------------------------

============================= =============== =============== =============== ===============
Figure                        Taller, flow    Taller, flat    Rebuilt, flow   Rebuilt, flat
============================= =============== =============== =============== ===============
Setup, slow                   -9.0            -6.7            +3.1            +5.2
Hold, fast                    +8.2            +6.2            +9.9            +6.2
Hold, fast, top's own paths   +8.2            +8.2            +9.9            +9.9
Hold, slow, top's own paths   +23.9           +23.9           +25.6           +25.6
============================= =============== =============== =============== ===============

On the top's own paths the flat figures equal the flow's. Across the tile's
pins the flat paths read about 2 ps better than the views give. On the
rebuilt top's worst path the view takes 386.8 ps from the tile's clock pin to
``scan_out[2]``, where the flat path takes 384.6 ps, with the same 17.7 ps of
reconvergence credit.

The flat hold of 6.2 ps lies inside the tiles, which the flow's report of the
top cannot see. The tile timed alone, at the fast corner in a session of its
own, reads the same 6.2 ps on the same path, so flat timing takes nothing off
the tile's hold here.

Inside the tiles, setup reads worse flat than alone. The flat worst, 11.5 ps
from ``u_control.stage_q[2]`` to ``u_control.sample_read_index[9]`` of
``tile_bay[0].tile``, reads 39.6 ps when the tile is timed alone, with the
same clock skew and the same parasitics. The difference lies in two gates,
``_38118_`` (16.9 ps slower flat) and ``remap3538`` (10.9 ps). On the first,
the router adds 16.2 ps for inputs that switch together in the flat session,
and nothing in the tile's own. The copies also differ from each other, from
11.5 to 23.3 ps, although they share netlist and parasitics. With that delay
left out, in a trial outside the check, every copy read 26.7 ps inside at the
slow corner, the read paths +46.1 ps of setup and +152.8 ps of hold, and the
top's own paths +27.4 ps of setup. The check has left that delay out
since (section Paths inside the tiles).

A bad input
-----------

``make flat-timing-bad`` cuts the tile's SPEF after its first
1,000 of 32,213 nets and runs the functional session at the slow corner with
it. The copies then keep the parasitics of only those nets, setup reads
+16.8 ps instead of +5.2, and the checker refuses it:

.. code-block:: text

   flat_timing: FAIL: func slow: 366588 nets with loads have no parasitics
   flat_timing: met: func setup at slow: worst slack 16.8 ps, total 0.0 ps, 0 failing endpoints
   flat_timing: 1 of 1 timing targets met, 1 failure
   flat_timing refused the cut parasitics

A truncated report, a missing one and a summary line with an unreadable value
each ended the checker with 2.

Session times
-------------

Wall time of each session as make printed it. Other sign-off and layout jobs
were running on the other cores.

============= =========== =========== ============ ============
Top           func, slow  func, fast  shift, slow  shift, fast
============= =========== =========== ============ ============
Taller spine  62 s        62 s        41 s         48 s
Rebuilt       56 s        78 s        60 s         56 s
18:25 folder  44 s        39 s        42 s         44 s
============= =========== =========== ============ ============

Final layouts
-------------

CI timed the layouts of commit ``dfc5aa3`` (tile netlist ``af8d0711ce78``,
built at commit ``3825bb7``, top netlist ``978431ef6018``) from a clean
checkout, and the checker met all four targets:

===== ====== ========= ======== ================ ================
Mode  Corner Setup WNS Hold WNS Read paths, R0   Read paths, MX
===== ====== ========= ======== ================ ================
func  slow   +5.0      +19.0    +50.3 setup      +50.3 setup
func  fast   +166.2    +7.2     +65.6 hold       +65.6 hold
shift slow   +2,167.5  +19.0
shift fast   +2,327.1  +7.2
===== ====== ========= ======== ================ ================

The worst setup path lies inside a north tile (+5.0 ps, +12.5 ps in the south
ones), and the paths between the tiles and the top keep +6.6 ps (tile to top)
and +40.7 ps (top to tile) at the slow corner and +35.8 ps of hold at the
fast one. The worst hold path lies inside the tiles, at +7.2 ps, as in the
tile's own report. The flow's own reports of the two levels read +17.6 ps and
+4.3 ps of setup, so the tile loses 12.6 ps in the flat session, mostly to the
delay that the timer adds for inputs that switch together.

Not checked
-----------

* Coupling capacitance counts as grounded, and the coupling between the top's
  wires over a tile and the tile's own wires is in neither SPEF.
* The typical corner, slew, capacitance and pulse-width limits.
* Sign-off's own reference pin. The session takes its pin by sign-off's rule from its own
  arrivals, which differ from sign-off's (section Port reference).

Full-rate derivative
--------------------

The derivative's top is timed flat in the same way (``make flat-timing-macs2``,
sessions in ``build/flat_macs2``), with the derivative's tile netlist and
SPEF read into each of its twelve copies.

==================================== ============ ============ ============ ============
Derivative layout                    Func setup   Func hold    Shift setup  Shift hold
                                     (slow)       (fast)       (slow)       (fast)
==================================== ============ ============ ============ ============
First tile and top (``dff01bd``)     -8.1 ps      +0.2 ps      +2,204.3 ps  +0.2 ps
Tile with 30 ps setup margin, top    -9.8 ps      +0.9 ps      +2,151.1 ps  +0.9 ps
without rebuilt logic
Same tile, top without rebuilt       -17.7 ps     -0.5 ps      +2,143.2 ps  -0.5 ps
logic or buffer removal
Same layout, functional mode holds   +12.3 ps     -0.5 ps      +2,143.2 ps  -0.5 ps
``scan_in`` as sign-off does
Same layout, port budgets from the   +8.7 ps      +4.5 ps      +2,143.2 ps  +4.5 ps
top's own registers
==================================== ============ ============ ============ ============

The last three rows are one layout: the tile's final DEF hashes to
``fd63975b02d6`` and the top's to ``84b99c393957`` (SHA-256, first 12
digits), the layout that ``make flat-timing-macs2`` timed on 2026-12-22 from
21:52 UTC. A trial between them that gave the top's hold repair 15 ps of
margin in place of 10 was taken back without flat timing: the repair found
1,504 ends under the margin, inserted 2,868 hold buffers and could not reach
it, and the routed top's own report fell to +2.2 ps setup and -0.9 ps hold
(from +0.7 and +6.4 ps).

*Paths inside the tiles.* In the first run the 8 failing ends lay inside the
tile copies, between ``u_control`` registers, with the same tile timing
+18.9 ps on its own. The same path read +25.1 ps in copy 5 and -8.1 ps in
copy 8: equal input slews and loads, but up to 11 ps more delay in three of
its gates (``remap4601`` 13.5 against 24.5 ps). These gates have conditional
arcs in the library, and each copy's tied ``tile_index`` and its own input
timing set their side inputs differently, so the timer picks other arcs or
adds other delays for inputs that switch together (section Against the flow's
report). The two were told apart later (section Paths inside the tiles). The tile's repair now keeps 30 ps in
hand (``SETUP_SLACK_MARGIN`` in ``flow/ice_tile_macs2/config.mk``), and the
paths inside the tiles read +16.4 ps (R0) and +29.8 ps (MX) since.

*Scan paths into the tiles.* The remaining setup misses run from the top's
lockup latches into each tile's ``scan_in`` and through the tile's hold
buffers to the first scan flop's SI pin:

.. code-block:: text

   Startpoint: scan_lockup_11_494 (negative level-sensitive latch clocked by clk)
   Endpoint: tile_bay[2].tile/avg_rdata_q[31]$_DFF_P_
        339.1  339.1   clock clk (fall edge)
   ...  tile_bay[2].tile/hold8784 ... hold12709 (five hold buffers, 175 ps)
                -9.8   slack (VIOLATED)

A lockup latch opens on the falling edge, so these paths have half a period
in functional mode, while the tile pads its scan input for hold against a
minimum input delay of 0 ps. The library's unconditional setup check on SI is
timed whatever ``scan_en`` holds, so functional mode times a path that only
shift mode uses. The routed top's own report, which times the tile by its
view, reads +0.7 ps. No constraint was changed for it then, and the miss was
listed in ``tb/pending`` as ``flat_timing_macs2`` until the next run.

The scan-path misses came from a path that functional mode does not use: the
top's sign-off holds the tiles' ``scan_in`` at 0 in that mode, and the flat
session now does the same, with the tile's equivalence proof as its reason
(section Running the check). Setup then read +12.3 ps.

*Hold.* The same layout missed hold by 0.5 ps at three ends from ``rpt_ready``
into ``report_packer.rpt_data``, while the routed top's own report read
+6.4 ps there. Those ends' input delay counted from the register that the
procedures took nearest the mean of all 113,376 registers of the session, the
tiles' too; the top's sign-off and its hand-off constraints count from the
mean of the top's own. Counted from the top's own registers, as now, the
worst hold end is ``rst_n`` at +4.5 ps in both modes and the ``rpt_ready``
ends meet.

Paths inside the tiles
----------------------

The copies differ from the tile alone, and from each other, by their tied
``tile_index``. You can see it on the derivative's release 1.1 layout (tile DEF
``fd63975b02d6``, top DEF ``84b99c393957``, copied to ``build/rv1/layouts/``),
timed on 2026-12-23 in scratch sessions of the router at the slow corner. The
tile alone is the tile's routed netlist and SPEF with its functional SDC. In it
the path from ``u_control.stage_q[8]`` to ``u_control.sample_read_index[2]``
reads +61.8 ps, and in the copies from +16.4 ps (copy 1) to +51.1 ps (copy 4).
The clock is not the cause, since after reconvergence credit both sessions give
the path the same 35.6 ps of skew.

.. code-block:: text

   tile alone   238.11 ^ u_control.stage_q[8]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
                875.06 ^ u_control.sample_read_index[2]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
                  5.60   clock reconvergence pessimism
                 61.77   slack (MET)
   copy 1       641.08 ^ tile_bay[1].tile/u_control.stage_q[8]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
               1232.58 ^ tile_bay[1].tile/u_control.sample_read_index[2]$_DFF_P_/CLK (SDFHx2_ASAP7_75t_R)
                 51.07   clock reconvergence pessimism
                 16.41   slack (MET)

The data path takes 45.4 ps more in copy 1, 45.2 ps of it in four gates, with
the same loads in both sessions (late delays in ps):

===================== ============= ========== ======
Arc                   Cell          Tile alone Copy 1
===================== ============= ========== ======
``_45239_`` C to Y    AO221x1       38.6       45.6
``_45242_`` A3 to Y   AO331x1       38.5       50.3
``_45243_`` C to Y    AOI221xp5     26.9       42.1
``_45257_`` C to Y    AND4x1        35.2       46.3
===================== ============= ========== ======

``report_dcalc`` shows that both sessions take the slowest of the conditional
arcs from the same tables. On top of the table delay the router adds its delay
for inputs that switch together: 6.7 ps on ``_45239_``, where the tile
alone adds none, and 13.5 ps on ``_45242_``, against 3.7 ps. Each candidate was
then removed in turn:

===================================================================== ============== ==============
Trial                                                                 Path above     Worst inside
===================================================================== ============== ==============
Tile alone                                                            +61.8          +37.3
Tile alone, clock source latency of copy 1 (358.8 early, 404.3 late)  +61.8          +37.3
Tile alone, the same latency without its early and late spread        +61.8          +37.3
Tile alone, ``tile_index`` held at 1, copy 1's value                  +16.4          +16.4
Tile alone, ``tile_index`` held at 4, copy 4's value                  +51.1          +37.3
Flat, the twelve copies                                               +16.4 to +51.1 +16.4 to +37.3
Flat, without the delay for inputs that switch together               +68.8          +37.4
Tile alone, without it                                                +68.8          +37.4
Tile alone in sign-off's timer (``sta``), ``tile_index`` free or held +68.9          +37.5
===================================================================== ============== ==============

In sign-off's timer ``tile_index`` was held at 1, 4 and 10.

Without that delay the copies read +68.76 to +68.83 ps on the path, within
0.04 ps of the tile alone, so the clock latency and slew at each copy's clock
pin (363 to 372 ps early, 411 to 420 ps late, 19 to 35 ps of slew),
reconvergence credit, the input pins and the arcs make no difference. Holding
the tile alone's ``tile_index`` at each copy's value gives that copy's worst
inside path to 0.03 ps, for eleven of the twelve copies (ps):

====== ============= =========================== =================
Copy   Flat, before  Tile alone, copy's index    Flat, after
====== ============= =========================== =================
0      +33.1         +33.1                       +37.4
1      +16.4         +16.4                       +37.4
2      +18.4         +18.4                       +37.4
3      +27.3         +27.3                       +37.4
4      +37.3         +37.3                       +37.4
5      +37.3         +37.3                       +37.4
6      +36.2         +36.2                       +37.4
7      +31.7         +31.7                       +37.4
8      +29.8         +29.8                       +37.4
9      +36.7         +36.7                       +37.4
10     +32.7         +37.3                       +37.4
11     +30.4         +30.4                       +37.4
====== ============= =========================== =================

``tile_index`` reaches only ``tile_index_q``, whose D is tied in each copy, and
the router reads the index through these registers into the gates behind them.
In copy 10, and in copy 2 on the same path, the adder path from
``u_fold.addend_r_q[18]`` to ``u_fold.total_q[54]`` reads +32.7 ps against
+58.4 ps in the tile alone at every index, because the router adds 12 ps at
each of ``_52476_`` (a full adder) and ``_52481_``. In copies 3, 4 and 9 it
adds the second only (+45.5 ps), and in the other copies and the tile alone
neither. The inputs of both gates arrive alike in every copy relative
to each other, and neither the clock latency, holding ``scan_in`` nor cutting
the copy's input buffers changes it. That case was not traced further. It comes
from the same delay and goes with it.

*Fix.* The fix lies in the flat session. Sign-off's timer has no delay for
inputs that switch together, and in it the tile alone reads the same with
``tile_index`` free and held, so the tile's sign-off already bounds every copy,
and no line in the tile's constraints could change that. A case analysis on
``tile_index`` would also hold only one of the twelve values. The flat session
now times without that delay, as sign-off does, and every copy of the
derivative reads +37.4 ps inside, the same as the tile alone with the same
setting (+37.3 ps with the router's default). This cause therefore needs none
of the 30 ps of ``SETUP_SLACK_MARGIN`` in the derivative tile's configuration.
Whether the tile still meets its own targets with less margin is for its next
layout run to show.

In release 1.0 every copy reads +19.6 ps inside after the fix, against +17.6 ps
for the tile alone with either setting. Release 1.0's tile drives two clock
buffers straight from its clock port, so on its worst path the launch and
capture clocks part at the port. The tile alone then takes no reconvergence
credit (0.0 ps) for the early and late delay of the port's driving cell (13.9
and 16.1 ps). In the flat session the two clocks part inside the tile, behind
the top's tree, and take 42.7 ps of credit, so the tile alone is the more
pessimistic by those 2.2 ps.

Port reference
--------------

The flat session counts the same registers as the top's sign-off, 8,868 at
every corner of both tops, and takes its pin by the same rule (section Running
the check). The lockup latches move the flat mean by 0.14 ps or less. The pins
still differ from sign-off's, which were read from the ``nearest`` lines of
release 1.1's sign-off runs (``/var/cache/rel11b/build/signoff/``):

=========== ====== ================================= ======================================= ========================================
Top         Corner Sign-off                          Flat, before                            Flat, after
=========== ====== ================================= ======================================= ========================================
Derivative  slow   ``spine.bay_cmd_op[15]``          ``report_packer.held_subband[2]``       ``normalizer.term_vi[0]``
Derivative  fast   ``normalizer.lane_re[49]``        ``normalizer.y_re[57]``                 ``normalizer.collect_bank``
Release 1.0 slow   ``divider.triple[1]``             ``report_packer.held_eigenvector[462]`` ``normalizer.vector[563]``
Release 1.0 fast   ``normalizer.eigenvector[123]``   ``report_packer.held_eigenvector[207]`` ``report_packer.held_eigenvector[206]``
=========== ====== ================================= ======================================= ========================================

Each pin is a register's clock pin (``CLK``), and each mode takes the same pin
as the functional mode. The means of the register arrivals, in ps:

=========== ====== ========= ============== ============== =====
Top         Corner Sign-off  Flat, before   Flat, after    Gap
                             (8,820)        (8,868)
=========== ====== ========= ============== ============== =====
Derivative  slow   612.27    606.22         606.36         -1.49
Derivative  fast   373.61    367.16         367.24         -0.23
Release 1.0 slow   535.71    532.99         533.05         -0.78
Release 1.0 fast   334.28    330.29         330.35         -0.84
=========== ====== ========= ============== ============== =====

The gap is how far the flat pin lies from sign-off's mean in sign-off's own
timing.

The rule is the same, and the arrivals are not. At the slow corner of the
derivative every one of the 8,868 registers has its clock 4.0 to 9.2 ps earlier
in the flat session than in sign-off (5.9 ps on average, with a standard
deviation of 1.2 ps). The driver of the clock port alone takes 15.4 ps there
on the early rising edge and 23.6 ps in sign-off, which extracts its own
parasitics and reads each tile as its view. Sign-off has 24 registers within
0.01 ps of its mean, so which of them lies nearest cannot follow from arrivals
that agree to a picosecond. In
the flat session sign-off's pin lies 1.94 ps before the flat mean.

The difference cannot hide a miss. The reference enters only the paths that
start at an input or end at an output of the top, and none of those passes a
tile pin. In both modes at the slow corner the flat session finds no path from
an input through a tile's input pin, or from a tile's output pin to an output.
They are therefore paths of the top's own logic, which the top's sign-off times
on the same netlist from its own pin, so a miss there fails sign-off whatever
the flat session reads. The paths that only the flat check times, inside the
tiles and across their pins, count from no reference. For scale, with sign-off's
pin written into the flat session, the derivative's worst input path reads
+10.2 ps of setup and +24.8 ps of hold at the slow corner, against +9.0 and
+27.6 ps with the flat pin. Registers near the mean have 76 to 81 ps between
their early and late arrival, so two pins with the same midpoint can move the
budgets by about 3 ps.

Runs after both changes
-----------------------

``make flat-timing`` ran on 2026-12-23 with ``FLAT_TILE_DIR`` and
``FLAT_TOP_DIR`` at the copies of the release 1.1 layouts, on cores 10 and 11,
with the tool include's setting given on the make command line. The derivative
is tile DEF ``fd63975b02d6`` and top DEF ``84b99c393957``, release 1.0 tile DEF
``5a108bc2ae9d`` and top DEF ``54be2cce9cd8``. Slacks in ps:

=================== =========== ========= ========= ============ ========== ============= ============
Top                 Run (UTC)   Func      Func hold Shift setup  Shift hold Inside tile   Inside tile
                                setup     (fast)    (slow)       (fast)     setup R0      setup MX
                                (slow)
=================== =========== ========= ========= ============ ========== ============= ============
Derivative          before,     +8.7      +4.5      +2,143.2     +4.5       +16.4         +29.8
                    03:19
Derivative          reference   +9.0      +5.0      +2,143.2     +5.0       +16.4         +29.8
                    only, 03:37
Derivative          after,      +9.0      +5.2      +2,143.2     +5.2       +37.4         +37.4
                    03:52
Release 1.0         before,     +5.0      +7.2      +2,215.5     +7.2       +5.0          +12.5
                    03:21
Release 1.0         after,      +15.5     +7.2      +2,215.5     +7.2       +19.6         +19.6
                    03:54
=================== =========== ========= ========= ============ ========== ============= ============

The checker met all four targets in every run. In the derivative the worst
hold end at the fast corner is now inside the tiles (``u_acc_rf``, +5.2 ps, as
before), and the top's own worst rose from +4.5 to +6.4 ps. ``make
flat-timing-bad`` still refuses the cut parasitics on both layouts:

.. code-block:: text

   flat_timing: FAIL: func slow: 481356 nets with loads have no parasitics
   flat_timing: met: func setup at slow: worst slack 9.0 ps, total 0.0 ps, 0 failing endpoints
   flat_timing: 1 of 1 timing targets met, 1 failure
   flat_timing refused the cut parasitics

Not run: the sessions on the layouts in ``build/``, which were being rebuilt,
CI, and a layout of the tile with less setup margin. The arrivals were compared
register by register at the derivative's slow corner only. The register-file
note's sessions read the layout with the same script, so they take the new
reference, but their make file passes no timer setting, and they still time
with the router's delay for inputs that switch together.

The reset-to-ready path and scan_en
-----------------------------------

The sessions now also time the path from the ``rst_n`` pin to the
``smp_ready`` pin, which the sample port's reset gate makes, and then leave
it out of the other figures. Both of its budgets count from the reference
register, whose clock the router's timer takes late at one end of the path
and early at the other, so the session gives that difference back, as the
common path of one register's clock, and the checker holds the path to 0 ps
of setup slack at SS and hold slack at FF (``runs/port_reset.rst``). In scan
mode the sessions report how long ``scan_en`` takes from its pin to every SE
pin, and the checker holds the late figure to the 2,980 ps that its budget
leaves (``runs/scan_enable.rst``). ``make flat-timing-bad`` now also refuses
a report whose reset-to-ready slack is set to -1.0 ps:

.. code-block:: text

   flat_timing: FAIL: func setup at slow, rst_n to smp_ready: slack -1.0 ps with the reference register's 70.0 ps given back
   flat_timing refused the reset-to-ready path 1 ps short

On the layouts of commit ``ae38bc1`` (``make flat-timing`` and ``make
flat-timing-macs2-check``):

=============================================== ================== ==================
Figure                                          Release 1.0's      Derivative
                                                configuration
=============================================== ================== ==================
Setup at SS / hold at FF, every other path      +15.7 / +4.7 ps    +13.7 / +8.6 ps
Reset to ready, setup at SS / hold at FF        -0.0 / +20.4 ps    +0.6 / +20.1 ps
Reference register's difference, SS / FF        70.0 / 41.6 ps     78.2 / 46.4 ps
scan_en settling at SS / FF                     1,302.4 / 691.9 ps 1,518.7 / 885.4 ps
=============================================== ================== ==================

The checker took every target of both configurations as met, but the
release 1.0 path's -0.0 ps was a slack between -0.05 and 0 ps that the report
had rounded to one decimal. The next section mends that.

Slacks judged unrounded
-----------------------

The session wrote every figure with one decimal, after adding the reference
register's credit to a slack already rounded, and the checker compared that
text with 0. A slack of -0.04 ps was written as -0.0, which Python reads as a
zero that meets ``>= 0``. The session now rounds every slack and the total
negative slack down to 0.0001 ps, from unrounded values, rounds the late
settling of ``scan_en`` up and the period down, and the checker takes any
figure written with a minus sign as negative. The changed checker refused the
release 1.0 report of commit ``ae38bc1`` as it stood, and the new session read
the path on that layout at -0.0378 ps:

.. code-block:: text

   flat_timing: FAIL: func setup at slow, rst_n to smp_ready: slack -0.0 ps with the reference register's 70.0 ps given back
   flat_timing: FAIL: func setup at slow, rst_n to smp_ready: slack -0.0378 ps with the reference register's 69.9687 ps given back

``make flat-timing-bad`` also refuses copies of the report with the
reset-to-ready setup slack at -0.01 ps and the worst setup slack at -0.0001
ps:

.. code-block:: text

   flat_timing: FAIL: func setup at slow, rst_n to smp_ready: slack -0.01 ps with the reference register's 69.9687 ps given back
   flat_timing refused reset to ready setup at -0.01 ps
   flat_timing: FAIL: func setup at slow: worst slack -0.0001 ps, total 0.0000 ps, 0 failing endpoints
   flat_timing refused setup worst slack at -0.0001 ps

On the layouts of commit ``12c8c31`` (the tiles' new read-net split,
``runs/read_nets.rst``, and the tops' threshold swap; the derivative's top
from commit ``6e9c7cc``), ``make signoff`` ran ``make flat-timing``, the
derivative's sessions ran with its layout folders, and the checker met every
target of both:

=============================================== ==================== ====================
Figure                                          Release 1.0's        Derivative
                                                configuration
=============================================== ==================== ====================
Setup at SS / hold at FF, every other path      +16.2124 / +5.3899   +16.9667 / +4.4748
                                                ps                   ps
File reads, setup at SS / hold at FF, R0        +68.6557 / +62.4842  +36.0714 / +51.5545
                                                ps                   ps
File reads, setup at SS / hold at FF, MX        +68.6557 / +62.4843  +36.1828 / +51.6212
                                                ps                   ps
Reset to ready, setup at SS / hold at FF        +1.0540 / +19.8063   +0.7856 / +19.9445
                                                ps                   ps
Reference register's difference, SS / FF        74.0049 / 43.8247 ps 78.5277 / 46.8579 ps
scan_en settling at SS / FF                     1,564.0455 /         1,827.5960 /
                                                841.7042 ps          990.6109 ps
=============================================== ==================== ====================

With the derivative top's swap at 20 ps of margin, as release 1.0's, four
paths from the SRAMs into the tiles missed setup in flat timing:

.. code-block:: text

   flat_timing: FAIL: func setup at slow: worst slack -1.9706 ps, total -3.9496 ps, 4 failing endpoints

Those paths run through three slew buffers of the top into the tile's port,
and the tile's timing view reads them over 20 ps better than the flat session
does, as it reads other paths into the tile copies. The derivative's swap
keeps 45 ps, and the sessions above are of that layout.

The reset-to-ready margin stays about 1 ps, and sign-off's own figure for the
path is in ``runs/port_reset.rst``.
