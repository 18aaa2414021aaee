Third pass: closure by cause
============================

Pass 3 is the flow of commit ``e0caf45`` on the frozen RTL. It first ran as the trial variant ``c1`` up to global route, and then, as release 1.0, from an empty ``build/`` through every stage of ``make signoff`` in its ``base`` variant, which repeated ``c1`` exactly up to global route (the same 1,470 tree hold buffers, -53.2 ps and +15.0 ps, 71,105 placed instances).
The stages ran one after another with the targets that ``make signoff`` calls (synthesis, placement, tree and global route with 8 threads, detailed route, final report and ECO with 14), and the ECO, views and sign-off were run again as their scripts were corrected; each run below names its commit.
Each change below answers a cause found in pass 2's reports; the figures before come from pass 2 (flow commit ``afa834b``).

Causes and changes
------------------

Outline
~~~~~~~

The locked limits now carry a goal of at most 42,700 um2 for the die.
The outline is 219.456 x 194.4 um (42,662 um2) with a 109.728 x 97.2 um notch, exactly a quarter.
The core L is 31,049 um2, and ``make check-utilization`` reads 52.9% on pass 3's ``3_place.odb`` against the 53% limit.
The cut falls on the south-east arm: each estimate channel narrows from 18.1 to 16.4 um (design review C1).

Hold buffers
~~~~~~~~~~~~

Pass 2 had 7,967 hold buffers. Every one was traced to the path it serves on pass 2's routed database with the sign-off SPEF at FF:

.. list-table::
   :header-rows: 1

   * - Cause
     - Buffers
     - Median capture minus launch latency
   * - scan shift paths (SI pins)
     - 3,917
     - 1.6 ps
   * - SRAM input pins
     - 3,656
     - 24.0 ps
   * - input ports
     - 264
     - 
   * - ``clk_axi`` to ``clk_core``
     - 90
     - -9.4 ps
   * - between clock-gate branches, functional
     - 33
     - 57.7 ps
   * - other
     - 7
     - 

No shift link between two flops on one clock leaf had a buffer (3,056 links).
Links between flops behind different clock gates carried 3,216 buffers on 2,406 links, and gated to ungated links 556 on 376: such flops share only the top of the tree, so the 5% derates act on about 200 ps of unshared latency with no pessimism removed.
The chains were ordered by location only.
``cre::chain_order`` (``flow/scan.tcl``) now keeps each clock gate's flops together within a chain, the gates in serpentine order of their centres; on pass 2's placement this cuts the gate crossings on ``clk_core`` from 2,789 to 199 and doubles the scan wire (15 to 30 mm, half perimeter sum).

The SRAM input buffers come mostly from the macro models' 50 ps hold time, and partly from the macro clocks arriving after the registers that launch their data.

Macro clock plan
~~~~~~~~~~~~~~~~

Pass 2's worst setup path, estimator 3's write-queue head to its SRAM's ``wd_in[48]``, crossed eight hold buffers (about 240 ps at SS), and its SRAM was clocked after most of the registers around it.
On pass 2's sign-off SPEF at SS the estimate SRAMs were clocked 24 to 56 ps after the mean of the registers that launch their inputs and capture their outputs.
``cre::plan_macro_clocks`` (``flow/clock_procs.tcl``) now moves each macro's clock buffer up its branch to the level whose latency, on placement parasitics at SS, lies nearest that mean, or adds a delay buffer where that brings it nearer.
In pass 3's tree (``4_1_cts.log``):

.. list-table::
   :header-rows: 1

   * - Macro
     - Before the plan
     - After
     - Registers' mean
   * - estimator 0 SRAM
     - 449.7 ps
     - 409.5 ps
     - 409.6 ps
   * - estimator 1 SRAM
     - 502.0 ps
     - 391.3 ps
     - 405.9 ps
   * - estimator 2 SRAM
     - 540.7 ps
     - 434.1 ps
     - 420.5 ps
   * - estimator 3 SRAM
     - 553.6 ps
     - 456.2 ps
     - 432.4 ps
   * - victim selectors 0 to 3
     - 485.5 to 493.8 ps
     - 431.6 to 448.3 ps
     - 414.0 to 418.1 ps

Hanging an SRAM's buffer on a level-2 net loads that net and makes the registers below it later; the plan does not compute their mean again (design review C6).

Estimates against extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Pass 2's flow log read +20.2 ps after the repair at global route, and sign-off read -69.5 ps.
Re-timing the ``5_1_grt.odb`` that the stage wrote gave -49.0 ps under the flow's own estimate: the stage's hold buffers, legalization and route patches after the repair lost 69 ps, and the estimate against extraction only 20.5 ps on the worst endpoint, as in pass 1 (21 ps).
On the 200 worst SS endpoints the extraction was 6.2 ps worse on average (-46 to +12); data nets had 1.01 times the estimated capacitance and 1.17 times the wire delay, clock nets 0.94 and 0.88.
A per-layer fit of 681 data nets (capacitance 98 to 129% and resistance 67 to 101% of the platform's values) made the estimate 13.7 ps pessimistic on average and still 12.9 ps optimistic on the worst endpoint, so the layer values stay as the platform sets them.
The stage now prints its slack after it writes the database (``flow/grt_report.tcl``), which is the figure in the run table.

Notch edge
~~~~~~~~~~

Pass 2's one routing marker was an M4 via landing of ``victim_ready`` 61 nm from the notch obstruction, which the router treats as wide metal (72 nm).
The database already holds an obstruction of its own over the notch for the L die (it cannot be removed), and giving ours a design-rule width changed nothing in the router's check.
Pass 3 adds 24 nm routing strips 72 to 96 nm inside each notch edge on every routing layer that runs along it.
The design review found an M3 track that stays open between strip and edge (C3) and a gap at the inner corner (C4); those fixes were not in pass 3.

Static drop
~~~~~~~~~~~

Pass 1's worst VSS drop (3.04%) was at the north-east register file itself, 0.5% above the cells around it, which its two M5 straps per net feed.
The macro grid's M5 pitch is 2.16 um instead of 5.4 um.
Sign-off's own drop script, run on the placed databases with pass 1's power: 3.02% with the old grid on pass 2's placement, 2.60% with the new one on pass 3's.

Runs
----

.. list-table::
   :header-rows: 1

   * - Stage
     - c1 (pass 3)
     - c2
   * - Tree: hold buffers
     - 1,470 (pass 2: 7,440)
     - 842
   * - Global route: overflow
     - 0
     - 3 (GRT-0116), stopped
   * - Global route: setup, hold as written
     - -53.2 ps, +15.0 ps, TNS -0.80 ns
     - 
   * - Placed instances at global route
     - 71,105 (pass 2: 75,328)
     - 

Variant ``c2`` added the design review's fixes C3, C4, C6 and C8 (strips to the edge on M2 and M3 and past the inner corner, registers of the macro's own clock only, each gate's flops entered from the nearer end, each level up timed).
Its global route ended with three overflows in the channel below the inner corner, among the estimators' nets, so pass 3 went on with ``c1``.

Pass 3's worst path at global route runs from estimator 3's ``s2_lane[3]`` to estimator 2's ``s3_reuse_estimate[6]``: launch at 535.6 ps, capture at 381.9 ps (placement estimate), a skew of 154 ps.
The launch branch passes ``clknet_2_3_0``, on which the plan hung three estimate SRAMs, and two of its buffer stages below take 92 and 100 ps on the M3 wire estimate.

Detailed route
--------------

The route of pass 3 ran with 14 threads, with only single-thread timing sessions beside it: 1 h 08 min, 29.0 GB at its peak.
It left 27,166 violations after the first iteration, then 4,478, 3,345, 102 and 11, and 2 from the sixth iteration to the last but one, which cleared them: none at the end.
Wire 565,720 um (pass 2: 546,641), 764,189 vias; no antenna violation.
No marker lies at the notch edges (sign-off ``routing`` below), so the notch edge strips cured pass 2's M4 marker without the review's C3 and C4.

On the flow's final extraction, read for each corner, the routed database timed at setup -40.3 ps (TNS -0.71 ns) and hold -4.3 ps.
Global route had written -53.2 ps and +15.0 ps with the flow's own margins, so extraction came out 13 ps better for setup than the global-route estimate, where pass 2 lost 20 ps (class 2 of the estimates above).
Hold fell from +15.0 to -4.3 ps, on shift and slot-row inputs inside the estimator slots at FF.

ECO
---

``make eco`` swaps cells in place on the routed database with its extraction, so no wire changes (``flow/eco.tcl``).
Each swap keeps the cell's outline and pins. The stage stops if any instance moved, was added or changed its outline.

The first ECO read a path's pins in the wrong order. OpenSTA lists them from the endpoint back to the clock source, and the script took the launch clock tree for the data path: 300 swaps, many of them clock buffers (``clkbuf_0_clk_core_regs`` among them), setup +13.3 ps and hold -5.9 ps.
That moves every register below each swapped buffer, so the result was not kept.
The script now takes the cells from the startpoint to the endpoint only, and stops if the startpoint is not on the path.
It swaps RVT cells of every setup path under 5 ps to LVT and takes a swap back where a hold path then misses.

Hold was tried three ways:

- RVT for LVT on the failing hold paths. They held no LVT cell.
- The hold buffer HB2xp67 for a BUFx2 of the same outline, where every access point that the router chose on the BUFx2's pins lies inside the HB2xp67's pins. Extraction of that result left three of the four swapped cells' pins off their nets (partly annotated drivers in the timing-model session of ``make views``), so the swap was dropped.
- LVT for the buffer that drives the capture register's clock pin. This is what closed it.

Sign-off of the result without the third step (run 1 below) left one hold miss at FF, and three port registers of ``clk_core`` too late:

.. code-block:: text

   fail hold/func/FF: -0.00426 ns (at least 0), g_estimator[2].u_estimator.g_slot[3].slot_data[13]$_DFF_P_/QN to g_estimator[2].u_estimator.g_slot[3].slot_data[10]$_DFF_P_/SI; 1 of 16980 endpoints miss
   fail port_skew/func/SS/clk_core: 0.059342 ns (at most 0.0588), u_lookup_intake.s0_data[35]$_DFFE_PP_/CLK at 0.4611, mean 0.4018; 3 of 303 port registers over

The hold miss is a shift link inside one estimator slot, captured through ``cre_clksplit_150``.
That is a copy of a leaf buffer that the clock stage's leaf split (``cre::split_clock_leaves``) placed 51 um from its parent driver for two flops, so the stage takes 103 ps at FF and the capture clock arrives 91 ps after the launch clock of the same gated tree.
The ECO now gives the capture register's clock driver its LVT twin (hold -4.3 to +7.4 ps there), and likewise the clock driver of each functional port register that lies within 3 ps of the 5% limit from its clock's mean latency, which it takes from the SDC's own ``clock_arrival`` helper.
Each such swap stays only where that pin gains, setup stays at or above zero and the worst hold slack does not drop.
The long leaf copies are a fault of the clock stage, which the next pass should fix there: a leaf copy should not stand farther from its parent than the span it serves.

.. list-table::
   :header-rows: 1

   * - Flow's final extraction, both corners
     - Routed
     - First ECO (clock tree swapped)
     - ECO, run 1
     - ECO, release
   * - setup WNS
     - -40.3 ps
     - +13.3 ps
     - +12.8 ps
     - +12.8 ps
   * - setup TNS
     - -0.71 ns
     - 0
     - 0
     - 0
   * - hold WNS
     - -4.3 ps
     - -5.9 ps
     - -4.3 ps
     - +0.3 ps
   * - cells swapped
     - 
     - 300
     - 286 to LVT
     - 286 to LVT for setup, 2 capture clock drivers, 3 port register clock drivers
   * - pins over the slew limit
     - 0
     - 0
     - 0
     - 0

Sign-off
--------

``signoff run signoff/cre.toml -j 14 --record`` ran twice on pass 3.
Run 1 (22:03) judged the ECO result without the clock-driver steps, with the pending row of the hold miss:

.. code-block:: text

   SIGNOFF FAIL cre (not signed off): 28 passed; failed: clocks; open: slack; not applicable: frozen, antenna, levels, record

Run 2 (23:04, configuration and empty pending list of ``6a93acd``, ECO of ``daaf3db``) judged the release:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 186 s
   PASS  clocks       22 of 22 items passed, 513 s
   PASS  routing      6 of 6 items passed, 680 s
   PASS  drc          3 of 3 items passed, 771 s
   SIGNOFF PASS cre: 30 passed; not applicable: frozen, antenna, levels, record

.. list-table::
   :header-rows: 1

   * - Class
     - Pass 2 (sign-off)
     - Pass 3 (release sign-off)
   * - setup, functional, SS
     - -69.5 ps, 17 endpoints
     - +12.8 ps
   * - hold, FF
     - -7.4 ps (SS), one scan input
     - +4.5 ps
   * - hold buffers
     - 7,967
     - 3,246
   * - signal slew over 0.32 ns at SS
     - 11 pins
     - none (worst 0.315 ns)
   * - routing markers
     - 1 (M4 spacing at ``victim_ready``)
     - 0
   * - static drop, VDD and VSS
     - 3.04% on VSS (pass 1)
     - 1.88% and 2.62%
   * - placed instances at global route
     - 75,328
     - 71,105
   * - die area
     - 43,502 um2
     - 42,662 um2

The worst paths of each mode at SS and FF are in ``runs/pass-3`` (``scripts/path_excerpts.py`` on run 2's reports).
Sign-off's hold figure at FF equalled the ECO session's before the clock-driver steps (-4.26 ps both), and its setup figure equalled it throughout (+12.8 ps); after them the session read +0.3 ps and sign-off +4.5 ps. The session times both corners at once with the SDC as the flow writes it, sign-off one corner at a time; the 4.2 ps between them were not traced.
The flow's final SPEF equalled each of sign-off's three but for the date line.
Power at TT in the workload is 65.25 mW, 54.0 mW of it the SRAMs' stated power.

Own checks
----------

After run 2, ``make signoff-own-faults`` and ``make signoff-own``:

.. code-block:: text

   ==== whole pass: results
   SIGNOFF PASS cre: 30 passed; not applicable: frozen, antenna, levels, record
   signoff-own-faults: PASS check-cells-faults, scan-flush-faults, xcheck-faults, check-utilization-faults,
                       check-clocks-faults, check-count-faults, views-faults
   signoff-own: PASS check-cells, scan-flush, xcheck, check-utilization, check-clocks, check-count
   SLVT share: 0 of 65049 standard-cell instances, 0.00% (limit 28%; fill, tap and decap cells not counted)
   scan-flush: PASS 10 of 10 chains, 2108 shift cycles, icarus, 233 s
   xcheck: PASS 10 of 10 checked outputs known, 29 s
   PASS utilization: 52.9% of the core L (standard cells without taps and fillers, and macros), limit 53.0%
   PASS clock_latency_difference SS: clk_axi minus clk_core, mean latency at the exchange registers: -8.6 ps, limit +-30 ps
   PASS clock_latency_difference FF: clk_axi minus clk_core, mean latency at the exchange registers: -7.8 ps, limit +-30 ps
   PASS instance_count: 71105 placed instances, 1.000 times the estimate of 71100, ceiling 73233 (3.0% over the estimate)

Macro clock pins against the registers that launch their inputs or capture their outputs, on extracted parasitics (``make check-clocks``, latency midway between early and late, in ps):

.. list-table::
   :header-rows: 1

   * - Macro
     - SS clock
     - SS registers' mean
     - SS difference
     - FF clock
     - FF registers' mean
     - FF difference
   * - estimator 0 SRAM
     - 406.7
     - 396.3
     - +10.5
     - 222.0
     - 206.6
     - +15.4
   * - estimator 1 SRAM
     - 386.7
     - 391.2
     - -4.5
     - 218.6
     - 211.5
     - +7.2
   * - estimator 2 SRAM
     - 397.3
     - 407.0
     - -9.7
     - 227.3
     - 224.2
     - +3.1
   * - estimator 3 SRAM
     - 399.1
     - 419.2
     - -20.1
     - 229.1
     - 235.8
     - -6.8
   * - victim select 0 register file (write clock)
     - 382.0
     - 402.6
     - -20.7
     - 205.0
     - 215.0
     - -10.1
   * - victim select 1 register file (write clock)
     - 382.4
     - 402.1
     - -19.7
     - 205.5
     - 214.5
     - -9.0
   * - victim select 2 register file (write clock)
     - 405.4
     - 406.1
     - -0.8
     - 213.0
     - 215.7
     - -2.8
   * - victim select 3 register file (write clock)
     - 405.0
     - 410.5
     - -5.5
     - 212.6
     - 217.5
     - -4.8
   * - predictor bank 0 SRAM
     - 370.0
     - 400.5
     - -30.5
     - 194.9
     - 212.1
     - -17.1
   * - predictor bank 1 SRAM
     - 400.1
     - 404.9
     - -4.9
     - 215.3
     - 216.1
     - -0.8
   * - sampler register file (write clock)
     - 352.3
     - 354.9
     - -2.6
     - 189.9
     - 189.8
     - +0.1

The read clocks of the register files lie within 0.6 ps of their write clocks.

Design review findings on pass 3
--------------------------------

- C1: the estimate channels routed without overflow or marker; their density was not measured.
- C2: the integration notes give the new outline and notch, and the LEF and timing models of pass 3 are committed under ``views/``; sign-off's ``rebuilt`` check passed.
- C5: the table above is the report that C5 asks for. Every SRAM clock pin lies within -30.5 to +10.5 ps of its registers' mean at SS and -17.1 to +15.4 ps at FF, and sign-off setup and hold at the SRAM pins pass. These figures rest on the typical-only SRAM model.
- C9: sign-off drop is 2.62% on VSS with the finer macro grid on all eleven macros, so the register files did not need a grid of their own. Global-route usage over the RAMs was not measured.
