Placed timing of the top at MACS = 1
====================================

The top places its own logic in the spine between the two rows of tiles:
the stream units and the configuration at the west end, the report packer at
the east end, each bay's adders and registers in its bay, and the centre units
(sequencer, reduction, normalizer, divider) where the placer puts them. The
die follows from the tile: 652.968 x 224.640 um for a tile of 100.440 x
67.500 um, with a spine of 89.64 um. Slack is read at the slow corner after
placement and its setup repair, with ideal clocks, scan flops and clock gates
in, the 5% derates and 20 ps of setup uncertainty, against
``flow/constraints/ice_top_flow.sdc``. ``make ice_top-place`` writes
``place_timing.rpt``, whose last part groups the worst 2,000 endpoints by the
units they run between (``scripts/path_summary.py``).

Steps
-----

================================================================ ========= =========== ============
Step                                                             WNS       TNS         RTL
================================================================ ========= =========== ============
First placement, MACS = 2                                        -743.4 ps -662,543 ps committed
First placement of the revised RTL, MACS = 1                     -1,391.7  -370,534    first revision
Setup repair after placement, which the top had lacked           -242.3    -61,728     first revision
Bay logic in regions the size of a bay                           -3,019.6  -3,577,073  first revision
Bay logic in strips at the bay's partial pins                    -250.9    -58,019     first revision
Bay logic in a small square region at the bay's partial pins     -239.8    -36,807     first revision
Tile port paths tightened, tile and top synthesized again        -356.0    -46,444     ``e8a8637``
Synthesis aiming at 80% of the period                            -213.3    -37,689     ``e8a8637``
Reset and report pipelined in the RTL, port units with the logic -150.8    -43,811     working copy
in front of their registers
The same flow on the next working copy                           -125.4    -35,044     working copy
Normalizer products in carry-save form, divider step registered  +23.6     0           working copy
================================================================ ========= =========== ============

Each row keeps the changes above it, except the regions the size of a bay
and the strips, which were dropped at once.

Causes found in the layout
--------------------------

*No setup repair.* The top's configuration named no hook after detailed
placement, so the placed top was never repaired for setup, and long wires kept
the repair of slew alone: 2 ns of buffers on one path of 1,146 um. The top now
runs ``flow/common/post_place.tcl``, as the tile does.

*Bay logic.* The bay adders and bay registers went wherever the placer liked,
and a path from a tile's ``part_data`` pin to its bay register ran 327 um.
``flow/ice_top/regions.tcl`` now collects, for each bay, the logic from its
tiles' outputs to the next registers and from their inputs back to the
registers before them, and holds it in a region at the middle of the spine,
centred on the tiles' partial-sum pins and about 20 um square. A region keeps
other cells out, so regions the size of a whole bay pushed the centre units
into the channels between the tile columns (-3 ns).

*Port units.* The netlist names registers only, so the west and east regions
held registers and left their logic free. The report's word multiplexer then
stood beside its sources at the centre, and a path from the beat counter ran
1,026 um to the centre and back. The regions now take in the logic in front of
their registers as well.

*Tile port paths.* A tile's outputs left it 137 to 205 ps after the clock, so
the bay adders lost most of their cycle before they started. The tile's layout
constraints (``flow/constraints/ice_tile_flow.sdc``) now ask its port paths for
118 ps out and 138 ps in, which moved its port registers to the pins: the
outputs now leave 65 to 76 ps after the clock. The tile's own budgets, which
sign-off reads, are unchanged.

*Synthesis aim.* The estimate of synthesis met the clock with up to 54 ps to
spare, but the placed paths came out 150 to 250 ps slower, and synthesis had
spent the spare time on area. The top now aims at 80% of the period. On the
same RTL the worst path went from -356.0 to -213.3 ps, at about the same size
(29,389 cells against 29,531).

Result
------

The run before the last had five unit pairs under zero, all logic between
registers that stood within 26 to 202 um of each other. Wires took 5 to
43 ps of those paths, so the layout had no more to give, and the changes
asked of the RTL for them are in the record of those changes:

.. code-block:: text

    slack ps  ends cells bufs     um cell ps wire ps  start unit -> end unit: worst path
      -125.4   189    17    2     26     689       5  normalizer -> normalizer: normalizer.term_vq[3] -> normalizer.product_q[16]
      -125.2   125    20    1    102     693      13  reduction -> reduction: reduction.saved_re_carry[18] -> reduction.out_length[1]
      -111.4   282    20    5    202     634      43  reduction -> normalizer: reduction.out_length[2] -> normalizer.sticky_i[7]
       -72.6    11    16    2     66     632       5  divider -> divider: divider.trace_out[0] -> divider.state[1]

With those changes in the RTL, the last run (netlist ``053870b00060``,
32,757 cells) meets the clock after placement:

.. code-block:: text

   worst setup slack (slow): 23.6 ps
   total negative slack (slow): 0.0 ps
   worst hold slack (fast): -15.9 ps
   normalizer.product_carry[25]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  617.21  593.63   23.58 (MET)

The tile meets it with 1.8 ps, so both levels are inside the -34 ps that this
stage allows. The CI run that followed, from a clean clone with the next
working copy of the RTL (netlist ``ce0fd6141503``), placed the top with
30.3 ps to spare and the tile with the same 1.8 ps. Hold at the fast corner is -15.9 ps before any hold repair,
which waits for the clock tree. The placed top has 13.0% SLVT cells. The CI
run on the committed RTL, whose paths missed by more, came to 23.2% against
the limit of 25%, so the share must be watched once the clock tree's repairs
come in.

Views and early checks
----------------------

The tile's layout now writes a typical view beside the slow and fast ones,
each in a session of its own from the placed tile's SDC without
``set_driving_cell``. With it the top's sign-off configuration reads a view
for every corner, and both early checks pass on the placed DEFs:

.. code-block:: text

   SIGNOFF PARTIAL ice_tile (not signed off): 5 passed; not run: design, ...
   figures: timed_endpoints=29928 exceptions=2 excepted_endpoints=0
   SIGNOFF PARTIAL ice_top (not signed off): 5 passed; not run: design, ...
   figures: timed_endpoints=49338 exceptions=2 excepted_endpoints=0

Lock, placement (taps), exceptions, constrained and sdc passed at both
levels, in 5.2 and 3.2 minutes on four cores.

Not checked
-----------

The RTL was still being revised while these runs were made, so the last three
rows come from working copies of ``rtl/`` that were not committed when they
ran; the bench was not run on the last of them here. Placed
timing uses ideal clocks and placement wires. The tile's placement of the second ``e8a8637`` row
served all later top runs; placed again with the same inputs, it gave the
same views to the byte.

Placed slack after the read-net repair
--------------------------------------

The top is synthesized against the routed tile's slow view. The tile's
read-net repair (commit ``188adac``, record Register-file read nets) moved
that view's figures by up to 0.07 ps, and synthesis then gave a different top
netlist, 31,730 cells in place of 31,983. That netlist placed worse. CI's
clean clone of ``188adac`` read:

.. code-block:: text

   place_slack: FAIL: worst setup slack -223.9 ps (total -8535 ps) against at least -34 ps
   path_summary: 2000 paths read, 227 under 0 ps, 13 unit pairs
      -223.9     1    13   12    507     688      81  divider -> report_packer: divider.meta_out[28]$_DFFE_PP_/QN -> report_packer.held_error_count[11]$_DFFE_PP_/D
      -215.9    19    14    9    349     639      51  normalizer -> spine: normalizer.window_i[71]$_DFF_P_/QN -> spine.half_data[113]$_DFF_P_/D
      -215.8     5    17   11    314     721      49  sequencer -> sequencer: sequencer.handoff_next[1]$_SDFFE_PP0P_/QN -> sequencer.handoff_next[3]$_SDFFE_PP1P_/D
      -202.3     1    11    9    431     651      68  tile_bay[10] -> reduction: tile_bay[10].tile/part_data[57] -> reduction.pair_im_carry[88]$_DFF_P_/D

The placement's setup repair reached +12.8 ps and no failing end by its own
estimate, but timed in full the result read -367.0 ps, so the repair was
taken back whole and the placed top kept -265.5 ps before legalizing. A
second repair on the placed database, one that changes a few cells at a time
and times each, ended at -215.1 ps. The tree stage's repair then closes these
paths: the routed top of the same netlist ends at +22.3 ps of setup and
+8.4 ps of hold at the flow's extraction, and the sign-off command reads
+17.0 ps and +8.4 ps (``runs/make_signoff.rst``).

The placed figure misses the CI gate of -34 ps and is listed in
``signoff/pending`` as ``place_slack_top``. The gate exists to catch a
placement that the later stages cannot close. Here they do close it, and the
gate is left as it is.

Second repair, tried and withdrawn
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The placement stage clears the routed stages' 15 ps margin, so its repair
aims at 0 ps. The same repair was run again on the placed database, that is,
after the first repair had been undone and the cells legalized, with several
settings, three or four cores each:

===================================================== ================ ===========
Second repair on the placed database                  Worst setup      Undone
===================================================== ================ ===========
The flow's repair, margin 0                           +13.1 ps         no
Margin 0, no cell moves                               +13.1 ps         no
Margin 0, no final pass                               +13.1 ps         no
Margin 0, no pin swaps or gate copies                 +21.2 ps         no
Margin 0, no rebuilt logic                            +21.6 ps         no
A few cells at a time, margin 0                       -215.1 ps        no
Margin 15 ps                                          -216.8 ps        yes
Margin 15 ps, no cell moves                           -223.9 ps        yes
===================================================== ================ ===========

Commit ``4db882a`` had the top repair a second time after legalizing while
setup still failed (a first try, commit ``f018205``, set a placement margin
instead and stopped in CI on the margin that the stage had cleared). The
placed top then met the gate at +1.2 ps, and the routed top ended at
+39.8 ps of setup but only +1.5 ps of hold at the flow's extraction. The CI
clone of that commit failed on two own checks:

.. code-block:: text

   FAIL chain 9: net _02200_ after 132 flops reaches nothing
   own check scan: FAILED: exit 2 without a verdict
   flat_timing: FAIL: func hold at fast: worst slack -10.4 ps, total -25.2 ps, 11 failing endpoints

In that layout the scan path out of ``normalizer.base_length[5]`` was gone,
its output feeding only its functional load, and the routed top missed hold
in flat timing. Its ``make signoff`` was
stopped in the tile's sign-off, and both commits were reverted, so the
release keeps the top of commit ``188adac``. A second repair that keeps the
scan connections (pin swaps and rebuilt logic off, which also met setup on
the placed database) is the next attempt, with the hold of the routed top
checked in flat timing before sign-off.

Why the placement repair was taken back
---------------------------------------

The placement repair of release 1.0's top was rerun on a copy of that top's
results, in the detailed-placement step of the flow with
``scripts/place_repair_probe.tcl`` as its closing hook. The hook times the
legalized placement and then runs the placement's repair once for each set of
options, each in a trial that is taken back. The copy was made from a clean
build of commit ``2dd3e5b``, whose top DEF is the same as that of ``188adac``
(the README's hashes):

.. code-block:: text

   repair probe: placed                   worst setup slack -265.5 ps, total -10914.9 ps
   [INFO RSZ-9930] The repair is taken back (WNS -366.980, TNS -3190.2, area +0.8%): timed in full, it ended worse than it began.
   repair probe: after flow               worst setup slack -223.9 ps, total -8538.1 ps
   repair probe: after no-cell-moves      worst setup slack -265.5 ps, total -10914.9 ps
   repair probe: after no-rebuild         worst setup slack 27.6 ps, total 0.0 ps
   repair probe: after no-pin-swap        worst setup slack 27.6 ps, total 0.0 ps
   repair probe: after sizing-only        worst setup slack -15.7 ps, total -16.4 ps

=================================== =========================== ===============================
Repair options                      Kept or taken back          Worst setup after
=================================== =========================== ===============================
The flow's                          taken back (-367.0 ps)      -223.9 ps
Without cell moves                  taken back (-367.0 ps)      -265.5 ps
Without rebuilt logic               kept                        +27.6 ps
Without pin swaps and gate copies   kept                        +27.6 ps
Sizing only                         kept                        -15.7 ps
=================================== =========================== ===============================

The gap between the repair's own timing and full timing comes from the
rebuilt logic. Leaving out cell moves changes nothing (the same -367.0 ps),
and with the rebuilding off the repair is timed in full as it timed itself and
is kept. Leaving out pin swaps also stops rebuilding, which is why that row is
the same. The same step is the one that dropped a scan connection in the
second repair that was withdrawn (section Second repair, tried and withdrawn).

The repair that is taken back does not leave the placement as it found it.
Masters are restored, but 19,742 of 71,818 instances stay moved (up to 24 um,
1.5 um on average) and 8,738 keep a new orientation, which is why release
1.0's placed top reads -223.9 ps and not -265.5 ps.

The derivative's top then showed a second step with the same fault. Its
tile was rebuilt with a setup margin (``runs/flat_timing.rst``), its top was
synthesized again against the new tile view, and that top's repair, already
without rebuilt logic, read +10.7 ps by its own timing and -400.8 ps in full,
and was taken back: its buffering rows had taken out 4,516 buffers. The same
probe on a copy of that top's results (``dff01bd`` with the new tile):

.. code-block:: text

   repair probe: placed                   worst setup slack -318.7 ps, total -22925.4 ps
   [INFO RSZ-9930] The repair is taken back (WNS -400.795, TNS -1123.3, area -4.8%): timed in full, it ended worse than it began.
   repair probe: after no-rebuild         worst setup slack -287.5 ps, total -20394.2 ps
   repair probe: after no-rebuild-no-removal worst setup slack 10.8 ps, total 0.0 ps
   repair probe: after sizing-only        worst setup slack -82.6 ps, total -6969.1 ps
   repair probe: after no-rebuild-no-buffers worst setup slack -28.8 ps, total -39.1 ps

Both steps change the netlist's form, rebuilding cones or taking out the
buffers that the design repair put on long wires, and the repair times the
new nets one way while full timing of the placed result times them another.
Sizing alone keeps the form and agrees with full timing, but it does not reach
the target. The derivative's top therefore places with both steps off
(``PLACE_REPAIR_ARGS = -skip_remap -skip_buffer_removal`` in
``flow/ice_top_macs2/config.mk``, read by ``flow/common/post_place.tcl``).
Release 1.0 keeps its released flow, so that it rebuilds as it was released,
and its top keeps its open row in ``tb/pending``.

==================================================== ================ ================ ================
Derivative top                                       Placed setup     Routed setup,    Routed hold,
                                                                      flow             flow
==================================================== ================ ================ ================
First tile, repair as release 1.0 (``eebb3df``)      +24.4 ps         +10.4 ps         +3.3 ps
First tile, without rebuilt logic (``dff01bd``)      +24.3 ps         +10.0 ps         +8.7 ps
Tile with margin, without rebuilt logic              -287.5 ps        +8.6 ps          +5.8 ps
Tile with margin, without rebuilt logic or buffer    +10.8 ps         +0.7 ps          +6.4 ps
removal (``flow/ice_top_macs2/config.mk``)
==================================================== ================ ================ ================

The derivative's placed top meets the gate of -34 ps, and its 16 chains reach
their scan outputs on the placed layout (``make pnr-check-top-macs2``). The
routed top keeps less setup in hand (+0.7 ps at the flow's extraction), since
the buffers that the placement keeps are sized rather than taken out. Its
flat timing is recorded in ``runs/flat_timing.rst``.
