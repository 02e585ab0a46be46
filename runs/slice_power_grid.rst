Slice power grid from the drop map, with the chains stitched
============================================================

The first whole sign-off (``slice_signoff_first.rst``) read a static drop of 1.69% on
VDD and 1.79% on VSS against the slice's share of 0.6%, about 4.2 mV at 0.7 V. This
run rebuilt the slice from the current RTL (52 chains, the select phase map) with
the scan chains stitched in the flow, and redrew the power grid from the drop maps
of sign-off's ``ir`` check, run alone on each candidate layout.

Stitching in the flow
---------------------

The stitching stage (``mk/scan.mk``) now lies between placement and the clock tree,
so the tree, hold repair and routing see the real chain links. The equivalence proof
of continuous integration runs on the stitched netlist. Its chains drive
``scan_out``, which the RTL ties low, so ``scan_out`` is left out of the reference
and made a wire in the copy of the netlist under proof, with ``scan_en`` held at 0::

  Verdict: EQUIVALENT (exit 0): ... assuming inputs held at constants: scan_en=0

The shift simulation passed on the stitched slice (``SCAN PASS``, 8,043 bit checks
over 306 frames), and its failing case failed as it must. Stitching, the shift
simulation and its failing case take under 15 s together and joined the flow lane
of continuous integration. The floorplan check now reads the stitched DEF.

Diagnosis
---------

The workload's power per area, from the first sign-off's instance powers, was
11.2 uW/um2 in the ``ring_in`` buffer strip, 7.3 in the ``ring_out`` strip, 4.2 in
the bit columns and 2.3 in the tile-side area under the notch. The drop map showed
three causes:

* The ``ring_out`` strip lay above the last M6 pair (49.6 um), so its current ran up
  4 um of the narrow M5 straps.
* Everywhere else the current ran along the 0.018 um rails up to 5.2 um to an M5
  pair, and each via stack from the rails to M5 carried the current of 10.4 um of
  rail. Each stack has a single V3 cut, the largest resistance on the way.
* The first M5 pair at 2 um had no M6 strap above it, since the tile band is kept
  free of M6, and the grid generator dropped it, so the tile edge was fed over
  12 um of rail.

The first new grid put an M6 pair over each strip, M5 pairs every 5.184 um beside
the notch and every 10.368 um under it, and the first pair at 3.3 um. Sign-off then
found the worst drop no longer in the strips but at the crossbar's clock gates and
clock buffers near the foot of the bit columns, which draw 20 to 34 uW each, about
eight times a register::

  fail drop/VSS: 0.71986 % (at most 0.6), 5.04 mV at u_ring.g_bit[11].u_data_gate.u_cell (52.974, 8.1)

Two gates shared one rail 2.7 um from the nearest pair. The second worst, 4.25 mV,
lay in the bottom rows under the notch, where an injection clock gate and a clock
buffer sat midway between pairs 10.4 um apart.

Fix
---

``flow/exchange_slice/outline.tcl`` and ``pdn.tcl`` now build:

* M5 pairs at most 4.608 um apart (24 pairs at 4.541 um) from 3.3 um, east of the
  tile band, to 1 um inside the east edge, over the east port buffers, with no
  thinning under the notch;
* 11 M6 pairs, one over the middle of each bus-edge strip and the rest evenly
  between (5.103 um), both pitches derived from the die;
* via stacks on the rail along the notch's lower edge. The grid generator keeps a
  stack a spacing away from the notch's keep-out, which at 45 nm above the edge left
  that rail fed only from east of the notch, over 28 um. While the grid is built the
  keep-out on M3 to M6 starts 90 nm higher.

Each grid judged by sign-off's ``ir`` check alone, on a routed layout of the same
netlist:

============================================  ================  ================
Grid                                          VDD               VSS
============================================  ================  ================
first routed slice, M5 at 10.368 um           11.8 mV, 1.69%    12.5 mV, 1.79%
M5 at 5.184 um, 10.368 um under the notch     4.35 mV, 0.62%    5.04 mV, 0.72%
M5 at 5.184 um everywhere                     3.76 mV, 0.54%    4.26 mV, 0.61%
same, clock gates fixed over their pair       3.78 mV, 0.54%    4.23 mV, 0.60%
M5 at 4.541 um, stacks at the notch's edge    3.46 mV, 0.49%    3.43 mV, 0.49%
============================================  ================  ================

The last grid was judged in the whole sign-off (``slice_signoff_second.rst``). Its
worst drop lies at the tile input buffers on the west edge, 2.5 um from the first
pair, and no longer at the clock gates::

  VDD  3.46 mV at input2068 (0.783, 31.05)
  VSS  3.43 mV at input2064 (0.783, 30.78)

Fixing the clock gates over the pairs moved the worst spot to the repair buffers
beside them and gained nothing, so it was dropped. The first try at 4.608 um left
the east port buffers 4.3 um from the last pair, and the layout tool's estimate
showed it at once (5.3 mV at the east edge).

The layout tool's own estimate (``make slice-drop``: TT, input activity 0.3, the M6
supply pins as sources) follows the strips and the rails well but not the clock
gates, whose power it puts at about two thirds of the workload's. On the second grid
it read 4.36 and 4.32 mV where sign-off read 4.35 and 5.04 mV, so it served to find
broken feeds and sign-off judged each grid.

Narrower M5 straps would give the ring tracks back, but the grid generator takes no
width between the minimum and 0.12 um::

  [ERROR PDN-0114] Width (0.0720 um) specified for layer M5 in not a valid width,
  must be 0.0240, 0.1200, 0.2160, ...

Splitting the stack's cuts onto single vias (two in V3) closed so many M3 and M4
tracks that global routing overflowed 92 edges and detailed routing ended with
10,564 violations, so the stacks stay as they were.

Global routing
--------------

The denser M5 pairs take vertical tracks in the bit columns, where the ring lanes
run straight on their own tracks. Global routing now keeps back 0.15 of M3 and 0.10
of M5 instead of 0.20 and 0.15. Gcell edges over the adjusted capacity after the
tree and hold repair, all with free tracks:

=================================================  ====================
Grid and adjustments                               Edges over capacity
=================================================  ====================
first routed slice's grid, M3 0.20, M5 0.15        23 gcells
M5 at 5.184 um, thinned, M3 0.20, M5 0.15          28
M5 at 5.184 um, thinned, M3 0.20, M5 0.10          24
M5 at 5.184 um, thinned, M3 0.15, M5 0.10          16
M5 at 5.184 um everywhere, M3 0.15, M5 0.10        10
M5 at 4.541 um, M3 0.15, M5 0.10                   52
=================================================  ====================

Detailed routing ended with no violation on every one of them.

Results
-------

================================  ================  ================
Figure                            Old grid          New grid
================================  ================  ================
drop, sign-off, VDD               11.8 mV           3.46 mV
drop, sign-off, VSS               12.5 mV           3.43 mV
M5 pin places closed, bus edges   4.2%              9.4%
notch (um)                        28.224 x 21.060   27.648 x 21.330
overflow after the tree           23 gcells         52 edges
router violations                 0                 0
================================  ================  ================

Worst slack in ps by stage, from each mode's own constraints. The clock tree and
global route figures are estimates from placement and from the global routes, and
the final ones are extracted after the repair that follows detailed routing.

================  =====  =====  =====  =====  =====  =====
Stage             Setup  Setup  Hold   Hold   Hold   Hold
                  func   func   func   func   shift  shift
                  SS     FF     SS     FF     SS     FF
================  =====  =====  =====  =====  =====  =====
clock tree, hold  +16.9  +83.0  +17.7  -0.8   +9.8   +5.4
global route      +2.7   +76.1  +15.7  -0.1   +4.2   -0.9
final, extracted  +21.5  +87.5  +15.0  +7.0   +11.6  +5.6
================  =====  =====  =====  =====  =====  =====

The final timing at each corner, extracted, from the mode's own constraints:

=====  ===========  ===========  ==========  ==========
Mode   Setup, SS    Setup, FF    Hold, SS    Hold, FF
=====  ===========  ===========  ==========  ==========
func   +21.5 ps     +87.5 ps     +15.0 ps    +7.0 ps
shift  +902.7 ps    +1,067.2 ps  +11.6 ps    +5.6 ps
=====  ===========  ===========  ==========  ==========

The hold buffers take 146.4 um2, 4.2% of the cell area, and 71 of the 26,898 cells
(0.26%) are SLVT.

Open
----

Global routing leaves 52 gcell edges one track over their adjusted capacity after
the tree, against the rule that detailed routing starts with none. All have free
tracks and detailed routing ends clean, but the denser M5 pairs cost the crossbar
vertical tracks that no adjustment gives back.
