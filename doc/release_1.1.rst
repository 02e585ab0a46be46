Release 1.1
===========

Release 1.1 makes the base layers of both levels ready for a late change in the metal
layers alone, makes every build repeat, and adds a scan capture test against the RTL.
The outline, the pins and their order and the port lists of both levels are those of
release 1.0, so integration's floorplan and pin planning stand.

Status
------

Release 1.1 is commit ``41ef2c6``. ``make signoff`` ran from a clean clone of that
commit with an empty build folder and an empty HOME: it built both levels from the RTL,
signed each off in full (SIGNOFF PASS, 27 checks at the slice and 29 at the top) and
passed every own check but the flat timing in ``capture`` at FF, which misses hold by
0.3 ps on one path, as listed below. The release runs of the sign-off command then
passed at both levels on the same build (``runs/release_1.1.rst``). A first recording
on commit ``e11a8de`` failed the views check and kept less margin than release 1.0 at
both levels (``runs/release_1.1_e11a8de.rst``); the last three changes in the table
below followed from it. Release 1.0 (commit ``5f31f71``) stays buildable from its
commit, as the README says.

Changes against release 1.0
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 16 52 32

   * - Change
     - What
     - Checked by
   * - spare cells
     - 23 clusters of 17 cells in each slice and 14 at the top, 3,366 spares in all, inputs tied, outputs open, kept and fixed; the spare flip-flops on the leaf clock of their nearest flip-flop and in no chain (floorplan.rst, section "Spare cells")
     - ``make check-targets`` (share and reach), ``make check-floorplan`` (no spare in a notch, a channel or a chain), the whole runs
   * - revision fields
     - ``SLICE_ID`` bits 15:12 and ``SPINE_ID`` at 0xF00, 1 at both levels, each bit from a tie pair of its own, so that one V1 via sets the other value (interface.rst, floorplan.rst section "Revision fields")
     - bench runs ``apb`` and ``preset``, ``make revision-check``, ``make revision-change``
   * - repeatable build
     - the scan-enable tree takes its sinks and old buffers in name order, and the slice's placed DEF has a rule of its own
     - ``make repeat-check``
   * - scan capture test
     - load, two-pulse capture and unload on the final netlists, every captured bit against the RTL (scan.rst, section "Capture simulation")
     - ``make scan-capture-check``, ``make spine-scan-capture-check`` and their failing cases
   * - mutant 92
     - a test at the earliest exchange after ``scan_mode`` falls, and the ``mode_pulse`` run under the stimulus that the specification forbids
     - bench run ``scan``, ``make bench-mode-pulse``, ``make bench-selftest``
   * - scan input buffers
     - every ``scan_in`` port of the slice has a held buffer
     - the slice's whole run (``electrical``)
   * - views against 1.0
     - the outline, the pins, their order and the ports of both levels' views
     - ``make views-compare``
   * - read-data gates
     - the APB fan-out takes each slice's read data through an AND2 of its own while that slice's ``apb_pready`` is high (``rtl/read_mask.sv``), so that no OR gate of the top sees two slices' constant revision registers
     - ``make views-check`` (``runs/views_check_trials.rst``), the bench and the equivalence check of the whole runs
   * - slice ``scan_out`` budget
     - the slice's ``xclk`` chain ends are timed against 60% of the period, which leaves the top 10% for its port buffer and wire (spec.rst, section "Port budgets")
     - the whole runs; the top's setup slack went from +55.8 to +75.2 ps (``runs/margin_trials.rst``)
   * - slice routed hold margin
     - the slice's repair on routed wires keeps 8 ps of hold, the earlier repairs 5 ps
     - the slice's whole run: hold +7.5 ps at FF

The RTL changes for the revision fields (commits ``d83faa0`` and ``5824024``) and for
the read-data gates that keep their zero bits apart (commit ``108f1f5``). The
specification now holds ``scan_mode`` low for at least four ``xclk`` cycles once
lowered (spec.rst, section "Scan clock controller").

Open items
----------

* The ``pclk`` chain of each slice has 31 flip-flops against 50 and 51 in the 51 ``xclk``
  chains, which misses the 2% balance (``signoff/pending``).
* Flat timing in ``capture`` at FF misses hold by 0.3 ps on one tile input into slice 6
  (``tile_rx_sel[330]``), whose register is clocked 43 ps after the mean arrival from
  which the input's minimum delay counts; ``func`` keeps +1.6 ps there, and the top's
  sign-off, which reads the slice through its views, passes. The first recording kept
  +6.0 ps. A trial build whose functional repair kept 20 ps of margin on the tile inputs,
  in place of 15 ps, read +4.1 ps there and is not in the release
  (``signoff/pending``, ``runs/release_1.1.rst``).
* The top meets timing with less margin than in release 1.0: setup +75.2 ps at SS
  (+82.7 ps in 1.0) and hold +7.1 ps at FF (+9.2 ps). The slice's chain ends no longer
  limit it. A repair in ``func`` with the top's chain ends 10% tighter reached +78.9 ps
  and lost hold (+5.8 ps), and a routed hold margin of 3 ps padded every end within the
  repair's allowance for coupling until its round failed and was undone; neither is in
  the release (``runs/margin_trials.rst``, ``signoff/pending``). The slice keeps the
  margins of release 1.0 (+29.6 and +7.5 ps).
* Mutant 92 survives sign-off, since no stimulus that the specification allows shows it.
* Not verified: the slice bench's ``shift`` run on a netlist, and capture at speed. There
  is no ATPG pattern set and no fault coverage figure.
* The IR drop is static.
