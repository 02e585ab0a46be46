Cycle rules of the documents: a probe in simulation
===================================================

Fourteen rules were added to or corrected in doc/spec.rst, doc/interface.rst and
doc/integration.rst, on cycles that the documents had left open, one false sentence on
``tile_rx_data`` and two limits for integrators. Before they were written, each was read
against the RTL and probed in the simulator on the RTL of commit ``099d3d4``.

How it was run
--------------

A directed testbench drove ``exchange_spine`` with the kit's cell models and no
specify delays, as the project's bench runs. It ran outside the repository and is not
committed, since the rules change no test. ``pclk`` edges stood 120, 450 and 780 ps
after an ``xclk`` edge with a period of exactly 11 ``xclk`` periods, and in one more run
the phase drifted by 1 ps a cycle from 50 ps. A zero-delay simulation always resolves a
synchronizer on the early side, so every probe across the clock domains ran a second
time with the first stage of each watched synchronizer held at its old value for one
cycle, which makes the crossing resolve one edge late. 104 runs took about six minutes.
``TILES_PER_SLICE`` is a package constant, so T = 6 and T = 7 ran on copies of the RTL
with that line changed. The synchronizer, the reset synchronizer and the clock gate also
ran alone in the simulator and in Verilator 5.046, with the kit's models and with models
written as nonblocking assignments.

Results
-------

*e* is the first ``xclk`` edge after the ``pclk`` edge *W* at which a write takes effect,
*a* the first edge of the reset's clock after the port falls, *r* the first edge at which
the synchronizer samples the released reset, *s* the first ``tclk`` edge at which
``scan_en`` is sampled high, and *L* the last accepted cycle.

==============================  =====================================================  ========
Rule                            Measured (early and late crossings)                    Holds
==============================  =====================================================  ========
receive valid around a          receive gate follows the new setting from *e* + 3      yes
``LANE_EN`` write               (early) or *e* + 4 (late); transmits switch at
                                *e* + 2 or *e* + 3; no old word reappears
``VALID_ERR`` latency           reads at the first and second ``pclk`` edge after      yes
                                the error 0, at the third 1 (early) or 0 (late),
                                from the fourth 1
edge at which a clear acts      *e* + 2 (early) or *e* + 3 (late); an error at         yes
                                *e* + 1 cleared, at *e* + 2 kept (early) or cleared
                                (late), from *e* + 3 kept
clear handshake length          busy through *W* + 5 (early) or *W* + 7 (late)         yes
``presetn`` assertion           transfers at *a* and *a* + 1 complete with the old     yes
                                data; one set up for *a* + 2 accepted at *r* + 4
                                (48 of 48 trials)
lane enabled by ``presetn``     first accepted transmit *e* + 2 (early) or *e* + 3     yes
                                (late), *e* after ``pclk`` edge *a* + 2
reset pulse with no edge        both resets act; ``LANE_EN`` 0x0f to 0xff              yes
words after ``xrst_n`` falls    all 64 receivers normal through *a* + 2, low from      yes
                                *a* + 3 to *a* + 12
last accepted cycle *L*         last transmits at *L* + 6, *L*, *L* - 5, *L* - 9:      yes
                                no valid word from *L* + 12; eight gated clocks pulse
                                last at edge *L* + 12
shift frames                    port high over 1 to 9 edges: 1, 1, 1, 1, 2, 2, 2, 2,   yes
                                3 frames
sizes for T below 8             T = 6 and 7: ports and tile numbering as stated,       yes
                                ``LANE_EN`` 0x3f and 0x7f at reset, ``VALID_ERR``
                                of T bits
``tile_rx_data`` after the      last change in cycle *L* + 13 (loaded at edge          yes
drain window                    *L* + 12, inside the window); ``xrst_n`` loads an
                                enabled lane (first change *a* + 3) and not a
                                disabled one
synchronizer models             two edges in the simulator and in Verilator, with      see below
                                either set of models
``scan_mode`` inside a high     rise 100 ps into it: 100 ps pulse; fall 300 ps into    yes
phase of ``xclk``               it: extra rise, next edge 609 ps later (zero delay)
==============================  =====================================================  ========

What stays open
---------------

The early synchronizer was not reproduced. In Verilator 5.046 the kit's models gave two
edges on a synchronizer alone, behind the clock mux, at ``-O0`` and ``-O3`` and with
random initial values, and the whole spine built in Verilator with them matched the
simulator on the ``LANE_EN``, ``VALID_ERR`` and ``presetn`` probes. The integration
notes therefore state the need for models that update like nonblocking assignments and
what a model without it does, and name no simulator.

A receiver whose source lane is enabled by the same write first gets a valid word in
*e* + 4, or *e* + 5 when both crossings resolve late, because the transmit must be
accepted first. This follows from the rule that ``tile_rx_valid`` is high only for an
accepted transmit and needs no sentence of its own.

One weakness was found that the documents did not cover when the probe ran. When
``scan_en`` is sampled high at one ``tclk`` edge only and falls before the next falling
edge, which the test protocol then allowed, the internal scan enable falls with the port
for up to half a ``tclk`` period before the controller's hold register takes it (0.95 ns
in the probe, port falling 0.3 ns after *s*). Every phase and the capture clock are low
then, so the group muxes switch between low clocks. The capture stages may see the short
fall and release their two pulses during the frame, while the muxes select the shift
phases again: the probe gave four capture pulses in place of two, the first pair
reaching only the top's ``xrst_n`` reset synchronizer, which loads its own value while
``xrst_n`` is held high. With the port falling 1.0 ns after *s* there was no extra
pulse. The frame count and the final capture were as specified. The test protocol in the
integration notes now excludes such a pulse: ``scan_en``, once raised, stays high over
at least two rising edges of ``tclk``. No simulation was run after that change, which
touched the documents alone.
