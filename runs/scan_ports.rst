Scan ports of the top in functional mode
========================================

The top has sixteen scan chains. Each runs from a ``scan_in`` pin on the west
edge through part of the top's own flops and three tile chains, each behind a
lockup latch, to its ``scan_out`` pin on the west edge. The port budgets are
the same in every mode: 300 ps into ``scan_in`` and 270 ps out of
``scan_out`` in functional mode.

Cause
-----

The first stitch gave each chain a west-to-east slice of the top's flops and
then its tile chains, so the chains in the east half began on a flop far from
``scan_in`` and ended on a tile's ``scan_out`` pin up to 700 um from the west
edge. Functional mode times those port paths at the full budget, and on the
first placement (MACS = 2) they read:

.. code-block:: text

   -690.3  tile_bay[5].tile/scan_out[3] -> port scan_out[15]     11 buffers, 704 um
   -628.8  port scan_in[14] -> report_packer.words[720]/SI        12 buffers, 734 um

Fix
---

``flow/ice_top/scan_stitch.tcl`` now takes the flop nearest each scan pin as
the head or tail of its chain, so each chain starts and ends within 11.3 um
of its pins. The rest of the top's flops are cut into 10 um strips from west to
east, and each chain gets a sixteenth of every strip by height. A chain runs
east through the lower half of its share and back west through the upper
half, and takes in its tile chains on the way: the lower eight chains the
south tiles', the upper eight the north tiles'. No hop between two flops then
spans more than a strip or the spine, so the shift paths are short at the
functional clock as well.

The layout reads ``flow/constraints/ice_top_flow.sdc``, which is the
functional file with ``scan_en`` freed, so that the shift paths are timed and
get hold repair after the clock tree. ``scan_en`` itself gets a false path in
that file alone, since sign-off holds it by case analysis in both modes. The
mode files that sign-off reads are unchanged, and no exception was added to
them.

Result
------

On the last placed top at MACS = 1, with ``scan_en`` free. The worst path
into any ``SI`` pin is the one from a ``scan_in`` port, so every hop between
two flops has more slack than that:

================================== =========== ==========
Scan paths                         First       Now
================================== =========== ==========
To the ``scan_out`` ports          -690.3 ps   +264.9 ps
From the ``scan_in`` ports         -628.8 ps   +319.7 ps
Into the tiles' ``scan_in`` pins   not read    +189.4 ps
Into the lockup latches            not read    +153.8 ps
================================== =========== ==========

.. code-block:: text

   to scan_out ports: slack 264.9 ps, unpacker.port_data[51]$_DFF_P_/QN -> scan_out[4]
   from scan_in ports: slack 319.7 ps, scan_in[15] -> unpacker.port_data[58]$_DFF_P_/SI
   to SI pins: slack 319.7 ps, scan_in[15] -> unpacker.port_data[58]$_DFF_P_/SI

Not checked
-----------

Hold in shift mode waits for the clock tree. The chains were followed from
pin to pin by ``scripts/check_floorplan.py`` but not flushed in a simulation.
