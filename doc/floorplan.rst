Floorplan
=========

The slice is bounded by its pins more than by its cells. Its two bus edges each
carry the 1,848 ring lanes (56 buses of 33 bits), its tile edge carries 576 tile
pins below the notch, and every one of these lanes crosses the slice. The outline
is therefore derived from the pin arithmetic of each edge as much as from the cell
area, and the crossbar is laid out in bit columns that follow the pin order.

Figures on this page come from the run recorded in ``runs/flow_slice_first_place.rst``
unless another run is named.

Slice outline
-------------

The outline is computed by ``flow/exchange_slice/outline.tcl`` from the area of the
synthesized netlist and the pin counts of the design, so a change of the RTL moves
it. The box has an aspect of 2:1 with the bus edges long, and the notch in the
top-west corner takes a tenth of it.

With a cell area *A*, the box area is *A* / (0.5 x 0.9), which gives a core of
*W* by *H* = *W* / 2. If *R* and *T* are the lengths that the bus and tile edges
need for their pins, the notch of *W* - *kR* by *H* - *kT* takes the same share of
slack *k* from both edges, and *k* follows from its area being a tenth of the box.
Where *k* would fall below 1 at 50%, the box grows at the same aspect until both
edges fit, since the ring's vertical wires need the whole bus edge to cross the
slice. The die adds a margin of 0.54 um (two rows) round the core and is snapped
to whole rows and to a 0.576 um grid, the common multiple of the M3 to M7 pitches.

=================================  =====================
Quantity                           Value
=================================  =====================
cell area of the netlist           2,557.3 um2
core at 50%, without the notch     5,114.6 um2
box                                106.61 x 53.31 um
room over need on both edges, *k*  1.006
die                                107.712 x 54.540 um
notch                              28.224 x 20.520 um, 9.9% of the box
starting utilization               49.7% of the notched core
=================================  =====================

The notch is a placement blockage and a routing keep-out on M1 to M6, and the rows
under it are cut back to its east edge. The keep-out starts 45 nm above the notch's
lower edge, so that the supply rail of the row below it stays whole.

Pin arithmetic
--------------

Pins sit on every second track of their layer. On the bus edges an M5 strap pair,
0.432 um with a track of clearance on each side, closes 4.2% of the M5 places at
its pitch of 10.368 um.

=============  =====  ============  ==========  ===========  ===========
Edge           Layer  Track pitch   Pin pitch   Pins per um  Pins
=============  =====  ============  ==========  ===========  ===========
bottom, top    M3     0.036 um      0.072 um    13.89
bottom, top    M5     0.048 um      0.096 um    9.98
bottom, top    both                             23.87        1,848
west           M4     0.048 um      0.096 um    10.42
west           M6     0.064 um      0.128 um    7.81
west           both                             18.23        576
east           M4, M6                                        189
=============  =====  ============  ==========  ===========  ===========

The bus edges therefore need 1,848 / 23.87 = 77.41 um and the tile edge
576 / 18.23 = 31.60 um, each with 0.5 um of margin at both ends, 78.41 and 32.60 um.
The outline gives them 79.49 and 34.02 um. The pins are spread evenly over that
room.

Both bus edges are bit-major: for each bit, with the valid bit as bit 32, the 56
lanes lie side by side in lane order, each lane on the next free place of M3 or M5.
A ``ring_out`` lane has exactly the x and the layer of the ``ring_in`` lane with the
same index, which is the lane it meets in the next slice, so stacked slices line up
without jogs. Each bit column of about 2.4 um holds that bit of every ring and
injection register and of all eight receive multiplexers.

The tile edge holds the tiles one after another from the bottom. Each tile's 72
pins run ``tile_tx_valid``, ``tile_tx_data``, ``tile_rx_sel``, ``tile_rx_valid`` and
``tile_rx_data``. The east edge holds, from the bottom, the scan ports, the scan
enable and shift clocks, ``xclk``, ``xrst_n``, ``exchange_en``, ``slice_id``,
``pclk``, ``presetn`` and the APB ports.

Port buffers
------------

Every switching port has a buffer (``BUFx2``), laid before placement in a strip
along its pin edge at the place nearest its pin, and fixed there. The strips are
12 rows (3.24 um) deep on the bus edges, where 1,848 buffers of 0.27 um share 79 um
of edge, and about 2 um wide on the tile and east edges. The ring and tile wiring
therefore leaves every edge in pin order.

Power grid
----------

======  ============================  ==========  ==========  ==================
Layer   Use                           Width       Spacing     Pitch
======  ============================  ==========  ==========  ==================
M1, M2  rails                         0.018 um                0.54 um
M5      VDD and VSS strap pairs       0.120 um    0.072 um    10.368 um
M6      strap pairs, supply pins      0.288 um    0.096 um    5.4 um
======  ============================  ==========  ==========  ==================

The M5 pairs are few and narrow because the ring needs the vertical tracks. The M6
straps stop 3.24 um from the west edge, so the tile-edge band and its buffers keep
every M6 track, and the supply pins of M6 are the straps themselves, which the top
joins from M7. The grid does not enter the notch.

Placement
---------

After the floorplan every ``DFFHQN`` flip-flop is replaced by the ``SDFH`` scan
flip-flop of the same drive and threshold, under its own name. Both store the
inverse of D on QN, so the logic around them does not change. SE is the slice's
``scan_en``. SI takes the flop's own QN until the chains are stitched, so that each
QN already carries the load of its chain. The 64 synchronizer stages stay plain
flip-flops. Clock gates and the group clock muxes stay where the RTL put them.

Placement is timing- and routing-driven at a target density of 0.62, followed by
electrical repair, legalization and setup repair. At global routing the setup
paths are repaired again on the routed estimate.

The tile-side area under the notch holds no bit column, and every net between it
and the columns above the notch must turn up round the notch's inner corner. While
the cells are spread, that area is therefore held to 30% density and a band 12 um
wide east of the notch, over the whole height of the core, to 20%. The crossbar
stays in its columns, the injection and receive registers follow their
multiplexers, and the band keeps routing room where the tile traffic enters the
columns. Both limits are removed before legalization. In the run recorded in
``runs/slice_place_density.rst`` they took the worst setup slack at global routing
from -50.4 to +63.6 ps and the overflowed gcell edges from 112 to 61.

The ring registers stay at the bottom of their columns, next to their ``ring_in``
buffers. Anywhere higher, the wire from the buffer and the wire back down to the
multiplexers each take a vertical track, and the columns have none to spare.

Size
----

=============================  ==================  ============  ===============
Level                          Synthesized cells   Flip-flops    Placed cells
=============================  ==================  ============  ===============
``exchange_slice``             18,611              2,681         25,071
``exchange_spine``, own cells  7,791               3,730         about 12,700
total, 8 slices and the top                                      about 213,300
=============================  ==================  ============  ===============

Placed counts leave out taps and end caps. The slice count is from global routing
and includes its 4,305 port buffers. The top has not been placed: its figure is the
synthesized count with one buffer on each of its 4,935 switching ports, and leaves
out the turn repeaters. With ``TILES_PER_SLICE`` = 8 the total lies about 9,000
cells above 204,000. At 7 the crossbar shrinks by the square and the ring linearly,
which puts the total near 170,000, so 8 is the nearest.

Top
---

The top region above the columns and the one below each carry one turn of 1,848
horizontal wires on M2, M4 and M6. With M4 and M6 at 80% of their tracks and M2 at
40% of its six free tracks a row, a turn needs about 48.6 um of height.

==========  ============  ============
Layer       Track pitch   Tracks per um
==========  ============  ============
M2          7 per 0.27 um 22.2 free
M4          0.048 um      20.83
M6          0.064 um      15.63
==========  ============  ============

The top has not been laid out yet.
