First placed slice
==================

The first full-size slice went from the RTL to global routing with the
flow constraints (``constraints/exchange_slice.sdc``, ``scan_en`` free) at SS,
with 5% derates, 30 ps of setup uncertainty and ideal clocks. It fixed the
outline and gave the first timing and congestion of the crossbar.

Synthesis
---------

Synthesis gave 18,611 cells, of which 2,681 are flip-flops and 103 are clock
gates, in 2,557.3 um2. Its own layout estimate misses the clock by 198 ps on
the select fan-out, from ``u_select.g_copy[0].stored[16]`` to
``u_crossbar.g_tile[2].g_group[0].stored[1]``. The estimate leaves the select
trees unbuffered, so the miss was taken as a pointer, not a figure.

With a leakage price of 0.4 on the faster thresholds, 7.9% of the cells are
SLVT after synthesis and 1.2% after the repairs at global routing.

Floorplan
---------

At 50% utilization over the notched core both pin edges fit beside a notch
of a tenth of the box, with 1.006 of room over need on each. The outline is
107.712 by 54.540 um and the notch 28.224 by 20.520 um. The ring pins take
79.5 um of the bus edges and the tile pins 34.0 um of the tile edge.

Placement and global route
--------------------------

================================  =========  ===========  ===========
Figure                            Placement  Global route  Func, from
                                                          the guides
================================  =========  ===========  ===========
worst setup slack (ps)            +47.6      -40.3        -50.4
total negative slack (ps)         0          -140.3       -163.0
cell area with taps (um2)         3,214.5    3,241.4
cells without taps                25,059     25,071
overflowed gcell edges                       112
================================  =========  ===========  ===========

The first global route read -291 ps. Repair on the routed estimate brought
its own figure to +48.5 ps, and the incremental route of the repaired nets
then gave -40.3 ps. Re-estimated from the saved guides in the functional
mode, the same database reads -50.4 ps, so the stage figure and the
re-estimate differ by 10 ps.

The failing paths are long wires at both ends of the crossbar::

  u_injection.g_tile[5].g_group[3].stored[2] -> ring_out_data[171]   -40.3 ps
  u_select.g_copy[2].stored[2] -> u_crossbar.g_tile[0].g_group[3].stored[5]   -30.7 ps
  u_injection.g_tile[1].g_group[3].stored[2] -> ring_out_data[43]   -30.3 ps

The injection register of tile 5, bit 11, sits at (9.8, 31.9) um beside its
tile pin, while its ring_out pin is at (55.2, 54.5) um and its eight
multiplexer inputs lie in the same bit column, so 68 um of wire follows the
register. The receive register of tile 0, bit 23, sits at (12.9, 33.2) um,
between its multiplexer near x = 84 um and its tile pin near y = 3 um, so
both of its wires are long.

Congestion is mild: 112 gcell edges over their adjusted capacity by 165
tracks in all, gathered at the notch's inner corner and along x = 33 um, where
the first M5 strap pair beside the notch meets the wires that turn round the
corner (``runs/slice_congestion.png``).

Checks and equivalence
----------------------

The placed netlist was proved equal to the RTL with ``scan_en`` held at 0 in
9 s. The same proof with one AND2 of the netlist changed to an OR2 failed, as
it must. The placement check found the database legal and both supplies
connected, and failed on 2,720 unconstrained endpoints: the SE pins of the
scan flip-flops, since the flow constraints give ``scan_en`` no input delay.

Not yet checked: clock tree, hold, detailed routing and DRC.
