Reset at the sample port
========================

The requirements allow no port to accept a transfer while the logic behind it
is in reset. ``rst_n`` is synchronous, and the unpacker takes it straight from
the pin, so the unpacker is reset at the first rising edge at which ``rst_n``
is low. ``smp_ready`` was a register that the unpacker set a cycle ahead, so
it could still be high in the cycle that ends at that edge. A beat offered
then was transferred and dropped.

The locked testbench checks ``smp_ready`` at every edge at which ``rst_n`` is
low, the first included. On the RTL of commit ``97cccae`` it failed three of
its fifteen runs, each at a first reset edge (``make bench``, working build):

.. code-block:: text

   FAIL  bench        12 of 15 items passed, 24 s
           fail run/test=reset_slot: BENCH FAIL stopped after 10 errors in case reset_slot, first: smp_ready is 1 during reset, at reset edge 1
           fail run/test=all_entries: BENCH FAIL 1 errors in case all_entries, first: smp_ready is 1 during reset, at reset edge 1
           fail run/test=empty_subbands: BENCH FAIL 2 errors in case empty_subbands, first: smp_ready is 1 during reset, at reset edge 1

The register is now ``ready_q``, and ``smp_ready`` is ``ready_q`` gated by
``rst_n`` (``rtl/ice_unpack.sv``). The unpacker's own logic reads
``ready_q``, so only the port sees the gate. All fifteen runs then passed at
44 cycles an element and 7,011 cycles of report latency, as before, and the
derivative's bench (``signoff/ice_top_macs2.toml``) passed its fifteen at 22
cycles and 4,230. The report port needs no change: the reset reaches it two
edges later, and ``rpt_valid`` is low from the edge at which it does, as the
bench checks.

The path from rst_n to smp_ready
--------------------------------

The gate makes a path from the ``rst_n`` pin to the ``smp_ready`` pin. Both
ports have 300 ps budgets in functional mode, so the path has 678.168 - 20 -
300 - 300 = 58.2 ps, the driver's delay into the ``rst_n`` pin included.
Both budgets count from the mean clock arrival at the top's registers, which
the constraints take from one reference register (``at_mean_arrival``). The
layout's timer takes that register's clock late at the path's launch and
early at its capture, with no common-path credit, so it charges the path the
register's own clock variation, 67 to 80 ps at the slow corner, and at the
fast corner asks some 45 ps of delay for hold where the hold uncertainty of
8 ps is the path's true need. In the layout no path could meet that, and the
repair, going by its worst end, treated the path as out of reach.

The layout therefore sizes and places the path itself
(``flow/ice_top/reset_ready.tcl``, after the clock tree) and leaves it out of
the repair, and the flat timing judges it with the difference given back. The
attempts, each a full top layout of release 1.0's configuration unless
named, read at the flow's own extraction by the layout's timer (path: from
the clock edge plus the 300 ps budget to the ``smp_ready`` pin; credit: the
reference register's late less early arrival at SS):

============================================== ========================== ======== ======== ========= =========
Layout                                         Cells                      Path ps  Credit   Slack as  Slack,
                                                                                   ps       timed ps  credit
                                                                                                      back ps
============================================== ========================== ======== ======== ========= =========
Repair alone, pins apart                       BUFx6f, AND2x4, BUFx12f    86.8     66.1     -94.8     -28.7
Own buffer on the pin's net (the repair        AND2x4, BUFx12f            67.5     77.5     -86.9     -9.3
removed it), pins side by side
Gate and buffer sized for the pins' loads      AND2x2, BUFx4              84.7     67.5     -94.1     -26.6
Larger gate and buffer, fixed at the pins      AND2x4, BUFx12f            62.4     67.5     -71.7     -4.2
The gate's other load behind a buffer          AND2x4, BUFx12f            57.3     66.5     -65.7     +0.9
Same, derivative's top                         AND2x4, BUFx12f            51.6     79.8     -73.3     +6.5
============================================== ========================== ======== ======== ========= =========

In the fourth row both cells stand beside their pins, and the output buffer
did so only after it joined the gate's placement region, which had kept it
32 um away. In the fifth, synthesis had shared the gate with the port
register's reset-gated input, whose 55 um of wire loaded the gate, and the
hook handed that load to a buffer of its own. On that layout the placement's
estimate showed the rst_n pin's net loaded by the reset tree's port buffer
48 um away, and moving that buffer to the pin gained 14.6 ps.

The next synthesis of release 1.0's top, against the new tile's views, gave
the port a NOR2 behind two repair buffers, which the hook, written for an
AND2 in front of the port buffer, could not follow. The hook now builds the
path itself: an AND2x4 from the ready register (through an inverter on its
QN output, off the ``rst_n`` side) and the ``rst_n`` pin, and a BUFx12f to
the ``smp_ready`` pin. It removes whatever drove the port before and now
drives nothing, stands the new cells and the reset tree's port buffer beside
the pins in the ready register's placement region, and fixes them. Other sizes, tried on that
layout by the placement's estimate, were no better: AND2x6 with BUFx12f,
BUFx16f or BUFx24, AND2x4 with BUFx8 or BUFx6f, and a NOR2 with inverted
inputs.

In the derivative's top the repair, going by its worst end, left a
normalizer path at -6.6 ps beside the hopeless one. The layout's constraints
now make the path false (``ice_top_flow.sdc``, ``flow/common/routed.sdc``),
with its reason.

Sign-off times the path as the flat timing does, with the reference
register's arrival alike at both ends. Its first run on release 1.0's top with
the built path (``build/signoff/ice_top``, stopped after its timing checks)
read the path at +16.0 ps of setup at SS, with every slack item passed, but
failed ``electrical``, since the ``rst_n`` pin then met the gate with no
buffer between:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 208 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: rst_n
   PASS  slack        36 of 36 items passed, 218 s

The hook now puts a BUFx2 on the pin's side too, beside the reset tree's own
port buffer, and holds the path's nets from the repair's buffers, which in
the derivative had put one in front of the gate.

On the layouts of commit ``12c8c31``
------------------------------------

The hook and its cells are unchanged. On the tiles with the new read-net
split and the tops with the threshold swap (whose ``dont_touch`` keeps the
path's cells as built), sign-off reads the path at +1.4 ps of setup at SS in
release 1.0's configuration, its worst path:

.. code-block:: text

   Startpoint: rst_n (input port clocked by clk)
   Endpoint: smp_ready (output port clocked by clk)
                                           0.0014   slack (MET)

Flat timing, which now writes the slack rounded down to 0.0001 ps, reads
+1.0540 ps (release 1.0) and +0.7856 ps (the derivative) at SS, with the
reference register's late-minus-early difference given back. On the layouts
of commit ``ae38bc1`` the same session had read -0.0378 ps for release 1.0,
which the one-decimal report had shown as -0.0 and the check had passed
(``runs/flat_timing.rst``, section Slacks judged unrounded). The margin
stays about 1 ps, within what another layout can move.
