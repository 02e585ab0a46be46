Release 1.1 first recorded on e11a8de: make signoff from a clean checkout, and the release runs
===============================================================================================

This record is of the first recording of release 1.1, on commit ``e11a8de``. Its views
check failed and both levels kept less margin than release 1.0, and release 1.1 was
recorded again on commit ``41ef2c6`` (``release_1.1.rst``). The README's status table of
that time was compared with this run, line by line, at the end of this record.

The run
-------

Commit ``e11a8de`` was cloned into an empty folder with no ``build`` folder or link,
beside a read-only copy of the specification's lock, on a machine with 15 cores, and
run with an empty HOME and the thread count pinned::

  git clone <repository> clone && cd clone
  HOME=<empty folder> make signoff THREADS=8

``make signoff`` (``mk/signoff.mk``) builds both levels from the RTL to GDS and their
hand-off views, runs the sign-off command in full with ``--record`` at the slice and then
at the top, and then the project's own checks, each as a step that is written to
``build/signoff_steps.txt`` as passed or failed, and fails at the end if any step failed.

The run started at 11:46 UTC and ended at 14:44, after 178 minutes. Every step passed
but one, the views check, which fails as ``signoff/pending`` lists it (row
``views_check``), so ``make`` ended with exit status 2. From 13:41 the slice's release
run (below) ran beside the project's own checks.

=========================================  =========  ======  =============================================
Step                                       Ended      Took    Result
=========================================  =========  ======  =============================================
slice, synthesis to GDS                    11:49      3 min   27,458 placed cells, 391 of them spares
top, synthesis to GDS                      11:55      6 min   17,927 placed cells, 238 of them spares
views of both levels (``views``)           11:56      1 min   pass
slice, whole sign-off, ``--record``        12:30      34 min  SIGNOFF PASS, 27 checks passed
top, whole sign-off, ``--record``          13:41      71 min  SIGNOFF PASS, 29 checks passed
floorplan and scan check                   13:41      1 min   pass: 0 failed, 1 open (``pclk`` chain)
target check                               13:41      1 min   pass; 234,225 cells of logic and 3,366
                                                              spares, 1.42%
scan shift simulation, slice               13:42      1 min   SCAN PASS: 52 chains, 8,039 bit checks
scan shift simulation, whole spine         13:49      7 min   SPINE SCAN PASS: 128 chains, 106,002 bit
                                                              checks
scan capture, slice, and failing cases     13:49      1 min   83,872 captured bits, 0 wrong; fails on the
                                                              crossbar fault and on one capture pulse
scan capture, spine, and failing cases     13:57      8 min   789,952 captured bits, 0 wrong; fails on the
                                                              turn bank fault and on one capture pulse
flat timing, ``func``, SS and FF           13:59      18 min  pass: setup +45.8 ps, hold +6.0 ps (FF)
flat timing, ``capture``, SS and FF        14:13      14 min  pass: setup +43.0 ps, hold +6.0 ps (FF)
IR drop in shift                           14:14      17 min  PASS: 0.332% (2.321 mV, VDD, top's cells)
IR maps of both levels                     14:14      1 min   four pictures, redrawn on e11a8de
views check                                14:16      2 min   FAIL as listed: ``apb_prdata[13]`` to
                                                              ``[15]``, up to 42.71 ps (setup) and
                                                              31.63 ps (hold) above flat timing
views against release 1.0, failing cases   14:16      1 min   pass: 15 of 15 items as in release 1.0;
                                                              each changed view fails on its item
shift-mode timing report                   14:24      8 min   pass; the same slacks as before
revision fields, metal change, failing     14:25      1 min   pass: both fields read 1; one V1 via
cases                                                         changes V1 alone at both levels
flat timing, ``shift``, SS and FF          14:30      17 min  pass: setup +250.0 ps, hold +6.0 ps (FF)
repeated builds                            14:41      11 min  PASS: final DEF and netlist of both levels
                                                              the same byte for byte
repeated builds, failing case              14:44      3 min   pass: fails on a second build that differs
=========================================  =========  ======  =============================================

The flat timing of each mode ran its two corners side by side in one lane, beside a
second lane with the simulations, the drop analysis, the views and the revision checks;
a step's time runs from the end of the step before it in its lane. The repeat check
built both levels twice more, at 8 threads, in folders of their own::

  repeat: PASS exchange_slice: final.def same (1490db50b8f9dd15), final.v same (046caf3ae5807d26)
  repeat: PASS exchange_spine: final.def same (d11f72f052cbfc28), final.v same (1e6ec2ce32defb15)

The views' ``source.txt`` of this build::

  commit e11a8de0a5d81c031294bb0aff6d66909013156c
  working tree clean
  one SPEF a level for SS, TT and FF: the kit has one set of extraction rules
  299629ac39373e8bf2c2a180fb13701c01c0a033ad3c7b32624b54b97c2a2242  build/flow/exchange_slice/final.odb
  0081454fd639cc884d9123781fe418db5d1501c3e42c9ca3710be14e64593c59  build/flow/exchange_spine/final.odb

The manifest of the views is ``release_1.1_e11a8de_manifest.sha256``, copied unchanged from
``build/views/manifest.sha256``.

Both whole runs wrote their 16 figures to ``runs/signoff.csv`` unchanged against those
of the earlier whole runs on the layouts of commit 62d6468
(``release_1.1_progress.rst``), and every own check gave the figures recorded there.
The run rewrote five committed files, which this record's commit carries: the four IR
maps, whose text now names the tree of e11a8de, and ``shift_timing.rst``, whose only
changed line names that commit.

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

The lock check compared both limits files with the specification's and passed. The
top's levels check read the slice's run of the same GDS, and its power counted each
slice with the 23.45 mW of that run: 212.19 mW.

Release runs
------------

After the whole runs, on the same build folder, the slice and then the top::

  signoff run signoff/exchange_slice.toml --release -j 7 --out build/signoff_release/exchange_slice
  signoff run signoff/exchange_spine.toml --release --out build/signoff_release/exchange_spine

The slice's run started at 13:41, beside the own checks, and took 70 minutes::

  SIGNOFF PASS exchange_slice: 28 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, faults

At a release the mutants and coverage count the design's own bench alone, which for the
slice is the spine bench: 29 of 30 mutants and 18 of 20 control mutants caught (96.7%
and 90.0%, bars 85% and 70%), survivors 7, 98 and 102, which the slice's extra bench catches
(doc/verification.rst). Coverage stays at 100% of lines and branches. The record check
compared the run's 18 figures with ``runs/signoff.csv`` and passed.

The top's run started at 14:51, once ``make signoff`` had ended, and took 78 minutes::

  SIGNOFF PASS exchange_spine: 30 passed; not applicable: frozen, antenna, rebuilt,
  faults

Its levels check read ``build/signoff_release/exchange_slice/report.json``, the slice's
release run of the same GDS, which says PASS, and its power counted each slice with the
23.45 mW of that run. Mutants 26 of 30 and 15 of 20 (86.7% and 75%, bars 85% and 70%),
with the survivors that doc/verification.rst lists (3, 11, 20 and 22; 92, 94, 96, 97
and 107); coverage 100% of 167 lines and 61 branches. The record check compared its 18
figures with ``runs/signoff.csv`` and passed.

Views check
-----------

After the run, the views check's flat and view sides were run again on the same build
with path and delay reports for ``apb_prdata[12]``, ``[13]`` and ``[15]``, in each mode
apart. On ``apb_prdata[13]`` the worst setup path runs from slice 3's revision register
through the slice's output buffer and three OR gates of the top in both modes, with the
same slews at every gate input. Flat timing in ``func`` adds to each of the three OR
gates a delay for inputs that switch together (14.4, 11.3 and 15.2 ps), and flat timing
in ``capture`` adds none:

==============================  ===============  ===============
``apb_prdata[13]``, SS          setup slack      hold slack
==============================  ===============  ===============
flat, ``func``                  8965.7 ps        634.5 ps
flat, ``capture``               9009.1 ps        651.7 ps
spine Liberty view              9007.6 ps        650.9 ps
==============================  ===============  ===============

``apb_prdata[15]`` reads the same way (8960.8, 9004.9 and 9003.5 ps of setup slack).
The view, written with ``scan_mode`` free, has the capture-mode delays on these three
bits, and the check, which takes the worse of the two modes on the flat side, finds it
optimistic. A trial view of the SS corner, written from the same build with
``scan_mode`` held at 0 in an otherwise unchanged views constraint file, read the same
42.71 ps on ``apb_prdata[15]``: the layout tool's view writer leaves the delay for inputs
that switch together out in either mode. That trial view also lost the paths through
the capture gate, so that 4,615 port checks at the tile ports and ``exchange_en`` read up to 31.6 ps above
flat timing; it is no candidate for the hand-off. The reading in ``release_1.1_progress.rst``, a sharper edge from the slice
view's output model, does not hold: the slice's buffer gives the same slew in both
modes. ``signoff/pending`` carries the new reading. Why the delay for inputs that switch
together falls on these three bits alone was not found.

README figures against this run
-------------------------------

Each row of the README's status table against this run:

* ``xclk`` at the slice: the whole and release runs give setup +8.366 ps (``func`` and
  ``capture``, SS) and hold +5.020 ps (``shift``, FF); at the top +55.82 ps
  (``capture``, SS) and +7.007 ps (FF).
* Flat timing: setup +43.0 ps (``capture``, SS, to ``scan_out[40]``), hold +6.0 ps (FF,
  inside slice 0 in ``func``).
* Bench figures: throughput 100%, local latency 2 cycles, hop latency 1 cycle, in the
  whole and release runs of both levels.
* Floorplan and scan check: phase 0 at 26.3%, 46 spare flip-flops apart; 52 chains of
  31 to 51 in each slice, the ``pclk`` chain open; slice utilization 49.4%; channels
  2.63 and 11.97 um; routing layers M2 to M6 and M2 to M7.
* Target check: hold buffers 4.07%, 0.59% and 3.77%; SLVT 0.29%, 1.16% and 0.35%; 391
  and 238 spares (1.42% and 1.33%), 3,366 in all; reach 16.7 um (slice), 20.2 um (turn
  regions) and 117.2 um (beside the slices); 234,225 cells of logic, 0.3% below the
  plan.
* Scan: 128 chains and 106,002 bit checks through the whole spine; 83,872 and 789,952
  captured bits with 0 wrong.
* Revision fields: both read 1; the changed via changes V1 alone at both levels.
* Outline: die areas of 6,057.5 and 86,872.9 um2; the views check against release 1.0
  passes its 15 items.
* IR drop: slice 0.471% (VDD) and 0.501% (VSS); top 1.282% and 1.414% at 212.19 mW; in
  shift 0.332%.
* Global-route overflow: 18 gcell edges in the slice's and 2 in the top's congestion
  report after the tree.
* Repeated builds: both levels the same.
* Sign-off: the whole and release runs as above.
