Verification
============

The design is verified against the specification (spec.rst) and the interface chapter (interface.rst), never against the RTL. Two self-checking benches drive the ports of the spine and of one slice and compare every output in every cycle with a reference model (``model/exchange_model_pkg.sv``). The project's own checks cover what the sign-off command does not: clock gating, unknown outputs after reset, the floorplan and scan targets and the shift through the chains. Sign-off runs both benches on the RTL with coverage and mutants.

Benches
-------

Spine bench
~~~~~~~~~~~

``tb/exchange_spine_tb.sv`` drives all 64 tiles, the APB port, both resets and the test ports of ``exchange_spine``. The model (class ``exchange_model``) steps at every real ``xclk`` and ``pclk`` edge, so that the crossings happen in time order, and where the specification leaves an outcome open it expects either value. Received valid bits and the APB outputs are checked in every cycle, received data whenever its valid bit is high and whenever its registers are gated. The bench is the sign-off bench of both levels; at the slice level it tests every slice instance where it stands.

=========  ====================================================================================  ============
Run        Covers                                                                                Review case
=========  ====================================================================================  ============
workload   every tile sends every cycle for 4,000 cycles, throughput and latency figures         throughput
hops       every select, and one word from each tile to every receiver at its latency            latency
window     first and last accepted cycles on the longest path, one cycle outside, drain window   DR-2, DR-4
lanes      lane enables written in mid-traffic, in and out of the phase                           DR-10
errors     single-cycle valid error, clear and back-to-back reads, set and clear together        DR-11
apb        back-to-back transfers to every slice, to the unmapped slice numbers 8 to 14 and to   DR-1
           the spine page, ``SLICE_ID`` and ``SPINE_ID`` with their revisions
xreset     ``xrst_n`` alone in mid-traffic, first accepted transmit, reset during a clear        DR-6, DR-10
preset     ``presetn`` alone, a slice transfer and a ``SPINE_ID`` read waiting through it,       DR-10
           first access after it
scan       capture pulses, shift frames on ``shift_clk_out``, capture timing and reset release,  DR-3
           the first exchange after ``scan_mode`` falls
random     two seeds of phases, lane writes, reads, clears, resets and selects mixed             all
=========  ====================================================================================  ============

Scan run on netlists
~~~~~~~~~~~~~~~~~~~~

In scan mode the receive registers see ``xclk`` only as capture pulses. These come after the internal scan enable has fallen, which is one ``tclk`` cycle after the last phase of the frame, or 4.5 ``tclk`` periods after the last rise of ``shift_clk_out``. With the exchange phase open, the ``scan`` run ends eight shift windows (9 to 16 ``tclk`` edges long) at every point of a frame. After each one the receive outputs may change on at most two ``xclk`` edges and on none before that bound.

Whether a capture pulse changes the receive outputs depends on the state that the shift left. The RTL has no chains, and in shift each of its registers loads its functional input, whereas a stitched netlist loads chain data into the reset, phase, drain, lane and valid registers. A capture pulse whose gates that data closes leaves the outputs as they were. The run therefore does not count output changes, and carries a reset through each capture instead. ``xrst_n`` falls with ``scan_en`` and rises at the bound above. The reset synchronizer is on no chain and is clocked only by the capture pulses, so after exactly two of them it has released, while the top's and the slices' reset registers, which load from it at each pulse, still hold reset. Every slice's ``LANE_EN`` is then written to ``0xff``, ``scan_mode`` falls, and every tile sends in every cycle to its own receiver. The state after the capture is thus the same on the RTL and on any netlist, and every ``tile_rx_valid`` must be low after the first four ``xclk`` edges and high after the fifth.

=====  ==========================================================
Edge   Register that changes
=====  ==========================================================
1      the top's reset register releases
2      the slices' reset registers release
3      the slices' ``exchange_phase`` registers rise
4      the injection registers take the words
5      the receive registers take them, ``tile_rx_valid`` rises
=====  ==========================================================

One capture pulse more or fewer moves the first word by one edge, and pulses before the release leave the synchronizer in reset and move it by two. ``tests/cases/scan/capture_faults.py`` edits the controller of a flattened final netlist from a sign-off run in three ways (one pulse, a third pulse, ``hold`` stuck low) and requires the ``scan`` run to fail on each in one of these checks. It prints every failure of the run (``+shown_failures``), since a wrong pulse count already fails the capture without a shift earlier in the run. On the final netlist of the top's whole sign-off (``python3 tests/cases/scan/capture_faults.py build/signoff_full/exchange_spine/gatesim/final OUT``, 10 minutes) each fault failed in all eight windows:

==============  ======================================  ==================================================
Fault           First words after the capture           Other capture checks
==============  ======================================  ==================================================
one pulse       none at edge 5, in all eight windows    none
third pulse     at edge 4, in all eight windows         outputs changed on three edges after six windows
``hold`` low    none at edge 5, in all eight windows    12 changes before the frame had ended
==============  ======================================  ==================================================

The run passes on the RTL and in both levels' gate-level runs from three random starts and from all ones: on the top's synthesized and final netlists with the slices in RTL (``signoff run signoff/exchange_spine.toml --only bench,gatesim``), and on the spine in RTL with the slice's synthesized netlist, and then its final netlist with stitched chains, in all eight places (``signoff run signoff/exchange_slice.toml --only gatesim``), each on the frozen layouts of both levels.

Revision fields
~~~~~~~~~~~~~~~

The model answers ``SLICE_ID`` with ``SLICE_REVISION`` in bits 15:12, and the spine page (``apb_paddr[11:8]`` equal to 15) with ``SPINE_REVISION`` in bits 15:12 of ``SPINE_ID`` at offset 0x00 and zero at every other offset, always with ``apb_pslverr`` low. Like a slice, the page ignores ``apb_paddr[1:0]``. The ``apb`` run reads ``SLICE_ID`` of every slice, and on the spine page it reads and then writes offsets 0x00, 0x01, 0x04, 0x06, 0x08, 0x0B, 0x0C and 0xFC. It then reads ``SPINE_ID`` again after those writes and between reads of slice 0 and of page 8, and checks that no ``LANE_EN`` has changed. Pages 8 to 14 must still answer with ``apb_pslverr`` high and zero data. The ``preset`` run starts a ``SPINE_ID`` read in reset, and the read must complete at edge *r* + 5, as a slice read does. Since the model checks ``apb_prdata`` in every ``pclk`` cycle, a revision bit that shows outside its own read fails at once.

The expected revisions come from ``exchange_pkg``, so the benches follow a new release's values without change, and a wrong value in the package is not theirs to find. ``tests/cases/bench/inverted_revision.patch`` joins every revision bit to the tie cell of the other value. The spine bench's ``apb`` and ``preset`` runs and the slice bench's ``resets`` and ``shift`` runs fail on it. The fan-out and slice of the release 1.0 RTL, which answer page 15 as unmapped, fail the ``apb``, ``preset``, ``scan`` and ``random`` (seed 1) runs.

First exchange after test mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After its capture without a shift, the ``scan`` run closes the exchange phase, raises ``scan_mode`` and holds ``scan_en`` low for 8 ``tclk`` and 8 ``xclk`` cycles, in which the receive outputs must hold. It lowers ``scan_mode`` while ``xclk`` is low, and ``exchange_en`` rises in the same cycle, the first one whose edge reaches the registers. Every tile sends to its own receiver in each cycle. The words of that cycle and the next are refused, and the word sent two cycles after the fall is the first one received, two cycles later still. ``tests/cases/bench/late_exchange_clock.patch`` makes the controller's ``xclk`` multiplexer follow ``scan_mode`` two falling edges late, and the ``scan`` run fails on it, in these checks and in others.

Mutant 92 and the ``mode_pulse`` run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Mutant 92 of the spine's control draw takes ``scan_mode`` out of the reset of ``enable_seen`` and of no other register, so ``enable_seen`` follows the third falling-edge stage in every mode. While ``scan_mode`` is low, the internal scan enable is low, ``first_pulse`` and ``capture_enable`` are held clear and the controller's multiplexer passes ``xclk``, so the mutant changes no output in ``func``. After four falling ``xclk`` edges with ``scan_mode`` low, the three stages and ``enable_seen`` are zero in both designs, which are then the same.

The outputs differ exactly when ``scan_mode`` is low at the falling edge at which the last high value leaves the third stage, and high again at the next falling edge. The design then clears ``enable_seen`` and releases no capture pulse. The mutant releases two, at the first two rising ``xclk`` edges after ``scan_mode`` rises. Both controllers were simulated side by side, in a simulation of the controller alone that is not kept in the repository, under 79,948 random ``scan_mode`` pulses and random ``scan_en`` changes, with ``xclk`` and ``tclk`` running. Their outputs differed after 7,291 pulses, only on ``exchange_clock``, never while ``scan_mode`` was low, and each time after ``scan_mode`` had been low for at most three falling ``xclk`` edges (3.63 ns at most).

The same simulation ended a shift of 12 ``tclk`` edges and held ``scan_mode`` low over some of the falling ``xclk`` edges after the internal scan enable fell, edge 1 being the first to sample it low, so that the third stage loses the high level at edge 3. Rising edges at ``exchange_clock`` from the fall on, those that the multiplexer passes while ``scan_mode`` is low included:

=============================  ======  ======
``scan_mode`` low over edges   Design  Mutant
=============================  ======  ======
none                           2       2
2                              3       3
2 and 3                        2       4
3                              1       3
3 and 4                        2       2
4                              1       1
1 to 3                         3       5
2 to 4                         3       3
=============================  ======  ======

No stimulus that the specification allows shows the mutant, for two reasons:

* The interface chapter (interface.rst, section "Spine ports") gives ``scan_mode`` as static, and the specification (spec.rst, section "Modes") gives it one value in each mode. A low pulse of at most three ``xclk`` cycles between two periods of test mode is no mode of the design.
* The specification (spec.rst, section "Scan clock controller") states: "After ``scan_mode`` rises, ``tclk`` and ``xclk`` must run for at least 8 cycles each with ``scan_en`` low before the first shift, so that the controller starts from its idle state." The mutant's two pulses come within the first two ``xclk`` cycles after ``scan_mode`` rises, where the controller's state is left open. The same section holds ``scan_mode`` low for at least 4 ``xclk`` cycles once it has been lowered, and the mutant shows only after a shorter low pulse.

The earliest exchange after ``scan_mode`` falls, which the ``scan`` run checks, passes on the mutant, as do the other ten runs of the spine bench.

The ``mode_pulse`` run applies the forbidden stimulus. It is not among the plusargs of ``designs/exchange_spine.json``, so sign-off, gate-level simulation and coverage do not run it, and it is run on the RTL alone. It ends eight shift windows of 9 to 16 ``tclk`` edges, one at every point of a frame, with ``xrst_n`` low from the rise of ``scan_en`` and released where the internal scan enable falls. It lowers ``scan_mode`` 0.1 ns after the second falling ``xclk`` edge after that, and raises it 0.1 ns after the third, which is the edge that would start the capture. The controller's multiplexer passes the single ``xclk`` edge in between, which moves the reset synchronizer by one stage, and no capture pulse follows. Eight ``tclk`` cycles later, ``LANE_EN`` of every slice is written, ``scan_mode`` falls and every tile sends to its own receiver. The first words must arrive at the sixth ``xclk`` edge, one later than after a capture of two pulses, and the receive outputs may change on at most one ``xclk`` edge between the shift and that release.

``tests/cases/bench/enable_seen_reset.patch`` is the mutant. The run fails on it in all eight windows, with the receive outputs changing on three edges and the first words at the fourth edge:

.. code-block:: text

   BENCH FAIL receive outputs changed on 3 xclk edges after a shift, expected at most 1 (xclk cycle 291, pclk cycle 28, 263.611 ns)
   BENCH FAIL after a shift of 9 tclk edges and its capture, tile_rx_valid is ffffffffffffffff at xclk edge 4 in func, expected the first words at edge 6 (xclk cycle 510, ...)
   BENCH FAIL 16 mismatches in test=mode_pulse

The run holds the design to what it does at that one edge, which the specification does not state. A pulse that ends one or two falling edges earlier finds the three stages still holding the high level, since they have no reset, and the design itself then releases both capture pulses after ``scan_mode`` rises. With four falling ``xclk`` edges the mutant and the design cannot be told apart, and the specification now holds ``scan_mode`` low for at least four ``xclk`` cycles once lowered (spec.rst, section "Scan clock controller").

The run is ``make bench-mode-pulse``, and ``make bench-selftest`` runs the three patches of ``tests/cases/bench/`` and requires each to fail its run. Both are steps of continuous integration.

Slice bench
~~~~~~~~~~~

``tb/exchange_slice_tb.sv`` drives one ``exchange_slice`` at its own ports: ``ring_in``, the tile ports, ``exchange_en``, both resets, APB, ``scan_en`` and the four shift phases. Its model (class ``slice_model``) follows the slice's pin registers and checks ``ring_out``, ``tile_rx_*`` and the APB outputs at every edge. Because the interface chapter states that every ring and injection register loads only in the exchange phase, its drain window and reset, and that injection data also holds while its lane is disabled, ``ring_out`` data is checked in every cycle and not only with its valid bit. It is an extra bench of the slice's sign-off configuration.

=========  ===============================================================================================
Run        Covers
=========  ===============================================================================================
traffic    random phases of 1 to 80 cycles with the ring and tiles busy, holding between phases
lanes      lanes disabled in and out of the phase, valid errors and their clears
resets     ``xrst_n`` alone with ``exchange_en`` high through it, ``presetn`` alone, an access right after
shift      shift phases with ``scan_en`` low, shift windows with ``scan_en`` high, ``xclk`` with ``scan_en`` high
random     two seeds of everything mixed
=========  ===============================================================================================

The ``shift`` run follows the specification's clocking. With ``scan_en`` low the group clocks are ``xclk``, so pulses on the shift phases while ``xclk`` is stopped must change nothing. With ``scan_en`` high the gates are held open and group *k* is clocked by ``shift_clkk``: data bit *b* on phase *b* mod 4, the valid bits on phase 1, the control registers, synchronizers and ``pclk`` registers on phase 0, and the selects on the groups listed in the scan chapter. The RTL has no scan multiplexer yet, so in shift every register loads its functional input at its phase's edge, and the run checks every output against that. It models the RTL only and must be rewritten when the RTL takes the scan multiplexers; extra benches are not run on netlists. ``scan_en`` changes only while ``xclk``, ``pclk`` and all phases are low.

Both benches end with ``BENCH PASS`` as their last line and stop with ``BENCH FAIL`` at a watchdog. The slice bench's six runs take about 0.3 s together in Verilator, and the spine bench's eleven took 14 s in ``signoff run signoff/exchange_spine.toml --only bench``. Both benches also run in the simulator with the kit's cell models, whose ``SIMPLE`` file holds the revision fields' tie cells.

Own checks
----------

====================================  =============================================================================  ==============================================
Check                                 What it holds                                                                  Failing case
====================================  =============================================================================  ==============================================
``make gating-check``                 every ring, turn, injection, select and receive gate pulses exactly once a     ``tests/cases/gating/short_drain.patch``,
                                      cycle of the phase and drain window and never in a compute-phase window.       a drain window one cycle short.
                                      In two more phases with complementary lane enables, the injection and          ``tests/cases/gating/lane_enable_ignored.patch``,
                                      receive data gates of a disabled lane stay closed                              tile 4's injection data gate without its lane
``make four-state-check``             no control output of the spine (``tile_rx_valid``, ``apb_pready``,             ``tests/cases/four_state/clear_reset.patch``,
                                      ``apb_pslverr``, ``apb_prdata``, ``scan_out``, ``shift_clk_out``) is           clear requests without reset
                                      unknown after reset, through traffic, register reads and each reset alone
``make check-floorplan``              utilization, keep-outs, pin sides, routing layers, phase shares and chains     ``tests/cases/floorplan/``
                                      with the spare flip-flops counted apart, and no spare cell or cluster anchor
                                      in a notch or a channel
``make scan-shift-check``             every chain of the stitched slice loads and unloads through the real           ``tests/cases/scan/swap_links.py``
                                      controller, with the rising edges of every group clock counted
``make spine-scan-shift-check``       every chain of the stitched spine, turn chains and slice chains joined,        ``tests/cases/scan/swap_links.py`` and
                                      loads and unloads through the top's controller, with the rising edges of       ``swap_slice_hops.py`` on the top's netlist,
                                      every group clock and of every slice's ``xclk`` port counted, and no phase     and ``tests/cases/scan/early_phase.patch``
                                      rises within 2.5 ``tclk`` periods of the ``scan_en`` port                      on the RTL
``make scan-capture-check``           32 patterns loaded, captured and unloaded through the tester ports of the      ``tests/cases/scan/capture_stuck_at.py`` on a
                                      final slice netlist, every captured bit compared with the RTL's value for the  receive multiplexer gate,
                                      loaded state and the held inputs                                               ``tests/cases/scan/capture_one_pulse.patch``
``make spine-scan-capture-check``     the same on the final netlists of the spine, through the top's controller      ``capture_stuck_at.py`` on a turn bank gate
                                                                                                                     and on the top's ``first_pulse``
``make views-check``                  the spine's Liberty reads no port's slack more than 1 ps above flat timing     ``tests/cases/views/shorten_hold.py``
``make views-compare``                the outline, every pin's name, direction, layer and shape, the pin order       ``tests/cases/views/break_views.py``
                                      along each edge, and the ports of the Liberty and netlist views of both
                                      levels, against release 1.0
``make shift-ir``                     static drop in shift over both levels within 3%                                a dump with its time scale compressed 1000
                                                                                                                     times, ``tests/cases/ir/off_strap.toml``
``make check-targets``                hold buffers, SLVT and the planned size on the logic alone, the spares' share  ``tests/cases/targets/``
                                      of each level and their reach from every register
``make revision-check``               every revision bit of both final netlists has its tie pair, one cell driving   ``tests/cases/revision/fold_bit.py`` and a
                                      a gate and the other open, all bits read by the same gate, the value of the    package that asks for 3
                                      RTL, and its via and M2 wire in the DEF
``make revision-change``              bit 1 of each level set to its other value in a copy of the final DEF changes  ``tests/cases/revision/move_cell.py``, a tie
                                      the GDS in V1 alone                                                            cell moved by one site
====================================  =============================================================================  ==============================================

Each has a ``-selftest`` target that runs it on its failing case and passes only when the check fails there (``make spine-scan-enable-selftest`` for the scan enable checks). ``make gating-check-selftest`` runs both of the gating check's cases, and with the second the check fails on the 32 injection data gates of tile 4 in the lane phases and on nothing else. The spine's shift simulation and its failing case are described in the scan chapter (scan.rst). The four-state check runs in the simulator with the kit's cell models and four-state values, with ``tile_rx_data`` left out, since data bits have no reset. Its failing case removes the reset of the clear requests: a valid bit without a reset would not serve, because its gate is open while reset is asserted and it is flushed with known values before the reset ends, whereas a clear request holds its own unknown value.

Coverage and mutants
--------------------

==================================  =========  ===============  ==================================================
Level and benches                   Mutants    Control mutants  Run
==================================  =========  ===============  ==================================================
slice, spine bench alone            26 of 30   14 of 20         sign-off ``bench,mutants`` before the slice bench
slice, spine bench and slice bench  30 of 30   20 of 20         sign-off ``lock,design,bench,mutants``
spine, spine bench                  26 of 30   14 of 20         sign-off ``bench,mutants`` before the capture check
slice, spine bench and slice bench  30 of 30   20 of 20         sign-off ``mutants`` with the reset through captures
spine, spine bench                  26 of 30   15 of 20         sign-off ``mutants`` with the reset through captures
slice, spine bench and slice bench  30 of 30   20 of 20         sign-off ``bench,mutants`` with the revision fields
spine, spine bench                  26 of 30   15 of 20         sign-off ``mutants`` with the revision fields
==================================  =========  ===============  ==================================================

With both benches the slice's run leaves no survivor, also after the change to the ``scan`` run (``signoff run signoff/exchange_slice.toml --only mutants``, 5 minutes). The spine bench alone catches 29 of 30 and 18 of 20 of the slice's draw. Line and branch coverage over all runs of the spine bench is 100% (155 lines and 53 branches, ``signoff run signoff/exchange_spine.toml --only coverage`` after the change to the ``scan`` run). The spine's last run (``signoff run signoff/exchange_spine.toml --only mutants``, 21 minutes, on the tree that carries a reset through the scan run's captures) leaves mutants 3, 11, 20 and 22 of the whole draw and 92, 94, 96, 97 and 107 of the control draw. It catches 109 in the ``scan`` run, both with receive outputs that change before the frame has ended and with first words two edges late.

Both runs are on the tree with the revision fields, the ``mode_pulse`` run and the first exchange after test mode (``signoff run signoff/exchange_slice.toml --only bench,mutants``, 5 minutes, and ``signoff run signoff/exchange_spine.toml --only mutants``, 14 minutes). The slice's draw took two mutants from the revision logic. The ``apb_word`` decode of ``revision_read`` inverted is caught by the ``window`` run, and ``apb_reset_n`` stuck at 1 in the reset of ``revision_read`` was proved to change no output and replaced. The spine bench alone catches 29 of 30 and 18 of 20 of the slice's draw, as before. Line and branch coverage over the spine bench's runs stays at 100% (``signoff run signoff/exchange_spine.toml --only coverage``). The spine's draw leaves the same survivors as before, 3, 11, 20 and 22 of the whole draw and 92, 94, 96, 97 and 107 of the control draw, and none of them lies in the revision logic.

On the tree with the read-data gates of the APB fan-out (commit ``108f1f5``), the whole draw of the spine changed ahead of its survivors, and the same four mutants of the whole draw are numbered 3, 12, 21 and 23 in the runs of release 1.1 (``runs/release_1.1.rst``). The control draw and its survivors stay as they were. The table below keeps the earlier numbers.

Because the draws took little from the new logic, 25 changes of its conditions, terms, register bits and resets were also made by hand in a copy of ``apb_fanout`` and ``slice_apb`` and run through the spine bench's eleven runs in Verilator. Twenty-one are caught, all in the ``apb`` run. The other four change no output: ``reset_n`` stuck at 1 in the spine page's accept, and the lost reset of ``spine_ready``, of the spine page's ``revision_read`` and of the slice's ``revision_read``. In reset the accept term is low and the registers are cleared, and either alone keeps them at zero.

Survivors
---------

A survivor gets a better test where a port shows it. The rows below give the survivors of the two levels' runs before the slice bench and the capture check were added, with the spine's mutants numbered as in its last run, and what catches each now.

======  ==========================================================  ==================================================================================
Mutant  Change                                                      Caught by, or why not
======  ==========================================================  ==================================================================================
7       slice: group 2 mux select stuck at 1 (``clock_mux.sv:16``)  slice bench ``shift``: phases pulsing with ``scan_en`` low reach group 2
98      slice: injection data gate enable stuck at 1                slice bench, every run: ``ring_out`` group 0 changes outside the phase
102     slice: the same enable on another tile                      slice bench, as 98
3       spine: ``pclk`` mux select inverted in slice 1              only in shift, where it stops the ``pclk`` registers. Not visible at the spine's
                                                                    ports in any mode that the spine bench may check. Caught on the same line by
                                                                    the slice bench ``shift`` (APB read on phase 0) and, on a netlist, by the
                                                                    scan shift simulation's edge count of the ``pclk`` group
20      spine: group 3 mux shift input stuck at 0 in slice 5        only in shift. Slice bench ``shift`` on the same line, scan shift simulation
22      spine: select gate test enable stuck at 0 in slice 0        only in shift with the gates closed. Slice bench ``shift`` (selects changed
                                                                    between shift windows), scan shift simulation through the select chains
11      spine: one injection data gate enable stuck at 1            data of a word whose valid bit is low, which the specification leaves free at
                                                                    the spine's ports. ``make gating-check`` sees the gate pulse in the compute
                                                                    phase, and the slice bench sees ``ring_out`` change
97      spine: a tile's injection data enable stuck at 1            as 11
94      spine: lane enable stuck at 1 in an injection data enable   data of a disabled lane, valid low, free at the spine's ports. ``make
                                                                    gating-check`` sees the gate pulse in its phases with the lane disabled
                                                                    (``lane_enable_ignored.patch`` changes the same line), and the slice bench
                                                                    (``lanes``) sees ``ring_out`` change. Sign-off counts benches alone, so the
                                                                    mutant stays a survivor there
96      spine: slice 5's ``exchange_phase`` without reset           the top's ``exchange_en`` register is cleared by the same reset one edge
                                                                    earlier, so the slice pin never sees a high level in reset and no spine port
                                                                    can show it. The slice bench (``resets``, ``exchange_en`` high through
                                                                    ``xrst_n``) catches the same line
107     spine: top turn bank's ``exchange_phase`` stuck at 1        the turn bank's gates stay open, so it reloads words whose valid bits have
                                                                    drained, and the next slice's gated ring registers never take them. Only power
                                                                    is lost. ``make gating-check`` sees the turn gates pulse in the compute phase
109     spine: controller ``hold`` stuck at 0                       spine bench ``scan``: the capture pulses come before the frame has ended and
                                                                    before ``xrst_n`` is released, so the receivers' first words after the
                                                                    capture arrive two edges late
92      spine: ``scan_mode`` stuck at 1 in the reset of             outside sign-off, by the spine bench's ``mode_pulse`` run. The outputs differ
        ``enable_seen``                                             only after ``scan_mode`` has been low for at most three falling ``xclk`` edges
                                                                    between two periods of test mode, which the specification does not allow, and
                                                                    then only in the first two ``xclk`` cycles after it rises, which it leaves to
                                                                    the controller's start. The mutant stays a survivor of sign-off
======  ==========================================================  ==================================================================================

Not verified yet
----------------

* The slice bench's ``shift`` run on a netlist: it models functional loading in shift and does not apply once the scan multiplexers are in place.
* Capture at speed. The capture simulations (scan.rst, section "Capture simulation") compare every captured bit with the RTL on the final netlists, but without delays, and the ``pclk`` registers never capture in them.
* Test coverage. There is no ATPG pattern set and no fault coverage figure. The capture simulations use 32 random patterns a level.

Targets measured by the project
-------------------------------

The sign-off command judges slack at each level, port budgets, IR drop, DRC and LVS. Three targets of the requirements are not among its checks, the hold buffers, the SLVT share and the placed size, and neither is timing across the slice boundaries with the slices in place. ``scripts/check_targets`` and ``scripts/flat_timing.tcl`` measure them.

Hold buffers, SLVT and size
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-targets`` reads the slice's final DEF (or that of its last stage) and the spine's latest DEF, each with the cell and area reports that the flow writes beside it, and the kit's cell LEFs for the sizes. It prints one PASS or FAIL line for each item with its figure, and exits with 1 on a miss and with 2 on an input that it cannot read.

==============  ==============================================================  ==============
Item            Measured                                                        Limit
==============  ==============================================================  ==============
hold buffers    area of the cells that hold repair inserted, over the cell      under 8%
                area, for each level and for all levels with eight slices
SLVT            cells of the SLVT threshold (masters ending in ``_SL``) over    at most 28%
                all cells, for each level and for all levels
placed cells    eight times the slice's cells plus the spine's own cells        235,000 within
                                                                                5%
spare cells     cells named ``spare_*`` over the level's placed cells, for      1% to 2%, and
                each level and for all levels                                   some at every
                                                                                level
spare reach     largest distance from a register to the nearest spare           slice 20 um,
                flip-flop and to the nearest spare gate                         top 30 um in
                                                                                the turn
                                                                                regions, 130 um
                                                                                in the centre
                                                                                channel
==============  ==============================================================  ==============

Spare cells are the instances named ``spare_NN_KIND_I`` and ``spare_NN_hold``. They are counted apart, and the hold buffer share, the SLVT share and the placed cells above are measured on the logic alone, as in release 1.0. Registers are the cells with a clock pin and no gated clock output, which leaves the clock gates out. The check measures the distance from each register that is not a spare to the nearest spare flip-flop and to the nearest spare gate, as a Manhattan distance between cell centres. At the top the registers in the centre channel, where no spare may stand, are held apart from those in the turn regions (floorplan.rst, section "Spare cells").

Hold repair names every buffer or delay cell that it inserts ``hold`` and a number, in every stage where it runs. In the slice these are the clock tree stage, which repairs with ``scan_en`` free so that functional and shift paths are repaired together, the stage in the shift constraints, global routing and the repair after detailed routing. In the spine they are the stages in the shift and in the functional constraints and those after them. Cells inserted for either mode therefore count. Setup repair (``rebuffer``), the port buffers (``input``, ``output``) and the clock tree (``clkbuf``) use names of their own.

Cells are the placed standard cells without taps, end caps, fill and decap, and at the spine without the slice instances. The cell area includes taps and end caps, as the flow's design area does, so that the two can be compared. Each DEF is held to its reports: the number of components and the total area must match the cell report, and the area without fill must match the design area. A mismatch, a master without a LEF, a cell that is not placed, a missing report or a DEF cut short makes the run fail as unreadable.

The requirements estimate the size at about 204,000 cells. The tile count, the only accepted lever on size, moves the total in steps of about 48,000 cells near eight tiles, and was set once at the first synthesis to the count nearest the estimate. The check holds the placed total within 5% of the planned size corrected to the routed design, 235,000 cells (223,250 to 246,750, compared in whole cells), and prints the estimate of 204,000 beside it without judging it. The correction and its reason stand in the specification (spec.rst).

Views against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

``make views-compare`` compares the views under ``build/views`` that ``make views`` wrote with those of release 1.0: the LEF's class, size, origin and obstructions, every pin's name, direction, use, layer and shape, the order of the signal pins along each edge, the ports of the SS, TT and FF Liberty views (pins, buses with their bit range, supply pins) and the port list of the netlist with its directions, ranges and order. Release 1.0 is read from ``tests/cases/views/release_1.0.txt``, a table written by ``make views-table VIEWS_REFERENCE=FOLDER`` from the release's views. The table names the sha256 of each file it was read from, and the check fails unless each is listed in ``runs/release_1.0_manifest.sha256``. The slice's LEF closes M1 to M6 over its whole box and so does not show the notch, which the check sees only in the top's obstructions. The timing arcs of the Liberty views are not compared.

``make views-compare-selftest`` runs the check on a linked copy of the views, which must pass, and on three copies with one change each, which must fail on it: ``ring_in_data[5]`` of the slice moved 0.36 um east past its neighbours (pins and pin order), ``apb_psel`` of the top renamed in the LEF (pins and pin order), and ``exchange_en`` renamed in the slice's netlist (netlist ports).

Flat timing
~~~~~~~~~~~

``make flat-timing MODE=func CORNER=ss`` times the whole spine with every slice copy in place, in OpenSTA (``sta``), for one mode (``func``, ``capture`` or ``shift``) and one corner (``ss`` or ``ff``) a session. It links the spine's netlist with the slice's netlist under ``u_slice_0`` to ``u_slice_7``, reads the spine's parasitics and those of the slice once for each copy (``read_spef -path``), and reads ``constraints/exchange_spine_MODE.sdc``.

Each level is read from its whole sign-off run (``layout/final.v`` and ``parasitics/SS.spef`` or ``FF.spef`` under ``build/signoff_full/exchange_slice`` and ``build/signoff_full/exchange_spine``). Until the spine has such a run, its latest layout stage is read, with parasitics estimated from its placement by ``scripts/top_parasitics.tcl``, and the output says so. ``FLAT_SLICE_NETLIST`` and ``FLAT_SLICE_SPEF`` name another slice.

The run differs from a sign-off session of one level in these points:

* Once the spine has a clock tree (from stage ``6_cts`` on) every clock is propagated, as in sign-off. Before that, the spine's clock nets are single unbuffered nets whose delays mean nothing, so every clock stays ideal at both levels. That assumes the spine's tree will be balanced to the slices' insertion delay.
* The spine's port budgets count from the mean clock arrival over every register of the spine, the slices' included.
* The kit's clock gates pass the clock only under a condition on ENA and SE, which the timer evaluates under case analysis. With ``scan_en`` held high in shift, every register behind a gate is then left unclocked (4,936 unconstrained endpoints in the slice alone). The run therefore reads copies of the sequential libraries without that condition, made under ``build/targets/liberty``. With them the slice alone gives the worst hold slack in shift at SS that sign-off gives, +10.1 ps.
* The slice's crossings between ``pclk`` and ``xclk`` are bounded in its own constraints and judged by its sign-off. The flat run does not read those constraints, and leaves the first stages of the slices' synchronizers untimed.

The run prints the worst setup and hold slack of the whole spine and, for each group of paths across the slice boundaries, the worst setup and hold slack, the endpoints and the failing ones. The group names are those of the spine's own path report (``flow/exchange_spine/paths.tcl``), and in ``func`` at SS the setup slack of each group is listed against that report of the same stage where it exists. A group that no timed path crosses in the mode shows ``none``.

=================================  ====================================================
Group                              Paths
=================================  ====================================================
ring hops between stacked slices   through ``ring_in`` of slices 1, 2, 3, 5, 6 and 7
scan hops between stacked slices   through ``scan_in`` of the same slices
slice 3 to top turn                through ``ring_out`` of slice 3
top turn to slice 4                through ``ring_in`` of slice 4
slice 7 to bottom turn             through ``ring_out`` of slice 7
bottom turn to slice 0             through ``ring_in`` of slice 0
tile inputs to the slices          from ``tile_tx_*`` and ``tile_rx_sel``
slices to tile outputs             to ``tile_rx_data`` and ``tile_rx_valid``
exchange_en port                   from the ``exchange_en`` port
exchange_en distribution           through ``exchange_en`` of every slice
xrst_n and presetn distribution    through ``xrst_n`` and ``presetn`` of every slice
=================================  ====================================================

It exits with 0 when no path across the boundaries fails, with 1 when one fails or when a port of the slice netlist differs in width from the spine's instances of it (its bits are then joined out of order), and with 2 when an input is missing. It writes ``build/targets/flat/MODE_CORNER.txt`` (the printed lines), ``.paths.txt`` (the worst path of each group in full), ``.read.txt`` (the timer's messages while reading) and ``.check_setup.txt``.

Timing views of the spine
~~~~~~~~~~~~~~~~~~~~~~~~~

``make views-check`` times the spine's Liberty views at SS and FF against flat timing of
the routed spine on its port paths (``scripts/views_check.tcl``, in the router's timer).
Both sides take the spine's own periods, uncertainty and derates, count every port from
its clock's ideal edge with no driver, as when the views were written, and hold
``scan_en`` low. The views are written with ``scan_mode`` free, so their ``xclk`` arcs
hold the later of the two ways into the slices, straight and through the capture gate,
and the flat side takes the worse of ``scan_mode`` low and high at every port. The check
fails where the view reads a port's setup or hold slack more than 1 ps above flat timing,
and writes ``build/views_check/ss.txt`` and ``ff.txt``. ``make views-check-selftest``
shortens the FF view's ``xclk`` hold check at ``tile_tx_data[0]`` by 10 ps, and the check
must fail on that port.

On the slice of commit 7b58bdd and the top built on commit 54e1a64 (``make views`` and
``make views-check``), the view's slack less the flat slack, lowest to highest over the
ports that have a timed path on both sides, in ps:

===============  =====  ==============  ==============  ==============  ==============
Ports            Count  Setup, SS       Hold, SS        Setup, FF       Hold, FF
===============  =====  ==============  ==============  ==============  ==============
tile inputs      2,496  -1.66 to -1.58  -1.92 to -1.87  -1.37 to -0.97  -1.12 to -1.05
tile outputs     2,112  -3.80 to -2.82  -2.72 to -1.68  -1.54 to -1.17  -1.63 to -1.16
``exchange_en``  1      -1.70           -1.78           -1.02           -1.03
APB inputs       20     -3.32 to +0.04  -0.07 to 0.00   -2.95 to +0.03  -0.05 to 0.00
APB outputs      11     -2.42 to +0.06  -1.04 to -0.29  -0.63 to +0.02  -0.19 to -0.03
===============  =====  ==============  ==============  ==============  ==============

The check times the functional clocks only. The scan ports, ``scan_en``, ``scan_mode``,
the resets, ``shift_clk_out`` and every ``tclk`` arc are not compared, and neither is the
TT view. Against the functional mode alone the ``xclk`` arcs are pessimistic by the
capture gate's delay, 33 to 35 ps at SS on the tile inputs' hold and the tile outputs'
setup. A spine view written on the slice's former views, from the router's own
extraction, failed the check at FF on 721 port checks, by up to 4.1 ps.

In release 1.1 as first built, the zero bits of the slices' revision fields reached
``apb_prdata[13]`` to ``[15]`` through OR gates at which two slices' constant registers
met, and flat timing in ``func`` added there a delay for inputs that switch together,
which no view of that netlist carries: the check failed by up to 42.7 ps. Each slice's
read data now passes gates of its own (``rtl/read_mask.sv``), and on the layouts of
commit ``41ef2c6`` the view reads no port more than 0.13 ps above flat timing at SS and
FF (``runs/views_check_trials.rst``, ``runs/release_1.1.rst``).

Failing cases
~~~~~~~~~~~~~

==================================  ======================================================================
Target                              Failing cases
==================================  ======================================================================
``make check-targets-selftest``     ``tests/cases/targets/make_cases.py``: a slice and spine that meet every
                                    target, one at exactly 28% SLVT and one at exactly 246,750 cells, each
                                    with spares beside the logic, and copies with hold buffers at 8.1%, SLVT
                                    at 28.01%, 246,751, 218,000 and 204,000 cells, no spares at the slice or
                                    the top, 2.45% and 0.93% spares, spare flip-flops or gates in three
                                    clusters alone, the top's spares 200 um from its turn registers, a
                                    control register 229 um from a spare, and six that cannot be read
``make flat-timing-selftest``       ``tests/cases/targets/make_flat_cases.py``: a spine of one register a
                                    slice that passes, the same with a hop of 40 buffers, with a slice
                                    port of another width and without the slice's parasitics
==================================  ======================================================================

Each passes only when the good cases pass and every bad case fails on its own item.

Results
~~~~~~~

The figures below come from the signed-off slice of commit 7b58bdd and the top built on
commit 54e1a64, each netlist and SPEF from that level's whole sign-off run
(``build/signoff_full/``). Every run propagates the clocks through both levels' trees.

=============  ==============  ==============  ==========================
Item           Slice           Spine           All levels
=============  ==============  ==============  ==========================
hold buffers   4.41%           1.11%           4.12%
SLVT           0.34%           1.95%           0.47%
placed cells   27,089          18,793          235,505, 0.2% above 235,000
=============  ==============  ==============  ==========================

Worst slack in ps across the slice boundaries, setup over hold (``make flat-timing`` in
each mode and corner):

==============================  ==============  =============  ==============  =============  ==============  =============
Paths                           func SS         func FF        capture SS      capture FF     shift SS        shift FF
==============================  ==============  =============  ==============  =============  ==============  =============
ring hops between slices        402.2 / 135.0   644.4 / 55.7   402.2 / 135.0   644.4 / 55.7   9495 / 133.9    9735 / 53.0
scan hops between slices        403.2 / 164.5   631.6 / 70.1   403.2 / 164.5   631.6 / 70.1   8657 / 165.1    9360 / 68.7
slice 3 to top turn             425.1 / 95.6    672.3 / 28.5   424.1 / 95.6    671.6 / 28.5   9515 / 92.6     9754 / 32.7
top turn to slice 4             266.5 / 94.5    578.8 / 44.3   266.5 / 93.5    578.8 / 43.6   9351 / 92.5     9668 / 36.3
slice 7 to bottom turn          444.3 / 84.2    676.1 / 27.2   443.6 / 84.2    675.5 / 27.2   9544 / 79.2     9776 / 20.3
bottom turn to slice 0          248.0 / 83.5    569.6 / 38.6   248.0 / 82.8    569.6 / 38.0   9334 / 108.2    9661 / 48.1
tile inputs to the slices       110.4 / 18.1    310.1 / 5.5    104.7 / 12.3    311.1 / 6.3    1703 / 41.1     1910 / 20.7
slices to tile outputs          181.9 / 180.0   360.8 / 84.7   183.2 / 181.4   357.9 / 82.0   1746 / 176.2    1943 / 77.1
``exchange_en`` port            187.0 / 107.6   358.9 / 26.6   180.6 / 101.8   359.3 / 27.4   1785 / 134.6    1956 / 49.1
``exchange_en`` distribution    411.5 / 143.8   632.9 / 80.6   411.5 / 143.0   632.9 / 79.9   9507 / 143.1    9731 / 76.9
``xrst_n`` distribution         390.9 / 163.6   629.4 / 86.2   390.9 / 162.9   629.4 / 85.5   9486 / 163.0    9728 / 82.5
``presetn`` distribution        9455 / 210.4    9716 / 89.2    9455 / 209.6    9716 / 88.5    9403 / 227.2    9685 / 100.8
whole spine                     65.4 / 18.1     219.2 / 5.5    65.4 / 12.3     216.3 / 6.3    248.9 / 30.3    350.6 / 7.9
==============================  ==============  =============  ==============  =============  ==============  =============

Every mode passes at SS and FF. The least hold margin is +5.5 ps in ``func`` at FF, on
tile inputs into slice 6. ``capture`` differs from ``func`` by at most 5.8 ps in every
group.

The port budgets of the top count from the mean ``xclk`` arrival at its registers. The
top's own sign-off leaves the slices out of that mean, while flat timing takes every
register, and the top's tree clocks its own 3,718 registers after the slices' 20,976
(344.5 against 328.8 ps at FF in ``func``, 331.2 ps over all, as the flat run prints).
Flat timing therefore reads the hold of the top's input paths about 11 to 14 ps below
the top's sign-off. On the top of commit 2ee70be that left the tile inputs into slice 3
at -0.4 ps (``func``) and -2.7 ps (``capture``) at FF, and a later top's first
``exchange_en`` register, clocked behind the top's control multiplexer, at -15.6 and
-16.9 ps, where sign-off read -1.8 and -4.4 ps. The slice's views had added 0.7 ps: they
were written on the router's own extraction, with about 10% more wire capacitance than
sign-off extracts, and written on sign-off's extraction they agree with flat timing
within 0.3 ps at every tile input. No view change moves the reference. A clock tree
built with the view's clock tree delay lowered by 20 ps moved the turn registers by 0
to -2.5 ps and delayed the slices instead. The top's functional hold repair therefore
takes the minimum input delay of the tile inputs 15 ps earlier and that of
``exchange_en`` 25 ps earlier (``constraints/exchange_spine_func_repair.sdc``), which
sign-off does not read.

Tile outputs against the top's own report
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's own path report (``flow/exchange_spine/paths.tcl``, ``func`` at SS) reads 50.1 ps
less setup slack on the tile outputs than flat timing, and the slice's timing view is not
the cause. Through the same view, the sign-off timer reads 7.7 ps more than flat timing.
The worst output of the top of commit 2ee70be, from ``u_slice_2/tile_rx_data[208]`` to
``tile_rx_data[720]``, in ps:

=======================================  ================  ================  ======
Point                                    Router's          Sign-off timer,   Flat
                                         report, view      view
=======================================  ================  ================  ======
``xclk`` at ``u_slice_2/xclk``, late     319.0             331.8             331.5
slice pin ``tile_rx_data[208]``          912.9             925.7             923.2
port ``tile_rx_data[720]``               955.3             967.8             965.4
capture edge at the reference register   540.5 + 29.3      640.0             629.9
required time                            1085.1            1155.4            1145.0
slack                                    129.8             187.6             179.9
=======================================  ================  ================  ======

The output delay counts from the register nearest the mean ``xclk`` arrival. For the
capture edge of a setup check the router takes that register's early arrival and
credits the clock path shared with the launch (29.3 ps), while the open timer, which
sign-off and flat timing both use, takes its late arrival. At SS a register near the mean
is clocked at 539.0 ps early and 620.1 ps late in the router, so its required time is
70.3 ps earlier than sign-off's. Its own extraction of the top brings the data 12.5 ps
earlier, which takes back part of that. Through the slice's view the data reaches the
slice pin within 2.5 ps of the flat netlist. Sign-off's required time is 10.4 ps later than
flat timing's because the top's timing leaves the slices out of the mean, and the top's
tree clocks its own registers 9.8 ps after the slices' at SS (597.4 against 587.6 ps), so
its reference register is a later one.
