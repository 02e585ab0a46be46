Power grid of the top
=====================

The first whole sign-off of the top (``spine_signoff_first.rst``) read a static drop
of 20.97% on VDD and 6.78% on VSS at the workload power of 210 mW, against the top's
share of 1.8%::

  Worstcase IR drop: 1.47e-01 V
  Percentage drop  : 20.97 %

Cause
-----

Two faults lay in the first grid. The first was the join of the VDD bumps to the
mesh. Every VDD node lay at least 58 mV below the bumps, while the VSS nodes started
at 0.8 mV. The sign-off's current file (``ir/VDD.current.csv``) shows each VDD bump's
whole current running one way along its M9 strap, for the bump at (67.344, 182.592)::

  M9,67.3440,182.5400,M9,67.3440,183.3400,7.198e-15
  M9,67.3440,183.3400,M9,67.3440,184.1400,2.161e-02
  ...
  M9,67.3440,203.3400,M9,67.8570,203.7990,2.161e-02

The bump's point stood 3.8 um above the strap's crossing with a VDD M8 strap, and the
solver's strap has no resistor between the top of that crossing's via array
(y = 180.14 um) and the next node (180.94 um), though the DEF holds one continuous
strap. The whole 21.6 mA therefore ran 20.8 um up the 1.6 um strap to the next
crossing, about 5 ohm and 110 mV. The VSS bumps stood on their crossings and did not
meet the fault. A solve of the same network exported from the solver, with those
pieces put back, agrees with the router's own solver within about 1 mV.

The second fault was the mesh itself. Even VSS lost 47.5 mV. M8 and M9 were 1.6 um
pairs at 25 um, about 6% of each layer for each net, a sheet resistance of 6.3 ohm a
square where the current budget of ``doc/floorplan.rst`` asks 1.3.

Fix
---

The grid above M6 was redrawn from that budget (``flow/exchange_spine/pdn.tcl``):

* M8 and M9 carry alternating VDD and VSS straps of 1.6 um, 1 um apart, 31% of each
  layer for each net.
* Each bump is given to sign-off as the crossings of its own net's M8 and M9 straps
  under its 16 um pad, 136 points for VDD and 127 for VSS.
* Three more M7 pairs stand over every slice, one pair every 2.592 um. Sign-off's
  solver feeds a slice at one point of each M6 supply strap, and with the core pairs
  alone the 0.288 um straps held 12.6 mV of a 19.7 mV estimate.
* Every rail in the turns keeps its stack to M7. With half of them left out, as in the
  first top, sign-off read 1.88% on VDD and 1.75% on VSS from the top's own cells alone
  (``--only ir,electrical,timing`` on the first redrawn top, without the slices' power,
  which only the levels check supplies), at a data gate of the top turn bank. Scaled
  down by ten one layer at a time, M1 and M2 took 8.6 mV and V1 to V6 5.3 mV off its
  13.1 mV, and M7, M8 and M9 between 0.8 and 1.9 mV each.

The floorplan now estimates the drop in the sign-off's solver right after the grid
(``2_floorplan.drop.txt``). The router's own solver reads far less on the same
layouts and cannot judge a grid.

Results
-------

Estimates in the sign-off's solver, VDD / VSS, worst point:

==========================================  ===============  ======================
Grid                                        Slices only,     Sign-off powers,
                                            floorplan        placed or routed top
==========================================  ===============  ======================
first grid (layout of 2ee70be)                               20.97% / 6.78% (signed)
dense M8 and M9, points on the crossings    2.82% / 2.75%
and three more M7 pairs over the slices     1.41% / 1.56%    1.96% / 1.85%
and every rail stack kept in the turns                       1.26% / 1.40%
==========================================  ===============  ======================

The third column takes the instance powers of the sign-off run, the slices at
23.16 mW each from the slice's record, on the routed top of the third row and the
placed top of the fourth. The global route of the top with every stack kept shows one
gcell edge over capacity, as before, and the detailed route ends with no violation.

The whole sign-off of the top built on commit 54e1a64 (``spine_signoff_second.rst``)
passes ``ir`` at 1.26% on VDD and 1.40% on VSS, at 211.9 mW, and its drc check finds no
marker on the new via arrays.
