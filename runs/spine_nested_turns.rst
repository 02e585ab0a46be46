Nested turns
============

The third spine run changed only the placement of the turn registers, on the
slice of ``runs/spine_second_place.rst`` (109.440 x 55.350 um) and its provisional
abstract. Timing figures rest on that abstract and ideal clocks, so they are
estimates.

Cause and fix
-------------

Each turn's lanes form nested loops. The lane whose pin lies nearest the die's
centre line has the shortest run and can turn lowest, next to the slices, and the
outermost lane turns at the far edge of the region, so no lane crosses another.
The earlier bank filled the rows nearest the slice in the order of the pins, so
every long run began within 25 um of the slices. The router kept the wires low,
and the turn overflowed there at the two strap pairs nearest the centre while its
upper 40 um stayed empty.

Each register is now laid in the row at its lane's rank across the turn's height,
innermost lowest, as near its ``ring_out`` pin as that row allows, on the side
towards the centre, so that it sits on its own lane's loop. Rows that the row halo
cuts back over the slices take no register. The log reads::

  turns: u_turn_top, 1848 registers over 219 rows beside u_slice_3, at most 20.8 um along the wire from the pin
  turns: u_turn_bottom, 1848 registers over 218 rows beside u_slice_7, at most 20.8 um along the wire from the pin

Results
-------

======================================  ============  ============
Figure                                  Before        After
======================================  ============  ============
gcell edges over, first route           594           138
tracks over, first route                622           139
top turn, gcells (tracks)               300 (440)     61 (63)
bottom turn, gcells (tracks)            75 (83)       64 (66)
centre channel, gcells (tracks)         1 (1)         0 (0)
worst setup slack, global route         +203.8 ps     +202.4 ps
top turn to slice 4, worst              +236.9 ps     +277.8 ps
bottom turn to slice 0, worst           +236.2 ps     +297.5 ps
``ring_in`` inputs at risk of slew      132           0
buffers of repair, placed               6,709         5,455
cells without taps, placed              19,431        18,153
cell area without taps (um2)            2,250.3       2,127.4
======================================  ============  ============

What overflow remains lies within 20 um of the centre line in both turns, where
every lane crosses and the controller, the APB fan-out and the top-edge port
buffers sit. All of it is within the full capacity. The worst setup path of the
flow constraints is now a tile input, ``tile_tx_valid[46]`` into ``u_slice_5``, at
+202.4 ps. The floorplan check passed on all five items.

Sign-off's early run on the placed DEF (``--early``, with the provisional views
named by ``-D slice_build``) passed lock, placement (taps of all 18,153 cells),
exceptions, constrained and sdc, and ended SIGNOFF PARTIAL as such a run must. It
found no Liberty for the slice at the path that the configuration names, so the
paths into and out of the slices were not judged there.

Open
----

The turn registers are still plain flip-flops. The common scan swap
(``flow/common/scan_swap.tcl``) takes SE from the port ``scan_en``, which at the top
is the tester's pin and not the controller's internal enable, and it stops on the
reset synchronizers' ``DFFASRHQN`` cells, which have no scan twin. Each register keeps 2.268 um of row, room for its ``SDFH`` twin.

The east column's pins do not all lie on the top's tracks (6 nm on M5 ring pins,
18 and 22 nm on M4 and M6 tile pins), since the slice's track offsets are a
quarter of a pitch.

Not checked: clock tree, hold, detailed routing, DRC, IR drop.
