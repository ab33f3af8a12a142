Tile clock tree and routing
===========================

The placed tile is taken to GDS and to its hand-off views with
``make ice_tile-routed``. The stages are the clock tree with
timing repair, global routing with repair, detailed routing with fill cells,
the final database, DEF and extraction, the GDS, and one timing view a corner
with the LEF abstract. Each stage ran on 8 threads pinned to a set of cores,
and the whole chain takes about four minutes. The tree and routing sections
below describe the build of commit ``6421a0a``, which the tile's sign-off
record judged first. The first build, on the placement before it, gave the
same tree and ended at +19.0 ps of setup and +8.0 ps of hold.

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
propagated tree and the constraints above. The last build (commit
``3825bb7``) splits the register-file read nets again in the tree stage
(record Register-file read nets), which costs setup there that global
routing's repair wins back:

=================== =========== ========= ========== ======== ======== ===========
Stage               Setup WNS   TNS       Hold WNS   Cells    Buffers  Utilization
=================== =========== ========= ========== ======== ======== ===========
Placed              +1.8 ps     0         -19.9 ps   27,583   1,752    72.6%
Clock tree          -22.5 ps    -29.8 ps  +8.9 ps    31,170   5,311    77.8%
Global route        -2.9 ps     -3.2 ps   +8.9 ps    31,554   5,685    78.2%
Final, extracted    +17.6 ps    0         +7.2 ps    31,554   5,685    78%
=================== =========== ========= ========== ======== ======== ===========

The build before it, without the second split, ended at +24.3 ps of setup
and +5.0 ps of hold with 31,164 cells, and its routed read nets reached
57 um. The cell counts leave out fill, decap and tap cells. The final slacks
read the extracted parasitics once for each corner.

Clock tree
~~~~~~~~~~

The tree has 687 buffers, 530 of them at the leaves, and is 5 to 7 levels
deep. By the tree builder's own count its latency runs from 199 to 239 ps at
SS, a skew of 40 ps, with 42 ps edges at the registers and 19,571 um of clock
wire.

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
tracks. Detailed routing closed in 11 iterations with no violation. Sign-off
counts 209,300 um of signal wire. On the last build global routing ends with
4 such edges and detailed routing again with no violation.

Cause and fix
-------------

With the placement constraints still loaded after the tree, the first build
ended at -25 ps of setup and -40 ps of hold, and repair took its own steps
back round after round. The bank requests need about 40 ps of hold delay for
their -55 ps minimum, and the 540 ps output budget that placement gives them
leaves no room for it. From the tree on, the stages now read the functional budgets
(``slot_*`` and ``avg_*`` requests at 200 ps), and the tree stage ended at
+15.9 ps and +10.0 ps.

The first sign-off run found a scan output without a buffer and hold misses
in shift mode on the bank read data (record Tile sign-off). Stitching had put
the last flop of each chain straight on its ``scan_out`` port, so the tree
stage now gives each output port a buffer of its own, with names that carry
no brackets and differ between the buffer and its net, as the extraction
needs. Shift mode gives the bank read data a minimum input delay of 0,
against 150 ps in functional mode, and the flow now repairs their hold to the
lower figure.

Not checked
-----------

* The tile was timed alone. Flat timing at the top read hold inside a block
  4 to 6 ps worse on another design, and the tile keeps 5 ps at the fast
  corner after routing (6.4 ps by sign-off).
* The views leave out the constraints' derates as well as their driving
  cells, because the top's constraints derate the tile's arcs again.
