Clock tree of the derivative's top on the tiles' insertion delay
================================================================

Release 1.2 clocked the derivative top's own registers through two more
``BUFx4`` behind each leaf of the tree, 736 leaves and 1,472 buffers, so that
they arrived with the tiles' registers. The tree builder places a hardened
block's clock pin by the block's insertion delay, which it takes from the
clock-tree-path tables of the block's slow view, and it reads them as the
midpoint of the min and max tables at an ideal edge. Those tables give the
tile's earliest and latest register, 199.3 and 255.1 ps on the routed tile of
these runs, so the midpoint is not the mean arrival. The runs below gave the
tree builder a copy of the slow view whose tables start at the routed tile's
mean register arrival (``flow/common/tile_latency.tcl``,
``scripts/tree_view.py``), and dropped the fixed delay. Nothing else times
through those tables, and sign-off reads the views as written.

All runs are on the same routed derivative tile with spares (commit
``e0bba04`` and its working copy before it). Arrivals are the means over every
flop of the top and over every flop of the twelve tiles in the flat timing
sessions (``make flat-timing-macs2``), in ps from the block's ``clk`` pin,
midway between the late and the early arrival. Tile less top is positive
where the tiles' registers come later. Release 1.2 is its released layout,
timed by the same sessions.

====================================== ======== ======== ======== ======== ======== ========
Run                                    Top SS   Tile SS  Tile     Tile     Flow     Flow
                                                         less top less top setup    hold
                                                         SS       FF       ps       ps
====================================== ======== ======== ======== ======== ======== ========
Release 1.2, two buffers of delay      627.0    613.0    -14.0    -13.2    +5.3     +4.3
1, mean at an ideal edge, hold 10 ps   605.6    631.5    +25.9    not run  +37.6    +0.7
1b, the same with hold repair at 15 ps 602.8    630.0    +27.2    +14.7    +37.4    +10.0
2, mean at the pins' 18 ps slew, with  607.1    616.0    +8.9     -0.8     +16.0    -5.0
the late derate of 1.05
====================================== ======== ======== ======== ======== ======== ========

Run 1 met the flow's hold margin only just, and its sign-off timing missed hold
by 1.8 ps on one scan link between two of the top's registers
(``reduction.pair_im_sum[78]`` into ``normalizer.product_sum[47]``, fast
corner, both modes). The routed top loses up to 12 ps of hold against global
routing, so run 1b repairs hold to 15 ps. Its sign-off timing passed, +36.5 ps
of setup and +8.3 ps of hold (``--only timing,clocks,power``). A trial between
1 and 2, at the pins' slew without the derate, missed hold by 9.8 ps on
``rst_n`` into ``unpacker.bank_free[0]``, which the repair could not pad
without losing setup.

The tree builder times the top's tree with the constraints' 5% late derate but
takes a block's delay from its view as it stands, and it reads the view at an
ideal edge where the tiles' pins see 17 to 18 ps. Run 2 corrected both and put
the tiles' registers within 9 ps of the top's at SS and 1 ps at FF. It came out
with 2,865 more cells than run 1b, most of them hold buffers, and still missed
hold by 5.0 ps on the top's own paths
(``normalizer.y_re[280]`` into ``normalizer.trace_work[11]``). Run 1b is the
layout kept. Its tiles' registers arrive 27 ps after the top's at SS, but the
paths between them keep wide margins in flat timing: 221 ps of setup and
24 ps of hold from tile to top, 246 ps and 62 ps from top to tile, at the
corners that bind.

Run 1b against release 1.2, from sign-off's timing, clock and power checks on
the routed top:

============================== ============= =============
Figure                         Release 1.2   Run 1b
============================== ============= =============
Setup / hold                   +19.2 / +0.9  +36.5 / +8.3
Top's own cells' power         37.9 mW       32.9 mW
Of it in the clock tree        15.3 mW       9.5 mW
Cells                          49,529        49,579 with 504 spares
SLVT share of the final top    16.4%         24.0%
============================== ============= =============

The SLVT share rose although the placed top is at 17.0%, as before: the repair
after the tree swapped 17,121 cells' threshold against 14,540 in release 1.2.
That aim is missed, and the cause is not yet traced.
