Top sign-off
============

The routed top was judged by the sign-off command in both modes at the slow,
typical and fast corners, with its configuration ``signoff/ice_top.toml``,
the tile as a hardened block (its LEF, GDS and three timing views), and the
tile's own sign-off run for the levels check. A whole run is pinned to cores 0
to 7 with ``-j 8``. The drc check alone takes about 85 minutes of it, on 330
of the die's 1,650 windows.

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

Figures of the first run
~~~~~~~~~~~~~~~~~~~~~~~~

============================== =========================================
Figure                         First run
============================== =========================================
Setup slack, func, SS          +14.6 ps
Hold slack, func, FF           +9.9 ps
Setup slack, shift, SS         +2,175.5 ps
Clock latency, SS              518.7 ps
Clock skew                     41.7 ps
Port register skew             14.9 ps
Clock slew at the registers    42.5 ps
Power                          370.0 mW, of which 338.7 mW in the macros
IR drop                        1.53%
Wire length                    1,131,263 um
Cells, top's synthesis         31,872
Cells, placed at the top       50,207
Cells, every level             332,238
============================== =========================================
