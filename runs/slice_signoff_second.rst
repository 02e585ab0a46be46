Second whole sign-off of the slice
==================================

The slice rebuilt from the current RTL with its chains stitched and the new power
grid (``slice_power_grid.rst``) went through the whole sign-off once::

  signoff run signoff/exchange_slice.toml --record --out build/signoff_full/exchange_slice

It took 46 minutes, most of it in the timing audits and the workload for power.
Before the run every ``exchange_slice`` row of ``signoff/pending`` was removed except
the one for the miss that a timing-only run had shown on the same layout.

Verdict
-------

::

  SIGNOFF OPEN exchange_slice (not signed off): 25 passed; open: sdc; not applicable:
  frozen, macros, antenna, rebuilt, levels, goals, faults, record

The run wrote its 16 figures to ``runs/signoff.csv``. Everything that the first
sign-off failed or left open now passes, the drop and the scan ports included. One
check holds a real miss:

::

  OPEN  sdc          32 of 34 items passed, 2736 s
        fail output_delay/func: scan_out[51]: [-0.02727, 5] ns against the mean clock
        arrival at SS (min at most -0.3, max at least 5)
        fail output_delay/capture: scan_out[51]: ...

``scan_out[51]`` ends the ``pclk`` chain. Outside shift the flow constraints time it
against ``pclk``, but with the minimum output delay of the ``xclk`` chains, 3% of
0.909 ns, where the port budget asks for at most -3% of ``pclk``, -0.3 ns. The RTL
tied the port low before, so the stitched chain is the first to time it. The
constraints need the ``pclk`` chain's own minimum, and the miss stays listed under
``exchange_slice:sdc:output_delay/*`` until then.

Figures
-------

=============================  ================  ================
Figure                         First sign-off    This sign-off
=============================  ================  ================
setup slack, func, SS          +32.1 ps          +41.8 ps
setup slack, func, FF          +88.5 ps          +92.6 ps
setup slack, shift, SS                           +942.7 ps
hold slack, func, SS                             +7.0 ps
hold slack, func, FF           +8.4 ps           +5.9 ps
hold slack, shift, SS          +10.1 ps          +7.6 ps
hold slack, shift, FF          +8.4 ps           +3.5 ps
clock skew                     24.6 ps           36.2 ps
clock latency                  279.9 ps          281.8 ps
clock slew at TT               42.3 ps           48.5 ps
port skew                      14.1 ps           21.5 ps
router violations              0                 0
DRC markers beyond stock       0                 0
power, workload at TT          23.1 mW           23.1 mW
worst static drop, VDD         11.8 mV, 1.69%    3.46 mV, 0.49%
worst static drop, VSS         12.5 mV, 1.79%    3.43 mV, 0.49%
cell area                      3,484.4 um2       3,477.9 um2
utilization                    59.7%             59.5%
scan ports                     tied low          52 chains
=============================  ================  ================

The capture mode reads the same slacks as func. The worst hold, +3.5 ps in shift at
FF, is 2 ps below the flow's own extracted figure of +5.6 ps. The flow's hold margin
of 5 ps kept it positive, but flat timing of the spine can read a slice's hold a few
ps worse than the slice alone, and that room is thinner than in the first sign-off.

The hold buffers take 146.4 um2, 4.2% of the cell area (limit 8%), and 71 of 26,898
cells, 0.26%, are SLVT (limit 28%).

Not checked
-----------

The DRC deck ran on 36 of the die's 66 windows and found 27,771 markers only in the
rules that stock blocks break too. LVS traced the GDS's metal and vias to the cells'
pins, since the kit has no LVS deck. The drop in shift with the shift simulation's
activity, which the project's own script judges, was not run on this layout. The
spine was not run again on the slice's new abstract, whose outline is unchanged and
whose notch and M6 supply pins moved.
