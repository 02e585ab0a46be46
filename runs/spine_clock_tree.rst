Spine clock tree and hold
=========================

This run took the spine of ``spine_scan_turns.rst`` through its clock tree, hold
repair in the functional and shift modes, and global routing behind the tree. Its
figures rest on the timing views of the rebuilt slice from ``make slice-abstract``
(109.440 x 55.350 um, notch 27.648 x 21.330 um), which carry the slice's own clock
tree, 227 to 334 ps at SS. Timing is on the global route estimate, so it is an
estimate. The first part of the work used the provisional views of that run, which
give the slice no insertion delay; where a figure comes from them it says so.

Turn overflow
-------------

Each change below was judged at global routing and kept only where it helped.

* The M7 pairs are laid symmetric about the line between the columns, with one pair
  on it. The pair at 127.0 um had stood over slice 7's innermost ring pins.
* The turn registers mirror a lane's upstream pin about that line, not about the
  die's centre, which lies 63 nm east of it.
* The turn height counts 11% more wires at the centre line than lanes, since the
  scanned turns carried 2,051 there for 1,848 lanes. The turns are 66.96 um high.
* The taps of the turn rows are moved by -6.48 um, so that a column stands on the
  centre line. Counted from the core's edge, the column nearest it fell 6.4 um east,
  among the registers of the bottom turn's innermost lanes, while the top turn's
  mouth had no tap. This was the asymmetry that left the bottom mouth overflowing
  when the grid was already symmetric.
* The top ports take every track over the centre channel's width, and none under the
  centre pair. On every second track over 14 um they reached 1.1 um over slice 3, and
  the chain wires of the west column jogged round its inner top corner, in gcells that
  the slice's edge cuts in half.
* Global routing keeps a fifth of M4 and 15% of M6 back, not a quarter. Both carry the
  turns' straight lanes, and M6 reaches no cell pin.
* Only the upper half of the clock tree takes double width and spacing. With every
  level so ruled, which the tree builder does where blocks with clock tree delays in
  their models cover much of the core, the bottom bank's leaf nets overflowed M7 along
  slice 7's edge (49 edges behind the tree, provisional views).

Two trials were taken back: registers kept further apart in the turns (50% fill in
place of 60%) gave 16 edges where 11 had stood, and the two rows nearest the slices
left empty gave 12 behind the tree where 1 had stood.

The last route behind the tree reads::

  [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
  bbox = (159.6000, 25.0800) - (160.1700, 25.6500)

That gcell lies under the VDD strap of an M7 pair in the bottom turn, whose via
stacks close part of its horizontal tracks. One edge, a different one from run to
run, has stayed over by one track through the last five runs: at a slice's inner
corner, under a strap at the centre line or beside another pair's stacks.

Clock tree
----------

In the trial tree the builder balanced the controller's six falling-edge capture
flops against everything below the xclk multiplexer and clocked them at 547 ps,
while the capture gate that ``capture_enable`` enables sat at 72 ps::

  u_scan_clock_controller.capture_enable$_SDFF_NP0_/CLK  (falling edge) 1001.9
  u_scan_clock_controller.u_capture_gate.u_cell/CLK      (rising edge)   981.5
  -212.0   slack (VIOLATED)

The controller's cells are now laid by the xclk port before placement, so that the
capture gate and the multiplexer stand at the root. After the tree the capture flops
are hung on the capture gate's own clock net, and the 16 buffers that served them
alone are removed (``flow/exchange_spine/cts.tcl``). Everything below the multiplexer
is left to the builder, which balances the turn flops against the slices' pins plus
the insertion delay that the slice's views give. Latency at SS behind the global
route:

============================  =====  =======  =======  =======
xclk rising edge at           Pins   Min ps   Mean ps  Max ps
============================  =====  =======  =======  =======
slices, xclk pins             8      398.3    401.5    403.9
turn data and valid flops     3,696  688.2    710.7    726.6
turn control flops            12     712.5    713.4    714.4
top control flops             2      680.4    680.4    680.4
turn clock gates              66     644.4    655.9    666.3
capture gate                  1      75.0     75.0     75.0
capture flops, falling edge   6      86.9     87.0     87.0
============================  =====  =======  =======  =======

With the slices' own tree counted in, the timer's skew between registers joined by a
path, derates, uncertainty and common path included, is 141.2 ps for setup and
119.2 ps for hold at SS, and 99.0 and 77.0 ps at FF. The path from ``capture_enable``
to the capture gate has 245.0 ps of slack in the capture mode.

Hold
----

The trial's hold repair put 2,638 buffers on the scan enable for the clock-gating
checks that the timer infers at the selects of the top's ten clock multiplexers. The
flow's constraints now drop exactly those checks, with the reason written beside
them. No sign-off mode has them, since each holds the select constant.

With the gating checks gone, the flow's constraints still time the ``scan_en`` port
through the controller's gates into the SE pins against the shift phases, a path that
no mode has, since the flow leaves ``scan_mode`` and ``scan_en`` free together. After
the tree 1,960 such ends missed hold, down to -339 ps. Hold is therefore no longer
repaired in the flow's constraints. Setup and hold are repaired in the shift mode,
then in the functional mode, and hold once more in shift, since each mode's repair
took away buffers that the other one needed. Behind the global route both modes are
repaired in one session, on the one route that detailed routing would follow.

Repair may take the kit's delay cells. On routed wires its margin is just under zero,
which leaves out the padding that it otherwise gives every end that meets hold within
its allowance for coupling. On the provisional views that padding took 1,422 ends and
some 1,800 cells in each mode.

=================================  ==========  ==========  ============
Figure                             Trial tree  Clock tree  Global route
=================================  ==========  ==========  ============
setup, func, SS (ps)               -212.0      -6.9        +15.4
setup, func, FF (ps)                           +141.7      +184.5
hold, func, SS (ps)                -556.5      +21.2       +31.6
hold, func, FF (ps)                            +8.5        +7.9
setup, shift, SS (ps)                          +246.1      +245.0
setup, shift, FF (ps)                          +349.5      +348.8
hold, shift, SS (ps)                           +10.8       +29.4
hold, shift, FF (ps)                           +0.2        +7.1
hold cells                         2,638       114         167
hold cells, share of cell area                 0.34%       0.47%
gcell edges over, final route                              1
cell area with taps (um2)                      2,737.9     2,754.0
=================================  ==========  ==========  ============

The trial's figures are in the flow's constraints, and its worst hold was a gating
check at ``u_control_mux``. In the capture mode the global route gives +14.5 ps of
setup and +26.3 ps of hold at SS, and +183.8 and +7.9 ps at FF. The slack of every
path group of the top in the
functional mode, at the global route and SS:

============================  ==========  =====  =======
Path group                    Worst (ps)  Paths  Failing
============================  ==========  =====  =======
slice 3 to the top turn       +456.9      1,848  0
top turn to slice 4           +189.8      1,848  0
slice 7 to the bottom turn    +454.4      1,848  0
bottom turn to slice 0        +178.2      1,848  0
tile inputs to the slices     +93.4       2,496  0
slices to the tile outputs    +149.0      2,112  0
``exchange_en`` port          +102.7      1      0
``exchange_en`` distribution  +327.3      8      0
``xrst_n`` distribution       +328.1      8      0
``presetn`` distribution      +9,496.7    8      0
============================  ==========  =====  =======

On the provisional views, with no slice insertion delay, the slices' pins and the
turn flops were balanced at about 600 ps, and the tile inputs then took 1,500 hold
cells (3.8% of the cell area), because the 5% derates open some 60 ps between the
reference register and a slice's pin on a tree that deep.

Open
----

Global routing behind the tree leaves one edge over by one track, so detailed routing
was not started. The ``scan_out`` ports met the functional budget in this run, but
they are the tightest paths of that mode: a chain of the east column ends at slice 7
and one of the bottom bank in the bottom turn, some 300 um from its port, and both
missed by up to 84 ps in the runs before it. Hold in shift is mended behind the global
route, but detailed routing repairs in the functional mode alone.

Not checked: detailed routing, DRC, extracted timing, flat timing with the slice's
netlist, IR drop, the spine's own shift simulation.
