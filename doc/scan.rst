Scan
====

Both levels use mux-D full scan with the ASAP7 ``SDFH`` flip-flop, which has only an inverting output, so every hop of a chain inverts. Each slice has 52 chains (``SLICE_SCAN_CHAINS``): 51 in the ``xclk`` domain, 50 or 51 flip-flops long, and one ``pclk`` chain of 31. A chain stays within one clock domain and one shift phase. The chains are stitched by location after placement, and a shift simulation of the stitched netlist loads and unloads every chain through the real clock controller and group clock multiplexers.

Shift groups
------------

Every ``xclk`` register of a slice belongs to one of four shift groups. A group's clock is its ``clock_mux`` (``shift_clkN`` in shift, else ``xclk``) followed by the clock gates of its registers. The ``pclk`` registers take ``shift_clk0`` in shift through a multiplexer of their own and so shift on phase 0.

===============================================  ========================  =====
Registers                                        Group                     Count
===============================================  ========================  =====
ring, injection and receive data bit *b*         *b* mod 4                 2,304
ring, injection and receive valid bits           1                         72
select copy 0, tiles 0 to 5                      2                         36
select copy 0, tiles 6 and 7                     0                         12
select copy 1                                    2                         48
select copy 2, tiles 0 to 5                      3                         36
select copy 2, tiles 6 and 7                     1                         12
select copy 3                                    3                         48
``xclk`` control, sticky errors, acknowledges    0                         22
``pclk`` registers                               phase 0                   27
synchronizer stages, both domains                phase 0, not scanned      64
===============================================  ========================  =====

The select groups are set in ``exchange_pkg`` (``SELECT_GROUP``, ``SELECT_MOVED_GROUP`` and ``SELECT_MOVED_TILES``). A copy whose last two tiles are on another group has a second clock gate for them.

Chain plan
----------

The chain length is the mean rounded up, 2,621 scanned flip-flops over 52 chains, which gives 51. Each group then fills as few chains as that allows, and the sum must equal the ports. Chains of 50 or 51 flip-flops are within 2% of each other, so a group of *n* flip-flops in *c* chains needs 50 *c* <= *n* <= 51 *c*.

With all selects on groups 2 and 3, the ``xclk`` groups held 598, 648, 672 and 672 flip-flops. None of these counts fits: 598 lies between 11 chains (at most 561) and 12 (at least 600), 648 below 13 chains (650), and 672 between 13 (663) and 14 (700). Moving the selects of two tiles of copy 0 to group 0 and two tiles of copy 2 to group 1 gives 610, 660, 660 and 660.

=============  ===========  ======  =============================  ==============================
Group          Flip-flops   Chains  Lengths                        ``scan_in``, ``scan_out``
=============  ===========  ======  =============================  ==============================
``xclk`` 0     610          12      10 of 51, 2 of 50              0 to 11
``xclk`` 1     660          13      10 of 51, 3 of 50              12 to 24
``xclk`` 2     660          13      10 of 51, 3 of 50              25 to 37
``xclk`` 3     660          13      10 of 51, 3 of 50              38 to 50
``pclk``       31           1       31                             51
=============  ===========  ======  =============================  ==============================

Within a group the longer chains come first. Phase shares count every flip-flop of the slice, the unscanned synchronizer stages included, because each one takes its phase's edge in shift.

=====  ==========  ========  ===================  =====  =====
Phase  ``xclk``    ``pclk``  Synchronizer stages  All    Share
=====  ==========  ========  ===================  =====  =====
0      610         31        64                   705    26.3%
1      660                                        660    24.6%
2      660                                        660    24.6%
3      660                                        660    24.6%
=====  ==========  ========  ===================  =====  =====

Every phase is within the 27% of the specification.

The ``pclk`` chain misses the 2% balance. The ``pclk`` domain has 31 flip-flops and a chain may not leave its domain, so a 2% balance would hold every chain of the slice to 31 or 32 flip-flops, and the 2,590 ``xclk`` flip-flops would need 82 chains and ports where the slice has 51. The 51 ``xclk`` chains are within 2% of each other (50 to 51), and the miss stays listed in ``signoff/pending`` under ``check_floorplan.slice.scan_chains``. Since every chain is shifted for as many frames as the longest one, the short chain costs no test time.

Unscanned flip-flops
--------------------

=================================================  =====  ===========================================================
Flip-flops                                         Count  Reason
=================================================  =====  ===========================================================
slice synchronizer stages                          64     a scan path would bypass the crossing that they protect
controller phase enables, frame and hold state     7      they make the shift clocks
controller falling-edge stages and pulse control   6      they make the capture pulses
reset synchronizers of the top (``DFFASRHQN``)     4      asynchronous reset, no scan twin in the kit
=================================================  =====  ===========================================================

The synchronizer stages stay plain ``DFFHQN`` cells without a scan input, so no chain runs through one or ends on a first stage.

Stitching
---------

After the floorplan, ``flow/common/scan_swap.tcl`` replaces each flip-flop by its scan twin, with SE on the scan enable and SI on the flop's own QN. The slice takes the port ``scan_en``. A block whose scan enable comes from inside names it in its setup as ``scan_enable_net``, either a net or a pin on the net (``INSTANCE/PIN``), since synthesis names that net freely. At the top this is ``u_control_mux.u_and_or/B2``, the select of a clock multiplexer that the controller's scan enable drives. On the spine's floorplan the swap then replaced 3,713 flip-flops and kept 17 plain. Flip-flops named in ``scan_plain_flops`` stay plain, and a flip-flop without a twin that is not named there stops the step.

After placement, ``flow/common/scan_stitch.tcl`` finds each scan flip-flop's domain and phase from its clock fan-in, back through buffers, multiplexers and the clock input of each gate to the clock ports (``scan_domain_clocks`` and ``scan_phase_clocks``, which default to the slice's ports). It derives the plan above from the counts and the number of ``scan_in`` ports and stops if they do not agree. A group's flip-flops are sorted by height and cut into one horizontal strip a chain. A chain runs west along the lower half of its strip and back east along the upper half, so both of its ends lie at the east edge with the scan ports. The first SI takes ``scan_in``, each following SI the previous QN, and the last QN drives the ``scan_out`` port buffer in place of the tie cell that the RTL left there.

The step writes ``4_stitch.chains.txt`` beside the database: for each chain its domain, phase, length, inversion and end flip-flops. A chain of odd length returns the complement of what entered it. The stitched slice gives these chains, with the floorplan check on its DEF:

.. code-block:: text

   scan: 2617 flops for 52 chains of at most 51
   scan: xclk phase 0, 610 flops in 12 chains
   scan: pclk phase 0, 27 flops in 1 chains
   PASS slice scan phases: phase 0 26.1%, phase 1 24.6%, phase 2 24.6%, phase 3 24.6% of 2681 flip-flops by their clock fan-in, 0 on no shift phase
   OPEN slice scan chains: 52 chains of 27 to 51 flip-flops (88.9%, at most 2%); lengths differ by 88.9%

Spine chains
------------

The top joins chain *i* of the four slices of each column in ring order. Spine chains 0 to 51 run through slices 0 to 3 and chains 52 to 103 through slices 4 to 7, which makes 200 to 204 ``xclk`` flip-flops a chain and 108 on the two ``pclk`` chains. The turn banks have ``TURN_SCAN_CHAINS`` = 12 chains each, ports 104 to 127.

A turn bank holds 1,854 scan flip-flops: 454 on phase 0 (with its six control registers), 504 on phase 1 (with the 56 valid bits) and 448 on each of phases 2 and 3. Ten chains would leave two phases with two chains each, 224 flip-flops long, longer than the slices' 204, so the turn chains would set the shift length of the spine. Twelve chains a bank, three a phase, keep every turn chain within 168. The top's eight ``pclk`` registers (the APB reset register, the fan-out's reset, answer and ready registers and its four revision registers) end spine chain 51, the west column's ``pclk`` chain, which becomes 132 flip-flops long. The turn banks are stitched after the top's placement by the same script as the slices, three chains a phase in each bank, 149 to 168 flip-flops long (run spine_scan_turns).

Shift simulation
----------------

``make scan-shift-check`` simulates the stitched slice netlist with the kit's cell models (``tests/scan/scan_shift_tb.sv``). The RTL ``scan_clock_controller`` drives it from ``tclk``, ``xclk``, ``scan_mode`` and ``scan_en``, so the shift phases, the internal scan enable and the capture pulses reach the slice as they do in the spine, and every group clock passes through the slice's own clock multiplexers and gates. The LVT and SLVT cells take the RVT models under their own names, since the kit has models for RVT only.

The bench reads the stitching record and checks it against the netlist. After each frame every ``scan_out`` must show the bit that entered its chain *length* - 1 frames earlier, inverted when the length is odd, and a chain's output may change only at its own phase. Four windows of 51 frames load three random patterns and unload them, with ``xclk`` stopped between windows. A last run shifts, captures and shifts again with ``xclk`` running. At the end of each window the rising edges at every group clock are counted, and scan enable may change only while all shift phases and ``xclk`` at the slice are low.

=====================  ======================================================  ===============
Window                 Rising edges at groups 0 to 3, ``pclk`` group           Expected
=====================  ======================================================  ===============
each of 4 shifts       51, 51, 51, 51, 51                                      51 each
shift, capture, shift  104, 104, 104, 104, 102                                 2 x 51 + 2, 102
=====================  ======================================================  ===============

The run on the stitched slice of ``build/scan`` passed with 8,043 bit checks over 306 frames (``SCAN PASS``). ``make scan-shift-selftest`` swaps the scan inputs of the second flip-flops of chains 0 and 12 in a copy of the netlist (``tests/cases/scan/swap_links.py``), and the bench fails on it with wrong bits at ``scan_out[0]`` and ``scan_out[12]`` (``SCAN FAIL``).

``make spine-scan-shift-check`` simulates the whole spine (``tests/scan/spine_shift_tb.sv``), the stitched top netlist with the stitched slice netlist in all eight places, 219,162 cells. The top's netlist holds the scan clock controller, so the testbench drives only the spine's ``tclk``, ``xclk``, ``scan_mode`` and ``scan_en`` ports and holds ``pclk`` low. ``tests/scan/spine_chain_table.py`` builds the expected chains from the stitching records of both levels and from the top's stitching log, which alone lists the eight ``pclk`` flip-flops at the end of chain 51. Spine chains 0 to 103 are 200 to 204 flip-flops long except chains 51 (132) and 103 (124), and the 24 turn chains are 149 to 168.

The run shifts with ``xclk`` running, captures and shifts again, loads and unloads three patterns, and ends with the activity window. Bits that entered before the capture are not checked. Rising edges are counted at the five group clocks of every slice, the four group clocks of each turn bank, the top's ``xclk`` and ``pclk`` multiplexers, the controller's ``xclk`` output, every slice's ``xclk`` port and ``shift_clk_out``.

=====================  ======================  ===============  ==========  =========================
Window                 ``xclk`` group clocks   ``pclk`` groups  ``xclk``    Expected
=====================  ======================  ===============  ==========  =========================
shift, capture, shift  410                     408              2           2 x 204 + 2, 2 x 204, 2
each of 3 shifts       204                     204              0           204
activity window        205 on phase 0, 204     205              0           204 frames
=====================  ======================  ===============  ==========  =========================

The run on the stitched netlists of ``build/flow`` passed with 106,039 bit checks over 1,224 frames (``SPINE SCAN PASS``) in 345 s of simulation. With ``SPINE_SCAN_NETLIST`` and ``SPINE_SCAN_SLICE_NETLIST`` set to the final netlists of both levels (235,267 cells) it passed with the same counts in 352 s. ``make spine-scan-shift-selftest`` swaps the scan inputs of the second flip-flops of turn chains 104 and 107 (``swap_links.py``) and the nets at ``scan_in[0]`` and ``scan_in[12]`` of ``u_slice_2`` (``swap_slice_hops.py``) in a copy of the top netlist. The testbench fails on it with wrong bits on exactly those four chains (``SPINE SCAN FAIL``). The simulation runs without delays, so it shows connectivity and clocking, not timing, and captured data is not compared with a reference.

The testbench also checks the scan enable against the controller's frame. After every rise of the ``scan_en`` port, no shift phase may rise, at the controller or at any slice's phase pins, within 2.5 ``tclk`` periods (6.25 ns), the spacing that the multicycle path of the flow's constraints assumes. The internal scan enable may fall only after whole frames, after phase 3 and at least one ``tclk`` period after the last phase has fallen, and the port's fall must never reach it. The log gives each as a ``SCAN ENABLE`` line, and the check requires them. On the final netlists of the slice of commit 7b58bdd and the top built on commit 54e1a64 the run saw 6 rises of the port, the first phase 6.25 ns after it at the earliest, and 5 falls after whole frames. ``make spine-scan-shift-rtl`` runs the same checks on the RTL, which has no chains, and ``make spine-scan-enable-selftest`` runs them on a controller that starts a frame from the port itself (``tests/cases/scan/early_phase.patch``), whose first phase then comes 3.75 ns after the port and fails.

The activity window is written to ``build/sim/spine_scan/stitched/shift.vcd`` (about 830 MB) for the static IR-drop analysis in shift. It covers exactly 204 frames (2,040 ns) of steady shift, from a quarter ``tclk`` period after a rising edge of phase 0, so every phase pulses 204 times in it. The log gives it as ``ACTIVITY window 10354.375 12394.375 ns``, with ``tclk`` at 2.5 ns.

==================================  =============================================
Scope (``read_vcd -scope``)         Design
==================================  =============================================
``spine_shift_tb/dut``              ``exchange_spine``
``spine_shift_tb/dut/u_slice_N``    ``exchange_slice``, instance N from 0 to 7
==================================  =============================================

Capture simulation
------------------

``make scan-capture-check`` and ``make spine-scan-capture-check`` load random patterns through the tester ports of the final netlists, capture, and unload. Every captured bit is compared with the value that the RTL computes from the loaded state and the inputs held during the capture, and never with the netlist. The slice netlist is driven by the RTL ``scan_clock_controller``, as in the shift simulation. The spine runs the top netlist with its own controller and the slice netlist in all eight places. Both use the kit's cell models without delays.

The RTL of the same level runs beside the netlist and is clocked by the testbench alone. At the spine the testbench forces the RTL controller's three outputs (``scan_enable``, ``shift_clock`` and ``exchange_clock``), so that the reference takes exactly the two ``xclk`` capture pulses of this chapter and never depends on the controller under test. After each load the testbench forces the loaded state into the RTL registers, gives the RTL its two pulses with the same inputs as the netlist, and reads the RTL registers back as the expected state for the unload.

``tests/scan/capture_chains.py`` traces every chain of the netlist from its ``scan_out`` port back to its ``scan_in`` port, through buffers and inverters and, at the top, through the slice instances. Each chain must agree with the stitching record in length and end flip-flops. The register record of synthesis (``synth/registers.tsv``) pairs each flip-flop on a chain with its RTL register and gives the polarity of its output. The run stops on a chain flip-flop without exactly one kept register, a register whose fate is other than kept, a scan flip-flop on no chain and a recorded register on a flip-flop that is on no chain. The registers of ``u_scan_clock_controller`` are the only exception, because they make the clocks that the reference replaces. Spare cells are on no chain and are skipped.

================================================  ======  ===================================================
Flip-flops off the chains                          Count   Held in the reference by
================================================  ======  ===================================================
slice synchronizer stages                          64      the replay of the last three frames of each load
top reset synchronizer stages                      4       the same ``xrst_n``, ``presetn`` and capture pulses
controller registers                               13      not modelled, the testbench gives the clocks
================================================  ======  ===================================================

The synchronizer stages load from chained registers (lane enables, clear requests, sticky errors and acknowledges) at every phase 0 edge of the shift, so their state at the capture depends on the last two frames of the load. The reference therefore replays the last three frames. It takes each phase edge in shift and then forces the chained registers to what the chains hold after that edge. With one replayed frame a slice run failed with 2,936 wrong bits, and with two it passed.

For every pattern the testbench draws new inputs and holds them through the load and the capture: tile data, valid bits and selects, ring inputs and ``slice_id`` at the slice, ``exchange_en``, the APB inputs, and ``xrst_n`` and ``presetn``, each low in one pattern of four. ``pclk`` is held low, so the ``pclk`` registers keep their loaded state. At the top, ``xrst_n`` and ``presetn`` act at once on the reset synchronizers of both the netlist and the reference.

One run is a flush window, 32 patterns of one load and capture each, and a last window that only unloads. Each window is as long as the longest chain. The pass line requires every chain flip-flop to be compared in every pattern. Bits that only pass through a chain shorter than the window are compared as well and counted apart.

=====  ========  ==========  ======================  ======================  ==========
Level  Patterns  Flip-flops  Captured bits compared  Changed by the capture  Simulation
=====  ========  ==========  ======================  ======================  ==========
slice  32        2,621       83,872                  37,362                  5 s
spine  32        24,686      789,952                 368,803                 61 s
=====  ========  ==========  ======================  ======================  ==========

The figures are those of the release 1.1 layouts, on which both runs pass (``SCAN CAPTURE PASS``, ``SPINE SCAN CAPTURE PASS``). ``make scan-capture-selftest`` and ``make spine-scan-capture-selftest`` run the check on its failing cases and pass only where it fails.

=====  ==============================================================  =================================================
Level  Failing case                                                    Result on the release 1.1 layouts
=====  ==============================================================  =================================================
slice  the last gate of the receive multiplexer of tile 5, bit 14      15 of 32 captures of that register wrong
       (``u_crossbar.g_tile[5].g_group[2].stored[3]``), stuck at 1
slice  a controller that never sets ``first_pulse``, one pulse         2,645 bits wrong
       a capture (``tests/cases/scan/capture_one_pulse.patch``)
slice  a register record without ``u_clocking.exchange_phase``         the run stops before the simulation
spine  the gate before ``u_turn_top.ring_out_valid[21]`` stuck at 1    34 bits wrong: 30 of 32 captures of that register,
                                                                       and the slice register that loads from it at the
                                                                       second pulse
spine  ``D`` of the top's ``first_pulse`` flip-flop stuck at 0         234,710 bits wrong
=====  ==============================================================  =================================================

``tests/cases/scan/capture_stuck_at.py`` plants the stuck-at faults in a copy of a netlist. It finds the flip-flop of the named register through the register record, and with ``--gate`` follows its pin back through buffers and inverters to the gate that drives it.

Note that the controller releases its two pulses only after three falling ``xclk`` edges have seen the scan enable low. A tester that stops ``xclk`` before then leaves the sequence half done, and the two pulses follow as soon as ``xclk`` runs again, in the middle of the next shift. The slices' group clocks take the shift phases at that time, but the top's ``xrst_n`` reset synchronizer, which the controller's ``xclk`` output clocks directly, takes both pulses. The testbench therefore keeps ``xclk`` stopped through every window without a capture. A tester program must leave ``xclk`` running after the scan enable falls until both capture pulses have come.

The simulation has no delays, so it shows what the capture logic computes and not whether it meets timing at speed. The ``pclk`` registers never capture, since ``pclk`` is held low in every test mode. The patterns are random, and the check gives no fault coverage figure. No ATPG pattern set exists. A fault on one register's input shows only in the patterns that open its clock gate and load the other value, 15 of 32 for the receive register above.
