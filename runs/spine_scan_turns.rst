Scan and turn overflow of the spine
===================================

This run took the RTL with 52 chains a slice and 12 a turn bank (128 scan ports at
the spine) through synthesis, floorplan, scan swap, placement, stitching and global
routing. The slice had not yet been laid out again for its two new chains, so the
spine used a provisional abstract (LEF and SS and FF timing views) cut from a placed
copy of the new slice, 109.440 x 55.350 um with a notch of 28.224 x 20.790 um. Its
timing figures rest on that abstract and on ideal clocks, so they are estimates.

Scan
----

The swap after the floorplan takes SE from the controller's internal scan enable,
found through ``u_control_mux.u_and_or/B2``, and replaced 3,713 flip-flops. The 13
flip-flops of the controller and the 4 of the reset synchronizers stay plain, and the
turn registers are laid as scan flops. After placement each turn bank takes half of
the 24 free chain ports, and the top's two ``xclk`` control registers join the top
bank's phase 0::

  scan: 3710 flops for 24 chains of at most 168
  scan: u_turn_top.* xclk phase 1, 504 flops in 3 chains
  scan: pclk phase 0, 3 flops join the end of chain 51 after u_slice_3/scan_out[51]
  scan: 24 chains stitched, lengths 149 to 168

The three ``pclk`` registers of the top end the west column's ``pclk`` chain, which
becomes 111 flip-flops long. Every turn chain stays shorter than the slices' chains
of 204.

A bottom-bank chain ends at its ``scan_out`` port on the top edge, some 300 um away,
on the QN that also drives its lane. Unbuffered, that load gave the lane a slew of
926 ps and failed setup at global routing by 71 ps, and the router's repair then
added 13,633 buffers across the whole top. A repair stage after stitching
(``repair.tcl``) now buffers the new scan nets with 91 buffers before routing.

Overflow
--------

The overflow of ``spine_nested_turns.rst`` lay within 20 um of the centre line, where
every lane of a turn crosses. Five causes were found there and removed, each judged
at global routing.

* The flop stores its lane inverted, and the inverter after QN was placed midway
  along each lane, which is the centre line for every nested loop. Nearly all 1,848
  inverters of each turn stood within 30 um of it and took the lanes down to M1 and
  back there. They are now laid beside their registers, and so are the reset gates
  of the valid bits.
* The via stacks from the rails up to the M7 straps had their pads off the M4 and
  M6 tracks, two tracks each. They are now built on the M3 to M6 track grid.
* A stack with the fill round its pads still closed 7 to 13 tracks of its gcell,
  against 26 beside it, at every rail along each M7 pair. In the turns each rail is
  now joined to every second pair, and the next rail of its net to the others, so
  half the gcells along a pair stay open and a rail is fed every 20.7 um. The grid
  check finds both nets connected. The layout tool's static analysis at SS, with its
  default activity and the bumps as sources, reads a worst drop of 5.3 mV against
  3.7 mV without this.
* The turn height counted 1,848 wires across the centre line, but the nested turns
  carried 1,996 there. The height now counts 8% more, 65.07 um.
* The top-edge ports were spread over 28 um, twice the centre channel's width, so the
  west column's chain wires fanned out at the channel's mouth, across the top turn's
  innermost lanes and their registers. The ports now take about the channel's width,
  from 111.8 to 126.1 um, and the top turn's overflow fell from 16 edges to 2.

The innermost rows near the centre line could not hold their lanes' registers
between the pins and the centre line. A register that has no room there is now laid
by its downstream pin, on the other side of the centre line. Only 25 of them are
laid outward of their own pins, where the lane's wire doubles. Laying registers
outward first made the overflow worse, and so did stacks of two cuts without the
alternating rails. Each turn's clock gates and group multiplexers are laid with
their flops, since the placer had put the bottom bank's gates in the centre channel
50 um away and its multiplexers up to 200 um away. Over three placement seeds the
overflow came to 16 to 40 edges with them laid so and 9 to 26 without, which the
spread from seed to seed does not separate.

Results
-------

===================================  ================  ================
Figure                               Nested turns      This run
===================================  ================  ================
die (um)                             237.9 x 351.9     237.9 x 360.6
turn height (um)                     60.48             65.07
scan flip-flops at the top           0                 3,713
gcell edges over, first route        138               14
tracks over, first route             139               14
top turn, gcell edges                61                2
bottom turn, gcell edges             64                12
worst setup slack, global route      +202.4 ps         +175.7 ps
top turn to slice 4, worst           +277.8 ps         +262.8 ps
bottom turn to slice 0, worst        +297.5 ps         +275.0 ps
cells without taps, global route     18,153            18,480
cell area with taps (um2)            2,361.5           2,708.2
===================================  ================  ================

The floorplan check passed on all five items, and sign-off's early run on the
synthesized netlist ended SIGNOFF PARTIAL with lock, exceptions, constrained and sdc
passing.

Open
----

Global routing still leaves 14 gcell edges one track over their adjusted capacity,
all with free tracks. Most lie at the lower mouth of the centre channel, x 120 to
128 um just below slice 7, where the bottom bank's innermost registers stand densest
(211 in 12 by 16 um). The M7 pair at 127.0 um stands right over slice 7's innermost
pins there, while slice 3's innermost pins lie 4 to 6 um from the pairs at 106.2 and
116.6 um, which is why the top turn's mouth is clear and the bottom turn's is not. A
strap grid symmetric about the centre line would give both mouths the top's
geometry; it was not tried. The router's tightest area reaches 96 to 100% of what
detailed routing can fill.

Not checked: clock tree, hold, detailed routing, DRC, IR drop at workload power, the
spine's own shift simulation, and the official slice views.
