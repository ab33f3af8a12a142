Routed-layout and IR-drop checks
================================

Two of the project's own checks judge a routed level before and beside
sign-off. ``scripts/route_check.py`` reads what the routing flow leaves in a
level's flow folder and fails on an unrouted net, a router violation, an
illegal macro, an unconnected supply pin or negative slack.
``scripts/ir_share.py`` reads the tile's and the top's whole sign-off runs and
adds their static IR drops, because the 3% a rail is shared between the two
levels (the plan, section Power). Both follow the rule of the project's own
checks (record The CI target). They end with 0 when every item passes, with 1
and a FAIL line for each missed item, and with 2 and a ``cannot judge`` line
when an input is missing or cannot be read.

Routed-layout check
-------------------

You run it on what a level's flow folder holds, after ``make ice_tile-routed``
or ``make ice_top-routed``:

.. code-block:: text

   make route-check-tile
   make route-check-top ROUTE_CHECK_ARGS="--key route_check_top"

The targets stand in ``flow/checks.mk`` and start no flow stage themselves.
Each item prints one line, ``route_check: ITEM: ok|FAIL: text``:

=================== ================================================ ====================================
Item                Fails on                                         Read from
=================== ================================================ ====================================
router violations   any marker left by detailed routing              ``5_route_drc.rpt``, ``5_2_route.log``
unrouted nets       a signal net of two or more connections, ports   ``6_final.def``, NETS
                    counted, without wiring
placed cells        an unplaced instance, one outside the die, or a  ``6_final.def``, LEFs
                    master without a LEF
macro placement     a tile or SRAM outside the die or the core       ``6_final.def``, LEFs
macro overlaps      two macros that share area                       ``6_final.def``, LEFs
macro grid          a macro origin off the manufacturing grid        ``6_final.def``, technology LEF
tile orientation    a tile in another orientation than N or FS       ``6_final.def``
macro status        a macro that is not FIXED                        ``6_final.def``
supply pins         an instance's supply pin on no net, on two nets  ``6_final.def``, SPECIALNETS, LEFs
                    or on a net of the other kind
supply layers       a supply net with neither a pin nor a stripe on  ``6_final.def``, PINS and SPECIALNETS,
                    the level's ``top_supply_layer`` (M6, M9)        the level's limits
setup slack         below 0 ps at the slow corner                    ``6_final_slack.rpt``
hold slack          below 0 ps at the fast corner                    ``6_final_slack.rpt``
=================== ================================================ ====================================

The router leaves ``5_route_drc.rpt`` empty when it ends clean, so an empty
report is never read as zero. The check then takes the last count of the
route's log (``Number of violations`` or the ``route again`` line after
further calls), and only once the log says that detailed routing completed.
With neither a marker in the report nor a finished log the check cannot
judge and ends with 2. Where both give a count, the larger is judged.

The DEF writer gives each supply net its connections as a wildcard
(``( * VDD )``), which the check expands as the DEF reader does, over every
instance whose master has that pin. A DEF that lists its connections one by
one is judged pin by pin. The top's DEF of 90 MB takes 18 s and 240 MB, the
tile's 7 s.

A row of ``signoff/pending`` under the check's key excuses slack, never the
layout. You give the key with ``--key`` (``route_check_tile`` or
``route_check_top``). A slack miss then names the row in its FAIL line, and the
run ends with 1, which the CI runner lets pass. A layout failure while the row
stands ends the run with 3, which the CI runner always counts as a failure.

Results
~~~~~~~

The tile is the routed tile of record Tile clock tree and routing. The earlier
top is the taller-spine trial of record Top clock tree and routing, and the
rebuilt top is ``build/ice_top/pnr`` after its latest routing.

=================== ====================== ====================== ======================
Item                Tile                   Earlier top            Rebuilt top
=================== ====================== ====================== ======================
router violations   0                      0                      0
unrouted nets       0 of 32,213            0 of 62,810            0 of 57,494
placed cells        49,556, all inside     228,169, all inside    221,262, all inside
macros              none                   12 tiles, 24 SRAMs, ok 12 tiles, 24 SRAMs, ok
supply pins         99,112, all on their   456,338, all on their  442,524, all on their
                    nets                   nets                   nets
supply layers       M6 pins and stripes    M9 pins and stripes    M9 pins and stripes
setup slack         +24.3 ps               -9.0 ps (FAIL)         +3.1 ps
hold slack          +5.0 ps                +8.2 ps                +9.9 ps
exit                0                      1                      0
=================== ====================== ====================== ======================

On the tile:

.. code-block:: text

   route_check: router violations: ok: 0 (5_route_drc.rpt empty, 0 at the end of 5_2_route.log) against at most 0
   route_check: unrouted nets: ok: 32213 signal nets of two or more connections, 0 without wiring; 12 nets of one connection are not judged
   route_check: placed cells: ok: 49556 instances, 0 unplaced, 0 outside the die, 0 without a LEF master
   route_check: macro placement: ok: no hardened tiles or SRAMs
   route_check: supply pins: ok: 99112 supply pins, 0 on no net, 0 on a wrong net
   route_check: supply layers: ok: VDD (POWER) pins up to M6, stripes up to M6; VSS (GROUND) pins up to M6, stripes up to M6, against M6; 0 short of it
   route_check: setup slack: ok: 24.3 ps at the slow corner (total 0.0 ps) against at least 0 ps
   route_check: hold slack: ok: 5.0 ps at the fast corner (18.9 ps at the slow) against at least 0 ps
   route_check: ice_tile: 0 of 12 items failed

On the earlier top, the one line that fails:

.. code-block:: text

   route_check: setup slack: FAIL: -9.0 ps at the slow corner (total -9.0 ps) against at least 0 ps
   route_check: ice_top: 1 of 12 items failed

Bad cases
~~~~~~~~~

``make route-check-cases`` writes bad copies of the routed tile's
``6_final.def`` and reports under ``build/checks/route/`` with
``tests/cases/route_cases.py`` and runs the check on each. The macros have a
DEF of their own, ``tests/cases/route_macros_bad.def``, written by hand in the
top's names, because the tile has none. The whole set takes 20 s.

================================= ==== ==================================================================
Bad input                         Exit Line
================================= ==== ==================================================================
wiring of ``_00001_`` deleted     1    ``unrouted nets: FAIL: ... 1 without wiring (_00001_)``
``_25439_`` 10 um east of the die 1    ``placed cells: FAIL: ... 1 outside the die (_25439_ at (110.440, 1.620))``
VDD of ``_25439_`` left out       1    ``supply pins: FAIL: 99112 supply pins, 1 on no net (_25439_/VDD)``
SRAM across the east edge         1    ``macro placement: FAIL: ... 1 outside the die or core``
SRAM over tile 0                  1    ``macro overlaps: FAIL: ... 1 overlapping pairs``
SRAM 0.5 nm off the grid          1    ``macro grid: FAIL: ... 1 off the 0.001 um grid``
tile turned FN                    1    ``tile orientation: FAIL: ... (tile_bay\[1\].tile FN)``
tile only PLACED                  1    ``macro status: FAIL: ... (tile_bay\[2\].tile PLACED)``
router report with one marker     1    ``router violations: FAIL: 1 (1 in violation.rpt, 0 at the end of 5_2_route.log)``
fast hold slack of -3.0 ps        1    ``hold slack: FAIL: -3.0 ps at the fast corner``
empty report and no route log     2    ``FAIL: cannot judge: no count of router violations``
unrouted net, key listed          3    ``FAIL: ... lists route_check_tile, which excuses slack only``
================================= ==== ==================================================================

Shared IR-drop check
--------------------

The sign-off command judges each level's own static drop against its share,
``ir_drop_pct`` in the level's limits (1% for the tile, 2% for the top). The
drops of the two levels add at each tile copy, so the check reads both whole
runs and judges, rail by rail:

=============== ========================================================== =========
Item            Judged                                                     Limit
=============== ========================================================== =========
tile VDD, VSS   the worst node of the tile's ``ir/RAIL.voltage.csv``       1%
top VDD, VSS    the worst node of the top's ``ir/RAIL.voltage.csv``        2%
combined        for each of the 12 copies, the top's worst node within the 3%
VDD, VSS        copy's placement plus the tile's own worst drop
SRAM power      the top's ``macro_power_mw`` less each copy at the tile    2 mW an
                run's ``power_mw``, for 24 SRAMs                           SRAM
figures         each run's ``ir_drop_mv`` against its voltage files        0.05 mV
supply          the supply voltage of both runs' IR analysis               equal
=============== ========================================================== =========

The copies are found by master in the top run's ``layout/final.def`` and the
tile's LEF view, and only the header and components of that DEF are read. A
drop is taken against the supply of the run's IR analysis (``ir/VDD.log``),
0.70 V at the typical corner that the sign-off command uses, and a VSS drop is
the node's voltage above 0 V. The check prints each run's ``ir_drop_pct``,
``ir_drop_mv``, ``macro_power_mw`` and ``power_mw``, and a line for each copy
and rail.

.. code-block:: text

   make ir-share
   make ir-share IR_TILE_RUN=build/route/signoff_tile_4 IR_TOP_RUN=build/signoff/ice_top

The runs default to ``build/signoff/ice_tile`` and ``build/signoff/ice_top``.

On the tile's last whole run, the tile's side passes:

.. code-block:: text

   ir_share: ice_tile run build/route/signoff_tile_4: ir_drop_pct 0.6086, ir_drop_mv 4.26, macro_power_mw 0.000, power_mw 15.988, supply 0.700 V
   ir_share: ice_tile VDD: ok: 2.91 mV, 0.416% at clkbuf_leaf_243_clk (24.462, 7.830) against at most 1%
   ir_share: ice_tile VSS: ok: 4.26 mV, 0.609% at clkbuf_1_1__f_clk (51.570, 50.220) against at most 1%
   ir_share: ice_tile figures: ok: report.json gives 4.26 mV (0.6086%), the voltage files 4.26 mV
   ir_share: reading build/signoff/ice_top
   ir_share: FAIL: cannot judge: build/signoff/ice_top/report.json has no ir_drop_pct, ir_drop_mv, macro_power_mw, power_mw; the run must include power and ir

The worst nodes and drops are the sign-off command's own (``drop/VDD`` and
``drop/VSS`` of that run). No whole run of the top exists yet, so the check
ends with 2 until there is one.

``make ir-share-bad IR_TILE_RUN=build/route/signoff_tile_4`` writes a copy of
the tile's run under ``build/checks/ir/`` with every VDD node 3% of the supply
lower and every VSS node 3% higher, and ends with 1:

.. code-block:: text

   ir_share: ice_tile VDD: FAIL: 23.91 mV, 3.416% at clkbuf_leaf_243_clk (24.462, 7.830) against at most 1%
   ir_share: ice_tile VSS: FAIL: 25.26 mV, 3.609% at clkbuf_1_1__f_clk (51.570, 50.220) against at most 1%

The same target also expects a failure on a top run that counts 1 mW for each
SRAM.

Not checked
-----------

* Opens and shorts inside a net's wiring. The routed-layout check only sees
  whether a net has wiring at all, and the sign-off routing check traces the
  wires. Nets of one connection are not judged.
* Whether each supply pin physically reaches the rails. The DEF writer
  writes the wildcard for a net that was connected by one, even where the
  database has left a later cell off it, and a DEF reader connects every
  instance again. The sign-off grid check runs ``check_power_grid``.
* Hold at the slow corner and setup at the fast one are printed, not judged.
* The top's side, the combined drop and the SRAM power have not been judged
  on a real run of the top. The SRAM item takes each tile copy as counted at
  its own run's power inside ``macro_power_mw``, as the sign-off command
  says it counts a hardened block, and must be confirmed on the first run.
* Current density, dynamic drop and the slow corner's 0.63 V supply.
