# CRE: context replacement engine

The CRE picks the victim way for every miss of the context cache of a 2x200G RDMA NIC (4,096 connection contexts, 8-way over 512 sets).
It takes one lookup per core cycle from the tag pipeline, keeps per-set re-reference state, per-connection reuse and traffic estimates, a sampled re-reference predictor and a table of DMA and timer pins, and returns the victim of a miss 5 cycles after the miss is accepted.
The block is implemented flat in ASAP7 at 850 MHz on a yield-approved subset of the cell library, with 11 SRAM macros, in an L-shaped outline that wraps a corner of the context data banks.

![Routed CRE block](doc/images/cre_routed.png)

*Pass 1 after detailed routing (flow files of commit `afdcffb`, RTL of `20f2227`): the notch at the north-east holds the data banks, the four estimate banks stand on the south edge, the set-state banks on the north edge of the west leg. Supply nets are hidden.*

**Status: not signed off.** The RTL is frozen. Pass 1 ran the flow from synthesis to GDS (flow files of commit `afdcffb`, final-report fix of `a20a045`), and `signoff run signoff/cre.toml --record` judged it in both modes at SS, TT and FF on extracted parasitics (second whole run, 05:43, committed configuration of `ea90411`): **SIGNOFF OPEN**, 25 checks passed, open are slack (setup -16.3 ps, hold -4.5 ps), clocks (clock-pin slew), electrical (signal slew, one port without a buffer) and ir; `runs/signoff.csv` holds its figures. `make signoff` then ran the whole pass once from an empty `build/` in a fresh clone of commit `3797bbe` (207 minutes) and repeated pass 1 exactly: the same placement, route and sign-off figures, SIGNOFF OPEN on the same four checks. `signoff/pending` lists every open check with its figure and cause, and `runs/first-pass.rst` records both runs. Since then the bump model has pads (the IR figures below). Pass 2 (flow of `afa834b`, `runs/second-pass.rst`) cleared the clock check and the port buffer, but sign-off of it (12:04, `--record`) says SIGNOFF FAIL: one M4 spacing marker at `victim_ready` in routing, and the stale clock row (now removed); open are setup -69.5 ps, hold -7.4 ps, 11 slews and VSS drop 3.04%.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lookup rate in the workload | 100% | 100.00% | `signoff run --only bench`, commit `8f48952` |
| Victim latency | at most 6 cycles | 5 | same run |
| Estimators against the bit-true model | exact | exact (every estimate and set-state row of both cases) | same run, `+test=bittrue`, `+test=victims` |
| Testbench runs | all pass | 12 of 12 | same run |
| Mutants caught, all modules | 85% (26 of 30) | 29 of 30 (one sampler sweep mutant survives; no test can see it, since nothing reaches the memory during the sweep) | `signoff run --only mutants`, bench of this commit |
| Mutants caught, control logic | 70% (14 of 20) | 18 of 20 | same run |
| Coverage of lines and branches | 90% | 99.9% of lines, 99.3% of branches | `signoff run --only coverage` (`build/signoff/coverage`), commit `afdcffb`, RTL of `20f2227` |
| Core clock, after the tree | 1,176 ps at SS and FF | setup +5.1 ps and hold met with the flow's 5 and 10 ps margins, placement parasitics | pass 1, `4_1_cts.log` |
| Core clock, at global route | 1,176 ps at SS and FF | setup +5.1 ps and hold met with the same margins, global-route parasitics (not yet extracted) | pass 1, `5_1_grt.log` |
| `clk_axi` to `clk_core` latency at the exchange registers (R8) | within 30 ps at SS and FF | -2.7 ps at SS, -4.4 ps at FF on extracted parasitics (+0.2 and -3.8 ps on placement estimates after the tree) | `check_clocks.tcl` of this commit on the whole pass's `6_final.odb` and sign-off SPEF (`3797bbe`); `make check-clocks` on pass 1's `4_1_cts.odb` |
| Global-route overflow | none | none, 24.3% of the derated resources used | pass 1, `5_1_grt.log` |
| Size | about 50,000 placed instances | 62,118 cells after synthesis; 75,577 placed instances at global route (taps, tree, 7,309 hold buffers included), 1.51 times the estimate | `signoff --only size`; `make check-count` on pass 1's `5_1_grt.odb` |
| Utilization of the L at placement | 53% | 52.0% (cells without taps, and macros, over the L) | `make check-utilization` on pass 1's `3_place.odb` |
| Scan chains | ten, balanced in each domain | 8 x 925/926 on `clk_core`, 312 on `clk_axi`, 20 on `clk_tb`; all ten flush in a gate-level shift simulation | `make scan-flush` on pass 1's `5_1_grt.odb` netlist and on its `6_final.v` |
| Cells off the approved list | none | none in the synthesized netlist | `make check-cells-synth` on base-48 |
| SLVT share | at most 28% | 0% of the placed instances (RVT and LVT only) | base-48b placed database |
| Protocol and pipeline models | no error | 8 configurations pass, largest 4.4M states | `make -C formal model` |
| Setup, sign-off | 0 or better in both modes at every corner | -16.3 ps at SS in the functional mode, 85 endpoints, TNS -0.55 ns; shift mode met | whole `signoff run` of pass 1 (05:43), commit `ea90411` |
| Hold, sign-off | 0 or better in both modes at every corner | -4.5 ps at FF in both modes, 2 SRAM write-data pins | same run |
| Clock-pin slew at TT | at most 60 ps | 205 ps on the worst of 95 pins over | same run |
| Static IR drop | at most 3% | 2.30% on VDD, 3.04% on VSS with each bump a 16 um pad on two M9 straps; 5.5% and 6.4% with one source point a bump | `signoff run --only ir` on pass 1, configuration of `9d7c0ea`; the whole run above |
| LVS, antenna, equivalence, gate-level bench, parasitics, power | pass | pass | same run |
| Cells off the approved list, SLVT share, final netlist | none, at most 28% | none, 0% | `make check-cells` on pass 1's `6_final.v` |
| Four-state reset check | no control output unknown | 10 of 10 known | `make xcheck` on pass 1's `6_final.v` |

The synthesized size is well above the planned 41,000 cells, because the timer tree alone takes about 20,000 cells at 48 slots (26,108 at 64). The slot count is at the lowest value the requirements allow.

## RTL freeze

The RTL is frozen at commit `20f2227`, the last change to `rtl/`.
The first pass through the clock tree and routing called for no RTL change.
From here an RTL change needs a reason from a report, a review or a failing test, given in its commit message.
Coverage is part of CI since the freeze: `signoff run --only coverage` on this RTL measured 99.9% of lines and 99.3% of branches (run `build/signoff/coverage` at commit `afdcffb`, RTL of `20f2227`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file, top module `cre` |
| `tb/` | the self-checking top-level testbench, twelve runs |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `formal/` | Murphi models of the message protocol and the set-state pipeline (`make -C formal model`, outside CI) |
| `constraints/` | functional and shift-mode SDC |
| `flow/` | the block's flow scripts on ORFS (setup, floorplan, pins, power grid, scan, and the clock stage before and after the tree) |
| `scripts/` | the approved cell list, the netlist cell check, the floorplan check, the gate-level scan flush and reset check (`gatesim/`), the utilization, clock and count checks (`physchecks/`) and the bump points of the power analysis |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `doc/` | the plan, the interface specification, unit boundaries, verification plan, estimator derivation, protocol models, review table and integration notes |
| `runs/` | the table of flow runs and the run records |
| `sim/` | behavioural models of the SRAM macros with the LEF pins, and of the clock-gate cell for plain simulation |

## Tools

The project needs the installed ASAP7 kit and OpenROAD flow scripts (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog (the gate-level scan flush and reset check), Python 3 and the machine's `signoff` command, which is the project's sign-off: only its `SIGNOFF PASS` on a whole run counts as signed off. `rumur` (Debian) runs the protocol models.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run` of lock, design, bench, coverage and mutants, the cell-check faults, the flow through placement, `signoff run --early` on the placed database, and the floorplan check |
| `make signoff` | the whole pass from an empty `build/`: synthesis through GDS, `signoff run` of every check in both modes with `--record`, the bad inputs of the project's own checks, then the own checks |
| `make cells` | builds the approved cell list under `build/cells/` |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish` | the flow stages, each saving its database under `build/flow/` |
| `make signoff-own` | the project's own checks on the final results: approved cells and SLVT share, scan flush through every chain, four-state reset check, utilization of the L, clock latencies, placed count |
| `make signoff-own-faults` | each own check on a bad input, which must fail for its own reason |
| `make -C formal model` | the Murphi models |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

`build/` is a link to a folder outside the checkout on the development machine and an empty folder elsewhere; every result is rebuilt from committed files.

## Open items

- Sign-off misses of pass 1 and of the whole pass, each a row of `signoff/pending`: setup -16.3 ps and hold -4.5 ps, clock-pin slew at TT (95 pins, 205 ps), 66 signal slews and `scan_in[9]` without a port buffer, and IR drop (3.04% on VSS with the pad model). The pass-2 flow (`afa834b`) addresses all but the drop; at global route it shows no clock pin over 60 ps at TT on placement estimates, setup +20.2 ps and hold met with its margins. `make eco` repairs on extracted parasitics, but its route restarted a whole first iteration and was stopped; it has no routed result.
- `make signoff` ends with an error while `check-count` fails (by design of the check), so its last step reports failure even when sign-off itself says OPEN.
- The placed count is 1.51 times the 50,000 estimate at global route; the timer tree and 7,309 hold buffers account for most of the excess. `make check-count` fails.
- OpenROAD crashes in `set_load` when the SDC is read again after the tree (signal 11 in `delaysInvalidFromFanin`); the second reading skips drivers and loads (`runs/first-pass.rst`).
- With `scan_en` at 0, five chains end on flops without reset, so their `scan_out` is unknown after reset. The interface specification defines `scan_out` only in the shift mode; the four-state check watches it without counting it.
- The views for hand-off are not written.
- A waiting fill clear can be delayed by newer clears of its bank, because the free write cycle takes the lowest table entry (review table, case M3).
