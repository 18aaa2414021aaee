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

Each reset passes a synchronizer of its own clock and then acts synchronously, because no ASAP7 scan flop has an asynchronous reset.
The core reset's synchronizer has four stages, and its second stage warns the register file two core cycles before the core logic is cleared. ``rst_axi_n`` and ``rst_tb_n`` pass two stages.
Each domain's synchronized reset is ORed into the enable of every clock gate of that domain, so gated flops see the reset.
A reset is held for at least 8 cycles of its own clock. For the core that is 4 for the synchronizer, 1 for the synchronous clear, and margin for the AXI interlock, which must see the core-ready flag fall before the core logic is cleared. The two-stage domains need 3 of the 8.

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

The timer slot count ``TIMER_SLOTS`` moves the size most, and the pinning capacity follows it.
It was to be set within 48 to 80 at the first synthesis to come nearest the specification's estimate of about 50,000 placed instances, with synthesis aiming near 41,000 cells.
The flat synthesis of passes 1 and 2 gave 62,118 cells at 48 slots, the lowest value allowed, so we correct the estimate from the measured databases below.
No unit is padded or cut to meet either figure.

Cells by unit
~~~~~~~~~~~~~

A synthesis that keeps every module shows where the cells go (variant ``count`` of ``make flow-count``, flow commit ``6964ca4``, 48 slots, the same RTL as pass 2).
It has 67,506 cells, 6,562 of them buffers, against 62,118 for the flat synthesis, because nothing is optimized across module boundaries.
The table therefore gives each unit's share, not its placed count. Macros are left out.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Cells
     - Flops
   * - timer slots and window pinning (96 clock gates among them)
     - ``timer_tree``
     - 16,320
     - 1,747
   * - tournament tree
     - ``timer_min_tree``
     - 5,104
     - 334
   * - estimators, four
     - ``estimator``
     - 15,192
     - 2,440
   * - victim selectors, four
     - ``victim_select``
     - 9,145
     - 620
   * - pin table
     - ``pin_table``
     - 8,517
     - 1,157
   * - predictor and sampler
     - ``predictor``
     - 4,083
     - 418
   * - register file
     - ``axi_regs``
     - 3,079
     - 311
   * - event counters
     - ``event_counters``
     - 2,618
     - 416
   * - lookup intake
     - ``lookup_intake``
     - 1,540
     - 338
   * - time crossing
     - ``time_sync``
     - 665
     - 107
   * - top level and reset synchronizers
     - ``cre``
     - 1,243
     - 12
   * - total
     -
     - 67,506
     - 7,900

The timer slots and their tournament tree take 21,424 cells, nearly a third of the block.

Placed instances by kind
~~~~~~~~~~~~~~~~~~~~~~~~

``make count-by-kind`` counts the placed instances of each database by the flow step that made them, from their names.
The figures below are from pass 2 (flow commit ``afa834b``).
Detailed route adds only fillers and decaps, which are not counted, so the routed database has the global-route count.

.. list-table::
   :header-rows: 1

   * - Kind
     - Placed (``3_place``)
     - Clock tree (``4_cts``)
     - Global route (``5_1_grt``)
     - Routed (``6_final``)
   * - logic from synthesis (7,736 scan flops among them)
     - 55,803
     - 55,803
     - 55,803
     - 55,803
   * - clock gates from synthesis
     - 114
     - 114
     - 114
     - 114
   * - placement repair buffers
     - 3,287
     - 3,287
     - 3,287
     - 3,287
   * - clock tree buffers, dummy loads, delay and pad buffers
     - 0
     - 1,562
     - 1,562
     - 1,562
   * - hold buffers
     - 0
     - 7,440
     - 7,967
     - 7,967
   * - setup, slew and capacitance repair buffers
     - 36
     - 69
     - 253
     - 253
   * - port buffers, scan-in port buffers
     - 270, 10
     - 270, 10
     - 270, 10
     - 270, 10
   * - tie cells
     - 6
     - 6
     - 6
     - 6
   * - taps inside the rows, taps at the row ends
     - 1,055, 4,990
     - 1,055, 4,990
     - 1,055, 4,990
     - 1,055, 4,990
   * - macros
     - 11
     - 11
     - 11
     - 11
   * - placed instances
     - 65,582
     - 74,617
     - 75,328
     - 75,328

The flat synthesis holds 6,200 buffers, which the flow removes at global placement, and placement repair puts 3,287 back.
The tree and hold buffers come to 9,529, where the plan expected about 8,600 (review item R12).
There is about one hold buffer for each scan flop, where the plan assumed one for every four scan flops and five for each macro input.
The plan had no taps. Interior taps follow the row area (20,657 um2), and row-end taps are two for each of the 2,495 row segments.

Corrected estimate
~~~~~~~~~~~~~~~~~~

We take 71,100 placed instances at global route, with a tolerance of 3% above it (ceiling 73,233).
This is pass 3's 71,105 (the trial ``c1`` and the release run, the 42,662 um2 outline, scan chains ordered by clock gate), which has 4,721 fewer hold buffers than pass 2.
The project's instance-count check judges the placed count against this figure, and the specification's 50,000 is reported beside it.

The tolerance comes from what moved between global-route databases of the same netlist:

.. list-table::
   :header-rows: 1

   * - Run
     - Clock tree
     - Hold buffers
     - Setup and slew repair
     - Placed instances
   * - pass 1 (flow commit ``afdcffb``)
     - 1,805
     - 8,016
     - 224
     - 75,577
   * - pass 2 trial ``p2`` (no leaf procedure)
     - 1,370
     - 7,908
     - 257
     - 75,081
   * - pass 2 trial ``p3`` (every leaf centred)
     - 1,572
     - 9,308
     - 247
     - 76,673
   * - pass 2 (flow commit ``afa834b``)
     - 1,562
     - 7,967
     - 253
     - 75,328
   * - pass 3 (variant ``c1``, scan chains by clock gate)
     - 1,600
     - 3,246
     - 458
     - 71,105

The synthesized logic, placement repair, port buffers, ties, taps and macros moved by 10 at most (pass 1 has no scan-in port buffers).
Among the four databases with the old chain order the spread of 1,592 instances (2.1%) is mostly hold buffers, and ``p3`` (which ended with a hold miss) came 1.8% above pass 2.
A 3% tolerance covers that spread for a new placement of the pass-3 flow.

Outline of pass 3
~~~~~~~~~~~~~~~~~

Pass 3 narrows the outline to 219.456 x 194.4 um with a 109.728 x 97.2 um notch, and the core L falls from 31,534 to 31,049 um2 (1.5%).
The taps stayed at 1,055 inside the rows and 4,990 at the row ends (``make count-by-kind`` on pass 3's ``5_1_grt.odb``).
