Slice placement with density limits beside the notch
====================================================

The first placed slice (``flow_slice_first_place.rst``) missed ``xclk`` at global
route by 40.3 ps, 50.4 ps when re-timed in ``func`` from its guides, and overflowed
112 gcell edges at the notch's inner corner and along x = 33 um. This run closed the
timing in placement and moved the overflow away from the corner.

Diagnosis
---------

The failing paths ran between the tile edge and the bit columns. The injection
registers sat 47.6 um from their bit column on average and the receive registers
36.7 um, so both the tile wire and the column wire of each register were long::

  u_injection.g_tile[5].g_group[3].stored[2] -> ring_out_data[171]            -50.4 ps
  u_select.g_copy[2].stored[2] -> u_crossbar.g_tile[0].g_group[3].stored[5]   -37.3 ps
  u_crossbar.g_tile[0].g_group[0].stored[3] -> tile_rx_data[12]               -9.2 ps

Two things held them there. The clock gate of one tile and one shift group
clocks eight registers spread over the whole width, and its net pulls them
together towards the tile edge, where the gate also takes its enable. Placement
also spread 3,314 of the 17,972 logic cells into the tile-side area under the
notch, which has no bit column. Those cells, the registers and the select copies
next to them all talk to the columns east of the notch, so 405 nets spanned the
notch's inner corner and had to turn up through it. The first M5 strap pair east
of the notch, at x = 33.1 um, takes vertical tracks exactly where they turn.

The global-route repair opened its incremental session after the repair, so the
111 buffers it added kept no routes of their own (``Incremental routing of 0
nets``). That is why its own figure of +48.5 ps fell to -40.3 ps once routed.

Fix
---

``flow/exchange_slice/place.tcl`` holds two areas to a low density while the cells
are spread: the tile-side area under the notch at 30% and a band 12 um wide east of
the notch, over the whole height of the core, at 20%. Both blockages are found
from the notch's blockage and removed before legalization. The crossbar then stays
in its columns, the registers follow their multiplexers, and the band leaves
routing room where the tile traffic enters the columns and turns round the
corner. ``flow/common/groute.tcl`` now opens the incremental session before the
repair. The stage figure and the re-estimate from the guides now agree.

Tried and dropped, each on the same netlist:

====================================================  ================  ==================
Attempt                                               Worst slack (ps)  Overflow
====================================================  ================  ==================
fences of two rows for each tile and bit, level with  +32.4             1,698 edges,
its tile pins, in the bit column                                        4,289 tracks
ring registers fenced in their column above the       -45.6 before      12,948 edges
notch                                                 repair
M5 and M6 strap offsets moved clear of the corner     -94.9 before      677 edges
                                                      repair
tile-side area at 15%                                 +17.2 before      1,308 edges
                                                      repair
tile-side area at 40%                                 +3.1 before       193 edges
                                                      repair
band east of the notch above its lower edge only      +12.7 before      234 edges
                                                      repair
====================================================  ================  ==================

The fences lined the tile wires up, but the multiplexers followed their receive
registers into the bands below the notch and the crossbar spilled into the
tile-side area, which doubled the horizontal demand there. A ring register away
from its ``ring_in`` buffer needs a second vertical track for the wire back down to
the multiplexers, so the ring registers must stay at the bottom of their column.
Moving the straps only moved the blocked tracks to the notch's edge, where the tile
traffic enters the columns.

Results
-------

Global-route figures are in ``func`` (``constraints/exchange_slice_func.sdc``),
re-timed from the saved guides. The RTL moved the control registers to shift phase
0 during this work, and the figures after are on that netlist.

================================  ============  ============
Figure                            Before        After
================================  ============  ============
worst setup slack, placement      +47.6 ps      +69.3 ps
worst setup slack, global route   -50.4 ps      +63.6 ps
total negative slack              -163.0 ps     0
overflowed gcell edges            112           61
overflowed tracks                 165           61
nets across the notch's corner    405           263
injection register to its column  47.6 um       19.9 um
receive register to its column    36.7 um       16.5 um
cell area with taps               3,241.4 um2   3,279.4 um2
cells without taps                25,071        25,059
================================  ============  ============

The worst path at global route is now ``exchange_en`` to
``u_clocking.exchange_phase`` (+63.6 ps). The worst of each crossbar class::

  tile_tx_data to injection register       +123.3 ps
  injection register to ring_out           +84.1 ps
  ring register to ring_out                +84.6 ps
  select copy to receive register          +90.6 ps
  receive register to tile_rx_data         +86.9 ps

``make ci-flow`` passed from an empty build folder in 41 s with 8 threads: the
placement check found no fault, and the placed netlist was proved equal to the RTL.

Open
----

Sixty-one edges still overflow by one track each, against the adjusted capacity,
and all have free tracks. Twelve lie along the M5 strap at x = 22.7 um under the
notch, where the traffic to the upper columns crosses it, and most of the rest are
vertical and scattered over the upper columns. The clock tree, hold, detailed
routing and DRC were not run. The abstract views written from this database rest
on ideal clocks and global-route parasitics, so their delays are estimates.
