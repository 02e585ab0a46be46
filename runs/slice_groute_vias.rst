Slice global route: strap vias on the track grid
================================================

After the density limits beside the notch (``slice_place_density.rst``) the placed
slice met ``xclk`` at global route with +63.6 ps, but 61 gcell edges still
overflowed their adjusted capacity by one track each. This run found three causes
and removed all but the edges at the notch's inner corner.

Diagnosis
---------

The congestion report sorts the edges into three groups:

==============================================  =====  ==========================
Place                                           Edges  Direction
==============================================  =====  ==========================
along the M5 straps at x = 22.7, 43.5, 64.2 um  17     horizontal
notch's inner corner, x 26.8 to 28.5 um         12     both
upper bit columns, y 34 to 46 um                29     vertical
==============================================  =====  ==========================

Along the straps the horizontal capacity of a gcell fell to 15 to 22 tracks, against
24 to 26 beside them. The rails reach the M5 straps through a stack of vias every
0.27 um, and the stack's pads sat off the M3 and M4 tracks. The M4 pad of the
2-cut V3 via is 92 nm long and lies between two M4 tracks at most rails, so each
stack closed about two M4 tracks, and the tile traffic that crosses the straps
towards the columns had too few.

In the columns the vertical layers carried the load::

  Layer   Resource   Demand   Usage
  M2      130290      62323   47.83%
  M3      193495     142632   73.71%
  M4      146587      87083   59.41%
  M5      140011     103396   73.85%
  M6       85134      48432   56.89%

Every ring register drives its ``ring_out`` buffer and the eight multiplexers of its
bit column, so each column holds 64 vertical lanes up to its highest multiplexer and
56 to the top edge, about 64% of its M3 and M5 tracks before any local wire. The
adjusted capacity kept a quarter of every layer back for the detailed router, which
the straight lanes on M3 and M5 need far less than the horizontal layers, where the
cell pins are reached.

At the corner, the ring registers and multiplexers of bits 0 and 1 are placed partly
in the tile-side area (107 ring registers west of the notch's edge), and their
``ring_out`` wires climb along the notch's east edge. The gcells that the notch's
edge cuts keep 3 horizontal and 9 vertical tracks.

Fix
---

``flow/exchange_slice/pdn.tcl`` builds the rail-to-M5 stacks with ``-ongrid
{M3 M4}``, so their M3 and M4 pads sit on the tracks. ``flow/common/groute.tcl``
takes the layer adjustments of the block's setup: 0.20 on M3 and 0.15 on M5, with
0.25 kept on M2, M4 and M6. The spine keeps 0.25 on every layer.

Tried on the same netlist, each judged at global route:

=========================================  ===============  ==================
Change                                     Overflow edges   Worst setup slack
=========================================  ===============  ==================
none                                       61               +63.6 ps
vias on the M4 tracks only                 69               +53.1 ps
vias on the M3 and M4 tracks               40               +73.7 ps
adjustments alone (M3 0.20, M5 0.15)       10               +63.7 ps
vias on grid, M5 and M6 at 0.15            8                +73.8 ps
vias on grid, M3 0.20, M5 0.15             3                +56.4 ps
=========================================  ===============  ==================

Holding the ring registers in the column area by a region was also tried. The
layout tool treats a region as a fence for every other cell too and refused the
placement at 815% density in the rest of the core.

Results
-------

================================  ============  ============
Figure                            Before        After
================================  ============  ============
overflowed gcell edges            61            3
overflowed tracks                 61            3
edges along the M5 straps         17            0
edges in the upper columns        29            0
edges at the notch's corner       12            3
worst setup slack, global route   +63.6 ps      +56.4 ps
total negative slack              0             0
================================  ============  ============

The three edges left are the two gcells that the notch's east edge cuts at
(27.93, 33.63) and (27.93, 34.20) um, one track over their adjusted capacity, with
free tracks. Detailed routing of this floorplan, after the clock tree, ended with no
violation (``slice_cts_route.rst``).

Open
----

On the netlist of the scan plan, synthesized after this run, the same floorplan
leaves 10 edges (12 tracks) before the tree and 18 after it, most of them along the
M5 strap pair under the notch at x = 22.7 um and at the notch's corner. That strap
pair feeds the tile-side area, which is held to 30% density, so it is the first
candidate to thin or move.


The single-cut V3 via in each stack raises the resistance of the grid. The layout
tool's static analysis at SS, with every input toggling at half the clock rate,
read an average drop of 3.67 mV against 3.41 mV before, and a worst drop of 32.7 mV
against 35.2 mV, both on VDD. The worst lies in the top row of the tile-side area
next to the tile edge, 12 um from the nearest M5 strap, because the first strap pair
at x = 2 um has no M6 strap above it and is dropped by the grid generator. Either
figure is far above the slice's share of 0.6%, so the grid needs its own work, and
sign-off's ``ir`` check, at the typical corner with the workload's activity, decides.
