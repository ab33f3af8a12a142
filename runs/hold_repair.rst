Hold buffers on the top's setup-critical paths
==============================================

The top's routing record showed a partial sum of tile 4 into
``reduction.pair_im_sum[75]`` carrying about 108 ps of hold buffers on a path
that met setup by 9 ps less than the 15 ps repair margin. On the layout of
commit ``dfc5aa3`` the top held 2,966 hold buffers, and the tile-to-adder paths
and the tiles' scan outputs into the top's lockup latches were among the
tightest in setup.

Diagnosis
---------

Each of the three candidate causes was measured on the routed layout of
``dfc5aa3``.

* The tile's timing views. The fast view gives 153.6 to 155.2 ps from the
  tile's clock pin to ``part_data[45]``, and flat timing of the same copy
  156.3 ps from the top's leaf buffer, so the views do not shorten the tile's outputs.
* Clock arrival. At the fast corner the tiles' output registers see the clock
  at 286 to 294 ps, and the adder's capture registers at 332 ps, so the
  capture edge is about 40 ps late and a partial-sum path without hold
  buffers keeps about 20 ps of hold slack (for example 76.2 ps with four hold
  buffers of 54 ps on ``tile_bay[9].tile/part_data[0]`` into
  ``pair_re_sum[31]``). That meets the 10 ps margin.
* The hold margin. The router's hold repair pads ends that meet the margin
  only narrowly. At global routing it reported 46 ends under the 10 ps
  margin, worst +1.0 ps, and then inserted 1,739 hold buffers, 1,024 of them
  on tile-to-bank paths and 138 on tile-to-adder paths. After it, those
  classes kept 67.7 and 50.3 ps of hold slack in flat timing, far beyond
  need. The tile-to-bank paths were padded twice, since the tile already
  pads its bank outputs for the banks' 50 ps hold time.

The hold buffers therefore came from the padding of ends that already met
the margin, not from a short path or a late clock.

Fix
---

The top's hold repair now acts only at ends that miss the margin
(``tools/route_setup.tcl``, commit ``1c3f0ca``), with the 10 ps margin
unchanged. The clock tree stage inserted 999 hold buffers instead of 1,227,
and global routing 96 instead of 1,739. The top's placed cells fell from
52,269 to 50,397.

Results
-------

Sign-off's timing by class of path, func mode, worst setup at SS and worst
hold at FF, from its per-endpoint table (``timing/func/*/sta.tsv``) of the
whole run ``build/signoff/ice_top`` on ``dfc5aa3`` and of ``--only
slack,electrical,clocks`` (``build/signoff/top_hold1``) on the new layout:

============================ ============ ============ =========== ===========
Paths                        Setup before Setup after  Hold before Hold after
============================ ============ ============ =========== ===========
Tile partial sums to adders  +35.9 ps     +87.6 ps     +39.3 ps    +26.5 ps
Tile scan outputs to latches +10.0 ps     +98.6 ps     +34.6 ps    +26.0 ps
Tiles to banks               +115.0 ps    +114.4 ps    +35.6 ps    +20.8 ps
Inputs to top registers      +18.8 ps     +16.1 ps     +22.6 ps    +5.1 ps
Top to adders                +60.4 ps     +61.2 ps     +10.1 ps    +10.2 ps
Top to top                   +30.9 ps     +30.2 ps     +9.3 ps     +8.2 ps
Whole design                 +10.0 ps     +16.1 ps     +9.3 ps     +5.1 ps
============================ ============ ============ =========== ===========

On this layout ``pair_im_sum[75]`` itself is no longer critical: its setup
slack is +133.5 ps before and +120.6 ps after (from tile 5), and its hold
slack +77.1 and +76.3 ps (from tile 10), with no hold buffer on its worst
paths in either.

Flat timing (``make flat-timing``, the twelve tile copies with their own
parasitics), before and after:

================================= ============= =============
Figure                            Before        After
================================= ============= =============
Setup, whole design (SS)          +5.2 ps       +5.0 ps
Hold, whole design (FF)           +7.2 ps       +7.2 ps
Tile to top setup, R0 / MX (SS)   +23.9 / +5.2  +89.0 / +88.0
Tile to top hold, R0 / MX (FF)    +34.2 / +35.8 +21.1 / +21.6
Partial sums to adders, setup     +40.5 ps      +88.0 ps
Partial sums to adders, hold      +38.0 ps      +26.2 ps
================================= ============= =============

The flat design's worst setup path is now inside tile 1, from
``tile_index_q[2]`` to ``u_control.sample_read_index[3]``, which the top's
change did not touch. Before, it was tile 10's ``avg_rdata_q[58]`` into a
lockup latch through the top's hold buffers.

The worst hold ends of the design are now the sample inputs, where sign-off
reads +5.1 ps and the router's own extraction at least +7.6 ps, against the
10 ps margin. A larger margin would take that slack from the same paths'
setup (+16.1 ps at ``scan_in[14]``), so the margin stays at 10 ps.
