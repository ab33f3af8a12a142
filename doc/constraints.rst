Timing constraints
==================

Eindhoven-ICE runs on one clock, ``clk``, in two modes. Synthesis and
sign-off read the constraints of each level and mode from
``flow/constraints/``, and the layout reads the functional ones with the
changes that its own files make (section Layout). Each file is laid out by
clock, then by interface. Times are in ps and loads in fF, the
units of the ASAP7 libraries.

============================ ============ ================ ==========
File                         Level        Mode             ``scan_en``
============================ ============ ================ ==========
``ice_top_func.sdc``         ``ice_top``  functional       0
``ice_top_shift.sdc``        ``ice_top``  scan             free
``ice_tile_func.sdc``        ``ice_tile`` functional       0
``ice_tile_shift.sdc``       ``ice_tile`` scan             free
============================ ============ ================ ==========

Clock and modes
---------------

In functional mode ``clk`` runs at 1,474.56 MHz (period 678.168 ps), twelve
times the 122.88 MHz sample rate. In scan mode it runs at 200 MHz (5,000 ps),
for shift and capture alike.
Both modes use a setup uncertainty of 20 ps and a hold uncertainty of 8 ps.
Every cell and net is derated by 5% early and late. The SRAMs
(``fakeram_256x128`` and ``fakeram_256x64``) have a typical view only, so
their cells get 10% instead, and every figure that rests on them is an
estimate.

``scan_en`` is the only case analysis. It is held at 0 in functional mode,
which also holds every clock gate's test enable low. In scan mode it is left
free, so its paths to every SE pin and every clock gate's test enable are
timed against the 5,000 ps period, with the shift and capture paths. The
reset ``rst_n`` is synchronous to ``clk`` and is timed like any other input.

Every input is driven by a ``BUFx4_ASAP7_75t_L``. The top's outputs carry 5 fF
and the tile's 10 fF, which is about 50 um of wire and one pin in the bay.

Port budgets
------------

Every port delay counts from the mean clock arrival at the level's own
registers. The SDC gets it from ``at_mean_arrival clk``, which the sign-off
command provides in ``/opt/signoff/sdc.tcl``. It gives only ``-clock clk``
until the clock tree is built, and adds the reference register after it.

The top's budgets are the specification's figures:

=============================== ========= ========= ========== ==========
Ports                           Input max Input min Output max Output min
=============================== ========= ========= ========== ==========
``smp_*`` (sample stream)       300       0         300        0
``rpt_*`` (report stream)       270       0         270        0
``rst_n``, ``scan_*``           300       0         270        0
every port, shift mode          2,000     0         2,000      0
=============================== ========= ========= ========== ==========

The shift budgets are 40% of the 5,000 ps period. ``scan_en`` holds nothing
in functional mode. ``smp_ready`` is gated by ``rst_n``, so the path from the
``rst_n`` pin to the ``smp_ready`` pin gets the cycle less both budgets and
the setup uncertainty, which is 58 ps. Both of its budgets count from the same
reference register. Sign-off takes that register's clock arrival alike at
both ends of the path, but the layout's timer takes it late at the launch and
early at the capture, with no common-path credit, and so charges the path the
register's own clock variation: about 70 ps at the slow corner and 45 ps at
the fast one. The flat timing gives that difference back and judges the path
against 58 ps for setup and the 8 ps hold uncertainty.

Tile budgets
------------

Every tile pin is registered inside the tile, with no logic between the pin
and its flip-flop. A budget therefore splits one register-to-register path
between the top and the tile. The figures below are for the slow corner (SS,
0.63 V, 100 C) with ideal clocks, before the 5% derate:

* a ``DFFHQNx1`` takes 60 to 70 ps from clock to output and needs about 28 ps
  of setup;
* one buffer stage that drives a pin 40 to 50 um away takes 30 to 40 ps, of
  which the wire itself is under 10 ps;
* the SRAMs read in 218 ps after the clock and need 50 ps of setup and 50 ps
  of hold on every input, which is 240 ps, 55 ps and 55 ps with their 10%
  derate.

You can check each row below by adding up its path. The "top" column is the
part that lies outside the tile, and the budget leaves the rest of the
658 ps (the period less the setup uncertainty) to the tile.

================================ ===================================================== ====== ====== =======
Interface                        Path outside the tile                                 Top    Budget Tile
================================ ===================================================== ====== ====== =======
``bcast_*``, ``cmd_*`` inputs,   bay register (65), buffers to both tiles of the       140    300    358
``rst_n``, ``tile_index``,       bay (70), derate
``scan_*`` inputs
``part_*``, ``cmd_done``,        wire to the bay adder (35), 32-bit add and maximum    260    350    308
``scan_out``                     (200), setup (28)
``slot_*``, ``avg_*`` requests   wire and buffer to the SRAM pin (40), SRAM setup (55)  95     200    458
``slot_rdata``, ``avg_rdata``    SRAM read (240), wire to the tile pin (40), derate    285    360    298
================================ ===================================================== ====== ====== =======

The tile's own side of each path is a register and at most a buffer and a
wire to its pin, about 100 ps, so the tile keeps at least 200 ps in hand on
every interface. The top keeps 75 to 160 ps, which covers the skew between
its bay registers, the SRAM clock pins and the tile's registers.

Two minimum delays are not zero:

* Bank requests have an output minimum of -55 ps, the SRAM hold time with its
  derate. The tile must hold its request pins that long after the clock edge,
  plus the 8 ps hold uncertainty. Its hold buffers are placed once in the
  tile and serve all twelve copies, so the top needs none in front of the
  SRAMs.
* Bank read data has an input minimum of 150 ps. The SRAM output cannot
  change before 196 ps (218 ps less 10%), and 46 ps are left for clock skew
  between the SRAM and the tile.

In shift mode every tile port has 2,000 ps, as at the top, and the bank
requests keep their -55 ps minimum because the SRAMs are clocked in shift
as well.

The tile's budgets stand in its sign-off configuration. They are not locked,
so a change there and in ``ice_tile_func.sdc`` must go together.

Exceptions
----------

Sign-off's files have no false paths, multicycle paths or delay limits, and
their only exception is the case analysis on ``scan_en`` in functional mode.
If you must add one, put its reason in a comment right above it, and give a
proof or a testbench assertion for any exception inside the one clock.

Synthesis reads the functional file of its level and leaves the scan mode to
the layout and to sign-off.

Layout
------

The layout times one mode, so its files (``ice_top_flow.sdc``,
``ice_tile_flow.sdc`` and, from the clock tree on, ``flow/common/routed.sdc``)
start from the functional file of the level and change it in two ways:

* ``scan_en`` is freed, so that the shift paths are timed at the functional
  period and their hold is repaired.
* The paths from ``scan_en`` get a multicycle of seven periods for setup
  (4,747 ps) from the scan mode's 2,000 ps budget, with their hold kept at
  the launch edge.
* At the top, the path from ``rst_n`` to ``smp_ready`` is a false path.
  Timed by the layout's timer, its setup looks out of reach, and the repair,
  which goes by its worst end, then left other ends unmended. Its hold would
  ask some 45 ps of delay at the fast corner, which the repair would pad onto
  a path that must stay short. A layout hook (``flow/ice_top/reset_ready.tcl``)
  builds the path's gate and its buffers at both pins from the ready register
  and the ``rst_n`` pin and fixes them beside the two pins. Sign-off times the
  path in full, and the flat timing judges it against 58 ps and the 8 ps hold
  uncertainty.

The multicycle holds because ``scan_en`` never changes in functional mode,
where sign-off and the integration hold it at 0, and changes in scan mode
only with ``clk`` at 5,000 ps, which is more than seven functional periods.
Sign-off times the same paths in scan mode at the 5,000 ps period itself. The
tile's timing views are written without the multicycle, so the top times
the tile's ``scan_en`` pin by its true arcs.

The tile's placement file also gives the tile's pins less of the cycle than
the budgets above, so that its port registers stand at the pins. From the
clock tree on, both levels use the sign-off budgets, with the bank read
data's hold repaired to the scan mode's 0 ps minimum.
