# Farbauti-XS

Farbauti-XS is the exchange spine of one 64-tile processor column in ASAP7. In the exchange phase every tile drives its own 33-bit bus into a ring of eight identical hardened slices (`exchange_slice`), and every tile receives one word per cycle through a 64:1 multiplexer whose select the compiler scheduled. The top level (`exchange_spine`) closes the ring as two columns of four slices with a turn bank at each end, and holds the APB fan-out and the scan clock controller. The exchange clock runs at 1.1 GHz, and the design is signed off in three modes: `func`, `capture` and `shift`.

![Routed top of release 1.1 (commit 41ef2c6): two columns of four slices, the turn regions above and below with the top's spare clusters along the turn banks, scan ports above and below the centre channel](runs/spine_routed.png)

## Releases

| Release | Commit | What changed | Sign-off |
|---|---|---|---|
| 1.0 | 5f31f71 | first release (`doc/release_1.0.rst`) | `make signoff` from a clean clone passed all 18 steps; whole and release runs SIGNOFF PASS at both levels (`runs/release_1.0.rst`) |
| 1.1 | 41ef2c6 | spare cells at both levels, revision fields that one via can change, a build that repeats, a scan capture test against the RTL, a test for mutant 92, buffered `scan_in` ports, read-data gates at the APB fan-out, a `scan_out` budget of 60% at the slice (`doc/release_1.1.rst`) | `make signoff` from a clean clone passed 28 of its 29 steps, all but the listed flat timing in `capture` at FF; whole and release runs SIGNOFF PASS at both levels (`runs/release_1.1.rst`); a first recording on e11a8de failed the views check (`runs/release_1.1_e11a8de.rst`) |

Release 1.1, commit 41ef2c6, is the current release. Its `make signoff` ran from a clean clone with an empty build folder and an empty HOME in 2 h 45 min on 15 cores, and both levels pass their whole and release runs of the sign-off command (`runs/release_1.1.rst`). It leaves open, in `signoff/pending`: the balance of the slice's `pclk` chain, a hold miss of 0.3 ps in flat timing in `capture` at FF on one tile input into slice 6, and less margin than release 1.0 at the top (setup +75.2 ps against +82.7 ps, hold +7.1 ps against +9.2 ps; two trial builds, neither kept, `runs/margin_trials.rst`). The slice keeps the margins of release 1.0. Later commits change records and documents only.

To rebuild release 1.0, clone the repository, check out commit 5f31f71 with an empty `build/`, and run `make signoff THREADS=8`. It builds both levels to GDS and their views, runs the sign-off command in full at both levels and then the project's own checks, as `runs/release_1.0.rst` records (3 h 45 min on 15 cores). The release runs follow with `signoff run signoff/exchange_slice.toml --release` and then the same for `exchange_spine`. `make views` alone rebuilds the flows and the hand-off views in about 12 minutes, and they match `runs/release_1.0_manifest.sha256` but for the date in the SPEF headers and `source.txt`.

## Status

Every figure below comes from release 1.1, commit 41ef2c6, built and checked by `make signoff` from a clean clone (`runs/release_1.1.rst`): the whole runs of the sign-off command with `--record` (`runs/signoff.csv`), its release runs, and the project's own checks of the same run. Two more builds of both levels in the same run wrote the same final DEF and netlist (`make repeat-check`). Two targets stand in `signoff/pending`: the balance of the `pclk` chain, and flat timing across the slices, which misses hold by 0.3 ps at FF in `capture`; the top also keeps less setup and hold margin than in release 1.0, which is listed there too. The RTL changed after its freeze for the revision fields (commits d83faa0 and 5824024) and for the read-data gates that keep their zero bits apart (commit 108f1f5). CI (`.ci/run`, which calls `make ci`) passed 22 of 22 steps in trials from clean clones with an empty HOME: on commit fd6d6fe in 22 minutes, on commit ced11ce in 22 minutes, on commit 41ef2c6 in 22 minutes on a machine shared with the release's `make signoff`, on commit ed581a4 in 8 minutes, and on commit fcd868c in 6 minutes. Later commits change records and documents only.

| Target | Limit | Measured | Source |
|---|---|---|---|
| `xclk`, slice, every mode | 0.909 ns at SS, hold at SS and FF | setup +29.6 ps (func, SS), hold +7.5 ps (shift, FF); release 1.0 +24.0 and +7.0 ps | slice whole and release runs, 41ef2c6 |
| `xclk`, top, every mode | 0.909 ns at SS, hold at SS and FF | setup +75.2 ps (func, SS), hold +7.1 ps (FF, every mode); release 1.0 +82.7 and +9.2 ps, listed in `signoff/pending` | top whole and release runs, 41ef2c6, through the slice's views |
| flat timing across the slices | no negative slack | setup +57.4 ps (func, SS); hold -0.3 ps at FF (capture, `tile_rx_sel[330]` into slice 6), +1.6 ps in func; listed in `signoff/pending` | `make flat-timing`, 41ef2c6 |
| receive throughput | >= 100% | 100% | bench `workload`, whole and release runs, 41ef2c6 |
| local latency | <= 3 cycles | 2 cycles | bench `workload`, whole and release runs, 41ef2c6 |
| hop latency | exactly 1 cycle | 1 cycle | bench `workload`, whole and release runs, 41ef2c6 |
| shift phase share | <= 27% of a slice's flip-flops | 26.3% (phase 0), the 46 spare flip-flops counted apart | `scripts/check_floorplan`, 41ef2c6 |
| chain balance | within 2% in each slice | 51 chains of 50 or 51; the pclk chain of 31 misses | `scripts/check_floorplan`, 41ef2c6; `signoff/pending` |
| scan shift, whole spine | every chain loads and unloads | 128 chains, 106,002 bit checks | `make spine-scan-shift-check` on both final netlists, 41ef2c6 |
| scan capture | every captured bit equals the RTL's | slice 83,872 bits, spine 789,952 bits, 32 patterns each, 0 wrong; no ATPG pattern set and no fault coverage figure | `make scan-capture-check`, `make spine-scan-capture-check`, 41ef2c6 |
| hold buffers | < 8% of cell area | 4.53% slice, 0.98% top, 4.21% all | `make check-targets`, 41ef2c6 |
| SLVT cells | <= 28% | 0.21% slice, 0.75% top, 0.25% all | `make check-targets`, 41ef2c6 |
| spare cells | about 1% to 2% of each level | 391 a slice (1.43%), 238 at the top (1.28%), 3,366 in all; largest reach to a spare flip-flop 16.6 um in the slice, 20.2 um in the turn regions, 98.8 um from the centre channel | `make check-targets`, 41ef2c6; doc/floorplan.rst |
| revision fields | 1 at both levels, set by one via | both read 1; moving one V1 via changes the GDS in V1 alone at both levels | `make revision-check`, `make revision-change`, 41ef2c6 |
| slice starting utilization | 50% over the notched core | 49.4% | `scripts/check_floorplan`, 41ef2c6 |
| routing layers | slice M1 to M6, top M1 to M7 | held | routing check of the whole runs and `scripts/check_floorplan`, 41ef2c6 |
| channels between slices | <= 12 um | 2.63 um stacked, 11.97 um centre | `scripts/check_floorplan`, 41ef2c6 |
| outline, pins, ports | those of release 1.0 | slice 6,057.5 um2, top 86,872.9 um2; every pin, its order and every port as in 1.0 | goals check of the whole runs; `make views-compare`, 41ef2c6 |
| IR drop, slice | 0.6% at workload power | 0.45% VDD, 0.48% VSS | slice whole and release runs, 41ef2c6 |
| IR drop, top | 1.8% at workload power | 1.27% VDD, 1.41% VSS at 214.4 mW | top whole and release runs, 41ef2c6 |
| IR drop in shift | 3% over both levels | 0.24% (VDD, the top's own cells) | `make shift-ir`, 41ef2c6 |
| global-route overflow | none before detailed routing | slice 68 gcell edges of one to three tracks after its tree, top 1, both routed with no violation | flow's congestion reports, 41ef2c6 |
| size | planned 235,000 logic cells, spares apart | 234,792 logic cells (8 x 27,047 + 18,416), 0.1% below the plan, 15.1% above the estimate of 204,000 | `make check-targets`, 41ef2c6; doc/spec.rst |
| repeatable build | two builds the same | final DEF and netlist of both levels the same byte for byte | `make repeat-check`, 41ef2c6 |
| sign-off | SIGNOFF PASS at both levels | slice PASS (27 checks whole, 28 release); top PASS (29 checks whole, 30 release) | whole and release runs, 41ef2c6 |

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

The test command is `make ci` (run by `.ci/run`). It runs the sign-off bench, extra bench and mutants of each level; the slice flow through placement and scan stitching with its checks; the equivalence proof of the stitched slice against the RTL; the early sign-off of both levels; the floorplan and scan check, the gating check, the four-state check, the scan shift simulation, the capture check on the stitched slice, the scan enable assertions of the spine's shift simulation on the RTL, the bench's `mode_pulse` run, and the failing case of each. `make help` lists the flow's targets. Outside CI, `make signoff` rebuilds both levels to GDS from a clean checkout, runs the sign-off command in full at both levels and then the project's own checks (floorplan and targets, flat timing in every mode at SS and FF, the scan shift and capture simulations of the slice and of the whole spine, the static IR drop in shift, the IR maps of both levels, the views check and the comparison of the views with release 1.0, the shift-mode timing report, the revision fields and their metal change, and two more builds of both levels compared byte for byte), and fails at the end if any step failed. For release 1.0 it took 3 h 45 min with 8 threads (`runs/release_1.0.rst`), and for release 1.1 2 h 45 min (`runs/release_1.1.rst`; 2 h 58 min at its first recording, `runs/release_1.1_e11a8de.rst`). `make views` builds the hand-off views of both levels (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC by mode, with a manifest) under `build/views`, as doc/integration.rst lists them.
