# Farbauti-XS

Farbauti-XS is the exchange spine of one 64-tile processor column in ASAP7. In the exchange phase every tile drives its own 33-bit bus into a ring of eight identical hardened slices (`exchange_slice`), and every tile receives one word per cycle through a 64:1 multiplexer whose select the compiler scheduled. The top level (`exchange_spine`) closes the ring as two columns of four slices with a turn bank at each end, and holds the APB fan-out and the scan clock controller. The exchange clock runs at 1.1 GHz, and the design is signed off in three modes: `func`, `capture` and `shift`.

![Top placement: two columns of four slices with the turn regions above and below](runs/spine_floorplan.png)

The design is **not signed off**. The slice is routed, stitched and through a whole sign-off run that ends SIGNOFF OPEN with 25 checks passing and one open item (the minimum output delay of one scan port). The top is placed, stitched and at its clock tree; its routing, GDS and whole sign-off are still open. Each open item stands in `signoff/pending` with its figure.

## Status

Slice figures come from its whole sign-off run on commit 3de578d (`runs/slice_signoff_second.rst`, `runs/signoff.csv`). Top figures come from the flow's own timing at global route behind its clock tree (run spine_clock_tree, commit 50f3d40), so they are estimates until the top's routed sign-off. Bench, mutant and check figures come from CI on commit 3de578d.

| Target | Limit | Measured | Source |
|---|---|---|---|
| `xclk`, slice, every mode | 0.909 ns at SS, hold at SS and FF | setup +41.8 ps (func, SS), hold +3.5 ps (shift, FF) | slice sign-off |
| `xclk`, top, flow constraints | 0.909 ns, hold at SS and FF | setup +15.4 ps (func, SS), hold +7.1 ps (shift, FF), at global route behind the clock tree | run spine_clock_tree |
| flat timing across the slices | no negative slack | hold -207 ps from the top turn into slice 4 on the earlier top of run spine_scan_turns, built against a slice view without clock tree; not rerun on the top of run spine_clock_tree | `scripts/flat_timing.tcl`, doc/verification.rst |
| receive throughput | >= 100% | 100% | bench `workload` |
| local latency | <= 3 cycles | 2 cycles | bench `workload` |
| hop latency | exactly 1 cycle | 1 cycle | bench `workload` |
| shift phase share | <= 27% of a slice's flip-flops | 26.1% (phase 0) | `scripts/check_floorplan` |
| chain balance | within 2% in each slice | 51 chains of 50 or 51; the pclk chain of 27 misses | `scripts/check_floorplan`, doc/scan.rst |
| hold buffers | < 8% of cell area | 4.2% slice, 0.47% top | `scripts/check_targets` |
| SLVT cells | <= 28% | 0.26% slice, 1.6% top | `scripts/check_targets` |
| slice starting utilization | 50% over the notched core | 49.6% | `scripts/check_floorplan` |
| routing layers | slice M1 to M6, top M1 to M7 | held | slice sign-off, `scripts/check_floorplan` |
| channels between slices | <= 12 um | 2.63 um stacked, 11.97 um centre | `scripts/check_floorplan` |
| IR drop, slice | 0.6% at workload power | 0.49% VDD, 0.49% VSS | slice sign-off |
| IR drop, top and shift | 1.8% top, 3% shift | not run | open |
| global-route overflow | none before detailed routing | slice 52 gcell edges of one track after its tree, routed with no violation; top 1 edge | runs slice_power_grid, spine_clock_tree |
| size | about 204,000 placed cells | 233,018 (8 x 26,898 + 17,834), 14.2% over | `scripts/check_targets` |
| sign-off | SIGNOFF PASS at both levels | slice OPEN (sdc), top not run | `signoff/pending` |

Mutants caught: 30 of 30 and 20 of 20 at the slice, 26 of 30 and 15 of 20 at the top (CI on commit 735249a). RTL coverage over all bench runs: 100% of lines and branches. The slice's whole sign-off also passed gate-level simulation, equivalence, crossings, DRC against the stock rules and LVS.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, and the file lists of both levels |
| `model/`, `tb/` | reference model, the self-checking spine bench and the gating check |
| `constraints/` | SDC of each level, for the flow and for each mode |
| `flow/` | layout scripts of both levels, by stage |
| `tools/` | the tool commands, the synthesis script and the tool notes (`tools/README.rst`) |
| `designs/`, `signoff/` | sign-off configuration, locked limits and open items |
| `scripts/`, `tests/` | own checks and their failing cases |
| `doc/` | specification, interface, floorplan, design review, integration notes |
| `runs/` | run table, run records and pictures |

## Building and testing

The flow needs the installed synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, the ASAP7 platform under `/opt/orfs/flow/platforms/asap7`, and the sign-off command `signoff`, which is the project's sign-off.

The test command is `make ci` (run by `.ci/run`). It runs the sign-off bench, extra bench and mutants of each level; the slice flow through placement and scan stitching with its checks; the equivalence proof of the stitched slice against the RTL; the early sign-off of both levels; the floorplan and scan check, the gating check, the four-state check, the scan shift simulation and the failing case of each. `make help` lists the flow's targets, and `make check-targets` and `make flat-timing` run the target checks and flat timing outside CI.
