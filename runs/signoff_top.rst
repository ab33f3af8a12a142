Top sign-off
============

The routed top was judged by the sign-off command in both modes at the slow,
typical and fast corners, with its configuration ``signoff/ice_top.toml``,
the tile as a hardened block (its LEF, GDS and three timing views), and the
tile's own sign-off run for the levels check. A whole run is pinned to seven or eight
cores with ``-j 8``. The drc check takes most of it, 39 to 95 minutes on 330
of the die's 1,650 windows, the longer runs beside other heavy jobs.

The release run of ``make signoff`` on commit ``188adac`` passed every check
of the top, in 45 minutes on cores 8 to 14, the drc check 2,697 s of it
(``runs/make_signoff.rst``). Its top was synthesized against the repaired
tile's view and is a new layout: 31,730 cells from synthesis and 45,865
placed, against 31,983 and 50,361 before.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 266 s
   PASS  ir           2 of 2 items passed, 843 s
   PASS  mutants      2 of 2 items passed, 1563 s
   PASS  drc          3 of 3 items passed, 2697 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: ... synth_cells=31730 ... cell_area_um2=6835 wire_length_um=1.1168e+06 power_mw=369.96 period_ns=0.67817 setup_slack_ns=0.016982 hold_slack_ns=0.008426 ...
   SIGNOFF PASS ice_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The run of commit ``39318e3`` passed the same 29 checks on the layout before
the repair, at +16.1 ps of setup, +5.1 ps of hold and 370.7 mW. With those two
runs the goal on the element time (at most 44 cycles, bench 44) and every
other check pass at the top.

The earlier text below is kept as it was written for the runs before them.

The last whole run before them, on the layout of commit ``dfc5aa3`` (tile of commit
``3825bb7``), passed 26 checks, drc, slack, clocks, ir, gatesim, mutants and
levels among them. It failed equiv and rtl only because the configuration
named the tiles' scan inputs where only ports may stand. With that fixed
(commit ``bf1f255``), both checks passed on the same layout in a run of their
own. The top is therefore not signed off: its verdict stands at FAIL until a
whole run passes them, and the goal of 22 cycles an element stays open in
``signoff/pending``.

Last whole run
--------------

``build/signoff/ice_top`` with ``--record``, 97 minutes, beside a CI clone for
part of it:

.. code-block:: text

   ERROR rtl          0 of 1 items passed, 101 s
           error run: [[inserted]] ports: tile_bay*/scan_in* matches no port of the final netlist
   ERROR equiv        0 of 1 items passed, 101 s
   PASS  structure    7 of 7 items passed, 106 s
           note: latches that are listed: 48
   PASS  slack        36 of 36 items passed, 652 s
   PASS  ir           2 of 2 items passed, 1452 s
   PASS  mutants      2 of 2 items passed, 2797 s
   PASS  drc          3 of 3 items passed, 5792 s
   PASS  levels       1 of 1 items passed, 0 s
   OPEN  goals        1 of 2 items passed, 0 s
   SIGNOFF FAIL ice_top (not signed off): 26 passed; failed: equiv, rtl; open: goals

The run of the two failed checks alone, ``build/signoff/top_equiv``, on the
same layout with the configuration of commit ``bf1f255``:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 72 s
           note: compared only with scan_en = 0, ice_tile/scan_in = 0
   PASS  rtl          6 of 6 items passed, 206 s
   SIGNOFF PARTIAL ice_top (not signed off): 2 passed

The mutants of this run, drawn with the bench cases of commit ``a778289``,
were all caught in all modules (30 of 30) and 19 of 20 in control logic. The
survivor is the unreachable mutant 101 of the top's earlier record, drawn
again (runs/coverage.rst).

============================== ============ ============
Figure                         First run    Last run
============================== ============ ============
Setup slack, func, SS          +14.6 ps     +10.0 ps
Hold slack, func, FF           +9.9 ps      +9.3 ps
Setup slack, shift, SS         +2,175.5 ps  +2,170.9 ps
Clock latency, SS              518.7 ps     512.2 ps
Clock skew                     41.7 ps      52.3 ps
Port register skew             14.9 ps      19.7 ps
Clock slew at the registers    42.5 ps      38.9 ps
Power                          370.0 mW     370.9 mW
IR drop                        1.53%        1.53%
Wire length                    1,131,263 um 1,157,556 um
Cells, top's synthesis         31,872       31,983
Cells, placed at the top       50,207       52,233
Cells, every level             332,238      332,349
Lines, branches covered        99.9%, 99.8% 99.9%, 99.8%
Mutants, all and control       93%, 95%     100%, 95%
Drc rules failed               2            0
============================== ============ ============

The shared drop, from both levels' last whole runs (``make ir-share``), is at
most 1.88% on VDD (tile copy 4) and 2.10% on VSS (tile copy 10), against 3%:
the top's own drop at a copy's pins reaches 1.53% and the tile's 0.57%.

First whole run
---------------

The first whole run, ``build/signoff/ice_top`` with ``--record``, took
88 minutes on the layout of commit ``1aed002`` and the tile of commit
``6421a0a``. It passed 23 checks, slack, clocks, electrical, power, ir,
gatesim, bench, coverage, mutants, macros and lvs among them, and failed five:

.. code-block:: text

   FAIL  structure    5 of 6 items passed, 72 s
           fail latch: 48 latches not listed under [[allow]] what = "latch": scan_lockup_0_31, ...
   FAIL  equiv        5 of 6 items passed, 516 s
           fail macros: 48 of 7080 macro inputs differ from the synthesised netlist: tile_bay[9].tile/scan_in[0], ...
   FAIL  rtl          4 of 6 items passed, 1356 s
           error registers: 1 of 8820 registers' next states are undecided, with differences elsewhere: reduction.saved_re_sum[30]
   FAIL  drc          3 of 5 items passed, 5253 s
           fail rule/M6.W.2: 876 of 'Max. vertical width of M6 : 640nm' at (470.10, 68.80) in ice_top, ...
           fail rule/V7.M7.EN.1: 206 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (464.89, 87.42) in ice_top, ...
   FAIL  levels       0 of 1 items passed, 0 s
           fail ice_tile: build/signoff/tile_record/report.json says FAIL
   OPEN  goals        1 of 2 items passed, 0 s
   SIGNOFF FAIL ice_top (not signed off): 23 passed; failed: equiv, rtl, structure, drc, levels; open: goals

Cause and fix
~~~~~~~~~~~~~

The 48 latches are the lockup latches that join the top's chains to the
tiles' chains, and the 48 macro inputs are the tiles' ``scan_in`` pins, which
the RTL ties low and the chains drive in the layout. The configuration now
lists the latches under ``[[allow]]`` and the tiles' scan inputs under
``[[inserted]]``, each with its reason. The undecided register fed from those
differences.

Both drc rules fail at the stacks of vias by which the M5 straps of the core
and bank grids reached the M8 straps. A stack leaves M6 and M7 pads as wide as
the crossing, 1.6 um tall on M6, against at most 0.64 um. The top's grid now
has M6 straps (0.288 um) and M7 straps (0.544 um) of its own, as the tile has
on M6, and ties each layer to the next. The M6 pads are then the width of the
M6 strap.

The levels check failed because the tile's run that it named was the
``--record`` run, which had failed on its pending row.
