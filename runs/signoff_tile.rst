Tile sign-off
=============

The routed tile was judged by the sign-off command in both modes (functional
and scan shift) at the slow, typical and fast corners, with its configuration
``signoff/ice_tile.toml``. The first whole run was taken on the layout of
13:30, pinned to cores 0 to 6 with ``-j 7``, and took 58 minutes::

    signoff run signoff/ice_tile.toml --out build/route/signoff_tile -j 7

Its verdict was:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 506 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_out[1]
   FAIL  slack        27 of 30 items passed, 516 s
           fail hold/shift/SS: -0.023024 ns (at least 0), avg_rdata[60] to avg_rdata_q[60]$_DFF_P_/D; 192 of 14676 endpoints miss, by 2.823 ns in all
   FAIL  gatesim      0 of 24 items passed, 2494 s
           fail synth/test=workload: fails from seed1, seed2, seed3, ones: %Error: ice_broadcast.sv:304: Assertion failed in ice_tb.dut.spine: broadcast: normalizer beat met a sample beat at the centre
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for ice_tile: run once with --record, and commit it
   SIGNOFF FAIL ice_tile (not signed off): 23 passed; failed: gatesim, slack, electrical, record

Every other check passed, drc and lvs among them.

Cause and fix
-------------

Scan stitching puts the last flop of each chain on its ``scan_out`` port
after placement has buffered the ports, so ``scan_out[1]`` was driven by a
flop whose output also feeds logic. The clock tree stage now gives each
output port a buffer of its own.

The 192 hold misses in shift mode are the bank read data (``slot_rdata``,
``avg_rdata``). Shift mode gives them a minimum input delay of 0, against
150 ps in functional mode, and the flow repaired hold only to the functional
figure. It now repairs them to 0.

The gate simulations fail in the top's RTL, not in the tile: the revised
broadcast unit checks its centre beats under a registered reset, which a gate
simulation starts at random or at 1, so the check fires at 0 ns with the
synthesized netlist as well as the routed one. The record check has no row
to compare with until a run passes and is recorded with ``--record``. Both
stand in ``signoff/pending``, a row for each item.

After the fix
-------------

The fixed layout of 14:36 was judged again in the checks that read the
layout and its timing::

    signoff run signoff/ice_tile.toml --only slack,electrical,clocks,routing,placement,drc,lvs \
      --out build/route/signoff_tile_fix -j 7

All seven passed (``SIGNOFF PARTIAL``, 18 minutes).

============================== ============ ============
Figure                         First run    After fix
============================== ============ ============
Setup slack, func, SS          +23.6 ps     +30.8 ps
Hold slack, func, FF           +7.1 ps      +6.4 ps
Hold slack, shift, SS          -23.0 ps     +19.2 ps
Hold slack, shift, FF          -17.8 ps     +6.4 ps
Ports without a buffer         1            0
Clock skew                     53.2 ps      45.6 ps
Port register skew             21.5 ps      19.3 ps
Clock slew at the registers    28.5 ps      29.2 ps
Router violations              0            0
Placed cells                   31,006       31,164
Cell area                      5,096 um2    5,117 um2
Wire length                    207,865 um   209,315 um
Power (first run only)         15.9 mW
IR drop (first run only)       0.65%
============================== ============ ============

Not checked
-----------

The netlist was synthesized again at 14:13, while the first run went on, and
the fixed layout comes from that netlist, so the checks left out of the
second run (equivalence, the RTL check, gate simulation, power and drop) have
not yet judged it. A whole run on it is recorded below once it ends.

Gate simulations after the fix of the top's checks
--------------------------------------------------

The top's simulation checks now wait eight cycles after their unit's reset
(commit ``3f55340``). The gate simulations of the tile were run again alone::

    signoff run signoff/ice_tile.toml --only gatesim --out build/verif/gatesim_tile -j 3

All 24 runs passed, on the synthesized and on the routed tile, from three
random starts and from all ones, so their rows left ``signoff/pending``.
