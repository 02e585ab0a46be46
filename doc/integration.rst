Integration notes
=================

``exchange_spine`` is the exchange spine of one processor column. The chip places one instance in each column, connects its tile ports to the 64 tiles of that column, its APB port to the column's control bus and its test ports to the test controller, and fills each of its eight notches with the column's clock and sync repeater block. The spine holds eight hardened ``exchange_slice`` instances and its own top logic, and has no memories and a single supply.

Outline and pins
----------------

The spine is a rectangle of 237.888 by 365.184 um (86,872.9 um2) with its origin at the lower-left corner. Signals are routed on M1 to M7, and M8 and M9 carry power only. The west column holds slices 0 (bottom) to 3 at R0, and the east column holds slices 4 (top) to 7 at R180, so that the tile edges of both columns face out and the ring runs up the west column and down the east one.

=========================================================  ======  ======  =================================
Ports                                                      Edge    Layers  Position
=========================================================  ======  ======  =================================
tile ports of tiles 0 to 31 (slices 0 to 3)                west    M4, M6  level with each slice's tile pins
tile ports of tiles 32 to 63 (slices 4 to 7)               east    M4, M6  level with each slice's tile pins
``scan_in`` 0 to 127, ``scan_out`` 0 to 51 and 104 to 127  top     M3, M5  x = 113.4 to 124.3 um
APB, clocks, resets, ``exchange_en``, test control         top     M3, M5  x = 119.9 to 122.7 um
``scan_out`` 52 to 103                                     bottom  M3, M5  x = 113.5 to 124.2 um
=========================================================  ======  ======  =================================

From west to east the top edge carries the west column's chains (``scan_in`` and ``scan_out`` 0 to 51), the turn banks' chains (104 to 127), the APB ports, the clocks, resets and test control, and the east column's chain inputs (``scan_in`` 52 to 103). The east column's chains end in slice 7, at the bottom of the column, so their outputs leave by the bottom edge on the same tracks.

Each tile's 72 pins lie together, in the order ``tile_tx_valid``, ``tile_tx_data``, ``tile_rx_sel``, ``tile_rx_valid`` and ``tile_rx_data``, and the tiles of a slice follow one another along its tile edge.

=====  ==========  =====  ======================
Slice  Tiles       Edge   Pin centres, y (um)
=====  ==========  =====  ======================
0      0 to 7      west   68.492 to 101.388
1      8 to 15     west   126.476 to 159.372
2      16 to 23    west   184.460 to 217.356
3      24 to 31    west   242.444 to 275.340
4      32 to 39    east   263.820 to 296.716
5      40 to 47    east   205.836 to 238.732
6      48 to 55    east   147.852 to 180.748
7      56 to 63    east   89.868 to 122.764
=====  ==========  =====  ======================

Notch keep-outs
---------------

Every slice has a notch of 27.648 by 21.330 um in the corner above its tile pins at R0, and below them at R180, on the spine's outer edges. The spine keeps each notch free of cells and of wires on M1 to M6 for the column's clock and sync repeater block. The layers above M6 are not kept out, and the 3.456 um between a notch and the die edge belongs to the spine.

=====  ============  =====================  =====================
Slice  Orientation   x (um)                 y (um)
=====  ============  =====================  =====================
0      R0            3.456 to 31.104        101.988 to 123.318
1      R0            3.456 to 31.104        159.972 to 181.302
2      R0            3.456 to 31.104        217.956 to 239.286
3      R0            3.456 to 31.104        275.940 to 297.270
4      R180          206.658 to 234.306     241.890 to 263.220
5      R180          206.658 to 234.306     183.906 to 205.236
6      R180          206.658 to 234.306     125.922 to 147.252
7      R180          206.658 to 234.306     67.938 to 89.268
=====  ============  =====================  =====================

Bumps and supply
----------------

The spine has one supply, VDD and VSS, with no power domains. It is fed from the chip's bump array at 50 um pitch, with VDD and VSS alternating in both directions. Five columns by seven rows of bumps lie over the spine, 18 on VDD and 17 on VSS, centred on its die. The bump in column *i* (0 to 4) and row *j* (0 to 6) sits at x = 18.944 + 50 *i* and y = 32.592 + 50 *j* um, and is VDD where *i* + *j* is even. M8 and M9 carry alternating VDD and VSS straps of 1.6 um at a 5.2 um pitch over the whole die, so each 16 um bump pad covers several crossings of its own net's straps. Those crossings, 136 on VDD and 127 on VSS, are the supply sources of sign-off (``[power]`` in ``signoff/exchange_spine.toml``), and the chip's pad and via to M9 must cover them.

=============================  ======================================================================
Item                           Value
=============================  ======================================================================
nominal supply                 0.70 V
timing corners                 SS 0.63 V 100 C (setup and hold), FF 0.77 V 0 C (hold)
power at full exchange         211.9 mW at TT (sign-off run spine_signoff_second, layout built on commit 54e1a64)
static IR-drop budget          1.8% for the top and 0.6% for each slice at workload power
=============================  ======================================================================

The two budgets add to the 2.4% that the specification allows at workload power, which is 3% at 1.25 times it. The figures of both levels stand in the README.

Clocks
------

=======================  ========  ===============================================================================
Clock                    Period    Source
=======================  ========  ===============================================================================
``xclk``                 0.909 ns  port, the tiles' own exchange clock
``pclk``                 10 ns     port, asynchronous to ``xclk``
``tclk``                 2.5 ns    tester port, asynchronous to ``xclk``, needed only while ``scan_mode`` is high
``shift_clk0`` to ``3``  10 ns     ``tclk`` divided by four inside the spine, rising at 0, 2.5, 5 and 7.5 ns
``shift_clk_out``        10 ns     output, ``shift_clk0`` forwarded to the tester
=======================  ========  ===============================================================================

Every clock has 30 ps of setup and 8 ps of hold uncertainty and 5% on-chip variation. ``xclk`` must be the tiles' own exchange clock, since the tile ports are timed against it on both sides.

Port budgets
------------

Budgets are the external delays that the spine was closed against, counted from the mean clock arrival at the spine's registers. Every minimum delay is zero. Every input is driven by a ``BUFx4_ASAP7_75t_R`` and every output drives 4 fF.

===============================================  ====================================  ===============================  ===================================
Ports                                            ``func``                              ``capture``                      ``shift``
===============================================  ====================================  ===============================  ===================================
``tile_tx_*``, ``tile_rx_sel``, ``exchange_en``  input 363.6 ps (40%) on ``xclk``      input 363.6 ps on ``xclk``       input 363.6 ps on each phase
``tile_rx_*``                                    output 363.6 ps (40%) on ``xclk``     output 363.6 ps on ``xclk``      output 363.6 ps on each phase
APB inputs                                       input 5 ns (50%) on ``pclk``          input 5 ns on ``pclk``           input 5 ns on ``shift_clk0``
APB outputs                                      output 5 ns (50%) on ``pclk``         output 5 ns on ``pclk``          output 5 ns on ``shift_clk0``
``scan_en``                                      input 1.25 ns on ``tclk``             held low                         held high
``scan_in``                                      held low                              held low                         input 1.25 ns on ``shift_clk_out``
``scan_out``                                     output 50% of its chain's clock       output 50% of its chain's clock  output 1.25 ns on ``shift_clk_out``
``scan_mode``                                    held low                              held high                        held high
``xrst_n``                                       at most 0.909 ns to its synchronizer  as in ``func``                   held high
``presetn``                                      at most 10 ns to its synchronizer     as in ``func``                   held high
===============================================  ====================================  ===============================  ===================================

A chain's functional clock is ``pclk`` for chains 51 and 103 and ``xclk`` for every other chain. The tile ports leave the other 60% of the ``xclk`` period to the tile, for its clock-to-output and wire on the spine's inputs and for its wire and setup on the spine's outputs.

Reset and power-up
------------------

The spine has one supply and needs no sequence between supplies. After power-up:

#. Hold ``scan_mode``, ``exchange_en``, ``xrst_n`` and ``presetn`` low. ``scan_mode`` low keeps the scan clock controller idle and passes ``xclk`` to the slices.
#. Run ``xclk`` and ``pclk`` for at least four cycles of both clocks with both resets asserted, so that every synchronizer stage is flushed.
#. Release the resets in either order. Each is asynchronous at its port and is synchronized once at the top.

Let *r* be the first edge of the reset's clock at which its synchronizer samples the released reset. After ``xrst_n`` the first transmit that can be accepted is in cycle *r* + 5, when ``exchange_en`` was high in cycle *r* + 3. After ``presetn`` a slice or the unmapped decoder first accepts an APB transfer at edge *r* + 4, and a transfer that started earlier waits with ``apb_pready`` low.

=========================  ==================================================================================
Reset                      Effect
=========================  ==================================================================================
``xrst_n`` alone           Clears the valid bits, selects, ``exchange_en`` registers, drain counts and
                           ``VALID_ERR`` sticky bits. Words in flight are lost. If *a* is the first ``xclk``
                           edge after the port falls, ``tile_rx_valid`` is low from cycle *a* + 3.
                           ``LANE_EN`` keeps its value.
``presetn`` alone          Clears the APB interface and the clear requests, and returns ``LANE_EN`` to all
                           ones. Exchange traffic of enabled lanes continues.
=========================  ==================================================================================

APB map
-------

``apb_paddr[11:8]`` selects the slice and ``apb_paddr[7:0]`` the register within it. ``apb_paddr[1:0]`` are ignored. Every access completes without wait states once its logic is out of reset, and the spine accepts a transfer at any ``pclk`` edge at which ``apb_psel`` is high and ``apb_pready`` is low.

===================  ======  =============  ======  =====  ===================================================
``apb_paddr[11:8]``  Offset  Register       Access  Reset  Function
===================  ======  =============  ======  =====  ===================================================
0 to 7               0x00    ``SLICE_ID``   RO      strap  bits 2:0 the slice number, bits 11:8 the value 8,
                                                           bits 15:12 the slice's revision (1 in release 1.1)
0 to 7               0x04    ``LANE_EN``    RW      0xFF   bit *t* enables local tile *t* of the slice
0 to 7               0x08    ``VALID_ERR``  RW1C    0x00   bit *t* records a transmit on a disabled lane
0 to 7               other                  RO      0      reads zero, ignores writes, no error
8 to 14              any                                   completes with ``apb_pslverr`` high, reads zero
15                   0x00    ``SPINE_ID``   RO      fixed  bits 15:12 the spine's revision (1 in release 1.1)
15                   other                  RO      0      reads zero, ignores writes, no error
===================  ======  =============  ======  =====  ===================================================

Tile *k* of the column is local tile *k* mod 8 of slice *k* / 8. A ``LANE_EN`` write acts on the lane two or three ``xclk`` cycles after the write's ``pclk`` edge, and a ``VALID_ERR`` clear takes at most 8 ``pclk`` cycles, during which the bit reads zero. The revisions identify the layout of each level and change only by a metal change (floorplan.rst, section "Revision fields"). The interface chapter gives the exact cycles and every case in which two requests meet.

Exchange contract
-----------------

A tile drives ``tile_tx_data``, ``tile_tx_valid`` and ``tile_rx_sel`` from registers and takes ``tile_rx_data`` and ``tile_rx_valid`` into registers, all on ``xclk``. A transmit in cycle *m* is accepted when ``exchange_en`` was high in cycle *m* - 2, ``tile_tx_valid`` is high, the lane is enabled and the logic is out of reset. There is no back-pressure, and every receiver takes one word per cycle.

A select *s* = 8 *h* + *t* picks local tile *t* of the slice *h* hops upstream, *h* = 0 being the receiver's own slice. The ring runs from slice 0 up to slice 3, across the top turn to slice 4, down to slice 7 and across the bottom turn to slice 0. A word sent in cycle *c* from *h* hops upstream across *u* turns must be selected in cycle *c* + *h* + *u*, and it appears at the receive port in cycle *c* + 2 + *h* + *u*.

=========================  ===========================================
Quantity                   Value
=========================  ===========================================
local latency              2 cycles, transmit port to receive port
hop latency                1 cycle for each slice boundary
turn latency               1 more cycle for each turn crossed
longest latency            11 cycles (7 hops and both turns)
drain window               12 cycles after the last accepted cycle
throughput                 one word per receiver per cycle
=========================  ===========================================

After ``exchange_en`` falls, every accepted word is still delivered. If *L* is the last accepted cycle, ``tile_rx_valid`` is low from cycle *L* + 12 until the next phase. A compute phase may start on the tiles once that window has passed. ``tile_rx_data`` is defined only while ``tile_rx_valid`` is high.

Test protocol
-------------

The spine is tested with mux-D full scan through 128 chains, loaded and unloaded in frames of four shift phases that the spine divides from ``tclk``, with a broadside capture of two ``xclk`` pulses between loads. ``scan_mode`` stays high for the whole test. After it rises, ``tclk`` and ``xclk`` must run for at least 8 cycles each with ``scan_en`` low, so that the controller leaves its unknown start.

=================  =========================================================================================
Signal             Tester waveform
=================  =========================================================================================
``scan_mode``      high for the whole test, low in functional operation, changes only while ``xclk`` is low or stopped
``tclk``           400 MHz, free running while ``scan_mode`` is high
``scan_en``        changes within 1.25 ns after a rising edge of ``tclk``, high to shift and low to capture;
                   once raised, stays high over at least two rising edges of ``tclk``
``scan_in``        changes within 1.25 ns after a rising edge of ``shift_clk_out`` and then holds for the frame
``scan_out``       sampled at the first rising edge of ``shift_clk_out`` after the phase edge that shifted it,
                   where it has been stable for at least 1.25 ns
``xclk``           1.1 GHz, running from before ``scan_en`` rises until the two capture pulses have passed
=================  =========================================================================================

A shift frame lasts four ``tclk`` periods (10 ns), and phase *k* pulses high for 1.25 ns in period *k* of the frame, so every chain moves by one bit a frame. If the spine's ``tclk`` stage first samples ``scan_en`` high at rising edge *s* of ``tclk``, phase *k* first rises at edge *s* + 2 + *k*. No phase therefore rises within 2.5 ``tclk`` periods of the rise of ``scan_en``. When ``scan_en`` falls, the current frame completes, and the internal scan enable falls one ``tclk`` period after the last phase has fallen. Loading the longest chains takes 204 frames, 2.04 us.

To capture, the tester lowers ``scan_en`` and keeps ``xclk`` running. The controller takes the fall of the internal scan enable through three falling-edge stages on ``xclk`` and then passes exactly two back-to-back ``xclk`` pulses to every ``xclk`` register, the first of them 3.5 to 4.5 ``xclk`` periods after the internal scan enable has fallen. ``pclk`` is held low throughout the test, so the ``pclk`` registers capture nothing. The controller arms the pulses only when its stages have seen the internal scan enable high, so ``xclk`` must also run for at least four cycles after each rise of ``scan_en``. The next load may start at any time after the pulses.

Chains 0 to 51 run through slices 0 to 3 in ring order, chains 52 to 103 through slices 4 to 7, and chains 104 to 127 through the turn banks. Every flip-flop inverts, so a chain of odd length returns the complement of what entered it.

============================  ===================================  =====  ======  ========
``scan_in`` and ``scan_out``  Flip-flops                           Phase  Length  Inverted
============================  ===================================  =====  ======  ========
0 to 9                        slices 0 to 3, ``xclk``              0      204     no
10, 11                        slices 0 to 3, ``xclk``              0      200     no
12 to 21                      slices 0 to 3, ``xclk``              1      204     no
22 to 24                      slices 0 to 3, ``xclk``              1      200     no
25 to 34                      slices 0 to 3, ``xclk``              2      204     no
35 to 37                      slices 0 to 3, ``xclk``              2      200     no
38 to 47                      slices 0 to 3, ``xclk``              3      204     no
48 to 50                      slices 0 to 3, ``xclk``              3      200     no
51                            slices 0 to 3 and the top, ``pclk``  0      111     yes
52 to 61                      slices 4 to 7, ``xclk``              0      204     no
62, 63                        slices 4 to 7, ``xclk``              0      200     no
64 to 73                      slices 4 to 7, ``xclk``              1      204     no
74 to 76                      slices 4 to 7, ``xclk``              1      200     no
77 to 86                      slices 4 to 7, ``xclk``              2      204     no
87 to 89                      slices 4 to 7, ``xclk``              2      200     no
90 to 99                      slices 4 to 7, ``xclk``              3      204     no
100 to 102                    slices 4 to 7, ``xclk``              3      200     no
103                           slices 4 to 7, ``pclk``              0      108     no
104 to 106                    top turn bank                        0      152     no
107 to 109                    top turn bank                        1      168     no
110                           top turn bank                        2      150     no
111, 112                      top turn bank                        2      149     yes
113                           top turn bank                        3      150     no
114, 115                      top turn bank                        3      149     yes
116                           bottom turn bank                     0      152     no
117, 118                      bottom turn bank                     0      151     yes
119 to 121                    bottom turn bank                     1      168     no
122                           bottom turn bank                     2      150     no
123, 124                      bottom turn bank                     2      149     yes
125                           bottom turn bank                     3      150     no
126, 127                      bottom turn bank                     3      149     yes
============================  ===================================  =====  ======  ========

The lengths come from the stitching records of the routed slice and top. ``make spine-scan-shift-check`` builds its chain table from the same records, and on the final netlists of the slice of commit ``7b58bdd`` and the top built on commit ``54e1a64`` it loaded and unloaded every chain with 106,039 bit checks. The controller's own flip-flops, the synchronizer stages and the top's reset synchronizers are not scanned, as listed in the scan chapter.

Hand-off views
--------------

``make views`` builds the views of both levels from their routed layouts and copies them
into ``build/views``. Each level's timing views are written one corner a session, from
constraints without the driving cell and with every clock of the three modes defined
(``constraints/exchange_slice_views.sdc``, ``constraints/exchange_spine_views.sdc``), on
the parasitics that sign-off extracts. The kit has one set of extraction rules, so each
level has one SPEF for SS, TT and FF. ``source.txt`` names the commit of the checkout and
the hashes of the two layout databases, and ``manifest.sha256`` hashes every file,
``source.txt`` among them. ``make views-check`` times the spine's Liberty against flat
timing of the routed spine at its ports (verification chapter).

===========================  =============================================  ========================
View                         File in ``build/views``                        Built by
===========================  =============================================  ========================
slice GDS                    ``exchange_slice/exchange_slice.gds``          ``make slice-final``
spine GDS                    ``exchange_spine/exchange_spine.gds``          ``make spine-final``
slice LEF                    ``exchange_slice/exchange_slice.lef``          ``make slice-abstract``
spine LEF                    ``exchange_spine/exchange_spine.lef``          ``make views``
slice Liberty, SS, TT, FF    ``exchange_slice/exchange_slice_*.lib``        ``make slice-abstract``
spine Liberty, SS, TT, FF    ``exchange_spine/exchange_spine_*.lib``        ``make views``
slice netlist                ``exchange_slice/exchange_slice.v``            ``make slice-final``
spine netlist                ``exchange_spine/exchange_spine.v``            ``make spine-final``
slice SPEF                   ``exchange_slice/exchange_slice.spef``         ``make views``
spine SPEF                   ``exchange_spine/exchange_spine.spef``         ``make views``
SDC by mode, both levels     ``LEVEL/LEVEL.sdc``, ``LEVEL/LEVEL_MODE.sdc``  committed in ``constraints/``
source and manifest          ``source.txt``, ``manifest.sha256``            ``make views``
===========================  =============================================  ========================

The views of release 1.0 were built by ``make signoff`` from a clean clone of commit
``5f31f71``, on the layouts that the whole and release runs of both levels signed off
(``runs/release_1.0.rst``, doc/release_1.0.rst). Those layouts write the same DEF as
the routed slice of commit ``7b58bdd`` and the routed top of commit ``54e1a64``. The
hashes of that build are ``runs/release_1.0_manifest.sha256``. A rebuild of the same
layout gives the same hashes but for the SPEF files, whose header carries the time they
were written, and ``source.txt``, which names the commit. Each mode's
SDC reads the level's common file beside it, which is copied with them.

The spine's LEF keeps the signal pins as the router writes them. Its supply pins are
the M9 straps of VDD and VSS, on which the chip's bumps land at the points of
``signoff/exchange_spine.toml``. It obstructs the implant layers and M1 to M6 over the
whole die except the eight notches, where the column's clock and sync repeater blocks
stand and the top has no cell or wire below M7, and M7 and M8 over the whole die.

The RTL's ``synchronizer``, ``reset_synchronizer`` and ``clock_gate`` wrappers
instantiate kit flip-flops and clock gates. Simulate the RTL with models of them that
update like nonblocking assignments. A model in which the second stage of a synchronizer
takes the first stage's new value at the same edge moves every crossing and reset
release one edge earlier than the interface chapter gives.

