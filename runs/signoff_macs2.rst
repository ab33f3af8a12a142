Sign-off of the full-rate derivative
====================================

``make signoff-macs2`` ran on commit ``a2f0bd9`` from 18:33 to 20:04 on
2026-12-22, on build folders that the derivative's layout runs of the same
commit had left (not a clean checkout). It wrote the hand-off views, checked
the SLVT share, ran the sign-off command on both levels with ``--record`` and
then the own checks and the register-file note:

.. code-block:: text

   SIGNOFF PASS ice_tile_macs2: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS ice_top_macs2: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The first run of the own checks stopped at flat timing, since make then ran no
further prerequisite. The target now runs them with ``-k`` and takes flat
timing through the pending list, as CI does; ``make -k own-checks-macs2`` on
the same layouts gave:

============================== =====================================================
Own check                      Result
============================== =====================================================
Floorplan, both levels         passed, 0 failed items each
Routed layouts, both levels    passed, 0 of 12 items failed each
Read nets (routed)             passed, longest 39.49 um
IR-drop shares                 passed, worst 1.71% VDD and 2.10% VSS of 3%
Flat timing                    missed, listed then (``flat_timing_macs2``):
                               setup -17.7 ps, hold -0.5 ps; passes since
                               (``runs/flat_timing.rst``)
Four-state reset               6 passed, both bad cases refused
Scan shift                     3 passed, the cut chain refused
Equivalence                    tile and top equal; the changed tile told apart
Hand-off SDC                   missed, listed then (``handoff_sdc_check_macs2``):
                               1 of 12 sessions, 1.115 ps against 1 ps;
                               passes since (below)
============================== =====================================================

The sign-off figures that the README quotes (``runs/signoff.csv`` holds all):

================================ ============== ==============
Figure                           Tile           Top
================================ ============== ==============
Setup / hold slack               +44.2 / +3.1   +4.4 / +5.6
                                 ps             ps
Cells (synthesis)                32,551         32,197
Cells of every level             32,545         422,719
Power, ``workload`` at TT        21.45 mW       436.7 mW
IR drop                          0.69%          1.45%
Element cycles / report latency  22 / 4,230     22 / 4,230
Lines / branches covered         100 / 99.94%   99.95 / 99.78%
Mutants, all / control           100 / 80%      93.3 / 90%
================================ ============== ==============

The hand-off SDC of the top in functional mode at the slow corner agrees with
the sign-off run to 0.001 ps at every port, but the check's own session of the
design's SDC read the ``rpt_data`` outputs 1.115 ps later. Both levels' other
eleven sessions agreed within 0.0002 ps.

Cause, found later on the same layout: the check's session of the design's
SDC is a plain timer session, where ``at_mean_arrival`` cannot read the macros' LEF
class and counts the banks' and tiles' clock pins into the register mean. It
took ``normalizer.store_re[25]$_DFF_P_/CLK`` as its reference pin, where
sign-off's session and the hand-off SDC take
``spine.bay_cmd_op[15]$_DFF_P_/CLK`` (``build/handoff_macs2/sdc_check``, the
session's log). The two pins' clock paths share different lengths of the tree
with the ``rpt_data`` registers, so only those outputs moved. The session that
resolves the hand-off SDC now also writes the functional constraints with
sign-off's reference pin written in
(``MODE_CORNER.pinned.sdc``), and the check times that file in a session of
its own and compares it with the hand-off SDC; the plain session's own slacks stay
as ``.plain.tsv``. On the same layout (``make -j 4
handoff-sdc-check-macs2``, 2026-12-22 from 21:55 UTC) the ``rpt_data``
outputs then agree within 0.0002 ps.

The clean-checkout run of release 1.1 (``runs/make_signoff.rst``) gave both
levels the same verdicts and figures, and every own check passed there.

Not checked: a hand-off view against
its layout beyond what the sign-off command's corners check reads.
