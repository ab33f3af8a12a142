Tile clock tree and routing
===========================

The placed tile was taken to GDS and to its hand-off views with
``make ice_tile-routed`` (``flow/route.mk``, included after ``flow/pnr.mk``).
The stages are the clock tree with timing repair, global routing with repair,
detailed routing with fill cells, the final database, DEF and extraction, the
GDS, and one timing view a corner with the LEF abstract. Each stage ran on 8
threads pinned to cores 7 to 14, and the whole chain took about three
minutes. The figures below are from the second build, on the placement of
14:15. The first build, on the placement before it, gave the same tree and
ended at +19.0 ps of setup and +8.0 ps of hold.

Settings
--------

===================== ==============================================================
Setting               Value
===================== ==============================================================
Corners               slow (SS, 0.63 V, 100 C) and fast (FF), hold margin 10 ps
Clock buffers         ``BUFx4``, ``BUFx8`` and ``BUFx12f``, LVT, skew bound 20 ps
Clock wire estimate   M5 (19 ohm/um), in place of the platform's 51 ohm/um
Constraints           from the tree on, the functional budgets with ``scan_en``
                      free (``flow/common/routed.sdc``)
Layers                signals and clock on M2 to M6, power pins on M6
Output ports          a buffer of its own on each, after the tree
===================== ==============================================================

Results by stage
----------------

Setup is at the slow corner and hold at the fast one. Placement is timed with
ideal clocks and its own, tighter port budgets, every later stage with the
propagated tree and the constraints above.

=================== =========== ========= ========== ======== ======== ===========
Stage               Setup WNS   TNS       Hold WNS   Cells    Buffers  Utilization
=================== =========== ========= ========== ======== ======== ===========
Placed              +1.8 ps     0         -19.9 ps   27,583   1,752    72.6%
Clock tree          +2.5 ps     0         +10.0 ps   30,796   5,000    77.5%
Global route        +5.1 ps     0         +8.7 ps    31,164   5,369    77.9%
Final, extracted    +24.3 ps    0         +5.0 ps    31,164   5,369    78%
=================== =========== ========= ========== ======== ======== ===========

The cell counts leave out fill, decap and tap cells. The final slacks read
the extracted parasitics once for each corner.

Clock tree
~~~~~~~~~~

The tree has 687 buffers, 530 of them at the leaves, and is 5 to 7 levels
deep. The tree builder reports:

.. code-block:: text

   [INFO CTS-0901]  Latency 198.9 - 239.2 ps, skew 40.2 ps, largest slew at a register 41.8 ps, wire 19571 um
   [WARNING CTS-0927] clk reaches a clock gate or divider 149.6 ps before its last register.

The 56 clock gates of the register files are balanced with the free branches,
so their registers arrive with the others and the gates themselves 150 ps
earlier. With the 5% derates the timer spreads the registers' latencies over
170 to 252 ps at SS. The routed views give the tile's internal register
arrival as seen from its clock pin:

========= ============ ============
Corner    Earliest     Latest
========= ============ ============
slow      156 ps       216 ps
typical   116 ps       161 ps
fast      93 ps        130 ps
========= ============ ============

Routing
~~~~~~~

Global routing ended with 6 gcell edges over the capacity that the router
keeps after its 25% layer reserve, each by one track, and none short of real
tracks. Detailed routing closed in 11 iterations with no violation. The
signal wire is 273,000 um.

Cause and fix
-------------

With the placement constraints still loaded after the tree, the first build
ended at -25 ps of setup and -40 ps of hold, and repair took its own steps
back round after round. The bank requests need about 40 ps of hold delay for their
-55 ps minimum, and the 540 ps output budget that placement gives them leaves
no room for it. From the tree on, the stages now read the functional budgets
(``slot_*`` and ``avg_*`` requests at 200 ps), and the tree stage ended at
+15.9 ps and +10.0 ps.

The first sign-off run found a scan output without a buffer and hold misses
in shift mode on the bank read data (record Tile sign-off). Stitching had put
the last flop of each chain straight on its ``scan_out`` port, so the tree
stage now gives each output port a buffer of its own. Shift mode gives the
bank read data a minimum input delay of 0, against 150 ps in functional mode,
and the flow now repairs their hold to the lower figure.

Not checked
-----------

* The tile was timed alone. Flat timing at the top read hold inside a block
  4 to 6 ps worse on another design, and the tile keeps 5 ps at the fast
  corner after routing.
* The placement changed twice while this work ran. The sign-off records name
  the layout that they judged.
