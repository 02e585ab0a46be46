Release 1.1: make signoff from a clean checkout, and the release runs
=====================================================================

This record backs release 1.1 (``doc/release_1.1.rst``) on commit ``41ef2c6``. A first
recording on commit ``e11a8de`` (``release_1.1_e11a8de.rst``) left the views check
failing and both levels with less margin than release 1.0. Against that tree, this one
adds the read-data gates of the APB fan-out (``views_check_trials.rst``), gives the
slice's ``xclk`` chain ends 60% of the period and its routed repair a hold margin of
8 ps (``margin_trials.rst``). Every figure of the README's status table was compared
with this run, at the end of this record.

The run
-------

Commit ``41ef2c6`` was cloned into an empty folder with no ``build`` folder or link,
beside a read-only copy of the specification's lock, on a machine with 15 cores, and
run with an empty HOME and the thread count pinned::

  git clone <repository> clone && cd clone
  HOME=<empty folder> make signoff THREADS=8

The run started at 18:41 UTC and ended at 21:26, after 165 minutes. Every step passed
but one, the flat timing in ``capture`` at FF, which fails by 0.3 ps on one path as
``signoff/pending`` lists it (row ``flat_timing.capture.ff.tile_inputs``), so ``make``
ended with exit status 2. A CI trial of the same commit ran beside the first 22 minutes,
and from 20:39 the slice's release run ran beside the project's own checks. Times in
the table are the modification times of each step's last output.

=========================================  =========  ======  =============================================
Step                                       Ended      Took    Result
=========================================  =========  ======  =============================================
slice, synthesis to GDS                    18:44      3 min   27,438 placed cells, 391 of them spares
top, synthesis to GDS                      18:50      6 min   18,654 placed cells, 238 of them spares
views of both levels (``views``)           18:51      1 min   pass
slice, whole sign-off, ``--record``        19:34      43 min  SIGNOFF PASS, 27 checks passed
top, whole sign-off, ``--record``          20:39      65 min  SIGNOFF PASS, 29 checks passed
floorplan and scan check                   20:39      1 min   pass: 0 failed, 1 open (``pclk`` chain)
target check                               20:40      1 min   pass: 16 of 16; 234,792 cells of logic and
                                                              3,366 spares, 1.41%
scan shift simulation, slice               20:40      1 min   SCAN PASS: 52 chains, 8,039 bit checks
scan shift simulation, whole spine         20:45      5 min   SPINE SCAN PASS: 128 chains, 106,002 bit
                                                              checks
scan capture, slice, and failing cases     20:46      1 min   83,872 captured bits, 0 wrong; fails on the
                                                              crossbar fault and on one capture pulse
scan capture, spine, and failing cases     20:49      3 min   789,952 captured bits, 0 wrong; fails on the
                                                              turn bank fault and on one capture pulse
flat timing, ``func``, SS and FF           20:51      12 min  pass: setup +57.4 ps, hold +1.6 ps (FF)
flat timing, ``capture``, SS and FF        21:01      10 min  FAIL as listed: setup +58.1 ps, hold
                                                              -0.3 ps at FF (``tile_rx_sel[330]`` into
                                                              slice 6)
IR drop in shift                           21:03      14 min  PASS: 0.236% (1.649 mV, VDD, top's cells)
IR maps of both levels                     21:04      1 min   four pictures, redrawn on 41ef2c6
views check                                21:06      2 min   PASS: no port more than 1 ps above flat
                                                              timing at SS and FF
views against release 1.0, failing cases   21:06      1 min   pass: 15 of 15 items as in release 1.0;
                                                              each changed view fails on its item
shift-mode timing report                   21:12      6 min   pass
flat timing, ``shift``, SS and FF          21:14      13 min  pass: setup +250.0 ps, hold +7.1 ps (FF)
revision fields, metal change, failing     21:15      3 min   pass: both fields read 1; one V1 via
cases                                                         changes V1 alone at both levels
repeated builds                            21:23      8 min   PASS: final DEF and netlist of both levels
                                                              the same byte for byte
repeated builds, failing case              21:26      3 min   pass: fails on a second build that differs
=========================================  =========  ======  =============================================

The flat timing of each mode ran its two corners side by side in one lane, beside a
second lane with the simulations, the drop analysis, the views and the revision checks;
a step's time runs from the end of the step before it in its lane. The repeat check
built both levels twice more, at 8 threads, in folders of their own::

  repeat: PASS exchange_slice: final.def same (ee6004a61dfd95d3), final.v same (cfd32ca2dda408c4)
  repeat: PASS exchange_spine: final.def same (47bf07c87d18d047), final.v same (0fbcc63f048e54ca)

The slice's final DEF is also the same, byte for byte, as that of the trial build
``slice_hold_m4c`` (``margin_trials.rst``). The views' ``source.txt`` of this build::

  commit 41ef2c67f66decef70bf216b2bed8917569aee3e
  working tree clean
  one SPEF a level for SS, TT and FF: the kit has one set of extraction rules
  d91efb58c1216204ac63e6cf6b9921d5ea3378db92c1e4f126b02995de2538ec  build/flow/exchange_slice/final.odb
  cfa9ab87e03cbf9e0c0f44095760af72e9e26f41a67599d5a400c5da207f749e  build/flow/exchange_spine/final.odb

The manifest of the views is ``release_1.1_manifest.sha256``, copied unchanged from
``build/views/manifest.sha256``. The run rewrote six committed files, which this
record's commit carries: ``signoff.csv``, the four IR maps and ``shift_timing.rst``.
``spine_routed.png`` was drawn from the same build afterwards (``make
runs/spine_routed.png``).

Whole runs
----------

``make signoff-slice`` and ``make signoff-spine`` run::

  signoff run signoff/exchange_slice.toml --record --out build/signoff_full/exchange_slice
  signoff run signoff/exchange_spine.toml --record --out build/signoff_full/exchange_spine

Their verdicts::

  SIGNOFF PASS exchange_slice: 27 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, faults, record
  SIGNOFF PASS exchange_spine: 29 passed; not applicable: frozen, antenna, rebuilt,
  faults, record

=============================  ======================  ======================
Figure                         Slice                   Top
=============================  ======================  ======================
setup slack, SS                +29.6 ps (func)         +75.2 ps (func)
hold slack, FF                 +7.5 ps (shift)         +7.1 ps (every mode)
IR drop, VDD and VSS           0.45% and 0.48%         1.27% and 1.41%
power at the workload, TT      23.43 mW                214.37 mW
cell area                      3,560.0 um2             2,563.3 um2 (own cells)
mutants, whole and control     30 of 30, 20 of 20      26 of 30, 15 of 20
coverage, lines and branches   100%, 100%              100%, 100%
=============================  ======================  ======================

The lock check compared both limits files with the specification's and passed. The
top's levels check read the slice's run of the same GDS, and its power counted each
slice with the 23.43 mW of that run. The top's worst setup path runs from a chain end
of the bottom turn bank to ``scan_out[117]``; the slice's chain ends, which limited the
first recording at +55.8 ps, now keep more. The top's survivors are mutants 3, 12, 21
and 23 of the whole draw and 92, 94, 96, 97 and 107 of the control draw, the same
mutants as before under new numbers (doc/verification.rst).

Release runs
------------

After the whole runs, on the same build folder, the slice and then the top::

  signoff run signoff/exchange_slice.toml --release -j 7 --out build/signoff_release/exchange_slice
  signoff run signoff/exchange_spine.toml --release --out build/signoff_release/exchange_spine

The slice's run started at 20:39, beside the own checks, and took 43 minutes::

  SIGNOFF PASS exchange_slice: 28 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, faults

At a release the mutants and coverage count the design's own bench alone, which for the
slice is the spine bench: 29 of 30 mutants and 18 of 20 control mutants caught (96.7%
and 90.0%, bars 85% and 70%), survivors 7, 98 and 102, which the slice's extra bench
catches (doc/verification.rst). Coverage stays at 100% of lines and branches. The record
check compared the run's 18 figures with ``runs/signoff.csv`` and passed.

The top's run started at 21:26, once ``make signoff`` had ended, and took 64 minutes::

  SIGNOFF PASS exchange_spine: 30 passed; not applicable: frozen, antenna, rebuilt,
  faults

Its levels check read ``build/signoff_release/exchange_slice/report.json``, the slice's
release run of the same GDS, which says PASS, and its power counted each slice with the
23.43 mW of that run: 214.4 mW. Mutants 26 of 30 and 15 of 20 (86.7% and 75%, bars 85%
and 70%), with the survivors 3, 12, 21 and 23 and 92, 94, 96, 97 and 107; coverage 100%
of 167 lines and 61 branches. The record check compared its 18 figures with
``runs/signoff.csv`` and passed.

Margins against release 1.0
---------------------------

===================  ============  =====================  ==========================
Figure               Release 1.0   1.1 on ``e11a8de``     1.1 on ``41ef2c6``
===================  ============  =====================  ==========================
slice setup, SS      +24.0 ps      +8.4 ps                +29.6 ps
slice hold, FF       +7.0 ps       +5.0 ps                +7.5 ps
top setup, SS        +82.7 ps      +55.8 ps               +75.2 ps
top hold, FF         +9.2 ps       +7.0 ps                +7.1 ps
===================  ============  =====================  ==========================

The slice keeps the margins of release 1.0. The top does not, and stands in
``signoff/pending`` (row ``release_margin.top``) with the two trials that followed
(``margin_trials.rst``).

Flat timing in capture at FF
----------------------------

On this build flat timing in ``capture`` at FF reads -0.3 ps of hold on
``tile_rx_sel[330]`` into ``u_slice_6/u_select.g_copy[0].moved[6]``, whose register
sits behind the select's clock gate at 390.2 ps, 43 ps after the mean arrival of
347.1 ps from which the input's minimum delay of zero counts. ``func`` at FF keeps
+1.6 ps on the same path, and the top's own sign-off, which times the tile inputs
through the slice's views, passes them. The first recording kept +6.0 ps here. The
top's functional repair takes the tile inputs' minimum delay 15 ps earlier
(``constraints/exchange_spine_func_repair.sdc``), which this draw left 0.3 ps short in
``capture``.

One trial build (``spine_tile_hold_f1`` in ``flow_runs.csv``) started from this build
folder and gave the top's repair in ``func`` 20 ps of margin there in place of 15 ps,
rebuilding the top from its functional repair (4 threads). Flat timing of its layout,
on parasitics from the sign-off command's extraction and the slice of this release,
reads hold +4.1 ps in ``capture`` at FF and +5.7 ps in ``func`` at FF, both on
``tile_rx_sel[331]`` into slice 6, and passes. Its sign-off timing was not run, and it is
not in the release.

README figures against this run
-------------------------------

Each row of the README's status table against this run:

* ``xclk`` at the slice: the whole and release runs give setup +29.594 ps (``func`` and
  ``capture``, SS) and hold +7.505 ps (``shift``, FF); at the top +75.2 ps (``func``,
  SS) and +7.064 ps (FF).
* Flat timing: setup +57.4 ps (``func``, SS, to ``scan_out[117]``), hold -0.3 ps (FF,
  ``capture``, into slice 6) and +1.6 ps in ``func``.
* Bench figures: throughput 100%, local latency 2 cycles, hop latency 1 cycle, in the
  whole and release runs of both levels.
* Floorplan and scan check: phase 0 at 26.3%, 46 spare flip-flops apart; 52 chains of
  31 to 51 in each slice, the ``pclk`` chain open; slice utilization 49.4%; channels
  2.63 and 11.97 um; routing layers M2 to M6 and M2 to M7.
* Target check: hold buffers 4.53%, 0.98% and 4.21%; SLVT 0.21%, 0.75% and 0.25%; 391
  and 238 spares (1.43% and 1.28%), 3,366 in all; reach 16.6 um (slice), 20.2 um (turn
  regions) and 98.8 um (beside the slices); 234,792 cells of logic, 0.1% below the plan.
* Scan: 128 chains and 106,002 bit checks through the whole spine; 83,872 and 789,952
  captured bits with 0 wrong.
* Revision fields: both read 1; the changed via changes V1 alone at both levels.
* Outline: die areas of 6,057.5 and 86,872.9 um2; the views check against release 1.0
  passes its 15 items.
* IR drop: slice 0.448% (VDD) and 0.484% (VSS); top 1.273% and 1.415% at 214.37 mW; in
  shift 0.236%.
* Global-route overflow: 68 gcell edges in the slice's and 1 in the top's congestion
  report after the tree, one track over but for one of three at the slice; both routed
  with no violation.
* Repeated builds: both levels the same.
* Sign-off: the whole and release runs as above.
