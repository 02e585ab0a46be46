Release 1.1
===========

Release 1.1 makes the base layers of both levels ready for a late change in the metal
layers alone, makes every build repeat, and adds a scan capture test against the RTL.
The outline, the pins and their order and the port lists of both levels are those of
release 1.0, so integration's floorplan and pin planning stand.

Status
------

Release 1.1 is commit ``e11a8de``. ``make signoff`` ran from a clean clone of that
commit with an empty build folder and an empty HOME: it built both levels from the RTL,
signed each off in full (SIGNOFF PASS, 27 checks at the slice and 29 at the top) and
passed every own check but the views check, which fails as listed below. The release
runs of the sign-off command then passed at both levels on the same build
(``runs/release_1.1.rst``). The layouts are those of the earlier whole runs
(``runs/release_1.1_progress.rst``): both runs wrote the same figures. Release 1.0
(commit ``5f31f71``) stays buildable from its commit, as the README says.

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

The RTL changes once for the revision fields (commits ``d83faa0`` and ``5824024``). The
specification now holds ``scan_mode`` low for at least four ``xclk`` cycles once
lowered (spec.rst, section "Scan clock controller").

Open items
----------

* The ``pclk`` chain of each slice has 31 flip-flops against 50 and 51 in the 51 ``xclk``
  chains, which misses the 2% balance (``signoff/pending``).
* The spine's Liberty views read ``apb_prdata[13]`` to ``[15]`` up to 43 ps more
  optimistic than flat timing at SS (``make views-check``, ``signoff/pending``). Release
  1.0 passed this check. Flat timing in ``func`` adds a delay for inputs that switch
  together at the top's three OR gates on these bits, which flat timing in ``capture``
  and the view, written with ``scan_mode`` free, do not add (``runs/release_1.1.rst``,
  section "Views check"). A trial view written with ``scan_mode`` held at 0 leaves that
  delay out as well, so the layout tool's view writer does not model it in either mode.
* Both levels meet timing with less margin than in release 1.0: setup +8.4 ps at the
  slice (+24.0 ps in 1.0) and +55.8 ps at the top (+82.7 ps), hold +5.0 and +7.0 ps
  (+7.0 and +9.2 ps). No constraint, margin or repair setting changed. The slice's worst
  path is the ``xrst_n`` input, where the repair at global routing put a hold buffer
  (``hold9194``, 28 ps at SS) that the routed layout no longer needs: in the flow's own
  timing the path keeps 25.9 ps of hold at FF with it, of which the buffer takes 13.7 ps.
  Three trial builds asked the slice's flow for the margin: the repair on extracted
  wires aiming at 25 ps, the same with rounds of small gains, and a later clock at the
  two port registers. The best reached +17.9 ps in the flow's own timing against
  +9.1 ps, and none was kept (``runs/slice_margin_trials.rst``). The top has had no
  trial. Both stand in ``signoff/pending`` (rows ``release_margin.slice`` and
  ``release_margin.top``).
* Mutant 92 survives sign-off, since no stimulus that the specification allows shows it.
* Not verified: the slice bench's ``shift`` run on a netlist, and capture at speed. There
  is no ATPG pattern set and no fault coverage figure.
* The IR drop is static.
