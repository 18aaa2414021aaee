# CRE: context replacement engine

The CRE picks the victim way for every miss of the context cache of a 2x200G RDMA NIC (4,096 connection contexts, 8-way over 512 sets).
It takes one lookup per core cycle from the tag pipeline, keeps per-set re-reference state, per-connection reuse and traffic estimates, a sampled re-reference predictor and a table of DMA and timer pins, and returns the victim of a miss 5 cycles after the miss is accepted.
The block is implemented flat in ASAP7 at 850 MHz on a yield-approved subset of the cell library, with 11 SRAM macros, in an L-shaped outline of 219.456 x 194.4 um whose north-east notch (109.728 x 97.2 um) holds the context data banks.

![Routed CRE block](doc/images/cre_routed.png)

*Pass 3, the release run, after the ECO (database `6_final.odb` drawn by `make eco`, scaled to 800 pixels with ImageMagick's `convert`): the notch at the north-east holds the context data banks, the four estimate banks stand on the south edge, the set-state register files on the north edge of the west leg. Supply nets are hidden.*

**Status: signed off.** `signoff run signoff/cre.toml --record` on release 1.0 says **SIGNOFF PASS cre: 30 passed; not applicable: frozen, antenna, levels, record**, in both modes at SS, TT and FF on extracted parasitics, and every own check and every check's bad input passed.
Release 1.0 is pass 3: the flow from synthesis to GDS (flow files of commit `e0caf45`, unchanged since), the ECO on the routed database (`daaf3db`), the hand-off views, the sign-off run (configuration and empty pending list of `6a93acd`, 23:04) and the own checks, run from an empty `build/` one stage after another in the order that `make signoff` runs them.
The views committed under `views/` and the README, records and path excerpts came after that run, in the release commit tagged `v1.0`, so the figures below are those of the stage-by-stage run.
A rebuild of 1.0's stages from a clean checkout of `ceb8204` (synthesis to the ECO stage, not the views, sign-off run or own checks) held the release run's content in every stage database, the final one included (`make release-1.0-check`, content digests in `runs/release-1.0.digest`; the files' bytes differ in the order of internal lists).
The run record *Third pass: closure by cause* (under `runs/`) holds the run and every attempt that decided something, and `runs/signoff.csv` holds its figures.

**Release 1.1 (ECO 1, oldest-first fill clears): SIGNOFF PASS at `cre_eco1` on the current RTL patch; one own check (utilization) fails, so 1.1 is not yet released or tagged.**
The RTL, testbench and model changes are patches in `eco/`. The current RTL patch (commit `f645093`) also leaves the write cycle of an unchanged row free when the only clear of its set was written in the cycle before the lookup's S4, as the interface specification (Fill complete) states; release 1.0 and the earlier patch wrote such a row, which could hold a second waiting clear of a busy bank past the 16-free-cycle bound. The bench's clear-order run checks both rules, and fails on 1.0's RTL and on the earlier patch.
The netlist patch from 1.0's final database is proved against the 1.1 synthesis (2,518 cells out, 3,722 gates and 126 scan flops in, every reused net proved by SAT); cells that drove nothing in 1.0, the clock tree's dummy loads among them, stay.
Its cells are spread by the global placer around 1.0's fixed cells and repaired before routing with 1.0's extraction on the unchanged nets and a calibrated estimate on the changed ones (587 cells); the changed nets are routed with every other wire in place (43 minutes to 0 violations at 14 threads) and the rows filled. No 1.0 cell moved, and the LEF abstract equals 1.0's byte for byte.
On extracted parasitics after 1.0's ECO stage (19 threshold swaps), setup is +15.7 ps at SS and hold +4.9 ps at FF in sign-off.
The figures come from `make signoff-eco1` in a clone whose `build/` held 1.0's stages, rebuilt from an empty folder on 25 Dec 2026 and proved equal in content to the release run's by `make release-1.0-check`; it ran at `d6de163`, moved to `aebf4c4` (goals from this cone) during the route, and its sign-off run was stopped and run again at `de6fd81`, which commits this version's Liberty models, since the models committed before were the earlier patch's. That run says **SIGNOFF PASS cre_eco1: 30 passed; not applicable: lock, antenna, levels, record** (lock is N/A only because the clone's folder has no lock folder beside it; `signoff run signoff/cre_eco1.toml --only lock` in the project passes). Every own check's bad input failed as it must; of the own checks, utilization fails in its ECO form (1.0's placed 52.9% with the change's cell area: 53.7% against the specification's 53%), and the rest pass.
The second version of the ECO, on the earlier patch, had also signed off (setup +14.2 ps, hold +1.3 ps); the record keeps its figures.
The first version of the ECO (2,809 cells removed, repair on placement parasitics) missed setup by 155.3 ps and hold by 5.5 ps; the record *ECO 1: oldest-first fill clears* (under `runs/`) gives its causes (the patch had also swept 373 clock-tree cells that drove nothing in 1.0, and the repair's last step and estimate were off) and every attempt.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Lookup rate in the workload | 100% | 100.00% | release sign-off run (`bench`) |
| Victim latency | at most 6 cycles | 5 | same run |
| Estimators against the bit-true model | exact | exact (every estimate and set-state row of both cases) | same run, `+test=bittrue`, `+test=victims` |
| Testbench runs | all pass | 12 of 12 | same run |
| Mutants caught, all modules | 85% | 29 of 30 (96.7%); survivor 8 (sampler sweep write enable) only repeats the sweep's own clear of the 64 rows while nothing else can reach them | same run (`mutants`) |
| Mutants caught, control logic | 70% | 19 of 20 (95%), one proved equivalent | same run |
| Coverage of lines and branches | 90% | 99.9% of lines, 99.3% of branches | same run (`coverage`) |
| Setup, sign-off | 0 or better in both modes at every corner | +12.8 ps at SS in the functional mode (estimator 2 forward select to its reuse estimate); shift mode +6.66 ns | same run (`slack`) |
| Hold, sign-off | 0 or better in both modes at every corner | +4.5 ps at FF in both modes (a slot-data link inside estimator 2) | same run |
| Clock-pin slew at TT | at most 60 ps | 26.6 ps | same run (`clocks`) |
| Port registers against their clock's mean latency | within 5% of the period | 54.6 ps of 58.8 on `clk_core` at SS, 20.1 of 117.6 on `clk_axi` | same run |
| Signal slew and load | Liberty's limits | worst slew 0.315 ns of 0.32 at SS, no pin over | same run (`electrical`) |
| `clk_axi` to `clk_core` latency at the exchange registers (R8) | within 30 ps at SS and FF | -8.6 ps at SS, -7.8 ps at FF on extracted parasitics | `make check-clocks`, release run |
| Routing | no violation | 0 after detailed route; sign-off routing and DRC pass, no opens or shorts | release run, `5_2_route.log` and sign-off |
| Static IR drop | at most 3% | 1.88% on VDD, 2.62% on VSS, with each bump a 16 um pad on two M9 straps | release sign-off run (`ir`) |
| Power in the workload | reported | 65.25 mW at TT, of which 54.0 mW the SRAM macros (their stated power, an estimate) and 1.44 mW leakage | same run (`power`) |
| Die outline | at most 42,700 um2 | 42,662 um2 (219.456 x 194.4 um, the notch a quarter) | same run (`goals`) |
| Utilization of the L at placement | 53% | 52.9% (cells without taps, and macros, over the L) | `make check-utilization` on the release run's `3_place.odb` |
| Size | about 50,000 placed instances | 62,118 cells after synthesis; 71,105 placed instances at global route, 1.42 times the estimate, because the estimate left out taps (6,045), the clock tree (1,600) and hold buffers (3,246) and synthesis came well above its planned 41,000 cells at 48 timer slots, the lowest allowed; within 3% of the plan's corrected estimate of 71,100 (plan, Sizing) | `make check-count` on the release run's `6_final.odb`; `make count-by-kind` on its `5_1_grt.odb` |
| Scan chains | ten, balanced in each domain | 8 x 925/926 on `clk_core`, 312 on `clk_axi`, 20 on `clk_tb`; all ten flush in a gate-level shift simulation | `make scan-flush` on the release run's `6_final.v` |
| Cells off the approved list, SLVT share | none, at most 28% | none, 0% (RVT and LVT only) | `make check-cells` on the release run's `6_final.v` |
| Four-state reset check | no control output unknown | 10 of 10 known | `make xcheck` on the release run's `6_final.v` |
| LVS, equivalence, gate-level bench, parasitics, SDC, crossings | pass | pass | release sign-off run |
| Protocol and pipeline models | no error | 8 configurations pass, largest 4.4M states | `make -C formal model` (outside CI, not rerun for the release) |

Release 1.1, on the ECO's patched copy (RTL rows at `f645093`, layout rows from the `make signoff-eco1` pass above):

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clear order (interface specification, Fill complete, release 1.1) | oldest first, at most 16 free cycles; an unchanged row leaves its cycle free | 32 clears of bank 2 written oldest first, the longest after 16 free cycles; bank 3 clears ahead of newer clears of banks 0 to 2; an unchanged hit two edges after a one-cycle gap left its cycle to the second clear | bench `+test=races +seed=2 +clear_order`, `signoff run signoff/cre_eco1.toml --only lock,design,bench,coverage` at `f645093` |
| The same run on 1.0's RTL, and on the earlier patch | must fail | 1.0: fails, naming the passed-over clears and the unchanged hit that kept its write cycle (seven errors, all of this check); earlier patch: fails on the unchanged hit only | `make eco1-bench-1.0`; the earlier patch by hand |
| Testbench runs, coverage | all pass, 90% | 12 of 12; coverage 3 of 3 items | `cre_eco1`, `--only` run above |
| Mutants of the patched copy | 85% all, 70% control | 28 of 30 (93.3%), 19 of 20 (95%); survivor 23 in the new age logic is a listed miss (*ECO 1* record) | `signoff run signoff/cre_eco1.toml --only mutants` at `f645093`, and CI |
| Pipeline model | no error; 1.0 rules give the counterexample | 9 runs pass, 12 variants end as listed, `lowest_entry_first` and `fixed_bank_order` in the passed-over property | `make -C build/eco1/src/formal model model-variants` (4 threads) |
| Netlist patch | equal to the 1.1 synthesis | every endpoint equal on a last draw of 4,096 patterns; 734 endpoints near the change and 1,813 reused nets proved by SAT; 2,518 cells out, 373 cells that drove nothing in 1.0 kept | `make eco1-patch` |
| 1.0 cells moved | none | 0; 73 resized in place by the repair before routing; 4,435 cells added (the patch's 3,848, the repair's 587), 2,518 removed | `make signoff-eco1` stages, `6_0_apply.log` and `6_0_route.log` |
| Routing | no violation | 0 after the detailed route (43 min, 14 threads, 29.9 GB), 2,818 of 1.0's nets and 4,435 new nets wired | same, `6_0_route.log` |
| Setup, sign-off | 0 or better in both modes at every corner | +15.7 ps at SS in the functional mode (selector 0's `forward_recent` to its `s5_row[53]`); -3.7 ps on the flow's extraction before 1.0's ECO stage, whose 19 threshold swaps closed it | same run (`slack`) |
| Hold, sign-off | 0 or better in both modes at every corner | +4.9 ps at FF in both modes (a slot-data link inside estimator 2, as in 1.0) | same run |
| LEF abstract | equal to 1.0's | equal byte for byte | same run (`rebuilt`) |
| Sign-off of `cre_eco1` | SIGNOFF PASS | SIGNOFF PASS, 30 passed | same run, excerpt in `runs/eco1-signoff.txt` |
| Port registers against `clk_core`'s mean latency | within 58.8 ps | 55.7 ps at SS (1.0: 54.6 ps), an early register (`u_predictor.u_sampler.queue_row[0][1]`) against a mean of 404.7 ps (1.0: 401.7 ps); no new flop on the `s0_data` leaves; `clk_axi` 20.5 ps | same run (`clocks`, `port_skew`) |
| Clock-pin slew at TT, signal slew | at most 60 ps, Liberty's limits | 40.1 ps (a new age flop of `pin_table`; 1.0: 26.6 ps); worst signal slew 0.315 ns of 0.32 | same run (`clocks`, `electrical`) |
| Frozen layout and the ECO's goals | ports, pins, pin order, outline kept; cells moved 0, added at most 4,650, removed at most 2,518, nets rerouted at most 14,000 | all kept; 0, 4,435, 2,518, 10,057 | same run (`frozen`, `goals`) |
| Static IR drop, power | at most 3%, reported | 1.88% VDD, 2.62% VSS; 65.55 mW at TT | same run (`ir`, `power`) |
| Own checks on 1.1 | pass | cells (0 of 66,966 SLVT), scan flush (10 of 10 chains), four-state reset, R8 latency (-10.9 ps SS, -8.9 ps FF), placed count (73,022 against 72,435 with the change), release 1.0's digests pass; utilization fails (53.7% in the ECO form against 53%) | `make signoff-eco1-own` in the same pass |

The synthesized size is well above the planned 41,000 cells, because the timer tree alone takes about 20,000 cells at 48 slots. The slot count is at the lowest value the requirements allow.

## Hand-off

`make views` builds the block's views from the final database into `build/views/`: GDS, LEF abstract, Liberty timing models at SS, TT and FF, routed netlists with and without physical cells, SPEF at each corner, a hand-off SDC for each corner and the pin table.
The LEF and the Liberty files are committed under `views/`, and every whole sign-off run compares them with the ones just built.
The *CRE integration notes* (under `doc/`) give the top-level owner the outline and notch, pins, clocks and their latencies, port budgets, power and drop, scan, resets and what rests on the SRAMs' typical-only views.

## RTL freeze

The RTL is frozen at commit `20f2227`, the last change to `rtl/`.
No pass through the clock tree and routing has called for an RTL change since.
From here an RTL change needs a reason from a report, a review or a failing test, given in its commit message.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the SystemVerilog RTL, one module per file, top module `cre` |
| `tb/` | the self-checking top-level testbench, twelve runs |
| `model/` | the Python reference model and the generator of `tests/cases/` |
| `formal/` | Murphi models of the message protocol and the set-state pipeline (`make -C formal model`, outside CI) |
| `constraints/` | functional and shift-mode SDC |
| `flow/` | the block's flow scripts on ORFS (setup, floorplan, pins, power grid, scan, the clock stage before and after the tree, the ECO) and the view writers and checks (`flow/views/`) |
| `scripts/` | the approved cell list, the netlist cell check, the floorplan check, the gate-level scan flush and reset check (`gatesim/`), the utilization, clock and count checks (`physchecks/`), the bump points of the power analysis and the path excerpts of a sign-off run |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `views/` | the LEF abstract and Liberty timing models handed to the top, written by `make views` and copied by `make views-update` |
| `doc/` | the plan, the interface specification, unit boundaries, verification plan, estimator derivation, protocol models, review table and integration notes |
| `runs/` | the table of flow runs, the run records and path excerpts |
| `sim/` | behavioural models of the SRAM macros with the LEF pins, and of the clock-gate cell for plain simulation |
| `eco/` | the patches of release 1.1 (RTL, testbench and bench runs, pipeline model), applied by `make eco1-copy` to a copy under `build/eco1/src` |
| `flow/eco1/` | the ECO's stages on 1.0's final database: netlist patch, placement, clock and scan joining, repair, routing, fill, the repair round on the routed ECO, content digests and the picture |

## Tools

The project needs the installed ASAP7 kit and OpenROAD flow scripts (`$FLOW_HOME`), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog (the gate-level scan flush and reset check), KLayout (the layout pictures), Python 3 and the machine's `signoff` command, which is the project's sign-off: only its `SIGNOFF PASS` on a whole run counts as signed off. `rumur` (Debian) runs the protocol models. The ECO's netlist patch needs `python-sat` (PyPI) and NumPy, and `make eco1-copy` the `patch` command.

## Commands

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff run` of lock, design, bench and coverage on release 1.0, the same and mutants on the patched copy of 1.1 (mutants of both do not fit the 20 minutes; the whole passes draw them on both), the cell-check faults, the flow through placement, `signoff run --early` on the placed database, and the floorplan check |
| `make signoff` | the whole pass from an empty `build/`: synthesis through GDS, the ECO, the views, `signoff run` of every check in both modes with `--record`, the bad inputs of the project's own checks, then the own checks; its last lines give the sign-off verdict and each own check's result, and it fails if any of them failed |
| `make cells` | builds the approved cell list under `build/cells/` |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `finish` | the flow stages, each saving its database under `build/flow/` |
| `make eco` | the ECO on the routed database with its extracted parasitics: threshold-voltage swaps for setup and slew, which keep every wire; its result becomes the final database |
| `make views`, `make views-update` | the hand-off views, each with its check; the copy of the LEF and Liberty files into `views/` |
| `make signoff-own` | the project's own checks on the final results: approved cells and SLVT share, scan flush through every chain, four-state reset check, utilization of the L, clock latencies (and the macro clock pins against their registers), placed count |
| `make signoff-own-faults` | each own check, and each view check, on a bad input, which must fail for its own reason |
| `make count-by-kind` | placed instances of each database by the flow step that made them |
| `make eco1-copy`, `make eco1-synth` | the patched copy of 1.1 and its synthesis with 1.0's settings |
| `make eco1-patch`, `eco1-apply`, `eco1-route`, `eco1-finish`, `make eco1` | the netlist patch; its placement with the clock and scan joined and the repair before routing; its routing and fill (`eco1-fill`); extraction and the 1.0 ECO stage's repair; `eco1` runs them all |
| `make eco1-round2` | a repair round on the routed ECO's own extraction, then its route, fill and finish (not part of `eco1`) |
| `make eco1-fill-check` | the fill step on 1.0's final database, whose rows are full: it must find no gap |
| `make eco1-views`, `make signoff-eco1` | the 1.1 views; the whole pass of 1.1 (1.0's database, checked or rebuilt, then the ECO, views, `signoff run signoff/cre_eco1.toml` and the own checks on its results) |
| `make release-1.0-check` | the content digest of each of 1.0's stage databases against the release run's |
| `make eco1-bench-1.0`, `make eco1-trial`, `make eco1-picture` | the clear-order run on 1.0's RTL (must fail); one buffer through the ECO's stages; the placed ECO's picture |
| `make -C formal model` | the Murphi models |
| `python3 model/gen_cases.py` | regenerates `tests/cases/` |

`build/` is a link to a folder outside the checkout on the development machine and an empty folder elsewhere; every result is rebuilt from committed files.

## Open items

- Setup (+12.8 ps), hold (+4.5 ps), port register latency (54.6 of 58.8 ps) and the worst signal slew (0.315 of 0.32 ns) pass with small margins. The hold and port-register margins come from LVT swaps of five clock buffers in the ECO, not from the tree itself.
- The clock stage's leaf split (`cre::split_clock_leaves`) placed some leaf copies far from their parent driver (`cre_clksplit_150`: 51 um, 103 ps at FF), which caused the last hold miss and the late port registers. The ECO repairs the effect; the cause in the clock stage is not fixed.
- The ECO cannot insert buffers, since an incremental detailed route of this block was too slow when tried in pass 2; a same-outline hold buffer swap broke pin connections in the extraction and was dropped (*Third pass: closure by cause*, ECO).
- The design review's C3, C4, C6 and C8 are not in the release: pass 3 routed clean without C3 and C4, and the one run with all four (`c2`) overflowed at global route.
- CI (`.ci/run` with an empty HOME, in a fresh clone) passed in 1,294 s at the release, in 1,586 s at commit `ef0ff75`, in 1,222 s at `df11622`, in 1,495 s at `e4334ba`, in 1,556 s at `d6de163`, in 1,506 s at `6be5ef5` and in 1,438 s at `f9cfbff`; `ef0ff75` adds the patched copy's lock, design, bench, coverage and mutants, against an aim of 20 minutes. It runs the flow through detailed placement, not global placement alone, because the floorplan check needs the legalized database. Its placed database equalled the release run's (the same sha1 in `3_5_place_dp.log`).
- The equivalence proof that sets mutant 101 aside runs under a CPU-time limit. On a loaded machine it ended without a proof in two runs of `--only mutants`, which then counted the mutant as a survivor (control draw 19 of 20 either way).
- With `scan_en` at 0, five chains end on flops without reset, so their `scan_out` is unknown after reset. The interface specification defines `scan_out` only in the shift mode; the four-state check watches it without counting it.
- A waiting fill clear can be delayed by newer clears of its bank, because the free write cycle takes the lowest table entry (review table, case M3). Release 1.1 fixes it (above).
- Mutant 23 of the patched copy (one entry's bank compare stuck at 1 in `older_in_bank`) survives the clear-order checks; the new check catches the same fault on every entry but not on one.
- No single `make signoff-eco1` has run from an empty `build/`: 1.0's stages were rebuilt with `make release-1.0` (2 hours, all digests equal) in the folder that the 1.1 pass then used, and that pass's sign-off run was run again after the commit of its Liberty models (above).
- The utilization own check fails on 1.1: in its ECO form (1.0's placed figure, 52.9%, with the change's cell area) it reads 53.7% against the specification's 53% starting utilization. The patch's logic and the repair's 587 cells both add to it; no cell was taken out to meet it. Whether a starting utilization binds an ECO is for the specification's owner.
- Five directed cases of the races run offer fill completes for ways that are not pending, which the interface specification (Fill complete) does not allow; they load the clear table and read no row those clears leave (verification plan, *Fill completes outside the rule*). The block does not check the rule, and `pin_table` joins two waiting clears of one way by OR when a lookup merges them; the comment there rests on the rule.
- Release 1.0 writes the row of a lookup whose only change is a clear written in the cycle before its S4, so that cycle is not free (interface specification, Fill complete, release table). 1.0's RTL is frozen; 1.1 fixes it.
- The port register figure of 1.1 is 55.7 ps (1.0: 54.6 ps, limit 58.8): the mean latency of `clk_core`'s registers at SS moved 3.0 ps later (401.7 to 404.7 ps, with the 126 new flops among them; the cause was not traced), so an early port register (`u_predictor.u_sampler.queue_row[0][1]`) stands furthest from it. The clock-pin slew at TT rose from 26.6 to 40.1 ps on a new age flop of `pin_table` (limit 60 ps); its leaf was not traced.
- The repair before routing frees a released net for hold buffers where the new clock loads made its endpoint miss hold (two nets), so the ECO's reach includes released nets that its own loads upset.
- `make eco1-round2`, a repair round on the routed ECO's own extraction, was tried only on the first version's database (it read +2.4 ps of setup before routing); its route was never run, and it is not part of the whole pass.
- On this block any detailed route after an ECO covers the whole die, whatever the change: the one-buffer trial found 686 violations in its first iteration, took 76 minutes (6 threads) and rerouted 379 of 1.0's nets.
- The ECO's placement picture does not mark the repair's buffers, whose names the flow's own repairs also use.
- 1.0 has no spare cells, so any ECO, 1.1 included, changes the base layers and needs a full mask set. A later metal-only ECO needs spare cells placed in a base-layer release first.
- The clock stage's far leaf copies and the review's C3, C4, C6 and C8 stay out, since the flow is locked for the ECO.
- OpenROAD crashes in `set_load` when the SDC is read again after the tree (signal 11 in `delaysInvalidFromFanin`); the second reading skips drivers and loads (the first pass's run record).
