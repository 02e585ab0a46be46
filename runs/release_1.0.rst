Release 1.0: make signoff from a clean checkout, and the release runs
=====================================================================

This record backs release 1.0 (``doc/release_1.0.rst``). Every figure of the README's
status table was compared with this run, line by line, at the end of this record.

The run
-------

Commit ``5f31f71`` was cloned into an empty folder with no ``build`` folder or link,
beside a read-only copy of the specification's lock, and run with an empty HOME and the
thread count pinned::

  git clone <repository> clone && cd clone
  HOME=<empty folder> make signoff THREADS=8

``make signoff`` (``mk/signoff.mk``) builds both levels from the RTL to GDS and their
hand-off views, runs the sign-off command in full with ``--record`` at the slice and then
at the top, and then the project's own checks, each as a step that is written to
``build/signoff_steps.txt`` as passed or failed. It fails at the end if any step failed.

The run started at 22:58 and ended at 02:43, after 225 minutes (3 h 45 min), with every
step passed and exit status 0. From 00:57 the slice's release run (below) ran beside the
project's own checks, which the sign-off command's whole runs never did, so the flat
timing steps took longer than alone.

=========================================  =========  ======  =========================================
Step                                       Ended      Took    Result
=========================================  =========  ======  =========================================
slice, synthesis to GDS                    23:01      3 min   27,089 placed cells
top, synthesis to GDS                      23:07      6 min   18,793 placed cells
views of both levels (``views``)           23:10      3 min   pass; views check PASS at SS and FF
slice, whole sign-off, ``--record``        23:52      42 min  SIGNOFF PASS, 27 checks passed
top, whole sign-off, ``--record``          00:57      65 min  SIGNOFF PASS, 29 checks passed
floorplan and scan check                   00:57      1 min   pass: 0 failed, 1 open (``pclk`` chain)
target check                               00:58      1 min   pass: 7 of 7
flat timing, ``func``, SS and FF           01:19      22 min  pass: setup +65.4 ps, hold +5.5 ps (FF)
flat timing, ``capture``, SS and FF        01:40      21 min  pass: setup +65.4 ps, hold +6.3 ps (FF)
flat timing, ``shift``, SS and FF          02:12      32 min  pass: setup +248.9 ps, hold +7.9 ps (FF)
scan shift simulation, slice               02:12      1 min   SCAN PASS: 52 chains, 8,043 bit checks
scan shift simulation, whole spine         02:18      6 min   SPINE SCAN PASS: 128 chains, 106,039 bit
                                                              checks; first phase 6.25 ns after the port
IR drop in shift                           02:35      16 min  PASS: 0.267% (1.867 mV, VSS, top's cells)
IR maps of both levels                     02:35      1 min   four pictures, redrawn on 5f31f71
views check                                02:37      2 min   PASS: no port more than 1 ps above flat
shift-mode timing report                   02:43      6 min   pass; the same slacks as before
=========================================  =========  ======  =========================================

The views' ``source.txt`` of this build::

  commit 5f31f717cdddaf8414061978590f025f3fddf61e
  working tree clean
  one SPEF a level for SS, TT and FF: the kit has one set of extraction rules
  48a5ffe1c0be4b3c62b9e7a8a42f006478cb7e34a371894a71b28fceb26dad03  build/flow/exchange_slice/final.odb
  c000c21958727bb079e23e4fb9d04829c782686b58ea489cfe5fe28904105aa6  build/flow/exchange_spine/final.odb

Both databases have the hashes of the build that the earlier whole runs signed off, and
both final DEFs are the same bytes as those of the slice of commit 7b58bdd and the top
built on commit 54e1a64. The manifest of the views is ``release_1.0_manifest.sha256``,
copied unchanged from ``build/views/manifest.sha256``. Against the earlier build of the
views only the two SPEF files, whose header carries the time they were written, and
``source.txt`` differ.

Both whole runs wrote their 16 figures to ``runs/signoff.csv`` unchanged. The run
rewrote five committed files, which this record's commit carries: the four IR maps,
whose text now names the tree of 5f31f71, and ``shift_timing.rst``, whose only changed
line names that commit.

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
top's levels check read the slice's run of the same GDS.

Release runs
------------

After the whole runs, on the same build folder, the slice and then the top::

  signoff run signoff/exchange_slice.toml --release -j 7 --out build/signoff_release/exchange_slice
  signoff run signoff/exchange_spine.toml --release -j 7 --out build/signoff_release/exchange_spine

The slice's run took 52 minutes::

  SIGNOFF PASS exchange_slice: 28 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, faults

At a release the mutants and coverage count the design's own bench alone. For the slice
that is the spine bench, through which the slice is tested where it stands: 29 of 30
and 18 of 20 caught (bars 85% and 70%), survivors 7, 98 and 102, which the slice's
extra bench catches (doc/verification.rst). Coverage stays at 100% of lines and
branches. The record check compared the run's 18 figures with ``runs/signoff.csv`` and
passed.

The top's run took 77 minutes::

  SIGNOFF PASS exchange_spine: 30 passed; not applicable: frozen, antenna, rebuilt,
  faults

Its levels check read ``build/signoff_release/exchange_slice/report.json``, the slice's
release run of the same GDS, which says PASS, and its power counted each slice with the
23.16 mW of that run: 211.9 mW, as recorded. This is the run that failed ``levels`` and
``record`` on the same layouts before the slice had a release run of its own
(``spine_signoff_second.rst``). Mutants 26 of 30 and 15 of 20 (bars 85% and 70%), with
the survivors that doc/verification.rst lists; coverage 100% of 155 lines and 53
branches. The record check compared its 18 figures with ``runs/signoff.csv`` and passed.

README figures against this run
-------------------------------

Each row of the README's status table, compared with the output of this run.

==================================  ===========================================  ======
README row                          This run                                     Same
==================================  ===========================================  ======
``xclk``, slice                     setup +24.0 ps (func, SS), hold +7.0 ps      yes
                                    (shift, FF), slack check of the whole run
``xclk``, top                       setup +82.7 ps (capture, SS), hold +9.2 ps   yes
                                    (FF), whole run
flat timing                         setup +65.4 ps (SS), hold +5.5 ps (func,     yes
                                    FF, ``tile_tx_data[1677]`` into slice 6)
receive throughput, latencies       100%, 2 and 1 cycles (bench figures)         yes
shift phase share                   26.1% (phase 0), floorplan check             yes
chain balance                       51 chains of 50 or 51, ``pclk`` chain of 27  yes
                                    open
scan shift, whole spine             128 chains, 106,039 bit checks, 6.25 ns      yes
hold buffers                        4.41% slice, 1.11% top, 4.12% all            yes
SLVT cells                          0.34% slice, 1.95% top, 0.47% all            yes
slice starting utilization          49.4%, floorplan check                       yes
routing layers                      held, floorplan check and routing check      yes
channels between slices             2.63 um stacked, 11.97 um centre             yes
outline                             6,057.5 um2 and 86,872.9 um2, goals check    yes
IR drop, slice                      0.57% VDD, 0.46% VSS                         yes
IR drop, top                        1.26% VDD, 1.40% VSS at 211.9 mW             yes
IR drop in shift                    0.27% (0.267%, VSS, the top's own cells)     yes
global-route overflow               not rerun as a figure: the flow of this run  --
                                    wrote the same final DEF as the runs that
                                    the row names
size                                235,505 = 8 x 27,089 + 18,793                yes
sign-off                            PASS 27 checks (slice), PASS 29 (top);       slice
                                    release: PASS 28 (slice), PASS 30 (top)      27, was
                                                                                 26
mutants, coverage                   30/30, 20/20 slice; 26/30, 15/20 top;        yes
                                    100% lines and branches
==================================  ===========================================  ======

The slice's whole run passes 27 checks where the run on the layout of commit 7b58bdd
passed 26: the limits then had no goal, and the goals check had nothing to judge. It
now judges the outline goal of 6,060 um2 and passes. The README now gives 27.
