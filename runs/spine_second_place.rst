Second placed spine
===================

The second run applied the fixes of ``runs/spine_first_place.rst``: turns of
60.48 um and stacked channels of 2.676 um, on the same slice abstract. Between
its global route and the next, the slice took a new outline (109.440 x 55.350 um,
notch 28.224 x 21.060 um), and the same scripts were run again on a provisional
abstract of it. That run is the one the floorplan chapter quotes. Its timing rests
on the abstract and ideal clocks, so it is an estimate.

Results
-------

=================================  ==============  ==============  ==============
Figure                             First run       Second run      New slice
=================================  ==============  ==============  ==============
die (um)                           234.4 x 325.4   234.4 x 348.5   237.9 x 351.9
turn height (um)                   51.03           60.48           60.48
stacked channels (um)              1.140           2.676           2.634
worst setup slack, global route    +24.9 ps        +16.4 ps        +203.8 ps
gcell edges over, first route      1,808           629             594
tracks over, first route           2,318           773             622
top turn, gcells (tracks)          450 (789)       138 (200)       300 (440)
bottom turn, gcells (tracks)       362 (592)       77 (65)         75 (83)
centre channel, gcells (tracks)    211 (907)       138 (481)       1 (1)
cells without taps, placed         18,631          18,620          19,431
=================================  ==============  ==============  ==============

On the same slice the turn overflow fell by three quarters and the centre
channel's by half. With the new slice the centre channel is clear: the router
took 133 of the wires at the channel's top onto M7 over slices 3 and 4 and brought
them in through the stacked channels below. The worst slack of the first two
runs was the ``scan_en`` input into ``u_slice_0``, which the new slice's view
times differently, so the slack figures of the three runs do not compare.

The top turn's overflow on the new slice lies in its lowest 20 um, at the two M7
strap pairs nearest the centre (x = 96 and 127 um). The registers of each bank
filled the 91 rows nearest the slice's edge in the order of their pins, so every
lane's long run started within 25 um of the slices, and the router kept the
wires there while the upper 40 um of the turn were nearly unused. All overflow is
within the full capacity. The fix, laying each register at its lane's rank across
the whole turn, is recorded in ``runs/spine_nested_turns.rst``.

The new slice's run, at SS in the functional mode on the routed estimate::

  slice 3 to top turn               545.0     1848        0
  top turn to slice 4               236.9     1848        0
  tile inputs to the slices         203.8     2496        0
  slices to tile outputs            205.8     2112        0
  exchange_en distribution          420.9        8        0

Open
----

The layout tool warned that, with switching neighbours, 132 ``ring_in`` inputs of
slices 0 and 4 could reach 314 ps of slew against the slice's limit of 192 ps. They
are the far ends of the turns' long runs.

Not checked: clock tree, hold, detailed routing, DRC, IR drop.
