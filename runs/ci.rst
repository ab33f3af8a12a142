The CI target
=============

``make ci`` is the project's test command. From a clean checkout with an empty
``build/`` it runs, side by side where the steps allow:

================================= ============================================== =========
Step                              Command                                        Cores
================================= ============================================== =========
Model self-test                   ``python3 model/test_model.py``                0 to 3
Lock, design, bench, mutants,     ``signoff run signoff/ice_top.toml``           0 to 3
coverage                          ``--only lock,design,bench,mutants,coverage``
                                  into ``build/signoff/ci_bench``
Bad-input cases of the checks     ``make pnr-check-cases``,                      0 to 3
                                  ``make route-check-cases``
Synthesis, placement, clock       ``ice_tile-routed``, then the tile's views     4 to 11
tree and routing, tile
Synthesis, placement, clock       ``ice_top-routed``, after the tile's views     4 to 11
tree and routing, top
Early checks, tile                ``signoff run signoff/ice_tile.toml --early``  0 to 3
                                  on the placed DEF
Early checks, top                 the same for ``ice_top``                       4 to 11
Floorplan and scan checks         ``scripts/check_floorplan.py``, each level     0 to 3
Read nets (routed wire),          ``scripts/read_nets.py``,                      0 to 3
utilization                       ``make read-nets-bad``,
                                  ``scripts/tile_utilization.py``
Read nets (routed wire), by the   ``scripts/register_files.py``                  0 to 3
note's walk of the wires          ``--nets-only --check``, and
                                  ``make register-files-bad-wire``
SLVT share                        ``scripts/slvt_share.py`` on both netlists and 0 to 3
                                  both placed DEFs
Routed layouts                    ``scripts/route_check.py``, each level         0 to 3
Four-state reset                  ``make xprop``                                 12 to 14
Scan shift, routed netlists       ``make scan``                                  12 to 14
Routed netlists against the RTL   ``make equiv-tile equiv-top equiv-changed``    12 to 14
Flat timing                       ``make flat-timing``, ``flat-timing-bad``      13 and 14
================================= ============================================== =========

No more than 15 cores are busy at once: sign-off and the checks share cores
0 to 3, synthesis and layout keep to 4 to 11 with their thread counts pinned
(``flow/pnr.mk``, ``flow/route.mk``, ``tools/tools.mk``), and the gate-level
simulations, proofs and flat timing run on 12 to 14. The top's early check
runs after the top's layout, so it takes the layout's cores. The stock flow
runs with ``-j 1`` inside the parallel make, since its stage goals share no
prerequisites and would otherwise run at once.

Each step runs under ``scripts/own_check.py``, which writes one line of
``build/ci/results.txt`` and ends the run with the closing line
(``ci: N passed, N failed``). The rule for the project's own checks is:

* a check that ends with 0 passes;
* a check that ends with 1 and prints a FAIL line has missed its target. If
  ``signoff/pending`` has a row whose key is the check's key, without a
  colon, the miss is reported with the row's reason and CI goes on. Otherwise
  CI fails;
* anything else fails CI: another exit code, a traceback, a missing input
  named by ``--input``, or a command that cannot start. The sign-off runs and
  the model's self-test run with ``--strict``, so no row can excuse them.

Shown on the bad layout of ``tests/cases``, with the DEF as read_nets's input:

.. code-block:: text

   read_nets: FAIL: longest read net 53.35 um, 1 over 40.0 um
   own check read_nets: FAILED: missed, and signoff/pending has no row 'read_nets'      (exit 1)
   own check read_nets: missed, listed in build/scratch/pending_demo: demonstration row  (exit 0)
   own check read_nets: FAILED: no build/nothing.def                                     (exit 1)
   own check read_nets: FAILED: exit 1 without a verdict                                 (exit 1)

The last two lines are a missing report and a crash of the check on the same
missing file. ``scripts/place_slack.py`` holds each level's placed slack to
-34 ps the same way; on the run before the last it printed
``place_slack: FAIL: worst setup slack -125.4 ps (total -35044 ps) against at
least -34 ps``, and CI failed on it until ``signoff/pending`` listed it as
``place_slack_top``. That row was dropped once the placed top met the gate.
It stands again since commit ``62bf77c``, at -223.9 ps on the top netlist of
the release (``runs/top_placement.rst``), and CI closes with ``own checks:
listed misses: place_slack_top``.

Runs
----

Both runs started from a clean clone with this flow and ran ``bash .ci/run``
while other layout, simulation and equivalence jobs kept the machine busy. The
first had the committed RTL of ``cbd3d03``, the top's early check on cores 0
to 3 with two jobs, and no slack checks. The second had the working copy of
the RTL and the flow as it stands:

========================================== =========== ===========
Step                                       First       Second
========================================== =========== ===========
Tile synthesis, placement and views        3.5 min     2.7 min
Top synthesis and placement                4.5 min     2.4 min
Early checks, tile (2 jobs, cores 0 to 3)  17 min      10.5 min
Early checks, top                          13 min      2.8 min
Design and bench                           2 min       1.5 min
Mutants                                    31 min      22 min
Whole run                                  31.5 min    22.2 min
Load of the machine                        about 19    about 13
Closing line                               10 passed   12 passed
========================================== =========== ===========

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1328 s
   own check bench: passed
   ci: 12 passed, 0 failed

The mutants set the length of both runs; on an idle machine they take about
11 minutes, and everything else is done within about 16. The clones stood
where the sign-off command finds no lock, so the lock check read N/A there.

Routed levels in CI
-------------------

With both levels routed, proved and timed flat, a clean clone of commit
``dfc5aa3`` ran ``bash .ci/run`` with an empty ``HOME`` in 29.4 minutes and
closed with ``ci: 23 passed, 0 failed``, while a whole sign-off of the tile ran
beside it on cores 0 to 6. The mutants again set the length (1,757 s); the
layout of both levels through routing took about 15 minutes, and the proofs,
scan shift and flat timing ran behind it on cores 12 to 14. The first clone
of the routing CI had stopped in the tile's detailed routing stage, because
the stock flow ran its stage goals at once under the parallel make; the flow
now runs with ``-j 1``.

A clone of commit ``bf1f255``, with the two new bench checks, ran in
24.0 minutes beside the top's whole sign-off run, and a clone of commit
``659d59a`` in 17.6 minutes on an otherwise idle machine. Both closed with
``ci: 23 passed, 0 failed``.

Release
-------

Clean clones ran ``bash .ci/run`` with an empty ``HOME`` on the day of the
release, all but the last beside a ``make signoff`` run that held the other
cores. The two that failed tried a second placement repair of the top, which
was withdrawn (``runs/top_placement.rst``):

=========== ==================================== =========== ==========================================
Commit      Cores                                Time        Closing line
=========== ==================================== =========== ==========================================
``39318e3`` 8 to 14                              22.4 min    ``ci: 25 passed, 0 failed``, with
                                                             ``read_nets_routed`` a listed miss
``188adac`` 0 to 7                               23.5 min    failed: ``place_slack_top`` missed and
                                                             was not listed, and the top's later
                                                             checks did not run
``62bf77c`` 0 to 7                               23.5 min    ``ci: 25 passed, 0 failed``, with
                                                             ``place_slack_top`` a listed miss
``f018205`` 0 to 7                               22.6 min    failed: the top's placement stopped on
                                                             a variable that the stage had cleared
``4db882a`` 0 to 7                               23.9 min    failed: ``scan`` (chain 9 broken) and
                                                             ``flat_timing`` (hold -10.4 ps)
``77ca213`` 0 to 14, nothing beside it           13.8 min    ``ci: 25 passed, 0 failed``, with
                                                             ``place_slack_top`` a listed miss
=========== ==================================== =========== ==========================================

The cores were given by ``CI_CPUS``, ``CI_LATE_CPUS``, ``CI_VERIFY_CPUS``,
``PNR_CPUS_ice_tile``, ``SYNTH_CPUS``, ``RF_CPUS``, ``HANDOFF_SDC_CPUS``,
``EARLY_CPUS`` and ``FLAT_CPUS``. The mutants set the length of each run
(1,337 to 1,428 s beside a sign-off run, 824 s alone).

Both configurations
-------------------

``make ci`` now takes release 1.0's and the derivative's levels through
routing side by side: release 1.0's layout on cores 4 to 11, the derivative's
tile placement on 11 to 14 and its layout on 7 to 14, the derivative's bench
with mutants on 12 to 14 while the layouts run, and both configurations'
proofs, scan shift and flat timing on 12 to 14 behind them. The first clone
(commit ``a2f0bd9``) stopped after 727 s: the routed-layout check of release
1.0's top ran before the top existed, because the per-level view rules had
dropped the top's ``-routed`` target. With that fixed, a clean clone of commit
``5027cd8`` ran ``bash .ci/run`` with an empty ``HOME``:

.. code-block:: text

   own checks: listed misses: place_slack_top, flat_timing_macs2
   ci: 44 passed, 0 failed
   exit 0 after 1104 s

=========== ============================= =========== ==========================================
Commit      Beside it                     Time        Closing line
=========== ============================= =========== ==========================================
``a2f0bd9`` hand-off extraction of the    12.1 min    failed: ``route_check_top`` found no top
            derivative                                layout
``5027cd8`` ``make signoff-macs2`` on     18.4 min    ``ci: 44 passed, 0 failed``, with
            cores 0 to 7                              ``place_slack_top`` and
                                                      ``flat_timing_macs2`` listed misses
``b352347`` nothing                       16.7 min    ``ci: 44 passed, 0 failed``, with the
                                                      same two listed misses
``56551c9`` the derivative's top sign-off 21.8 min    ``ci: 44 passed, 0 failed``, with
            of the release 1.1 run on                 ``place_slack_top`` the one listed miss
            cores 8 to 14
``5a11c37`` the recovered derivative      22.2 min    ``ci: 44 passed, 0 failed``, with
            top's whole sign-off on                   ``place_slack_top`` the one listed miss;
            cores 8 to 14                             derivative top placed at +7.0 ps
``04811a8`` nothing (release 1.2          15.0 min    ``ci: 44 passed, 0 failed``, with
            declared)                                 ``place_slack_top`` the one listed miss;
                                                      derivative top placed at +7.0 ps, flat
                                                      +15.5 / +7.2 and +12.9 / +3.8 ps
``d58bfc9`` the ECO'd top's whole         26.9 min    ``ci: 44 passed, 0 failed``, with
            sign-off on cores 0 to 7; CI              ``place_slack_top`` the one listed miss;
            held to cores 8 to 14                     derivative with spares: tile placed at
                                                      -10.2 ps, top at +25.0 ps, flat +0.6 /
                                                      +8.7 ps
``ae38bc1`` sign-off runs on cores 0 to   42.9 min    failed: ``place_slack_tile`` missed
            7 and own checks beside it                (-73.2 ps) and was not listed, and the
                                                      later checks did not run
``9e5c7dc`` the same clone at the next    47.5 min    ``ci: 45 passed, 0 failed``, with
            commit, its build folder                  ``place_slack_tile`` and the four
            kept, so not clean; beside a              utilization rows listed misses;
            top's sign-off                            release 1.0's top placed at +25.2 ps
``12c8c31`` a clean clone, beside         about 21    failed: ``place_slack_top`` missed
            release 1.0's sign-off on     min         (-154.5 ps) and was not listed
            cores 0 to 7
``83817f8`` the same clone, its build     about 18    failed: ``flat_timing_macs2``, the
            folder kept                   min         derivative's flat setup at -1.9706 ps
                                                      with the top's swap at 20 ps
``6e9c7cc`` the same clone, its build     19.3 min    ``ci: 45 passed, 0 failed``, with
            folder kept; beside the                   ``place_slack_top`` the one listed
            derivative's hand-off and                 miss; tiles placed at +5.5 and -13.6
            sign-off                                  ps, derivative top at +24.1 ps
``f1cc5cf`` nothing; a clean clone with   21.5 min    ``ci: 48 passed, 0 failed``, with
            an empty build folder                     ``place_slack_top`` the one listed
                                                      miss; the three new run-list checks
                                                      pass (``bench_runs``, ``bench_runs_bad``,
                                                      ``bench_runs_macs2``)
=========== ============================= =========== ==========================================

The clean clone of ``f1cc5cf`` (2026-12-24, 16:59 to 17:21) built all four
levels from an empty build folder, and their final DEFs hash the same as the
working build's layouts of the README's section Current layouts (first 12 hex
digits: tile ``37495da565fe``, top ``a82259db3092``, derivative tile
``9689823f8ffc``, derivative top ``a37a8ab70dae``). Its closing lines:

.. code-block:: text

   own check bench_runs_bad: passed
   own checks: listed misses: place_slack_top
   ci: 48 passed, 0 failed
   exit 0

The aim of 30 minutes holds with four levels: 16.7 minutes on an otherwise
idle machine (1,004 s), and 18.4 minutes with a sign-off run holding half of
the cores, against 13.8 minutes for release 1.0 alone.

The clone of ``56551c9`` ran ``bash .ci/run`` with an empty ``HOME`` after
flat timing and the hand-off check had been given the top's own register
mean and functional mode (``runs/flat_timing.rst``). Its closing lines:

.. code-block:: text

   place_slack: ok: worst setup slack 10.8 ps (total 0 ps) against at least -34 ps
   own check flat_timing_macs2: passed
   own checks: listed misses: place_slack_top
   ci: 44 passed, 0 failed
   exit 0 after 1308 s
