Spare cells and the metal-only ECO of the derivative's tile
===========================================================

Spare cells
-----------

Both levels of the full-rate derivative hold clusters of spare cells
(Eindhoven-ICE plan, section Spare cells). ``make spare-list-macs2`` lists
them from the routed DEFs with ``scripts/spare_list.py``, checks that every
cluster holds the whole mix with its inputs tied and its outputs open, and
measures how far any point of the tile's core, or of the top's spine outside
the banks, lies from the centre of a cluster. ``make spare-list-bad`` runs it
on release 1.0's tile, which has no spares, and expects it to fail.

============================== ======================= =======================
Figure                         Tile                    Top
============================== ======================= =======================
Clusters, cells                40, 480                 42, 504
Share of the level's cells     1.22% of 39,498         1.02% of 49,543
Spare area                     63.0 um2, 0.98%         66.1 um2, 0.93%
Farthest point from a cluster  15.0 um, limit 18       53.3 um, limit 55
============================== ======================= =======================

The clusters of the tile, with the centre of each, are in
``runs/spares_tile_macs2.rst`` and those of the top in
``runs/spares_top_macs2.rst``. Both files are written by ``make
spare-list-macs2``. ``doc/images/ice_tile_macs2_spares.png`` and
``ice_top_macs2_spares.png`` mark them in green over the cells.

.. image:: ../doc/images/ice_tile_macs2_spares.png
   :width: 440
   :alt: the derivative's routed tile with its 40 spare clusters marked in green on an 8 x 5 grid

Before the spares went in, two faults of the flow showed up. Placing the
spares moved the tile's outline, and one scan chain then ended on a
register-file flop, which put the ``scan_out[0]`` port on a read net 51 um
long. The chains of the derivative's tile now end on the flop nearest their
port outside the register files (``SCAN_END_OUTSIDE``). The read-net splits
also stopped at that port's buffer, which is dont_touch, and they now lift the
flag while they insert a buffer. After the tree, the router's repairs placed
cells again and moved whole clusters by up to 16 um, so the spares are now
held in place (FIRM) after detailed placement.

The metal-only ECO
------------------

``make eco-macs2`` changes the derivative's routed tile (``ice_tile_macs2``)
on its metal layers alone. It rewires spare cells that placement left in the
tile, and writes the result as the stock flow's variant ``eco`` beside the
base layout. No cell is added, removed, resized or moved. The change list
``eco/ice_tile_macs2/change.txt`` gives one edit a line, with its reason on
the line above.

The stage
~~~~~~~~~

The stage runs on cores 0 to 3 with four threads. It reruns only when the
content of its inputs changes: the base's ``6_final.odb``, ``.sdc`` and
``.spef``, the change list, the scripts, ``eco/eco.mk`` and the level's
settings. If the base's routed tile is out of date, make builds it first
through its own target. The stage takes these steps:

1. It times the base in functional mode (``eco/ice_tile_macs2/timing.tcl``),
   setup at the slow corner and hold at the fast one, with the tile's
   thinnest hold margins and the change list's endpoints.
2. ``eco/ice_tile_macs2/eco.tcl`` reads the base's ``6_final.odb`` and
   checks that each spare named is a free buffer of its cluster. Inside an
   incremental global route, it takes the spare's input off the cluster's
   tie net and puts it on the endpoint's net, and moves the endpoint onto a
   new net from the spare's output. It destroys the wires of every touched
   net, routes them, and routes in detail. It stops if a net is left
   unrouted, if a violation is left, or if any cell has moved. It writes
   ``6_1_fill.odb`` and ``6_1_fill.sdc``. Fill cells stay as they are.
3. The stock targets ``do-6_report do-gds`` write ``6_final.odb``, ``.def``,
   ``.v``, ``.spef`` and ``.gds``.
4. It times the ECO as in step 1, and writes the flow's summary with
   ``flow/common/report_route.tcl``.
5. It writes the tile's views into ``build/ice_tile_macs2/pnr/views_eco/``,
   one session a corner, in the same way as the level's own views.

The outputs stand under ``build/ice_tile_macs2/pnr/``:

========================================== =========================================
Path                                       Content
========================================== =========================================
``results/asap7/ice_tile_macs2/eco/``      layout of the ECO
``views_eco/``                             ``ice_tile.lef`` and the slow, typical and
                                           fast ``ice_tile_*.lib``
``eco/endpoints_before.rpt``               functional timing of the base
``eco/endpoints_after.rpt``                functional timing of the ECO
``eco/6_final_slack.rpt``                  the flow's summary of the ECO
``eco/times.txt``                          wall time of each step
========================================== =========================================

``signoff/ice_tile_macs2_eco.toml`` signs off the ECO. It takes the
derivative's configuration, the same locked limits and the same synthesis
netlist, with the ECO's DEF and GDS, and holds the base's routed DEF
(``build/ice_tile_macs2/pnr/final.def``) frozen in its base layers,
placement, ports, pins, pin order, outline, clock tree and logic.

The change
~~~~~~~~~~

================ ================== ============================ ============================
Spare            Cell               Endpoint                     Net taken from
================ ================== ============================ ============================
``spare_11_07``  BUFx2_ASAP7_75t_L  ``avg_wdata[24]$_DFF_P_/SI`` ``avg_wdata[7]$_DFF_P_/QN``
================ ================== ============================ ============================

The base's thinnest hold margin in functional mode at the fast corner is the
scan link from ``avg_wdata[7]`` into ``avg_wdata[24]``: +8.7 ps in the
stage's timing, +8.6 ps in sign-off's. Holding ``scan_en`` at 0 does not
remove the hold check of a scan input, so the link counts in functional mode
too. The link has 592 ps of setup to spare. Its driver also feeds the hold
buffer ``hold8063``, and the worst setup through it is +103.8 ps. Cluster 11
is the nearest, 6.6 um from the endpoint.

The equivalence check compares the netlists with ``scan_en`` at 0 only, so it
does not see the scan link. The chain tracer (``tests/scan/trace_chains.py``)
gives the same four chains, of 2,177 and three times 2,178 flops, on the
ECO's netlist as on the base's, and writes identical files for both.

Results
~~~~~~~

Slack in functional mode, in ps. The stage's columns come from its own
sessions, which read the flow's extraction. Sign-off's columns come from
``--only timing`` on the base (``build/signoff/eco_base_timing``) and
``--only frozen,equiv,timing`` on the ECO (``build/signoff/eco_try``).
Compare each column only with its own kind: the stage's sessions give the
tile's worst setup as +0.6 ps where sign-off, which extracts afresh, gives
+16.3 ps.

========================================= ============ =========== ============== =============
Figure                                    Stage, base  Stage, ECO  Sign-off, base Sign-off, ECO
========================================= ============ =========== ============== =============
``avg_wdata[24]`` SI, hold, fast          +8.7         +23.2       +8.6           +22.7
``avg_wdata[24]`` SI, hold, slow          --           --          +26.7          +53.7
``avg_wdata[24]`` SI, setup, slow         +592.5       +562.7      +592.9         +563.8
Tile, worst setup, slow                   +0.6         +0.6        +16.3          +16.3
Tile, worst hold, fast                    +8.7         +9.0        +8.6           +8.7
Tile, worst hold, slow                    +24.4        +24.4       +25.2          +25.2
========================================= ============ =========== ============== =============

No endpoint ends below the base's worst setup or hold. Apart from the touched
link, the largest change in sign-off's tables is -3.7 ps of setup at the slow
corner on ``avg_wdata[27]$_DFF_P_/D`` (+107.4 to +103.7 ps). In shift mode,
the worst setup fell by 0.5 ps at the slow corner (+2,662.0 to +2,661.5 ps)
and by 1.0 ps at the fast one (+2,829.6 to +2,828.6 ps, on the output
``avg_wdata[7]``, whose register drives the rewired net).

Sign-off's ``frozen`` check:

=============== =====
Figure          Value
=============== =====
cells_added     0
cells_removed   0
cells_resized   0
cells_moved     0
nets_rerouted   5
=============== =====

Three of the rerouted nets are the edit's: ``_07175_``, ``spare_11_tie_low``
and the new ``eco_spare_11_07``. The detailed router also rerouted two
neighbours, ``_10939_`` and the clock leaf net ``clknet_leaf_7__08764_``.
Every kept item passed with no change, ``equiv`` passed its five items, and
every check of the timing group passed.

Run times
~~~~~~~~~

======================================================= ===========
Step                                                    Wall time
======================================================= ===========
Functional timing of the base                           3 s
Spares rewired and routed                               3 s
Stock final report and GDS                              10 s
Functional timing of the ECO                            3 s
The flow's timing summary                               2 s
Views, three corners                                    7 s
``make eco-macs2``, whole stage                         29 s
Sign-off, ``--only frozen,equiv,timing``, 4 cores       8 min
======================================================= ===========

To run it yourself::

    make eco-macs2
    taskset -c 0-3 signoff run signoff/ice_tile_macs2_eco.toml --only frozen,equiv,timing --out build/signoff/eco_try -j 4

Sign-off of the ECO
~~~~~~~~~~~~~~~~~~~

``make signoff-eco-macs2`` with ``--record`` ran on the working build of
commit ``d58bfc9`` (layouts of ``e0bba04``) on cores 0 to 7, from 16:23 to
17:30 UTC on 2026-12-23:

=================================== ===========================================================
Step                                Result
=================================== ===========================================================
ECO'd tile, sign-off command        SIGNOFF PASS, 28 checks; ``frozen`` 8 of 8 items, cells
                                    added, removed, resized and moved 0, nets rerouted 5;
                                    +16.3 ps setup, +8.7 ps hold, 19.43 mW
Top with the ECO'd tile's views     SIGNOFF FAIL: 27 checks passed; ``drc`` and ``lvs`` found
                                    the tile in the top's GDS unlike the ECO'd tile's GDS
Flat timing with the ECO'd tile     passed: +0.6 ps setup at SS, +9.0 ps hold at FF (+8.7 ps
                                    on the base tile)
Top's DEF before and after          ``f602f24b7ebd`` both times
Bad change list                     refused (``make eco-bad-macs2``)
=================================== ===========================================================

The top's timing with the ECO'd tile's views is the base's to the digit
(+36.5 ps setup, +8.3 ps hold, 413.2 mW), as its worst ends lie in the top.
The top's GDS had the base tile merged in, since the top's own GDS stage reads
the base tile's. The stage now merges the ECO'd tile's GDS into a second GDS
of the same top DEF, ``6_final_eco_tile.gds`` (``make eco-top-gds-macs2``),
which the top's ECO configuration reads. The top's DEF and its own GDS stay
as they were. On that GDS, ``lvs`` alone passed (``--only lvs``, 17:36 UTC).
The whole sign-off of the top with the ECO'd tile, ``drc`` included, has not
been run again since.
