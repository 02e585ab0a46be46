Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, each working concrete cases through it. A second set of cases was found later by reading the plan and the requirements. Every case below held for the plan as it then stood, and the plan and the specification were fixed as the table says. The last column names the test or run that covers the case. Bench runs are those of ``tb/exchange_spine_tb.sv``, named by their ``+test`` value.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A combinational decoder and 8:1 read multiplexer between APB ports with 50% budgets at the spine misses by about 0.3 ns at SS, and a path through a slice with 60% in and 60% out exceeds the period.
     - high
     - Every APB output of slice and spine starts at a register. A slice captures its read data and ready at the edge that accepts the transfer and drives zero otherwise. The fan-out ORs them and registers ``apb_pslverr``.
     - Whole sign-off of both routed levels: timing and the APB port budgets in ``func`` pass at the slice and at the top (``runs/slice_signoff_third.rst``, ``runs/spine_signoff_second.rst``). Bench run ``apb``.
   * - DR-2
     - 40% at the spine port and 45% at the slice pin leave 45 ps to take ``exchange_en`` to eight slices up to 250 um away.
     - high
     - ``exchange_en`` is registered at the top near its port and again beside each slice's pin and each turn bank, with a slice budget of 80%. The specification counts both stages in the exchange contract.
     - Flat timing of the routed levels in every mode at SS and FF, with the ``exchange_en`` port and its distribution as groups of their own (doc/verification.rst, on the layouts of ``runs/spine_signoff_second.rst``). The slice's whole sign-off. Bench run ``window``.
   * - DR-3
     - Divide-by-4 phases high half the time leave two phases high when ``tclk`` stops, so switching the group muxes makes a rising edge on half of every slice's flip-flops.
     - high
     - The controller gates ``tclk`` into four phases that are low outside a frame and start and stop only on ``tclk`` edges, so the muxes switch between two low clocks.
     - Bench run ``scan``. ``make scan-shift-check`` shifts patterns through every chain of a stitched slice driven by the real controller and counts the edges at each group clock per window (no extra edge on a mode change). ``make spine-scan-shift-check`` does the same through all 128 chains of the whole spine, on both levels' final netlists, with the top's own controller, and asserts that no phase rises within 2.5 ``tclk`` periods of the ``scan_en`` port (doc/scan.rst, ``make spine-scan-enable-selftest`` for its failing controller).
   * - DR-4
     - A word sent in the last cycle of the phase on the longest path (tile 30 to tile 20, select 62, both turns) is lost when ``exchange_en`` falls three cycles later, and a word in the first cycle was dropped.
     - medium
     - The gates stay open for a drain window of 12 cycles after the last accepted cycle. The specification states which cycles accept a transmit.
     - Bench run ``window``.
   * - DR-5
     - The 688 valid flip-flops and their clock branches toggle through every compute phase.
     - medium
     - Valid bits are gated with the data by the phase, the drain window and reset, and clear by draining.
     - ``make gating-check``, which watches every gated clock pin over a compute-phase window and over exchange phases in which every lane is disabled once, and fails on a drain window one cycle short and on an injection data gate that ignores its lane enable.
   * - DR-6
     - The synchronous reset on 2,304 data flip-flops a slice never acts behind a closed gate and costs about 22,000 cells.
     - medium
     - Data bits have no reset. Received data is defined only while ``tile_rx_valid`` is high. Valid and control registers are reset with their gates open during reset.
     - The first synthesis cell count (doc/floorplan.rst). Bench check that ``tile_rx_valid`` is low after reset. Gate-level runs of the synthesized and final netlists from three random starts and from all ones in the slice's whole sign-off (``gatesim``, 22 items passed).
   * - DR-7
     - 40% at the spine and 45% at the slice leave 45 ps for the port buffer, the wire and any clock offset between slice and top on all 2,112 receive outputs.
     - medium
     - Slice ``tile_*`` budgets are 55%, leaving the top 15% (136 ps).
     - The slice's whole sign-off, and flat timing of the tile paths in every mode at SS and FF on the layouts of ``runs/spine_signoff_second.rst`` (doc/verification.rst). The top's functional repair keeps a hold margin on the tile inputs, since its budgets count from its own registers (``constraints/exchange_spine_func_repair.sdc``).
   * - DR-8
     - 576 tile pins on about 33 um of M4 and M6 at two-track pitch have 600 slots, and kit-style M6 straps and supply pins block about 37.
     - medium
     - No M6 straps or supply pins in the tile-edge band, pin arithmetic per layer before the floorplan, and the notch shaped so that both edges fit at 50% utilization.
     - Own floorplan check (pin sides, pitch, utilization) and global-route overflow at the pin edges.
   * - DR-9
     - Interleaving by bit position mod 4 gives phase 0 nine bit positions plus the ``pclk`` flip-flops, 28.4% against 27%.
     - medium
     - The valid bits go to phase 1 and the ``pclk`` registers to phase 0. Chain count and lengths are derived from the synthesized counts.
     - ``scripts/check_floorplan`` (phase shares, chain lengths per slice), seen to fail on bad inputs. Phases pass at 26.1% at most. The 51 ``xclk`` chains of each slice are 50 or 51 long; the ``pclk`` chain of 27 stays listed in ``signoff/pending``.
   * - DR-10
     - After ``xrst_n`` alone, lane-enable synchronizer stages reset to 0 drop the first word and record a false valid error, and nine separate synchronizers can release slices a cycle apart.
     - medium
     - Each reset is synchronized once at the top and registered at each slice pin, so the column leaves reset on one edge. Synchronizer stages carry no reset. The specification gives the first accepted cycle.
     - Bench runs ``xreset`` and ``preset``.
   * - DR-11
     - A sticky bit in ``pclk`` fed by a level synchronizer misses a one-cycle error with probability 0.09, and with the bit in ``xclk`` a read right after a clear still shows it set.
     - medium
     - The sticky bit is in ``xclk``, its level is synchronized into ``pclk``, and a write of one clears it by request and acknowledge. The set wins. The bit reads zero while its clear runs.
     - Bench run ``errors``.
   * - DR-12
     - Turn banks, QN-only scan inverters, port buffers and turn repeaters put the top near 19,000 cells, and the total near 213,000.
     - medium
     - Planned sizes restated, T = 8 kept, a buffer on every switching port with strips along the pin edges.
     - ``make check-targets``: 235,505 placed cells on the layouts of ``runs/spine_signoff_second.rst``, within 5% of the corrected plan of 235,000 (doc/spec.rst).

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - A lane disabled while its tile sends every cycle freezes a valid word in its injection register behind the lane gate, and the ring repeats it as a new word every cycle. The receive register keeps a frozen valid bit that reappears when the lane is enabled again.
     - high
     - Only the data bits are gated by the lane enable. The injection and receive valid bits are clocked whenever the phase or drain window is open, with their inputs forced low on a disabled lane.
     - Bench run ``lanes``. ``make gating-check`` disables every lane once in the exchange window.
   * - R2-2
     - An APB transfer whose setup phase falls in the internal reset never completes, because the slice accepted only at the end of a setup phase.
     - high
     - A slice and the unmapped decoder accept at any ``pclk`` edge with select high and ready low outside reset, in the access phase too.
     - Bench run ``preset``.
   * - R2-3
     - With ``scan_en`` fed straight to the slices, a fall in mid-frame switches the group muxes while a phase is high, cutting a pulse or loading functional data over a scanned bit.
     - high
     - The controller drives the slices' scan enable and mux selects. After the port falls it completes the frame, holds the phases low and only then drops the internal scan enable.
     - Bench run ``scan`` on the RTL and on the stitched final netlists in sign-off's ``gatesim``, which ends shift windows at every point of a frame and fails on one or three capture pulses (``tests/cases/scan/capture_faults.py``). The spine's scan shift simulation asserts that the internal scan enable falls only after whole frames.
   * - R2-4
     - ``scan_in`` and ``scan_out`` are timed on a divided clock whose phase the tester cannot see, so a start one ``tclk`` cycle off moves the sampling point past the next bit.
     - medium
     - ``shift_clk_out`` forwards shift phase 0 to a spine port. ``scan_in`` and ``scan_out`` are constrained against it, and ``scan_en`` against ``tclk``.
     - The top's whole sign-off: timing in ``shift`` and the budgets of ``scan_in`` and ``scan_out`` against ``shift_clk_out`` pass (``runs/spine_signoff_second.rst``). ``runs/shift_timing.rst`` gives the tester's timing at those ports.

Release 1.1
-----------

The spare cells and the revision fields of release 1.1 change the layout and the APB read path of both levels. The cases below came up in trial builds of those changes, each from a report of the flow, and were fixed before the release's layouts were built.

.. list-table::
   :header-rows: 1
   :widths: 6 30 8 30 26

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R3-1
     - Spare flip-flops with their clock pins tied leave 46 unclocked registers in the slice (``check_setup`` of the flow), which the sign-off's check of the constraints refuses.
     - high
     - Each spare flip-flop shares the clock net of the flip-flop nearest its cluster, so it sits at a leaf of an existing tree. Its data, scan and enable pins stay tied low.
     - The whole sign-off of both levels (timing and constraints). ``make check-targets`` counts the spare flip-flops apart.
   * - R3-2
     - Spare flip-flops hung on the four group clocks themselves made the tree builder reach them from the group roots. The slice's tree grew from 187 to 279 buffers, its latency by about 44 ps, and the flow's setup slack fell from 18.1 to 2.7 ps.
     - medium
     - As R3-1, at the nearest flip-flop's leaf net. The build with that and the fix of R3-3 gave 232 buffers and 23.0 ps.
     - The slice's whole sign-off (timing in every mode).
   * - R3-3
     - A revision bit read through a gate straight to ``apb_prdata`` is a constant to the timer, since it comes from a tie cell. The slice's timing view then has no arc for the bits that read 0, and at the top ``apb_prdata[13]`` to ``[15]`` are unconstrained endpoints.
     - high
     - The revision is registered with the other read data at the edge that accepts the transfer, at both levels, so each bit has a clocked path to its port. The read timing of the register is unchanged.
     - The top's whole sign-off (constraints and APB port budgets). Bench run ``apb``.
   * - R3-4
     - An M2 obstruction that reached 14 nm past the second tie cell of a revision pair kept a neighbour's pin from its access, and detailed routing ended with two shorts against the obstruction.
     - medium
     - Each pair has a filler site to its east, which holds no pin, and the obstruction ends inside it.
     - Detailed routing of both levels ends clean. ``make revision-check`` and ``make revision-change``.
