First placed spine
==================

The first spine layout went from the synthesized netlist to global routing with
the flow constraints (``constraints/exchange_spine.sdc``) at SS, with ideal clocks.
The slices were fixed macros of a provisional abstract, cut by
``write_abstract_lef`` and ``write_timing_model`` from the placed slice of that
time (107.712 x 54.540 um), since the slice's own views did not exist yet. Its
timing figures are therefore estimates. It decided the height of the turns and
the width of the stacked channels.

Synthesis
---------

Synthesis with the eight slices as black boxes gave 7,803 cells of the top's own
(3,730 flip-flops, 71 clock gates) in 1,296.1 um2, with 260 ps of estimated slack.
The outline then came to 234.432 x 325.440 um, with turns of 51.03 um, stacked
channels of 1.140 um, a centre channel of 11.970 um and edge gaps of 3.456 um. All
11,088 ring hops lined up, and the floorplan check passed on every item.

Global route
------------

Placement added 4,895 port buffers and brought the top to 18,631 cells without
taps, with +18.8 ps of setup slack. Global routing read::

  [INFO GRT-9010] 1808 gcell edges exceed the adjusted capacity by 2318 tracks; all have free tracks.

===============  ============  ==================
Region           Gcell edges   Tracks over
===============  ============  ==================
top turn         450           789
bottom turn      362           592
centre channel   211           907
over the slices  8             12
===============  ============  ==================

The horizontal overflow of the top turn lay in two columns, x = 105.5 to 107.2 um
and 126.0 to 127.7 um, with capacities of 18 to 20 tracks a gcell edge. These are
the two M7 strap pairs nearest the die's centre line (106.22 and 126.96 um), where
all 1,848 turn wires cross. Each pair drops a via stack onto every rail, which
closes the M4 and M6 track beside the rail, one of each a row. The turn height had
counted M4 and M6 whole.

The centre channel overflowed only in its top 12 um, beside slices 3 and 4, where
462 nets cross it on M3, M5 and M7: the APB, scan and control wires of the six
lower slices, and the repeaters on them. The channel is at its limit of 12 um,
and M7 over a slice can reach the channel only through a stacked channel, which
at 1.140 um held almost nothing sideways.

Fix
---

The turn height now counts the two tracks that the via stacks close in each row,
which gives 60.48 um. The stacked channels were widened to at least 2.5 um, so
that wires coming down on M7 over the upper slices can turn into the centre
channel below slices 3 and 4. Both changes are in ``outline.tcl``.

In the table of runs, the area of a spine run is that of the top's own cells,
taps and end caps included, without the slices.

Not checked: clock tree, hold, detailed routing, DRC, the scan swap of the turn
registers (see ``runs/spine_nested_turns.rst``).
