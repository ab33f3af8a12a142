Equivalence of the routed netlists
==================================

The last netlist of the flow is the routed one, which CI proves at both
levels. The first proofs, below under Results, took the placed and
scan-stitched netlists.
Each level was proved equal to its RTL in functional mode, the tile on its
own and the top with the twelve tiles as black boxes, compared at their pins.
The proofs took the placements of the revised RTL (commit ``cbd3d03``, MACS =
1), which the layout had written as ``build/ice_tile/pnr/placed.def`` and
``build/ice_top/pnr/placed.def``.

Running the proofs
------------------

The targets live in ``tests/verify.mk``, and the tool calls and job files are
made in ``tools/verify_tools.mk``::

    make equiv-tile
    make equiv-top
    make equiv-changed

Each target writes a reference of the RTL without ``scan_out``, writes a
Verilog netlist from the placed DEF with OpenROAD
(``tests/equiv/functional_netlist.tcl``), takes ``scan_out`` off a copy of it
(``tests/equiv/drop_ports.py``) and runs the proof in
``build/verif/equiv/LEVEL``. The proof runs in the folder that ``build`` links
to, since the check refuses paths through links. You point a target at
another layout with ``VERIFY_TILE_DEF``, ``VERIFY_TOP_DEF`` and
``VERIFY_TILE_LEF``.

The functional netlist differs from the placed one as follows:

=============================== ================================================
Change                          Reason
=============================== ================================================
``scan_en`` held at 0           Functional mode
``scan_out`` removed            Constant in the RTL, a chain output in the layout
Tiles' ``scan_in`` tied low     As the RTL ties them; the tile's own proof
                                covers every value of its ``scan_in``
Lockup latches removed          They drive only the tiles' ``scan_in``
Tap cells left out              No logic
=============================== ================================================

The reference holds x where the RTL reads past the end of ``diagonal``
(``rtl/ice_tile_control.sv`` line 666) and one x constant in ``ice_top``, so
the jobs let an x of the RTL take any value. Registers are matched freely
rather than one to one, and the synthesis stages are given as hints.

Routed netlists
---------------

CI proves the routed netlists of a clean checkout, written from each level's
``final.def``, with the same jobs. On commit ``dfc5aa3`` (tile of commit
``3825bb7``):

============================ ========== ============ ==========
Proof                        Flops      Result       Wall time
============================ ========== ============ ==========
``ice_tile``, routed         7,350      Equal        186 s
``ice_top``, tiles as boxes  8,820      Equal        66 s
``ice_tile``, one gate OR    7,350      Different    241 s
============================ ========== ============ ==========

The top's proof first ended undecided after 971 s, because the synthesis
stages, which guide the search, name the tiles without defining them, so no
stage could be read. Each stage now gets the boxes' definitions
(``tests/verify.mk``), and the proof takes about a minute.

Results
-------

============================ ========= ========== ============ ==========
Proof                        Cells     Flops      Result       Wall time
============================ ========= ========== ============ ==========
``ice_tile``                 27,583    7,350      Equal        86 s
``ice_top``, tiles as boxes  40,924    6,961      Equal        29 s
``ice_tile``, one gate OR    27,583    7,350      Different    133 s
============================ ========= ========== ============ ==========

The cell counts leave out the tap cells and, at the top, the 12 tiles and
24 SRAMs. All three ran with four threads. Each pass states what it assumed:
``scan_en`` held at 0, registers matched freely, an x of the RTL taken as any
value and, at the top, the 36 boxes compared at their pins.

The last row is the check of the check. ``make equiv-changed`` turns the first
AND2 gate of the placed tile (``_25758_``, ``AND2x2_ASAP7_75t_SL``) into an OR2
and expects the proof to fail. It failed with status 1 and named ``avg_we`` as
the first output that differs.

Earlier runs
------------

The first runs took the placed tile of the first RTL, built at MACS = 2, which
failed against the MACS = 1 RTL with 4,414 registers without a partner. That
was a stale layout, not a fault. The top's first run was refused because
removing the lockup latches with the tiles' chain outputs left the SI pins of
the following top flops undriven. The tiles' ``scan_out`` pins now stay
connected.

What is not covered
-------------------

Scan mode itself is not proved (``scan_en = 1``), and neither are the chains,
which the scan shift simulation in ``tests/scan/`` checks. Glitches and clock
crossings are outside the proof, as its pass line says. The routed netlist
will need the same proofs once the layout writes one.
