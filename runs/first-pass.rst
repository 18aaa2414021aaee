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
