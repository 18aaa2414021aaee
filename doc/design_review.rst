CRE design review
=================

The plan was reviewed before design work by readers who had only the requirements and the plan, and a second reading of the plan added six cases (S1 to S6).
Each finding below has a failing case, its severity, the fix, and the test or run that covers it.
The status of each test is in the run records and the README.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A DMA pin or an in-window timer arm for set s, way w is accepted one to three cycles after a miss to set s. The miss matched the tables at S1 before the pin arrived, so S4 picks way w while the DMA engine uses its context.
     - serious
     - Pins and arms accepted since the S1 match are kept in a short history and matched late. A pin accepted at edge k protects every victim decided after edge k+1.
     - bench ``races`` (offsets 0 to 4), pipeline model
   * - R2
     - Misses to one set three or four cycles apart get the same way, because a two-cycle recent-victim window was the only guard and the pending-fill table was written after the next lookup's match.
     - serious
     - Pending fills are a bit per way in the set state, set at S4 and carried by the forwards.
     - bench ``races`` (bursts at spacings 1 to 6), ``workload``, pipeline model
   * - R3
     - With fills taking hundreds of cycles, a 33rd outstanding miss found a 32-entry pending table full and was lost or stalled the loop.
     - serious
     - The pending bit has no capacity limit. Only waiting clears use a table, and only ``fill_ready`` drops when it is full.
     - bench ``workload`` (fills delayed by up to several hundred cycles)
   * - R4
     - All resets released together: the AXI domain leaves reset long before the 256-cycle sweep ends, so an indirect write is accepted and then overwritten by the sweep. With the core reset alone, reads of logic in reset are accepted.
     - serious
     - The register file keeps its address and write readies low while the core is in reset or sweeping.
     - bench ``resets``
   * - R5
     - A timebase reset or a restart of the count changes many Gray bits at once, the core reads a time far off, expires timers early and drops timer pins.
     - serious
     - The core takes a new time only while the alive flag is high and successive samples differ by 0 or +1. A taken jump flushes the armed timers, and expiry is suspended while the time is not good.
     - bench ``time``
   * - R6
     - The core reset is asserted while the timer bank's clock gate is shut, so the synchronous reset never clocks those flops and stale timers survive.
     - minor
     - Each domain's synchronized reset is ORed into the enable of every clock gate of that domain.
     - bench ``resets`` (all slots armed, then core reset)
   * - R7
     - The locked cell ceiling is twice the planned size.
     - minor
     - No change, the ceiling guards against a runaway netlist. The placed count is reported against 50,000 at every run.
     - run table, placed count
   * - R8
     - The tree builder balances neither clock tree against the other, leaving about 200 ps of skew on every core to AXI path.
     - serious
     - The clock stage pads the ``clk_axi`` root to within 30 ps of the core tree's latency at the exchanging cells, at SS and FF.
     - latency script at every routed run, cross-domain slack in sign-off
   * - R9
     - The estimator logic was placed in the channels between the estimate macros, and every channel was also blocked.
     - minor
     - Only the gap between the backs of the two pairs is blocked.
     - first placement density map
   * - R10
     - The predictor and sampler macros sat at the inner corner, which touches no core edge.
     - minor
     - They sit on the south edge at the east end of the corner square.
     - floorplan check in CI
   * - R11
     - Hold was planned at FF only.
     - minor
     - Hold is repaired at SS and FF with a margin.
     - hold slack at both corners in every routed run
   * - R12
     - The size estimate left out about 8,600 clock tree and hold buffers.
     - minor
     - Synthesis aims near 41,000 cells and the outline counts the buffers.
     - run table, synthesized and placed counts
   * - S1
     - A fill clear waits while its bank is written every cycle. Two misses that both counted the clear as done can take the same way, and the old clear later erases the pending bit of the new fill.
     - serious
     - A waiting clear never unmasks a way by itself. It is applied only by a free-cycle masked write or by the S4 update of its set, which retires it in the same cycle, and it patches the forward registers and the lookup whose read is older than the write.
     - bench ``races``, pipeline model
   * - S2
     - With 32 contexts pinned, a 33rd pin either blocks the port, so the unpins behind it never arrive, or is dropped and its way evicted.
     - serious
     - Pins are always accepted. A pin that finds the table full increments an overflow count, unpins that match nothing decrement it, and while it is non-zero every miss returns no victim.
     - bench ``races``
   * - S3
     - The arrival difference between the ``clk_core`` and ``clk_axi`` ports in the NIC is not budgeted, so a cross-domain hold check can fail after a clean sign-off.
     - serious
     - A limit of 20 ps on the arrival difference at the ports, added to the inter-clock uncertainty for setup and hold and given to the integrator.
     - sign-off timing of the cross-domain paths, integration notes
   * - S4
     - A core reset alone leaves an accepted AXI access unanswered, and an access can be accepted in the AXI cycle in which the core reset takes effect. The write-data ready was not held at all.
     - serious
     - The address and data readies include the core-ready flag directly, and an access that waits for the core when it enters reset ends with SLVERR.
     - bench ``resets``
   * - S5
     - Hits alternating between two sets of one bank write that bank in every cycle, so fill clears for any bank wait forever behind a full clear table.
     - serious
     - No write when the row is unchanged, and a lookup of the clear's own set merges it at S4.
     - bench ``races``
   * - S6
     - Deadline order across the 16-bit wrap was undefined.
     - minor
     - Deadlines lie less than 32,768 counts ahead and are ordered by signed distance. An arm further ahead is taken as expired.
     - bench ``timers``, ``time``
   * - M1
     - A way pinned 64 times: the count saturated at 63, so the 64th pin was lost and its way could be evicted after 63 unpins. Found by the message and pipeline models.
     - serious
     - A pin that finds its way's count at 63 increments the overflow count.
     - pipeline model variant, bench ``races`` (to be added)
   * - M2
     - A clear merged at S4 and written by a free cycle at once could be applied twice, erasing the pending bit of the new fill in the next lookup. Found by the pipeline model.
     - serious
     - The next lookup of that set takes the S4 row and ignores the patch, and a merging lookup always writes its row.
     - pipeline model, bench ``races``
   * - M3
     - With many clears waiting in one bank, the free cycle takes the lowest table entry, so an old clear can wait behind newer ones for as long as new fills for that bank keep arriving. Found by the pipeline model with a table of 3.
     - minor
     - Open in release 1.0. Release 1.1 takes the oldest waiting clear of a free bank, over all four banks (see below).
     - pipeline model variants ``lowest_entry_first`` and ``fixed_bank_order`` (1.0 rules, show the starvation), run ``pipeline_fills_banks`` (1.1 rule, shows the bound), bench ``races +clear_order``

Release 1.1 change
------------------

The oldest-first rule for fill clears was read against the requirements, the plan and the proposed logic (an age matrix of the 16 entries and six registered order bits among the four bank candidates) before its RTL was written.
The reading worked the cases cycle by cycle and ran a sketch of the logic in a unit bench (2 x 400,000 cycles, random fills, busy flags, merges and resets, no error, longest wait 16 free cycles).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - Every lookup merges every waiting clear of its set at S4, so no victim ever sees a way masked by a clear that waits. A starved clear only holds a table entry, which shows as ``fill_ready`` held low and in the waiting-clears count. A test that looks at victims passes on 1.0 too.
     - minor
     - The specification states the cost as table occupancy. The test watches the count, ``fill_ready`` and merges by probe lookups.
     - bench ``races +clear_order``, which fails on 1.0 and passes on 1.1
   * - E2
     - The bound counts cycles without an S5 write, which the specification did not define at the ports, so a testbench could not count free cycles.
     - minor
     - The specification states which lookups write their bank and in which cycle, and counts the bound from the edge after acceptance.
     - bench ``races +clear_order``
   * - E3
     - A free-cycle write can take a clear that the S4 merge retires in the same cycle, while an unmerged clear of another free bank waits one more cycle.
     - minor
     - No change. The clear taken is the oldest, so the bound holds, and release 1.0 allows the same case. Excluding it would put the merge, which starts the worst path into the candidates, in front of the pick.
     - bench test "Merged clear in a free cycle", pipeline model (which leaves such a clear to the merge, a stricter rule)
   * - E4
     - 126 new flops join a routed database that has no spare cells, and chains, clock taps and hold repair come from the flow.
     - minor
     - The ECO script makes them scan flops, stitches them into the ``clk_core`` chains so that every chain stays within one flop of the others, clocks each from the nearest ungated leaf (never a leaf of the lookup port registers), and runs the released ECO stage's repair at SS and FF.
     - sign-off of ``cre_eco1`` (timing, clocks), scan flush of the ECO netlist
   * - E5
     - A hit that changes nothing, in S3 while the free cycle writes the clear of its set, counts that clear as a change and writes its row. With its bank written in every other cycle, a second waiting clear of the bank loses that cycle and waits past 16 free cycles. Release 1.0 does the same.
     - serious
     - Only merged clears count as a change, so the row is compared with the one before merged clears, with the last cycle's clear applied, as the pipeline model does.
     - bench ``races +clear_order`` (``clear_order_unchanged_hit``), which fails on 1.0's RTL and on the earlier patch

E5 was found after the second version of the ECO had signed off, not in the reading before the RTL.

Closure changes
---------------

The changes for the next pass were read against the requirements and the plan: the narrower outline, the notch edge strips, the macro clock plan, the scan order by clock gate and the macro grid pitch.
None of them had been run when this section was written.
Figures come from pass 2's global-route database (``5_1_grt.odb``), its routed DEF, the ASAP7 technology LEF and ``scripts/bump_points.py``, which gives the same 200 feed points for the old and the new outline.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The L loses 1.5%, but all of the cut falls on the south-east arm. Each estimate channel narrows from 18.144 to 16.416 um (9.5%). In pass 2 the two channels held 829 and 719 um2 of cells, 54.4% and 47.2% of their area, with 1,701 and 2,314 hold buffers. The same cells give 60.1% and 52.2% in the new channels. The outline is 37.8 um2 under the locked 42,700 um2 and the notch is now exactly half the width, so the arm cannot widen again.
     - minor
     - No change to the outline. Any relief for the arm must come from inside it, chiefly from the write-data hold buffers that C5 is meant to remove.
     - cell density of each estimate channel on the first placement and after hold repair, against 70%
   * - C2
     - The east edge moves from 223.776 to 219.456 um and the notch's vertical edge from 110.592 to 109.728 um, so the notch that holds the context data banks is 3.456 um narrower and every pin on the notch's horizontal edge moves. A top floorplan built from pass 2's abstract will overlap the block. The new ``[[rebuilt]]`` items name ``views/cre.lef`` and ``views/cre_*.lib``, which are not in the checkout.
     - serious
     - State the new outline and notch in the integration notes, and commit the LEF and Liberty views from the first routed run of the new outline.
     - sign-off ``rebuilt`` check, integration notes
   * - C3
     - The notch edge strips leave one M3 track open between the strip and the vertical notch edge. M3 has only the 18 nm minimum spacing and no width rule, so the M3 track 45 nm inside the edge is legal, 18 nm from the strip and 36 nm from the notch. A VIA34 there puts its M4 landing 25 nm from the notch, where M4 needs 72 nm. This is the rule of pass 2's marker. There, ``victim_ready`` ran on the M5 track 84 nm inside the edge, and the 46 nm M4 landing of its VIA45 ended 61 nm from the notch. The M5 strip now closes that track.
     - serious
     - On M3 along the vertical edge, extend the blockage from the notch edge to 96 nm. M3 spacing does not depend on width, so a wide blockage costs nothing there. Keep the narrow strips on M4 to M7.
     - sign-off routing and DRC on the next pass, and a search of the routed DEF for vias within 96 nm of a notch edge
   * - C4
     - The strips stop at the notch's inner corner. The horizontal-edge strips start at the corner's x and the vertical-edge strips at its y. A VIA45 on the M5 track 84 nm west of the corner and one M4 track below it can leave its M4 landing 71 nm from the notch corner, measured diagonally, next to ``clk_core``, ``rst_core_n`` and the inner lookup pins.
     - minor
     - Extend each strip 96 nm past the inner corner.
     - sign-off routing and DRC markers within 1 um of the inner corner
   * - C5
     - The macro clock plan matches latencies at SS only, on placement parasitics. Hold is repaired and signed off at SS and FF (R11), and the write-data hold that the plan targets is checked against a typical-only SRAM model. BUFx12 delay buffers and a move up the branch need not keep the same offset at FF or after extraction. An earlier SRAM clock also removes useful skew from the write path, where pass 2's worst setup path (-69.5 ps, estimator 3 queue head to SRAM write data) ends.
     - serious
     - Keep the plan but report, for each macro, its clock latency minus the mean latency of its registers at SS and FF on extracted parasitics, as the R8 check does for ``clk_axi``. Mark these figures as estimates because they rest on the typical SRAM model.
     - per-macro latency report at SS and FF, hold buffers on SRAM data pins, setup and hold at SRAM pins in sign-off
   * - C6
     - ``cre::macro_registers`` does not filter the registers by clock, and the plan runs before the ``clk_axi`` root is padded (96.6 ps early at SS in pass 2). If any ``clk_axi`` register reaches a macro pin through the register file's indirect access, the mean moves early. Hanging a macro buffer on a higher tree net also loads that net and shifts the registers below it, but the target mean is not computed again.
     - minor
     - Take only ``clk_core`` registers, or run the plan after the padding, and compute the mean again after a move.
     - the plan's log line (register count and min to max latency per macro), ``check-clocks`` and clock-pin slew after the tree
   * - C7
     - The plan names its delay buffers ``cre_macro_clkdelay_N``. No kind in ``count_by_kind.tcl`` matches that name, and the script fails on instances of unknown kind, so ``make count-by-kind`` fails on the first database where the plan adds a delay buffer.
     - minor
     - Add the prefix to the clock-tree kind.
     - ``make count-by-kind`` on the new ``4_cts.odb``
   * - C8
     - Each clock gate's flops start their own serpentine at the west end of their lowest stripe, wherever the previous gate's flops ended, so the links between gates span both groups. Most of the rise in scan wire from about 15 to 30 mm comes from these links. Long scan-input nets add slew where pass 2's worst remaining slew already was (0.333 ns on an estimator scan input).
     - minor
     - Begin each gate's flops at the end nearest the previous flop, reversing the serpentine where that is shorter. Chain lengths are unchanged, because the split by location comes first.
     - scan wire length, hold buffers on scan inputs against pass 2, sign-off slew, ``make scan-flush`` on the routed netlist
   * - C9
     - The 2.16 um pitch is set on the default macro grid, so it applies to all eleven macros, not only to the register files. Each 16.72 um RAM gets about eight strap pairs instead of three, and the straps cover 11.1% of M5 over every macro, up from 4.4%. The drop it targets is 0.54% above the cells around it, at a register file 25 um from the nearest VSS bump row. The bumps do not move with the new outline.
     - minor
     - Put the register files on a grid of their own (``define_pdn_grid -macro -cells``) with the fine pitch and keep 5.4 um on the RAMs, unless global route shows no loss over the RAMs.
     - sign-off ``ir`` per rail on the next pass, global-route usage over the macros and pin access at the macro channels

Pass 3 ran before these findings were acted on, with the flow of commit ``e0caf45``.
C7 is fixed in ``count_by_kind.tcl``.
The fixes for C3, C4, C6 and C8 were tried together in the global-route trial ``c2`` of the same outline, which stopped with three overflows in the channel below the inner corner (``GRT-0116``), so they are not in the flow yet.
C1, C2, C5 and C9 are judged on pass 3 in its run record.
