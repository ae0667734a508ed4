# Santolina-LSC

Santolina-LSC is the lockstep checker partition of a safety microcontroller. Two cores with different instruction sets run each control task, and this block compares their stores, block-ID signatures and state frames interval by interval before one copy is written into the shared 8 KB data TCM. On a mismatch both cores are rolled back to the last verified point. The block, `lsc`, is implemented flat in IHP SG13G2 at 133 MHz at the slow corner, with 14 SRAM macros.

![Final layout, run r12](runs/r12_release/final.png)

The design is **not signed off**. Run r12 rebuilt the frozen RTL (commit 6793398) with the flow of commit 6c22cec from an empty `build/` through scan insertion, the clock trees, routing and GDS, and the whole sign-off run on its final layout ends in `SIGNOFF OPEN` (not signed off): 26 checks pass and slack and electrical stay open. DRC, LVS, antennas, routing, clocks, the power grid, IR drop, equivalence, crossings and the gate-level bench pass. Setup at the slow corner misses by 1.18 ns through the forwarding lookup of the load path, hold by up to 0.127 ns at macro inputs, and slew and capacitance at 441 and 96 pins. Each miss stands in `signoff/pending` with its figure and cause.

## Targets and results

Figures are from run r12 (RTL of commit 6793398, flow of commit 6c22cec, see `runs/r12_release/record.rst`), as judged by `signoff run signoff/lsc.toml` on its final layout, unless a project script is named.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Record rate, both cores loading every cycle | 100% | 100% | bench `test=workload` |
| Load latency without contention | 5 cycles | 5 | bench `test=workload` |
| Decision latency after the later marker | 6 cycles | 5 | bench `test=workload` |
| Commit overhead over n full-word stores | n + 6 | n + 5 | bench `test=workload` |
| Setup at 7.518 ns, func | 0 | slow -1.184 ns (498 endpoints, -164.2 ns in all), typical +1.680, fast +2.232 | signoff `slack` |
| Setup at 40 ns, shift | 0 | slow +1.248 ns, typical +3.778, fast +5.127 | signoff `slack` |
| Hold, func, 40 ps uncertainty | 0 | slow -0.046 ns, typical -0.056, fast -0.127 (27 endpoints) | signoff `slack` |
| Hold, shift | 0 | slow +0.246 ns, typical +0.131, fast +0.020 | signoff `slack` |
| Port budgets (cores 3.4/3.0 ns, safety manager 4.1 ns, register port 8 ns) | as stated | met (`b_rollback` +0.710 ns at the slow corner); port skew 0.475 ns against 0.5 | signoff `slack`, `clocks`, `sdc` |
| Maximum transition on core nets | 1.2 ns | 441 pins over at the slow corner, 96 over their capacitance limit | signoff `electrical` |
| Clock slew (sign-off) | 150 ps | 118.7 ps, no pin over | signoff `clocks` |
| Clock-tree slew at every tree pin, both modes and corners | 0.8 ns | 0.520 ns, no pin over | `make check-clock` |
| Clock insertion and skew, clk | \ | slow 2.226 to 2.860 ns (skew 0.634), fast 1.012 to 1.528 ns (0.516) | `make check-clock` |
| Utilization (cells and macros over core) | 56% | 56.38% | signoff `placement`, `make check-final` |
| Outline | 1.6:1 | core 2,674.56 x 1,674.54 um (1.597:1), die 2,694.72 x 1,697.22 um | signoff `placement` |
| Cell and macro area | \ | 1,380,479 um2 of cells (83,310 placed), 1,144,399 um2 of macros | signoff `placement` |
| Pin sides | A west, B east, register port and fault outputs south | 316 signal ports on their edges | `make check-final` |
| Layers | signals Metal1 to Metal5, no TopMetal2 | routing passes with Metal5 on top, 0 TopMetal2 shapes | signoff `routing`, `make check-tm2` |
| Static IR drop per rail, fed at the assumed chip TopMetal2 crossings | 3% | VDD 0.10% (1.21 mV), VSS 0.08% at 110.1 mW | signoff `ir`, `power` |
| Hold buffers | under 10% of cell area | 779 buffers, 0.92% | `make check-final` |
| DRC (kit deck, no waiver) | 0 | 0 | signoff `drc` |
| LVS, antennas, routing | clean | pass, pass, 0 router violations | signoff `lvs`, `antenna`, `routing` |
| Scan | 7 equal clk chains and 1 reg_clk chain | 1,313 or 1,314 flops in each clk chain and 79, all eight shift correctly | `make scan-sim` |
| No control output unknown after reset | none | none | `make xsim` |
| Size | about 31,000 instances | 61,605 cells after synthesis (9,275 flops) at depth 40 | signoff `size` |
| Coalescing buffer depth | 40 to 56 | 40 | run r01 |
| Coverage | 90% lines and branches | lines 100%, branches 99.73% | signoff `coverage` |
| Mutants | 85% of 30, 70% of 20 control | 100%, 100% | signoff `mutants` |
| Revision B: nets over 0.8 ns, slow corner | \ | 317 of 82,769 | `make revb-figures` |
| Revision B: endpoints with fast-corner hold slack under 20 ps | \ | 42 in func (worst -0.114 ns), 16 in shift | `make revb-figures` |
| Revision B: placement density headroom | about 70% in every 50 um bin | 99.0% at most, 172 of 1,460 bins over 70% | `make revb-figures` |

The limits are the specification's, in `signoff/lsc.limits.toml`. Revision B (hold uncertainty 60 ps, maximum transition 0.8 ns) has not been started; its readiness figures are in the table.

## RTL freeze

The RTL is frozen at commit 6793398. From here on an RTL change needs a reason from a report, a review finding or a failing test. The last three changes before the freeze each came from a placement report (runs r06 to r08, see `runs/`). The misses of run r09 lay in the drive of the TCM write nets after routing, which the flow now repairs. In run r12 the worst setup paths are logic depth in the forwarding lookup of the load path (about 30 cells from a buffer entry's tag to the forwarding queue), which the flow cannot repair. That report is the reason for the next RTL change, which has not been made.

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

- Setup at the slow corner, -1.184 ns at 498 endpoints (`signoff/pending`, lsc:slack), through the forwarding lookup of each lane's load path. The RTL change that shortens that stage has not been made.
- Hold at the fast corner at 27 endpoints, worst -0.127 ns, on frame and log macro inputs whose macro clocks arrive up to 0.21 ns after the register mean.
- Slew at 441 pins and capacitance at 96 pins at the slow corner (lsc:electrical). The worst slew is a frame macro's address pin (2.17 ns against its 0.595 ns), driven by a hold delay cell placed 366 um away. The worst loads are TCM DOUT pins (93.9 fF against 64 fF), whose capture flops were placed in the corridors about 300 um from the pin instead of in the channels.
- The clock skew of `clk` widened from 0.334 ns (run r09) to 0.634 ns at the slow corner; the port skew still passes (0.475 ns against 0.5). Not traced.
- `make signoff` ran as one command from an empty `build/` to a verdict in run r10, with the flow of run r09 (181 minutes at 6 threads). Run r12 built every stage with `make signoff` from an empty `build/`, but a watcher script stopped it at its own-check step; the own checks and the sign-off run were then run with the same targets and command on that build (see `runs/r12_release/record.rst`).
- Revision B has not been started, and placement density leaves it little room (99.0% in the densest 50 um bin).
- The size is about twice the 31,000 instances of the requirements even at the smallest accepted depth (run r01); the size check passes against its locked limit of 62,000.
- The else arm at the closing of a third interval (`rtl/lsc_lane.sv`, 2'b11 arm of the marker and decision queue) is not reached, and control mutant 109 of an earlier draw survived there. Reasoning from the RTL says neither can be reached from the ports, because that queue holds exactly one closed interval whenever a marker and a commit meet; no proof was run.
- A model case with a protocol error at the start of an interval, where the bench had reported a rollback 13 cycles after the error against 12, was traced to the bench: it counted from the handshake although the erroneous record waited behind a record held for a TCM write. The bench now follows the interface note there. Another such case meets one that the note leaves open: a new rollback in cycle 2 after a core's restart marker, where the RTL keeps that core's rollback output high. The bench does not cover it.
- `make repair` (repair on the routed layout) was not run on r12 and stays out of `make signoff`.
- `equiv` and `rtl` compare with `scan_en` and `test_mode` at 0 only; scan is covered by `make scan-sim`. The SRAM macros are black boxes to LVS.
