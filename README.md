# Farbauti-XS

Farbauti-XS is the exchange spine of one 64-tile processor column in ASAP7. In the exchange phase every tile drives its own 33-bit bus into a ring of eight identical hardened slices (`exchange_slice`), and every tile receives one word per cycle through a 64:1 multiplexer whose select the compiler scheduled. The top level (`exchange_spine`) closes the ring as two columns of four slices with a turn bank at each end, and holds the APB fan-out and the scan clock controller. The exchange clock runs at 1.1 GHz, and the design is signed off in three modes: `func`, `capture` and `shift`.

![Routed top of release 1.0 (the same layout as built on commit 54e1a64): two columns of four slices, the turn regions above and below, scan ports above and below the centre channel](runs/spine_routed.png)

Release 1.0 is commit 5f31f71 (`doc/release_1.0.rst`). `make signoff` rebuilt both levels from a clean clone of that commit, with an empty build folder and an empty HOME, and every one of its 18 steps passed in 3 h 45 min (`runs/release_1.0.rst`). Both levels are signed off on those layouts by the whole runs of the sign-off command: the slice with SIGNOFF PASS in 27 checks, and the top with SIGNOFF PASS in 29 checks, timing every mode at SS and FF through the slice's views, with a static IR drop of 1.26% on VDD and 1.40% on VSS against its share of 1.8%. The release runs on the same layouts (`signoff run --release`) give SIGNOFF PASS at the slice in 28 checks and SIGNOFF PASS at the top in 30 checks, so no release bar is left open. The project's own checks pass on the same layouts: flat timing across the hierarchy in every mode at SS and FF, the scan shift simulations of the slice and of the whole spine, the IR drop in shift, the floorplan and scan check, the target check and the views check. One target of the specification is missed and stands in `signoff/pending`: the `pclk` chain of 27 flip-flops cannot be balanced within 2% against the 50 and 51 of the `xclk` chains. The RTL is frozen at commit c35619b. What is not verified or not analysed is listed in the release note.

## Status

Every figure comes from the `make signoff` run of release 1.0 on commit 5f31f71 (`runs/release_1.0.rst`, `runs/signoff.csv`) and was compared with it line by line. Its layouts are those of the earlier whole runs: the slice wrote the same DEF as on commit 7b58bdd and the top the same DEF as on commit 54e1a64, and both runs wrote the same figures to `runs/signoff.csv` (`runs/slice_signoff_third.rst`, `runs/spine_signoff_second.rst`). Bench, mutant and coverage figures come from the whole runs. CI (`.ci/run`, which calls `make ci`) passed on the release commit 5f31f71 when it landed, in 14 minutes; a trial from a clean clone of commit 02b8d54, which holds the release records, with an empty HOME passed 19 of 19 steps in 20 minutes. Later commits change documents only.

| Target | Limit | Measured | Source |
|---|---|---|---|
| `xclk`, slice, every mode | 0.909 ns at SS, hold at SS and FF | setup +24.0 ps (func, SS), hold +7.0 ps (shift, FF) | slice whole run, release 1.0 |
| `xclk`, top, every mode | 0.909 ns at SS, hold at SS and FF | setup +82.7 ps (capture, SS), hold +9.2 ps (FF, every mode) | top whole run, release 1.0, through the slice's views |
| flat timing across the slices | no negative slack | setup +65.4 ps (SS); hold +5.5 ps at FF (func, tile inputs into slice 6) | `make flat-timing` in `make signoff`, release 1.0 |
| receive throughput | >= 100% | 100% | bench `workload`, whole runs |
| local latency | <= 3 cycles | 2 cycles | bench `workload`, whole runs |
| hop latency | exactly 1 cycle | 1 cycle | bench `workload`, whole runs |
| shift phase share | <= 27% of a slice's flip-flops | 26.1% (phase 0) | `scripts/check_floorplan`, release 1.0 |
| chain balance | within 2% in each slice | 51 chains of 50 or 51; the pclk chain of 27 misses | `scripts/check_floorplan`, release 1.0; `signoff/pending` |
| scan shift, whole spine | every chain loads and unloads | 128 chains, 106,039 bit checks; first phase 6.25 ns after the `scan_en` port | `make spine-scan-shift-check` on both final netlists, release 1.0 |
| hold buffers | < 8% of cell area | 4.41% slice, 1.11% top, 4.12% all | `make check-targets`, release 1.0 |
| SLVT cells | <= 28% | 0.34% slice, 1.95% top, 0.47% all | `make check-targets`, release 1.0 |
| slice starting utilization | 50% over the notched core | 49.4% | `scripts/check_floorplan`, release 1.0 |
| routing layers | slice M1 to M6, top M1 to M7 | held | routing check of the whole runs and `scripts/check_floorplan`, release 1.0 |
| channels between slices | <= 12 um | 2.63 um stacked, 11.97 um centre | `scripts/check_floorplan`, release 1.0 |
| outline | slice <= 6,060 um2, top <= 86,900 um2 | 6,057.5 um2, 86,872.9 um2 | goals check of the whole runs, release 1.0 |
| IR drop, slice | 0.6% at workload power | 0.57% VDD, 0.46% VSS | slice whole run, release 1.0 |
| IR drop, top | 1.8% at workload power | 1.26% VDD, 1.40% VSS at 211.9 mW | top whole run, release 1.0; doc/floorplan.rst |
| IR drop in shift | 3% over both levels | 0.27% (VSS, the top's own cells) | `make shift-ir`, release 1.0; doc/floorplan.rst |
| global-route overflow | none before detailed routing | slice 30 gcell edges of one track after its tree, top 1, both routed with no violation | runs slice_signoff_third, spine_power_grid (the same final DEF as release 1.0) |
| size | about 204,000 placed cells; planned 235,000 | 235,505 (8 x 27,089 + 18,793), 0.2% above the plan, 15.4% above 204,000 | `make check-targets`, release 1.0; doc/spec.rst |
| sign-off | SIGNOFF PASS at both levels | slice PASS (27 checks); top PASS (29 checks); release runs: slice PASS (28 checks), top PASS (30 checks) | runs/release_1.0.rst |

Mutants caught: 30 of 30 and 20 of 20 at the slice, 26 of 30 and 15 of 20 at the top (whole runs). Mutant 94 survives the top's bench, since the specification leaves a disabled lane's data free at the ports, and the gating check catches it. RTL coverage over all bench runs: 100% of lines and branches, with no exclusion. The IR maps of both levels at workload and in shift are `runs/workload_ir_*.png` and `runs/shift_ir_*.png`, and the shift-mode timing of both levels and flat is `runs/shift_timing.rst`.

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
| `doc/` | specification, interface, floorplan, scan, verification, design review, integration notes, release note |
| `runs/` | run table, run records and pictures |

## Building and testing

The flow needs the installed synthesis, layout, simulation and equivalence tools named in `tools/README.rst`, the ASAP7 platform under `/opt/orfs/flow/platforms/asap7`, and the sign-off command `signoff`, which is the project's sign-off.

The test command is `make ci` (run by `.ci/run`). It runs the sign-off bench, extra bench and mutants of each level; the slice flow through placement and scan stitching with its checks; the equivalence proof of the stitched slice against the RTL; the early sign-off of both levels; the floorplan and scan check, the gating check, the four-state check, the scan shift simulation, the scan enable assertions of the spine's shift simulation on the RTL, and the failing case of each. `make help` lists the flow's targets. Outside CI, `make signoff` rebuilds both levels to GDS from a clean checkout, runs the sign-off command in full at both levels and then the project's own checks (floorplan and targets, flat timing in every mode at SS and FF, the scan shift simulations of the slice and of the whole spine, the static IR drop in shift, the IR maps of both levels, the views check and the shift-mode timing report), and fails at the end if any step failed. For release 1.0 it took 3 h 45 min with 8 threads (`runs/release_1.0.rst`). `make views` builds the hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode, with a manifest) under `build/views`, as doc/integration.rst lists them.
