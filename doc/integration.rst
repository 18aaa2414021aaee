CRE integration notes
=====================

These notes are for the owner of the NIC top level that instantiates ``cre``.
The block is hardened flat in ASAP7 as one level. The ports and registers are specified in the interface specification.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Made by
     - Notes
   * - GDS
     - ``make gds``
     - streamed with the platform's layer map, standard cells kept as instances
   * - LEF abstract
     - ``make views``
     - the L outline, pins on M4 and M5, obstructions up to M9
   * - Liberty timing model
     - ``make views``
     - one file per corner, each written in a session with that corner alone
   * - routed netlist
     - ``make views``
     - Verilog, with the scan chains stitched
   * - parasitics
     - ``make views``
     - SPEF per corner
   * - constraints
     - committed
     - the functional and shift SDCs of the block
   * - approved cell list
     - ``make cells``
     - the script that builds the list from the installed kit, for the top's own cells

Only the cell list and the constraints exist on every checkout. The other views are built by the flow and are not committed.
The README says which of them the current run has produced.

Pin order
---------

The pin order is the flow's committed pin order file, which places every port by its edge of the L.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
   * - notch, horizontal edge
     - M5
     - ``clk_core``, ``rst_core_n``, ``lookup_*``, ``victim_*``
   * - notch, vertical edge
     - M4
     - ``dma_*``, ``fill_*``
   * - west
     - M4
     - ``clk_tb``, ``rst_tb_n``, ``timer_*``, ``time_gray``
   * - south
     - M5
     - ``clk_axi``, ``rst_axi_n``, ``s_axi_*``, ``scan_*``

Clocks
------

``clk_axi`` must be ``clk_core`` divided by two with rising edges on every other core edge.
The block times paths between the two clocks over one core period, assuming that the two ports see their common edges within 20 ps of each other at SS and FF.
The top must check this limit, because the block's timing model does not show the register-to-register paths between the two domains.
The block pads its ``clk_axi`` tree so that its latency is within 30 ps of the core tree's at the cells that exchange data. Both insertion delays are given in the run record of the routed design.

``clk_tb`` is asynchronous. Only ``time_gray`` and ``rst_tb_n`` belong to it, and ``time_gray`` must step by at most one count per ``clk_tb`` cycle.

Resets
------

Each reset is asynchronous at the port and is held low for at least 8 cycles of its own clock.
After ``rst_core_n`` rises, the block sweeps its memories for 256 core cycles before ``lookup_ready`` rises.

Power
-----

The block has one supply pair, VDD and VSS, reached on the M8 and M9 mesh.
The static drop limit of 3% of the supply applies to the block alone. The top must keep its own drop to the M9 mesh within its share of the NIC budget, because the two add.
For the block's analysis the package bumps are modelled on a 50 um pitch for each rail, VDD on the odd multiples of 25 um from the block's origin in both directions and VSS on the even ones, each a 16 um pad centred between two M9 straps of its net and feeding both at five points (``scripts/bump_points.py``).
A bump map that places the block differently against the bumps gives another drop; the top should run the block's drop again with its own map.
