Slice clock tree, routing and GDS
=================================

This run took the slice from its placement (``slice_groute_vias.rst``) through the
clock tree, hold repair, global and detailed routing, fill and the GDS, with the
stages of ``make slice-cts``, ``slice-route`` and ``slice-final``. The scan chains are
not stitched yet, so SI still takes each flop's own QN.

Clock tree
----------

The tree is built from the placement with ``BUFx12`` cells, estimated on M5 and
bounded to 20 ps of skew and 60 ps of slew at SS::

  Clock net "xclk"   Sinks 2622  Latency 248.1 - 268.6 ps, skew 20.5 ps, largest slew at a register 59.6 ps
  Clock net "pclk"   Sinks 59    Latency 147.0 - 147.7 ps, skew 0.7 ps,  largest slew at a register 17.8 ps
  By the timer the registers of xclk lie 63.1 ps apart, over all ways and edges, derates included.

Every clock port drives a buffer of the tree, the shift phases too, so no clock was
left without one. A first trial also put a buffer under each of the 80 clock gates
that drive registers directly. That added a level to the gated branches only, and
hold repair then needed 3,291 buffers (8.3% more area), so the gates stay the leaves.

Hold
----

After the tree the constraints are read again with the tree marked as built, and
every port budget then counts from the register nearest the mean arrival. With the
flow's constraints (``scan_en`` free) at SS and FF together, hold repair found 711
endpoints, the worst -33.7 ps at the injection registers, whose clock arrives 23 ps
after the mean while their ``tile_tx_data`` inputs may change at the mean. The shift
constraints then found 21 more at the APB registers, whose inputs face
``shift_clk0`` in shift, the worst -6.7 ps at ``u_apb.apb_pready`` at FF.

================================  =========  =======
Step                              Endpoints  Buffers
================================  =========  =======
setup repair after the tree       34         34
hold, flow constraints            711        1,302
hold, shift constraints           21         22
hold at global route              --         242
================================  =========  =======

The 1,600 hold buffers take 128.0 um2, 3.7% of the cell area (limit 8%). SLVT cells
are 46 of 26,698, 0.17% (limit 28%).

Routing
-------

Global routing after the tree left three edges one track over their adjusted
capacity, at the notch's inner corner as before the tree. Detailed routing on M2 to
M6 took 31 s on 8 threads::

  [INFO DRT-0199]   Number of violations = 8479.     (first pass)
  [INFO DRT-0199]   Number of violations = 0.
  [INFO ANT-0002] Found 0 net violations.
  Total wire length = 270262 um.  M2 39532, M3 79509, M4 53892, M5 68351, M6 28975, M7 0

Fill placed 64,622 fillers of the three thresholds, and the GDS holds every cell as
an instance of the kit's layout.

Timing by stage
---------------

Worst slack in ps, at the corner named, from the mode's own constraints. The clock
tree and global route figures are estimates from placement and from the global
routes, and the final ones are extracted.

================  =====  =========  =====  ==========  ==========  ==========
Stage             Setup  Setup      Hold   Hold        Hold        Hold
                  func   func       func   func        shift       shift
                  SS     FF         SS     FF          SS          FF
================  =====  =========  =====  ==========  ==========  ==========
clock tree, hold  +21.6  +85.4      +9.8   +8.9        +7.4        +6.4
global route      +19.4  +87.0      +13.2  +7.9        +9.6        +8.2
final, extracted  +26.9  +88.4      +14.7  +8.4        +12.5       +8.4
================  =====  =========  =====  ==========  ==========  ==========

Setup in shift has over 1.5 ns at both corners. The worst functional setup path is
``xrst_n`` into its pin register ``u_clocking.exchange_reset_n``.

================================  ===========  ===========  ===========
Figure                            Placement    Clock tree   Final
================================  ===========  ===========  ===========
cell area with taps (um2)         3,242.2      3,461        3,507
cells without taps and fill       25,059       --           26,698
utilization of the notched core   56%          59%          60%
router violations                                           0
================================  ===========  ===========  ===========

After the sign-off
------------------

The RTL of the scan plan (``select_path`` and ``exchange_pkg``) landed after this
layout was built. On its netlist the same stages gave:

==================================  ===========  ===========
Figure                              This run     New netlist
==================================  ===========  ===========
overflowed edges, before the tree   3            10
overflowed edges, after the tree    3            18
setup, func, SS, global route       +19.4 ps     +6.8 ps
setup, func, SS, final              +26.9 ps     -8.7 ps
hold, shift, FF, final              +8.4 ps      +3.8 ps
router violations                   0            0
==================================  ===========  ===========

The failing path is ``xrst_n`` into its pin register ``u_clocking.exchange_reset_n``,
whose clock arrives 63 ps before the reference register's, through a hold buffer of
41 ps that the hold repair at global route added::

  727.2 1053.8 v input external delay
   41.4 1097.4 v hold8619/Y (BUFx4_ASAP7_75t_R)
   31.6 1129.1 v input2183/Y (BUFx2_ASAP7_75t_R)
                -8.7   slack (VIOLATED)

``flow/common/droute.tcl`` now repairs setup and hold once more on extracted wires
after detailed routing and routes the changed nets again, which took that netlist to
+1.9 ps with no router violation. The overflow on the new netlist lies along the M5
strap pair under the notch at x = 22.7 um and at the notch's corner.

Open
----

The stage figures come from the flow's own timing at SS and FF with the kit's
single set of RC rules. The whole sign-off of this layout is recorded in
``slice_signoff_first.rst``. The scan chains are still to be stitched, which changes
every SI net and the hold repair of the shift paths.
