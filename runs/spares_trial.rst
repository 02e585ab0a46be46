Spare cells and revision fields, trial builds
=============================================

The spare clusters and the revision tie pairs were first built in a scratch folder on
the working tree, each trial from the stage that it changed. The flow's own reports of
each trial decided the next. The slice was then built in ``build/`` from the commits
that hold the result and wrote the same final DEF and netlist as the last trial. The
top was built again with the scan-enable change of ``spine_scan_enable_order.rst``.

Spare flip-flops tied
---------------------

With every input of the spare flip-flops tied low, clock pin included, the slice's
placement reported::

  Warning: There are 46 unclocked register/latch pins.
    spare_00_flop_0/CLK
    spare_00_flop_1/CLK

Sign-off's check of the constraints refuses an unclocked register, so the clock pins
went on the tree.

Spare flip-flops on the group clocks
------------------------------------

Hung on the four group clock multiplexers themselves, the spare flip-flops made the tree
builder reach them from the group roots across the whole slice. The tree grew and
every register's clock came later, and the port budgets, which count from the mean
arrival, lost most of the slice's margin. Hung on the leaf net of the flip-flop nearest
each cluster, they joined the trees at their ends.

=====================================  =======  ===============  ========  ===============
Slice, final stage, flow's timing      Release  Group roots      Nearest   Nearest leaf and
                                       1.0                       leaf      registered revision
=====================================  =======  ===============  ========  ===============
clock tree buffers                     187      279              244       232
setup slack at SS (ps)                 18.1     2.7              16.8      23.0
hold slack (ps)                        7.0      5.1              8.2       5.6
xclk setup skew report (ps)            130.2    146.7            133.1
=====================================  =======  ===============  ========  ===============

Revision bits read through a gate
---------------------------------

The first revision field read each bit through an AND gate straight to ``apb_prdata``.
Synthesis kept the gates, but the timer takes the tie cells for constants, so the
slice's timing view had no arc for the bits that read 0. At the top those bits became
unconstrained endpoints::

  Warning: There are 4 unconstrained endpoints.
    apb_prdata[13]
    apb_prdata[14]
    apb_prdata[15]
    shift_clk_out

The revision is now registered with the other read data at both levels, and the top
is back to the one unconstrained endpoint of release 1.0 (``shift_clk_out``, the
forwarded clock).

Obstruction past the revision pair
----------------------------------

The first M2 obstruction of a pair reached 14 nm past its second tie cell into the
neighbour's area, and detailed routing ended with two violations::

  violation type: Short
    srcs: net:net2185 obstruction:
    bbox = (108.4990, 48.7440) - (108.5000, 48.7620) on Layer M2

A filler site east of every pair now holds the obstruction's end, and routing ends
clean at both levels. The first final wire of a bit ended at the other pin's centre,
and moving the via then also changed M2 by the via's cover, 5 nm past the wire's end.
The wire now reaches the cover's end, and the change moves only the V1 cut.

=====================================  ================================  ==============================
``make revision-change``               Wire to the pin's centre          Wire to the cover's end
=====================================  ================================  ==============================
layers that differ                     20/0 (M2, 1 shape), 21/0 (V1)     21/0 (V1, 2 shapes)
=====================================  ================================  ==============================

Other figures
-------------

The flow's drop estimate of the slice at the typical corner reads 0.491% on VDD and
0.503% on VSS, against 0.562% and 0.487% for release 1.0. A rerun of the slice and the
top after a change of names alone in ``flow/common/spares.tcl`` wrote the same final DEF
and netlist at both levels, and the build in ``build/`` wrote the same as the scratch
build.
