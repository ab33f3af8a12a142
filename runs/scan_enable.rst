Timing of scan_en
=================

Sign-off held ``scan_en`` constant by case analysis in both of its modes, 0
in functional mode and 1 in shift, and the layout's constraints made every
path from it false. So no run timed ``scan_en`` to the SE pins of the scan
flops or to the clock gates' test enables, at any corner or level, though
the integration notes gave it budgets of 300 ps in functional mode and
2,000 ps in scan shift.

Changes
-------

* Scan mode: ``ice_tile_shift.sdc`` and ``ice_top_shift.sdc`` no longer set
  ``scan_en``. The mode times its paths at the 5,000 ps shift period with the
  2,000 ps input budget that every port has in it, beside the shift and
  capture paths, at the slow, typical and fast corners of both levels.
* Functional mode keeps ``scan_en`` at 0, so it has no budget there, and the
  integration notes no longer give it one.
* Layout: ``ice_tile_flow.sdc``, ``ice_top_flow.sdc`` and
  ``flow/common/routed.sdc`` replace the false path by a multicycle of seven
  functional periods for setup, from a 2,000 ps input delay, with hold at the
  launch edge, so that the hold repair covers these paths too. The reason is
  in the files and in Timing constraints, section Layout.
* Views: the tile's timing views are written without that multicycle
  (``unset_path_exceptions`` in ``flow/common/write_routed_views.tcl``), so
  they carry ``scan_en``'s true setup and hold arcs, and the top's scan mode
  times its tiles' ``scan_en`` pins by them. In release 1.0's slow view the
  setup arc runs from 528 to 679 ps over the table.
* Flat timing: the scan-mode sessions report how long ``scan_en`` takes from
  its pin to every SE pin of the scan flops and clock gates, late and early,
  and ``scripts/flat_timing.py`` holds the late figure to the 2,980 ps that
  the budget and the setup uncertainty leave of the period.

Results
-------

In the tile's sign-off the worst setup path of scan mode at SS is a
``scan_en`` path (``build/signoff/ice_tile/timing/shift/SS/setup.rpt``):

.. code-block:: text

   Startpoint: scan_en (input port clocked by clk)
   Endpoint: g_lane[0].u_cmac.re_rows_q[116]$_DFF_P_
                                   2.2274 v input external delay
                                   2.8814   data arrival time
                                   5.0828   data required time
                                   2.2014   slack (MET)

============================================ ==================== ====================
Figure                                       Release 1.0's        Derivative
                                             configuration
============================================ ==================== ====================
Tile sign-off, scan mode setup at SS         +2,201.4 ps          +2,119.6 ps
Top sign-off, scan mode setup at SS          +1,539.2 ps            +1,336.6 ps
Flat, SE pins reached from the top's pin     97,692               117,708
Flat, settling at SS / FF                    1,302.4 / 691.9 ps   1,518.7 / 885.4 ps
============================================ ==================== ====================

The flat figures come from the flat sessions of the layouts of commit
``ae38bc1`` (``make flat-timing`` and ``make flat-timing-macs2-check``). The
layout's multicycle leaves the tree's delay to the repair's buffering for
slew and fanout, as before, and its hold repair now covers the paths.
