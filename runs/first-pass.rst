First pass through the clock tree and routing
=============================================

The first pass took the 48-slot netlist from placement through the clock tree, global route and detailed route.
Two runs decided it.
The trial (variant ``devA``) started from the base-48b placement and tried the clock stage and global route.
Pass 1 (variant ``base``) is the clean run of ``make finish`` on the flow files of commit ``afdcffb``, from synthesis on.
Its synthesis and placement equal those of the trial's source in every respect that the flow checks: 62,118 cells after synthesis, and the same detailed-placement database (``3_5_place_dp`` sha1 ``6d55a08c``) as the placement of 23:31.

Clock tree
----------

The stock tree builder put the SRAM clock pins on a macro tree of their own, and hanging each pin on the nearest register leaf made it worse.
A macro clock pin loads 25 fF, so four pins on one BUFx12 leaf reached 524 ps against 410 ps at the registers around them.
Each macro now has a BUFx12 of its own, driven from the net above the nearest register leaf and placed beside its pins.
Its pins then arrive at 408 to 468 ps at SS, inside the registers' spread.

Re-reading the functional SDC after the tree crashed OpenROAD twice:

.. code-block:: text

   Signal 11 received
    2# sta::VertexInEdgeIterator::VertexInEdgeIterator(sta::Vertex*, sta::Graph const*)
    3# sta::Sta::delaysInvalidFromFanin(sta::Vertex*)
    4# sta::Sta::delaysInvalidFromFanin(sta::Port const*)

Evaluating the SDC a command at a time after ``clock_tree_synthesis`` showed the crash in ``set_load 4 [get_ports *]``, which follows ``set_driving_cell``.
The same SDC read cleanly before the tree, and with the macro pins taken off but no tree built.
The second reading now skips the drivers and loads, which stay in force from the first.
The resizer's ``insert_buffer`` on the ``clk_axi`` port net led to the same crash, so the padding buffers are made by odb calls.

The ``clk_axi`` root is padded with BUFx4 cells at its port until the mean ``clk_core`` latency at the exchange registers is within 10 ps of the mean ``clk_axi`` latency at SS.

.. list-table::
   :header-rows: 1

   * - Run
     - ``clk_core`` less ``clk_axi`` before (SS / FF, ps)
     - Pad buffers
     - After (SS / FF, ps)
   * - trial
     - 76.7 / 37.4
     - 2
     - 7.9 / 5.4
   * - pass 1
     - 103.3 / 50.8
     - 3
     - 1.1 / 3.5

These are the flow's own figures (late arrival at SS, early at FF, placement parasitics).
``make check-clocks`` on the pass-1 tree database, one corner a session and still on placement parasitics, gave +0.2 ps at SS and -3.8 ps at FF for ``clk_axi`` less ``clk_core``.
The port registers of ``clk_core`` spread over 64.0 ps at SS (379.6 to 443.6 ps) and 47.5 ps at FF.

Repair after the tree ran at SS and FF with a setup margin of 5 ps and a hold margin of 10 ps.
The flow leaves ``scan_en`` free, so hold repair also sees the shift paths. The worst hold endpoints named in the repair logs are scan inputs, and at global route 1,346 of the 8,016 ``hold*`` buffers drive a scan input directly; how the rest divide between shift and functional paths was not counted.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup WNS before, after (ps)
     - Hold WNS before (ps)
     - Hold buffers
   * - trial
     - -83.0, +5.4
     - -45.9
     - 2,751 (+1.2% area)
   * - pass 1
     - -85.4, +5.1
     - -72.9
     - 6,098 (+2.6% area)

Slacks after repair include the margins.

Global route
------------

Both runs routed globally with no overflow on M2 to M7 (ASAP7's stock adjustment of 0.25).

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              633362        ...
   Total          3883637        944461           24.32%             0 /  0 /  0

Global-route parasitics cost pass 1 about 120 ps of setup against the tree stage (WNS -117.9 ps over 1,034 endpoints).
Repair at global route took 17 minutes and ended at +5.1 ps, with 1,211 more hold buffers for 824 endpoints (hold WNS -39.2 ps before).
The trial went from -50.9 ps to +6.1 ps.

Detailed route
--------------

The first detailed route of pass 1 (8 threads) ran beside the trial's (4 threads), and the kernel stopped it for lack of memory at 25.9 GB, 59 minutes in, during the first repair iteration.
The trial's route was stopped then, and pass 1 was routed again alone with 14 threads.
The violations after the first iteration were mostly end-of-line keep-outs and shorts on M2:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 26767.
   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   EOL                  0   1723      0    318      0    110      0      8      0      5      0      0
   Metal Spacing      126    687      0   1359      0    182      0    118      0     21      0      0
   Recheck             10   3916      0   2488      0    698      0    159      0     43      0      5
   Short                0   2129     91    571     24    166     23    118     12     76      2      1
   eolKeepOut           0   9510      0   1130      0    508      0     42      0     18      0      0

The second route converged in 1 h 35 min (29.8 GB peak), with no antenna violation by ``check_antennas``:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4
     - last
   * - Violations
     - 26,767
     - 4,279
     - 3,426
     - 118
     - 22
     - 0

The routed signal wiring is 551,531 um with 778,689 vias, on M2 to M7.
The first, stopped route cost the run an hour.
A route at this size needs the machine to itself, or a lighter M2: its usage at global route (34.8%) is the highest of any layer, and most first-iteration markers are M2 end-of-line keep-outs.

Finish
------

The stock final report stopped at once:

.. code-block:: text

   [ERROR ODB-1111] You cannot delete a system created obstruction (isSystemReserved).
   Error: final_report.tcl, 16 ODB-1111

It deletes every obstruction before writing the DEF, and the L outline's notch is held by system obstructions that odb will not delete.
The final-report hook now lets it delete only the others, and the report and GDS were made again from the routed database.

Sign-off
--------

``signoff run signoff/cre.toml -j 12 --record`` ran on pass 1's final database, netlist and GDS at 05:16, both modes at SS, TT and FF on extracted parasitics.
Lock, size, design, bench, coverage, placement, macros, grid, antenna, equiv, parasitics, corners, lvs, power, gatesim, sdc, constrained and exceptions passed (several of them show as failed only because their pending rows no longer hold).
These failed:

.. code-block:: text

   OPEN  slack        33 of 36 items passed
     fail setup/func/SS: -0.016345 ns (at least 0), g_estimator[3].u_estimator.s2_forward[1]$_SDFF_PN0_/QN
          to g_estimator[3].u_estimator.g_slot[1].slot_data[62]$_DFF_P_/D; 85 of 17000 endpoints miss, by 0.5504 ns in all
     fail hold/func/FF: -0.004496 ns (at least 0), g_estimator[0].u_estimator.g_slot[1].slot_data[30]$_DFF_P_/QN
          to g_estimator[0].u_estimator.u_ram.u_sram/wd_in[30]; 2 of 16980 endpoints miss, by 0.004848 ns in all
     fail hold/shift/FF: the same two endpoints
   OPEN  clocks       20 of 22 items passed
     fail slew/func/TT: 204.96 ps (at most 60), g_estimator[3].u_estimator.s3_traffic_estimate[4]$_SDFF_PN0_/CLK; 95 of 7736 pins over
   OPEN  electrical   10 of 13 items passed
     fail slew/func/SS: 66 pins over; worst _101184_/A2 0.3729 ns (at most 0.32)
     fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[9]
   OPEN  ir           0 of 2 items passed
     fail drop/VDD: 5.5033 % (at most 3), 38.5 mV at g_victim_select[3].u_victim_select.u_ram.u_regfile (106.412, 175.584)
     fail drop/VSS: 6.3853 % (at most 3), 44.7 mV at g_victim_select[3].u_victim_select.u_ram.u_regfile (106.412, 175.2)
   OPEN  structure    5 of 6 items passed
     fail constant_output: 2 constant outputs not listed under [[allow]] what = "constant_output": s_axi_bresp[0], s_axi_rresp[0]
   OPEN  crossings    4 of 5 items passed
     fail other/rst_core_n: rst_core_n, rst_axi_n, rst_tb_n: matches no crossing that an earlier entry has not taken

Diagnosis, as far as it was taken:

- Setup. All 85 misses lie in the estimators' S2 forward select, the path that led at placement too. Repair at global route ended at +5.1 ps on estimated wires, and the extracted wires took the worst path to -16.3 ps.
- Hold. Two SRAM write-data pins, whose 50 ps hold at every corner leaves no room once the wires are extracted.
- Clock slew. The worst pin hangs directly on ``clknet_5_15_0_clk_core_regs``, a tree net of 15 loads that spans 107 um by 12 um and also drives the clock buffers of estimate banks 0 and 1. Whether those two buffers, placed beside the macros' pins, stretched the net was not yet measured.
- Signal slew. Repair at global route worked on estimated wires; the 66 pins were not yet looked at one by one.
- ``scan_in[9]``. Its chain, on ``clk_tb``, starts at a flop that the port reaches without the port buffer that every other input has.
- IR drop. Each bump is one point on one M9 strap, and the worst spot lies at the inner corner of the west leg, between the bump rows.
- Structure. The block answers OKAY or SLVERR only, so the low bit of each response is constant. It is now listed under ``[[allow]]`` with that reason.
- Crossings. The shift-mode entry for the resets matched nothing, since the shift mode only shifts the chains. It was removed.

With the pending list cut to the open checks and the two configuration fixes, a second whole run (05:43, ``--record``, configuration of commit ``ea90411``) ended:

.. code-block:: text

   SIGNOFF OPEN cre (not signed off): 25 passed; open: ir, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, record

Its figures are in ``runs/signoff.csv``. The slack, clock, slew and drop figures equal those of the first run.

The own checks on pass 1's final results: ``check-cells``, ``xcheck``, ``scan-flush`` and ``check-utilization`` passed, and ``check-count`` failed (see the README).

ECO
---

``make eco`` started from pass 1's routed database with the extracted parasitics of its final report.
On them the timer read -16.3 ps of setup and -4.5 ps of hold, the same as sign-off.
Repair found 17 slew misses (15 buffers), 143 setup endpoints (8 cells resized, ending at +5.5 ps in the repair's own report) and 216 hold endpoints (218 hold buffers), and 2,227 nets lost their wires.
The detailed route then began a whole first iteration (20% after 12 minutes, 22.8 GB) instead of routing only those nets.
It was stopped so that the second sign-off run had the memory, and the ECO has no routed result yet.
Next, the ECO route should be held to the changed nets, and the clock-pin slew, the port buffer of ``scan_in[9]`` and the bump model taken up before the next whole pass.

Whole pass in one command
-------------------------

``make signoff`` ran once from an empty ``build/`` in a fresh clone of commit ``3797bbe`` (flow files as pass 1, thread counts pinned: 8 up to global route, 14 for the detailed route), with no other route on the machine.
It took 207 minutes, from 06:54 to 10:21: synthesis, placement, tree, global route, detailed route in 1 h 28 min (peak 29.9 GB), final report and GDS, the whole sign-off run with ``--record``, the bad inputs of the own checks, then the own checks.

It repeated pass 1 exactly where that can be compared: the same synthesis database (``1_synth.odb`` sha1 ``3f187741``), the same detailed placement (``3_5_place_dp`` sha1 ``6d55a08c``), the same violation counts after each detailed-route iteration (26,767, 4,279, 3,426, 118, 22, 17, 0), and the same ``runs/signoff.csv`` figures (the recorded file came out unchanged).
Sign-off said:

.. code-block:: text

   SIGNOFF OPEN cre (not signed off): 24 passed; open: ir, slack, clocks, electrical; not applicable: lock, frozen, antenna, rebuilt, levels, record

``lock`` is not applicable in a clone that stands alone, since the locked limits to compare with are not on its path; in the development checkout it passes.
The open items and their figures equal pass 1's.

The own checks: ``check-cells``, ``scan-flush`` (10 of 10 chains, 238 s), ``xcheck`` (10 of 10) and ``check-utilization`` (52.0%) passed; each own check failed on its bad input first.
``check-count`` failed as in pass 1 (75,577, 1.51 times 50,000).
``check-clocks`` failed on a fault of its own: with the extracted parasitics present it refused to run, because 619 drivers had none.
All 619 are the outputs of the tree builder's dummy loads (``clkload*``), which drive nothing.
The check now counts drivers that load nothing apart and stops only for any other; on the whole pass's SPEF it then reads a ``clk_axi`` minus ``clk_core`` difference of -2.7 ps at SS and -4.4 ps at FF at the exchange registers (limit 30 ps, finding R8), and its bad input still fails at both corners.
So the make command ended with an error (status 2) for ``check-count`` and ``check-clocks``; the rest of the pass completed.
