# Farbauti-XS

Farbauti-XS is the exchange spine of one 64-tile processor column in ASAP7. In the exchange phase every tile drives its own 33-bit bus into a ring of eight identical hardened slices (`exchange_slice`), and every tile receives one word per cycle through a 64:1 multiplexer whose select the compiler scheduled. The top level (`exchange_spine`) closes the ring as two columns of four slices with a turn bank at each end, and holds the APB fan-out and the scan clock controller. The exchange clock runs at 1.1 GHz, and the design is signed off in three modes: `func`, `capture` and `shift`.

![Spine placement: two columns of four slices with the turn regions above and below](runs/spine_floorplan.png)

The design is **not signed off**. It is synthesized and placed at full size on its designed floorplans, and judged at global route. Clock trees, routing, GDS and the whole sign-off run are still open, and each open item stands in `signoff/pending`.

## Status

Figures come from the runs recorded in `runs/` on commit 938c995 (layout) and from CI on the same commit (bench and checks). Layout timing is at SS with 5% derates and 30 ps setup uncertainty, from the global-route estimate with ideal clocks, so it is an estimate until the routed sign-off.

| Target | Limit | Measured | Source |
|---|---|---|---|
| `xclk`, slice, SS, `func` | 0.909 ns, slack >= 0 | +63.6 ps, TNS 0 (global route) | run slice_groute_density |
| `xclk`, spine, SS, flow constraints | 0.909 ns, slack >= 0 | +202 ps, TNS 0 (global route) | run spine_nested_turns |
| receive throughput | >= 100% | 100% | bench `workload` |
| local latency | <= 3 cycles | 2 cycles | bench `workload` |
| hop latency | exactly 1 cycle | 1 cycle | bench `workload` |
| shift phase share | <= 27% of a slice's flip-flops | 25.7% (phase 0) | `scripts/check_floorplan` on the placed slice |
| chain balance | within 2% in each slice | not stitched | open |
| hold buffers | < 8% of cell area | not measured, no hold repair yet | open |
| SLVT cells | <= 28% | 0.02% slice, 0.01% top | placed DEFs |
| slice starting utilization | 50% over the notched core | 49.6% | `scripts/check_floorplan` |
| routing layers | slice M1 to M6, top M1 to M7 | flow settings hold them | `scripts/check_floorplan` |
| channels between slices | <= 12 um | 2.63 um stacked, 11.97 um centre | `scripts/check_floorplan` |
| global-route overflow | none | slice 61 gcell edges, top 138 | runs slice_groute_density, spine_nested_turns |
| IR drop | top 1.8%, slice 0.6%, shift 3% | not run | open |
| size | about 204,000 placed cells | 218,625 (8 x 25,059 + 18,153) | doc/floorplan.rst |
| sign-off | SIGNOFF PASS at both levels | PARTIAL: lock, design, bench, mutants and early checks pass | CI |

Mutants caught: 26 of 30 and 14 of 20 in control logic at each level. RTL coverage over all bench runs: 100% of lines and branches.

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

The test command is `make ci` (run by `.ci/run`). It runs the sign-off bench and mutants of each level, the slice flow through placement with its checks, the equivalence proof of the placed slice against the RTL, the early sign-off of both levels, the floorplan and scan check with its failing cases, and the gating check with its failing case. `make help` lists the flow's targets.
