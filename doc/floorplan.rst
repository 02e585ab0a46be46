Floorplan
=========

The slice is bounded by its pins more than by its cells. Its two bus edges each
carry the 1,848 ring lanes (56 buses of 33 bits), its tile edge carries 576 tile
pins below the notch, and every one of these lanes crosses the slice. The outline
is therefore derived from the pin arithmetic of each edge as much as from the cell
area, and the crossbar is laid out in bit columns that follow the pin order.

Figures on this page come from the routed slice recorded in ``runs/slice_power_grid.rst``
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
cell area of the netlist           2,627.0 um2
core at 50%, without the notch     5,254.0 um2
box                                108.05 x 54.03 um
room over need on both edges, *k*  1.005
die                                109.440 x 55.350 um
notch                              27.648 x 21.330 um, 10.0% of the core
starting utilization               49.4% of the notched core
=================================  ===================================

The notch is a placement blockage and a routing keep-out on M1 to M6, and the rows
under it are cut back to its east edge. The keep-out starts 45 nm above the notch's
lower edge, so that the supply rail of the row below it stays whole.

Pin arithmetic
--------------

Pins sit on every second track of their layer. On the bus edges an M5 strap pair,
0.432 um with a track of clearance on each side, closes 9.4% of the M5 places at
the grid's largest pitch of 4.608 um.

===========  ======  ===========  =========  ===========  ====
Edge         Layer   Track pitch  Pin pitch  Pins per um  Pins
===========  ======  ===========  =========  ===========  ====
bottom, top  M3      0.036 um     0.072 um   13.89
bottom, top  M5      0.048 um     0.096 um   9.44
bottom, top  both    23.33        1,848
west         M4      0.048 um     0.096 um   10.42
west         M6      0.064 um     0.128 um   7.81
west         both    18.23        576
east         M4, M6  193
===========  ======  ===========  =========  ===========  ====

The bus edges therefore need 1,848 / 23.33 = 79.21 um and the tile edge
576 / 18.23 = 31.60 um, each with 0.5 um of margin at both ends, 80.21 and 32.60 um.
The outline gives them 81.79 and 34.02 um, and the pins are spread evenly over that
room. The M5 pairs, more than twice as dense as in the first routed slice, take
1.8 um more of each bus edge, so the notch is 0.576 um narrower and 0.27 um taller
than there (28.224 by 21.060 um), and the die is unchanged.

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

======  ========================  ========  ========  ====================
Layer   Use                       Width     Spacing   Pitch
======  ========================  ========  ========  ====================
M1, M2  rails                     0.018 um  0.54 um
M5      VDD and VSS strap pairs   0.120 um  0.072 um  4.541 um, 24 pairs
M6      strap pairs, supply pins  0.288 um  0.096 um  5.103 um, 11 pairs
======  ========================  ========  ========  ====================

The slice is fed at its M6 supply pins, so its drop is what the current loses
between a cell and the nearest M6 strap: along the M1 and M2 rails to an M5 pair,
through the stack of vias at that crossing, and up the M5 strap. The grid is sized
from the drop maps of sign-off's ``ir`` check (``runs/slice_power_grid.rst``). The
first whole sign-off read 1.79% against the slice's share of 0.6%.

================================  ==============  ============  ============
Region                            Power density   First grid    This grid
                                  (uW/um2)        (mV)          (mV)
================================  ==============  ============  ============
``ring_in`` buffer strip          11.2            6.2 to 8.4    2.9
``ring_out`` buffer strip         7.3             10.6 to 11.8  2.6
bit columns                       4.2             3 to 6.4      3.2
tile-side area under the notch    2.3             7.2 to 9.3    3.5
================================  ==============  ============  ============

The densities are those of the first sign-off's workload. The drops of this grid are
the worse of the two rails in the second whole sign-off
(``runs/slice_signoff_second.rst``), which read 0.49% on both. The slice of commit
7b58bdd reads 0.57% on VDD and 0.46% on VSS at 23.16 mW at TT in its whole sign-off
(``runs/slice_signoff_third.rst``), fed at its M6 supply pins, and
``runs/workload_ir_slice.png`` draws that map (``make ir-maps``). Each part of the grid
answers one part of the map:

* The M5 pairs stand at most 4.608 um apart, from 3.3 um, just east of the tile
  band, to 1 um inside the east edge, over the east port buffers. At 10.368 um a cell
  lay up to 5.2 um of rail from a via stack, and each stack carried the current of
  10.4 um of rail. At 5.184 um the drop was 0.61% at the clock gates and clock
  buffers at the foot of the bit columns, which draw about eight times the current
  of a register.
* One M6 pair lies over the middle of each bus-edge strip and the others are spread
  evenly between, so no strip draws its current up the narrow M5 straps.
  ``outline.tcl`` derives both pitches from the die.
* At 2 um the first M5 pair had no M6 strap above it and was dropped by the grid
  generator, so the tile edge was fed over 12 um of rail.
* The tile-side area under the notch keeps every pair. With every second pair left
  out there, its bottom rows, which hold injection clock gates and clock buffers,
  read 4.25 mV.
* The grid generator keeps its via stacks a spacing away from a keep-out, which left
  the rail along the notch's lower edge without a stack, fed over 28 um of rail from
  east of the notch. While the grid is built the keep-out on M3 to M6 starts 90 nm
  higher, and the stacks stay below its real edge.

The M5 pairs are narrow because the ring needs the vertical tracks, and 0.12 um is
the narrowest width that the grid generator takes above the minimum. The M6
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
0.15 of M3 and 0.10 of M5 back for the detailed router, and 0.25 of M2, M4 and M6,
where the cell pins are reached. The straight lanes need little of the router's
reserve, and the M5 pairs already close 9% of the M5 tracks. Before the clock
tree, global routing leaves 13 edges over their adjusted capacity. After the tree
and hold repair it leaves 52, one track over each, all with free tracks, most of
them in the bit columns just above the rows that hold most ring registers (1,014 of
the 1,848 lie below 10 um), where all their lanes leave upwards and the hold
buffers of the ``ring_in`` paths sit. Detailed routing ends clean.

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
``xclk``   2,622   239.3 to 274.6 ps   35.3 ps    173
``pclk``   59      131.5 to 132.0 ps   0.5 ps     6
=========  ======  ==================  =========  =======

The tree skew of ``xclk`` counts the clock gates among the sinks, which the clock
reaches up to 79 ps before the last register, so it is not the skew between
registers.

Once the tree stands, the constraints are read again, so that every port budget
counts from the register nearest the mean clock arrival. Setup is repaired first,
then hold at SS and FF together with ``scan_en`` free, so that shift and functional
paths are both repaired, and then hold once more in the shift mode's own constraints,
which time the APB and scan ports against the phases. The tree starts from the
stitched database, so hold is repaired on the chains' own links. The hold
buffers take 146.4 um2, 4.2% of the cell area, against the limit of 8%.

Routing and fill
----------------

Signals route on M2 to M6 and clocks on M4 to M6, and nothing of the slice is routed
above M6. Detailed routing is followed by a repair of setup and hold on extracted
wires, whose changed nets are routed again. After that, every gap in the rows is filled with ``FILLER``
cells of the row's threshold, and the taps stay. Decap cells are not used, since
laid beside finished wires they can break spacing rules. The GDS is the final DEF
with the kit's cell layouts, written by KLayout with the platform's layer map and
with every cell kept as an instance.

Spare cells
-----------

A late fix that may change only the metal layers can use only cells that already
stand in the base layers, so both levels carry clusters of spare cells. Each cluster
holds what a typical fix needs, a register, the common gates and buffers to repair
the timing of a changed net.

==============  ========================  =====  ==============================================================================
Spare           Cell                      Count  Use
==============  ========================  =====  ==============================================================================
scan flip-flop  ``SDFHx1``                2      a missing or extra pipeline register
NAND, NOR       ``NAND2x1``, ``NOR2x1``   2, 2   gating and decode terms
inverter        ``INVx1``                 2      polarity, and the select of the multiplexer below
AOI, OAI        ``AOI21x1``, ``OAI21x1``  1, 1   complex terms
and-or          ``AO22x1``                1      a 2:1 multiplexer with a spare inverter, since the kit has no multiplexer cell
exclusive or    ``XOR2x1``                1      parity and compare terms
buffer          ``BUFx2``, ``BUFx6f``     1, 1   timing repair of a changed net, at two strengths
tie cell        ``TIEHIx1``, ``TIELOx1``  1, 1   a constant
==============  ========================  =====  ==============================================================================

A further ``TIELOx1`` (``spare_NN_hold``) ties every spare input of its cluster low,
and every spare output is left open. The 17 cells take 7.6 um of row, laid in two
rows about the cluster's anchor right after global placement, so that legalization
moves them only as far as the logic around them needs. The spares keep their cells
and places through every later stage: they are kept from repair, fixed after
legalization, and the scan stitching skips them, so no spare flip-flop is in a chain.

The spare flip-flops' clock pins are on the tree, not tied. Each shares the clock
net of the flip-flop nearest its cluster, which is a leaf net of that flip-flop's
clock gate, so the tree builder balances it with its neighbours and the level's
timing covers it. A tied clock pin would leave an unclocked register, which the
sign-off's check of the constraints refuses. A fix that needs a register can then
take one that is already clocked and timed, and a metal change, which cannot add
clock buffers, does not have to reach a clock net at all. A fix in another clock
domain moves the clock pin to a leaf net of that domain nearby. The price is one
clock pin a spare flip-flop, which the clock power of the level counts. The data,
scan and enable pins are tied low, so a spare flip-flop never toggles its output.

Grid
~~~~

In the slice the clusters stand on a grid of 6 by 4 over the core between the
port-buffer strips, 18.06 um by 11.95 um apart, so that every bit column, the injection
and receive registers on the tile side, the APB block and the clocking at the east
edge lie within half a pitch in each direction of a cluster. The grid point that falls
in the notch is left out, the two below it move down to 32.4 um so that their upper
row stays under the notch, and the one on the notch's east edge moves 3.5 um east.

In the top the logic lies in the two turn regions, where each turn bank forms a
diagonal band from the outer corner of its region to the mouth of the centre channel,
and in the controller at the top edge. Six clusters stand along each band about 22 um
apart, one by the controller and one at the same place at the bottom, point-symmetric
about the die's centre like the banks. No spare stands in a notch, a stacked channel,
the centre channel or an edge gap (``make check-floorplan``).

=========================  ================  ================  ==========================
Quantity                   Slice             Top               All levels
=========================  ================  ================  ==========================
clusters                   23                14                8 x 23 + 14
spare cells                391               238               3,366 (8 x 391 + 238)
flip-flops, gates, ties    46, 276, 69       28, 168, 42
spare cell area            47.3 um2          28.8 um2
share of placed cells      1.42% of 27,458   1.33% of 17,927   1.42% of 237,591
=========================  ================  ================  ==========================

``make check-targets`` counts the spares apart from the logic and holds each level's
share between 1% and 2%. The hold buffers, the SLVT share and the planned size of
235,000 cells are measured on the logic alone, as in release 1.0, so the spares do not
move them. The logic holds 234,225 placed cells (8 x 27,067 + 17,689).

The reach of the clusters is measured from the centre of every register of a level to
the centre of the nearest spare flip-flop and of the nearest spare gate (any spare that
is neither a flip-flop nor a tie), as a Manhattan distance.

======================================  ===============  ===============  ========
Registers                               Flip-flop,       Gate,            Reach
                                        largest / mean   largest / mean
======================================  ===============  ===============  ========
slice, 2,685 registers                  16.7 / 7.6 um    15.5 / 6.5 um    20 um
top, 3,709 registers in the turn        20.2 / 9.4 um    20.0 / 7.9 um    30 um
regions
top, 26 registers in the centre         117.2 / 78.3 um  116.0 / 77.2 um  130 um
channel
======================================  ===============  ===============  ========

On the grid alone no point of the slice's core lies more than 15 um from a cluster's
anchor. The flip-flops sit at one end of their cluster's rows, which adds up to about
2 um. In the top's turn regions the largest distance lies between two clusters of a
band, and the turn banks' control registers move with placement (20.2 and 22.9 um in
two builds), so their reach is 30 um.

Placement puts 26 of the top's control registers in the centre channel: the two reset
synchronizers, the top's exchange-phase and reset registers, the drain counter and
control registers of the top turn bank and the APB fan-out's registers, which serve
both columns from the middle. No spare may stand there, so these registers reach the
clusters at the channel's mouths, at (118.9, 61.2) and (118.9, 304.0) um. A register
in the middle of the channel lies (304.0 - 61.2) / 2 + 6.0 = 127.4 um from either,
which sets their reach of 130 um. A fix there needs up to about 120 um of new wire.
That is harmless on the ``pclk`` paths of the fan-out, whose period is 10 ns, but on an
``xclk`` path its delay must be judged by the timing run of the fix.

The figures are those of the final layouts of release 1.1 (``make check-targets``). In
shift the spare flip-flops are clocked by the phases of their neighbours. The slice's 46
fall 14, 10, 12 and 10 on phases 0 to 3, and the 27% limit of each phase is held on
the 2,685 functional flip-flops, which take 26.3%, 24.6%, 24.6% and 24.6%
(``make check-floorplan``).

Revision fields
---------------

Each level's revision field (doc/interface.rst) comes from a pair of tie cells for
every bit, ``u_revision.g_bit[b].u_high`` and ``u_low``. Synthesis keeps both cells
and does not propagate their constant, so a bit that reads 0 leaves the same gate
and net as one that reads 1 (``make revision-check``). The cell that drives the bit
and the other one are fixed side by side in one row at placement, near the bit's
reader, with a filler site to the east. While routing, an obstruction on M2 keeps
the track between the two output pins free, and keeps the via off the part of the
driving pin that the other pin does not reach. The final stage removes the
obstruction and draws the bit's M2 wire from its via across the other pin, to the
end of the M2 cover that a via there would need (``flow/common/revision.tcl``,
which writes the via and its other place to ``final.revision.txt``).

Setting a bit to its other value is then the move of one V1 via from one pin to
the other. ``make revision-change`` makes that change to bit 1 of each level in a
copy of the final DEF and compares the GDS of both. They differ in V1 alone, and
the base layers and every other metal are the same.

Size
----

=============================  =================  ==========  ============
Level                          Synthesized cells  Flip-flops  Placed cells
=============================  =================  ==========  ============
``exchange_slice``             19,232             2,681       24,957
``exchange_spine``, own cells  7,794              3,730       18,153
total, 8 slices and the top    217,809
=============================  =================  ==========  ============

Placed counts leave out taps and end caps. The slice count is from its placement
(run slice_power_grid) and includes its port buffers. The top's count is from
its placement (run spine_nested_turns) and includes 4,895 port buffers and 5,455
repair buffers, which the first estimate of about 12,700 had left out. With
``TILES_PER_SLICE`` = 8 the total lies about 13,800 cells (7%) above 204,000. At 7
the crossbar shrinks by the square and the ring linearly, which puts the total
near 170,000, so 8 is the nearest and is kept.

Clock trees, hold repair and the routing repairs have since grown both levels. The
routed slice holds 26,898 cells and the top 17,834 at global route behind its clock
tree (run spine_clock_tree), 233,018 in all and 14.2% above 204,000
(``make check-targets``). The tile count was set once at the first synthesis, and the
planned size is corrected to the routed design (spec.rst): the routed slice of commit
7b58bdd holds 27,089 cells and the top built on commit 54e1a64 18,793, 235,505 in all,
0.2% above the corrected 235,000 and 15.4% above 204,000.

Spine
-----

The spine is an outline around two columns of four slices, with a turn region
above and below them. ``flow/exchange_spine/outline.tcl`` derives every size
from the slice's abstract, the slice's placed layout (for the notch) and the
netlist, so a new slice outline moves the spine with it. Figures in this section
come from the run recorded in ``runs/spine_clock_tree.rst``. They rest on the
abstract of the rebuilt slice from ``make slice-abstract``, whose timing views carry
the slice's own clock tree, and on the global route estimate, so its timing figures
are estimates.

=============================  ================================================
Quantity                       Value
=============================  ================================================
slice outline                  109.440 x 55.350 um, notch 27.648 x 21.330 um
edge gap, die edge to a slice  3.456 um
centre channel                 11.970 um
stacked channels               2.634 um (step 57.984 um)
turn regions                   66.960 um each
die                            237.888 x 365.184 um
west column, R0                x = 3.456 um, slices 0 to 3 from y = 67.968 um
east column, R180              x = 124.866 um, slices 7 to 4 from y = 67.938 um
=============================  ================================================

Turn height
~~~~~~~~~~~

Each turn carries the 1,848 ring lanes of one slice sideways across both columns,
and every lane crosses the die's centre line, so the turn must hold 1,848
horizontal wires on M2, M4 and M6 in its height. The height counts a quarter of M4
and M6 as the router's reserve, and M2 at 40% of its six free tracks a row, since
the turn registers and the rails use the rest. Global routing itself keeps only a
fifth of M4 and 15% of M6 back, since the turns' straight lanes need little of the
reserve and M6 reaches no cell pin, so these layers keep 5% and 10% of their tracks
over the count. Where an M7 strap pair feeds the
rails, its via stacks close the M4 and M6 track beside each rail, one of each a row,
and no turn wire can avoid such a pair.

=====  ================  =====  ==============
Layer  Tracks per um     Share  Counted per um
=====  ================  =====  ==============
M2     6 per 0.27 um     40%    8.89
M4     20.83, less 3.70  75%    12.85
M6     15.63, less 3.70  75%    8.94
all    30.68
=====  ================  =====  ==============

Other nets cross the centre line as well, and a lane that changes layer there holds
a track on both layers, so the centre line of the scanned turns carried 2,051 wires
for 1,848 lanes at global routing. The height counts 11% more than the lanes,
1,848 x 1.11 / 30.68 = 66.86 um, which is 248 rows or 66.96 um.

Channels and edges
~~~~~~~~~~~~~~~~~~

The centre channel carries the APB, scan, clock, reset and ``exchange_en`` wires of
both columns, about 460 at its top, and is as wide as the limit of 12 um allows,
11.970 um.

Routing tracks
~~~~~~~~~~~~~~

Wires in the preferred direction must lie on tracks, so every signal pin of a slice
must fall on a track of the top in both orientations. The kit lays each layer's
tracks a quarter pitch from the origin. Turned by 180 degrees, a pin a quarter pitch
above a track lands a quarter pitch below one, and with different pitches on M3 and
M5 (0.036 and 0.048 um) and on M4 and M6 (0.048 and 0.064 um) no position of the east
column puts both layers of a pair back on track. The first detailed route of the top
stopped with no access point for 8,960 pins of the east column (M4 18 nm, M5 6 nm and
M6 22 nm off their tracks). Both levels therefore lay M5 at the M3 offset (0.009 um)
and M6 at the M4 offset (0.012 um), in ``flow/common/tracks.tcl``. A turned slice is
then on track when its right edge lies 0.018 um above a multiple of 0.144 um and its
top edge 0.024 um above a multiple of 0.192 um. The centre channel of 11.970 um meets
the first, and the east column stands 30 nm lower than the west one for the second.
Only the two M6 supply pins of the slice, which the top joins by its grid, lie off
track.

A stacked channel carries the ring hops, straight wires between facing pins, and
has no rows. It is also the only sideways path from M7 over a slice into the
centre channel, for the wires that the centre channel cannot hold at its top.
Some 30 of them, at 27.3 tracks per um of M4 and M6, need 2.2 um. The minimum
is set to 2.5 um, and the step from slice to slice is rounded up to a multiple of
0.192 um, the common multiple of the M4 and M6 pitches, so that every west slice's
tile pins lie on the top's tracks.

The edge gap holds the tile port buffers of each slice. Its 576 buffers of 0.27 um
share the 123 rows beside the slice's tile pins, five a row, which at half fill with
two end caps and the 0.54 um margin take 3.456 um, six steps of the 0.576 um grid.

Slices, hops and notches
~~~~~~~~~~~~~~~~~~~~~~~~

The slices are placed by name and fixed. The floorplan then checks by query that
each ``ring_out`` lane of a slice has exactly the x and layer of the ``ring_in``
lane that it drives in the next slice of its column: all 11,088 hops line up.

At R0 a slice's notch is its top-west corner and at R180 its bottom-east corner,
both on the die's outer edges. Each is a placement blockage and an obstruction on
M1 to M6. Rows stop 0.216 um beside a slice, and none remain in a stacked channel.

The taps stand in columns 24.948 um apart, alternating between rows. Counted from the
core's edge, the column nearest the centre line between the columns fell 6.4 um east
of it, among the registers of the bottom turn's innermost lanes, while the top turn's
mouth had none, and the bottom mouth overflowed where the top one did not. The taps
of the rows that cross the whole core are therefore moved so that a column stands on
that line, and they lie symmetric about it like the strap grid.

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
buffer strip. The 346 other ports take the M3 and M5 tracks over the width of the
centre channel, 0.5 um in from each of its sides (113.4 to 124.4 um), so that the
channel's wires rise straight to them, except the tracks under the M7 pair on the
centre line, whose via stacks leave few vertical tracks below it. Spread over twice that width, the west column's
chain wires fanned out at the channel's mouth across the top turn's innermost lanes.
On every second track over 14 um they still reached 1.1 um over slice 3, and those
wires jogged round its inner top corner, where the gcells that the slice's edge cuts
in half overflowed, so the ports take every track. From west to east they are: the
west column's chains (``scan_in`` and ``scan_out`` 0 to 51), the turn banks' chains
(104 to 127), the APB ports, the clocks, resets and test control, and the east
column's chain inputs (``scan_in`` 52 to 103). The east column's chains end in
slice 7, so their outputs (``scan_out`` 52 to 103) take the same tracks on the bottom
edge. At the top edge, 300 um from slice 7, they missed functional setup by 18.5 ps
after routing.

Power grid
~~~~~~~~~~

The top's grid is sized from the current that it carries. At the workload the spine
draws 210 mW at TT (whole sign-off of the first routed top), 0.30 A on each rail, of
which the eight slices take 186 mW. The bumps alternate VDD and VSS on a 50 um grid
centred on the die, five columns by seven rows, so 18 VDD bumps carry 16.7 mA each on
average and 17 VSS bumps 17.6 mA. Over the slices, where 23.2 mW falls on 6,060 um2,
a bump's share of 4,830 um2 draws about 26 mA. The specification gives the top 1.8% of
0.7 V, 12.6 mV on each rail, and the slice 0.6%.

======  =================================  ========  ========  =========
Layer   Use                                Width     Spacing   Pitch
======  =================================  ========  ========  =========
M1, M2  rails of the top's rows            0.018 um  0.54 um
M7      VDD and VSS pairs, one centred     0.544 um  0.576 um  10.368 um
M7      three more pairs over each slice   0.544 um  0.576 um  2.592 um
M8      alternating VDD and VSS            1.6 um    1.0 um    5.2 um
M9      alternating VDD and VSS            1.6 um    1.0 um    5.2 um
======  =================================  ========  ========  =========

Most of the drop lies in the spread of each bump's current through M8 and M9. For a
bump that feeds a disc of radius R from sources within r0 of its centre, the drop
across a mesh of sheet resistance Rs is about I Rs (ln(R/r0) - 1/2) / 2 pi. With
R = 39 um, r0 = 6 um and I = 26 mA, 7.5 mV needs Rs of no more than 1.3 ohm a square
for each net. At 0.401 ohm a square (M7's value, since the kit gives M8 and M9 no
resistance) each net must cover 31% of both layers. The kit limits a wire on M8 and M9
to less than 2 um and asks 1 um between wide wires, so both layers carry 1.6 um
straps, VDD and VSS in turn, 1 um apart. A crossing of two straps holds 196 V8 cuts at
the 0.114 um pitch that the kit's wire rules pass, about 0.03 ohm.

Each bump is given to sign-off as the crossings of its own net's M8 and M9 straps that
lie under its 16 um pad, five to nine points a bump, 136 for VDD and 127 for VSS. The
floorplan finds them by query and writes them to
``build/flow/exchange_spine/2_floorplan.bumps.toml`` as the ``[power]`` sources.

Sign-off's solver feeds each slice at one point of each of its M6 supply straps, so the
current runs along the 0.288 um strap, 1.32 ohm a micron, to the nearest M7 crossing.
With the core grid's pairs alone that distance reached 5 um, and the straps held 12.6 mV
of a 19.7 mV drop. The top routes almost nothing on M7 over the slices (129 um of
87,000 um of M7 wire in the first routed top), so each slice has three more pairs
between each two pairs of the core grid, one pair every 2.592 um, joined to its M6
straps with V6 cuts at a 0.078 um pitch and to M8. The turns and the centre channel
keep the core grid's pairs alone, since the turn wires need M7 there.

The top built on commit 54e1a64 reads 1.26% on VDD (8.81 mV at the pins of
``u_slice_2``) and 1.40% on VSS (9.79 mV at ``u_slice_0``) at 211.9 mW at TT in its whole
sign-off, fed at the 263 crossing points, and ``runs/workload_ir_spine.png`` draws that
map (``make ir-maps``). The slices' own drop adds at most 0.57%, so the two levels come
to about 1.83% on VDD and 1.86% on VSS at workload power, against 2.4%.

The floorplan stage estimates the drop right after the grid, with the slices drawing
the whole 210 mW in equal shares (``make spine-floorplan``,
``2_floorplan.drop.txt``). It runs OpenROAD's solver, which sign-off uses, on the
floorplan's DEF. The router's own solver reads far less on the same layouts, and so
cannot judge a grid.

===================================  ===============  ===============  ===============
Grid                                 Router's solver  Sign-off solver  Sign-off, routed
===================================  ===============  ===============  ===============
M8 and M9 pairs at 25 um, one point  5.84% / 5.10%                     20.97% / 6.78%
M8 and M9 at 5.2 um, pad crossings   1.15% / 1.11%    2.82% / 2.75%
and three more M7 pairs over slices  0.93% / 0.90%    1.41% / 1.56%
and every rail stack kept in turns                    1.41% / 1.56%    1.26% / 1.40%
===================================  ===============  ===============  ===============

Figures are VDD / VSS, worst point, from the floorplan estimate (slices only), and the
routed column is the whole sign-off of the first top (layout of 2ee70be) and of the
top built on commit 54e1a64, at 211.9 mW. The rail stacks in the turns do not change
the estimate, whose load stands on the slices alone.

The first grid's VDD figure came from the join of the bumps to the mesh, not from the
mesh. Each VDD bump's source stood on its M9 strap 3.8 um above the strap's crossing
with a VDD M8 strap, while the VSS bumps stood on their crossings. In the sign-off's
current file the solver's strap has no resistor between the top of that crossing's
via array (y = 180.14 um at the bump of x = 67.344 um) and the next node, so each VDD
bump's whole current, 21.6 mA, ran 20.8 um up the 1.6 um strap to the next crossing,
about 5 ohm and 110 mV, and every VDD node lay at least 58 mV below the bumps. Sources
on the crossings themselves avoid that join.

A rail reaches M7 through a stack of vias whose pads sit on the M3 to M6 tracks. An
earlier top joined each rail in the turns to every second M7 pair only, to keep the
gcells along the pairs open for the turn wires. With the upper grid redrawn, the turns
then held the worst drop: sign-off read 1.88% on VDD and 1.75% on VSS from the top's
own cells alone, at a data gate of the top turn bank (67.6, 342.6) and at the bottom
row of the bottom bank. Scaled down one layer at a time, the rails and their stacks
held 9 of its 13 mV, since a rail of 0.018 um on M1 and M2 was fed only every 20.7 um.
Every rail now keeps its stacks, one every 10.4 um, and the global route of the top
shows the same single gcell edge over capacity as before.

One core pair stands on the line midway between the columns (118.881 um), so both
turns' mouths see the same straps, 3.8 um from the innermost ring pins. The V6 cuts of
the rail stacks and of the slices' joins stand at a 0.078 um pitch, since the grid's
default pitch of 0.066 um broke the kit's 45 nm spacing between V6 cuts.

Drop in shift
~~~~~~~~~~~~~

While the chains shift, every slice and both turn banks switch on the four phases,
and the specification limits the static drop in this mode to 3% of the 0.7 V supply
over both levels together. ``make shift-ir`` (``scripts/shift_ir.tcl``) measures it
at TT from the spine's scan shift simulation on both final netlists, over the window
that the simulation marks in its log: 204 frames of 10 ns in which every phase pulses
once a frame. Every clock network takes its activity from the dump, since ``xclk`` and
``pclk`` stand still in shift.

Each slice instance is analyzed on the routed slice with its own part of the dump,
fed at its M6 supply pins as in sign-off. The top is analyzed on the routed spine with
the activity of its own cells, fed at the bump points of the spine's sign-off
configuration, each a pad as wide as its 1.6 um M9 strap. Each slice draws there the
power of its own analysis plus the switching of the top's wires that its outputs drive.
The figure of a slice is the top's drop at its pins plus its own worst drop, which
overstates the sum a little, since the two worst points need not coincide.

===========  ==========  ==========================  ==========================
Instance     Power (mW)  VDD, top + own (mV)         VSS, top + own (mV)
===========  ==========  ==========================  ==========================
u_slice_0    2.30        0.55 + 0.43 = 0.98 (0.14%)  0.50 + 0.38 = 0.88 (0.13%)
u_slice_1    2.30        0.58 + 0.43 = 1.01 (0.14%)  0.56 + 0.38 = 0.94 (0.13%)
u_slice_2    2.31        0.59 + 0.43 = 1.02 (0.15%)  0.56 + 0.38 = 0.94 (0.13%)
u_slice_3    2.43        0.56 + 0.43 = 0.99 (0.14%)  0.55 + 0.38 = 0.93 (0.13%)
u_slice_4    2.33        0.54 + 0.43 = 0.97 (0.14%)  0.51 + 0.38 = 0.90 (0.13%)
u_slice_5    2.31        0.57 + 0.43 = 1.00 (0.14%)  0.53 + 0.38 = 0.91 (0.13%)
u_slice_6    2.31        0.60 + 0.43 = 1.02 (0.15%)  0.53 + 0.38 = 0.91 (0.13%)
u_slice_7    2.44        0.57 + 0.43 = 1.00 (0.14%)  0.52 + 0.38 = 0.90 (0.13%)
top's cells  2.76        1.84 (0.26%)                1.87 (0.27%)
===========  ==========  ==========================  ==========================

At TT and 0.70 V the top's cells draw 2.76 mW and the slices 18.73 mW, 0.63 mW of it in
the top's wires that the slices drive. The worst drop is 1.87 mV (0.27%) on VSS at the
top's own cells, at a buffer of the ``tclk`` tree in the top turn. Run: ``make shift-ir``
on the slice of commit 7b58bdd and the top built on commit 54e1a64, with the spine's
shift simulation of those netlists (``build/ir/shift/report.txt``). ``make signoff`` of
release 1.0 rebuilt the same layouts from commit 5f31f71 and gave the same figures
(``runs/release_1.0.rst``). The maps ``runs/shift_ir_slice.png`` and
``runs/shift_ir_spine.png`` are drawn from the same analysis in that run.

The check runs in the router's solver. OpenROAD's solver, which sign-off uses, read the
top's shift drop of the first grid four times higher (14.4 mV against 3.9 mV). Its
network, exported and solved with ngspice, has no resistor for the 0.8 um of each M9
strap just above each crossing with an M8 strap of its net, though the DEF holds one
continuous strap, so a bump that stood off a crossing fed only the crossing beyond it.
With those pieces put back the same solve read 4.7 mV. The router's network, solved the
same way, gave exactly the router's figure. The check fails on a missing or unreadable
input, on a feed point that lies on no wire of its net, and on more than 5% of the top's
pins without activity from the dump. Its selftest fails on a dump whose time scale makes
each slice draw about 2 W.

Turn banks
~~~~~~~~~~

Each turn's lanes form nested loops. The lane whose pin lies nearest the centre
line between the columns turns lowest, next to the slices, and the outermost lane turns at the
far edge of the region, so no lane crosses another. Every turn register is laid
on its own lane's loop, in the row at the lane's rank across the turn's height. It
goes as near the ``ring_out`` pin of the upstream slice (slice 3 for the top turn,
slice 7 for the bottom turn) as that row allows, on the side towards the centre.
The register of a lane is found from its D input, through at most two cells, back
to that pin. Rows that the row halo cuts back over the slices take no register,
which leaves 243 rows for each bank, about eight registers a row. Each register keeps 2.268 um of row, the width of its ``SDFH`` at
60% fill.

The innermost rows hold eight registers each but only 6.5 um between the innermost
pins and the centre line. A register that finds no room there goes by the
downstream pin, between the centre line and the pin of the slice that it drives, and
only where that side is full too outward of its own pin, where its lane's wire runs
twice through the row. In the run, 143 registers lie by the downstream pin and 14
outward. No register lies more than 18.5 um along its wire from the pin beside it.
The downstream pin is the mirror of the upstream one about the columns' centre line,
which lies 63 nm west of the die's, since the east edge gap is rounded up to the grid.

A turn flop stores its lane inverted, and the inverter after QN drives the lane on.
That inverter, and the reset gate before each valid bit's D, is laid beside its
register, since the placer had put nearly all of them near the centre line, where
every lane already crosses. Each clock gate is laid at the centre of the flops that
it clocks and each group multiplexer at the centre of the gates and flops that it
drives, since the placer had put them in the centre channel, up to 200 um from their
flops. The registers are fixed before global placement, and the repeaters of the
long runs are placed after them.

Scan
~~~~

After the floorplan every flip-flop of the top takes its scan twin, with SE on the
controller's internal scan enable, except the 13 of the controller and the 4 of the
reset synchronizers. After placement each turn bank is stitched into 12 chains,
three a phase, on the free ports 104 to 115 (top) and 116 to 127 (bottom). The top's
two ``xclk`` control registers join the top bank's phase 0, and its three ``pclk``
registers end the west column's ``pclk`` chain 51 behind slice 3.

=============  ============  ==========  ======================
Bank           Phase 0       Phase 1     Phases 2 and 3
=============  ============  ==========  ======================
top            456 in 3      504 in 3    448 in 3 each
bottom         454 in 3      504 in 3    448 in 3 each
=============  ============  ==========  ======================

The turn chains are 149 to 168 flip-flops long, shorter than the slice chains of
204. A chain of the bottom bank ends at its port on the top edge, 300 um away, on
the QN that also drives its lane, so the stitched scan nets are buffered once more
before global routing.

Scan enable
~~~~~~~~~~~

The internal scan enable has a buffer tree of its own, built by
``flow/exchange_spine/scan_enable.tcl`` in the stage ``4_scan_enable`` between stitching
and repair. The stage finds the controller's gate back through buffers from
``scan_enable_net``, takes every sink behind the buffers that placement's repairs had
put on the net, removes those buffers and builds the tree from the sinks up. At each
level the loads are halved at the median of the wider side of their box until a
cluster holds at most the level's fanout within its span, one buffer is placed at the
mean of each cluster, and the level is legalized before the next. A load alone in its
cluster goes up a level unbuffered. The clusters that remain hang on a trunk in the
centre channel between the slice columns, with a station at least every 80 um from
the controller at the top edge down to the bottom bank.

==========  ============  =======  ==============  ===========
Level       Cell          Buffers  Fanout at most  Span at most
==========  ============  =======  ==============  ===========
leaf        ``BUFx4``     263      20              30 um
branch      ``BUFx6f``    48       8               60 um
group       ``BUFx8``     9        6               100 um
trunk       ``BUFx12f``   6        in series       80 um apart
==========  ============  =======  ==============  ===========

The tree reaches 3,813 pins: the SE pins of the top's scan flip-flops, 66 SE pins of
the turn banks' clock gates, the selects of the 10 group and top clock multiplexers,
the 10 inverters of their select logic, the eight slices' ``scan_en`` pins and the
controller's first capture stage (release 1.1, ``4_scan_enable.scan_enable.txt``). Every sign-off mode holds the enable constant, so no
mode's repair sees it, and the flow's own constraints leave it free, so their repairs
would buffer it again. The tree's cells and nets are therefore marked dont-touch and
reach the routed layout unchanged. The stage fails if a sink is not reached, a fanout
exceeds 20, a pin's slew exceeds 160 ps at SS on the placement's estimate, or the
constraints give the enable no arrival. ``make spine-scan-enable-tree-selftest`` runs it
on constraints that hold ``scan_mode`` low (``tests/cases/flow/scan_enable_held.sdc``)
and requires that failure.

The sinks are taken in the order of their pin names and the old buffers in the order
of their instance names. The median split keeps the incoming order of loads that share
a coordinate, and 3,695 of the 3,808 sinks of release 1.0 shared a row with another
sink of the same cell, so without a fixed order the tree followed the order in which
the database lists a net's pins. That order shows neither in the netlist nor in the
placement. On a copy of the stitched top of release 1.0 whose enable nets list their
pins in reverse, the stage gave 53 of the 318 buffers other loads, and legalization
then moved six more tree buffers and 87 other cells. In name order both databases give
the same DEF and netlist. This is the cause found for the tree that release 1.0 saw
legalized differently in two runs. The runs themselves could not be repeated: 42 runs
of the stage on one copy of its input, at 1 to 15 threads and under other allocator
and address settings, all wrote the same DEF. All old buffers are now removed before
their nets, because a net that still fed a later buffer was left behind without pins,
as 94 nets were in release 1.0.

The flow's electrical report lifts every case analysis for the slew, capacitance and
fanout checks alone and sets it again after them, since the timer leaves constant nets
out of those checks and sign-off does not. On the top of the first whole sign-off it
lists the same 51 SE pins of the bottom turn bank as sign-off, at 441 ps against
sign-off's 433 ps, in all three modes.

Repeatability
~~~~~~~~~~~~~

Each stage of both levels writes the same database, DEF and netlist when it runs again
on the same input at the same thread count (``THREADS``, 8 by default). The DEF and
GDS writers put no date into their files, so the final layouts of two builds can be
compared byte for byte. ``make repeat-check`` builds both levels twice from the same
checkout, side by side in ``build/repeat/a`` and ``build/repeat/b``, and compares the
final DEF and the final netlist of each level. It prints one PASS or FAIL line per
level and fails on a failed build, a missing file or a byte that differs. On a
difference it also names the first stage whose DEF differs. It is a step of
``make signoff``.

``make repeat-check-selftest`` builds the slice twice, the second time with flow hooks
(``tests/cases/repeat/mirrored_filler.tcl``) that mirror one filler cell after the fill.
The check must then report the slice's final DEF as different and its netlists as
equal, and it must fail again once the second build's netlist is removed.

Detailed routing has a time limit of 5,400 s, which no build has come near. A run that
reached it would stop on the clock rather than on a repeatable state.

Clock tree
~~~~~~~~~~

The scan clock controller is laid by the ``xclk`` and ``tclk`` ports at the middle of
the top edge before placement, so that its capture gate and the ``xclk`` multiplexer
``u_scan_clock_controller.u_xclk_mux`` stand at the root of the tree. Everything
below the multiplexer, the slices' ``xclk`` pins, the turn banks' group multiplexers,
gates and flops and the top's control flops, is one tree, built with ``BUFx12`` cells
and estimated on M5 as in the slice, and balanced against the slices' pins with the
insertion delay that their timing views give.

The builder also balances the controller's six falling-edge capture flops against
that tree, which clocked them some 475 ps after the capture gate whose enable they
drive, half a period later. They are therefore hung on the capture gate's own clock
net once the tree stands, and the buffers that served them alone are removed.
Nothing else of the controller's ``xclk`` side meets another path. Only the upper half
of the tree takes the double width and spacing that the builder gives clock nets
where hardened blocks cover much of the core, since with every level so ruled the
bottom bank's leaf nets overflowed M7 along slice 7's edge.

======================  =====  =========================
``xclk`` at             Pins   Latency at SS, mean (ps)
======================  =====  =========================
slices, ``xclk`` pins   8      401.5 (398.3 to 403.9)
turn flops              3,696  710.7 (688.2 to 726.6)
top control flops       2      680.4
capture gate            1      75.0
capture flops           6      87.0, on the falling edge
======================  =====  =========================

The slice's views give its own tree as 227 to 334 ps at SS, so the slices' pins stand
that much ahead of the turn flops. Behind the global route, with that tree counted
in, the timer's skew between registers joined by a path is 141.2 ps for setup and
119.2 ps for hold at SS, derates, uncertainty and common path included, and 99.0 and
77.0 ps at FF.

Hold
~~~~

Hold is repaired at SS and FF together in the functional and the shift constraints,
not in the flow's own. These leave ``scan_en`` free and so time the port through the
controller's gates into every SE pin against the phases, which no mode does, and
after the tree 1,960 of those ends missed hold. Each mode is repaired in turn, shift
first, then functional, then hold once more in shift, since one mode's repair takes
away buffers that only the other needs. Behind the global route both modes are
repaired in one session. The flow's constraints also drop the clock-gating checks
that the timer infers at the selects of the top's clock multiplexers, for the reason
written beside them. On these the trial tree's repair had put 2,638 buffers on the
scan enable.

Repair may take the kit's delay cells, and once the wires are routed its margin is
just under zero, which leaves out the padding that it otherwise gives every end that
meets hold within its allowance for coupling. On the 2,500 tile inputs that padding
took some 1,800 cells in each mode. Behind the global route the hold cells number 167
and take 0.47% of the top's cell area, against the limit of 8%. Views without the
slice's own tree had balanced the slices' pins to the turn flops at about 600 ps, and
the tile inputs then took 1,500 hold cells, since the 5% derates open some 60 ps
between the reference register and a slice's pin on a tree that deep.

Timing and congestion
~~~~~~~~~~~~~~~~~~~~~

Worst slack behind the tree, on the global route estimate:

=============  ==========  ==========  ==========  ==========
Mode           Setup, SS   Setup, FF   Hold, SS    Hold, FF
=============  ==========  ==========  ==========  ==========
``func``       +15.4 ps    +184.5 ps   +31.6 ps    +7.9 ps
``capture``    +14.5 ps    +183.8 ps   +26.3 ps    +7.9 ps
``shift``      +245.0 ps   +348.8 ps   +29.4 ps    +7.1 ps
=============  ==========  ==========  ==========  ==========

The tightest functional paths are the ``scan_out`` ports, which that mode times as
``xclk`` outputs at 50% of the period. The chains of the east column end at slice 7,
and those of the bottom bank in the bottom turn, some 300 um from their ports at the
top edge in that run. The east column's outputs have since moved to the bottom edge.
The path groups of the top in the functional mode, at SS:

============================  ==========  =====  =======
Path group                    Worst (ps)  Paths  Failing
============================  ==========  =====  =======
slice 3 to the top turn       +456.9      1,848  0
top turn to slice 4           +189.8      1,848  0
slice 7 to the bottom turn    +454.4      1,848  0
bottom turn to slice 0        +178.2      1,848  0
tile inputs to the slices     +93.4       2,496  0
slices to the tile outputs    +149.0      2,112  0
``exchange_en`` port          +102.7      1      0
``exchange_en`` distribution  +327.3      8      0
``xrst_n`` distribution       +328.1      8      0
``presetn`` distribution      +9,496.7    8      0
============================  ==========  =====  =======

Global routing leaves one gcell edge one track over the router's adjusted capacity,
within the full capacity, both before the tree and behind it. Behind the tree it lies
under the VDD strap of an M7 pair in the bottom turn, whose via stacks close part of
the gcell's horizontal tracks. Over the last five runs one such edge has stayed, at a
different place each time: at a slice's inner corner, beside the centre pair or beside
another pair's stacks. Detailed routing has not been started.

Size
~~~~

The spine's synthesis gives 7,779 cells of its own (3,730 flip-flops, 1,292.9 um2)
beside the eight slices. Behind the tree the top holds 17,834 cells without taps and
end caps, in 2,754.0 um2 with them: 4,769 port buffers, 4,613 buffers of repair,
most of them repeaters on the turns' long runs and the scan enable's tree, 481 clock
buffers, 167 hold cells and the synthesized logic with its scan flip-flops. This is
close to the 19,000 planned for the top.
