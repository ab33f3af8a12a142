Runs
====

Every run in the first table reached placement: floorplan, grid, scan flops
and chains, global and detailed placement, and setup repair with ideal
clocks. The routed runs follow in the second table. The columns are:

* WNS and TNS: setup at the slow corner, against the level's layout SDC, with
  the 5% derates and 20 ps of setup uncertainty.
* Hold: the worst hold slack at the fast corner, before any hold repair.
* Overflow: the global placer's last density overflow.
* Viol.: the cells that ``check_placement`` found illegal.
* Logic um2 and Util.: the area of the standard cells, the tile's as a share
  of its core and the top's, with macros, of its die.

Source is the first 12 hex digits of the SHA-256 of the netlist that the run
placed (``scripts/run_figures.py`` prints a row from a layout folder), or the
commit whose netlists it placed. The tile's netlist is the same MACS = 1
netlist in every tile row from the third on.

=================== ===== =================== ======== ========== ======= ======== ======== ========= ======== ==============
Run                 Level Source              WNS ps   TNS ps     Hold ps Overflow Viol.    Logic um2 Util.    Record
=================== ===== =================== ======== ========== ======= ======== ======== ========= ======== ==============
First placement     tile  ``fcbbc9d``, MACS 2 +19.8    0          -10.0   not read not read not read  70.4%    README
First placement     top   ``fcbbc9d``, MACS 2 -743.4   -662,543   -6.0    not read not read not read  not read README
Flow SDC, MACS 2    tile  first netlist       +27.4    0          -9.7    not read not read not read  not read
Read regions 1      tile  ``3db58e401742``    +20.5    0          -11.1   0.098    0        4,734     70.8%    read nets
Read regions 2      tile  ``3db58e401742``    +32.6    0          -11.1   0.098    0        4,720     70.5%    read nets
Wires cut to 20 um  tile  ``3db58e401742``    -582.5   -297,854   -11.1   0.098    0        4,970     74.2%    read nets
Read nets split     tile  ``3db58e401742``    +26.8    0          -11.1   0.098    0        4,751     71.0%    read nets
Tight port paths    tile  ``3db58e401742``    +1.8     0          -19.9   0.098    0        4,763     72.6%    read nets, top
No setup repair     top   ``4b200918b925``    -1,391.7 -370,534   -11.2   0.097    0        6,436     77.6%    top placement
Setup repair        top   ``4b200918b925``    -242.3   -61,728    -13.4   0.097    0        6,059     77.3%    top placement
Bay-wide regions    top   ``4b200918b925``    -3,019.6 -3,577,073 -11.2   not read 0        not read  not read top placement
Bay strips          top   ``4b200918b925``    -250.9   -58,019    -8.1    0.087    0        5,925     77.2%    top placement
Bay squares         top   ``4b200918b925``    -239.8   -36,807    -9.4    0.086    0        5,873     77.2%    top placement
Aim 90%             top   ``237c81b24d7f``    -258.5   -31,369    -8.0    0.088    0        5,830     77.2%    top placement
Tile ports tight    top   ``86c21d93c3cb``    -356.0   -46,444    -15.9   not read 0        not read  not read top placement
Aim 80%             top   ``f45e00da8dba``    -213.3   -37,689    -15.9   0.089    0        5,725     77.0%    top placement
Port unit logic     top   ``669e97e250f3``    -150.8   -43,811    -15.9   0.096    0        6,726     77.7%    top placement
Next working copy   top   ``0c5db0adf14a``    -125.4   -35,044    -11.3   0.088    0        6,764     77.7%    top placement
Carry-save products top   ``053870b00060``    +23.6    0          -15.9   0.095    0        6,736     77.7%    top placement
CI, clean clone     tile  ``3db58e401742``    +1.8     0          -19.9   0.098    0        4,763     72.6%    CI target
CI, clean clone     top   ``ce0fd6141503``    +30.3    0          -15.9   0.093    0        6,671     77.6%    CI target
Read nets cut       tile  ``3db58e401742``    +5.5     0          -19.7   0.098    0        4,757     72.5%    read_nets
Same, MACS 2        tile  ``838023048c55``    -13.6    -13.6      -19.7   0.098    0        6,062     73.1%    read_nets
=================== ===== =================== ======== ========== ======= ======== ======== ========= ======== ==============

Routed runs
-----------

Setup is at the slow corner and hold at the fast one, on the flow's own
extraction of the final database with the 5% derates. Viol. is the router's
count after detailed routing.

=============================== ===== =========== ========= ========= ====== ======== ===================
Run                             Level Commit      Setup ps  Hold ps   Viol.  Cells    Record
=============================== ===== =========== ========= ========= ====== ======== ===================
First route                     tile  ``6421a0a`` +24.3     +5.0      0      31,164   route_tile
Committed spine, first          top   ``707a50d`` -9.0      +8.2      0      55,555   route_top
Setup margin 15 ps              top   ``1aed002`` +3.1      +9.9      0      50,243   route_top
Read nets kept                  tile  ``3825bb7`` +17.6     +7.2      0      31,554   read_nets
M6 and M7 straps at the top     top   ``dfc5aa3`` +4.3      +9.5      0      52,269   signoff_top
Hold repair only where missed   top   ``1c3f0ca`` +7.5      +7.6      0      50,397   hold_repair
Read-net repair after routing   tile  ``188adac`` +17.6     +7.2      0      31,559   read_nets
Release run, new top netlist    top   ``188adac`` +22.3     +8.4      0      45,901   make_signoff
Second placement repair         top   ``4db882a`` +39.8     +1.5      0      50,006   top_placement
Spares, MACS 2                  tile  ``7a034e1`` +0.6      +8.7      0      39,498   eco
Tree on tile delay, hold 15 ps  top   ``e0bba04`` +37.4     +10.0     0      49,579   top_clock
Tree at pin slew and derate     top   working     +16.0     -5.0      0      52,444   top_clock
Read nets by tree, halved       tile  ``e496ebc`` +18.2     +5.9      0      32,145   read_nets
Same, MACS 2                    tile  ``e496ebc`` -7.7      +9.5      0      40,828   read_nets
Read nets parted in groups      tile  ``6f60d22`` +14.2     +4.7      0      32,355   read_nets
Same, MACS 2, 15 ps margin      tile  ``6f60d22`` +13.4     +7.2      0      41,177   read_nets
Ready gate by the repair        top   ``e496ebc`` -94.8     -1.1      0      50,778   port_reset
Ready gate built at the pins    top   ``4b44408`` +14.2     +1.6      0      47,670   port_reset
Same, MACS 2, hold margin 22    top   ``4b44408`` +19.8     +12.7     0      51,431   port_reset
Buffer at the rst_n pin, MACS 2 top   ``6b74617`` -19.6     +12.0     0      51,252   port_reset
Larger pin buffers              top   ``ae38bc1`` +15.3     +5.5      0      51,165   port_reset
Same, MACS 2, area price 20     top   ``ae38bc1`` +15.5     +7.7      0      51,423   port_reset
Read nets cut by tree           tile  ``bb4f495`` +16.2     +5.4      0      31,479   read_nets
Same, MACS 2                    tile  ``bb4f495`` +24.9     +4.2      0      39,056   read_nets
On the cut tiles                top   ``bb4f495`` +21.5     +6.7      0      51,155   read_nets
Same, MACS 2                    top   ``bb4f495`` +19.3     +10.7     0      55,667   read_nets
Threshold swap, 20 ps           top   ``12c8c31`` +18.9     +6.7      0      51,155   power
Same, MACS 2, 45 ps             top   ``6e9c7cc`` +19.1     +10.7     0      55,667   power
=============================== ===== =========== ========= ========= ====== ======== ===================

Records
-------

======================= ===========================================================
Record                  Subject
======================= ===========================================================
``synthesis.rst``       First synthesis at MACS = 2 and the choice of MACS
``tile_placement.rst``  The tile's outline and placement at MACS = 1
``read_nets.rst``       The tile's register-file read nets
``port_reset.rst``      The sample port in reset and the rst_n to smp_ready path
``scan_enable.rst``     Timing of scan_en in scan mode
``scan_ports.rst``      The top's scan ports in functional mode
``top_placement.rst``   Placed timing of the top at MACS = 1
``rtl_requests.rst``    Changes asked of the RTL for timing
``ci.rst``              The CI target, its checks and its time
``coverage.rst``        Coverage and mutants of the testbench
``equivalence.rst``     Equivalence of the placed and routed netlists
``route_tile.rst``      The tile's clock tree and routing
``route_top.rst``       The top's clock tree and routing, and its taller spine
``route_check.rst``     The routed-layout and shared IR-drop checks
``flat_timing.rst``     Flat timing of the top with its tile copies
``signoff_tile.rst``    The tile's whole sign-off runs
``signoff_top.rst``     The top's whole sign-off runs
``hold_repair.rst``     Hold buffers on the top's setup-critical paths
``handoff_sdc.rst``     The self-contained hand-off constraints and their check
``make_signoff.rst``    ``make signoff`` from a clean checkout
``top_clock.rst``       The derivative top's tree on the tiles' insertion delay
``eco.rst``             Spare cells and the metal-only ECO of the derivative's tile
======================= ===========================================================
