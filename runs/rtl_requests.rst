Changes asked of the RTL for timing
===================================

Each row is a change to ``rtl/`` that placed timing called for, with the path
that called for it. The paths are read at the slow corner after placement and
its setup repair, under the conditions that the record of the top's placement
gives. Depth counts the cells between the two registers, buffers included, and
length is the wire along the path. The figures are from the run that showed
each path at its worst.

================= ================================ ================================= ========= ==== ===== ======== ====================================
Unit              Start                            End                               Slack     Ends Depth Length   Change asked
================= ================================ ================================= ========= ==== ===== ======== ====================================
``ice_normalize`` ``normalizer.term_vq[3]``        ``normalizer.product_q[16]``      -125.4 ps 189  17    26 um    Split the product of a term and a
                                                                                                                   vector part over two cycles
``ice_reduce``    ``reduction.saved_re_carry[18]`` ``reduction.out_length[1]``       -125.2 ps 125  20    102 um   Register the carry-propagate sum
                                                                                                                   before its bit length is taken
``ice_reduce``    ``reduction.out_length[2]``      ``normalizer.sticky_i[7]``        -111.4 ps 282  20    202 um   Register the shift choice at the
                                                                                                                   reduction, and let the normalizer
                                                                                                                   take it a cycle later
``ice_divide``    ``divider.trace_out[0]``         ``divider.state[1]``              -72.6 ps  11   16    66 um    Register the comparison that steers
                                                                                                                   the divider's state machine
``ice_top``       port ``rst_n``                   ``tile_bay[5].tile/rst_n``        -244.2 ps 1    15    748 um   Register the reset at the west port
                                                   and every unit                                                  and carry it to each bay through
                                                                                                                   register stages, as the tile's input
                                                                                                                   budget assumes a bay register
``ice_report``    ``report_packer.beat[1]``        ``report_packer.rpt_data[27]``    -356.0 ps 63   36    1,026 um Keep a copy of the report at the
                                                                                                                   east end, so that the word
                                                                                                                   multiplexer does not reach the
                                                                                                                   normalizer's registers at the centre
``ice_report``    port ``rpt_ready``               ``sequencer.result_claimed``      -196.1 ps 64   14    560 um   Register ``rpt_ready`` at the port,
                                                                                                                   and release the results from a
                                                                                                                   register
``ice_normalize`` ``normalizer.term_vi[2]``        ``normalizer.product_i_high[23]`` -256.6 ps 144  24    168 um   Pipeline the normalizer's products
                                                                                                                   (the open row is what is left)
``ice_reduce``    ``reduction.pair_value[26]``     ``reduction.out_value[31]``       -254.8 ps 63   22    331 um   Register the tiles' partial sums at
                                                                                                                   the bay and add the six bays over
                                                                                                                   more cycles
================= ================================ ================================= ========= ==== ===== ======== ====================================

Every change in the table is in the working copy of the RTL that the last run
placed, and the top then met the clock after placement with 23.6 ps to spare.
None is open. The first four rows were the paths left in the run before the
last, where wires took at most 43 ps of any of them, so each needed fewer
levels of logic between its registers rather than a better placement. The
normalizer now forms its products in carry-save form over two registers
(``product_sum``, ``product_carry``), and the divider leaves its noise step
on a registered sign.

The first placement at MACS = 2 had already asked for the normalizer's
pipeline, by ``normalizer.beat`` to ``normalizer.eigenvector`` (33 cells,
-743.4 ps).
