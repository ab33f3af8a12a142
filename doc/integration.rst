Integration notes
=================

Eindhoven-ICE is delivered as one hardened block, ``ice_top``, built on ASAP7.
It holds twelve copies of the hardened ``ice_tile`` and 24 SRAMs
(``fakeram_256x128`` and ``fakeram_256x64``). You place it in the radio
unit's floorplan as a macro, feed its supply at its M9 straps and time it with
its Liberty views or, for a flat check, with the netlists and parasitics of
both levels. Its ports and their behaviour are specified in the Eindhoven-ICE
interface.

Every figure below comes from the ``make signoff`` run of release 1.0 on
commit ``188adac`` (``runs/make_signoff.rst``), at MACS = 1, unless it names
another run. Its sign-off runs are ``build/signoff/ice_tile`` and
``build/signoff/ice_top``.

Hand-off views
--------------

``make handoff`` builds both levels from the RTL and writes their views into
``build/handoff/LEVEL/``, where LEVEL is ``ice_tile`` or ``ice_top``:

=============================== ===============================================================
File                            Content
=============================== ===============================================================
``LEVEL.gds``                   Layout. The top's GDS is merged with the tile's. The SRAM cells
                                stand empty in it, so their layout comes from the memories'
                                own GDS
``LEVEL.lef``                   Abstract with pins and obstructions. The tile's is the one that
                                the top's layout and sign-off read
``LEVEL_slow.lib``,             Timing models at the slow (SS), typical (TT) and fast (FF)
``LEVEL_typical.lib``,          corners, each written in a session of its own. The tile's are
``LEVEL_fast.lib``              the ones that the top's layout and sign-off read
``LEVEL.v``                     Final netlist, without fill and tap cells. The top's netlist
                                instantiates ``ice_tile`` 12 times and the SRAMs 24 times
``LEVEL_slow.spef``,            Parasitics of the level alone at each corner, from the sign-off
``LEVEL_typical.spef``,         command's own extraction, which the hand-off constraints were
``LEVEL_fast.spef``             resolved and checked on
``LEVEL_MODE_CORNER.sdc``       Self-contained constraints of each mode (``func``, ``shift``) and
                                corner, six for each level
``LEVEL_func_design.sdc``,      The design's own constraints, which source the sign-off command's
``LEVEL_shift_design.sdc``      SDC procedures and serve only beside that command
=============================== ===============================================================

The timing models are written from the routed layout with propagated clocks
and without source latency, so they carry the block's own insertion delay.
They are written from the constraints without their driving cells and
derates, so apply your own derates to them.

For a flat check, link ``ice_top.v`` with ``ice_tile.v`` under each of the
twelve ``ice_tile`` instances, and read the top's SPEF of the corner for the
top and the tile's once for each copy at its instance path. ``make
flat-timing`` does the same with the router's own extraction (record Flat
timing).

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

The design's constraints count every port delay from the mean clock arrival
at the level's own registers. The sign-off command's SDC procedures
(``at_mean_arrival``) measures that arrival in the timing session and names
a reference register near the mean, so a timer without those procedures cannot read
them. ``LEVEL_MODE_CORNER.sdc`` gives the same budgets as plain numbers
against ``-clock clk``, resolved at the reference register's clock arrival
at that corner:

================ ===============================================
Delay            Value in the hand-off SDC
================ ===============================================
Input ``-max``   budget + late arrival at the reference register
Input ``-min``   budget + early arrival
Output ``-max``  budget - late arrival
Output ``-min``  budget - early arrival
================ ===============================================

Every other line of the design's constraints is kept as written, and the
procedures give way to ``set_propagated_clock [all_clocks]``. The header of each
file names the reference register, its early and late arrivals, the mean
register arrival and the SHA-256 of the netlist and SPEF that the delays were
resolved on. The scan shift files use the functional reference, as the
sign-off command does, since the clock tree is the same in both modes.

Read a corner's file only in a session of that corner, with that corner's
SPEF, propagated clocks, on-chip variation, and recovery, removal and
clock-gating checks on. The sign-off command reads a copy of the kit's
register libraries without the ``when`` condition on the clock gates'
``CLK`` to ``GCLK`` arcs. A gate whose enable or test enable is held at 1
passes no clock in OpenSTA with the stock libraries, so read the same copy if
you hold ``scan_en`` at 1 in your own scan-mode sessions (record Hand-off
constraints).

``make handoff-sdc-check`` times each level, mode and corner with the
hand-off file alone and holds every output port and every timed input port
to the slack of the sign-off run within 1 ps. ``make handoff-sdc-bad`` moves
the arrival of one file by 5 ps and expects the check to refuse it.

Outline and pins
----------------

The block is 652.968 x 243.0 um, an aspect of 2.69:1, as derived in the
Eindhoven-ICE plan, section Outline. Every signal pin is on the west or the
east edge, centred on the spine centre at y = 121.5 um, on every third M4
track and every second M6 track merged by position. The table lists the pins
from south to north, as placed in the top's DEF (``6_final.def`` of commit
``12c8c31``) and in the hand-off LEF:

====== =========================================================== ======= =========================
Edge   Pins, south to north                                        Layers  Span (y)
====== =========================================================== ======= =========================
West   ``smp_data[143:0]``, ``smp_kind[1:0]``, ``smp_valid``,       M4, M6  114.88 to 127.20 um
       ``smp_ready``, ``rst_n``, ``clk``, ``scan_en``,
       ``scan_in[15:0]``, ``scan_out[15:0]`` (183 pins)
East   ``rpt_data[63:0]``, ``rpt_last``, ``rpt_ready``,             M4, M6  118.78 to 123.30 um
       ``rpt_valid`` (67 pins)
====== =========================================================== ======= =========================

Each pin reaches 0.2 um into the die and is 0.024 um wide on M4 and 0.032 um
on M6. The bits of a bus are spread over both layers, and the LEF gives the
layer of each bit. The single pins are placed as follows:

========================================================= =======
Pins                                                      Layer
========================================================= =======
``scan_en``, ``rst_n``, ``smp_valid``, ``rpt_valid``,     M6
``rpt_last``
``clk``, ``smp_ready``, ``rpt_ready``                     M4
========================================================= =======

The block's signals route on M2 to M7 at the top and M2 to M6 inside the
tiles, and M8 and M9 carry the supply. The abstract covers the whole outline
with obstructions on M1 to M9, so route nothing across the block.

Supply pins
~~~~~~~~~~~

``VDD`` and ``VSS`` are the block's M9 straps, which run north to south over
the full height of the die. They are 1.6 um wide and 1.6 um apart, with one
pair every 16.2 um:

====== ======== ====================================== ==============
Net    Straps   First and last strap (left edge, x)    Width, pitch
====== ======== ====================================== ==============
VSS    41       3.2 um, 651.2 um                       1.6 um, 16.2 um
VDD    40       6.4 um, 638.2 um                       1.6 um, 16.2 um
====== ======== ====================================== ==============

Below them the grid has M8 straps of the same width and pitch, straps on M5,
M6 and M7, each tied to the next layer up, and rails on M1 and M2. The
abstract also lists the ends of that grid at the die edge as supply pin
shapes, but the block is designed and checked to be fed at the M9 straps
alone, so connect your grid there.

Clock
-----

``clk`` runs at 1,474.56 MHz (678.168 ps) in functional mode and at 5,000 ps
in scan shift. One tree starts at a ``BUFx24`` at the spine centre, which the
``clk`` pin feeds over a buffered trunk. It reaches the top's
registers, the tiles' clock pins and the SRAMs' clock buffers. Each tile has
a tree of its own from its ``clk`` pin, and the top's tree balances each tile
pin against the tile's own insertion delay, so that the tiles' registers
arrive with the top's (Eindhoven-ICE plan, section Clock).

The table comes from release 1.0's release run (commit ``188adac``). On the
layouts of commit ``12c8c31`` the sign-off runs give the tile's registers a
mean arrival of 215.9 ps at SS with 37.0 ps of skew, and the top's a mean of 563.6 ps with 46.3 ps of skew;
the rest of the table was not read again. Arrivals are in ps from the
level's own ``clk`` pin, each register
taken midway between its early and late arrival as the sign-off command
counts it, and are the same in both modes:

=============================================== ================ ================ ================
Figure                                          SS               TT               FF
=============================================== ================ ================ ================
Top's registers, mean (8,868 registers)         535.7            406.3            334.3
Top's registers, earliest to latest             516.5 to 563.6   389.8 to 427.9   319.7 to 355.7
Top's skew (latest less earliest)               47.1             38.2             36.0
Top's port registers, farthest from the mean    16.8             17.6             18.7
Tile's registers, mean (7,350 registers)        211.1            153.6            120.7
Tile's registers, earliest to latest            186.3 to 236.9   135.1 to 173.6   105.9 to 138.0
Tile's skew (latest less earliest)              50.6             38.5             32.1
Tile's port registers, farthest from the mean   19.7             15.1             12.4
=============================================== ================ ================ ================

The mean, the port register spread and the clock slew are the sign-off
command's own figures (``report.json``, check clocks). The range and the
skew at each corner are read from its per-register table
(``timing/func/CORNER/sta.tsv``), and its single skew figure is the one at
SS. In functional mode the port registers (273 at the top, 655 in the tile)
must lie within 5% of the period of the mean, 33.9 ps. The slowest clock edge
at a register, checked at TT only, is 30.6 ps at the top and 27.7 ps in the
tile, against 60 ps.

No sign-off run gives the tiles' registers as seen from the block's ``clk``
pin, because sign-off times each tile through its views. The record Top clock
tree and routing measured them at 489 to 564 ps at SS on an earlier layout,
the tile pin plus the view's latency. Flat timing sees them directly in each
path of its reports.

The port budgets count from the mean arrival at the top's registers, so
treat the ports as clocked at that mean. Your registers that talk to the
block should see the clock edge when the block's registers do, the mean of
the table after the edge at the ``clk`` pin. Any difference counts against
the budgets below.

Port timing
-----------

The budgets are in ps after the mean clock arrival at the top's registers, as
written in the design's constraints (Timing constraints, section Port
budgets). Each figure is the part of the cycle that lies outside the block.
For an input it is the time from the clock edge to the data at the pin, and
for an output the time from the pin to your register, setup included.

Functional mode:

=========================================== ========= ========= ========= =========
Ports                                       Input max Input min Output    Output
                                                                max       min
=========================================== ========= ========= ========= =========
``smp_valid``, ``smp_kind``, ``smp_data``   300       0
``smp_ready``                                                   300       0
``rpt_ready``                               270       0
``rpt_valid``, ``rpt_data``, ``rpt_last``                       270       0
``rst_n``, ``scan_in``                      300       0
``scan_out``                                                    270       0
=========================================== ========= ========= ========= =========

``scan_en`` is held at 0 in functional mode, so no path starts from it there.
``smp_ready`` is the registered ready gated by ``rst_n``, so one path runs from
the ``rst_n`` pin through the block to the ``smp_ready`` pin. It has the
cycle less both budgets, 58 ps after the setup uncertainty, and it never
depends on ``smp_valid``.

Scan shift mode:

=========================================================== ========= ========= ========= =========
Ports                                                       Input max Input min Output    Output
                                                                                max       min
=========================================================== ========= ========= ========= =========
``rst_n``, ``smp_valid``, ``smp_kind``, ``smp_data``,       2,000     0
``rpt_ready``, ``scan_en``, ``scan_in``
``smp_ready``, ``rpt_valid``, ``rpt_data``, ``rpt_last``,                       2,000     0
``scan_out``
=========================================================== ========= ========= ========= =========

Both modes share the rest:

============================== ================================================================
Setting                        Value
============================== ================================================================
Period                         678.168 ps functional, 5,000 ps scan shift (40% of it is 2,000)
Clock uncertainty              20 ps setup, 8 ps hold
Case analysis                  ``scan_en`` 0 functional. In scan mode it is free, so its paths
                               to the SE and test-enable pins are timed at 5,000 ps
Input driver                   ``BUFx4_ASAP7_75t_L``, pin Y, on every input
Output load                    5 fF on every output
Derates                        0.95 early and 1.05 late on cells and nets. The SRAM cells get
                               0.90 and 1.10, since their views are typical only
============================== ================================================================

Sign-off's constraints have no false paths, multicycle paths or delay
limits. The layout's constraints give the paths from ``scan_en`` seven
functional periods (Timing constraints, section Exceptions).

Reset
-----

``rst_n`` is active low and synchronous to ``clk``, so drive it from a
register on the same clock. A reset of one cycle or more resets the whole
block. It clears every control register, the configuration, the error count,
the slot number and the averaging history, and it leaves the SRAM contents
as they are.

The block registers the reset along the spine, so the two streams leave it
at different times. The table counts rising edges of ``clk`` from the first
one at which ``rst_n`` is low, and cycles after reset from the first cycle in
which ``rst_n`` is high again (Eindhoven-ICE interface, section Reset):

============= ======================= ===============================
Port          Low from                Low at least to the end of
============= ======================= ===============================
``smp_ready`` the cycle before edge 1 cycle 5 after reset
``rpt_valid`` edge 3                  cycle 3 after reset
============= ======================= ===============================

``smp_ready`` falls in the cycle in which ``rst_n`` falls, so no beat is
transferred during reset. A beat that you keep offering is taken once
``smp_ready`` rises. A PRB that was open is lost, and a report that was being
sent is cut off at edge 3.

Throughput and latency
----------------------

The block takes one element every 528 / (12 x MACS) cycles, which is 44 cycles
at the delivered MACS = 1. The sample stream therefore accepts a PRB of 25
beats every 264 cycles while the sample files stay full, and ``smp_ready``
holds your stream to that rate. The post-slot sequence holds the stream for
up to 7,372 cycles a slot, so a continuous stream carries
(737,280 - 7,372) / 44 = 16,588 elements in a slot of 0.5 ms. That is every third subcarrier of
the full 273-PRB carrier (15,288 elements), or, at six elements a PRB as the
stream carries them, 197 of the 273 PRBs of each symbol (Eindhoven-ICE
interface, section Throughput and latency).

The last report of a slot must leave at most 7,372 cycles (5 us) after the
slot's last data beat was accepted, with ``rpt_ready`` held high. The
testbench's ``workload`` case measured 7,011 cycles (Eindhoven-ICE, section
Targets and results). Each cycle of ``rpt_ready`` low after the slot's last
data beat delays the last report by at most one cycle. Once the report buffer
is full, the post-slot sequence waits for it. ``smp_ready`` rises once the
sequence has handed on the last subband's results. The slot's last two
reports, and up to two beats of the one before, can then still wait for
``rpt_ready``.

Test
----

Both levels are full scan. ``scan_en`` high selects shift and opens every
clock gate. In scan mode the clock runs at 5,000 ps, for shift and capture. The top has 16 chains from
``scan_in[c]`` to ``scan_out[c]``, all on the west edge. Each runs through a
share of the top's own flops and three tile chains, each tile chain behind a
lockup latch (``DLLx1``) that is open while the clock is low. The chains are
stitched by placement (``flow/ice_top/scan_stitch.tcl``), so their order
follows the layout, and ``tests/scan/trace_chains.py`` traces them from a
routed netlist.

The figures below were traced from release 1.0's routed netlists of commit
``12c8c31`` (``make scan``):

========================== ====================================================
Figure                     Value
========================== ====================================================
Chains at the top          16, holding all 8,820 of the top's scan flops
Length of a top chain      6,035 to 6,091 flops, of which about 521 to 580
                           are the top's own
Chains in a tile           4, of 1,837 or 1,838 flops (7,350 in all)
Tile chains per top chain  3. Chains 0 to 7 take the south tiles' chains
                           (``tile_bay[6]`` to ``[11]``), chains 8 to 15 the
                           north tiles' (``tile_bay[0]`` to ``[5]``)
Inverting chains           all but 2, 4, 12 and 13
========================== ====================================================

The kit's scan flops have only an inverted output, so a chain inverts when
its flops and inverters add up to an odd number of inversions. Take the inversion and the length of each
chain from a trace of the netlist you receive. The port budgets of
``scan_in`` and ``scan_out`` are the same in both modes (record Scan ports of
the top in functional mode).

``scan_en`` has a budget of 2,000 ps after the clock edge in scan mode, and
sign-off times its paths to every SE pin and clock gate's test enable at the
5,000 ps period. From its pin it settles at all of them (97,692 pins in
release 1.0's configuration, 117,708 in the derivative) within the times
below, from the flat timing of the layouts of commit ``12c8c31``. Change it
no later than its budget after a clock edge, and the next edge finds it
settled.

=============================== ============== ==============
Settling of ``scan_en``         SS             FF
=============================== ============== ==============
Release 1.0's configuration     1,565 ps       842 ps
Derivative                      1,828 ps       991 ps
=============================== ============== ==============

Power and IR drop
-----------------

The top's sign-off run of commit ``12c8c31``'s layouts estimated 369.2 mW at
the typical corner, on the testbench's ``workload`` case in functional mode.
It counts each of the twelve tiles at the 15.94 mW of the tile's own run, and
the 24 SRAMs at their Liberty power plus 2 mW each, 146.7 mW in all (``make
ir-share``). The activity comes from a simulation without cell delays, so
glitch power is left out.

The static drop is shared as 1% inside the tile and 2% at the top, at most 3%
a rail in all, and is counted with the top fed over all of its M9 straps at
0.7 V:

================================ ============= ============== ======= ==================================
Drop                             VDD           VSS            Limit   Run
================================ ============= ============== ======= ==================================
Tile alone                       0.53%         0.71%          1%      tile sign-off, ``ice_tile``
Top, at the tile pins, estimate  1.45%         1.52%          2%      top sign-off, ``ice_top``
                                 (copy 4)      (copy 10)
Both together, estimate          1.98%         2.23%          3%      ``make ir-share`` on both runs
                                 (copy 4)      (copy 10)
================================ ============= ============== ======= ==================================

Your grid must hold the M9 straps within its own share, and the block's drop
comes on top of it.

Estimates
---------

The SRAMs have typical views only, and the same view serves every corner.
These figures rest on them and are therefore estimates:

* the timing of every path to or from an SRAM, at every corner, which the
  design's constraints derate by 10% each way;
* the block's power, in which the SRAMs take their Liberty power plus 2 mW
  each;
* the SRAMs' share of the IR drop at the top, and with it the combined drop.

How the views were checked
--------------------------

============================== ======================================== ==================================
Check                          Run                                      Result, release 1.0's configuration
============================== ======================================== ==================================
Tile sign-off, every check     ``build/signoff/ice_tile``               PASS, 27 checks. Setup +20.3 ps at SS, hold
                                                                        +6.3 ps at FF
Top sign-off, every check      ``build/signoff/ice_top``, the tile as   PASS, 29 checks. Setup +1.4 ps at SS, hold
                               a hardened block                         +7.4 ps at FF
Flat timing across the         ``make flat-timing`` (record Flat        Setup +16.2124 ps at SS, hold +5.3899 ps
hierarchy                      timing)                                  at FF, every target met
Hand-off constraints           ``make handoff-sdc-check`` (record       Every port slack of both levels, modes
                                                                        and corners within 0.0010 ps of the
                                                                        sign-off runs
                               Hand-off constraints)
Shared IR drop                 ``make ir-share``                        2.23% worst, on VSS, against 3%
Scan shift through every       ``make scan``                            Passes at both levels
chain, routed netlists
Routed netlists against the    ``make equiv`` (record Equivalence of    Equal at both levels
RTL                            the routed netlists)
No control output unknown      ``make xprop``                           Passes
after reset
Register-file read nets,       ``make read-nets-routed``,               Every net within 40 um, the most
routed wire summed over its    ``scripts/read_nets.py``                 33.81 um
segments
============================== ======================================== ==================================

The figures come from the runs on the layouts of commit ``12c8c31``.

Not checked
~~~~~~~~~~~

* Flat timing takes coupling capacitance as grounded, so it has no crosstalk,
  and the coupling between the top's wires over a tile and the tile's own
  wires is in neither SPEF. It covers the slow and the fast corner only, and
  leaves slew, capacitance and pulse-width limits to sign-off.
* One set of extraction rules serves the slow and the fast corner.
* The SRAM views are typical only (section Estimates).
* The kit has no LVS deck and no antenna rules. LVS traced the GDS's metal
  and vias to the cells' pins without extracting devices, and at the top it
  traced the tiles to their pins only. DRC and LVS took the SRAMs as their
  LEF pins.
* DRC ran on 330 of the top's 1,650 windows and 36 of the tile's 77, and
  markers of rules that stock blocks break too were not judged.
* The IR drop is static, with ideal supplies at the supply pins (the M9
  straps at the top), at 0.7 V.
  Dynamic drop, current density and the slow corner's 0.63 V were not
  analysed.
* Equivalence was proved in functional mode only (``scan_en`` = 0). Scan
  shift was simulated without timing.
* The LEF abstract and the merged GDS were not checked by an integrator's own
  DRC and LVS in a chip, and there is no silicon.

Flow files and reference model
------------------------------

The layout runs the stock flow with the hooks below. The tools that run each
step, and their versions, are listed in the document Tools in ``tools/``.

Make includes:

=============================== ====================================================================
File                            What it does
=============================== ====================================================================
``flow/pnr.mk``                 Synthesis netlists into floorplan, grid, scan flops, placement and
                                chains for both levels, placed pictures and placed-layout checks
``flow/route.mk``               Clock tree, routing, the tile's read-net repair, GDS and final
                                database of both levels, and the tile's views for the top
``flow/handoff.mk``             ``make handoff``: copies each level's views and writes the top's
                                abstract and three timing models
``flow/handoff_sdc.mk``         ``make handoff-sdc``, ``handoff-sdc-check`` and ``handoff-sdc-bad``:
                                hand-off constraints with plain port delays and their check
``flow/checks.mk``              Routed-layout checks of each level, the shared IR-drop check
                                (``make ir-share``) and their bad cases
``flow/flat.mk``                ``make flat-timing``: the top and every tile copy timed together,
                                and its bad case
``flow/register_files.mk``      ``make register-files``: the register-file note from the routed
                                tile and flat timing
=============================== ====================================================================

Constraints:

=============================== ====================================================================
File                            What it does
=============================== ====================================================================
``ice_top_func.sdc``            The top in functional mode, as given under Port timing
``ice_top_shift.sdc``           The top in scan mode, every port at 2,000 ps, ``scan_en`` free
``ice_top_flow.sdc``            The top's placement constraints: functional, with ``scan_en``
                                freed so that shift paths are timed and repaired, and its own
                                paths given seven periods
``ice_tile_func.sdc``           The tile in functional mode, budgets by interface
``ice_tile_shift.sdc``          The tile in scan mode, with the bank requests' -55 ps minimum
``ice_tile_flow.sdc``           The tile's placement constraints, with tighter port budgets than
                                sign-off's
``flow/common/routed.sdc``      Constraints of both levels from the clock tree on: functional, with
                                ``scan_en`` freed as in placement and the bank read data repaired
                                to a 0 minimum
=============================== ====================================================================

The first six are in ``flow/constraints/``.

Hooks of both levels, in ``flow/common/``:

=============================== ====================================================================
File                            What it does
=============================== ====================================================================
``scan_cells.tcl``              Procedures: scan twin of a flop, chain wiring, port bits
``scan_swap.tcl``               Replaces every flop by its scan twin after the floorplan
``scan_stitch.tcl``             Stitches the tile's chains by location after global placement
``post_place.tcl``              Setup repair with ideal clocks after placement, then legalizes
``clock_wires.tcl``             Estimates clock wires on M5, where the tree runs
``post_cts.tcl``                Reads the constraints again behind the tree, repairs setup and hold
``port_buffers.tcl``            Gives every output port a buffer of its own
``tree_repair.tcl``             Port buffers, then the repair of ``post_cts.tcl``
``top_clock_root.tcl``          Puts the top's clock root at the spine centre and takes the bank
                                clock pins off the tree while it is built
``top_clock_banks.tcl``         Gives each bank a clock buffer from the nearest leaf's net, then
                                port buffers and repair
``route_again.tcl``             Further detailed routing calls while violations fall
``upper_layer_rc.tcl``          Gives M8 and M9 their resistance for the final report
``write_routed_views.tcl``      Writes a level's timing model for one corner and its abstract
``pin_groups.tcl``              Places pin groups along an edge, centred on a position
``report_place.tcl``            Placed timing report
``report_route.tcl``            Timing, clock arrival and skew of a tree or routing stage
``layout_image.tcl``            Picture of a placed layout
``routed_image.tcl``            Picture of a routed layout
=============================== ====================================================================

Hooks of the tile, in ``flow/ice_tile/``:

=============================== ====================================================================
File                            What it does
=============================== ====================================================================
``config.mk``                   Layout settings: libraries, utilization, layers, hooks
``outline.tcl``                 Sizes the outline from the cell area for the utilization
``pins.tcl``                    Places every pin on the south edge, which faces the spine
``pdn.tcl``                     Rails on M1 and M2, straps on M5 and M6, the M6 straps as pins
``read_region.tcl``             Places each register file with its read logic in a region of its own
``read_buffers.tcl``            Splits register-file read nets whose pins' spanning tree exceeds
                                30 um with buffers
``tree_repair.tcl``             Repair behind the tree, then splits the read nets again
``read_eco.tcl``                After detailed routing, gives the far loads of each read net that
                                the router left with over 40 um of wire a buffer, and routes those
                                nets again
=============================== ====================================================================

Hooks of the top, in ``flow/ice_top/``:

=============================== ====================================================================
File                            What it does
=============================== ====================================================================
``config.mk``                   Layout settings: libraries with the SRAMs and tile views, layers,
                                hooks, repair margins
``plan.tcl``                    Plan margins: tile channel, column grid, bank room, end margins
``bays.tcl``                    Procedures: tile numbers, bays from west to east, banks of a tile
``outline.tcl``                 Derives the die from the tile and bank sizes
``macros.tcl``                  Places the tiles in two rows about the spine and the banks in bays
``regions.tcl``                 Regions for the stream and report units and each bay's logic
``pins.tcl``                    Places the stream, clock, reset and scan pins west, reports east,
                                ``smp_ready`` beside ``rst_n``
``reset_ready.tcl``             After the tree, builds the gate and port buffer of the ``rst_n``
                                to ``smp_ready`` path and fixes them beside the two pins
``pdn.tcl``                     Grid from M1 to M9 with the M9 straps as pins, and the bank and tile
                                grids
``scan_stitch.tcl``             Stitches the 16 chains through the top's flops and the tile chains
=============================== ====================================================================

Flat sessions, in ``flow/flat/``:

=============================== ====================================================================
File                            What it does
=============================== ====================================================================
``flat_timing.tcl``             Times the top with every tile copy at one mode and corner
``register_files.tcl``          Times the register-file read paths of every tile copy
=============================== ====================================================================

Reference model, in ``model/``:

=============================== ====================================================================
File                            What it does
=============================== ====================================================================
``ice_model.py``                Bit-exact reference model of the block
``gen_cases.py``                Writes the testbench's cases and their expected reports
``cycles.py``                   Post-slot cycle tables of the plan, against the 7,372-cycle deadline
``test_model.py``               Self-test of the model
=============================== ====================================================================

Full-rate derivative
--------------------

The derivative (MACS = 2) is the same block built from the same RTL with
``ICE_MACS=2``: two complex multiply-accumulators in each tile, so that it
takes one element every 22 cycles, every other subcarrier of the carrier.
Its module names, ports, clock, modes and pin order are those of release
1.0, and you integrate it in the same way. ``make handoff-macs2`` writes its
views into ``build/handoff_macs2/LEVEL/`` with the file names of the section
Hand-off views. The figures below come from the sign-off runs with
``--record`` on the working build of the layouts of commit ``12c8c31`` (the top's from ``6e9c7cc``)
(``build/signoff/ice_tile_macs2``, SIGNOFF PASS with 27 checks, and
``build/signoff/ice_top_macs2``, SIGNOFF PASS with 29), unless a row names another run.
That layout holds spare cells in both levels (section Spare cells and
metal-only changes), and its top builds its clock tree on the tiles' own
insertion delay. Release 1.2's derivative is the before column.

=================================== ============================ ============================ ============================
Figure                              Release 1.0 (MACS = 1)       Derivative, release 1.2      Derivative, now
=================================== ============================ ============================ ============================
Element time                        44 cycles                    22 cycles                    22 cycles
Elements a 0.5 ms slot              (737,280 - 7,372) / 44 =     22,932 (every other          22,932
                                    16,588 (every third          subcarrier), 68% busy
                                    subcarrier)
Report latency (``workload``)       7,011 cycles                 4,230 cycles                 4,230 cycles
Tile outline                        100.44 x 67.5 um             112.536 x 75.06 um           113.022 x 75.6 um
Block outline                       652.968 x 243.0 um, 2.69:1   725.544 x 258.12 um, 2.81:1  728.19 x 259.2 um, 2.81:1
West pins, span (y)                 114.88 to 127.20 um          122.45 to 134.74 um          123.02 to 135.31 um
East pins, span (y)                 118.78 to 123.30 um          126.40 to 130.86 um          126.93 to 131.41 um
Routed setup / hold, top sign-off   +1.4 / +7.4 ps               +19.2 / +0.9 ps              +1.1 / +13.2 ps
Tile's clock latency (SS)           see section Clock            252.0 ps, skew 55.1 ps       284.2 ps, skew 76.9 ps
Top's clock latency (SS)            see section Clock            630.9 ps, skew 65.7 ps       613.6 ps, skew 53.6 ps
Power, ``workload`` at TT           369.2 mW                     418.4 mW                     418.0 mW
One tile's power                    15.94 mW                     19.44 mW                     19.72 mW
=================================== ============================ ============================ ============================

The pins keep the order and layers of release 1.0's configuration (section
Pins) and move with the spine centre, which is at y = 129.6 um. The clock is
the same 1,474.56 MHz ``clk`` with its tree from the spine centre. The top's
tree places each tile's clock pin by the
routed tile's mean register arrival (``runs/top_clock.rst``), and no longer
delays the top's own registers behind its leaves as release 1.2 did. Power
counts the twelve tiles at the tile run's 19.72 mW, the SRAMs at their
Liberty power plus 2 mW each and the top's own cells.

The arrivals below are the means over the flops of the top and over the flops
of the twelve tiles, midway between late and early, in ps from the block's
``clk`` pin. The flat rows come from the flat timing sessions
(``make flat-timing-macs2``). The tile-pin row adds the tile's own clock
latency from its sign-off run to the median arrival at the twelve tile pins in
the routed top's own timing summary (slow corner, late):

==================================================== ================= =================
Figure (SS unless named)                             Release 1.2       Now
==================================================== ================= =================
Top's registers, flat                                627.0             609.9
Tiles' registers, flat                               613.0             645.5
Tiles' registers less the top's, flat, SS / FF       -14.0 / -13.2     +35.6 / +15.5
Top's registers, sign-off mean                       630.9             610.7
==================================================== ================= =================

The tiles' registers come 36 ps after the top's at SS. The paths between them
keep wide margins in flat timing, 40.9 ps of setup and 28.8 ps of hold from
tile to top and 114.8 ps and 52.7 ps from top to tile at the corners that
bind. A tree that put them within 9 ps, tried on an earlier layout, cost 2,865
more cells and missed hold on the top's own paths (``runs/top_clock.rst``).

The top's worst hold end, +6.3 ps at the fast corner, is timed with the
inputs' minimum delay of 0 ps from the mean clock arrival at the top's
registers (``doc/constraints.rst``, section Port budgets), so a reset or
stream driven by a register that your clock reaches earlier than that mean
eats into the margin of its port paths.

The static drop keeps the shares of release 1.0 at 0.7 V:

================================ ============= ============== ======= ==================================
Drop                             VDD           VSS            Limit   Run
================================ ============= ============== ======= ==================================
Tile alone                       0.56%         0.58%          1%      ``ice_tile_macs2`` sign-off
Top, estimate                    1.29%         1.39%          2%      ``ice_top_macs2`` sign-off
Both together, estimate          1.67%         1.89%          3%      ``make ir-share-macs2``, worst of
                                 (copy 6)      (copy 0)               12 copies
================================ ============= ============== ======= ==================================

The drop comes from the same runs as the table above, and ``make
ir-share-macs2`` from the own checks on that build.
Release 1.2 read 1.67% and 1.72% together.

Timed flat, the derivative meets setup by 13.7 ps and hold by 8.6 ps
(``make flat-timing-macs2-check`` on the same build; release 1.2 read
+12.9 and +3.8 ps, ``runs/flat_timing.rst``). Both worst ends lie inside
the tiles, which the flat sessions time on the router's own extraction. The
flat sessions use two settings
that the top's sign-off also uses. In functional mode the tiles' ``scan_in`` are held at 0: the paths from
the top's lockup latches into them open on the falling edge and run through
the tiles' hold buffers, and on the layout of commit ``a2f0bd9``, timed in functional
mode, they read -17.7 ps on half a period, though only scan shift uses them.
Port budgets count from sign-off's reference among the top's registers and
lockup latches: on that layout, counted from the mean of every
register, the tiles' too, three hold paths from ``rpt_ready`` read -0.5 ps.
If your flat timing reads either way, expect such paths. The flat sessions
time without the timer's extra delay for gate inputs that switch together,
which sign-off's timer does not add either (``runs/flat_timing.rst``). The
register-file note of the derivative is ``doc/register_files_macs2.rst``.

Spare cells and metal-only changes
----------------------------------

Both levels of the derivative hold spare cells in clusters on a grid: 40 in
the tile, so that every point of its core lies within 18 um of one, and 42
along the top's spine, within 55 um (Eindhoven-ICE plan, section Spare cells,
and ``runs/eco.rst`` for their places). A cluster holds two ``INVx1``, a
``NAND2x1``, a ``NOR2x1``, an ``AOI21x1``, an ``OAI21x1``, an ``AO22x1``, a
``BUFx2``, a ``BUFx4`` and two scan flops, all inputs on the cluster's
tie-low cell and all outputs open. Release 1.0's configuration has none.

With these spares and a change of the metal and via layers alone, you can:

* add delay to a path, with a spare buffer or an inverter pair, for a hold
  fix (``make eco-macs2`` does exactly this on the tile);
* split a net's loads behind a spare buffer, to speed a late path;
* invert a signal, add a term to its logic with a NAND, NOR, AOI or OAI, or
  choose between two signals with the ``AO22x1`` and an inverter;
* add up to two registers in a cluster, clocked by the tree at the level's
  own clock, for a pipeline stage or a state bit.

You cannot, in metal alone:

* change a cell's size or threshold, or add a cell where no cluster is
  near, since every base layer stays as it is;
* use more than a cluster's cells on one fix without long wires to the next
  cluster, which cost delay at 1,474.56 MHz;
* give a spare flop a reset or put it on a scan chain: its D, SI and SE are
  tied, its clock is the ungated level clock, and a change that wires it into
  a chain must also stitch the chain again;
* change a bank, a tile pin or the outline.

``make eco-macs2`` runs the project's metal-only stage on the derivative's
routed tile. It reads ``eco/ice_tile_macs2/change.txt``, rewires the named
spares on the routed database, routes the touched nets again and writes the
result as the flow's variant ``eco`` with its own views in
``build/ice_tile_macs2/pnr/views_eco``. It stops if a spare is in use, a net
stays unrouted, a routing violation is left or any cell moves.
``signoff/ice_tile_macs2_eco.toml`` signs it off with the base tile's routed
layout frozen, and ``make signoff-eco-macs2`` also signs off the unchanged top
with the ECO'd tile's views and times both flat.

A functional patch follows these steps. Steps 1 to 3 have not been run on
this design. Steps 4 and 5 have been run, for a change that keeps the
function:

1. Change the RTL and synthesize it again with the same script and
   constraints.
2. Compare the new netlist with the routed one register by register. Register
   names carry over, gate and net names do not, so find the registers whose
   next-state logic changed.
3. Map each changed register's fan-in cone onto spare cells of the nearest
   clusters, and sweep the gates of the old cone that then drive nothing.
   No tool computes this mapping.
4. Write the mapping as a change list, rewire and route it with the metal-only
   stage, and prove the result against the new RTL with the equivalence check
   and the sign-off command's ``equiv`` and ``rtl`` checks.
5. Sign off the ECO'd level with its own configuration, keeping the base
   layers, pins, pin order and outline frozen, and time the top flat with it.
