Scan enable tree and repeated builds
====================================

Release 1.0 lists the top's scan-enable tree as legalized differently by two runs on
the same input. Run again on one copy of the release's stitched top
(``4_stitch.odb``), the stage gave the same DEF every time, 42 runs in all: at 1, 2, 4,
8 and 15 threads, with eight threads held to one or two cores, with two runs sharing
two cores, with other allocator settings and without address randomization, and with
the slice's older timing views. Its DEF was also that of the build whose final layout was released. The
top's stages from ``4_stitch`` to ``final`` run twice side by side (340 s and 346 s)
wrote the same database, DEF and netlist at every stage, and the same GDS.

The stage's result depends on something that the netlist and the placement do not
show: the order in which the database lists the pins of the enable's nets. The tree's
median split sorts loads by one coordinate and keeps the incoming order among equal
ones, and 3,695 of the 3,808 sinks share a row with another sink of the same cell. A
copy of the stitched top whose enable nets list their pins in reverse order, with the
same netlist and placement, gave this::

  tree buffers 318 and 318; with the same loads 265; of these placed differently 6
  other cells placed differently 87

Of the 53 buffers with other loads, 49 are leaves and 4 are branches. The six with the
same loads moved by one site or one or two rows in the legalization that follows
each level (``scan_enable_branch12552`` from x 155.736 to 155.682 um, for example).
The removal of the old buffers also depended on that order: a net was deleted only if
it had no pins left, so a net that still fed a later buffer stayed behind, and the
release top carries 94 nets without pins (``net11059`` and others).

The stage now takes the sinks in pin-name order and the old buffers in instance-name
order, and deletes the old nets after every old buffer is gone.

======================================  ====================  ====================
Item                                    Release 1.0 stage     Name order
======================================  ====================  ====================
DEF, release input and reversed pins    differ                same
nets without pins after the stage       94                    0
buffers (leaf, branch, group, trunk)    260, 44, 8, 6         260, 44, 8, 6
worst slew in the tree, SS              131.7 ps              131.7 ps
insertion delay, SS                     210.9 to 573.9 ps     210.9 to 572.1 ps
final WNS / hold, flow, ``func``        +43.9 / +9.8 ps       +23.4 / +7.9 ps
final WNS / hold, flow, ``shift``       +245.3 / +5.5 ps      +245.2 / +10.3 ps
======================================  ====================  ====================

The final figures are the flow's own timing (``final.func.timing.txt`` and
``final.shift.timing.txt``) of two builds of release 1.0's commit (dad62d4), without and
with the change. The tree is another draw, so the top's layout differs from the release
throughout. Sign-off was not run on those two builds. On the release 1.1 tree the
change gives the top whose sign-off is recorded in ``spine_signoff_1.1.rst``.

``make repeat-check`` on the change took 10 minutes and passed both levels, and the
other 69 stage outputs of its two builds were the same as well. On the tree with the
spare cells and the revision fields (commit 85a74bd with the change, which is commit
7b0faa4) it passed again in 11 minutes, with all 69 stage outputs the same. ``make repeat-check-selftest`` reported the mirrored filler::

  repeat: FAIL exchange_slice: final.def differs from line 301, final.v same (222f84f107a23cfe), first differing stage final

What went unchecked: the original difference was not seen again, so its trigger is
inferred, not shown. Builds at different thread counts were compared for this one stage
only. The detailed router's time limit of 5,400 s was never reached here, and a run that
reaches it would end on time, not on a repeatable state.
