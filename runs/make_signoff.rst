make signoff from a clean checkout
==================================

``make signoff`` builds both levels from the RTL to GDS and their hand-off
views, runs the sign-off command on the tile and then on the top with
``--record``, then every own check and the register-file note. Each run below
started from a fresh clone of the repository, with ``build/`` a link to an
empty folder outside it.

Release 1.2 run
---------------

Commit ``088e022`` ran from one clean clone, with ``build/`` a link to an
empty folder, on 2026-12-23 (UTC), in the arrangement of the release 1.1
run:

================================================= ============= ==================================
Command                                           Cores         Ran (UTC), result
================================================= ============= ==================================
``make signoff`` (release 1.0's configuration)    0 to 7        08:37 to 10:04 exit 0, 86.6 min
``make handoff-macs2 check-vt-macs2``             8 to 14       08:37 to 09:04 exit 0, 27.3 min
``make signoff-macs2``                            8 to 14       09:52 to 11:10 exit 0, 77.9 min
================================================= ============= ==================================

The third command started once the first command's sign-off run of
``ice_top`` had ended, so that one whole sign-off run ran at a time. Each
command ran with an empty ``HOME`` and pinned its flows, sessions and sign-off
runs to its cores through the Makefile's ``*_CPUS`` variables, with the
Makefile's own thread counts. The lock check passed in all four runs.

.. code-block:: text

   SIGNOFF PASS ice_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ice_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS ice_tile_macs2: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ice_top_macs2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every own check of both configurations passed, each bad case failed as it
should (the four-state reset's two unreset cases, the broken scan chain and
the changed gate in each configuration), and both register-file notes were
written:

================================= ============================ ============================
Own check                         Release 1.0's configuration  Derivative
================================= ============================ ============================
Floorplan, both levels            0 failed items each          0 failed items each
Routed layouts, both levels       0 of 12 items failed each    0 of 12 items failed each
Read nets (routed)                passed                       passed
SLVT share, tile / top (routed)   8.5% / 16.4%                 10.1% / 16.4%
IR-drop shares, worst copy        1.88% VDD, 2.10% VSS         1.67% VDD, 1.72% VSS
Flat timing, setup / hold         +15.5 / +7.2 ps              +12.9 / +3.8 ps
Four-state reset                  6 passed                     6 passed
Scan shift                        3 passed                     3 passed
Equivalence                       both levels equal            both levels equal
Hand-off SDC, largest difference  0.0010 ps over 12 sessions   0.0010 ps over 12 sessions
================================= ============================ ============================

Release 1.0's sign-off figures are those of the release 1.1 run to the digit
(tile +23.3 / +6.8 ps, top +17.0 / +8.4 ps, 370.0 mW), so its rows of
``runs/signoff.csv`` did not change. The derivative's runs recorded the
recovered figures there: tile 19.444 mW, 6,364.9 um2 of cells, 8,447.0 um2 of
die, +23.9 / +7.5 ps; top 418.4 mW, +19.2 / +0.9 ps. The derivative's tile
draw left the four control mutants of release 1.1 (16 of 20 caught) and the
top's draw four (93.3% of all, 90% of control), which the README lists.

Release 1.0's layout came out as released: final DEF ``5a108bc2ae9d`` and
``54be2cce9cd8``, GDS without its dates ``f1355eb5a31a`` and ``85005d718117``
(tile and top, ``make release-hashes``). The derivative's came out as the
layout that its recovery was judged on in the working build: final DEF
``8927c36d46e6`` (tile) and ``51ce53fb8fb4`` (top), GDS without its dates
``07261bcc02f2`` and ``66ada786410d``.

Stopped run, commit ``af2a9a2``
-------------------------------

The second attempt ran commit ``af2a9a2`` from a clean clone from 05:47 UTC on
2026-12-23, in the same arrangement. Release 1.0's layout came out as released
(final DEF ``5a108bc2ae9d`` and ``54be2cce9cd8``, GDS without its dates
``f1355eb5a31a`` and ``85005d718117``), and the derivative's as in the working
build (tile ``8927c36d46e6``, top ``55dd527ccec3``), with the top at 16.4%
SLVT. ``make handoff-macs2`` then failed at 06:17 in sign-off's extraction for
the hand-off constraints of the top:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 312 s
           fail SS: 1429 of 56770 loaded nets have no or partial parasitics (unrouted or open?):
           clock_delay_73999_0, clock_delay_73999_1, clock_delay_74000_0, ...

The register delay named each new net as its buffer, and a net that shares
its name with an instance loses its parasitics in the sign-off's reading. The
nets are now named apart (``clock_delay_net_*``), and the same group passed on
the renamed top (top DEF ``51ce53fb8fb4``, same timing). The derivative's
sign-off could therefore not start. Release 1.0's ``make signoff`` ran on to
its end, from 05:47 to 07:26 UTC (99.5 min, exit 0):

.. code-block:: text

   SIGNOFF PASS ice_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ice_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every own check of release 1.0's configuration passed: floorplan and routed
layouts of both levels (0 failed items), routed read nets, IR-drop shares
(1.877% VDD, 2.096% VSS, worst copy), flat timing (+15.5 ps setup, +7.2 ps
hold, against +5.0 and +7.2 before the flat sessions turned off the timer's
delay for inputs that switch together), four-state reset (6 passed), scan
shift (3 passed), equivalence (both levels proved, the changed gate told
apart) and the hand-off SDC check (largest difference 0.0010 ps). The
register-file note of release 1.0 was written anew from that run, with hold
up to 4.9 ps higher and setup within 0.5 ps of release 1.1's.

Stopped run, commit ``888ef45``
-------------------------------

The first attempt at release 1.2 ran commit ``888ef45`` from a clean clone
from 04:42 UTC on 2026-12-23, in the arrangement of the release 1.1 run.
Release 1.0's layout came out as released (the four hashes below) and its
tile signed off (SIGNOFF PASS, 27 passed). The derivative's second command
failed in its SLVT check: the routed top held 30.7% SLVT cells against at most
25% (16,126 of 52,494), so ``make signoff-macs2`` could not start. The top's
clock tree had clocked the tiles' pins 220 ps before its own registers, while
the gated tile's tree takes 252 ps (``runs/power.rst``, section The
derivative's top). The run was stopped at 05:45, during release 1.0's top
sign-off, once the fix (``af2a9a2``) was in, to run the release again from a
clean clone of the fixed commit.

Release 1.1 run
---------------

Commit ``34841dc`` ran from one clean clone, with ``build/`` a link to an
empty folder, on 2026-12-22 and 2026-12-23 (UTC), in three make commands:

================================================= ============= ==================================
Command                                           Cores         Ran (UTC), result
================================================= ============= ==================================
``make signoff`` (release 1.0's configuration)    0 to 7        23:54 to 01:18 exit 0, 83.7 min
``make handoff-macs2 check-vt-macs2``             8 to 14       23:54 to 00:20 exit 0, 25.5 min
``make signoff-macs2``                            8 to 14       01:06 to 02:35 exit 0, 89.8 min
================================================= ============= ==================================

The second command built the derivative's levels, views and extraction beside
the first; the third started once the first command's sign-off run of
``ice_top`` had ended, so that one whole sign-off run ran at a time, and found
every layout built. Each command pinned its flows, sessions and sign-off runs
to its cores through the Makefile's ``*_CPUS`` variables; the thread counts
are the Makefile's own (``-j 8`` for each sign-off run). The sign-off's lock
check reads the locked limits' reference copy beside the checkout, which was
in reach, and passed in all four runs.

.. code-block:: text

   SIGNOFF PASS ice_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ice_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS ice_tile_macs2: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ice_top_macs2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Every own check of both configurations passed, each bad case failed as it
should, and both register-file notes were written (their only change is the
commit that they name):

================================= ============================ ============================
Own check                         Release 1.0's configuration  Derivative
================================= ============================ ============================
Floorplan, both levels            0 failed items each          0 failed items each
Routed layouts, both levels       0 of 12 items failed each    0 of 12 items failed each
Read nets (routed)                passed                       passed
IR-drop shares, worst copy        1.88% VDD, 2.10% VSS         1.71% VDD, 2.10% VSS
Flat timing, setup / hold         +5.0 / +7.2 ps               +8.7 / +4.5 ps
Four-state reset                  6 passed                     6 passed
Scan shift                        3 passed                     3 passed
Equivalence                       both levels equal            both levels equal
Hand-off SDC, largest difference  0.0010 ps over 12 sessions   0.0010 ps over 12 sessions
================================= ============================ ============================

The sign-off figures are those of the earlier runs of the same layouts, to
the digit: tile +23.3 / +6.8 ps and top +17.0 / +8.4 ps for release 1.0's
configuration, tile +44.2 / +3.1 ps and top +4.4 / +5.6 ps for the
derivative, so ``runs/signoff.csv`` did not change. The derivative's tile
draw left four control mutants (16 of 20 caught), which the README lists.

Release 1.0's layout came out as released: final DEF ``5a108bc2ae9d`` and
``54be2cce9cd8``, GDS without its dates ``f1355eb5a31a`` and ``85005d718117``
(tile and top, SHA-256, first 12 digits, ``scripts/gds_hash.py``). The
derivative's came out as the layout that its flat-timing and hand-off fixes
were judged on: final DEF ``fd63975b02d6`` and ``84b99c393957``.

Stopped run, commit ``1728a28``
-------------------------------

The first attempt ran commit ``1728a28`` from a clean clone from 22:18 UTC on
2026-12-22, in the same arrangement. Release 1.0's layout was identical to the
release's (same hashes as above), both its sign-off runs passed (26 and 28
checks, with the lock check not applicable: the locked limits' reference copy
was out of reach of that checkout; ``signoff run --only lock`` then passed on
both levels there), and every own check passed. ``make signoff`` then failed
at the register-file note: its timing sessions source the layout reader that
the flat-timing change of that commit had given new settings, and they did
not pass them (``can't read "::env(FLAT_WORK)"``). The derivative's tile
signed off (SIGNOFF PASS, 27 passed), and its top's run was stopped at 23:53
UTC, once the fix (``34841dc``) was in, to run the release again from a clean
clone of the fixed commit.

Release 1.0 run
---------------

Commit ``188adac`` ran on 2026-12-22 from 02:48 to 04:39 UTC, 6,637 s
(110.6 minutes), and ended with exit status 0. The flows, the hand-off views
and the sign-off runs were pinned to cores 8 to 14 (``SYNTH_CPUS``,
``PNR_CPUS_*``, ``ROUTE_CPUS_*``, ``SIGNOFF_CPUS`` and the like), since the
earlier run below still held cores 0 to 7 for its sign-off. The thread counts are those of the
Makefile, so each sign-off run kept ``-j 8`` on those seven cores.

================================ ============== ==========================================
Step                             Ended (UTC)    Result
================================ ============== ==========================================
Both levels to GDS, hand-off     03:12          read-net repair: 5 nets in round 1, none
views and sign-off extraction                   over 40 um in round 2
``signoff run`` on ``ice_tile``  03:31          SIGNOFF PASS, 27 passed (18 minutes)
``signoff run`` on ``ice_top``   04:16          SIGNOFF PASS, 29 passed (45 minutes, drc
                                                2,697 s of it)
Own checks                       04:38          every one passed
Register-file note               04:39          ``doc/register_files.rst`` written
================================ ============== ==========================================

.. code-block:: text

   ice_tile: read-net repair: round 1, 5 read nets over 40 um
   read-net repair: 5 buffers on 5 read nets
   ice_tile: read-net repair: round 2, every read net within 40 um
   figures: bench_element_cycles=44 bench_report_latency_cycles=7011 bench_cycles=34318 synth_cells=25038 die_area_um2=6779.7 core_area_um2=6599.5 cell_area_um2=5142.1 wire_length_um=2.1182e+05 power_mw=16.063 period_ns=0.67817 setup_slack_ns=0.023323 hold_slack_ns=0.006764 timed_endpoints=29928 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS ice_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  mutants      2 of 2 items passed, 1563 s
   PASS  drc          3 of 3 items passed, 2697 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_element_cycles=44 bench_report_latency_cycles=7011 bench_cycles=34318 synth_cells=31730 die_area_um2=1.5867e+05 core_area_um2=1.5867e+05 cell_area_um2=6835 wire_length_um=1.1168e+06 power_mw=369.96 period_ns=0.67817 setup_slack_ns=0.016982 hold_slack_ns=0.008426 timed_endpoints=49470 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS ice_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   check_floorplan: ice_tile: 0 failed
   check_floorplan: ice_top: 0 failed
   route_check: ice_tile: 0 of 12 items failed
   route_check: ice_top: 0 of 12 items failed
   own check read_nets_routed: passed
   ir_share: combined VSS: ok: 2.096% at tile_bay[10].tile, worst of 12 copies, against at most 3%
   flat_timing: 4 of 4 timing targets met, 0 failures
   xprop: 6 passed, 0 failed
   scan: 3 passed, 0 failed
   equivalence: ice_tile ended with status 0 in 42 s, log in .../verif/equiv/ice_tile
   equivalence: ice_top ended with status 0 in 11 s, log in .../verif/equiv/ice_top
   largest difference over 12 sessions: 0.7640 ps (tolerance 1.0 ps)
   PASS: 12 sessions
   register_files: wrote .../doc/register_files.rst

The own checks ran with their bad cases, and each bad case failed as it
should: the reset simulations without a reset of ``rpt_valid`` and
``avg_ce``, the scan shift through a broken chain, and the proof of the tile
with one gate changed. The figures, against the runs one by one:

=================================== ================= ==================== ============================
Figure                              Release run       Runs one by one      Cause of the difference
=================================== ================= ==================== ============================
Tile setup at SS, hold at FF        +23.3, +6.8 ps    +23.3, +6.9 ps       the read-net repair
Tile read nets, farthest load       39.99 um          45.54 um             the read-net repair
Top synthesis cells                 31,730            31,983               the tile's view (below)
Top placed cells                    45,865            50,361               the top's netlist
Top setup at SS, hold at FF         +17.0, +8.4 ps    +16.1, +5.1 ps       the top's netlist
Flat setup at SS, hold at FF        +5.0, +7.2 ps     +5.0, +7.2 ps
Top power                           370.0 mW          370.7 mW             the top's netlist
Top IR drop, shared drop            1.53%, 2.10%      1.53%, 2.10%
Cells of every level                332,096           332,349              the top's netlist
Top lines, branches covered         99.9%, 99.8%      99.9%, 99.8%
Top mutants, all and control        100%, 95%         100%, 95%
=================================== ================= ==================== ============================

The runs one by one are those of the earlier run below and of
``runs/hold_repair.rst``. The top is synthesized against the routed tile's
slow view, which the read-net repair moved by up to 0.07 ps, and synthesis
then gave another top netlist. That netlist routes and signs off with more
margin, but its placement misses the CI gate of -34 ps at -223.9 ps, since
the placement's setup repair is taken back whole (``runs/top_placement.rst``).
That miss is listed in ``signoff/pending`` as ``place_slack_top`` and is the
next work, as is the top's dependence on the tile view's last digits.

CI on the same tree
~~~~~~~~~~~~~~~~~~~

A clean clone of ``188adac`` ran ``bash .ci/run`` on cores 0 to 7 beside the
top's sign-off and failed on the placed top's slack alone, the first check
after it. With the miss listed, a clean clone of ``62bf77c`` passed in
23.5 minutes (``ci: 25 passed, 0 failed``, ``own checks: listed misses:
place_slack_top``).

Stopped run, commit ``4db882a``
-------------------------------

A run of commit ``4db882a``, which repaired the top's placement a second time,
started at 05:22 UTC on cores 8 to 14. Its tile was the release's to the byte
(same ``6_final.def``) and so was its top netlist. The routed top ended at
+39.8 ps of setup and +1.5 ps of hold at the flow's extraction. The run was
stopped at 05:52 UTC, with the tile's sign-off passing every check so far,
when the CI clone of the same commit failed on scan shift and flat hold. The
change was reverted (``runs/top_placement.rst``).

Earlier run, commit ``39318e3``
-------------------------------

The run of commit ``39318e3`` started at 02:10 UTC on the same day, with the
Makefile's own cores (sign-off on cores 0 to 7), and built both levels to GDS
and their views in about 17 minutes. Both levels passed:

.. code-block:: text

   figures: bench_element_cycles=44 bench_report_latency_cycles=7011 bench_cycles=34318 synth_cells=25038 die_area_um2=6779.7 core_area_um2=6599.5 cell_area_um2=5141.5 wire_length_um=2.1177e+05 power_mw=16.062 period_ns=0.67817 setup_slack_ns=0.023323 hold_slack_ns=0.006854 timed_endpoints=29928 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS ice_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  mutants      2 of 2 items passed, 1411 s
   PASS  drc          3 of 3 items passed, 2340 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: bench_element_cycles=44 bench_report_latency_cycles=7011 bench_cycles=34318 synth_cells=31983 die_area_um2=1.5867e+05 core_area_um2=1.5867e+05 cell_area_um2=7055.9 wire_length_um=1.1557e+06 power_mw=370.67 period_ns=0.67817 setup_slack_ns=0.016062 hold_slack_ns=0.005085 timed_endpoints=49470 exceptions=2 excepted_endpoints=0
   SIGNOFF PASS ice_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its own checks passed the floorplan and routed-layout checks, the shared
drop, flat timing (+5.0 ps of setup, +7.2 ps of hold), the reset and scan
simulations and the proofs of both routed netlists, and the read-net check
missed as then listed in ``signoff/pending`` (five accumulator-file read
nets at up to 45.54 um). The run was stopped at 03:31 UTC, in the proof's
bad case, to give its cores to CI and to the release run, which carries the
repair of those nets. The hand-off constraint check and the register-file
note of this commit have no result from this run. Its top figures agree with
the runs one by one on the same layout (setup +16.1 ps, hold +5.1 ps,
``runs/hold_repair.rst``).
