Spine routing and GDS
=====================

This run took the top from its floorplan through detailed routing, fill and the GDS
with the slice merged, on the slice rebuilt with the pclk chain's port budget and the
shared track offsets (``make spine-final``, eight threads, about five minutes for
the top from its floorplan). Its timing figures are the
flow's own, on extracted wires with the slice's timing views.

Pin access of the turned slices
-------------------------------

The first detailed route stopped before any wire was laid::

  [ERROR DRT-0073] No access point for u_slice_5/ring_in_valid[1] (exchange_slice).
  8960 pins have none (exchange_slice/apb_paddr[0] S: 4, ...)

All 8,960 pins belonged to the four slices of the east column, which are turned by
180 degrees (``S``). A script over the slice's LEF and the top's tracks found their M4
pins 18 nm, M5 pins 6 nm and M6 pins 22 nm off the top's tracks, while M3 was on
track. The kit lays every layer a quarter pitch from the origin, and a turned pin a
quarter pitch above a track lands a quarter pitch below one. M3 and M5, and M4 and M6,
have different pitches, so no shift of the column puts both layers of a pair on track,
and the layers allow wires on tracks alone.

Both levels now lay M5 at the M3 offset and M6 at the M4 offset
(``flow/common/tracks.tcl``), and the east column stands where a turned slice's pins
fall on track: its right edge 0.018 um above a multiple of 0.144 um, its top edge
0.024 um above a multiple of 0.192 um. The centre channel stays 11.970 um and the
east column moves 30 nm down. The slice was rebuilt on the new tracks. Only its two M6
supply pins stay off track in either orientation.

Scan enable in the flow's constraints
-------------------------------------

The flow's own constraints, with ``scan_en`` free, are the only ones that time the
internal scan enable, since every sign-off mode holds it constant. On the first routed
top they failed by 1,010 ps from the ``scan_en`` port into the turn registers::

  Startpoint: scan_en (input port clocked by tclk)
  Endpoint: u_turn_bottom.g_bit[17].stored[39]$_DFF_P_
       1250.0 1870.0 ^ input external delay
                3671.0   data arrival time
       2727.0 2727.0   max_delay
               -1010.0   slack (VIOLATED)

The port reaches the enable through an OR with the controller's hold register, which
is high whenever the port falls, and no ``xclk`` or ``pclk`` edge follows its rise
before the enable falls again. The spine's constraints now cut the port's paths into
those clocks, with that reason, and time only the hold register's fall (1.88 ns of
tree against 2.73 ns).

The tree itself had grown from 0.95 ns at the clock tree stage to 1.88 ns, since no
later stage times it. Two flow-only paths from the hold register remain: setup
against the half ``tclk`` period to ``shift_clk3`` at the turn banks' clock gates
(-356 ps) and hold at one ``pclk`` register's scan enable (-0.6 ps). The controller
changes the enable only while every phase is low, which the scan shift simulations
assert at every change, so neither edge pair occurs, but no constraint states that
yet. A routed repair in the flow's constraints did not mend the tree (-964 to
-953 ps).

Routed repair in two modes
--------------------------

A third ``set_mode`` in one routed session only added a mode: the repair in the flow's
constraints reported the shift pass's slack (244.1 ps) and left the -1,010 ps path
alone. Each routed stage now names one further mode at most. With the functional pass
first, the shift pass buffered the long ``scan_out`` wires of the east column for slew,
and ``scan_out[92]`` then missed functional setup by 150.7 ps (slice 7 to the top edge,
about 300 um on four BUFx2). With shift first and the functional pass last, the same
ports still missed by 18.5 ps after the repair's last round (``scan_out[80]``), since
the wire alone takes most of the half period that the port budget leaves. The east
column's chains end in slice 7, at the bottom of the column, so their outputs now
leave by the bottom edge, on the tracks of the centre channel, and the functional
setup of the top closes.

Port buffers
------------

A timing-only sign-off of the routed top passed every slack item and failed one
electrical item::

  fail port_buffers: 9 ports meet logic with no buffer or pad between: scan_in[107], ...

The stitching joins a free ``scan_in`` port straight to its chain's first flop. The
top's repair stage then gave each such port a BUFx2 beside its pin, but the whole
sign-off of that top still failed the item on the same ports and on ``scan_en``:
setup repair had taken the new buffers out again, and ``buffer_ports`` leaves
``scan_en`` bare. Every input port but the clocks that still meets a cell other than
a buffer now gets a BUFx2 beside its pin, held with ``set_dont_touch``. The rebuilt
top closes at +19.5 ps in ``func`` and +3.8 ps of hold in ``shift``.

Results
-------

===========================  ==================  =========================
Figure (flow, extracted)     First routed top    This run
===========================  ==================  =========================
detailed route               stopped, DRT-0073   0 violations, 0 antennas
func setup, SS               not routed          +19.5 ps
func hold                    not routed          +7.7 ps
shift setup / hold           not routed          +244.0 / +3.8 ps
flow constraints, setup      -1,010 ps           -273.7 ps (scan enable)
global-route overflow        1 edge              1 edge of one track
cells, top                   17,834 (global)     17,980
===========================  ==================  =========================

The remaining miss of the flow's constraints runs from the ``scan_en`` port through
the enable's tree to the slices' ``scan_en`` pins and the turn banks' scan flops on
the shift phases, timed in half a ``tclk`` period. The port rises on a falling edge of ``tclk`` and the first
phase of the frame follows one and a half periods later, so the path has three times
the time that the constraint gives it. It stays open until a multicycle path states
that, with an assertion of the phase spacing in the scan shift simulation.

Later simulation measured the spacing at 2.5 ``tclk`` periods after the port, three
after the launching edge, not 1.5. The multicycle path of the flow's constraints and
the assertion of the spine's shift simulation use the measured spacing (doc/spec.rst).

The GDS (``make build/flow/exchange_spine/final.gds``) takes the routed slice's own GDS
for all eight slices: 226 cells, 1,434,862 instances. The one gcell edge over
capacity at the global route behind the tree was one track over, with free tracks,
and detailed routing finished clean.
