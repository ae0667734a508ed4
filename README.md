# Santolina-LSC

Santolina-LSC is the lockstep checker partition of a safety microcontroller. Two cores with different instruction sets run each control task, and this block compares their stores, block-ID signatures and state frames interval by interval before one copy is written into the shared 8 KB data TCM. On a mismatch both cores are rolled back to the last verified point. The block, `lsc`, is implemented flat in IHP SG13G2 at 133 MHz at the slow corner, with 14 SRAM macros.

![Final layout, run r13](runs/r13_forward_classes/final.png)

The design is **not signed off**. Run r13 rebuilt the RTL of commit 6efe5ec with the flow of commit bf12f12 through scan insertion, the clock trees, routing and GDS, and `make signoff` ran as one command to its verdict on that layout: `SIGNOFF OPEN` (not signed off), with 26 checks passing and slack and electrical open. DRC, LVS, antennas, routing, clocks, the power grid, IR drop, equivalence, crossings and the gate-level bench pass. Setup at the slow corner misses by 0.654 ns at 391 endpoints, in the match cycle of the forwarding lookup and on two long paths into the register file and the coalescing buffer. Hold misses by 16 ps at one macro input at the fast corner. Slew and capacitance miss at 179 and 16 pins. Each miss stands in `signoff/pending` with its figure and cause. The flow at the head (commit f288d20) also scales wire capacitance per corner as sign-off does. It was tried to global route only (run r14).

## Targets and results

Figures are from run r13 (RTL of commit 6efe5ec, flow of commit bf12f12, see `runs/r13_forward_classes/record.rst`), as judged by `signoff run signoff/lsc.toml` on its final layout, unless a project script is named.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Record rate, both cores loading every cycle | 100% | 100% | bench `test=workload` |
| Load latency without contention | 5 cycles | 5 | bench `test=workload` |
| Decision latency after the later marker | 6 cycles | 5 | bench `test=workload` |
| Commit overhead over n full-word stores | n + 6 | n + 5 | bench `test=workload` |
| Setup at 7.518 ns, func | 0 | slow -0.654 ns (391 endpoints, -58.4 ns in all), typical +1.872, fast +2.493 | signoff `slack` |
| Setup at 40 ns, shift | 0 | slow +1.527 ns, typical +3.994, fast +5.332 | signoff `slack` |
| Hold, func, 40 ps uncertainty | 0 | slow +0.177 ns, typical +0.077, fast -0.016 (1 endpoint) | signoff `slack` |
| Hold, shift | 0 | slow +0.197 ns, typical +0.120, fast +0.054 | signoff `slack` |
| Port budgets (cores 3.4/3.0 ns, safety manager 4.1 ns, register port 8 ns) | as stated | met; port skew 0.242 ns against 0.5 | signoff `slack`, `clocks`, `sdc` |
| Maximum transition on core nets | 1.2 ns | 179 pins over at the slow corner, 16 over their capacitance limit | signoff `electrical` |
| Clock slew (sign-off) | 150 ps | 78.0 ps, no pin over | signoff `clocks` |
| Clock-tree slew at every tree pin, both modes and corners | 0.8 ns | 0.309 ns, no pin over | `make check-clock` |
| Clock insertion and skew, clk | \ | slow 2.243 to 2.655 ns (skew 0.411), fast 1.022 to 1.336 ns (0.313) | `make check-clock` |
| Utilization (cells and macros over core) | 56% | 56.78% | signoff `placement`, `make check-final` |
| Outline | 1.6:1 | core 2,664.00 x 1,663.20 um (1.602:1), die 2,684.16 x 1,685.88 um | signoff `placement` |
| Cell and macro area | \ | 1,371,480 um2 of cells (82,340 placed), 1,144,399 um2 of macros | signoff `placement` |
| Pin sides | A west, B east, register port and fault outputs south | 316 signal ports on their edges | `make check-final` |
| Layers | signals Metal1 to Metal5, no TopMetal2 | routing passes with Metal5 on top, 0 TopMetal2 shapes | signoff `routing`, `make check-tm2` |
| Static IR drop per rail, fed at the assumed chip TopMetal2 crossings | 3% | VDD 0.08% (0.93 mV), VSS 0.08% (0.94 mV) at 110.6 mW | signoff `ir`, `power` |
| Hold buffers | under 10% of cell area | 1,035 buffers, 1.23% | `make check-final` |
| DRC (kit deck, no waiver) | 0 | 0 | signoff `drc` |
| LVS, antennas, routing | clean | pass, pass, 0 router violations | signoff `lvs`, `antenna`, `routing` |
| Scan | 7 equal clk chains and 1 reg_clk chain | 1,318 or 1,319 flops in each clk chain and 79, all eight shift correctly | `make scan-sim` |
| No control output unknown after reset | none | none | `make xsim` |
| Size | about 31,000 instances | 59,804 cells after synthesis (9,307 flops) at depth 40 | signoff `size` |
| Coalescing buffer depth | 40 to 56 | 40 | run r01 |
| Coverage | 90% lines and branches | lines 100%, branches 99.73% | signoff `coverage` |
| Mutants | 85% of 30, 70% of 20 control | 100%, 100% | signoff `mutants` |
| Revision B: nets over 0.8 ns, slow corner | \ | 280 of 81,818 | `make revb-figures` |
| Revision B: endpoints with fast-corner hold slack under 20 ps | \ | 7 in func (worst -0.008 ns), 6 in shift | `make revb-figures` |
| Revision B: placement density headroom | about 70% in every 50 um bin | 99.2% at most, 230 of 1,453 bins over 70% | `make revb-figures` |

The limits are the specification's, in `signoff/lsc.limits.toml`. Revision B (hold uncertainty 60 ps, maximum transition 0.8 ns) has not been started; its readiness figures are in the table.

## RTL freeze

The RTL was frozen at commit 6793398. From there on an RTL change needs a reason from a report, a review finding or a failing test. The last three changes before the freeze each came from a placement report (runs r06 to r08, see `runs/`). One change has been made since, at commit 6efe5ec, with run r12 as its reason: setup at the slow corner missed by 1.184 ns on 306 forwarding-queue endpoints, about 30 cells from a buffer entry's tag through the forwarding lookup. The coalescing buffer now forms the forwarding byte classes in the match cycle and registers them (16 flops per lane). The change is meant to leave the forwarded bytes the same in every cycle. `make bench` and the sign-off bench, coverage and mutant checks pass on it, and a random co-simulation of the old and the new buffer over 200,000 cycles (64,869 forwarded lookups; a probe that is not kept in the repository) found no difference, where a copy without the merge of a coalesced entry's strobes gave 815. No formal equivalence was run between the two. The RTL stands frozen at commit 6efe5ec.

## Timing levels

`lsc` is one hardened level, implemented and timed flat. Its flat timing is therefore the level's own timing, and no separate flat check across levels applies.

## Tools

The project needs the installed `signoff` command, which is its sign-off; only `SIGNOFF PASS` counts as signed off. It also uses OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with its built-in slang front end, Verilator, Icarus Verilog, KLayout, rumur (for `make model`) and the IHP SG13G2 kit in `$PDK_ROOT`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command (about 15 minutes on 4 threads): signoff on lock, design, bench, coverage and mutants, the four-state check and its self-test, the flow through global placement, the flow gate on the floorplan, `signoff run --early` on the placed database, and the floorplan check with its self-tests |
| `make signoff` | the whole rebuild from an empty `build/` to GDS, the hand-off views, the project's own checks with their self-tests, and `signoff run signoff/lsc.toml --record`, which writes `runs/signoff.csv`; fails on an own check that is not listed in `signoff/pending` |
| `make bench` | every testbench run with Verilator |
| `make xsim` | four-state simulation in Icarus: no control output unknown after reset |
| `make scan-sim` | scan shift through all eight chains of the final netlist |
| `make checks` | clock-tree slew at every clock-tree pin for each mode and corner, TopMetal2 spacing, utilization, hold-buffer share, pin sides, revision B figures |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `repair` | flow stages into `build/lsc`, each from the previous stage's database |
| `make views` | hand-off views of the final layout into `build/lsc/views/` |
| `make power-sources` | writes `signoff/lsc.power.toml`, the IR-drop feed points (generated, committed) |
| `make model` | the Murphi models (outside CI) |

`build/` holds everything that is built; it may be a link to a cache folder. Add `FLOW_VARIANT=name` to keep a trial run apart from the base run.

## Hand-off views

`make views` writes `lsc.gds`, `lsc.lef`, `lsc_slow.lib` and `lsc_fast.lib` (one corner per session), `lsc.v`, `lsc.spef`, `lsc_func.sdc`, `lsc_shift.sdc` and `lsc.limits.toml` (see Integration notes, Hand-off views). Revision B's views do not exist yet.

## Documents

- `doc/spec.rst`: the specification, floorplan, clocking and budgets
- `doc/interface.rst`: ports, records, registers, resets and the order of every pair of requests
- `doc/integration.rst`: integration notes and hand-off views
- `doc/design_review.rst`: review cases and the tests that cover them
- `doc/models.rst`: the Murphi models and what they found
- `runs/`: the run table and a record of each run

## Open

- Setup at the slow corner, -0.654 ns at 391 endpoints, -58.4 ns in all (`signoff/pending`, lsc:slack), run r13. The worst paths end at lane A's new class registers in the forwarding lookup's match cycle, where `buf_1` cells drive about 100 fF each on long wires; next come lane A's log read into the register file's counters (-0.462 ns) and the commit queue head into lane B's buffer registers (-0.386 ns). The flow's own final report read -0.16 ns on nominal wires, where sign-off takes the slow corner's wires at 1.12 times their capacitance. Commit f288d20 makes the flow estimate the same way; it has run to global route only (run r14).
- Hold at the fast corner at one endpoint, -0.016 ns, on lane A's frame macro A_DIN[6], whose macro clock arrives 0.22 ns after its launching register's (run r12: 27 endpoints, -0.127 ns).
- Slew at 179 pins and capacitance at 16 pins at the slow corner (lsc:electrical), 34 of the slew pins at antenna diodes and many at placement buffers in the commit, compare, lane and TCM logic; worst slew 2.66 ns at `u_commit/place35702/A`, worst load 414.6 fF against 300 fF, and 15 TCM data outputs over 64 fF (worst 76.6 fF). Not traced further (run r12: 441 and 96).
- `make signoff` ran as one command to its verdict in run r13, but the clone's `build/` was not empty when it started: a first invocation of the previous flow commit had stopped in the clock-tree stage (signal 11 in the global router, see `runs/r13_forward_classes/record.rst`), and its synthesis result was kept. From an empty `build/` to a verdict, `make signoff` last ran whole in run r10.
- Revision B has not been started, and placement density leaves it little room (99.2% in the densest 50 um bin, run r13).
- The size is about twice the 31,000 instances of the requirements even at the smallest accepted depth (run r01); the size check passes against its locked limit of 62,000.
- The else arm at the closing of a third interval (`rtl/lsc_lane.sv`, 2'b11 arm of the marker and decision queue) is not reached, and control mutant 109 of an earlier draw survived there. Reasoning from the RTL says neither can be reached from the ports, because that queue holds exactly one closed interval whenever a marker and a commit meet; no proof was run.
- A model case with a protocol error at the start of an interval, where the bench had reported a rollback 13 cycles after the error against 12, was traced to the bench: it counted from the handshake although the erroneous record waited behind a record held for a TCM write. The bench now follows the interface note there. Another such case meets one that the note leaves open: a new rollback in cycle 2 after a core's restart marker, where the RTL keeps that core's rollback output high. The bench does not cover it.
- `make repair` (repair on the routed layout) was not run on r12 or r13 and stays out of `make signoff`.
- `equiv` and `rtl` compare with `scan_en` and `test_mode` at 0 only; scan is covered by `make scan-sim`. The SRAM macros are black boxes to LVS.
