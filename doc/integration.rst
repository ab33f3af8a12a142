Integration notes
=================

Eindhoven-ICE is delivered as one hardened block, ``ice_top``, with the
twelve ``ice_tile`` copies inside it. You place it in the radio unit's
floorplan as a macro, feed its supply at its M9 straps and time it with its
Liberty views or, for a flat check, with its netlists and parasitics.

Hand-off views
--------------

``make handoff`` builds both levels from the RTL and writes their views into
``build/handoff/LEVEL/``:

======================= =======================================================
File                    Content
======================= =======================================================
``LEVEL.gds``           Layout, the top merged with the tile's GDS. The SRAMs
                        are abstract, so their layout comes from the memory
                        compiler's own GDS
``LEVEL.lef``           Abstract with pins and obstructions
``LEVEL_slow.lib``,     Timing models at the slow (SS), typical (TT) and fast
``_typical``, ``_fast`` (FF) corners, each written in a session of its own
``LEVEL.v``             Final netlist, with fill, tap and decap cells
``LEVEL.spef``          Extracted parasitics of the final layout
``LEVEL_func.sdc``,     Constraints of the functional and the scan shift modes
``LEVEL_shift.sdc``
======================= =======================================================

The constraints take the port budgets from the mean clock arrival at the
registers with ``at_mean_arrival``, which the sign-off command's SDC helper
provides (``/opt/signoff/sdc.tcl``). A timer without that helper needs the
mean arrival typed in as the port delays' clock latency.

Outline and pins
----------------

The block is 652.968 x 243.0 um with the core on the whole die. The stream,
clock, reset and scan pins are on the west edge, and the report pins on the
east edge, on M4 and M6, centred on the spine. Signals use M2 to M7. M8 and M9 carry the supply in
straps 1.6 um wide at a pitch of 16.2 um, and the M9 straps are the block's
VDD and VSS pins. Keep your own signal wires off M8 and M9 over the block.

Clock and reset
---------------

``clk`` runs at 1,474.56 MHz (0.678168 ns) in functional mode and at 5 ns in
scan shift. One tree starts at a buffer at the spine centre, fed from the
``clk`` pin, and reaches the top's registers at about 519 ps at the slow
corner and 328 ps at the fast one (the first top sign-off run). The port
registers sit within 15 ps of the mean arrival, so you can treat the ports as
clocked at that mean. ``rst_n`` is asserted low and is synchronous to
``clk``, so drive it from a register on the same clock. ``doc/interface.rst``
(section Reset) gives the cycles at which the streams stop and start again.

Port timing
-----------

The functional budgets count from the mean clock arrival:

============================ ============== ==============
Ports                        Input delay    Output delay
============================ ============== ==============
``smp_*``                    0 to 300 ps    0 to 300 ps
``rpt_*``                    0 to 270 ps    0 to 270 ps
``rst_n``, ``scan_*``        0 to 300 ps    0 to 270 ps
============================ ============== ==============

Each input is timed with a ``BUFx4`` driver and each output with 5 fF. In
scan shift every port has 40% of the 5 ns period.

Test
----

Both levels are full scan. ``scan_en`` high selects shift, and then every
clock gate is open. The top has 16 chains from ``scan_in[15:0]`` to
``scan_out[15:0]``, each through the top's own flops and three tile chains,
of 540 to 579 flops. The chains are stitched by placement, so their order
follows the layout (``tests/scan`` traces them from a routed netlist).

Power
-----

The first top sign-off run estimated 370 mW at the typical corner, with each
of the twelve tiles at the 16.0 mW of its own run and each of the 24 SRAMs at
its Liberty power plus 2 mW. The static
drop is at most 3% a rail: 1% inside the tile and 2% at the top, counted with
the top fed over all of its M9 straps. Your grid must therefore hold the M9
straps within its own share, with the block's drop on top of it.
