Slice setup margin: three trial builds
======================================

The release 1.1 slice meets setup at SS with +8.4 ps in its whole sign-off run, where
release 1.0 had +24.0 ps. Three trial builds asked the flow for the margin back. Each
started from the release 1.1 build of commit ``e11a8de`` (the same layout as that of
``62d6468``, 8 threads), changed one thing in the flow's hooks, rebuilt the slice from
the stage that the change touches and read the flow's own timing of the final database
(extracted, SS and FF together, ``flow/common/timing.tcl``) in the ``func`` and
``shift`` constraints. None of the trials changed a committed flow file, none reached a
sign-off run, and none of them is in the release.

The cause
---------

The two worst paths of the release build end at the registers of the ``xrst_n`` and
``exchange_en`` ports, beside their pins, under the ports' budget of 80% of the period
(``constraints/exchange_slice.sdc``). The budget counts from the mean clock arrival at
the registers, taken at the register whose arrival lies nearest to the mean at both
corners; in the flow's timing that is a spare flip-flop behind a data clock gate, whose
clock arrives at 294 ps at SS (sign-off's mean at SS is 274 ps). The two port registers
hang on an ungated branch of group clock 0 and see their clock at 252 ps, 42 ps before
that reference; the clock gates' own delay (35 ps) sets most of that gap. On the
``xrst_n`` path the repair at global routing put a hold buffer (``hold9194``, 27 ps),
which leaves that path at +9.1 ps in the flow's timing and +8.4 ps in sign-off. The
``exchange_en`` path has +19.1 ps. Both registers launch into paths with more than
110 ps of setup slack, and their inputs keep 19.5 and 26.3 ps of hold at FF.

The trials
----------

=====================  ===============================================  ============  ============
Trial                  Change                                           Setup, SS     Hold, FF
=====================  ===============================================  ============  ============
release build          none                                             +9.1 ps       +6.4 ps
``slice_margin_m1``    the repair on extracted wires after detailed     +17.9 ps      +6.4 ps
                       routing aims at 25 ps of setup slack in place
                       of 0 (rebuilt from detailed routing)
``slice_margin_m2``    as m1, and that repair also takes rounds of      +17.9 ps      +6.4 ps
                       small gains and may move the clocks of late
                       registers (rebuilt from detailed routing)
``slice_margin_m3``    as m1, and each of the two port registers gets   +12.4 ps      +2.8 ps
                       a buffer in its clock pin, right after the
                       tree is built, so that it captures later
                       (rebuilt from the clock tree)
=====================  ===============================================  ============  ============

Setup is the worst of the ``func`` and ``shift`` constraints at SS, hold the worst of
both at FF; the ``shift`` constraints kept +29.9 ps (m1, m2) and +41.0 ps (m3) of setup.

In m1 the repair upsized the ``xrst_n`` hold buffer and its register, and the path rose
to +17.9 ps; a second round found too little gain and was undone. m2 gave the same
layout figures: its extra rounds on the same endpoint and its move of late clocks were
undone for too little gain. In m3 the two delayed clocks moved the whole build to
another draw from the clock tree on: the port paths no longer limit, but ring outputs
fell to +12.4 ps (they had +28.8 ps), hold fell to +2.8 ps, and the repair after
detailed routing stopped in legalization and was undone, so that m3 shows the draw
before that repair.

What follows
------------

The slice's margin moves by some 15 ps from one draw of the flow to another, with the
same constraints and settings (release 1.0's +24.0 ps and this build's +8.4 ps are two
such draws). Asking the routed repair for a margin gains about 9 ps on this draw and
leaves the port paths short of 24 ps; a useful skew on the port registers needs the
legalization fault of m3 mended before it can be judged. The release keeps the layout
that was signed off, and the margin stays an open item of release 1.1
(``doc/release_1.1.rst``).
