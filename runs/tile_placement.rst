Placement of the tile at MACS = 1
=================================

The revised RTL builds the tile with one multiply-accumulator (MACS = 1), which
synthesis turned into 25,038 cells (netlist ``3db58e401742``). Every run of
the top in this round used the one placement of that netlist described here,
and the views written from it.

Outline
-------

``flow/ice_tile/outline.tcl`` sizes the core from the synthesized cells, with
each flop counted as the scan flop that replaces it, and one tap cell every
25 um of a row and at each row end:

============================== =================== =====================
Figure                         MACS = 2 (first)    MACS = 1
============================== =================== =====================
Cells with scan flops          5,635.4 um2         4,627.2 um2
``CORE_UTILIZATION``           69.5%               70.8%
Rows of 0.27 um                274                 246
Core                           110.700 x 73.980 um 99.360 x 66.420 um
Die, with 0.54 um margins      111.780 x 75.060 um 100.440 x 67.500 um
Aspect                         1.49                1.49
Placed utilization             70.4%               72.6%
============================== =================== =====================

Placement, setup repair and the read-net buffers add about 1.8 points to the
utilization that the outline is sized for, so ``CORE_UTILIZATION`` rose from
69.5 to 70.8 to land the placed tile at 72%. The top's outline follows from
the tile's: 652.968 x 224.640 um.

Timing
------

The tile is placed against ``flow/constraints/ice_tile_flow.sdc``: the
functional constraints with ``scan_en`` free, and port paths that must leave
the tile within 118 ps of the clock and reach its registers within 138 ps.
The tile's budgets in its sign-off configuration are 308 and 358 ps, and stay
as they are; the tighter figures exist for the top's sake (see the record of
the top's placement).

=============================== ============ =============== ==============
Run                             WNS          Hold (fast)     Read nets
=============================== ============ =============== ==============
Tile's own port budgets         +26.8 ps     -11.1 ps        0 over 40 um
Tight port paths (now)          +1.8 ps      -19.9 ps        0 over 40 um
=============================== ============ =============== ==============

The worst path is now ``avg_wdata[58]`` to its port. The tile's outputs leave
it 65 to 76 ps after the clock in the slow view, against 137 to 205 ps before.
The placed tile has 11.0% SLVT cells.

Not checked
-----------

The tile's hold slack waits for its clock tree, and the thin setup slack at
the ports will be spent there first: if the tree takes more than about 2 ps,
the port figures of ``ice_tile_flow.sdc`` have to move back towards the
budgets.
