# Santolina-LSC

Santolina-LSC is the lockstep checker partition of a safety microcontroller. Two cores with different instruction sets run each control task, and this block compares their stores, block-ID signatures and state frames interval by interval before one copy is written into the shared 8 KB data TCM. On a mismatch both cores are rolled back to the last verified point. The block, `lsc`, is implemented flat in IHP SG13G2 at 133 MHz at the slow corner, with 14 SRAM macros.

![Final layout, run r17](runs/r17_macro_inputs/final.png)

The design is **not signed off**. Run r15 rebuilt the RTL of commit 6efe5ec with the flow of commit f288d20 from an empty `build/` through scan insertion, the clock trees, routing and GDS, and `make signoff` ran as one command to its verdict: `SIGNOFF OPEN`, with 26 checks passing and slack and electrical open. The routed repair then joined `make signoff` (`make repair`, commit ba80a74), and run r17 took r15's layout through it and through every later step of `make signoff` by hand. Setup and hold are met at every corner in both modes (setup +13 ps at the slow corner), and DRC, LVS, antennas, routing, clocks, the power grid, IR drop, equivalence, crossings and the gate-level bench pass. Electrical stays open: 11 pins of one TCM fanout net over the 1.2 ns slew limit, two TCM data inputs slightly over their own limit at the typical and fast corners, and 2 TCM data outputs over 64 fF. The run's verdict was `SIGNOFF FAIL` only because `signoff/pending` still listed the slack miss of run r16; that row is gone. Each remaining miss stands in `signoff/pending` with its figure and cause.

## Targets and results

Figures are from run r17 (RTL of commit 6efe5ec, the layout of run r15 repaired as `make repair` of commit ba80a74 does, see `runs/r17_macro_inputs/record.rst`), as judged by `signoff run signoff/lsc.toml` on the repaired layout, unless a project script is named.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Record rate, both cores loading every cycle | 100% | 100% | bench `test=workload` |
| Load latency without contention | 5 cycles | 5 | bench `test=workload` |
| Decision latency after the later marker | 6 cycles | 5 | bench `test=workload` |
| Commit overhead over n full-word stores | n + 6 | n + 5 | bench `test=workload` |
| Setup at 7.518 ns, func | 0 | slow +0.013 ns, typical +1.793, fast +2.349 | signoff `slack` |
| Setup at 40 ns, shift | 0 | slow +1.997 ns, typical +4.271, fast +5.489 | signoff `slack` |
| Hold, func, 40 ps uncertainty | 0 | slow +0.182 ns, typical +0.117, fast +0.067 | signoff `slack` |
| Hold, shift | 0 | slow +0.237 ns, typical +0.138, fast +0.072 | signoff `slack` |
| Port budgets (cores 3.4/3.0 ns, safety manager 4.1 ns, register port 8 ns) | as stated | met; port skew 0.186 ns against 0.5 | signoff `slack`, `clocks`, `sdc` |
| Maximum transition on core nets | 1.2 ns | 11 pins over at the slow corner (one TCM fanout net, 1.352 ns); 2 TCM data inputs over their own Liberty limit at the typical and 4 at the fast corner; 2 TCM data outputs over 64 fF | signoff `electrical` |
| Clock slew (sign-off) | 150 ps | 100.4 ps, no pin over | signoff `clocks` |
| Clock-tree slew at every tree pin, both modes and corners | 0.8 ns | 0.494 ns, no pin over | `make check-clock` |
| Clock insertion and skew, clk | \ | slow 2.102 to 2.775 ns (skew 0.673), fast 0.953 to 1.464 ns (0.511) | `make check-clock` |
| Utilization (cells and macros over core) | 56% | 57.17% | signoff `placement`, `make check-final` |
| Outline | 1.6:1 | core 2,664.00 x 1,663.20 um (1.602:1), die 2,684.16 x 1,685.88 um | signoff `placement` |
| Cell and macro area | \ | 1,388,638 um2 of cells (83,308 placed), 1,144,399 um2 of macros | signoff `placement` |
| Pin sides | A west, B east, register port and fault outputs south | 316 signal ports on their edges | `make check-final` |
| Layers | signals Metal1 to Metal5, no TopMetal2 | routing passes with Metal5 on top, 0 TopMetal2 shapes | signoff `routing`, `make check-tm2` |
| Static IR drop per rail, fed at the assumed chip TopMetal2 crossings | 3% | VDD 0.08% (0.96 mV), VSS 0.07% (0.83 mV) at 110.6 mW | signoff `ir`, `power` |
| Hold buffers | under 10% of cell area | 1,225 buffers, 1.44% | `make check-final` |
| DRC (kit deck, no waiver) | 0 | 0 | signoff `drc` |
| LVS, antennas, routing | clean | pass, pass, 0 router violations | signoff `lvs`, `antenna`, `routing` |
| Scan | 7 equal clk chains and 1 reg_clk chain | 1,318 or 1,319 flops in each clk chain and 79, all eight shift correctly | `make scan-sim` |
| No control output unknown after reset | none | none | `make xsim` |
| Size | about 31,000 instances | 59,804 cells after synthesis (9,307 flops) at depth 40 | signoff `size` |
| Coalescing buffer depth | 40 to 56 | 40 | run r01 |
| Coverage | 90% lines and branches | lines 100%, branches 99.73% | signoff `coverage` |
| Mutants | 85% of 30, 70% of 20 control | 100%, 100% | signoff `mutants` |
| Revision B: nets over 0.8 ns, slow corner | \ | 83 of 82,624 | `make revb-figures` |
| Revision B: endpoints with fast-corner hold slack under 20 ps | \ | none in func or shift | `make revb-figures` |
| Revision B: placement density headroom | about 70% in every 50 um bin | 98.3% at most, 222 of 1,453 bins over 70% | `make revb-figures` |

The limits are the specification's, in `signoff/lsc.limits.toml`. Revision B (hold uncertainty 60 ps, maximum transition 0.8 ns) has not been started; its readiness figures are in the table.

## RTL freeze

The RTL was frozen at commit 6793398. From there on an RTL change needs a reason from a report, a review finding or a failing test. The last three changes before the freeze each came from a placement report (runs r06 to r08, see `runs/`). One change has been made since, at commit 6efe5ec, with run r12 as its reason: setup at the slow corner missed by 1.184 ns on 306 forwarding-queue endpoints, about 30 cells from a buffer entry's tag through the forwarding lookup. The coalescing buffer now forms the forwarding byte classes in the match cycle and registers them (16 flops per lane). The change is meant to leave the forwarded bytes the same in every cycle. `make bench` and the sign-off bench, coverage and mutant checks pass on it, and a random co-simulation of the old and the new buffer over 200,000 cycles (64,869 forwarded lookups; a probe that is not kept in the repository) found no difference, where a copy without the merge of a coalesced entry's strobes gave 815. No formal equivalence was run between the two. A second change was made at commit 9d0e500, with run r15 as its reason: setup at the slow corner missed by 0.917 ns from the commit engine's queue head to the read enables of lane B's log macros (0.475 ns to lane A's), because the log chosen for a second-copy read was selected by the queue head in the same cycle and the path then ran through the compare's port arbitration and across the die. The commit engine now registers that log and the entry's index as it enters the reread state, one cycle before the read, so the read controls start at flops. The values registered are the ones that the old logic read in the next cycle, since the queue head and its entry cannot change in between. `make bench` passes, and a copy with the registered log choice inverted fails the `errors` run (a watchdog stop). No formal equivalence was closed: an SBY miter of the two versions was set up and stopped on a logic loop in the miter, and was not pursued. The RTL stands frozen at commit 9d0e500.

## Timing levels

`lsc` is one hardened level, implemented and timed flat. Its flat timing is therefore the level's own timing, and no separate flat check across levels applies.

## Tools

The project needs the installed `signoff` command, which is its sign-off; only `SIGNOFF PASS` counts as signed off. It also uses OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with its built-in slang front end, Verilator, Icarus Verilog, KLayout, rumur (for `make model`) and the IHP SG13G2 kit in `$PDK_ROOT`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command (about 15 minutes on 4 threads): signoff on lock, design, bench, coverage and mutants, the four-state check and its self-test, the model replay, the queue proof and the mutant copies with their self-tests, the flow through global placement, the flow gate on the floorplan, `signoff run --early` on the placed database, and the floorplan check with its self-tests |
| `make signoff` | the whole rebuild from an empty `build/` to GDS, the routed repair, the hand-off views, the project's own checks with their self-tests, and `signoff run signoff/lsc.toml --record`, which writes `runs/signoff.csv`; fails on an own check that is not listed in `signoff/pending` |
| `make bench` | every testbench run with Verilator |
| `make model-trace` | every bench run without error injection writes a trace, and the Python reference model replays it and stops at the first outcome that differs (`make model-trace-selftest` must catch an altered trace) |
| `make formal` | SBY proof (abc pdr) of the closed-interval queue of both lanes (`make formal-selftest` must fail on a copy without the hold of interval k+2) |
| `make bench-mutants` | the bench on RTL copies with one control mutant each (`tests/cases/mutant_*.sed`), each of which must fail |
| `make xsim` | four-state simulation in Icarus: no control output unknown after reset |
| `make scan-sim` | scan shift through all eight chains of the final netlist |
| `make checks` | clock-tree slew at every clock-tree pin for each mode and corner, TopMetal2 spacing, utilization, hold-buffer share, pin sides, revision B figures |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `repair` | flow stages into `build/lsc`, each from the previous stage's database; `repair` writes the variant `base_repair` and points `build/lsc/final.*` at it |
| `make views` | hand-off views of the final layout into `build/lsc/views/` |
| `make power-sources` | writes `signoff/lsc.power.toml`, the IR-drop feed points (generated, committed) |
| `make model` | the Murphi models (outside CI) |

`build/` holds everything that is built; it may be a link to a cache folder. Add `FLOW_VARIANT=name` to keep a trial run apart from the base run.

## Hand-off views

Each revision's views go into a folder of its own (see Integration notes, Hand-off views):

| File | Base revision (`make views`, `build/lsc/views/`) | Revision B (`make views-revb`, `build/lsc/views_revb/`) |
|---|---|---|
| layout | `lsc.gds` | `lsc.gds` |
| abstract | `lsc.lef` | `lsc.lef` |
| timing models, one corner per session | `lsc_slow.lib`, `lsc_fast.lib` | `lsc_slow.lib`, `lsc_fast.lib` |
| netlist | `lsc.v` | `lsc.v` |
| parasitics | `lsc.spef` | `lsc.spef` |
| constraints by mode | `lsc_func.sdc`, `lsc_shift.sdc` | the same with `constraints/revb.sdc` appended |
| limits | `lsc.limits.toml` | `lsc.limits.toml`, `lsc_revb.toml` |

## Documents

- `doc/spec.rst`: the specification, floorplan, clocking and budgets
- `doc/interface.rst`: ports, records, registers, resets and the order of every pair of requests
- `doc/integration.rst`: integration notes and hand-off views
- `doc/design_review.rst`: review cases and the tests that cover them
- `doc/models.rst`: the Murphi models and what they found
- `runs/`: the run table and a record of each run

## Open

- Slew and capacitance (`signoff/pending`, lsc:electrical), run r17: 11 pins of one TCM fanout net over 1.2 ns at the slow corner (worst 1.352 ns), the net being one that the routed repair added and that antenna diodes load further; TCM data input A_DIN[17] of banks 4 and 5 at 0.487 ns against 0.476 ns at the typical corner and 0.394 ns against 0.38 ns at the fast corner; 2 TCM data outputs over 64 fF (worst 67.6 fF), whose capture flops stand about 100 um from the pin.
- `make signoff` ran from an empty `build/` to its verdict in run r15, at commit 23d7cd8, before the routed repair joined it. Runs r16 and r17 ran the repair and every later step of `make signoff` on r15's layout by hand; a whole `make signoff` from an empty `build/` at a commit with the repair has not been run, and the repair's figures come from that one layout.
- The clock tree of `clk` has a skew of 0.673 ns at the slow corner in run r17 (0.411 ns in r13), and the reg_clk root buffer drove 16 leaf buffers after the tree builder in run r15, which the routed repair mends with a copy of the root. Neither was traced to its cause in the tree stage.
- Revision B has not been started, and placement density leaves it little room (98.3% in the densest 50 um bin, run r17).
- The size is about twice the 31,000 instances of the requirements even at the smallest accepted depth (run r01); the size check passes against its locked limit of 62,000.
- The else arm at the closing of a third interval (`rtl/lsc_lane.sv`, 2'b11 arm of the marker and decision queue) is proved unreachable. `make formal` (abc pdr, 14 s, RTL of commit 9d0e500) shows from reset, with every other input free, that in both lanes a marker and a commit meet only with one closed interval, that the queue never holds more than two, and that its second end equals the write pointer while it holds two. Control mutant 109 of an earlier draw survived there. An RTL copy of it fails 9 of 12 bench runs where it acts on the first end of the queue, and where it acts on the second end the proved invariants show that it changes no output. No netlist equivalence check was run for that mutant.
- `equiv` and `rtl` compare with `scan_en` and `test_mode` at 0 only; scan is covered by `make scan-sim`. The SRAM macros are black boxes to LVS.
