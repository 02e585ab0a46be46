Setup and hold margins of release 1.1: trial builds
===================================================

As first built, on commit ``e11a8de``, the release 1.1 slice met setup at SS with
+8.4 ps in its whole sign-off run, where release 1.0 had +24.0 ps, and the top had
+55.8 ps against +82.7 ps. Three trial builds first asked the slice's flow for the margin
back, and none was kept. The cause at the top then led to the budget change that
release 1.1 now carries (commits ``3c00ccc`` and ``41ef2c6``).

First three trials, slice
-------------------------

Each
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

The top's margin
----------------

The top's worst setup path as first built runs from slice 3's last chain flip-flop to
``scan_out[40]`` in ``capture`` at SS. The slice's view gives that arc 535 ps from
``xclk``, where release 1.0's slice gave 412 ps. In the 1.1 slice the chain ends at
``u_ring.g_bit[31].stored[54]``, an ``SDFHx1`` that also drives its functional load, and
the repair had put two ``INVx1`` behind it: 135 ps more than the chain end of 1.0. The
slice met its own budget on that port with 73 ps to spare, because the slice timed its
``scan_out`` ports against 50% of the period, the same budget that the top gives its own
``scan_out`` ports behind them, and so left the top nothing for its port buffer and wire.

Fourth and fifth builds, both levels
------------------------------------

The fourth build gave the slice's ``xclk`` chain ends 60% of the period, so that the top
keeps 10% (91 ps), and took the read-data gates of ``views_check_trials.rst`` at the top.
Both levels were built from synthesis. The fifth build also gave the slice's repair on
routed wires a hold margin of 8 ps in place of 5 ps. A build between them, whose routed
repair aimed at 25 ps of setup, wrote the same layout as the fourth: that repair's moves
were taken back for too little gain.

========================  =======================================  ==========  =========  ===============
Build                     Change                                   Flow setup  Flow hold  Sign-off
========================  =======================================  ==========  =========  ===============
release 1.1, ``e11a8de``  none                                     +8.0 ps     +5.8 ps    +8.4 / +5.0 ps
``slice_scan_out_m4``     ``scan_out`` of ``xclk`` at 60%          +14.4 ps    +6.1 ps    +29.6 / +5.8 ps
``slice_hold_m4c``        as m4, routed repair keeps 8 ps of hold  +14.4 ps    +8.4 ps    +29.6 / +7.5 ps
========================  =======================================  ==========  =========  ===============

The flow columns are the slice's own timing of the final database in its flow
constraints; sign-off gives setup at SS and hold at FF over every mode, from a run of
the timing checks alone on m4 and from the whole run of the release on m4c. The routed
repair of m4c put five hold buffers on ring paths and changed no setup path. In m4 the
``xclk`` arc to ``scan_out[40]`` reads 474 ps. m4c is the slice of release 1.1 as
recorded on ``41ef2c6``, which rebuilt it byte for byte.

The top of that release, built on m4c's views, meets setup at SS with +75.2 ps
(``func``; release 1.0 +82.7 ps) and hold at FF with +7.1 ps (+9.2 ps). The slice's chain
ends no longer limit it: its worst setup path runs from a chain end of the bottom turn
bank, through six buffers across the die, to ``scan_out[117]``, and its worst hold paths
lie inside the top turn bank, as in the first build. The top's repair on routed wires
keeps a hold margin just under zero on purpose, since any margin from zero up pads every
end within the repair's allowance for coupling (some 1,800 cells at the global route,
``flow/exchange_spine/setup.tcl``), so the top's least hold stays where the draw leaves
it.

Trials at the top
-----------------

Two more builds of the top started from that release's build folder (commit
``41ef2c6``, the slice unchanged, 4 and 6 threads) and were judged by a run of the
sign-off command's timing checks alone.

=========================  ==================================================  ==========  ==========
Build                      Change                                              Setup, SS   Hold, FF
=========================  ==================================================  ==========  ==========
release 1.1, ``41ef2c6``   none                                                +75.2 ps    +7.1 ps
``spine_chain_ends_s1``    repair in ``func`` takes the output delay of the    +78.9 ps    +5.8 ps
                           ``xclk`` chain ends at 60% of the period
                           (``constraints/exchange_spine_func_repair.sdc``)
``spine_hold_s2``          as s1, and the repair on routed wires keeps 3 ps    not run     not run
                           of hold
=========================  ==================================================  ==========  ==========

In s1 the chain end of the bottom turn bank no longer limits (``scan_out[117]`` +83.8 ps
in ``func``), and the tile inputs into the slices take over at +78.9 ps in ``capture``;
the draw after the change put the worst hold paths back into the top turn bank, at
+5.8 ps. In s2 the routed repair padded every end within its allowance for coupling,
714 buffers in ``shift`` and 1,759 in ``func``, and its round failed in legalization
and was undone, so s2 wrote nearly the layout of s1 and its timing was not
run through the sign-off command. Neither change is in the
release, and the top's margin stays an open item (``signoff/pending``, row
``release_margin.top``).
