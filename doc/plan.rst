CRE implementation plan
=======================

The context replacement engine (CRE) picks the victim way for every miss of the NIC context cache (4,096 connection contexts, 8-way over 512 sets).
The tag pipeline sends one lookup per cycle, and for a miss the engine returns a victim within 6 cycles.
The engine keeps per-set replacement state, per-connection reuse estimates, a sampled re-reference predictor and a table of timer and DMA pins.
It is hardened flat in ASAP7 as one level, ``cre``, at 850 MHz on the yield-approved cell list.

The ports and registers are specified in the interface specification, and the unit boundaries in the unit document.
This plan covers the structure, clocking, memories, floorplan, power grid and test structures, and derives the sizes and margins.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Copies
     - Job
   * - lookup intake
     - ``lookup_intake``
     - 1
     - port register, stage registers, epoch, sweep, victim queue and port
   * - victim selector
     - ``victim_select``
     - 4
     - one per set-state bank, the one-cycle update loop
   * - pin table
     - ``pin_table``
     - 1
     - DMA pins with counts, fill clears waiting for a write cycle
   * - estimator
     - ``estimator``
     - 4
     - one per estimate bank, write-back queue and two first-order filters
   * - predictor
     - ``predictor``
     - 1
     - signature, 16K two-bit counters, insertion value, sampler and training
   * - timer tree
     - ``timer_tree``
     - 1
     - ``TIMER_SLOTS`` slots, window pins, min-deadline tournament tree
   * - time crossing
     - ``time_sync``
     - 1
     - Gray count capture, synchronizers, acceptance rule
   * - register file
     - ``axi_regs``
     - 1
     - AXI4-Lite slave, control, counters, indirect access

Memories, clock gates, synchronizers and reset synchronizers sit behind wrapper modules (``ram_estimate``, ``ram_set_state``, ``ram_predictor``, ``ram_sampler``, ``cre_clock_gate``, ``cre_sync2``, ``cre_reset_sync``).

Pipeline
--------

A lookup accepted at core edge 0 passes these stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - S0
     - intake register next to the lookup pins
   * - S1
     - estimate read issued, DMA pin table and timer slots matched against the set
   * - S2
     - estimate data with write-back forwards, tag check, filters
   * - S3
     - signature and predictor read for a miss, set-state read, late pins and arms and waiting clears matched
   * - S4
     - forwards, clear merge, masks, search, ageing and insertion, new row and victim registered
   * - S5
     - set-state write, victim at the port

The S4 loop is the critical path.
Its result register feeds the next lookup of the same set through a forward multiplexer, and a second forward covers the write one cycle older, so back-to-back lookups to one set need no stall.
The search is written as parallel compares of each way against each re-reference level, because the approved list withholds the tall complex gates that a chain of maximum selects would use.

Pending fills are a bit per way in the set state, so the number of outstanding fills has no limit.
A fill complete clears the bit by a masked write in a cycle that no lookup of its bank writes, or by a merge into the S4 update of its set.
Both paths retire the clear in the cycle that applies it, and the clear also patches the forward registers, so no later full-row write can restore a stale pending bit or erase a newer one.

The victim queue holds 8 victims. With a miss decided at edge 5 and the port register loaded at that edge, the uncontended latency is 5 cycles, one inside the limit of 6.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Relation
   * - ``clk_core``
     - 1,176 ps
     - main clock, all engine logic and the 11 memories
   * - ``clk_axi``
     - 2,352 ps
     - ``clk_core`` divided by two in the NIC clock controller, declared as a generated clock, timed with the core as one synchronous pair
   * - ``clk_tb``
     - 6,400 ps
     - asynchronous, crossed only through two-stage synchronizers

Paths between ``clk_core`` and ``clk_axi`` are timed over one core period.
The two trees come from separate ports and the tree builder balances neither against the other, so after both trees are built the clock stage pads the ``clk_axi`` root until its mean latency at the register file is within 30 ps of the core tree's latency at the cells it exchanges data with, at SS and FF.
A project script measures the difference, and the integration notes give both latencies.

The two clock ports also arrive over separate branches of the NIC tree.
We allow 20 ps of arrival difference between ``clk_core`` and ``clk_axi`` at the ports, add it to the inter-clock uncertainty for setup and hold, and give it to the NIC integrator as a limit to check.

Each reset passes a two-stage synchronizer and then acts synchronously, because no ASAP7 scan flop has an asynchronous reset.
Each domain's synchronized reset is ORed into the enable of every clock gate of that domain, so gated flops see the reset.
A reset is held for at least 8 cycles of its own clock: 2 for the synchronizer, 1 for the synchronous clear, and margin for the AXI interlock, which must see the core-ready flag fall before the core logic is cleared.

Modes are ``func`` and ``shift``. In ``shift`` every clock runs at 10 ns, ``scan_en`` is 1 and every clock gate is open through its test enable.

Timing budgets
--------------

Port budgets count from the mean clock arrival at the port registers, and every port has a register next to its pin.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Outside delay
     - Left inside
   * - lookup
     - core
     - 470 ps
     - 706 ps less uncertainty
   * - victim
     - core
     - 530 ps
     - 646 ps
   * - DMA, fill
     - core
     - 640 ps
     - 536 ps
   * - timer
     - core
     - 590 ps
     - 586 ps
   * - AXI4-Lite
     - AXI
     - 1,180 ps
     - 1,172 ps
   * - time count
     - timebase
     - 2,000 ps
     - 4,400 ps

Setup is timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV, 35 ps setup and 8 ps hold uncertainty.
The memories have a typical view only, so their arcs take a 10% derate and every figure that rests on them is an estimate.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Copies
     - Macro
     - Size
     - Use
   * - 4
     - ``fakeram_256x128``
     - 16.72 x 84 um
     - estimates, four 32-bit entries a row
   * - 4
     - ``fakeregfile_128x64``
     - 8.36 x 33.6 um
     - set state, one set a row
   * - 2
     - ``fakeram_256x64``
     - 16.72 x 42 um
     - predictor, 32 two-bit counters a row
   * - 1
     - ``fakeregfile_64x64``
     - 8.36 x 28 um
     - sampler history

The macros occupy 8,362 um2. Their read data arrive 218 ps after the clock.
The shipped register-file models have the wrong ports, so the project has its own behavioural models with the LEF pins.

Floorplan
---------

The outline is an L. Its notch, at the north-east corner, takes a quarter of the bounding rectangle and holds the context data banks, so nothing is placed or routed there.
The first estimate of cell area was 7,000 um2 (10,000 scan flops and 40,000 gates).
With 8,362 um2 of macros at 53% utilization the L needs 29,000 um2, a bounding rectangle near 215 x 180 um with a 114 x 85 um notch.
The outline is recomputed from the first synthesis, and the figures in force are in the flow's floorplan script and the run records.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - south-east arm, under the notch
     - four estimate macros flush with the south edge in two facing pairs, estimator logic in the channel of each pair, lookup intake and victim queue along the notch edge next to their pins
   * - corner square
     - predictor and sampler macros flush with the south edge at its east end, register file west of them
   * - west leg
     - timer slots and tree along the west edge, set-state macros and victim selectors next to the notch's vertical edge, pin table beside the DMA and fill pins

Macros keep R0 or MY so that their pins (all on one side, on M4) face a logic channel, stand at least 10 um apart and sit flush with a core edge.
Only the gap between the backs of the two estimate pairs gets a soft placement blockage.
The tree's compare and select logic is the densest region, so the west leg is kept wide enough that its local density stays under 70%.

Pins are placed by edge: lookup and victim on the notch's horizontal edge (M5), DMA and fill on its vertical edge (M4), timer and time count on the west edge (M4), AXI4-Lite and scan on the south edge (M5).
Signals route on M1 to M7, and M8 and M9 carry power.

Power grid
----------

The grid uses the followpin rails, M5 and M6 straps that also cross the macros' M4 supply pins, and an M8 and M9 mesh.
For the static drop analysis the package bumps are modelled over the block on a 50 um pitch for each rail, the VSS bumps offset by half a pitch from the VDD bumps, each bump feeding the M9 straps under its 16 um pad.
The limit is 3% of the supply for each rail.

Test structures
---------------

Full scan uses ten chains: eight on ``clk_core``, one on ``clk_axi`` and one on ``clk_tb``, so no chain crosses a domain.
Flops are swapped to ``SDFH`` after the floorplan and stitched by location after global placement.
Clock gates are ``ICG`` cells behind a wrapper with ``scan_en`` on their test enable, on the timer slot bank, each estimator queue, the sampler and the register file.

Sizing
------

The timer slot count ``TIMER_SLOTS`` moves the size most. It is set within 48 to 80 at the first synthesis to come nearest 50,000 placed instances, and the pinning capacity follows it.
The placed count includes the clock tree and the hold buffers that appear after synthesis (about five for each macro input and one for every four scan flops), so synthesis aims near 41,000 cells.
