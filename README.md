# Farbauti-XS

Farbauti-XS is the exchange spine of one 64-tile processor column in ASAP7. In the exchange phase every tile drives its own 33-bit bus into a ring of eight identical hardened slices (`exchange_slice`), and every tile receives one word per cycle through a 64:1 multiplexer whose select the compiler scheduled. The top level (`exchange_spine`) closes the ring as two columns of four slices with a turn bank at each end, and holds the APB fan-out and the scan clock controller. The exchange clock runs at 1.1 GHz, and the design is signed off in three modes: `func`, `capture` and `shift`.

![Routed top of the release 1.1 layouts (commit 62d6468): two columns of four slices, the turn regions above and below with the top's spare clusters along the turn banks, scan ports above and below the centre channel](runs/spine_routed.png)

## Releases

| Release | Commit | What changed | Sign-off |
|---|---|---|---|
| 1.0 | 5f31f71 (tag `v1.0`) | first release (`doc/release_1.0.rst`) | `make signoff` from a clean clone passed all 18 steps; whole and release runs SIGNOFF PASS at both levels (`runs/release_1.0.rst`) |
| 1.1 | not yet recorded; layouts of 62d6468 | spare cells at both levels, revision fields that one via can change, a build that repeats, a scan capture test against the RTL, a test for mutant 92, buffered `scan_in` ports (`doc/release_1.1.rst`) | whole runs SIGNOFF PASS at both levels; `make signoff` from a clean checkout and the release runs still to run |

Release 1.0 is the current release. Release 1.1 is built and both of its levels pass their whole sign-off runs, but it is recorded only once `make signoff` from a clean checkout and the release runs of the sign-off command have passed on the same layouts.

To rebuild release 1.0, clone the repository, check out the tag `v1.0` (commit 5f31f71) with an empty `build/`, and run `make signoff THREADS=8`. It builds both levels to GDS and their views, runs the sign-off command in full at both levels and then the project's own checks, as `runs/release_1.0.rst` records (3 h 45 min on 15 cores). The release runs follow with `signoff run signoff/exchange_slice.toml --release` and then the same for `exchange_spine`. `make views` alone rebuilds the flows and the hand-off views in about 12 minutes, and they match `runs/release_1.0_manifest.sha256` but for the date in the SPEF headers and `source.txt`.

## Status

Every figure below comes from the layouts built from commit 62d6468 (later commits change records and documents only), with the run that made it: the whole runs of the sign-off command with `--record` (`runs/release_1.1_progress.rst`, `runs/signoff.csv`) and the project's own checks on the same layouts. Two builds of both levels from the same commit in separate folders wrote the same final DEF and netlist as the build that was signed off (`make repeat-check`). One target of the specification is missed and stands in `signoff/pending`, the balance of the `pclk` chain, and the views check of the project finds the spine's Liberty optimistic on three APB read ports, also listed there. The RTL changed once after its freeze, for the revision fields (commits d83faa0 and 5824024). CI (`.ci/run`, which calls `make ci`) passed 22 of 22 steps in trials from clean clones with an empty HOME: on commit 62d6468 in 19 minutes, and on commit bc4b56d in 26 minutes on a machine shared with another run. Later commits change this README only.

| Target | Limit | Measured | Source |
|---|---|---|---|
| `xclk`, slice, every mode | 0.909 ns at SS, hold at SS and FF | setup +8.4 ps (func, SS), hold +5.0 ps (shift, FF); release 1.0 +24.0 and +7.0 ps | slice whole run, 1.1 |
| `xclk`, top, every mode | 0.909 ns at SS, hold at SS and FF | setup +55.8 ps (capture, SS), hold +7.0 ps (FF, every mode); release 1.0 +82.7 and +9.2 ps | top whole run, 1.1, through the slice's views |
| flat timing across the slices | no negative slack | setup +43.0 ps (capture, SS); hold +6.0 ps at FF (func, inside slice 0) | `make flat-timing`, 1.1 |
| receive throughput | >= 100% | 100% | bench `workload`, whole runs |
| local latency | <= 3 cycles | 2 cycles | bench `workload`, whole runs |
| hop latency | exactly 1 cycle | 1 cycle | bench `workload`, whole runs |
| shift phase share | <= 27% of a slice's flip-flops | 26.3% (phase 0), the 46 spare flip-flops counted apart | `scripts/check_floorplan`, 1.1 |
| chain balance | within 2% in each slice | 51 chains of 50 or 51; the pclk chain of 31 misses | `scripts/check_floorplan`, 1.1; `signoff/pending` |
| scan shift, whole spine | every chain loads and unloads | 128 chains, 106,002 bit checks | `make spine-scan-shift-check` on both final netlists, 1.1 |
| scan capture | every captured bit equals the RTL's | slice 83,872 bits, spine 789,952 bits, 32 patterns each, 0 wrong; no ATPG pattern set and no fault coverage figure | `make scan-capture-check`, `make spine-scan-capture-check`, 1.1 |
| hold buffers | < 8% of cell area | 4.07% slice, 0.59% top, 3.77% all | `make check-targets`, 1.1 |
| SLVT cells | <= 28% | 0.29% slice, 1.16% top, 0.35% all | `make check-targets`, 1.1 |
| spare cells | about 1% to 2% of each level | 391 a slice (1.42%), 238 at the top (1.33%), 3,366 in all; largest reach to a spare flip-flop 16.7 um in the slice, 20.2 um in the turn regions, 117.2 um from the centre channel | `make check-targets`, 1.1; doc/floorplan.rst |
| revision fields | 1 at both levels, set by one via | both read 1; moving one V1 via changes the GDS in V1 alone at both levels | `make revision-check`, `make revision-change`, 1.1 |
| slice starting utilization | 50% over the notched core | 49.4% | `scripts/check_floorplan`, 1.1 |
| routing layers | slice M1 to M6, top M1 to M7 | held | routing check of the whole runs and `scripts/check_floorplan`, 1.1 |
| channels between slices | <= 12 um | 2.63 um stacked, 11.97 um centre | `scripts/check_floorplan`, 1.1 |
| outline, pins, ports | those of release 1.0 | slice 6,057.5 um2, top 86,872.9 um2; every pin, its order and every port as in 1.0 | goals check of the whole runs; `make views-compare`, 1.1 |
| IR drop, slice | 0.6% at workload power | 0.47% VDD, 0.50% VSS | slice whole run, 1.1 |
| IR drop, top | 1.8% at workload power | 1.28% VDD, 1.41% VSS at 212.2 mW | top whole run, 1.1 |
| IR drop in shift | 3% over both levels | 0.33% (VDD, the top's own cells) | `make shift-ir`, 1.1 |
| global-route overflow | none before detailed routing | slice 18 gcell edges of one or two tracks after its tree, top 2, both routed with no violation | flow's congestion reports, 1.1 |
| size | planned 235,000 logic cells, spares apart | 234,225 logic cells (8 x 27,067 + 17,689), 0.3% below the plan, 14.8% above the estimate of 204,000 | `make check-targets`, 1.1; doc/spec.rst |
| repeatable build | two builds the same | final DEF and netlist of both levels the same byte for byte | `make repeat-check`, 1.1 |
| sign-off | SIGNOFF PASS at both levels | slice PASS (27 checks); top PASS (29 checks); release runs not yet run | whole runs, 1.1 |

Mutants caught: 30 of 30 and 20 of 20 at the slice, 26 of 30 and 15 of 20 at the top (whole runs). Mutant 92 survives sign-off: it shows only under a `scan_mode` pulse that the specification forbids, and the bench's `mode_pulse` run, outside sign-off, catches it (doc/verification.rst). RTL coverage over all bench runs: 100% of lines and branches, with no exclusion.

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

The test command is `make ci` (run by `.ci/run`). It runs the sign-off bench, extra bench and mutants of each level; the slice flow through placement and scan stitching with its checks; the equivalence proof of the stitched slice against the RTL; the early sign-off of both levels; the floorplan and scan check, the gating check, the four-state check, the scan shift simulation, the capture check on the stitched slice, the scan enable assertions of the spine's shift simulation on the RTL, the bench's `mode_pulse` run, and the failing case of each. `make help` lists the flow's targets. Outside CI, `make signoff` rebuilds both levels to GDS from a clean checkout, runs the sign-off command in full at both levels and then the project's own checks (floorplan and targets, flat timing in every mode at SS and FF, the scan shift and capture simulations of the slice and of the whole spine, the static IR drop in shift, the IR maps of both levels, the views check and the comparison of the views with release 1.0, the shift-mode timing report, the revision fields and their metal change, and two more builds of both levels compared byte for byte), and fails at the end if any step failed. For release 1.0 it took 3 h 45 min with 8 threads (`runs/release_1.0.rst`). `make views` builds the hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode, with a manifest) under `build/views`, as doc/integration.rst lists them.
