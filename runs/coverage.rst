Coverage and mutants of the testbench
=====================================

The top-level testbench runs the twelve lines of ``tb/runs.txt`` against
``ice_top``. The tile is covered where it stands, by the same runs. Both
levels were measured on the revised RTL (commit ``cbd3d03``, MACS = 1)::

    signoff run signoff/ice_top.toml --only coverage --out build/verif/coverage_top
    signoff run signoff/ice_tile.toml --only coverage --out build/verif/coverage_tile
    signoff run signoff/ice_top.toml --only lock,design,bench,mutants --out build/verif/mutants

Line and branch coverage
------------------------

Both levels were above the bar of 90% for lines and branches before any
change. The figures after come with the cases below and the exclusions of the
next section.

============ ==================== ==================== ==================== ====================
Level        Lines before         Lines after          Branches before      Branches after
============ ==================== ==================== ==================== ====================
``ice_top``  99.77% (3390/3398)   99.94% (3389/3391)   99.50% (2191/2202)   99.82% (2189/2193)
``ice_tile`` 99.83% (2337/2341)   100% (2336/2336)     99.66% (1766/1772)   100% (1764/1764)
============ ==================== ==================== ==================== ====================

The points that no run reaches are these. None of them can be reached
through the ports, so no case was added for coverage alone.

============================ ========================================================================
Point                        Why no run reaches it
============================ ========================================================================
``ice_divide.sv`` 149, 160   The eigenvalue saturates. It is the Rayleigh quotient of R for the vector
                             that gave y, so it cannot pass 32 * 2^15.5 < 2^21, the largest row sum of
                             the entries' magnitudes
``ice_divide.sv`` 130        The state machine's default. The seven states leave one code of the 3-bit
                             state unused. An exclusion would also take the datapath's ``default``
                             (line 172), which the state DONE reaches, so the point stays counted
``ice_unpack.sv`` 196        A header that waits for the header before it. The sequencer releases a
                             header when it issues the first element of its PRB. The 24 data beats of
                             the PRB, or its zero padding, pass through both sample banks, so that
                             element is issued before the PRB can close
============================ ========================================================================

Exclusions
----------

The ``[[coverage.exclude]]`` tables of ``signoff/ice_tile.toml`` and
``signoff/ice_top.toml`` hold the same four entries, and the top has one more.

===================== ===============================================================================
Module                Excluded, and why
===================== ===============================================================================
``ice_tile_control``  ``if (send_lane_q)`` and its choice of PART_SUM1 or PART_HOLD1. At MACS = 1
                      the send logic (``g_send_one``) holds ``send_lane_next`` at 0, so the second
                      lane's sources serve MACS = 2 only
``ice_tile``          ``3'd3: chosen = sum_q[MACS - 1];``. PART_SUM1 comes only from the second lane
``ice_tile_schedule`` ``default: diagonal = 44'h0;``. Every bay ties ``tile_index`` to 0 to 11
``ice_fold``          The clamp of ``update_peak``. It needs E' = 31 with \|R'\| = 2^15. E' comes
                      from the peaks as bitlen(P) - 15, and at E' = 31 every \|R'\| stays below 2^15
``ice_sequencer``     ``default: begin`` of the state machine, at the top only. The six states leave
                      two codes of the 3-bit state unused, and reset and every transition lead to
                      named states
===================== ===============================================================================

An exclusion matches a line by its text, so it also takes the covered points
of that line. The clamp's line holds the covered branch that keeps the peak,
which the exclusion of ``ice_fold`` takes as well.

Mutants
-------

The first run on the revised RTL passed both bars with six survivors:
27 of 30 in all modules and 17 of 20 in control logic.

======= ========================================================== =======================================================
Mutant  Change                                                     Outcome
======= ========================================================== =======================================================
13      ``ice_config.sv`` 46, ``pending_start[29]`` stuck at 0     Caught by ``config``: its second slot now has PRB 100,
        (bit 2 of the start of subband 3)                          in subband 2 under the start 102 and in subband 3
                                                                   under 98
95      ``ice_tile_control.sv`` 301, tile 6's stage valid flags    Caught by ``reset_slot``: a strong PRB is cut by a
        not cleared by reset                                       one-cycle reset 86 to 94 cycles after its last beat,
                                                                   and a weak slot of the same subband follows each cut
10      ``ice_normalize.sv`` 552, bit 0 of the length of a row     Not reachable. The short form keeps every bit of a row
        sum below 2^10 inverted                                    below 2^10 with either length, the peak's length is
                                                                   found from the full sums, and the conversion never
                                                                   shifts by less than a row's length, so a bit moved
                                                                   into the sticky bit is never a kept or round bit
12      ``ice_divide.sv`` 93, ``denominator == 24'd0`` stuck at 0  Not reachable. A zero denominator needs a zero vector,
                                                                   which also makes the numerator zero and skips the
                                                                   division
98      ``ice_tile_control.sv`` 154, ``cmd_valid`` inverted in     Not reachable at MACS = 1. DRAIN then only waits for
        the DRAIN decode of tile 3                                 the fold and pulses ``cmd_done``, which the top does
                                                                   not use
101     ``ice_tile_control.sv`` 641, tile 8's LOAD returns not     Not reachable. The reduction takes part values only
        cleared by reset                                           when tile 2 sends one. The stale returns leave within
                                                                   three cycles, before any command can follow the
                                                                   reset, and the next LOAD or first element overwrites
                                                                   what they write into the accumulator file
======= ========================================================== =======================================================

Mutant 95 shows only when the reset falls in one cycle near the end of the
last element, 90 cycles after the last beat in this case. The case therefore
cuts at nine delays around it, so that a shift of the element timing by a few
cycles still finds it.

The second run, with the new cases, ran from a copy of the commit with the
new files, where the lock had no locked limits to compare. It caught 28 of 30 in all modules (93%,
bar 85%) and 18 of 20 in control logic (90%, bar 70%). The draw was the same,
and 16 mutants were set aside by rule and redrawn in both runs.

New cases
---------

Both changes are in ``model/gen_cases.py``, and ``tests/cases`` was
regenerated from it. No run was added, so ``tb/runs.txt`` still has twelve
lines.

=================== =========================================================== ============
Case                Change                                                      Run time
=================== =========================================================== ============
``config``          PRB 100 added to the second slot                            1.5 to 2.1 s
``reset_slot``      Nine strong PRBs, each cut by a one-cycle reset 86 to 94    0.9 to 2.6 s
                    cycles after its last beat and followed by a one-iteration
                    slot of the same subband
=================== =========================================================== ============

The twelve runs took 26.1 s together (19.0 s before), against the limit of
40 s.
