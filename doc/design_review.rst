Design review
=============

The plan was reviewed before design work by readers who had no part in it and
who had only the requirements and the plan. Each fault below was shown with a
concrete failing case. The plan was corrected for every row, and the last
column names the bench run, assertion or simulation that covers the case. A
run named here is a run of the top-level testbench (``tb/runs.txt``) unless it
says otherwise.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - At MACS = 2 the first element of a PRB hands the fold one slot word a cycle, but each word is a read-modify-write of the single-port slot bank: 44 accesses in 22 cycles.
     - high
     - Even words are folded from the write-back of a PRB's last element and odd words from the read in the next PRB's first element, one read-modify-write every two cycles.
     - The MACS = 2 simulation ``tests/macs/run.sh 2`` (run ``workload``, back-to-back PRBs, bit-exact, 22 cycles an element). Assertion in ``ice_fold`` that the slot bank never has two requesters in a cycle
   * - DR-2
     - The subband exponent could only rise, so after one strong slot R_ii stayed 12 dB high for good. Tile peaks were added.
     - high
     - The exponent comes from the larger of the slot peak and the peak of R as last written. Tile peaks are combined by a bitwise OR, which has the bit length of their maximum, and the exponent needs only that.
     - Run ``exponent_fall``: one strong slot, four weak slots, exponent falling, bit-exact
   * - DR-3
     - A subband with zero input, or a vector that cancels, gives R v = 0. The zero vector was stored, and the eigenvalue division was 0/0.
     - high
     - A full-scale vector (pseudo-random since DR-9) when every row sum is zero, no zero vector stored, divider returns 0 for a zero divisor.
     - Run ``zero_subband``: zero samples for two slots, then signal; a cancelling vector
   * - DR-4
     - At MACS = 1 the deadline table missed the elements in flight, the start-vector reads and the eigenvector saves.
     - medium
     - Later updates overlap the iterations, loads overlap the last row sums, power-mode windows cover four rows in 11 cycles, and the plan gives the schedule for both values.
     - ``report_latency_cycles`` of run ``workload`` at the default MACS = 1 (7,003 cycles), and the MACS = 2 simulation ``tests/macs/run.sh 2`` (4,222 cycles)
   * - DR-5
     - Every tile ran the same schedule without an index, so the reduction added twelve copies of one tile's sums.
     - medium
     - A 4-bit ``tile_index`` input, tied off in each bay, selects the tile's rows of a schedule table for all twelve tiles.
     - Run ``all_entries``: 528 distinct entries, checked bit-exact through the reports
   * - DR-6
     - A subband without a PRB in a slot was updated from stale slot words, and the first element after power mode folded the averaged entries as a PRB sum.
     - high
     - Per-subband written flags and a PRB-sum valid flag, cleared by reset and by the slot drain.
     - Runs ``empty_subbands``, ``reset_slot`` and ``config``. The four-state simulation of the reset
   * - DR-7
     - At MACS = 1 one entry per slot word needs 352 words against the bank's 256.
     - medium
     - A word holds entries 2w and 2w+1, from two lanes at MACS = 2 and two consecutive cycles at MACS = 1.
     - Every bench run, bit-exact at the default MACS = 1

Second review
-------------

A second reading of the plan against the requirements found four more cases.
Each was written as a directed test and run on the design as it then stood.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-8
     - With the fixed alignment F = 15 a weak carrier (exponent 0, 20 LSB rms) rounds every per-PRB diagonal sum to zero, so slot sum, trace and noise floor read 0.
     - high
     - Each PRB is aligned at ``2 e_max + 1`` (at most 15), where ``e_max`` is its largest exponent. The alignment of a subband only rises within a slot, older slot words are rescaled on their next fold, and the averages carry the alignment in their exponent.
     - ``tests/review/weak_carrier.py`` (failed on the fixed alignment, passes now), run ``exponent_fall`` (a weak subband whose trace is checked within 1%), run ``workload`` (rising alignments)
   * - DR-9
     - After the interference moves from receiver 0 to receiver 1, R e0 stays a multiple of e0 and the stored vector never moves. Samples of +s and -s on two halves make R times the all-ones vector zero, and the eigenvalue reads 0.
     - medium
     - Start vectors are the stored vector plus a pseudo-random vector at about one eighth of full scale, new every slot. The fallback and the first start vector are such a vector at full scale.
     - Run ``zero_subband`` (a cancelling subband finds its eigenvector), model self-test of the dither
   * - DR-10
     - A subband that is empty in the first slot after reset would read unwritten averaged words.
     - high
     - Each subband has a history flag, cleared by reset and set by its first update. While it is clear an update writes R = S, and an empty subband runs no iteration and reports zeros with the no-history flag.
     - Run ``empty_subbands``
   * - DR-11
     - A subband holding the slot's last PRB would be loaded before its own update had finished.
     - high
     - The updates run after the slot, and each subband's load starts only after its own update has finished.
     - Run ``empty_subbands`` (every PRB in subband 0)

Review of the first full pass
-----------------------------

These findings were raised on the layouts, records and scripts of commit
``671b126``. Each has a run or a check.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Finding
     - Severity
     - Fix
     - Covered by
   * - DR-12
     - The top is 652.968 x 243 um, 2.69:1 against the requirements' about 3:1, because the 84 um slot banks and their two 12 um channels set a 108 um spine.
     - low
     - The outline and its aspect are derived in the plan (section Outline). The routed top's congestion map puts 38 of its 54 hot gcells in and beside the south bank channel, so a shorter spine with upright banks would take room from the binding channels, and turned banks would face their M4 pins across the tracks. The outline stays at 2.69:1.
     - The floorplan check (``scripts/check_floorplan.py``, item ``aspect``) measures the aspect on every placed top in CI, and the README's targets table gives it
   * - DR-13
     - The worst functional path of the top's routing record carried about 108 ps of hold buffers on a path that met setup by 9 ps less than the margin.
     - medium
     - The hold buffers came from the router padding ends that already met the 10 ps margin, not from the tile's views or a late clock. The top's hold repair now acts only at ends that miss the margin: 1,095 hold buffers instead of 2,966.
     - ``runs/hold_repair.rst``: sign-off setup of the tile-to-adder paths from +35.9 to +87.6 ps, flat timing from +40.5 to +88.0 ps, with hold at +26.5 and +26.2 ps
   * - DR-14
     - The constraints source the sign-off command's SDC procedures by their machine path, so an integrator's timer cannot read the hand-off SDC.
     - medium
     - ``make handoff`` writes a self-contained SDC for each level, mode and corner, with every port delay resolved to a plain number against ``clk`` from the arrival at the procedures' reference register (late for ``-max``, early for ``-min``), on the sign-off command's own extraction, which is handed off with it. Shift mode takes the functional reference, as sign-off does. The design's own constraints stay as they are.
     - ``make handoff-sdc-check`` (``runs/handoff_sdc.rst``): every output port and every timed input port of both levels, both modes and three corners within 1 ps of the sign-off run's slack, the largest difference 0.001 ps. ``make handoff-sdc-bad`` refuses an SDC whose arrival is 5 ps off
   * - DR-15
     - ``.ci/run`` said that it installed what the checks use, and installed nothing.
     - low
     - It installs the Debian packages that make, the flow and the checks call where the machine lacks them, and a machine check of ``tools/`` fails naming each of the machine's own tools that is missing.
     - The CI run of a clean clone with an empty HOME (``runs/ci.rst``)

Full-rate derivative
--------------------

These rows cover the review of the derivative (MACS = 2), which is built from
the same RTL beside release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DV-1
     - The derivative's tile limits had no outline bound, so a tile at 70.4% or looser would pass every check against a 72% target.
     - medium
     - The specification holds the derivative's die at most 8,582 um2, release 1.1's outline, which the derivative may shrink but never grow (at first 8,600 um2). The outline script sizes the tile from its own synthesis (doc/plan.rst, section Outline of the full-rate derivative): 112.536 x 75.06 um, 8,447.0 um2, placed at 73.8%.
     - The floorplan check's die-area and utilization items on the placed derivative tile (``make pnr-check-tile-macs2``, CI key ``floorplan_tile_macs2``), which refuse the derivative's tile against release 1.0's goal of 6,780 um2 (``make pnr-check-cases``), and the goal ``die_area_um2`` of the derivative tile's sign-off
   * - DV-2
     - Four levels through detailed routing roughly double CI, to about 54 minutes against the 30-minute aim.
     - medium
     - ``make ci`` takes all four levels through routing side by side, the derivative on cores of its own beside release 1.0's layout.
     - The clean-clone CI time with both configurations in ``runs/ci.rst``
   * - DV-3
     - A flow change made for the derivative in a shared hook re-places release 1.0, whose released views then no longer match what make builds.
     - medium
     - Derivative-only settings live in ``flow/ice_tile_macs2/config.mk`` and ``flow/ice_top_macs2/config.mk``. Shared hooks take new settings whose defaults give release 1.0's commands unchanged (``make -n`` compared before and after each change).
     - The SHA-256 of release 1.0's final DEF and GDS from a clean make against those of its reference build (README, section Release 1.1: identical for a clean build of ``188adac``, the CI clone of ``5027cd8``, the release 1.1 run of ``34841dc`` and the release 1.2 run of ``088e022``, the last two of which also gave release 1.0's configuration SIGNOFF PASS at both levels, ``runs/make_signoff.rst``)
   * - DV-4
     - The plan said MACS is never overridden from outside, but the derivative sets ICE_MACS = 2 in its design file.
     - low
     - The define ``ICE_MACS``, default 1, given to every source by the design file, is the one way to set MACS. Synthesis, the four-state simulation and the equivalence reference read it from the design file.
     - ``designs/ice_tile_macs2.json`` and ``designs/ice_top_macs2.json`` with the unchanged RTL; the derivative's routed tile proven different from the RTL elaborated without the define (``runs/verify_macs2.rst``); release 1.0's sign-off from the same commit
   * - DV-5
     - The derivative's report latency was given as 4,230 cycles in one place and 4,140 in the deadline table.
     - low
     - The measured 4,230 cycles of the MACS = 2 simulation is the figure, and the table's 4,140 is an estimate.
     - The sign-off bench figure ``bench_report_latency_cycles`` of the derivative: 4,230 against at most 7,372 (``runs/coverage.rst``)

Power and area recovery of the derivative
-----------------------------------------

These rows cover the review of release 1.1's derivative ahead of its power and
area recovery.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - RV-1
     - Timed flat, the same path inside a tile copy read +25.1 ps in one copy and -8.1 ps in another, and the derivative's tile kept 30 ps of setup margin for a gap that nobody had explained.
     - medium
     - The flat session's timer added its own delay for gate inputs that switch together, following each copy's tied ``tile_index``, which sign-off's timer does not add. The flat sessions time without it, and the derivative's tile gives back its 30 ps margin.
     - The flat check's sessions with the tied index swept over the tile alone and the delay removed in turn (``runs/flat_timing.rst``, section Paths inside the tiles), and the flat check of the recovered derivative, whose tile has no setup margin (``make flat-timing-macs2-check`` in the release 1.2 run: +12.9 ps setup, +3.8 ps hold, ``runs/make_signoff.rst``)
   * - RV-2
     - The derivative tile's mutant survivors 97, 103, 104 and 108 had no case, and the analysis of three of them was that of MACS = 1.
     - medium
     - Each was built into its own copy of the RTL and run on the twelve runs, the derivative's two cases and a reset sweep over the post-slot sequence, with a monitor of the mutated logic. All four are unreachable at MACS = 2, each for a stated reason, so no case was added.
     - ``runs/coverage.rst``, section Survivors of the derivative tile, and the mutant check of the recovered tile's sign-off in the release 1.2 run (16 of 20 control mutants, the same four surviving)
   * - RV-3
     - The flat session's port reference left out the top's lockup latches and lay 6.1 ps before sign-off's mean.
     - low
     - The reference is taken from sign-off's set of registers, the latches included, by sign-off's rule. The chosen pin still differs, since the flat session's clock arrivals lie 4 to 9 ps before sign-off's, but the reference enters only paths that start or end at a top port, which the top's sign-off times from its own pin.
     - ``runs/flat_timing.rst``, section Port reference, with sign-off's pin written into the flat session for comparison

ECO readiness of the derivative
-------------------------------

These rows cover the review of release 1.2's derivative for a chip team that
takes it over for production.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - EC-1
     - Neither derivative level held a spare cell, so no fix after tape-out could be made in metal alone.
     - high
     - Clusters of twelve spare cells (inverters, NAND2, NOR2, AOI21, OAI21, AO22 as a multiplexer, BUFx2, BUFx4, two scan flops and a tie-low cell) on a grid over the tile's core and the top's spine, placed after global placement and held in place, inputs tied and outputs open (Eindhoven-ICE plan, section Spare cells).
     - ``make spare-list-macs2`` on the routed layouts (40 clusters within 15.0 um of every point of the tile, 42 within 53.3 um of every point of the spine) and its bad case on release 1.0's tile; the scan check, which counts 80 and 84 spare flops on no chain; the sign-off runs of both derivative levels with ``--record`` in the working build (README, section Work towards release 1.3) (``runs/eco.rst``)
   * - EC-2
     - No ECO procedure of the project had been run, so nobody knew whether the spares could be wired in metal alone on the routed database.
     - high
     - ``make eco-macs2`` rewires the spares that a committed change list names on the routed tile, routes the touched nets again, checks that no cell moved, and writes the variant with its own views. Its first change puts a spare buffer in front of the tile's thinnest hold end.
     - ``signoff/ice_tile_macs2_eco.toml`` with the base tile frozen in its base layers, placement, pins, pin order, outline, clock tree and logic (0 cells added, removed, resized or moved, 5 nets rerouted; that hold end from +8.6 to +22.7 ps), and ``make signoff-eco-macs2`` (``runs/eco.rst``)
   * - EC-3
     - The derivative top's tree placed the tiles' clock pins by the midpoint of the tile view's earliest and latest register, so its own registers were delayed by two buffers a leaf, which cost 6.1 mW and left +0.9 ps of hold.
     - medium
     - The top's route stages read a copy of the tile's slow view whose clock-tree-path tables start at the routed tile's mean register arrival, and the fixed delay is gone. Hold is repaired to 15 ps.
     - Flat timing of each attempt and the top's sign-off timing (``runs/top_clock.rst``), and the top's sign-off run with ``--record`` in the working build (README, section Work towards release 1.3)
