Second whole sign-off of the top
================================

The top was rebuilt from its floorplan on the redrawn power grid
(``spine_power_grid.rst``), with the scan enable's own buffer tree, the hold margins of
the functional repair on the tile inputs and on ``exchange_en``, and the slice's timing
views written on the parasitics that sign-off extracts. The slice's layout did not
change: rebuilt on the same tree it wrote the same DEF and netlist, and the top was
signed off against the slice's signed-off GDS and its new views::

  signoff run signoff/exchange_spine.toml -j 10 -D build=build/frozen/exchange_spine_e \
    -D slice_build=build/frozen/exchange_slice_v2 --record --out build/signoff_full/exchange_spine

The layout is that of the flow at commit 54e1a64. Before the run the top's rows of
``signoff/pending`` for ``ir``, ``drc``, ``electrical`` and ``gatesim`` were removed.

A first run, on the top built one commit earlier (5ad7ea2), passed everything it had
reached after 16 minutes but one timing item, and was stopped::

  fail hold/func/FF: -0.001766 ns (at least 0), exchange_en to exchange_phase$_DFF_P_/D
  fail hold/capture/FF: -0.004396 ns (at least 0), exchange_en to exchange_phase$_DFF_P_/D

The first register of ``exchange_en`` is clocked behind the top's control multiplexer,
59 ps after the register from which the port's budget counts, and flat timing of the
same layout read the path at -15.6 ps (``func``) and -16.9 ps (``capture``). The
functional repair now takes the port's minimum input delay 25 ps earlier
(``constraints/exchange_spine_func_repair.sdc``), and the next top passed it.

Verdict
-------

The run took 56 minutes, about half of it in the drc check's windows and the port
audits of the three modes::

  SIGNOFF PASS exchange_spine: 29 passed; not applicable: frozen, antenna, rebuilt,
  faults, record

The levels check reads the slice's passing run on the same GDS, and the run wrote its
16 figures to ``runs/signoff.csv``.

Figures
-------

=============================  ===================  ===================
Item                           First run (2ee70be)  This run (54e1a64)
=============================  ===================  ===================
setup, SS (worst mode)          +73.4 ps (capture)   +82.7 ps (capture)
hold, FF                        +6.3 ps              +9.2 ps
static drop, VDD                20.97%               1.26%
static drop, VSS                6.78%                1.40%
V6 spacing markers              21,040               0
scan-enable slew, SS            0.434 ns (51 pins)   within 0.32 ns
bench scan run on the netlist   fails                22 of 22 pass
power at workload, TT           210.0 mW             211.9 mW
top's own cell area             2,441.7 um2          2,547.6 um2
=============================  ===================  ===================

The drc check ran on 178 of the die's 888 windows, as in every whole run, and found no
marker outside the 14 rules that stock blocks break too. The ``ir`` check reads the
crossings under each bump as its sources, and the worst points lie at a slice's pin
(VDD) and at the bottom turn bank (VSS).

Checks of the project on the same layouts
-----------------------------------------

On the same layouts (the slice of 7b58bdd and the top of 54e1a64):

* ``make flat-timing`` passes in every mode at SS and FF, with +5.5 ps of hold at FF as
  the least margin (doc/verification.rst).
* ``make spine-scan-shift-check`` on both final netlists: SPINE SCAN PASS, 128 chains and
  106,039 bit checks, the first phase 6.25 ns after each rise of the ``scan_en`` port.
* ``make shift-ir``: 0.27% on VSS at the top's own cells, against 3% (doc/floorplan.rst).
* ``make check-targets``: 7 of 7 pass, 235,505 placed cells.
* ``make check-floorplan``: 0 failed, one open, the ``pclk`` chain of 27 listed in
  ``signoff/pending``.
* ``make views`` and ``make views-check``: the spine's Liberty reads no port more than
  1 ps above flat timing at SS and FF.

A release run of the top on the same layouts (``signoff run signoff/exchange_spine.toml
--release -j 8`` with the same folders, 58 minutes) passed 28 checks and failed two::

  FAIL  levels       fail exchange_slice: no run of its own has judged this GDS
  FAIL  record       fail power_mw: 26.643, recorded as 211.89 (within 4.24)

At a release the levels check finds no release run of the slice on its GDS, and without
it the slices' power is not counted, which the record check then sees. The slice's own
release run has to come first.

Not done in this record: ``make signoff`` from a clean checkout with an empty build
folder, and the release runs of both levels in order. Both ran later on the same
layouts, with SIGNOFF PASS at both levels (``release_1.0.rst``).
