Floorplan
=========

The slice is bounded by its pins more than by its cells. Its two bus edges each
carry the 1,848 ring lanes (56 buses of 33 bits), its tile edge carries 576 tile
pins below the notch, and every one of these lanes crosses the slice. The outline
is therefore derived from the pin arithmetic of each edge as much as from the cell
area, and the crossbar is laid out in bit columns that follow the pin order.

Figures on this page come from the routed slice recorded in ``runs/slice_cts_route.rst``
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

=================================  ===================================
Quantity                           Value
=================================  ===================================
cell area of the netlist           2,632.9 um2
core at 50%, without the notch     5,265.8 um2
box                                108.17 x 54.09 um
room over need on both edges, *k*  1.021
die                                109.440 x 55.350 um
notch                              28.224 x 21.060 um, 10.1% of the core
starting utilization               50.0% of the notched core
=================================  ===================================

The notch is a placement blockage and a routing keep-out on M1 to M6, and the rows
under it are cut back to its east edge. The keep-out starts 45 nm above the notch's
lower edge, so that the supply rail of the row below it stays whole.

Pin arithmetic
--------------

Pins sit on every second track of their layer. On the bus edges an M5 strap pair,
0.432 um with a track of clearance on each side, closes 4.2% of the M5 places at
its pitch of 10.368 um.

===========  ======  ===========  =========  ===========  ====
Edge         Layer   Track pitch  Pin pitch  Pins per um  Pins
===========  ======  ===========  =========  ===========  ====
bottom, top  M3      0.036 um     0.072 um   13.89
bottom, top  M5      0.048 um     0.096 um   9.98
bottom, top  both    23.87        1,848
west         M4      0.048 um     0.096 um   10.42
west         M6      0.064 um     0.128 um   7.81
west         both    18.23        576
east         M4, M6  189
===========  ======  ===========  =========  ===========  ====

The bus edges therefore need 1,848 / 23.87 = 77.41 um and the tile edge
576 / 18.23 = 31.60 um, each with 0.5 um of margin at both ends, 78.41 and 32.60 um.
The outline of the routed slice (``runs/slice_cts_route.rst``) gives them 81.22 and
34.29 um, and the pins are spread evenly over that room.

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

======  ========================  ========  ========  =========
Layer   Use                       Width     Spacing   Pitch
======  ========================  ========  ========  =========
M1, M2  rails                     0.018 um  0.54 um
M5      VDD and VSS strap pairs   0.120 um  0.072 um  10.368 um
M6      strap pairs, supply pins  0.288 um  0.096 um  5.4 um
======  ========================  ========  ========  =========

The M5 pairs are few and narrow because the ring needs the vertical tracks. The M6
straps stop 3.24 um from the west edge, so the tile-edge band and its buffers keep
every M6 track, and the supply pins of M6 are the straps themselves, which the top
joins from M7. The grid does not enter the notch.

The rails reach the M5 straps through a stack of vias at every rail, 0.27 um apart
along each strap. The stacks are built on the M3 and M4 track grid. Off the grid, the
pad of each stack closed about two M4 tracks, and the horizontal wiring overflowed
along every strap (``runs/slice_groute_vias.rst``).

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

A ring register is best at the bottom of its column, next to its ``ring_in``
buffer. Anywhere higher, the wire from the buffer and the wire back down to the
multiplexers each take a vertical track, and the columns have few to spare. Placement
keeps about half of them within 10 um of the bottom edge. The multiplexers of bits 0
and 1, and about a hundred of their ring registers, lie partly in the tile-side area,
and their ``ring_out`` wires climb along the notch's east edge.

Global routing
--------------

Each bit column holds 64 vertical lanes up to its highest multiplexer and 56 up to
the top edge, which fill about 64% of its M3 and M5 tracks before any local wire,
while the horizontal layers stay below 60% of theirs. Global routing therefore keeps
0.20 of M3 and 0.15 of M5 back for the detailed router, and 0.25 of M2, M4 and M6,
where the cell pins are reached. The straight lanes need little of the router's
reserve. Global routing then leaves three edges over their adjusted capacity, all in
the gcells that the notch's east edge cuts, and detailed routing ends clean.

Clock tree
----------

``xclk`` enters on the east edge and drives the four group clock muxes
(``u_clocking.u_group_mux_0`` to ``3``) through one buffer. Each mux output feeds the
clock gates of its shift group and the control registers of group 0, and the tree is
built below the muxes and the 103 gates. The shift phases reach the same muxes, and
``pclk`` and ``shift_clk0`` the mux ``u_pclk_mux`` of the 59 APB registers. The tree
uses ``BUFx12`` cells, is estimated on M5 and routed on M4 to M6, and is balanced to
a skew of 20 ps with a slew of 60 ps at the registers at SS.

=========  ======  ==================  =========  =======
Clock      Sinks   Latency at SS       Tree skew  Buffers
=========  ======  ==================  =========  =======
``xclk``   2,622   248.1 to 268.6 ps   20.5 ps    248
``pclk``   59      147.0 to 147.7 ps   0.7 ps     9
=========  ======  ==================  =========  =======

Once the tree stands, the constraints are read again, so that every port budget
counts from the register nearest the mean clock arrival. Setup is repaired first,
then hold at SS and FF together with ``scan_en`` free, so that shift and functional
paths are both repaired, and then hold once more in the shift mode's own constraints,
which time the APB and scan ports against the phases. The hold buffers take 3.7% of
the cell area, against the limit of 8%.

Routing and fill
----------------

Signals route on M2 to M6 and clocks on M4 to M6, and nothing of the slice is routed
above M6. Detailed routing is followed by a repair of setup and hold on extracted
wires, whose changed nets are routed again. After that, every gap in the rows is filled with ``FILLER``
cells of the row's threshold, and the taps stay. Decap cells are not used, since
laid beside finished wires they can break spacing rules. The GDS is the final DEF
with the kit's cell layouts, written by KLayout with the platform's layer map and
with every cell kept as an instance.

Size
----

=============================  =================  ==========  ============
Level                          Synthesized cells  Flip-flops  Placed cells
=============================  =================  ==========  ============
``exchange_slice``             18,611             2,681       25,059
``exchange_spine``, own cells  7,794              3,730       18,153
total, 8 slices and the top    218,625
=============================  =================  ==========  ============

Placed counts leave out taps and end caps. The slice count is from its global route
(run slice_groute_density) and includes its port buffers. The top's count is from
its placement (run spine_nested_turns) and includes 4,895 port buffers and 5,455
repair buffers, which the first estimate of about 12,700 had left out. With
``TILES_PER_SLICE`` = 8 the total lies about 14,600 cells (7%) above 204,000. At 7
the crossbar shrinks by the square and the ring linearly, which puts the total
near 170,000, so 8 is the nearest and is kept.

Spine
-----

The spine is an outline around two columns of four slices, with a turn region
above and below them. ``flow/exchange_spine/outline.tcl`` derives every size
from the slice's abstract, the slice's placed layout (for the notch) and the
netlist, so a new slice outline moves the spine with it. Figures in this section
come from the run recorded in ``runs/spine_nested_turns.rst`` and rest on a
provisional abstract of the placed slice, so its timing figures are estimates.

=============================  ================================================
Quantity                       Value
=============================  ================================================
slice outline                  109.440 x 55.350 um, notch 28.224 x 21.060 um
edge gap, die edge to a slice  3.456 um
centre channel                 11.970 um
stacked channels               2.634 um (step 57.984 um)
turn regions                   60.480 um each
die                            237.888 x 351.936 um
west column, R0                x = 3.456 um, slices 0 to 3 from y = 61.056 um
east column, R180              x = 124.866 um, slices 7 to 4 from y = 61.056 um
=============================  ================================================

Turn height
~~~~~~~~~~~

Each turn carries the 1,848 ring lanes of one slice sideways across both columns,
and every lane crosses the die's centre line, so the turn must hold 1,848
horizontal wires on M2, M4 and M6 in its height. The router keeps a quarter of M4
and M6 in reserve, and M2 is counted at 40% of its six free tracks a row, since
the turn registers, the controller and the rails use the rest. Where an M7 strap
pair feeds the rails, its via stacks close the M4 and M6 track beside each rail,
one of each a row, and no turn wire can avoid such a pair.

=====  ================  =====  ==============
Layer  Tracks per um     Share  Counted per um
=====  ================  =====  ==============
M2     6 per 0.27 um     40%    8.89
M4     20.83, less 3.70  75%    12.85
M6     15.63, less 3.70  75%    8.94
all    30.68
=====  ================  =====  ==============

The turn therefore needs 1,848 / 30.68 = 60.2 um, 224 rows or 60.48 um. The first
outline counted no via stacks and gave 51.03 um, and its global route overflowed
exactly at the strap columns (``runs/spine_first_place.rst``).

Channels and edges
~~~~~~~~~~~~~~~~~~

The centre channel carries the APB, scan, clock, reset and ``exchange_en`` wires of
both columns, about 460 at its top, and is as wide as the limit of 12 um allows.
Its width is an odd multiple of half the M3 pitch, 11.970 um, so that the east
column's M3 ring pins fall on the top's M3 tracks.

A stacked channel carries the ring hops, straight wires between facing pins, and
has no rows. It is also the only sideways path from M7 over a slice into the
centre channel, for the wires that the centre channel cannot hold at its top.
Some 30 of them, at 27.3 tracks per um of M4 and M6, need 2.2 um. The minimum
is set to 2.5 um, and the step from slice to slice is rounded up to a multiple of
0.192 um, the common multiple of the M4 and M6 pitches, so that every west slice's
tile pins lie on the top's tracks.

The edge gap holds the tile port buffers of each slice. Its 576 buffers of 0.27 um
share the 122 rows beside the slice's tile pins, five a row, which at half fill with
two end caps and the 0.54 um margin take 3.456 um, six steps of the 0.576 um grid.

Slices, hops and notches
~~~~~~~~~~~~~~~~~~~~~~~~

The slices are placed by name and fixed. The floorplan then checks by query that
each ``ring_out`` lane of a slice has exactly the x and layer of the ``ring_in``
lane that it drives in the next slice of its column: all 11,088 hops line up.

At R0 a slice's notch is its top-west corner and at R180 its bottom-east corner,
both on the die's outer edges. Each is a placement blockage and an obstruction on
M1 to M6. Rows stop 0.216 um beside a slice, and none remain in a stacked channel.

The slice's pins follow the kit's track offsets, which are a quarter of the pitch,
so a rotated copy cannot have both layers of an edge on the top's tracks. With the
east column placed as above its pins lie as follows.

====  ======  ===========  ===========
Pins  Layers  West column  East column
====  ======  ===========  ===========
ring  M3      on track     on track
ring  M5      on track     6 nm off
tile  M4      on track     18 nm off
tile  M6      on track     22 nm off
====  ======  ===========  ===========

A slice whose tracks are offset by half a pitch, with the east column raised by
the remainder of the slice height on the 0.192 um grid, would put every pin of
both columns on track.

Ports
~~~~~

Each tile port sits on the die edge beside its slice, at the height and on the
layer of the slice pin that it feeds or reads, so its wire runs straight across the
buffer strip. The 330 other ports take every second M3 and M5 track over 27 um at
the middle of the top edge (105.4 to 132.5 um). From west to east they are: the
west column's chains (``scan_in`` and ``scan_out`` 0 to 49), the turn banks' chains
(100 to 119), the APB ports, the clocks, resets and test control, and the east
column's chains (50 to 99).

Power grid
~~~~~~~~~~

======  =================================  ========  ========  =========
Layer   Use                                Width     Spacing   Pitch
======  =================================  ========  ========  =========
M1, M2  rails of the top's rows            0.018 um  0.54 um
M7      VDD and VSS pairs over everything  0.544 um  0.576 um  10.368 um
M8      pairs, power only                  1.6 um    1.6 um    25 um
M9      pairs under the bump columns       1.6 um    1.6 um    25 um
======  =================================  ========  ========  =========

The M7 pairs join the rails of the top's rows and, over each slice, its M6 straps,
with a cut pitch of 0.078 um on V6. M8 joins M9 with a cut pitch of 0.114 um. The
bumps alternate VDD and VSS on a 50 um grid centred on the die, five columns by
seven rows, 18 VDD and 17 VSS. Each bump column sits on an M9 pair, VDD 1.6 um west
and VSS 1.6 um east of the bump's centre, so every bump lands on a strap of its
own net. The floorplan finds, by query, the strap of its own net under each bump and
writes these points to ``build/flow/exchange_spine/2_floorplan.bumps.toml`` as the
``[power]`` sources of sign-off.

Turn banks
~~~~~~~~~~

Each turn's lanes form nested loops. The lane whose pin lies nearest the die's
centre line turns lowest, next to the slices, and the outermost lane turns at the
far edge of the region, so no lane crosses another. Every turn register is laid
on its own lane's loop: in the row at the lane's rank across the turn's height,
and as near the ``ring_out`` pin of the upstream slice (slice 3 for the top turn,
slice 7 for the bottom turn) as that row allows, on the side towards the centre.
The register of a lane is found from its D input, through at most two cells, back
to that pin. Rows that the row halo cuts back over the slices take no register,
which leaves 219 rows for the top bank and 218 for the bottom bank, eight or nine
registers a row. Each register keeps 2.268 um of row, the width of its SDFH scan
twin at 60% fill, so that the scan swap and the flop's inverter fit beside it. No
register lies more than 20.8 um along its wire from its pin. The banks are fixed
before global placement, and the repeaters of the long runs are placed after
them.

Timing and congestion
~~~~~~~~~~~~~~~~~~~~~

Setup at SS in the functional mode, on the global route estimate with ideal
clocks, from ``constraints/exchange_spine_func.sdc``:

============================  ==========  =====  =======
Path group                    Worst (ps)  Paths  Failing
============================  ==========  =====  =======
slice 3 to the top turn       +531.0      1,848  0
top turn to slice 4           +277.8      1,848  0
slice 7 to the bottom turn    +531.4      1,848  0
bottom turn to slice 0        +297.5      1,848  0
tile inputs to the slices     +202.4      2,496  0
slices to the tile outputs    +208.4      2,112  0
``exchange_en`` port          +337.1      1      0
``exchange_en`` distribution  +471.0      8      0
``xrst_n`` distribution       +499.6      8      0
``presetn`` distribution      +9,495.0    8      0
============================  ==========  =====  =======

Global routing leaves 138 gcell edges over the router's adjusted capacity by 139
tracks, all within the full capacity: 61 gcells (63 tracks) in the top turn and 64
(66) in the bottom turn, within 20 um of the centre line, where every lane crosses
and the controller, the APB fan-out and the top-edge port buffers sit. Nothing
overflows in the centre channel, over the slices, in the stacked channels or in
the tile strips. Part of the wiring at the top of the centre channel comes down on
M7 over slices 3 and 4 and enters the channel through the stacked channels below
them.

Size
~~~~

The spine's synthesis gives 7,794 cells of its own (3,730 flip-flops, 1,296.1 um2)
beside the eight slices. After placement the top holds 18,153 cells without taps
and end caps, in 2,127.4 um2: 4,895 port buffers, 5,455 buffers of repair, most of
them repeaters on the turns' long runs, and the synthesized logic. This is close
to the 19,000 planned for the top.
