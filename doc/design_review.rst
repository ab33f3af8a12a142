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

===== ============================================================ ========= ============================================================ =====================================================
Row   Failing case                                                 Severity  Fix                                                          Covered by
===== ============================================================ ========= ============================================================ =====================================================
DR-1  At MACS = 2 the first element of a PRB hands the fold one      high      Even words are folded from the write-back of a PRB's last    Run ``workload`` (back-to-back PRBs, bit-exact,
      slot word a cycle, but each word is a read-modify-write of              element and odd words from the read in the next PRB's first  ``element_cycles``). Assertion in ``ice_fold`` that
      the single-port slot bank: 44 accesses in 22 cycles.                    element, one read-modify-write every two cycles.             the slot bank never has two requesters in a cycle
DR-2  The subband exponent could only rise, so after one strong      high      The exponent comes from the larger of the slot peak and the  Run ``exponent_fall``: one strong slot, four weak
      slot R_ii stayed 12 dB high for good. Tile peaks were added.            peak of R as last written. Tile peaks are reduced by         slots, exponent falling, bit-exact
                                                                              maximum.
DR-3  A subband with zero input, or a vector that cancels, gives     high      All-ones vector when every row sum is zero, no zero vector   Run ``zero_subband``: zero samples for two slots,
      R v = 0. The zero vector was stored, and the eigenvalue                 stored, divider returns 0 for a zero divisor.                then signal; a cancelling vector
      division was 0/0.
DR-4  At MACS = 1 the deadline table missed the elements in flight,  medium    Later updates overlap the iterations, and the table is       ``report_latency_cycles`` of run ``workload`` and the
      the start-vector reads and the eigenvector saves.                       given cycle by cycle for both values in the plan.            MACS = 1 simulation ``tests/macs1/run.sh``
DR-5  Every tile ran the same schedule without an index, so the      medium    A 4-bit ``tile_index`` input, tied off in each bay, selects  Run ``all_entries``: 528 distinct entries, checked
      reduction added twelve copies of one tile's sums.                       the tile's rows of a schedule table for all twelve tiles.    bit-exact through the reports
DR-6  A subband without a PRB in a slot was updated from stale slot  high      Per-subband written flags and a PRB-sum valid flag, cleared  Runs ``empty_subbands``, ``reset_slot`` and
      words, and the first element after power mode folded the                by reset and by the slot drain.                              ``config``. The four-state simulation of the reset
      averaged entries as a PRB sum.
DR-7  At MACS = 1 one entry per slot word needs 352 words against    medium    A word holds entries 2w and 2w+1, from two lanes at          The MACS = 1 simulation ``tests/macs1/run.sh``,
      the bank's 256.                                                         MACS = 2 and two consecutive cycles at MACS = 1.             bit-exact
===== ============================================================ ========= ============================================================ =====================================================

Second review
-------------

A second reading of the plan against the requirements found four more cases.
Each was written as a directed test and run on the design as it then stood.

===== ============================================================ ========= ============================================================ =====================================================
Row   Failing case                                                 Severity  Fix                                                          Covered by
===== ============================================================ ========= ============================================================ =====================================================
DR-8  With the fixed alignment F = 15 a weak carrier (exponent 0,    high      Each PRB is aligned at ``2 e_max + 1`` (at most 15), where   ``tests/review/weak_carrier.py`` (failed on the fixed
      20 LSB rms) rounds every per-PRB diagonal sum to zero, so               ``e_max`` is its largest exponent. The alignment of a        alignment, passes now), run ``exponent_fall`` (a
      slot sum, trace and noise floor read 0.                                 subband only rises within a slot, older slot words are       weak subband whose trace is checked within 1%),
                                                                              rescaled on their next fold, and the averages carry the      run ``workload`` (rising alignments)
                                                                              alignment in their exponent.
DR-9  After the interference moves from receiver 0 to receiver 1,    medium    Start vectors are the stored vector plus a pseudo-random     Run ``zero_subband`` (a cancelling subband finds its
      R e0 stays a multiple of e0 and the stored vector never                 vector at about one eighth of full scale, new every slot.    eigenvector), model self-test of the dither
      moves. Samples of +s and -s on two halves make R times the              The fallback and the first start vector are such a vector
      all-ones vector zero, and the eigenvalue reads 0.                       at full scale.
DR-10 A subband that is empty in the first slot after reset would    high      Each subband has a history flag, cleared by reset and set    Run ``empty_subbands``
      read unwritten averaged words.                                          by its first update. While it is clear an update writes
                                                                              R = S, and an empty subband runs no iteration and reports
                                                                              zeros with the no-history flag.
DR-11 A subband holding the slot's last PRB would be loaded before   high      The updates run after the slot, and each subband's load      Run ``empty_subbands`` (every PRB in subband 0)
      its own update had finished.                                            starts only after its own update has finished.
===== ============================================================ ========= ============================================================ =====================================================
