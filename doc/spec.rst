Farbauti-XS specification
=========================

Farbauti-XS is the exchange spine of one processor column of 64 tiles. In the exchange phase every tile drives its own bus of 32 data bits and a valid bit into a ring of eight slices, and the bus advances one slice per cycle until every other slice has seen it. Every tile also receives one word per cycle, picked from the 64 buses of the column by a 64:1 multiplexer whose select the compiler scheduled. There are no addresses, no arbitration and no back-pressure.

The column is built from eight identical hardened slices, ``exchange_slice`` (``u_slice_0`` to ``u_slice_7``), and the top level ``exchange_spine``. Ports and registers are listed in the interface chapter (interface.rst), and the floorplans are derived in the floorplan chapter (floorplan.rst).

Conventions
-----------

Cycle *n* of a clock is the period that ends at its rising edge *n*. A value presented in cycle *n* is sampled at edge *n*, and a register loaded at edge *n* shows its new value in cycle *n* + 1. All sizes are for ``TILES_PER_SLICE`` = 8 (T), which is set in ``exchange_pkg``.

Units
-----

=========================  ==================  ===================================================================
Unit                       Level               Function
=========================  ==================  ===================================================================
``ring_stage``             slice               registers the 56 ring buses and forwards them one hop
``injection_stage``        slice               injection registers of the eight local tiles
``select_path``            slice               registers the selects and fans them out to the multiplexers
``receive_crossbar``       slice               eight 64:1 multiplexers of 33 bits and the receive registers
``slice_apb``              slice               lane enables, valid-error capture, slice ID, on ``pclk``
``slice_clocking``         slice               reset and ``exchange_en`` pin registers, drain window, group clocks
``turn_stage``             top, two instances  turn registers of one turn, 1,848 bits
``apb_fanout``             top                 slice select decode, read data OR, unmapped answer, spine page
``scan_clock_controller``  top                 shift phases, capture pulses, internal scan enable
``clock_gate``             wrapper             integrated clock gate with test enable
``clock_mux``              wrapper             selection between two clocks that are low when it switches
``synchronizer``           wrapper             two-stage synchronizer without reset
``reset_synchronizer``     wrapper             asynchronous assertion, synchronous release
=========================  ==================  ===================================================================

There are no memories.

Data path
---------

Ring lanes are numbered by distance, so every slice is identical. Input lane group *g* (0 to 6) of a slice carries the eight buses injected *g* + 1 slices upstream. The ring stage registers all 56 input buses. Output group 0 is the slice's own injection registers, and output group *g* is the registered input group *g* - 1. Input group 6 has reached every slice and is not forwarded. Every ring register drives its output port buffer and the eight receive multiplexers with no logic between, so a word crosses the channel register to register.

The receive multiplexer of each tile takes 8T inputs: the slice's own injection registers (group 0) and the seven registered ring groups. A select *s* = T *h* + *t* picks the bus of local tile *t* in the slice *h* hops upstream, which for T = 8 is *s* = 8 *h* + *t*. For T below 8, a select at or above 8T gives a word with valid low.

The top closes the ring as two columns of four slices. Slices 0 to 3 pass the ring upward and slices 4 to 7 downward. The top turn bank registers the ring from slice 3 to slice 4, and the bottom turn bank from slice 7 to slice 0, so each turn crossed adds one cycle.

Pipeline
~~~~~~~~

============  =====================================================================
Cycle         Event
============  =====================================================================
*c*           tile presents ``tile_tx_data``, ``tile_tx_valid`` and ``tile_rx_sel``
edge *c*      injection and select registers load
*c* + 1       receive multiplexers settle, the ring carries the word one hop
edge *c* + 1  receive register loads
*c* + 2       ``tile_rx_data`` and ``tile_rx_valid`` show the word
============  =====================================================================

A word sent in cycle *c* from *h* hops upstream, across *u* turns, reaches the receive port in cycle *c* + 2 + *h* + *u*, and its select is presented in cycle *c* + *h* + *u*. The local latency of 2 cycles is within the required 3. The spare cycle is kept for a receive register at the tile edge, should placed timing need it.

Exchange phase
--------------

``exchange_en`` is registered once at the top near its port and again at each slice's pin and at each turn bank. A transmit in cycle *m* is accepted when ``exchange_en`` was high in cycle *m* - 2, ``tile_tx_valid`` is high, the lane is enabled and the slice is out of reset. An accepted transmit sets the injection valid bit, and the word enters the ring.

The last accepted cycle *L* of a phase is the last cycle in which a transmit can be accepted (``exchange_en`` high in cycle *L* - 2), whether or not a tile sends in it. After it, the clock gates of the slices and of the turn banks stay open for the drain window of 12 cycles (``DRAIN_CYCLES``), through edge *L* + 12. The longest path delivers its word in cycle *L* + 11, and the valid bits clear by draining, since nothing valid enters after the phase. ``tile_rx_valid`` is therefore low from cycle *L* + 12 until the next phase.

Clock gating
~~~~~~~~~~~~

The ring, injection, select, turn and receive registers, valid bits included, are clock-gated outside the exchange phase and its drain window. The gate enable is the registered ``exchange_en`` of the slice or turn bank, or a running drain count, or reset. Gates are placed with their registers, and the enable net is what fans out.

The injection and receive data bits of a lane are also gated by its lane enable. Their valid bits are not: they are clocked whenever the phase or drain window is open, and their inputs are forced low while the lane is disabled. A disabled lane can therefore never hold a valid word, and its receive valid reads low.

Data bits have no reset. Valid bits, select registers and control registers are reset, and their gates are open while reset is asserted.

Lane enables
------------

``LANE_EN`` holds one enable bit for each local tile in the ``pclk`` domain, reset to all ones. Each bit crosses into ``xclk`` through its own two-stage synchronizer without reset. A write therefore takes effect on transmits two or three ``xclk`` cycles after the write's ``pclk`` edge (the interface chapter gives the exact cycles).

A disabled lane accepts no transmit, and a transmit valid on it is a valid error. Its receive valid reads low, and its receive data holds.

Valid-error capture
-------------------

A valid error is ``tile_tx_valid`` high in a cycle in which the transmit would be accepted except that the lane is disabled. It sets a sticky bit of that lane in the ``xclk`` domain. The level of each sticky bit crosses into ``pclk`` through a synchronizer, and ``VALID_ERR`` shows it. A valid error in cycle *m* sets the sticky bit at ``xclk`` edge *m*. A read accepted at the second ``pclk`` edge after that edge or earlier does not show it, one accepted at the third may, and one accepted at the fourth or later does.

A write of one to a ``VALID_ERR`` bit starts a clear handshake:

#. The clear request of that bit rises in ``pclk`` at the write's edge *W*. Let *e* be the first ``xclk`` edge after *W*.
#. It reaches ``xclk`` through a synchronizer. At the first ``xclk`` edge at which it is seen high, the sticky bit is cleared, unless a new valid error sets it at the same edge. The set wins. This is edge *e* + 2 or *e* + 3. An error at edge *e* + 1 or earlier is cleared, one at *e* + 2 may be, and one at *e* + 3 or later leaves the bit set.
#. The acknowledge, a registered copy of the synchronized request, returns to ``pclk`` through a synchronizer, and the request falls when it is seen.
#. The handshake ends when the returned acknowledge has fallen.

While the handshake runs, the bit reads zero. A read after its end shows the synchronized sticky bit, which by then reflects the clear. For ``pclk`` at 100 MHz and ``xclk`` at 1.1 GHz the handshake lasts 6 to 8 ``pclk`` cycles: a read or a write of one accepted at edge *W* + 5 or earlier finds it running, and one accepted at *W* + 8 or later finds it ended. A write of one to a bit whose handshake is still running is ignored.

Resets
------

``xrst_n`` and ``presetn`` are asynchronous at the spine's ports. Each is synchronized once at the top by a ``reset_synchronizer`` of two stages and registered once more at the top, from where it reaches every slice, each turn bank and the APB fan-out. There it is registered again beside the pin and used as a synchronous reset. The whole column therefore leaves reset on one edge. Synchronous resets are used because the ASAP7 scan flip-flops have no asynchronous reset.

Let *r* be the first edge of the domain's clock at which the port reset is sampled high by the synchronizer. The reset register beside each slice's pin is released at edge *r* + 3, and the registers behind it act normally from edge *r* + 4.

=================================  ===============================================================================
Reset                              Effect
=================================  ===============================================================================
``xrst_n`` alone                   Clears every valid bit, select register and control register in the ``xclk``
                                   domain: ring, turn, injection and receive valid bits, the ``exchange_en``
                                   registers, the drain counts and the ``VALID_ERR`` sticky bits. Words in flight
                                   are lost. The lane enables and every synchronizer stage keep their values. If
                                   *a* is the first ``xclk`` edge after ``xrst_n`` falls at the port,
                                   ``tile_rx_valid`` is low from cycle *a* + 3. Words shown before cycle *a* + 3
                                   are those of normal operation.
``presetn`` alone                  Clears the APB interface and the clear requests, and returns ``LANE_EN`` to all
                                   ones. Exchange traffic of enabled lanes continues. If *a* is the first ``pclk``
                                   edge after ``presetn`` falls at the port, a transfer accepted at edge *a* or
                                   *a* + 1 completes normally, and from edge *a* + 2 no transfer is accepted and
                                   ``LANE_EN`` is all ones. A disabled lane is enabled again in the cycles given
                                   for a ``LANE_EN`` write that takes effect at edge *a* + 2.
=================================  ===============================================================================

First transfers after a reset:

* ``xrst_n``: the top's ``exchange_en`` register acts from edge *r* + 3 and the slice's from *r* + 4. The first transmit that can be accepted is in cycle *r* + 5, and only when ``exchange_en`` was high in cycle *r* + 3. A transmit in cycle *r* + 4 is never accepted.
* ``presetn``: a slice or the unmapped decoder first accepts an APB transfer at edge *r* + 4. A transfer that started earlier waits with ``apb_pready`` low and completes then.

Both resets must be asserted for at least four cycles of both ``xclk`` and ``pclk`` after power-up, with both clocks running, so that every synchronizer stage is flushed. After power-up, a pulse of either reset acts even when no clock edge falls within it, since its synchronizer asserts at once.

APB
---

``apb_fanout`` decodes ``apb_paddr[11:8]`` into the eight slices' ``apb_psel``, passes the other APB inputs to all slices, ORs the slices' ``apb_pready``, and ORs their ``apb_prdata``, each taken through a gate of its own while that slice's ``apb_pready`` is high. Values 8 to 15 are answered by the fan-out itself: 8 to 14 with ``apb_pslverr`` from a register, and 15, the spine's own page, with ``SPINE_ID`` and its revision field. Every APB output of a slice and of the spine starts at a register, because the port budgets leave no time for a decoder and a read multiplexer between the ports. A slice captures its read data and ``apb_pready`` at the edge at which it accepts a transfer, normally the end of the setup phase, and drives zero otherwise.

Clocks
------

===================  ============================  ========  ==============================================================
Clock                Source                        Period    Drives
===================  ============================  ========  ==============================================================
``xclk``             port, through the controller  0.909 ns  ring, injection, select, receive, turn and control registers
``pclk``             port                          10 ns     ``slice_apb`` and the APB reset registers
``tclk``             tester port                   2.5 ns    ``scan_clock_controller``
``shift_clk0`` to 3  ``tclk`` divided by 4         10 ns     every scan flip-flop in ``shift``, rising at 0, 2.5, 5, 7.5 ns
===================  ============================  ========  ==============================================================

Every clock has 30 ps of setup and 8 ps of hold uncertainty and 5% on-chip variation. Setup is closed at SS (0.63 V, 100 C) and hold at SS and FF. ``pclk`` and ``tclk`` are asynchronous to ``xclk``.

Each shift phase is ``tclk`` passed by a clock gate in every fourth period, so it is high for 1.25 ns in 10 ns, and the four phases never overlap. The top defines them as generated clocks at the outputs of those gates.

Modes
-----

===========  =============  ===========  =================================================
Mode         ``scan_mode``  ``scan_en``  Clocks at the registers
===========  =============  ===========  =================================================
``func``     0              0            ``xclk``, ``pclk``
``capture``  1              0            two ``xclk`` pulses from the controller, ``pclk``
``shift``    1              1            ``shift_clk0`` to ``shift_clk3``
===========  =============  ===========  =================================================

Scan clock controller
~~~~~~~~~~~~~~~~~~~~~

The controller follows the on-chip clock control of *At-speed test design with on-chip PLL clock*, section 3, and of *Design and implementation of scan chain test for a dual-core SoC chip*, section 3.2. Scan enable is never timed at speed.

In ``func`` the controller passes ``xclk`` to the slices and turn banks, holds the shift phases low and holds the internal scan enable low. Its state is held idle while ``scan_mode`` is low, which serves as its reset.

In ``shift`` it holds ``xclk`` off. The port ``scan_en`` is synchronized into ``tclk`` by one stage. The internal scan enable, which drives the slices' ``scan_en`` and the select of every group clock mux, rises with the port while every phase is low. If the ``tclk`` stage first samples the port high at rising edge *s* of ``tclk``, phase 0's gate enable is set at edge *s* + 1, and phase *k* rises at edge *s* + 2 + *k*, so that each frame of four ``tclk`` periods pulses every phase once. Frames repeat while the synchronized ``scan_en`` is high. Frame *j*, whose phase 0 rises at edge *s* + 2 + 4 *j*, runs when the ``tclk`` stage has sampled the port high at edge *s* + 4 *j*. When the synchronized ``scan_en`` falls, the current frame completes, the phases stay low, and the internal scan enable falls one ``tclk`` cycle after the last phase has fallen. The muxes therefore switch only between two low clocks, and no mode change makes an extra edge. The gate enables are registered on ``tclk``, so phases start and stop only on ``tclk`` edges and never carry a short pulse.

In ``capture`` the internal scan enable is synchronized into ``xclk`` over three falling-edge stages. When its fall has passed the third stage, the controller releases exactly two back-to-back ``xclk`` pulses through a clock gate and then holds ``xclk`` off until the internal scan enable has risen and fallen again.

After ``scan_mode`` rises, ``tclk`` and ``xclk`` must run for at least 8 cycles each with ``scan_en`` low before the first shift, so that the controller starts from its idle state. Once lowered, ``scan_mode`` must stay low for at least 4 ``xclk`` cycles, since the controller's falling-edge stages have no reset and a shorter low pulse can leave them holding a capture request. ``shift_clk_out`` is ``shift_clk0`` forwarded to a spine port. The tester changes ``scan_in`` and samples ``scan_out`` against it, and ``scan_en`` has setup and hold requirements against ``tclk``.

A rise of ``scan_en`` launched by rising edge *s* - 1 of ``tclk`` reaches the scan enable pins three ``tclk`` periods ahead of the first phase edge, at edge *s* + 2. The tester changes the port half a period after that edge, so no phase rises within 2.5 ``tclk`` periods (6.25 ns) of the port's rise. The flow's constraints time the path from the port to the scan enable pins over those three periods, as a multicycle path, and hold at the launching edge. The fall of the port never reaches the internal scan enable, which the hold register keeps high until one ``tclk`` period after the frame's last phase has fallen. The spine's scan shift simulation asserts both after every change of the port.

Scan
----

Scan is mux-D full scan with ASAP7 SDFH cells, which have only an inverting output, so chains invert. In each slice the ``xclk`` registers form four shift groups. Each group's clock is a ``clock_mux`` (``shift_clkN`` in shift, else ``xclk``) followed by its clock gates, whose test enable is the internal scan enable. The ``pclk`` registers take ``shift_clk0`` in shift through a ``clock_mux`` of their own and count towards phase 0. At the top, the ``exchange_en`` register, the reset distribution registers and ``apb_fanout`` take ``shift_clk0`` in shift, each clock domain through a ``clock_mux`` of its own.

Groups are interleaved across the slice by bit position, so every 50 um bump cell sees all four phases. Data bit *b* (0 to 31) of every ring, injection, turn and receive register is in group *b* mod 4. The valid bits are in group 1, the select registers in groups 2 and 3 (with the exception given below), and the ``xclk`` control registers and synchronizers in group 0, so that phase 0, which also carries the ``pclk`` registers, does not also carry the ninth bit position. Phase shares count every flip-flop of the slice, synchronizer stages included, because each one takes its phase's edge in shift.

A chain stays within one functional clock domain and one shift phase. The ``xclk`` chains of a slice are balanced within 2%, and no phase carries more than 27% of a slice's flip-flops. The ``pclk`` chain is the exception given below. The top concatenates chain *i* of the four slices of each column and stitches its own turn banks into ``TURN_SCAN_CHAINS`` chains each.

The chain plan is derived in the scan chapter (scan.rst): 51 ``xclk`` chains of 50 or 51 flip-flops and one ``pclk`` chain of 27 a slice, so ``SLICE_SCAN_CHAINS`` = 52. The ``pclk`` chain cannot be balanced with the others within 2%, since a domain of 27 flip-flops would hold every chain to exactly 27 and the 2,590 scanned ``xclk`` flip-flops do not divide by 27. That miss is listed as open. To fill whole chains on every phase, the selects of tiles 6 and 7 in select copies 0 and 2 shift on groups 0 and 1, which gives 610, 660, 660 and 660 scanned ``xclk`` flip-flops on phases 0 to 3 and phase shares of 26.1, 24.6, 24.6 and 24.6% of all 2,681 flip-flops.

Flip-flops outside the chains:

=============================================================  =======================================================
Flip-flops                                                     Reason
=============================================================  =======================================================
controller tclk stage, phase enables, frame tail and hold      they make the shift clocks and the internal scan enable
controller falling-edge stages and pulses                      they make the capture pulses
synchronizer and reset synchronizer                            a scan path would bypass the crossing that they protect
=============================================================  =======================================================

Port budgets
------------

Budgets are shares of the port's clock period, counted from the mean clock arrival at the registers.

=========================  =====  ===============================  ============================
Port                       Clock  Spine                            Slice
=========================  =====  ===============================  ============================
``tile_*`` inputs          xclk   input delay 40%                  input delay 55%
``tile_*`` outputs         xclk   output delay 40%                 output delay 55%
``exchange_en``            xclk   input delay 40%                  input delay 80%
``xrst_n``, ``presetn``    own    asynchronous                     input delay 80%
``ring_in_*``              xclk   input delay 50%
``ring_out_*``             xclk   output delay 55%
``apb_*``                  pclk   50% each way                     60% each way
``scan_in``, ``scan_out``  shift  against ``shift_clk_out``        against the chain's phase
``scan_in``                chain  held low                         input delay 50%
``scan_out``               chain  output delay 50%                 output delay 60%
``scan_en``                tclk   setup and hold against ``tclk``  internal, constant in a mode
=========================  =====  ===============================  ============================

The tile ports leave the top 15% of the period (136 ps) for the port buffer, the wire and any offset between the slices' clock and the top's. A ring hop leaves 5% for the channel and the skew between slices. Outside shift, a chain's ends are timed on its functional clock (``chain`` in the table), and a slice's ``scan_out`` leaves the top 10% of the period (91 ps on ``xclk``) for the port buffer and the wire to the spine's own ``scan_out``. ``exchange_en`` and the resets are registered beside the slice pin and driven from a top register, so the top has 80% of the period, less its own clock-to-output, for the distribution. Flat timing of the whole spine is the final check of these budgets.

Power
-----

Slices use M1 and M2 rails, M5 and M6 straps and supply pins on M6. The M5 straps are narrow and sparse, because the ring needs the vertical tracks, and the tile-edge band has no M6 straps or supply pins. The top adds M7 straps over the slices and M8 and M9 for power only, fed from an alternating VDD and VSS bump array at 50 um pitch.

Static IR drop must stay within 3% per rail at 1.25 times the power of the full-exchange workload, which is 2.4% at the workload power itself. The drops of the two levels add, so the budget is shared: 1.8% for the top and 0.6% for the slice at workload power. In shift, the drop with the shift simulation's activity must stay within 3% over both levels together.

Size
----

The requirements estimate the design at about 204,000 placed cells. ``TILES_PER_SLICE`` is accepted from 6 to 8, and was set once, at the first synthesis, to the value whose placed total came nearest that estimate: 218,625 placed cells at 8 against about 170,000 at 7. It stays at 8.

Clock trees, scan, hold repair and routing repair have since added about 8% at both levels. The planned size is therefore corrected to the routed design, which is 15% above the estimate. The design is neither padded nor cut to meet 204,000 cells, since the tile count is the only accepted lever on size and every cell serves the function. ``make check-targets`` holds the placed total within 5% of the corrected size, 223,250 to 246,750 cells, and prints the estimate beside it. Placed counts leave out fill, tap and end-cap cells.

The planned size counts the logic. Spare cells for a metal-only change come on top of it and are counted apart: 23 clusters of 17 cells in each slice and 14 at the top, 391 and 238 cells, 3,366 in all, about 1.4% of the planned size (doc/floorplan.rst, section "Spare cells").

==================  ===========  ==============  ==============
Level               First plan   Corrected plan  Routed layout
==================  ===========  ==============  ==============
``exchange_slice``  24,000       27,100          27,089
``exchange_spine``  19,000       18,000          18,793
total               213,000      235,000         235,505
==================  ===========  ==============  ==============

The routed counts come from ``make check-targets`` on the routed slice of commit ``7b58bdd`` and the top built on commit ``54e1a64``, the layouts of the whole sign-off of both levels, which ``make signoff`` of release 1.0 rebuilt unchanged from commit ``5f31f71`` (``runs/release_1.0.rst``). The floorplan chapter records the counts of the earlier stages.

Outline
-------

==================  ================================  ==============================  =============================================================================
Level               Die (um)                          Core rows (um)                  Keep-out
==================  ================================  ==============================  =============================================================================
``exchange_slice``  109.440 x 55.350 (6,057.5 um2)    108.324 x 54.270 (5,878.7 um2)  notch 27.648 x 21.330 at the top-west corner, no cell and no wire on M1 to M6
``exchange_spine``  237.888 x 365.184 (86,872.9 um2)  236.790 x 363.960 (86,182 um2)  the slices, each with its own notch
==================  ================================  ==============================  =============================================================================

RTL freeze
----------

The RTL is frozen at commit ``c35619b``. After the freeze an RTL change needs a reason from a sign-off report, a review finding or a failing test, named in its commit. Release 1.1 changes it once, for the revision fields of both levels (commit ``d83faa0``), and the outline, the pins and the port lists stay those of release 1.0.
