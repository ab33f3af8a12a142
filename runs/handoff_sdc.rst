Hand-off constraints
====================

The design's constraints of ``ice_tile`` and ``ice_top`` count every port
budget from the mean clock arrival at the level's registers. They source the
sign-off command's SDC procedures, and once the tree is built its ``at_mean_arrival``
adds ``-reference_pin`` and one register clock pin to every
``set_input_delay`` and ``set_output_delay``. An integrator's timer cannot
source those procedures. The hand-off SDC of a level, mode and corner gives those
delays as plain numbers against ``clk`` and keeps every other line of the
design's SDC. Each hand-off SDC fits one layout and one extraction, which its
header names by SHA-256.

How the delays are resolved
---------------------------

The timer adds the arrival at the reference pin to the delay, the late
arrival to a ``-max`` delay and the early one to a ``-min`` delay, on inputs
and outputs alike. On an output the required time counts from that arrival.
The hand-off delays are therefore:

======== ====== ===============================
Port     Delay  Value in the hand-off SDC
======== ====== ===============================
input    -max   design's value + late arrival
input    -min   design's value + early arrival
output   -max   design's value - late arrival
output   -min   design's value - early arrival
======== ====== ===============================

The mean of the registers would be off by half the derated spread of the tree
on its way to the reference pin, which is 16 ps on the tile at the slow
corner.

The reference pin is the rising-edge register clock pin whose arrival, midway
between early and late, is nearest the mean of the registers. The procedure
leaves the macros out where it can read their LEF class, which it can in
sign-off's session and cannot in a plain ``sta`` session. On the top, the
plain session counts the clock pins of the 12 tiles and 24 banks as well
(8,904 pins against 8,868), and its pick moves to another register with a mean
0.23 ps lower at the slow corner. The script therefore measures the reference
itself with the sign-off command's own procedures, leaving out the cells named in
``HANDOFF_SDC_MACROS`` (``fakeram_256x128``, ``fakeram_256x64``, ``ice_tile``).

Sign-off times its own export of the layout (``layout/final.v``) with its own
extraction (``parasitics/SS.spef``, ``TT.spef``, ``FF.spef``), which gives the
vias their resistance. Its port slacks differ from those on the router's
``6_final.spef`` by up to 16.6 ps on the tile's outputs, so the hand-off SDC
is resolved and checked on sign-off's extraction, and that extraction is
handed off with it.

The scan shift mode is resolved with the functional reference pin and
arrivals. Sign-off's shift sessions name the same pin and the same register
mean as its functional ones, because the clock tree is the same in both modes.
Sign-off also reads its own copy of the cell libraries of the registers, in
which the clock gates' ``CLK`` to ``GCLK`` arcs have no ``when`` condition.
With the stock ASAP7 libraries, a plain ``sta`` session in shift mode loses the
clock at every register behind a gate that ``scan_en`` holds open. At the
tile's fast corner it then timed no path for ``scan_out[2]`` and for 388 input
paths that sign-off reports, while all other port slacks agreed within
0.0006 ps. The
sessions here read sign-off's copies wherever its extraction run wrote one,
which is for the tile only, since the top has no clock gate of its own. You
must do the same in your own timer to see sign-off's shift-mode slacks on the
tile.

Running it
----------

``flow/handoff.mk`` includes ``flow/handoff_sdc.mk``, so the top ``Makefile``
needs no new line. You can also run it alone with
``make -f flow/handoff_sdc.mk TARGET``, as long as ``FLOW_HOME`` is set.

================== =================================================================
Target             Result
================== =================================================================
handoff            both levels' folders in ``build/handoff/LEVEL/``, as below
handoff-extraction sign-off's extraction of each level in ``build/handoff/extraction/``
handoff-sdc        ``build/handoff/sdc/LEVEL_MODE_CORNER.sdc``, twelve files
handoff-sdc-check  every hand-off SDC timed alone, then ``scripts/handoff_sdc_check.py``
handoff-sdc-bad    the check on a hand-off SDC whose arrival is 5 ps late
================== =================================================================

``make handoff`` now puts these files in each level's folder, beside the GDS,
LEF, netlist and timing views:

============================ ==================================================
File                         Content
============================ ==================================================
``LEVEL_MODE_CORNER.sdc``    hand-off SDC, six for each level
``LEVEL_CORNER.spef``        sign-off's extraction (slow, typical, fast)
``LEVEL_MODE_design.sdc``    the design's own SDC, which needs the SDC procedures
============================ ==================================================

The router's ``6_final.spef`` is no longer handed off. Sign-off's export
``final.v`` has the same lines as the router's ``6_final.v`` in another order,
so the handed-off netlist stays the router's.

The extraction of a level runs ``signoff run signoff/LEVEL.toml --only
parasitics --out build/handoff/extraction/LEVEL -j 3``. That is the smallest
``--only`` set that writes ``layout/final.v`` and the three SPEFs, and it also
times both modes to see that every loaded net is annotated. It reruns when the
SHA-256 of ``6_final.def``, ``6_final.v``, ``signoff/LEVEL.toml`` or, for the
top, the tile's views changes.

For each level and corner, one ``sta`` session reads sign-off's netlist and
SPEF of that corner with the functional SDC, measures the reference pin and
writes the hand-off SDC of both modes. It also writes the port slacks of the
design's SDC. Then one session for each mode reads the hand-off SDC alone on
the same netlist and SPEF. Every session turns on propagated clocks, OCV and
the recovery, removal and clock-gating checks, and reads the SPEF again after
the SDC, as sign-off does. The sessions take ``HANDOFF_SDC_SLOTS`` slots (2)
pinned to ``HANDOFF_SDC_CPUS`` (0-1). The sign-off runs that the check reads
are ``HANDOFF_SDC_RUN_ice_tile`` (``build/signoff/ice_tile``) and
``HANDOFF_SDC_RUN_ice_top`` (``build/signoff/ice_top``).

The check compares, for each level, mode and corner:

- every output port's worst setup and hold slack with the run's
  ``timing/MODE/CORNER/sta.tsv``, where the port is an endpoint,
- every input path that the run lists as an endpoint's worst, where the worst
  path from that input here ends at the same endpoint, and any other such path
  as a bound on the input's worst slack,
- in functional mode, every port's worst setup and hold slack with the design's
  SDC in a plain session.

It fails on a difference over 1 ps, a path on one side only, a missing run
folder or file, an unparsed or truncated table, or a hand-off SDC that still
holds the SDC procedures. It also fails where the run's ``parasitics/CORNER.spef``,
the SPEF that the hand-off SDC was resolved on and the one that the check
session read differ in SHA-256. Each extraction writes its date into the
``*DATE`` line, so that line is left out of the hash.

Results
-------

The sessions ran on the extractions of 22 December (00:30 and 00:46 UTC) of
the layouts below, named by the first 16 hex digits of their SHA-256. The
tile's sign-off run is ``build/signoff/ice_tile``, a whole run on the same
tile layout. The top's is ``build/signoff/top_hold1``, a run of
``--only slack,electrical,clocks`` on the same top layout, given with
``HANDOFF_SDC_RUN_ice_top=build/signoff/top_hold1``. In both, the run's SPEF
and the extraction here agree in SHA-256 without the ``*DATE`` line, and the
run's ``final.v`` equals the one here byte for byte.

======== ====================== ====================== ==========================
Level    ``6_final.def``        ``6_final.v``          SPEF without ``*DATE``
======== ====================== ====================== ==========================
ice_tile ``1e9bdd13056c47d5``   ``af8d0711ce7815be``   ``077d8532a06e27e3``
ice_top  ``68c187c5af1d38fe``   ``13ed3e141789f0d4``   ``a779e8fa358ad311``
======== ====================== ====================== ==========================

The reference pin was sign-off's own in all six sessions, and the register
mean was within 0.003 ps of the one that sign-off lists:

================ ======================================================== ======== ======= ======= ========
Level, corner    Reference pin                                            Early ps Late ps Mean ps Sign-off
================ ======================================================== ======== ======= ======= ========
ice_tile slow    ``u_acc_rf.g_entry[30].value[18]$_DFF_P_/CLK``           192.682  229.449 211.067 211.065
ice_tile typical ``u_fold.written_align_q[20]$_SDFFE_PP0P_/CLK``          141.470  165.613 153.544 153.541
ice_tile fast    ``u_sample_rf.g_group[5].group_entries[51]$_DFF_P_/CLK`` 111.290  130.189 120.740 120.739
ice_top slow     ``normalizer.eigenvector[188]$_DFFE_PP_/CLK``            482.147  550.109 516.128 516.128
ice_top typical  ``spine.bay_cmd_exp_old[2]$_DFF_P_/CLK``                 364.785  415.685 390.238 390.235
ice_top fast     ``normalizer.numerator_carry[3]$_DFFE_PP_/CLK``          298.710  339.089 318.900 318.900
================ ======================================================== ======== ======= ======= ========

The next table gives the worst port slack in ps, from the sign-off run and
from the hand-off SDC timed alone. The input columns of the run are the worst
of the paths that start at an input and are listed as an endpoint's worst. The
last column is the largest difference of any one port slack against the run,
outputs and inputs together.

====================== ========= ========= ========= ========= ========= ========= ========= ========= ==========
Session                Output setup        Output hold         Input setup         Input hold          Largest
---------------------- ------------------- ------------------- ------------------- ------------------- ----------
..                     Sign-off  Hand-off  Sign-off  Hand-off  Sign-off  Hand-off  Sign-off  Hand-off  difference
====================== ========= ========= ========= ========= ========= ========= ========= ========= ==========
ice_tile func slow     116.220   116.220   93.181    93.181    91.721    91.721    20.815    20.815    0.0006
ice_tile func typical  178.467   178.467   61.442    61.442    164.211   164.211   13.486    13.486    0.0006
ice_tile func fast     214.622   214.622   39.278    39.278    196.477   196.477   9.048     9.048     0.0006
ice_tile shift slow    2665.288  2665.288  93.181    93.181    2766.503  2766.503  20.815    20.815    0.0010
ice_tile shift typical 2767.919  2767.919  61.442    61.442    2841.285  2841.285  13.486    13.486    0.0008
ice_tile shift fast    2825.008  2825.008  39.278    39.278    2874.379  2874.379  9.048     9.048     0.0006
ice_top func slow      149.260   149.260   120.000   120.000   16.062    16.062    23.174    23.174    0.0006
ice_top func typical   226.688   226.688   82.681    82.681    133.181   133.181   13.991    13.991    0.0005
ice_top func fast      261.805   261.805   60.893    60.893    194.240   194.240   5.085     5.085     0.0005
ice_top shift slow     2741.092  2741.092  120.000   120.000   2637.893  2637.893  23.174    23.174    0.0006
ice_top shift typical  2818.519  2818.519  82.681    82.681    2753.761  2753.761  13.991    13.991    0.0009
ice_top shift fast     2860.253  2860.253  60.893    60.893    2798.993  2798.992  5.085     5.085     0.0008
====================== ========= ========= ========= ========= ========= ========= ========= ========= ==========

Every output port was compared, 288 on the tile and 83 on the top. Every
input port with a path was judged on its worst setup and its worst hold path,
which the run lists as an endpoint's worst in each case (374 of the tile's 375
inputs and 165 of the top's 166, ``scan_en`` being held constant). That gives
748 input slacks on the tile and 330 on the top. On the top, 215 to 217 more
paths that start at an input were held as bounds, and none was passed by the
input's worst slack here. The largest difference over the twelve files was
0.0010 ps, at the resolution of the run's table (1 fs).

In functional mode the hand-off SDC was also compared with the design's SDC in
a plain session on the same netlist and SPEF, over the setup and hold slack of
every port. The tile differed by 0.0001 ps at most. The top differed by
0.476 ps (slow), 0.296 ps (typical) and 0.462 ps (fast), because the plain
session's ``at_mean_arrival`` counts the macros and picks another reference pin, as
described above. ``make -f flow/handoff_sdc.mk handoff-sdc-check`` ended with
``PASS: 12 sessions``. The 6 resolving sessions took 170 to 223 s and the 12
checking sessions 124 to 184 s of their own time, three at a time on cores 12
to 14.

Bad input
---------

``make -f flow/handoff_sdc.mk handoff-sdc-bad`` writes the tile's functional
SDC at the slow corner again with ``HANDOFF_SHIFT=5``, so that its arrival is
5 ps late (inputs 5 ps later, outputs 5 ps earlier), and checks it against the
tile's run. The target passes only if the check fails on slack differences
alone. It did, with 2,648 failures::

  288 outputs of the run, largest difference 5.0005 ps
  748 input slacks judged on the same path, largest difference 5.0005 ps, 0 more held as bounds
  663 ports against the design's SDC, largest difference 5.0001 ps
  FAIL avg_addr[0] setup: output slack differs from sign-off by 5.000 ps (sign-off 150.964, hand-off 155.964)
  FAIL ... and 2628 more
  FAIL: 1 of 1 sessions
  handoff_sdc_check refused the shifted hand-off SDC

Release run
-----------

In the release run of ``make signoff`` (commit ``188adac``,
``runs/make_signoff.rst``), ``make handoff`` built the hand-off files from a
clean checkout, and ``make handoff-sdc-check`` compared them with that run's
whole sign-off runs of both levels:

.. code-block:: text

   ice_top_func_fast: hand-off SDC against the sign-off run
     reference normalizer.eigenvector[123]$_DFFE_PP_/CLK, sign-off's normalizer.eigenvector[123]$_DFFE_PP_/CLK
     83 outputs of the run, largest difference 0.0005 ps
     330 input slacks judged on the same path, largest difference 0.0006 ps, 216 more held as bounds
     249 ports against the design's SDC, largest difference 0.7640 ps
   largest difference over 12 sessions: 0.7640 ps (tolerance 1.0 ps)
   PASS: 12 sessions

Against the sign-off runs the largest difference was 0.0010 ps, in shift
mode. The closing line's 0.764 ps is the comparison with the design's SDC in
a plain session at the top, whose ``at_mean_arrival`` picks another reference pin, as
above. It came nearer the tolerance than on the earlier layout (0.476 ps), so
a change of the top's layout can take that comparison over 1 ps without any
fault in the hand-off files.

Not done
--------

A failing check on a changed SPEF, a missing run folder or a missing
file was not tried on a bad input. The hand-off SDCs were read by ``sta`` only,
and by no other timer. ``make handoff`` was not run as a whole, because its
other rules could have started a layout. Its new copy rules were run alone,
with the layout files marked old, and put the twelve SDCs and six SPEFs in
place. The files ``LEVEL.spef``, ``LEVEL_func.sdc`` and ``LEVEL_shift.sdc`` of
earlier runs are still in ``build/handoff/LEVEL/``, and no rule writes them
now.

The tile's extraction was first run by hand with the same command, and the
top's extraction stamp was written again once with its files in another
order. In both cases the stamp was brought to the content that the extraction
had run on and the extracted files were touched, so that make would not
extract again.

After the scripts' wording change of ``41e7869`` (names of the SDC procedures
and the plain session's file stem only), ``make handoff-sdc-check-macs2`` on
the derivative's layout passed again: 12 sessions, largest difference
0.0010 ps.
