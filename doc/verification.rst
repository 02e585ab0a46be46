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
apb        back-to-back transfers to every slice and to the unmapped slice numbers               DR-1
xreset     ``xrst_n`` alone in mid-traffic, first accepted transmit, reset during a clear        DR-6, DR-10
preset     ``presetn`` alone, a transfer waiting through it, first access after it               DR-10
scan       capture pulses, shift frames on ``shift_clk_out``, capture timing after a frame       DR-3
random     two seeds of phases, lane writes, reads, clears, resets and selects mixed             all
=========  ====================================================================================  ============

The ``scan`` run also watches the receive outputs in scan mode. There the receive registers see ``xclk`` only as capture pulses, which come after the internal scan enable has fallen, and that falls one ``tclk`` cycle after the last phase of the frame. With the exchange phase open, eight shift windows end at every point of a frame, and after each one the outputs must change on exactly two ``xclk`` edges, none earlier than 4.5 ``tclk`` periods after the last rise of ``shift_clk_out``. The check looks at when the outputs change and not at their values, so it holds on a netlist with stitched chains as well.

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

Both benches end with ``BENCH PASS`` as their last line and stop with ``BENCH FAIL`` at a watchdog. The slice bench's six runs take about 0.3 s together in Verilator, the spine bench's eleven about 6 s.

Own checks
----------

=========================  ===========================================================================  ===========================================
Check                      What it holds                                                                Failing case
=========================  ===========================================================================  ===========================================
``make gating-check``      every ring, turn, injection, select and receive gate pulses exactly once a   ``tests/cases/gating/short_drain.patch``,
                           cycle of the phase and drain window and never in a compute-phase window      a drain window one cycle short
``make four-state-check``  no control output of the spine (``tile_rx_valid``, ``apb_pready``,           ``tests/cases/four_state/clear_reset.patch``,
                           ``apb_pslverr``, ``apb_prdata``, ``scan_out``, ``shift_clk_out``) is         clear requests without reset
                           unknown after reset, through traffic, register reads and each reset alone
``make check-floorplan``   utilization, keep-outs, pin sides, routing layers, phase shares and chains   ``tests/cases/floorplan/``
``make scan-shift-check``  every chain of the stitched slice loads and unloads through the real         ``tests/cases/scan/swap_links.py``
                           controller, with the rising edges of every group clock counted
=========================  ===========================================================================  ===========================================

Each has a ``-selftest`` target that runs it on its failing case and passes only when the check fails there. The four-state check runs in the simulator with the kit's cell models and four-state values, with ``tile_rx_data`` left out, since data bits have no reset. Its failing case removes the reset of the clear requests: a valid bit without a reset would not serve, because its gate is open while reset is asserted and it is flushed with known values before the reset ends, whereas a clear request holds its own unknown value.

Coverage and mutants
--------------------

==================================  =========  ===============  ==================================================
Level and benches                   Mutants    Control mutants  Run
==================================  =========  ===============  ==================================================
slice, spine bench alone            26 of 30   14 of 20         sign-off ``bench,mutants`` before the slice bench
slice, spine bench and slice bench  30 of 30   20 of 20         sign-off ``lock,design,bench,mutants``
spine, spine bench                  26 of 30   14 of 20         sign-off ``bench,mutants`` before the capture check
==================================  =========  ===============  ==================================================

With both benches the slice's run leaves no survivor. The spine bench alone now catches 29 of 30 and 18 of 20 of the slice's draw. Line and branch coverage over all runs of the spine bench is 100%. The spine's mutant run has not been repeated since the capture check was added.

Survivors
---------

A survivor gets a better test where a port shows it. The rows below give the survivors of the two levels' runs before the slice bench and the capture check were added, and what catches each now.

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
19      spine: group 3 mux shift input stuck at 0 in slice 5        only in shift. Slice bench ``shift`` on the same line, scan shift simulation
21      spine: select gate test enable stuck at 0 in slice 0        only in shift with the gates closed. Slice bench ``shift`` (selects changed
                                                                    between shift windows), scan shift simulation through the select chains
11      spine: one injection data gate enable stuck at 1            data of a word whose valid bit is low, which the specification leaves free at
                                                                    the spine's ports. ``make gating-check`` sees the gate pulse in the compute
                                                                    phase, and the slice bench sees ``ring_out`` change
97      spine: a tile's injection data enable stuck at 1            as 11
94      spine: lane enable stuck at 1 in an injection data enable   data of a disabled lane, valid low, free at the spine's ports. The slice bench
                                                                    (``lanes``) sees ``ring_out`` change while the lane is disabled. The gating
                                                                    check disables no lane in its exchange window and does not catch it
96      spine: slice 5's ``exchange_phase`` without reset           the top's ``exchange_en`` register is cleared by the same reset one edge
                                                                    earlier, so the slice pin never sees a high level in reset and no spine port
                                                                    can show it. The slice bench (``resets``, ``exchange_en`` high through
                                                                    ``xrst_n``) catches the same line
107     spine: top turn bank's ``exchange_phase`` stuck at 1        the turn bank's gates stay open, so it reloads words whose valid bits have
                                                                    drained, and the next slice's gated ring registers never take them. Only power
                                                                    is lost. ``make gating-check`` sees the turn gates pulse in the compute phase
109     spine: controller ``hold`` stuck at 0                       spine bench ``scan``: capture pulses come before the frame has ended
92      spine: ``scan_mode`` stuck at 1 in the reset of             none. It changes ``enable_seen`` only in the three ``xclk`` cycles after
        ``enable_seen``                                             ``scan_mode`` falls, while the stages flush. ``scan_mode`` is static, so
                                                                    no port sees it. The mutant stays a survivor
======  ==========================================================  ==================================================================================

Not verified yet
----------------

* Gate-level runs of the benches on the routed netlists of slice and spine, which the flow does not build yet.
* A scan shift simulation through the stitched spine, with the turn chains and the slices' chains joined. The slice-level run exists (scan.rst).
* The slice bench's ``shift`` run on a netlist: it models functional loading in shift and does not apply once the scan multiplexers are in place.
* The gating check with a lane disabled in the exchange window, which would catch mutant 94 at the spine.
