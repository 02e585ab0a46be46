Views check: the read data of the slices' revision fields
=========================================================

In release 1.1 as first built (commit ``e11a8de``), the views check found the spine's
Liberty view optimistic on ``apb_prdata[13]`` to ``[15]`` at SS: up to 42.71 ps of setup
(``[15]``) and 31.63 ps of hold (``[14]``) above flat timing, against a tolerance of
1 ps. Release 1.0 had passed the same check. Two trial views and two trial builds
followed. The last of them is in the release.

The cause
---------

On these bits flat timing in ``func`` adds a delay for inputs that switch together at
each of the three OR gates between the slices and the port (14.4, 11.3 and 15.2 ps on
``apb_prdata[13]``), and flat timing in ``capture`` adds none. The inputs of those gates
are the slices' ``u_apb.revision_read[1]`` to ``[3]``, the zero bits of each slice's
revision field. Each of these registers loads a tie-low cell through an AND2, so every
slice holds the same constant register, and flat timing takes registers that meet at one
gate for one signal. Bit 12, whose field bit reads 1, loads the slice's own read decode
and gets no such delay. With that delay turned off for a trial, flat timing in ``func``
read bit 13 at 9009.8 ps of setup slack, where ``capture`` reads 9009.1 ps and the view
9007.6 ps.

The trials
----------

================================  ===================================================  ================================
Trial                             Change                                               Views check, worst above flat
================================  ===================================================  ================================
release 1.1 as first built        none                                                 setup 42.71 ps, hold 31.63 ps (SS)
view with ``scan_mode`` at 0      the SS view written with ``scan_mode`` held low      setup 42.71 ps; 4,615 port checks
                                                                                       through the capture gate lost
view from the flat netlists       the SS view written from both netlists and their     setup 43.27 ps, hold 31.63 ps
                                  parasitics, as flat timing reads them
``views_trial_t1``                the fan-out ANDs each slice's read data with its     setup 11.54 ps on ``[14]``, hold
                                  ``apb_pready`` in the RTL                            within (SS)
``views_trial_t2``                as t1, with one AND2 cell per used bit and slice     none at SS and FF (PASS)
                                  (``rtl/read_mask.sv``), kept by synthesis
================================  ===================================================  ================================

The two trial views show that the layout tool's view writer leaves the delay out
whatever the session around it holds, so no view of that netlist can pass. In t1
synthesis merged the masks into AO gates, and two slices' registers met again at one
gate of bit 14. In t2 every gate of the OR has at most one slice's register behind each
input, flat timing adds no such delay, and the view reads every APB output within 0.1 ps
of flat timing. The trial builds started from the slice of ``e11a8de`` and rebuilt the
top from synthesis (6 threads); their flow rows are ``views_trial_t1`` and
``views_trial_t2`` in ``flow_runs.csv``.

The change is commit ``108f1f5``. It adds 104 AND2 cells at the top and one gate to the
read path, whose setup slack is about 8.7 ns at SS. The bench and the coverage check pass
on its RTL, and the mutant check, whose draw moved for a few mutants, catches 26 of 30 and
15 of 20, as before. The release's ``make signoff`` ran the views check on the rebuilt layouts
(``release_1.1.rst``).
