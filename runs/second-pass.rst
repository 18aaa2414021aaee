Second pass: clock leaves, repair margins and port buffers
==========================================================

Pass 2 (variant ``p4`` during the run, then judged in place of ``base``) is the flow of commit ``afa834b`` on the frozen RTL.
It changed what pass 1's sign-off pointed at, and nothing else:

- Clock leaves. Pass 1 routed 95 clock pins over 60 ps at TT (worst 205 ps).
  The routed DEF showed a gated estimator leaf with 38 um of M2, 73 um of M3 and 4 um of M4: the leaf buffers of the small gated trees stood at their H-tree points, up to 20 um from the flops they drive, and the sinks themselves spanned only about 22 um.
  ``cre::split_clock_leaves`` (``flow/clock_procs.tcl``) now moves each register leaf buffer to its sinks' centre, splits any leaf whose sinks span over 30 um (half perimeter) with a copy of its buffer on the same parent net, and moves registers that the tree builder hung above the leaves down to the nearest leaf.
  Clock-gate leaves are left alone: a trial that centred them too (variant ``p3``) stretched a level-2 net of the gate tree to 62 fF, 192 ps at a leaf input, and global route then ended with hold at -26.5 ps.
  Clock wires are estimated on M3 (36 ohm/um) instead of M5, and the tree builder clusters sinks within 20 um, at most 16.
- Repair margins. Setup 20 ps (pass 1: 5), hold 15 ps (10), and a slew margin of 20% for the design repair, since pass 1 lost 21 ps of setup, 4.5 ps of hold and 66 slews between global-route estimates and extraction.
- Port buffers. Every ``scan_in`` port gets a BUFx2 after the chains are stitched (pass 1: ``scan_in[9]`` had none).

Runs
----

Variants ``p2`` (the new margins, scan buffers and clustering, no leaf procedure), ``p3`` (leaf procedure on every leaf) and ``p4`` (register leaves only) shared ``p2``'s synthesis, floorplan and placement, run with 7 threads beside the whole pass of ``3797bbe``.
Their synthesis equals pass 1's; placement differs from pass 1's by the ten scan-in buffers.

Figures from the flow logs (SS and FF, margins included):

.. list-table::
   :header-rows: 1

   * - Stage
     - p2
     - p3
     - p4 (pass 2)
   * - Tree: clock pins over 60 ps at TT, placement estimate on M3
     - 56 (worst 91.5 ps)
     - 0 (worst 23.4 ps)
     - 0 (worst 40.8 ps, a clock-gate input)
   * - Tree: setup after repair
     - +20.3 ps
     - +20.0 ps
     - +20.0 ps
   * - Tree: hold buffers
     - 7,324
     - 7,509
     - 7,440
   * - Global route: overflow
     - 0
     - not recorded
     - 0 (24.27% used)
   * - Global route: setup, hold after repair
     - +20.1 ps, met (+15.0), 341 hold buffers
     - +20.1 ps, -26.5 ps (RSZ-0064), 237 hold buffers
     - +20.2 ps, met (+15.0), 527 hold buffers, 147 slew buffers
   * - Placed instances at global route
     - 
     - 
     - 75,328 (``make check-count``)

For comparison, pass 1 at the same tree estimate had 46 clock pins over 60 ps (worst 142.2 ps).
In p4 the leaf procedure moved 310 leaf buffers, added 192 and moved 3 registers; the ``clk_axi`` root took 3 pad buffers (96.6 ps SS and 45.7 ps FF before, -3.4 and +0.1 ps after), and the port registers' latency on placement estimates spread as in pass 1 (``make check-clocks`` on p3).

Detailed route of p4, alone on the machine with 14 threads: 1 h 28 min, 29.4 GB; 26,243 violations after the first iteration, then 4,379, 3,345, 117, 22, 11, 11, and 2 through the last iteration.
The two that stayed are one M4 spacing marker, reported twice, between ``victim_ready`` and the outline obstruction at the notch's west edge, at (110.53, 101.86) to (110.59, 101.88): the port sits on the notch edge and its wire meets the obstruction that the L outline puts in the notch.
Wire 546,641 um, 775,154 vias.

Sign-off
--------

``signoff run signoff/cre.toml -j 14 --record`` on pass 2's final results (started 12:04, configuration of ``9d7c0ea``, pending list of pass 1):

.. code-block:: text

   SIGNOFF FAIL cre (not signed off): 24 passed; failed: routing, clocks; open: ir, slack, electrical; not applicable: frozen, antenna, rebuilt, levels, record

- clocks: every item passed; it failed only because the pending row of pass 1's clock-pin slew no longer matched a miss. The row is removed.
- routing: the M4 spacing marker at ``victim_ready`` above (``rules/Metal_Spacing/M4``). A pending row now names it.
- slack: setup -69.5 ps at SS in the functional mode, 17 endpoints, TNS -0.24 ns, worst from the estimator 3 write-queue head to its SRAM write data; hold -7.4 ps at SS, -2.9 ps at TT, -1.2 ps at FF, one path from ``scan_in[4]`` to an estimator scan input.
- electrical: 11 pins over 0.32 ns at SS (pass 1: 66), worst 0.333 ns; the port-buffer item passed.
- ir: VSS 3.04%, VDD within 3%.
- drc, lvs, gatesim, equiv, rtl, power, parasitics and the rest passed.

Own checks on pass 2's results: ``check-cells``, ``xcheck`` and ``check-utilization`` passed; ``check-count`` failed as before.
``scan-flush`` first failed because the variant's chain report had stayed in the placement variant's folder; with it copied, all ten chains flushed (355 s).
``check-clocks`` on pass 2's sign-off SPEF passed: ``clk_axi`` minus ``clk_core`` at the exchange registers +1.0 ps at SS and -1.8 ps at FF (limit 30 ps, R8).
Pass 2 has not been run by ``make signoff`` from an empty ``build/``; its stages up to global route ran with 7 threads.
