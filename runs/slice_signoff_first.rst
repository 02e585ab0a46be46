First whole sign-off of the slice
=================================

The routed slice of ``slice_cts_route.rst`` went through the whole sign-off once::

  signoff run signoff/exchange_slice.toml --out build/signoff_full/exchange_slice

It took 41 minutes on the shared machine. Its inputs were the flow's
``synth/netlist.v``, ``final.def`` and ``final.gds`` under
``build/flow/exchange_slice``, as ``[files]`` names them.

Verdict
-------

::

  SIGNOFF FAIL exchange_slice (not signed off): 6 passed; failed: gatesim, equiv, rtl,
  crossings, placement, grid, routing, antenna, power, drc, lvs, corners, parasitics,
  slack, clocks, electrical, sdc, constrained, exceptions; open: structure, ir, record

Every check listed as failed failed on one item only, its row in
``signoff/pending``, which the routed layout has made stale::

  FAIL  slack        45 of 46 items passed, 320 s
        fail pending/*: nothing fails under the pending row exchange_slice:slack: remove the row

Three checks hold real misses, each kept open by its pending row:

::

  OPEN  ir           0 of 2 items passed, 1680 s
        fail drop/VDD: 1.6877 % (at most 0.6), 11.8 mV at output2512 (48.789, 54.27)
        fail drop/VSS: 1.7857 % (at most 0.6), 12.5 mV at output2264 (48.519, 54.54)
  OPEN  structure    5 of 7 items passed, 56 s
        fail constant_output: 50 constant outputs not listed under [[allow]] what = "constant_output": scan_out[0], ...
        fail unread_input: 50 unread inputs not listed under [[allow]] what = "unread_input": scan_in[0], ...
  OPEN  record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for exchange_slice: run once with --record, and commit it

The scan ports are unread and tied low because the chains are not stitched yet, and
``record`` needs a run with ``--record``.

Figures
-------

=============================  ===============  ==============
Figure                         Sign-off         Flow, final
=============================  ===============  ==============
setup slack, func, SS          +32.1 ps         +26.9 ps
setup slack, func, FF          +88.5 ps         +88.4 ps
hold slack, func, FF           +8.4 ps          +8.4 ps
hold slack, shift, SS          +10.1 ps         +12.5 ps
hold slack, shift, FF          +8.4 ps          +8.4 ps
clock skew                     24.6 ps
clock latency                  279.9 ps
clock slew at TT               42.3 ps
port skew                      14.1 ps
router violations              0                0
DRC markers beyond stock       0
power, workload at TT          23.1 mW
worst static drop              12.5 mV, 1.79%
cell area                      3,484.4 um2      3,484.4 um2
utilization                    59.7%            60%
=============================  ===============  ==============

The capture mode reads the same slacks as func. The DRC deck ran on 36 of the die's
66 windows and found 21,196 markers only in the rules that stock blocks break too.

IR drop
-------

The drop by region, in mV on VDD, shows where the grid falls short:

=====================================  ==========
Region                                 Worst drop
=====================================  ==========
``ring_out`` buffer strip, y > 50 um   10.6 to 11.8
``ring_in`` buffer strip, y < 5 um     6.2 to 8.4
column of the tile edge, x < 10 um     7.2 to 9.3
bit columns                            3 to 6.4
=====================================  ==========

The ``ring_out`` strip lies above the last M6 strap pair (49.6 um), so its current
runs up the narrow M5 straps. The M5 pair at x = 2 um has no M6 above it, since the
tile-edge band is kept free of M6, and is dropped, so the tile edge is fed over
12 um of rail. Elsewhere the rails carry each cell's current up to 5.2 um to an M5
strap pair 10.368 um apart. Trials with the layout tool's own estimate compared
three changes of the grid. They ran on the netlist synthesized after the scan plan
changed the RTL, on which the signed-off grid leaves 10 overflowed edges at global
route instead of 3:

====================================================  =============  ============
Grid                                                  Worst drop,    Overflowed
                                                      estimate       gcell edges
====================================================  =============  ============
as signed off                                         13.6 mV        10
M6 pairs at 5.568 um from 2.1 um, over both strips    9.5 mV
and the first M5 pair at 3.3 um, east of the band     10.4 mV
and M5 pairs at 5.184 um                              3.6 mV         6
====================================================  =============  ============

Only the last reaches the slice's share of 0.6% (about 4.8 mV in this estimate,
which reads about 15% above sign-off). It closes 8.4% of the M5 pin places instead of
4.2%, and the outline then shrinks the notch to 27.648 by 21.330 um.

Not checked
-----------

The scan chains are not stitched, so ``structure`` and the shift paths of the
chains are not yet judged. No run with ``--record`` was made.
