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
     - None yet. The way stays masked while it waits, so no victim is wrong, but its reuse is delayed. Oldest-first selection is open.
     - pipeline model variant (shows the starvation)
