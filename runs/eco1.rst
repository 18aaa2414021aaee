ECO 1: oldest-first fill clears
================================

Release 1.1 changes which waiting fill clear a free write cycle of the set-state banks takes.
In 1.0 the cycle took the lowest table entry of the lowest-numbered free bank, so an old clear could wait for as long as newer clears of its bank, or clears of banks 0 to 2, kept arriving (design review, case M3).
In 1.1 it takes the oldest waiting clear whose bank is free, over all four banks, and a clear is written or merged no later than the 16th free cycle of its bank (interface specification, Fill complete).
The change is an ECO on release 1.0's final database: the files that build 1.0 are locked, and the RTL, testbench and model changes are patches in ``eco/`` that ``make eco1-copy`` applies to a copy under ``build/eco1/src``.
It was built twice. The first version (sections Placement to Sign-off of the first version) routed clean but missed setup by 155.3 ps; the second (Second version) keeps the cells that drove nothing in 1.0, repairs on 1.0's extraction with a calibrated estimate of the changed nets, and signs off (SIGNOFF PASS at ``cre_eco1``), with the utilization own check failing.

Change and review
-----------------

``pin_table`` gains an age matrix of its 16 entries (120 flops, ``clear_older``) and six registered order bits among the four bank candidates (``candidate_older``).
Each bank's candidate is still chosen a cycle ahead from the next table state, now as the bank's oldest entry, so ``bank_write_busy`` still meets only registers on its way to the write port.
On release 1.0's final database the worst setup path into the candidate registers had 75.4 ps at SS (from ``s4_clear_taken`` of selector 3).

The proposal was read before the RTL was written, against the requirements and the plan, and four findings (E1 to E4) joined the review table.
The most useful was E1: every lookup merges its set's waiting clears, so a starved clear costs a table entry and ``fill_ready``, never a wrong victim, and a test must watch the waiting-clears count rather than victims.
E2 made the specification state which lookups take their bank's write cycle. E3 (a free write may take a clear that the merge retires in the same cycle) is left as in 1.0, because the bound holds and the fix would put the merge in front of the pick.

Tests and models
----------------

The testbench run ``+test=races +seed=2`` gains ``+clear_order``, so the bench keeps its twelve runs.
It fills the table with 16 clears of bank 2 while bank 2 is kept busy, then gives the bank one free cycle at a time for 32 rounds with a new fill offered each round, and checks at the ports (waiting-clears count, ``fill_ready`` and probe lookups that merge a still-waiting clear) that the oldest clear is written each time and that none waits past 16 free cycles.
A second part holds a bank 3 clear while clears of two of banks 0 to 2 arrive in every cycle.

.. list-table::
   :header-rows: 1

   * - RTL
     - Run
     - Result
   * - release 1.0 with the testbench patch only
     - ``make eco1-bench-1.0`` (``signoff run --only bench``)
     - FAIL as required: ``clear order: the clear of set 482 way 1, taken at edge 467 and the oldest of bank 2, was passed over in free cycle 2``, and the bank 3 clear passed over while newer clears of banks 1 and 2 arrived; the other eleven runs pass
   * - release 1.1 (patched copy)
     - ``signoff run signoff/cre_eco1.toml --only lock,design,bench,coverage``
     - PASS, 17 of 17 bench items, coverage 3 of 3

Mutants of the patched copy: 28 of 30 caught in the draw of all modules (93.3%, bar 85%) and 19 of 20 in control logic (95%, bar 70%), in CI's run and again after the change below.
Survivor 23 sits in the new logic: ``entry_set_next[j][1:0] == 2'(bank)`` stuck at 1 in ``older_in_bank`` of ``pin_table``, so that one entry counts as an older clear of some other bank.
The bench gained a check for it (``clear_order_free_bank``: an old bank 3 clear held while its bank stays busy, and 28 bank 0 clears that must each be written within 16 free cycles of bank 0).
That check fails on a copy of the RTL with the term stuck at 1 for every entry and bank (``the bank 0 clear of set 500 way 0 ... still waited ... after 36 free cycles of bank 0``), but the sign-off mutant forces a single gate, one entry and one bank, and survived it: the bench's cases put the held clear in only a few table entries and only against bank 0.
Survivor 23 stays a listed miss; a sweep of the held clear over every entry and bank pair is the next test. Survivors 8 (sampler sweep write enable) and 101 (proved equivalent or undecided under load) are 1.0's.

The reference model applies each fill complete at once, so the order of clears never reaches its results; its cases regenerate byte for byte and are unchanged.
The pipeline model gains a bank count and a shared free slot: ``pipeline_fills_banks`` (two banks of one set, table of 3) and ``pipeline_fills_sets`` (one bank, table of 3, the size that showed the starvation) pass with the 1.1 rule and its bound, and the variants ``lowest_entry_first`` and ``fixed_bank_order``, which model 1.0 exactly, end in the passed-over counterexample (protocol models document, runs and variants).

Netlist patch
-------------

``make eco1-synth`` synthesizes the patched copy with 1.0's settings (62,639 cells against 1.0's 62,118).
``scripts/eco_patch.py`` then patches the netlist of 1.0's final database towards it.
Both netlists are simulated on 16,384 random patterns (half even, a quarter mostly ones, a quarter mostly zeros) with flops, macro outputs and ports as shared inputs.
Nets that keep an RTL name and differ are re-driven first, earliest first, with cells copied from the new synthesis, so that 1.0's own logic behind them stays; endpoints that still differ take the new synthesis's cone.
Every reuse of a 1.0 net for a net of the new synthesis is proved equal by a SAT solver (CaDiCaL through python-sat), and so is every endpoint behind a new flop or a copied cell.
Six flops without an RTL name are numbered differently in the two syntheses; they are paired by their next-state functions.

Without the proofs the patch did not converge: reuses that simulation proposed differed on 1 to 4 of 131,072 patterns (clear-table logic behind a 9-bit set compare).
With them it converged in six rounds (1,814 reuses proved, 80 refuted, none undecided), and a last draw of 4,096 other patterns finds no endpoint that differs.
Cut off after one round (``make eco1-patch-faults``), it ends with ``error: the patch did not converge`` and exit 1. No bad input has yet been shown to the last-draw check itself.

.. list-table::
   :header-rows: 1

   * - Patch
     - Count
   * - 1.0 cells removed (dead after the reconnection)
     - 2,436 (the first version: 2,809, with 373 cells that drove nothing in 1.0 already; Second version)
   * - gates added (copies of the new synthesis)
     - 3,419
   * - flops added (scan flops, ``clear_older`` and ``candidate_older``)
     - 126
   * - pins of 1.0 cells reconnected
     - 392, of which 169 on the set-state register files' write ports and 220 on flops of ``pin_table`` and the selectors
   * - nets without wires after placement
     - 5,003

Placement
---------

This section and the next three record the first version; Second version gives what changed and why.

``flow/eco1/apply.tcl`` applies the patch to the database of 1.0's ECO stage (``eco/6_final.odb``).
Every fill cell is taken out and every 1.0 instance set FIRM.
Each new cell starts at the mean of the cells it shares nets with; the global placer then spreads the new cells to the released flow's placement density (0.62) around the fixed cells, and the detailed placer legalizes them (20 s together).
The first placement of this ECO legalized the seeds directly: the new cells then filled one packed cluster west of the pin table logic, with 5 um bins at 100% of their area, and the detailed router could not route it (below). Spread, the fullest 5 um bin holds 65%.

The new flops become SDFHx1 scan flops. Each takes the clock leaf and scan-enable net of the nearest 1.0 flop on the ungated ``clk_core`` tree, at most four to a leaf, and never a leaf of the ``u_lookup_intake.s0_data`` port registers (which stood 56.2 to 59.4 ps after the clock's mean on the flow's extraction, against 58.8).
They join the eight ``clk_core`` chains, 15 or 16 to a chain, spliced in after each chain's ungated flop nearest to them, so that the chains stay within one flop of each other (941 or 942 flops, against 925 or 926 in 1.0).

Then the resizer repairs the change before routing, on placement parasitics at SS and FF, with the released flow's margins before routing (setup 20 ps, hold 15 ps, slew 20%).
Its reach is the change: every net without a pin of a new cell is dont-touch, released buffers stay, and it makes no pin swaps or gate clones (they would move released pins onto other nets).
A released cell that it resizes keeps its origin where the new master fits beside its released neighbours; otherwise the cell gets its old master back.
Its buffers join the new cells, the detailed placer legalizes them with every 1.0 instance FIRM again, and fill goes back: with its own name and place where it overlaps no new cell, new fill in the gaps beside new cells.

.. list-table::
   :header-rows: 1

   * - Placement and repair (run of ``make signoff-eco1`` below)
     - Figure
   * - 1.0 instances moved
     - 0 (all FIRM; ``check_placement`` passes after the fill)
   * - time (placement, clock and scan, repair)
     - 17 s, 1 s, 123 s
   * - timing on placement parasitics at SS, before and after the repair
     - setup -433.9 to +16.4 ps; hold -20.2 ps before and after (an SRAM write-data pin of ``g_estimator[3]`` on an unchanged net, which the repair may not touch)
   * - repair: buffers for slew and capacitance, for setup, for hold
     - 238 in 81 nets, 37, 75 (350 cells)
   * - released cells resized by the repair
     - 38 in place (of 121 upsized cells and 114 threshold swaps over new and released cells together); 17 given their old master back for want of room; 407 released cells with a changed master or pin and their nets routed again
   * - fill removed under new cells, new fill beside them
     - 3,457 of 90,297; 3,851
   * - clock leaves that take new flops
     - 33
   * - nets whose wires are taken out (a pin added, removed or changed)
     - 6,238

.. image:: ../doc/images/eco1_placed.png

*The placed ECO (``make eco1-picture`` on the placed database of the run below): 1.0's cells grey, the patch's gates red, its flops blue, macros outlined; the repair's buffers are not marked. Most new cells stand west of 1.0's pin table logic, spread to the placement density, and the rest near the selectors' write ports that they drive.*

Routing
-------

The changed nets lose their wires; every other wire is left for the detailed router.
The global router (10% layer reserve; the flow's 25% overflowed on the first, packed placement) routes only the nets without wires, and the detailed router runs at 14 threads with every other wire in place.
Where it stops on a pin of an untouched net that has no access point (DRT-1231; ``u_timer_tree.g_slot[40].due_q$_DFF_P_/SE`` on every attempt so far), that net loses its wire too and the route starts again; ``net11384`` is routed again from the start.
What was tried, in order:

.. list-table::
   :header-rows: 1

   * - Placement
     - Attempt
     - Time
     - Result
   * - packed (seeds legalized directly)
     - ``global_route -start_incremental`` and ``-end_incremental`` in the session that made the edits
     - 17 min, stopped
     - still in FastRoute's maze stage; a session that reads a routed database has no global routes to start from
   * - packed
     - the same with the changed nets made dirty in a fresh session
     - 0.1 s
     - rerouted 0 nets: the router knew none of them
   * - packed
     - plain ``global_route``, the flow's 25% layer reserve
     - 10 min
     - 169 edges overflow after 30 iterations
   * - packed
     - plain ``global_route``, 10% reserve, then ``detailed_route``
     - 9 min
     - stopped with DRT-1231 on ``u_timer_tree.g_slot[40].due_q$_DFF_P_/SE``, a pin of an untouched net
   * - packed
     - the same with that pin's net routed again
     - 88 min, stopped
     - 55,114 violations after iteration 0, 39,108 after 1, 35,156 after 2, 34,334 at 70% of 3; 27.5 GB
   * - spread, no repair
     - global route (7 s, no overflow, 80,696 um of guides) and detailed route
     - 49 min
     - 14,710 violations after iteration 0, 4,188 after 1, then 3,422, 649, 129, 75, 16, 15, 2 and 0; 5,769 nets with new wires. Extraction then read setup -556.0 ps at SS (1,536 endpoints; 787 in the estimators and 599 in the victim selectors, released paths slowed by the new loads on released nets), and the released ECO stage's threshold swaps left -371.6 ps: hence the repair before routing (Placement)
   * - spread and repaired; fill back under 38 grown cells (fault)
     - the same
     - 80 min, stopped
     - 16,503, 4,088, 3,153, 593, 305, 216, 195, 184, 113, 113, 50, 43, 10, then 2 or 3 for six iterations: M1 spacing and a short where restored fill overlapped released cells that the repair had resized in place. ``check_placement`` on that placement fails (DPL-0033, the overlaps listed); the fill now goes back clear of them, and the placement is checked after the fill
   * - spread and repaired, fill clear of the grown cells
     - the same (``make signoff-eco1`` below)
     - 73 min (global route 7 s, 116,695 um of guides; detailed route 4,369 s, 31.2 GB at its peak)
     - 16,497, 3,999, 3,151, 607, 249, 177, 141, 108, 107, 105, 100, 44, 3, 3, 0: routed clean. Against 1.0's database: 3,895 cells added (the patch's 3,545 and the repair's 350), 2,809 removed, 0 moved, 38 resized, 3,851 fill cells added and 3,457 removed; 2,778 of 1.0's nets have new wires, and 3,895 nets are new

Fill after the route
~~~~~~~~~~~~~~~~~~~~

The first sign-off run on this route (``make signoff-eco1``, then stopped for the fix below) failed LVS on 128 n-wells that reach no tap and DRC on 396 well-width markers (FIN.W.2 and WELL.W.1, 88 of 440 windows drawn): the patch's 2,809 removed cells left holes where no new cell landed, and the placement put fill back only where fill had been.
``flow/eco1/fill.tcl`` (``make eco1-fill``, now the end of ``eco1-route``) fills every empty site of every row after the detailed route, as the flow's own fill stage does: 1,433 gaps, 2,199 fill cells, in 1 minute, with ``check_placement`` after it.
On 1.0's final database, whose rows are full, it finds no gap (``make eco1-fill-check``, which fails if it fills any).
The same run passed frozen (ports, pins, pin order, outline), the goals (cells moved 0, added, removed and nets rerouted within their bounds), equivalence, the gate-level bench, rtl, mutants, routing (but for the stale pending row), power, IR drop, clocks, electrical, corners and parasitics; setup and hold missed as below.
Extraction, 1.0's ECO stage, the views and the sign-off run were then run again from the filled database.

Detailed routing takes the whole die through its first iteration however small the change: the one-buffer trial below and 1.0's own route both spend most of an hour on this block.

.. image:: ../doc/images/eco1_routed.png

*The routed and filled ECO (``6_final.odb`` of the run above, drawn by ``make eco1-finish`` and scaled to 800 pixels with ImageMagick's ``convert``): the spread new cells show as the denser patch at the west edge of the north-west leg.*

Timing after the route
----------------------

``make eco1-finish`` extracts the routed ECO (the flow's final report), runs 1.0's ECO stage on it (threshold swaps by slack with 5 ps of setup and 2 ps of hold margin, the only repair that needs no new route), and writes the final database, netlist, SPEF and GDS.

.. list-table::
   :header-rows: 1

   * - Extracted, both corners in one session (``6_0_eco.log``)
     - Setup (SS)
     - Hold
     - TNS
   * - spread, no repair, before and after 1.0's ECO stage (2,357 swaps)
     - -556.0, -371.6 ps
     - -11.5, -6.2 ps
     - -241.5, -26.0 ns
   * - spread and repaired, before and after 1.0's ECO stage (312 to LVT, 2 back)
     - -213.7, -155.3 ps
     - -5.5, -5.5 ps
     - -9.1, -3.3 ns

After the ECO stage 52 endpoints miss setup, all of them write candidates of ``pin_table`` (21 ``candidate_set``, 9 ``candidate_value``, 7 ``candidate_way``, 7 ``candidate_index``, 5 ``candidate_older``, 3 ``candidate_valid``).
The worst path starts at ``u_pin_table.fill_held`` and runs through released logic into the new age logic; 390 ps of it are three released cells whose nets gained new loads: ``_061518_`` (OR2x2, 31 loads, 38.2 fF, 250 ps slew), ``_061524_`` (AO21x1, 9 loads, 203 ps) and ``_061525_`` (INVx1, 14 loads, 205 ps).
On placement parasitics the repair read +16.4 ps on these paths, so the estimate missed the routed wires of the changed nets by about 170 ps; within Liberty's slew limit, the repair did not buffer those nets for slew.
With 1.0's database unchanged, the same estimate read +6.9 ps where sign-off reads +12.8 ps (the trial below), which suggests that the miss lies in the changed nets' routes (long, detoured wires to the spread cells) more than in the estimate as such; this was reasoned from the two figures, not measured net by net.

The cause for the next round: the repair must see routed parasitics on the changed nets. That is a repair round on the routed, extracted ECO (buffers and sizes on the failing candidate paths, with the released cells in place), followed by a route of only the nets it changes, as the flow manual's ECO notes describe; or a larger setup margin on the changed nets before routing, to be judged against this run's 170 ps.

Sign-off of the first version
-----------------------------

The goals of ``[frozen]`` in ``signoff/cre_eco1.toml`` come from the change's cone, so that a run that rerouted or replaced most of the block (66,968 nets, 71,105 placed cells) fails them:

.. list-table::
   :header-rows: 1

   * - Figure
     - Bound
     - Derivation
   * - ``cells_moved``
     - 0
     - every released instance is FIRM in both placer runs of the ECO
   * - ``cells_added``
     - 4,300
     - the patch's 3,545 cells and up to one repair buffer for every five of them (this run: 3,895)
   * - ``cells_removed``
     - 2,809 for this version; 2,436 since the second
     - the patch's dead cells; the repair stops with an error if it removes a released cell (this run: 2,809)
   * - ``nets_rerouted``
     - 12,500
     - twice the 6,238 nets whose pins change, for the neighbours that the detailed router rips up beside them; under a fifth of the block's nets

Runs of ``signoff run signoff/cre_eco1.toml -j 8 --record`` on this ECO, in order:

.. list-table::
   :header-rows: 1

   * - Database
     - Result
   * - routed, before the fill step (run of ``make signoff-eco1`` at ``bb128ec``; stopped after 17 minutes, with goals, faults and mutants done, for the fix)
     - failed: slack (setup -155.3 ps at SS, hold -5.5 ps at FF in both modes), LVS (128 n-wells without a tap), DRC (FIN.W.2 and WELL.W.1, 396 markers in 88 of 440 windows), routing (only the stale pending row); passed: goals (7 of 7), frozen, equiv, rtl, gatesim, mutants, bench, coverage, power (65.38 mW), IR, clocks, electrical, corners, parasitics, structure, design, size, grid, macros, sdc, constrained, exceptions, faults
   * - first fill (1,433 gaps; ``dfa185c``), stopped after 15 minutes
     - LVS: 20 n-wells still without a tap, between the macros on the north edge, where several rows share one height and the fill step had taken only the last of them; rebuilt (LEF and 1.1 Liberty), routing, equiv, gatesim, IR, power and the rest that had run passed
   * - second fill (573 more gaps; ``8c86cb9``)
     - **SIGNOFF OPEN cre_eco1 (not signed off): 29 passed; open: slack; not applicable: lock, antenna, levels, record** (21:16, 20 minutes at 8 jobs). Setup -155.32 ps at SS (52 of 17,252 endpoints, -3.313 ns in all), hold -5.52 ps at FF in both modes (6 endpoints, SRAM ``wd_in`` of estimator 3); LVS 7 of 7 and DRC 3 of 3 pass; lock is N/A only because that build folder has no lock folder beside it (``signoff lock`` in the project passes)


The own checks on the ECO's results (``make signoff-eco1-own``, after that run; excerpt of the sign-off run in ``runs/eco1-signoff.txt``):

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - approved cells, SLVT share (``check-cells`` on 1.1's ``6_final.v``)
     - PASS: none off the list, 0 of 66,135 standard-cell instances SLVT (R 56,801, L 9,334)
   * - scan flush of every chain (Icarus, gate level)
     - PASS (eight ``clk_core`` chains of 941 or 942 flops, ``clk_axi`` and ``clk_tb`` as in 1.0)
   * - four-state reset check
     - PASS
   * - ``clk_axi`` to ``clk_core`` latency at the exchange registers (R8)
     - PASS: -9.8 ps at SS, -8.1 ps at FF (limit 30 ps; 1.0: -8.6 and -7.8 ps)
   * - placed count against 1.0's count with the change (71,105 - 2,809 + 3,545 = 71,841)
     - PASS: 72,191, 1.005 times, ceiling 3% over
   * - release 1.0's stage databases (content digests)
     - PASS, all eight
   * - utilization
     - FAIL: 55.5% of the L on 1.1's final database against the specification's 53.0% starting utilization. The check judges the placed database (1.0: 52.9% on ``3_place.odb``); the ECO has no stage of that kind, so its variables point the check at the final database, where 1.0's own reads 55.0% (same script). The ECO adds 0.5 points. A check of the ECO against 1.0's placed figure with the change's cell area added is the fitting form, and is not written yet.

Each own check's bad input failed as it must (``make signoff-eco1-own-faults``), but for the views' bad inputs, which first read 1.0's views folder (absent in this pass) and stopped; with the 1.1 views named (``1003868``) all eight fail as they must (``signoff-eco1-own-faults: every one passed``, 21:38).

Figures of that run against release 1.0's sign-off (the release run's record):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1 (ECO)
   * - setup at SS, functional mode
     - +12.8 ps
     - -155.3 ps (``pin_table`` write candidates)
   * - hold at FF
     - +4.5 ps
     - -5.5 ps (estimator 3's SRAM ``wd_in[10]``)
   * - ``port_skew`` on ``clk_core`` at SS (limit 58.8 ps)
     - 54.6 ps
     - 53.5 ps, ``u_lookup_intake.s0_data[15]``, 0 of 303 port registers over (TT 43.0, FF 36.5 ps)
   * - ``port_skew`` on ``clk_axi`` at SS (limit 117.6 ps)
     - 20.1 ps
     - 21.3 ps
   * - power in the workload at TT
     - 65.25 mW
     - 65.38 mW
   * - wire length
     - 565,721 um
     - 584,550 um
   * - frozen: cells moved, added, removed, resized; nets rerouted (``--only frozen,goals -v``)
     - 
     - 0; 3,895; 2,809; 144; 9,407, each within its goal

No port register's clock leaf took a new flop (the clock step keeps new flops off those leaves), and the latest ``clk_core`` port register stands 53.5 ps after the clock's mean, 1.1 ps less than in 1.0, so the ECO did not make them later.

Second version
--------------

Reading the first version's routed result against 1.0 found three faults of the ECO itself, besides the estimate's miss:

* **The patch swept cells outside the cone.** ``scripts/eco_patch.py`` removed every combinational cell that drove nothing after the patch, and so also the cells that drove nothing in 1.0 already: the clock tree's 332 dummy loads (``clkload*``) and the 41 clock buffers in front of some of them (``cre_clksplit_*``, ``clkbuf_*`` of the estimators' slot clocks). Their input pins are loads of released clock nets, so the removal moved clock arrivals far from the change: the hold miss at estimator 3's SRAM ``wd_in[10]`` came from it (``clknet_2_2__leaf_clk_core`` lost ``clkload1``, 24.8 to 20.1 fF; the launch clock of ``slot_data[10]`` arrived 16 ps earlier at FF; hold +11.5 ps in 1.0, -5.5 ps in the first version, same extraction). The patch now keeps every cell that drives nothing in 1.0, and a cell whose only loads are such cells: 2,436 cells removed, 373 fewer.
* **The repair's last step was never timed.** Released cells that the repair had grown beyond their room got their old master back after the repair; on the placed database that cost 126 ps (estimate +16.4 ps in the repair, -109.8 ps on the same estimate after it), and the worst routed path ran through three such drivers. Each repair pass now ends by giving those cells their old master back and holding them (dont-touch: no sizing, while their output nets may still be buffered), and the next pass repairs around them, until a pass reverts none.
* **Every net was estimated from placement,** the released nets too, and the placement estimate of the changed nets missed their routed wires. The repair now reads 1.0's extraction for the released nets that the change leaves as they are (1.0's ``6_final.spef`` less the changed nets, ``scripts/spef_drop_nets.py``) and estimates only the changed nets and its own, with the wire's resistance and capacitance scaled. The scale was measured on the first version's routed ECO: its extraction for the unchanged nets and the estimate for its 6,238 changed nets, at three scales, against the extraction of all nets:

.. list-table::
   :header-rows: 1

   * - Changed nets (first version's routed ECO)
     - Worst setup (SS)
     - TNS
     - Worst hold (FF)
   * - extracted (the flow's final SPEF, equal to sign-off's)
     - -155.3 ps
     - -3.31 ns
     - -5.5 ps
   * - estimated at 1.0 of the platform's wire RC
     - -63.8 ps
     - -0.59 ns
     - -3.8 ps
   * - estimated at 1.25
     - -137.0 ps
     - -3.42 ns
     - -5.0 ps
   * - estimated at 1.5
     - -211.0 ps
     - -13.0 ns
     - -6.1 ps
   * - every net estimated at 1.0 (the first version's repair)
     - -59.3 ps
     - -0.48 ns
     - -20.2 ps

The repair uses 1.3. OpenROAD's estimator takes a single net only after one whole estimate (without, it stopped with signal 11 in ``computeAverageCutResistance``), and the timer needs its delays cleared after the single-net estimates (``sta::delays_invalid``); the estimate of every net first, the extraction over it, then the changed nets again, is the order that works.

Two more changes came from the first try of this version (its apply stage at ``7ca1a18``, stopped in the route's first iteration): two released paths missed hold at FF by up to 4.3 ps (``u_timer_tree.port_data[39]`` and ``[36]``, captured on leaves that took new flops), where the repair may not go, so the nets at hold-missing endpoints are now freed for hold buffers; and the repair's own cells, legalized after it, cost setup on the estimate, so the new cells are legalized inside the repair and one more pass follows.

.. list-table::
   :header-rows: 1

   * - Placement and repair
     - First version
     - Second version
   * - 1.0 cells removed by the patch
     - 2,809
     - 2,436
   * - time: placement, clock and scan, repair
     - 17 s, 1 s, 123 s
     - 17 s, 1 s, 258 s
   * - clock leaves that take new flops
     - 33
     - 34
   * - nets timed on 1.0's extraction, nets estimated
     - none, all
     - 64,751; 4,696 changed nets (1,149 of 1.0's nets and 3,547 new), and the repair's own
   * - setup at SS before the repair
     - -433.9 ps (TNS -174.4 ns)
     - -554.6 ps (TNS -356.8 ns)
   * - setup after each pass
     - +16.4 ps, then the unmeasured reverts (-109.8 ps on the same estimate after them)
     - -52.2 ps (21 released cells given back their master), +1.5 ps (none), +11.9 ps after legalization and the last pass (one more given back)
   * - hold at FF before and after
     - -20.2 ps, -20.2 ps
     - -4.3 ps, +0.3 ps (hold buffers on 2 released nets)
   * - repair cells: slew and capacitance, setup, hold
     - 238, 37, 75 (350)
     - 329 in 105 nets, 128, 61 (518)
   * - released cells resized in place; held at their own master
     - 38; 17 reverted after the repair
     - 121; 21
   * - nets whose wires are taken out
     - 6,238
     - 6,326

Its route (``make eco1-apply``, which runs ``eco1-route`` and ``eco1-fill``; build folder carrying 1.0's stages, commit ``8611856`` for the apply step, 14 threads): global route 6.4 s; detailed route 3,874 s (65 minutes, 30.4 GB at its peak) through 30 iterations, 16,184, 4,154, 3,403, 758, 336, 239, 129, 97, 84, 55, 17 and 6 violations, then one marker for 17 iterations, then 0.
``net11384`` was routed again from the start for pin access, as before.
Against 1.0's database: 4,063 cells added (the patch's 3,545 and the repair's 518), 2,436 removed, 0 moved, 121 resized, 3,943 fill cells added and 3,630 removed; 2,650 of 1.0's nets have new wires, and 4,063 nets are new.
The fill step then put 2,408 fill cells in 1,609 gaps.

.. list-table::
   :header-rows: 1

   * - Extracted, both corners in one session (``6_0_eco.log``)
     - Setup (SS)
     - Hold (FF)
     - TNS
   * - first version, before and after 1.0's ECO stage
     - -213.7, -155.3 ps
     - -5.5, -5.5 ps
     - -9.1, -3.3 ns
   * - second version, before and after 1.0's ECO stage (30 cells to LVT)
     - -7.9, +14.2 ps
     - +0.7, +0.7 ps
     - -0.017, 0 ns

The calibrated estimate read +11.9 ps at the end of the repair and the route gave -7.9 ps before the threshold swaps: 20 ps apart, where the first version's estimate was about 100 ps from its route.

.. image:: ../doc/images/eco1_placed.png

*The placed second version (``make eco1-picture``): 1.0's cells grey, the patch's gates red, its flops blue, macros outlined; the repair's buffers are not marked.*

A repair round on the routed ECO's own extraction (``make eco1-round2``, ``flow/eco1/resize.tcl``) was written for the case that the second version still missed. Tried on the first version's routed ECO (1 thread, beside the route), it read setup -155.3 to +2.4 ps and hold -5.5 to +0.5 ps before routing, with 65 cells added, 219 ECO cells changed and 1,166 nets to route again; its route was not run, and the second version did not need it, so it is not part of ``make signoff-eco1``.

Sign-off of the second version
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make signoff-eco1`` ran in a clone of commit ``5b51638`` (``/var/cache`` on the development machine) whose build folder carried 1.0's stage databases, copied from the folder of the 1.0 rebuild: ``release-1.0-check`` passed on all eight, and the pass then synthesized the patched copy, patched, placed, repaired, routed, filled, extracted, ran 1.0's ECO stage, built the views, ran ``signoff run signoff/cre_eco1.toml -j 8 --record``, the own checks' bad inputs and the own checks.
Its patch and every ``ECO1`` line of its apply and route logs equal those of the first run of this version, the violation counts of all 30 route iterations too (4,217 s beside the other runs), and its final netlist and DEF are the same files (SPEF and GDS differ only in their date stamps).
While it routed, the checkout moved to ``e2b06c4``, which commits the 1.1 Liberty models that this version builds (the first sign-off of this version, in the first run's folder, failed only ``rebuilt`` against the first version's models, with every other check passing) and the pictures; nothing that the pass had read or still ran changed.

**SIGNOFF PASS cre_eco1: 30 passed; not applicable: lock, antenna, levels, record** (02:25, 21 minutes at 8 jobs; excerpt in ``runs/eco1-signoff.txt``). Lock is N/A only because that folder has no lock folder beside it; ``signoff run signoff/cre_eco1.toml --only lock`` in the project passes (2 of 2).

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - 1.0
     - 1.1, first version
     - 1.1, second version
   * - setup at SS, functional mode
     - +12.8 ps
     - -155.3 ps
     - +14.2 ps (``bank_write_busy`` of selector 1 to ``candidate_older[0][1]``)
   * - hold at FF
     - +4.5 ps
     - -5.5 ps
     - +1.3 ps (``u_axi_regs.ind_write_data[57]`` to predictor bank 1's SRAM ``wd_in[57]``)
   * - ``port_skew`` on ``clk_core`` at SS (limit 58.8 ps)
     - 54.6 ps
     - 53.5 ps
     - 56.1 ps, ``u_predictor.u_sampler.queue_row[0][1]`` 56.1 ps before the mean; ``s0_data[15]`` 53.7 ps after it
   * - mean latency of ``clk_core``'s registers at SS (``sta.tsv`` of the run)
     - 401.7 ps (7,404)
     - 
     - 404.8 ps (7,530)
   * - ``port_skew`` on ``clk_axi`` at SS (limit 117.6 ps)
     - 20.1 ps
     - 21.3 ps
     - 20.5 ps
   * - worst signal slew at SS (limit 0.32 ns)
     - 0.315 ns
     - 
     - 0.305 ns, no pin over
   * - static IR drop, VDD and VSS (limit 3%)
     - 1.88%, 2.62%
     - 
     - 1.88%, 2.62%
   * - power in the workload at TT
     - 65.25 mW
     - 65.38 mW
     - 65.54 mW
   * - wire length
     - 565,721 um
     - 584,550 um
     - 586,275 um
   * - frozen: cells moved, added, removed, resized; nets rerouted (``--only frozen,goals -v`` on the same database, in the first run's folder)
     - 
     - 0; 3,895; 2,809; 144; 9,407
     - 0; 4,063; 2,436; 133; 9,441, each within its goal

The ``s0_data`` port registers of ``lookup_intake`` are no later than in 1.0 (``s0_data[15]``: 456.1 ps in 1.0, 458.5 ps in 1.1, against a mean 3.1 ps later), and no leaf of theirs took a new flop. The ``port_skew`` figure grew by 1.5 ps on the early side: ``queue_row[0][1]`` of the sampler arrives 1.3 ps later than in 1.0, and the mean moved 3.1 ps; what moved the mean (the 126 new sinks on 34 leaves, their loads, or rerouted clock wires) was not traced.

The own checks on the second version (``make signoff-eco1-own`` in the same pass):

.. list-table::
   :header-rows: 1

   * - Own check
     - Result
   * - approved cells, SLVT share (``check-cells`` on 1.1's ``6_final.v``)
     - PASS: none off the list, 0 of 66,676 standard-cell instances SLVT (R 57,252, L 9,424)
   * - scan flush of every chain (Icarus, gate level)
     - PASS, 10 of 10 chains (eight ``clk_core`` chains of 941 or 942 flops, ``clk_axi`` 312, ``clk_tb`` 20), 2,140 shift cycles
   * - four-state reset check
     - PASS, 10 of 10 checked outputs known
   * - ``clk_axi`` to ``clk_core`` latency at the exchange registers (R8)
     - PASS: -10.5 ps at SS, -8.7 ps at FF (limit 30 ps; 1.0: -8.6 and -7.8 ps)
   * - placed count against 1.0's count with the change (71,105 - 2,436 + 3,545 = 72,214)
     - PASS: 72,732, 1.007 times, ceiling 3% over
   * - release 1.0's stage databases (content digests)
     - PASS, all eight
   * - utilization, ECO form (1.0's placed figure with the change's cell area)
     - FAIL: 53.7% of the L against the specification's 53.0% starting utilization: 1.0's placed 16,439.2 um2 (52.9%) and the change's +232.1 um2 (the final cells 17,296.2 um2 against 1.0's final 17,064.0 um2). The first version read 53.5% in this form. No cell was taken out to meet it.

Every own check's bad input failed as it must (``make signoff-eco1-own-faults`` in the same pass), the new one of the utilization check's ECO form among them (a missing released placed database: ``FAIL utilization: could not run (no database at ...)``).

One-buffer trial
----------------

``make eco1-trial`` puts one buffer in front of ``u_pin_table.candidate_valid[0]``'s D pin through the same stages (6 threads, beside the sign-off run).
Its first run (before the spread placement and the fill fixes) stopped in the detailed router after 12 minutes with DRT-1231 on the same untouched pin.
Its second run (6 threads, beside the sign-off runs, started 19:37 at ``3202a08`` with the stitch step skipped for a patch without flops) placed and repaired in 46 s (2 nets changed, one released cell resized in place), routed globally in 3.5 s, and took the detailed router 4,556 s (76 minutes, 26.2 GB at its peak) through six iterations: 686, 668, 668, 13, 3 and 0 violations. Against 1.0's database it rerouted 379 of 1.0's nets for the one buffer.
With two nets changed, most of the first iteration's markers must lie in 1.0's own wires as the router reads them back (1.0's own route ended with none); the markers were not read one by one. So on this block even a one-cell ECO costs a detailed route of the whole die, about as long as the real cone's (73 minutes at 14 threads), and rips up a few hundred neighbouring nets.


Release 1.0 rebuilt
-------------------

A clean checkout of ``ceb8204`` (tag ``v1.0``) ran ``make signoff``'s stages for 1.0 in a build folder of its own: synthesis, ``grt`` (8 threads), ``route`` (14 threads), ``finish`` and ``eco`` (14 threads).
Its detailed route was stopped at 07:06 by the kernel's out-of-memory killer while the ECO's detailed route ran beside it (28.7 GB and 15.7 GB on 47 GB), and was started again alone at 08:50; it went through the same violation counts as the release run (27,166, 4,478, 3,345, 102, 11, and so on to 0), and ``eco`` ended at 10:10.
Every stage database of the rebuild holds the release run's content: the content digests of ``1_synth``, ``2_floorplan``, ``3_place``, ``4_cts``, ``5_1_grt``, ``5_route``, ``6_final_route`` and the ECO's ``6_final`` all equal those of ``runs/release-1.0.digest``, taken from the release run.
The files' bytes are not equal from global route on: ``5_1_grt.odb`` of the rebuild is 32 bytes shorter, with the same cells, nets, wires and figures (-53.2 ps, +15.0 ps, 155 hold buffers in its repair), because some internal lists come in another order.
That is why ``make release-1.0-check`` compares content (instances with master, place, orientation and status, nets with their pins, wire length and shape count, ports, die) and not the files' sha1.
``make release-1.0-check`` passes on the release run's build folder, and ``make release-1.0-check-faults`` fails a list with one digest changed (``FAIL .../3_place.odb``), as it must.
A first version of the digest read the wire length through ``getLength``, which reads as a pointer in Tcl, so the routed stages differed from session to session; it now reads ``length``.

The views, the sign-off run and the own checks of 1.0 were not run again on the rebuild, so its sign-off figures remain those of the stage-by-stage release run. The rebuild's build folder stays on the machine for the 1.1 pass to carry 1.0's stages on.

Unchanged rows
--------------

After the second version's sign-off, a case was found in which the patched RTL breaks the 1.1 bound.
A lookup's S4 row takes a clear of its set that the free write cycle wrote while the lookup was in S3 (``late_clear_way`` in ``victim_select``), because the memory read of that cycle returns the old row.
That clear is already in memory, and the lookup does not merge it, but ``row_changed`` counted it as a change, so a hit that changed nothing else still wrote its row and took its bank's cycle.
With the bank written in every other cycle, a second waiting clear of the bank lost that cycle and kept waiting for as long as the bank stayed busy.
``victim_select`` is the same in 1.0 and in the earlier patch, so both behave so. The pipeline model already compares with the row before merged clears and with the last cycle's clear applied (protocol models, Findings and decisions, rule 3), so the model and its runs are unchanged and were not run again.

The fix is one line in the RTL patch: ``row_changed`` counts only the merged clears (``s4_clear_mask``).
The interface specification (Fill complete) now says that such a clear is no change for the lookup, and marks 1.0's extra write in the release table.

The clear-order run gains ``clear_order_unchanged_hit``: bank 1 is written in every cycle but one gap (a bank 3 hit at edge 16 from its origin), a hit of set X that changes nothing comes at edge 18, and fills of X and Y (both bank 1) are taken at edges 20 and 21. The gap's cycle writes X's clear, the hit's cycle must write Y's, and PINS_USED must read no waiting clear from edge 36 on while bank 1 stays busy.

.. list-table::
   :header-rows: 1

   * - RTL
     - Run
     - Result
   * - earlier 1.1 patch
     - ``signoff run signoff/cre_eco1.toml --only bench`` in a separate clone
     - FAIL, 16 of 17 items: ``clear order: the hit of set 501 way 3 at edge 2244 changed nothing, ... yet the hit kept its write cycle: the clear of set 497 way 0, taken at edge 2247, still waited at the read from edge 2262 while bank 1 stayed busy (PINS_USED shows 1 waiting)``; the other three order checks pass
   * - release 1.0 with the testbench patch only
     - ``make eco1-bench-1.0``
     - FAIL as required, seven errors, all of the order checks, the new one among them (``the hit of set 501 way 3 at edge 1730 changed nothing ... kept its write cycle``)
   * - current 1.1 patch (``f645093``)
     - ``signoff run signoff/cre_eco1.toml --only lock,design,bench,coverage``, then ``--only mutants``
     - PASS: bench 17 of 17 (the clear-order run 1.6 s against the 40 s limit), coverage 3 of 3; mutants 28 of 30 (93.3%) and 19 of 20 (95%), survivors 8, 23 and 101 as before

``make eco1-bench-1.0`` used to search the whole bench folder for the passed-over message, and the compiled bench holds the message texts, so that search matched whatever the run printed.
It now reads the run's own log and needs both messages; on the current patch's log the same search fails, as it must.

The layout of the second version (sections above) was built from the earlier patch, so its netlist lacks this fix.

Layout of the current patch
---------------------------

The machine came up with an empty build folder, so a clone of ``01b1cba`` rebuilt 1.0's stages (``make release-1.0``, 8 threads and 14 for the route, 2 h): every stage database's content digest equals the release run's, and the detailed route went through the release run's violation counts (27,166, 4,478, 3,345, and so on to 0).
``make signoff-eco1`` then ran in the same folder at ``d6de163`` (the first start stopped at the patch for want of ``python-sat`` on the new machine; it was installed from PyPI and the pass started again); the checkout moved to ``aebf4c4`` during the route, which sets the goals from this cone, and to ``de6fd81`` before the sign-off run, which commits this version's Liberty models.
The stages are the second version's, unchanged:

.. list-table::
   :header-rows: 1

   * - Step
     - Second version (earlier patch)
     - Current patch
   * - netlist patch
     - 3,419 gates and 126 flops in, 2,436 cells out; 1,814 reuses proved
     - 3,722 gates and 126 flops in, 2,518 cells out, 396 pins reconnected; converged in six rounds, 1,813 reuses proved, 95 refuted, none undecided; 0 endpoints differ on the last draw
   * - repair before routing (calibrated estimate, SS and FF)
     - +11.9 ps setup, +0.3 ps hold, 518 cells
     - -558.6 ps setup on the estimate before it, then +12.3 ps setup and +0.3 ps hold, 587 cells, 73 released cells resized in place, 16 held at their own master, hold buffers on 2 released nets
   * - nets to route
     - 6,238
     - 6,951
   * - detailed route, 14 threads
     - 65 min, 30.4 GB
     - 43 min, 29.9 GB; 16,363, 3,382, 2,636, 385, 71, 17, 17 and 0 violations
   * - against 1.0's database
     - added 4,063, removed 2,436, moved 0, resized 121, 1.0 nets rerouted 2,650
     - added 4,435, removed 2,518, moved 0, resized 73, 1.0 nets rerouted 2,818; fill 1,679 gaps, 2,531 cells
   * - flow extraction, then 1.0's ECO stage
     - -7.9 ps, then +14.2 ps after 30 LVT swaps; hold +0.7 ps
     - -3.7 ps, then +15.7 ps after 19 LVT swaps; hold +1.3 ps

The goals follow the cone (``signoff/cre_eco1.toml``): cells added at most 4,650 (the patch's 3,848 and up to one repair cell for every five), cells removed at most 2,518, nets rerouted at most 14,000 (twice the 6,951 changed nets).

The first sign-off run inside ``make signoff-eco1`` was stopped after about five minutes: its ``rebuilt`` check compares the built models with ``views/1.1``, which still held the earlier patch's.
This version's models were committed (``de6fd81``, by ``make eco1-views-update``) and ``make signoff-eco1-run`` ran again in the same folder, alone, while the own checks of the pass ran beside it.
**SIGNOFF PASS cre_eco1: 30 passed; not applicable: lock, antenna, levels, record** (14:57, 19 minutes at 8 jobs; excerpt in ``runs/eco1-signoff.txt``). Lock is N/A only because that folder has no lock folder beside it; ``signoff run signoff/cre_eco1.toml --only lock`` in the project passes.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - 1.0
     - second version
     - current patch
   * - setup, SS, functional
     - +12.8 ps
     - +14.2 ps
     - +15.7 ps (selector 0's ``forward_recent`` to ``s5_row[53]``)
   * - hold, FF
     - +4.5 ps
     - +1.3 ps
     - +4.9 ps (estimator 2 slot-data link)
   * - ``port_skew`` ``clk_core`` SS (mean)
     - 54.6 ps (401.7 ps)
     - 56.1 ps (404.8 ps)
     - 55.7 ps (404.7 ps), ``queue_row[0][1]`` of the sampler on the early side
   * - clock-pin slew, TT
     - 26.6 ps
     - not read
     - 40.1 ps, ``u_pin_table.clear_older[0][85]``
   * - worst signal slew, SS
     - 0.315 ns
     - 0.305 ns
     - 0.315 ns
   * - IR drop VDD / VSS
     - 1.88% / 2.62%
     - 1.88% / 2.62%
     - 1.88% / 2.62%
   * - power, TT workload
     - 65.25 mW
     - 65.54 mW
     - 65.55 mW
   * - cells added, removed, 1.0 nets rerouted (goal figures)
     - 
     - 4,063, 2,436, 9,441
     - 4,435, 2,518, 10,057

The own checks in the same pass: cells PASS (0 of 66,966 SLVT), scan flush PASS (10 of 10 chains, 2,140 shift cycles), four-state reset PASS (10 of 10), R8 PASS (-10.9 ps at SS, -8.9 ps at FF), placed count PASS (73,022 against 72,435 with the change), release 1.0's digests PASS, and utilization FAIL in its ECO form (53.7% against 53%), as with the second version.
Every own check's bad input failed as it must (``signoff-eco1-own-faults``, all eight).
The clock-pin slew of 40.1 ps sits on a new age flop of ``pin_table``; it was read from the report and its leaf was not traced.
