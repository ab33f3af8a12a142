Tile sign-off
=============

The routed tile was judged by the sign-off command in both modes (functional
and scan shift) at the slow, typical and fast corners, with its configuration
``signoff/ice_tile.toml``. Each whole run was pinned to cores 0 to 6 with
``-j 7`` and took 28 to 60 minutes.

The release run of ``make signoff`` on commit ``188adac`` judged the tile
with its read-net repair (record Register-file read nets) and passed every
check, in 18 minutes on cores 8 to 14 (``runs/make_signoff.rst``):

.. code-block:: text

   PASS  drc          3 of 3 items passed, 788 s
   PASS  ir           2 of 2 items passed, 1079 s
   figures: ... cell_area_um2=5142.1 wire_length_um=2.1182e+05 power_mw=16.063 period_ns=0.67817 setup_slack_ns=0.023323 hold_slack_ns=0.006764 ...
   SIGNOFF PASS ice_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The run of commit ``39318e3`` passed the same 27 checks on the tile without
the repair, at +23.3 ps of setup and +6.9 ps of hold.

The whole run before them, ``build/signoff/ice_tile`` with ``--record``, judged the
layout of commit ``3825bb7``, on which the register-file read nets stay within
40 um through routing (record Register-file read nets). It passed every check
and wrote the tile's figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  coverage     8 of 8 items passed, 2291 s
   PASS  drc          3 of 3 items passed, 2296 s
   PASS  power        3 of 3 items passed, 2720 s
   PASS  ir           2 of 2 items passed, 2751 s
   PASS  gatesim      24 of 24 items passed, 2804 s
   PASS  mutants      2 of 2 items passed, 2904 s
   SIGNOFF PASS ice_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Its bench ran on the cases before commit ``a778289``, which added two checks
for survivors of the top's mutant draw. Its own draw left three survivors in
control logic (85%, bar 70%), which runs/coverage.rst takes up.

The run before it, ``tile_record``, judged the layout of commit ``6421a0a``.
Every check passed but the record, which failed only because its pending row
still stood:

.. code-block:: text

   FAIL  record       0 of 1 items passed, 0 s
           fail pending/run: nothing fails under the pending row ice_tile:record:run: remove the row
   SIGNOFF FAIL ice_tile (not signed off): 26 passed; failed: record

Runs
----

================================ ================ =================================================
Run and folder under build/route Verdict          Failed
================================ ================ =================================================
``signoff_tile``, first layout   FAIL, 23 passed  electrical, slack, gatesim, record
``signoff_tile_fix``, ``--only`` PARTIAL, 7 of 7  none (placement, routing, drc, lvs, slack,
                                                  clocks, electrical)
``signoff_tile_2``, second       FAIL, 23 passed  parasitics, power, ir, record
``signoff_tile_4``, third        OPEN, 26 passed  record (pending)
``../signoff/tile_record``       FAIL, 26 passed  record (its pending row was left)
``../signoff/ice_tile``          PASS, 26 passed  none
================================ ================ =================================================

The first run was::

    signoff run signoff/ice_tile.toml --out build/route/signoff_tile -j 7

and its misses read:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 506 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[1]
   FAIL  slack        27 of 30 items passed, 516 s
           fail hold/shift/SS: -0.023024 ns (at least 0), avg_rdata[60] to avg_rdata_q[60]$_DFF_P_/D; 192 of 14676 endpoints miss, by 2.823 ns in all
   FAIL  gatesim      0 of 24 items passed, 2494 s
           fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: ice_broadcast.sv:304: Assertion failed in ice_tb.dut.spine: broadcast: normalizer beat met a sample beat at the centre

Cause and fix
-------------

Scan stitching puts the last flop of each chain on its ``scan_out`` port
after placement has buffered the ports, so ``scan_out[1]`` was driven by a
flop whose output also feeds logic. The clock tree stage now gives each such
output port a buffer of its own.

The 192 hold misses in shift mode are the bank read data (``slot_rdata``,
``avg_rdata``). Shift mode gives them a minimum input delay of 0, against
150 ps in functional mode, and the flow repaired hold only to the functional
figure. It now repairs them to 0.

The gate simulations failed in the top's RTL, which the tile's bench runs
around it: the revised broadcast unit checked its centre beats under a
registered reset, which a gate simulation starts at random or at 1. Its
owner now arms the check after reset, and the gate simulations pass.

The second whole run, on the fixed layout, found no parasitics for the four
new port nets, and so could not time power or drop. Their buffers and nets
had been named after the port, brackets included, and a buffer and its net
shared one name, which a netlist and a parasitics file cannot tell apart.
They are now ``port_buffer_scan_out_0`` and ``port_scan_out_0`` and so on,
and every other figure of the layout came out as before.

The record check compares a run with the last one recorded in
``runs/signoff.csv``, which has no row for the tile yet. Its row stands in
``signoff/pending``.

Figures
-------

============================== ============ ============ ============
Figure                         First run    tile_record  Last run
============================== ============ ============ ============
Setup slack, func, SS          +23.6 ps     +30.8 ps     +23.3 ps
Hold slack, func, FF           +7.1 ps      +6.4 ps      +6.9 ps
Hold slack, shift, SS          -23.0 ps     +19.2 ps     +19.3 ps
Hold slack, shift, FF          -17.8 ps     +6.4 ps      +6.9 ps
Ports without a buffer         1            0            0
Clock latency                  211.8 ps     210.3 ps     211.1 ps
Clock skew                     53.2 ps      45.6 ps      50.6 ps
Port register skew             21.5 ps      19.3 ps      19.7 ps
Clock slew at the registers    28.5 ps      29.2 ps      27.7 ps
Router violations              0            0            0
Placed cells                   31,006       31,164       31,554
Cell area                      5,096 um2    5,117 um2    5,141 um2
Wire length                    207,865 um   209,315 um   211,766 um
Power                          15.9 mW      16.0 mW      16.1 mW
IR drop                        0.65%        0.61%        0.57%
Lines, branches covered        not run      100%, 100%   100%, 100%
Mutants, all and control       not run      100%, 85%    100%, 85%
============================== ============ ============ ============

Not checked
-----------

* The tile was timed alone. Hold at the fast corner keeps 6.4 ps, and flat
  timing at the top can read a block's inner hold a few picoseconds worse.
* The drc check ran on 36 of the die's 77 windows, as it does for a die of
  this size.
