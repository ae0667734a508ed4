# Santolina-LSC

Santolina-LSC is the lockstep checker partition of a safety microcontroller. Two cores with different instruction sets run each control task, and this block compares their stores, block-ID signatures and state frames interval by interval before one copy is written into the shared 8 KB data TCM. On a mismatch both cores are rolled back to the last verified point. The block, `lsc`, is implemented flat in IHP SG13G2 at 133 MHz at the slow corner, with 14 SRAM macros.

![Placed layout, run r05](runs/r05_place/placed.png)

The design is **not signed off**. It places at 133 MHz (run r05) and routes globally without overflow (run r06), but after global routing it still misses setup by 0.64 ns and hold by 0.57 ns. Detailed routing, GDS and the whole sign-off run are still open.

## Targets and results

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Record rate, both cores loading every cycle | 100% | 100% | bench `test=workload` | c94d085 |
| Load latency without contention | 5 cycles | 5 | bench `test=workload` | c94d085 |
| Decision latency after the later marker | 6 cycles | 5 | bench `test=workload` | c94d085 |
| Commit overhead over n full-word stores | n + 6 | n + 5 | bench `test=workload` | c94d085 |
| Setup at 7.518 ns, slow corner, placed | within 5% (-0.376 ns) at this stage | +0.03 ns, TNS 0 | r05 | c94d085 |
| Utilization | 56% on the final layout | 55.6% after placement | r05 | c94d085 |
| Aspect ratio | 1.6:1 | 1.598:1 (2,584.8 x 1,617.8 um core) | r05 | c94d085 |
| Size | about 31,000 instances | 61,306 cells (9,263 flops) at depth 40 after synthesis | r01, r05 | c94d085 |
| Coalescing buffer depth | 40 to 56 | 40 | r01 | d3c08f2 |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 18 of 20 | signoff `--only mutants` | 42ef7ba |
| Coverage | 90% lines and branches | lines 100%, branches 99.7% | signoff `--only coverage` | 42ef7ba |
| Global route overflow | 0 | 0 | r06 | c94d085 |
| Setup after global route, slow corner | 0 | -0.639 ns (deadlock check of lane B's buffer) | r06 | c94d085 |
| Hold after global route | 0 | -0.566 ns at TCM address pins, repair stopped | r06 | c94d085 |
| Clock slew, IR drop, DRC, LVS, antennas, hold-buffer share | see limits | not run yet | | |

The limits are those of the specification in `signoff/lsc.limits.toml`. Revision B (hold uncertainty 60 ps, maximum transition 0.8 ns) has not been started.

## Tools

The project needs the installed `signoff` command, which is its sign-off; only `SIGNOFF PASS` counts as signed off. It also uses OpenROAD-flow-scripts (`$FLOW_HOME`), OpenROAD, Yosys with its built-in slang front end, Verilator, Icarus Verilog, KLayout, rumur (for `make model`) and the IHP SG13G2 kit in `$PDK_ROOT`.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command (about 14 minutes on 4 threads): signoff on lock, design, bench and mutants, the flow through global placement, the flow gate on the floorplan, `signoff run --early` on the placed database, and the floorplan check with its self-tests |
| `make bench` | every testbench run with Verilator |
| `make model` | the Murphi models (outside CI) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | flow stages into `build/lsc`, each from the previous stage's database |

`build/` holds everything that is built; it may be a link to a cache folder.

## Documents

- `doc/spec.rst`: the specification, floorplan, clocking and budgets
- `doc/interface.rst`: ports, records, registers, resets and the order of every pair of requests
- `doc/integration.rst`: integration notes
- `doc/design_review.rst`: review cases and the tests that cover them
- `doc/models.rst`: the Murphi models and what they found
- `runs/`: the run table and a record of each run

## Open

- Setup after global route: the deadlock check of the coalescing buffer still depends on the buffer match of the same cycle through the record hold (run r06).
- Hold at the macro inputs: the macro clock pins hang on the nearest register-tree leaf and are not balanced against the registers that drive them (run r06).
- Detailed routing, fill, GDS and the whole sign-off run in both modes; the register-port crossings still need their `[[crossing]]` entries.
- The size is about twice the 31,000 instances of the requirements even at the smallest accepted depth (run r01).
- Mutants 104 and 109 survive in the control draw, and one branch (`rtl/lsc_lane.sv`, the closing of a third interval) is not reached; whether it can be reached at all is not settled.
- The Python reference model still states the earlier protocol-error rule and is not cycle-timed; the bench follows the interface note.
- The project's own checks on the final layout (clock-tree slew at every pin, TopMetal2 spacing, hold-buffer share, utilization, revision B counts) exist only in part.
