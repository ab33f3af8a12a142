Own checks of the full-rate derivative
======================================

The full-rate derivative (MACS = 2) now has the project's own checks beside
release 1.0's: the four-state reset simulation, the scan shift through the
routed netlists and the proofs of the routed netlists against the RTL. They
live in ``tests/verify.mk`` beside release 1.0's targets and run the same
scripts with the derivative's design files and layouts:

======================= ===========================================================
Target                  What it runs
======================= ===========================================================
``xprop-macs2``         ``tests/xprop/run.sh`` on ``designs/ice_tile_macs2.json`` and
                        ``designs/ice_top_macs2.json``, with their defines
``scan-macs2``          ``tests/scan/run.sh`` on the derivative's routed tile and top
``equiv-tile-macs2``    The routed tile against the RTL with ``ICE_MACS=2``
``equiv-top-macs2``     The routed top, tiles as boxes, against the RTL with ``ICE_MACS=2``
``equiv-changed-macs2`` The routed tile with one AND gate made an OR, which must differ
``equiv-macs2``         The three proofs
``verify-macs2``        All of the above
======================= ===========================================================

Each writes to ``build/verif_macs2``. The runs below were made on commit
``2dd3e5b`` with these changes uncommitted, pinned to cores 12 to 14
(``taskset -c 12-14 make TARGET``), each as soon as its inputs were there.
The routed layouts were the tile's ``final.def`` of SHA-256 ``8160be79a912``
and the top's of ``42eb6679d44e`` (first 12 hex digits), from the netlists
``2fce5b631701`` and ``3f823e3acc09``.

Changes
-------

The simulator did not see the derivative's define, and the reference of the
proof did not either, since both read only the design file's sources.
``tests/xprop/run.sh`` now writes the design file's defines at the head of
each file list, with the simulator's option for a macro from
``tools/verify_tools.mk``. It stops if a design file has defines and that
option is not set, as it did when run so by hand. The proof's reference gets
the same defines (``equiv_reference`` in ``tools/verify_tools.mk``), and its
progress line names them.

The scan script passed ``--tile-chains 3`` to the tracer, which holds only
while the top has 16 chains and 12 tiles of four chains each. The tracer now
shares the tiles' chains out evenly over the top's chains unless told
otherwise, and fails if they do not divide. The derivative's tile has four
chains of 2,177 and 2,178 flops, against four of 1,837 and 1,838 in release
1.0, and its top still gives three tile chains to each top chain.

``make scan-macs2 SCAN_LEVELS=tile`` shifts through the tile and its broken
copy alone, for the time before the top is routed. It says that it left the
top out, and ``scan-macs2`` without it needs both levels.

Results
-------

=============================== ====================== ==================== =========
Check                           Result                 Bad case             Wall time
=============================== ====================== ==================== =========
``xprop-macs2``                 6 passed, 0 failed     both unreset copies  7.2 s
                                                       failed
``scan-macs2``, tile alone      2 passed, 0 failed     broken chain failed  6.5 s
``equiv-tile-macs2``            Equal, 20 s proof      see next row         24.6 s
``equiv-changed-macs2``         Different, status 1    this row             132.9 s
``scan-macs2``, both levels     3 passed, 0 failed     broken chain failed  27.9 s
``equiv-top-macs2``             Equal, 16 s proof                           24.6 s
``verify-macs2``, all at once   each as expected                            224.6 s
=============================== ====================== ==================== =========

The tile has 8,711 scan flops in four chains, the top 8,820 of its own, and
each of the top's 16 chains holds 7,051 to 7,115 flops with its three tile
chains. In the last run of ``verify-macs2`` the proofs took 21 s, 15 s and
137 s.

The reset simulation at MACS = 2 runs the same benches faster, which shows
that the define reached the design and the benches alike:

=============================== ================ ================
Bench, reset of 10 cycles       Release 1.0      Derivative
=============================== ================ ================
Top: last report beat taken     cycle 5,648      cycle 3,442
Tile 0: second slot done        cycle 2,680      cycle 1,746
Tile 0: partial values          359              359
=============================== ================ ================

From the logs of the tile's proofs and the scan shift:

.. code-block:: text

   equivalence: ice_tile from build/ice_tile_macs2/pnr/final.def, RTL with ICE_MACS=2
   equivalence: ice_tile at MACS = 2 ended with status 0 in 20 s
   equivalence: ice_tile from build/ice_tile_macs2/pnr/final.def with one gate changed, RTL with ICE_MACS=2
   netlist: _33787_ changed from AND2x2_ASAP7_75t_SL to OR2x2_ASAP7_75t_SL
   equivalence: changed ice_tile at MACS = 2 ended with status 1 in 128 s
   ice_top: 12 tiles of 4 chains over 16 chains, 3 each
   scan: chain 1 FAILS, 116 of 256 bits wrong from cycle 2179 (out 0), length 2178 expected

The proof of the changed tile found the first difference at
``slot_addr[0]``, and the broken copy of the tile failed on the chain that it
cuts. Once, by hand, the
routed tile was also proved against the RTL without the define
(``VERIFY_MACS2_TILE_DESIGN=designs/ice_tile.json``, into
``build/verif_macs2/without_define``). It failed with status 1 after 94 s,
with ``cmd_done`` as the first output that differs and 256 registers of the
reference without a partner, so a reference that lacked the define would not
pass.

While the top was being routed, both top checks also ran on its placed DEF
(``daeddb851b23``) into ``build/verif_macs2/placed``. The proof was equal in
13 s and the scan shift passed, as they did later on the routed top.

Release 1.0
-----------

``make -n`` of ``xprop``, ``scan``, ``equiv-tile``, ``equiv-top``,
``equiv-changed``, ``equiv`` and ``verify`` prints the same text, byte for
byte, before and after the change. The scripts behind two of them changed, so
both were run again on release 1.0's layouts:

=========== =============================== ======================================
Target      Before and after                Output
=========== =============================== ======================================
``xprop``   6 passed, 0 failed, both        identical
``scan``    3 passed, 0 failed, both        one line more, from the tracer:
                                            ``ice_top: 12 tiles of 4 chains over
                                            16 chains, 3 each``
=========== =============================== ======================================

The tracer was also given a tile chain list with a fifth chain added. It
failed with ``60 tile chains do not share out over 16 chains``.

Not checked
-----------

Nothing failed. The proofs hold ``scan_en`` at 0 and leave glitches and clock
crossings out, as for release 1.0, and scan mode is covered only by the shift
simulation. Release 1.0's proofs were not run again, since their command lines
are unchanged. A new layout of either level needs these runs again. The
documents outside ``tests/`` that list the checks (``README.rst``,
``doc/integration.rst``, ``runs/ci.rst``) do not name the derivative's targets
yet.
