# Santolina-LSC

Santolina-LSC is the lockstep checker partition of a safety microcontroller. Two cores with different instruction sets run each control task, and this block compares their stores, block-ID signatures and state frames interval by interval before one copy is written into the shared 8 KB data TCM. On a mismatch both cores are rolled back to the last verified point. The block, `lsc`, is implemented flat in IHP SG13G2 at 133 MHz at the slow corner, with 14 SRAM macros.

![Final layout, run r26: the 14 SRAM macros in blue, standard cells in grey, Metal5 and TopMetal1 straps](runs/r26_signoff/final.png)

**Release 1.0, commit 0ab707a.** Run r26 is the whole `make signoff NUM_CORES=8` from an empty `build/` at that commit (332 minutes, `runs/r26_signoff/record.rst`). It built and signed off the base revision, made revision B by `make eco` on that database, and signed off revision B, with both revisions' own checks and views. It ended with exit status 0, and its layouts are bit for bit those of run r23.

- The base revision of `lsc` is signed off: `SIGNOFF PASS lsc: 29 passed` inside r26, and `signoff run signoff/lsc.toml --release` at 0ab707a read `SIGNOFF PASS lsc: 30 passed` (lock and record included; `runs/release_1.0/record.rst`).
- Revision B, the hold and transition ECO, meets its own targets: setup +0.115 ns, hold +0.036 ns with 60 ps of uncertainty, no core pin over 0.8 ns, 0.63% of the cells added or resized, and clock tree, macros, pins and grid frozen. It is **not signed off**. Inside r26, `signoff run signoff/lsc_revb.toml` read `SIGNOFF OPEN lsc_revb: 30 passed; open: faults`, and `--release` at 0ab707a read `SIGNOFF FAIL lsc_revb: 31 passed; failed: faults`. The faults check stays open on a pending row whose reason starts with `tool:`. Sign-off cannot hold revision B's SDC to its own hold uncertainty and transition, because the locked clock entries bind first, and `make revb-sdc` stands in.

Later commits add run records, this README's figures and the commit engine's equivalence proof, and change nothing that `make signoff` reads.

## Targets and results

Base revision: figures are from run r26 (`runs/r26_signoff/record.rst`), as judged by `signoff run signoff/lsc.toml` on the repaired layout, unless a project script is named. Run r23 gave the same layout and figures. Revision B: figures are from the ECO that run r26's `make signoff` made on its base layout, as judged by `signoff run signoff/lsc_revb.toml` inside r26, unless a project script is named; `make eco-figures` reads the flow's own extraction.

| Target | Limit (base / revision B) | Base revision, run r26 | Revision B, run r26 | Source |
|---|---|---|---|---|
| Record rate, both cores loading every cycle | 100% | 100% | same RTL | bench `test=workload` |
| Load latency without contention | 5 cycles | 5 | same RTL | bench `test=workload` |
| Decision latency after the later marker | 6 cycles | 5 | same RTL | bench `test=workload` |
| Commit overhead over n full-word stores | n + 6 | n + 5 | same RTL | bench `test=workload` |
| Setup at 7.518 ns, func | 0 | slow +0.086 ns, typical +1.905, fast +2.410 (TNS 0 at each) | slow +0.115 ns, typical +1.902, fast +2.406 | signoff `slack`; `make eco-figures` |
| Setup at 40 ns, shift | 0 | slow +1.932 ns, typical +4.191, fast +5.447 | slow +2.096 ns, fast +5.515 | signoff `slack`; `make eco-figures` |
| Hold, func | 0, with 40 ps / 60 ps uncertainty | slow +0.210 ns, typical +0.127, fast +0.013 | slow +0.191 ns, typical +0.109, fast +0.036 | signoff `slack`; `make eco-figures` |
| Hold, shift | 0, with 40 ps / 60 ps uncertainty | slow +0.210 ns, typical +0.127, fast +0.069 | slow +0.191 ns, typical +0.108, fast +0.041 | signoff `slack`; `make eco-figures` |
| Port budgets (cores 3.4/3.0 ns, safety manager 4.1 ns, register port 8 ns) | as stated | met; port skew 0.209 ns against 0.5 | met; port skew 0.215 ns | signoff `slack`, `clocks`, `sdc` |
| Maximum transition on core nets | 1.2 ns / 0.8 ns | no pin over at any corner, macro inputs included | no pin over 0.8 ns (sign-off `electrical` applies `revb.sdc`); worst net 0.796 ns by `make eco-figures` (207 over before the ECO) | signoff `electrical`; `make eco-figures` |
| Capacitance | Liberty limits | no pin over at any corner | no pin over | signoff `electrical` |
| Clock slew (sign-off) | 150 ps | 77.5 ps, no pin over | 76.3 ps; tree frozen | signoff `clocks` |
| Clock-tree slew at every tree pin, both modes and corners | 0.8 ns | 0.450 ns, no pin over | 0.432 ns, no pin over; tree frozen | `make check-clock` |
| Clock insertion and skew, clk | \ | slow 2.217 to 2.730 ns (skew 0.513), fast 1.027 to 1.412 ns (0.385) | frozen tree | `make check-clock` |
| Clock insertion and skew, reg_clk | \ | slow 0.349 to 0.374 ns (skew 0.025) | frozen tree | `make check-clock` |
| Utilization (cells and macros over core) | 56% | 57.26% | 57.41% | signoff `placement`, `make check-final` |
| Outline | 1.6:1, die at most 4,618,000 um2 | core 2,665.92 x 1,666.98 um (1.599:1), die 2,686.08 x 1,689.66 um (4,538,562 um2) | frozen (sign-off `frozen`) | signoff `placement`, `goals` |
| Cell and macro area | \ | 1,400,407 um2 of cells (84,267 placed), 1,144,399 um2 of macros | 1,406,960 um2 of cells (84,506 placed) | signoff `placement` |
| Pin sides | A west, B east, register port and fault outputs south | 316 signal ports on their edges | frozen (sign-off `frozen`) | `make check-final` |
| Layers | signals Metal1 to Metal5, no TopMetal2 | routing passes with Metal5 on top, 0 TopMetal2 shapes | routing passes, 0 TopMetal2 shapes | signoff `routing`, `make check-tm2` |
| Static IR drop per rail, fed at the assumed chip TopMetal2 crossings | 3% | 0.11% (1.37 mV) on the worse rail at 111.2 mW | 0.11% (1.35 mV) at 111.3 mW | signoff `ir`, `power` |
| Hold buffers | under 10% of cell area | 1,193 buffers, 1.39% | 1,201 buffers, 1.39% | `make check-final` |
| ECO size | at most 8% of instances added or resized | \ | 532 cells, 0.63% of 84,281 (239 added, 53 of them antenna diodes, 293 resized, 154 moved, all of them resized) | `make eco-counts` |
| DRC (kit deck, no waiver) | 0 | 0 | 0 | signoff `drc` |
| LVS, antennas, routing | clean | pass, pass, 0 router violations | pass, pass, pass | signoff `lvs`, `antenna`, `routing` |
| Scan | 7 equal clk chains and 1 reg_clk chain | 1,319 or 1,320 flops in each clk chain and 79, all eight shift correctly | all eight chains shift correctly | `make scan-sim` |
| No control output unknown after reset | none | none | same RTL | `make xsim` |
| Size | about 31,000 instances | 60,533 cells after synthesis at depth 40 | same RTL | signoff `size` |
| Coalescing buffer depth | 40 to 56 | 40 | same RTL | run r01 |
| Coverage | 90% lines and branches | lines 100%, branches 99.73% | same RTL | signoff `coverage` |
| Mutants | 85% of 30, 70% of 20 control | 100%, 100% | same RTL | signoff `mutants` |
| Revision B readiness: nets over 0.8 ns, slow corner | \ | 73 | \ | `make revb-figures` |
| Revision B readiness: endpoints with fast-corner hold slack under 20 ps | \ | 2 in func (worst +0.007 ns), none in shift | \ | `make revb-figures` |
| Revision B readiness: placement density headroom | about 70% in every 50 um bin | 98.7% at most, 255 of 1,449 bins over 70%, 194 of them in the coalescing buffers | \ | `make revb-figures` |

The limits are the specification's, in `signoff/lsc.limits.toml`. The latency goals name the figures that the bench prints (`bench_load_latency_cycles` and the others). Until run r17 the limits named `bench_max_load_latency_cycles` and the like, which the bench never printed; sign-off's report of r17 shows that it derives a maximum and a minimum from each printed figure (marked as not recorded) and judged the goals on those, so no goal passed without a figure.

## RTL freeze

The RTL was frozen at commit 6793398. From there on an RTL change needs a reason from a report, a review finding or a failing test. The last three changes before the freeze each came from a placement report (runs r06 to r08, see `runs/`). One change has been made since, at commit 6efe5ec, with run r12 as its reason: setup at the slow corner missed by 1.184 ns on 306 forwarding-queue endpoints, about 30 cells from a buffer entry's tag through the forwarding lookup. The coalescing buffer now forms the forwarding byte classes in the match cycle and registers them (16 flops per lane). The change is meant to leave the forwarded bytes the same in every cycle. `make bench` and the sign-off bench, coverage and mutant checks pass on it, and a random co-simulation of the old and the new buffer over 200,000 cycles (64,869 forwarded lookups; a probe that is not kept in the repository) found no difference, where a copy without the merge of a coalesced entry's strobes gave 815. No formal equivalence was run between the two. A second change was made at commit 9d0e500, with run r15 as its reason: setup at the slow corner missed by 0.917 ns from the commit engine's queue head to the read enables of lane B's log macros (0.475 ns to lane A's), because the log chosen for a second-copy read was selected by the queue head in the same cycle and the path then ran through the compare's port arbitration and across the die. The commit engine now registers that log and the entry's index as it enters the reread state, one cycle before the read, so the read controls start at flops. The values registered are the ones that the old logic read in the next cycle, since the queue head and its entry cannot change in between. `make bench` passes, and a copy with the registered log choice inverted fails the `errors` run (a watchdog stop). `make formal-commit-equiv` proves the two commit engines equal at every output in every cycle from reset (SBY, k-induction, 52 s), under two assumptions on the compare's decisions that are argued from the RTL but not proved, and one on equal power-up contents (Protocol models, section Commit engine equivalence). Its self-test, a copy that rereads from the wrong log, fails. The RTL stands frozen at commit 9d0e500.

## Timing levels

`lsc` is one hardened level, implemented and timed flat. Its flat timing is therefore the level's own timing, and no separate flat check across levels applies.

## Tools

The project needs the installed `signoff` command, which is its sign-off; only `SIGNOFF PASS` counts as signed off. It also uses OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with its built-in slang front end, Verilator, Icarus Verilog, KLayout, rumur (for `make model`) and the IHP SG13G2 kit in `$PDK_ROOT`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command (about 17 minutes on 4 threads): revision B's constraint check and its self-test, signoff on lock, design, bench, coverage and mutants, the four-state check and its self-test, the model replay, the queue proof and the mutant copies with their self-tests, the flow through global placement, the flow gate on the floorplan, `signoff run --early` on the placed database, and the floorplan check with its self-tests |
| `make signoff` | the whole rebuild from an empty `build/` to GDS, the routed repair, the hand-off views, the project's own checks with their self-tests and `signoff run signoff/lsc.toml --record` (which writes `runs/signoff.csv`), then revision B: `make eco`, its views, its own checks and `signoff run signoff/lsc_revb.toml`; fails on an own check that is not listed in `signoff/pending` |
| `make bench` | every testbench run with Verilator |
| `make model-trace` | every bench run without error injection writes a trace, and the Python reference model replays it and stops at the first outcome that differs (`make model-trace-selftest` must catch an altered trace) |
| `make formal` | SBY proof (abc pdr) of the closed-interval queue of both lanes (`make formal-selftest` must fail on a copy without the hold of interval k+2) |
| `make formal-commit-equiv` | SBY proof (k-induction, six tasks) that the commit engine of commit 9d0e500 gives the same outputs as the one before it, kept in `formal/lsc_commit_prev.sv` (written by `make formal-commit-prev`); `make formal-commit-equiv-selftest` must fail on a copy that rereads from the wrong log |
| `make bench-mutants` | the bench on RTL copies with one control mutant each (`tests/cases/mutant_*.sed`), each of which must fail |
| `make xsim` | four-state simulation in Icarus: no control output unknown after reset |
| `make scan-sim` | scan shift through all eight chains of the final netlist |
| `make checks` | clock-tree slew at every clock-tree pin for each mode and corner, TopMetal2 spacing, utilization, hold-buffer share, pin sides, revision B figures |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final`, `repair` | flow stages into `build/lsc`, each from the previous stage's database; `repair` writes the variant `base_repair` and points `build/lsc/final.*` at it |
| `make views` | hand-off views of the final layout into `build/lsc/views/` |
| `make eco` | revision B: hold and transition repair on the base revision's routed layout with sign-off's extraction, one mode a session, changed nets routed again, then a mending round on the flow's extraction of that result (`eco/mend.tcl`), GDS into the variant `base_revb` |
| `make eco-counts`, `make eco-figures` | cells added, resized and moved against the base layout (fails over 8%, with a self-test; writes the moved cells under `[frozen] except` in `signoff/lsc_revb.toml` and a picture of the changed cells), and revision B's setup, hold and transition at both corners in both modes |
| `make revb-sdc` | revision B's constraints in each mode: every clock at 60 ps of hold uncertainty or more, the design and clock paths at 0.8 ns of transition or less (`make revb-sdc-selftest` must fail on the two faults' copies); stands in for the sdc check that sign-off cannot tighten |
| `make views-revb` | revision B's hand-off views into `build/lsc/views_revb/` |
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

- Revision B is not signed off (`signoff/pending`, lsc_revb:faults, a `tool:` row): its two faults, a copy of `constraints/revb.sdc` with the base revision's 40 ps of hold uncertainty and one with 1.2 ns of transition, both pass sign-off's sdc check, because the locked clock entries bind before revision B's own and the locked `timing.max_slew_ns` of 1.2 ns cannot be set again in an including configuration. Sign-off's electrical check does apply `revb.sdc`'s 0.8 ns, and its slack check the SDC's 60 ps. `make revb-sdc` checks revision B's constraints in its place, and `make revb-sdc-selftest` shows it failing on both faults' copies. It runs among revision B's own checks in `make signoff` and passed in run r26.
- Density headroom for revision B (`signoff/pending`, revb-density): 98.7% in the densest 50 um bin and 255 of 1,449 bins over 70% in runs r23 and r26, mostly in the two coalescing buffers. The ECO still fitted its 239 cells, but the plan's headroom of about 70% in every bin is not met. A placement density of 0.50 kept the densest placed bin at 61.9% but cost setup at global route (runs r18 and r20).
- Clock tree: `clk` skew is 0.513 ns at the slow corner in runs r23 and r26 (0.673 ns in r17), with no skew target of its own. The reg_clk root still drives 16 leaf buffers after the tree builder (its registers lie within 190 x 95 um, so no branch is longer than `CTS_BUF_DISTANCE`), and the routed repair mends it with a copy. Tree fixes that took the tree stage's skew to 0.268 ns and the root to 2 loads cost setup at global route together with a lower placement density (run r20), and are not in the flow.
- The worst net of revision B reads 0.796 ns against 0.8 ns by the flow's extraction, with little margin.
- The size is about twice the 31,000 instances of the requirements even at the smallest accepted depth (run r01); the size check passes against its locked limit of 62,000.
- The else arm at the closing of a third interval (`rtl/lsc_lane.sv`, 2'b11 arm of the marker and decision queue) is proved unreachable. `make formal` (abc pdr, 14 s, RTL of commit 9d0e500) shows from reset, with every other input free, that in both lanes a marker and a commit meet only with one closed interval, that the queue never holds more than two, and that its second end equals the write pointer while it holds two. Control mutant 109 of an earlier draw survived there. An RTL copy of it fails 9 of 12 bench runs where it acts on the first end of the queue, and where it acts on the second end the proved invariants show that it changes no output. No netlist equivalence check was run for that mutant.
- The equivalence proof of the RTL change of commit 9d0e500 assumes that an agreed decision never moves the decided end back and comes only while fewer than four agreed intervals wait. Both are argued from the lane and compare RTL, not proved.
- `equiv` and `rtl` compare with `scan_en` and `test_mode` at 0 only; scan is covered by `make scan-sim`. The SRAM macros are black boxes to LVS.
