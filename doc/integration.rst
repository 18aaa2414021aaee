CRE integration notes
=====================

These notes are for the owner of the NIC top level that instantiates ``cre``.
The block is hardened flat in ASAP7 as one level. The ports and registers are specified in the interface specification.
Figures below come from release 1.0, pass 3 (flow of commit ``e0caf45``, ECO of ``daaf3db``, run record *Third pass: closure by cause*), unless a row says otherwise.

Hand-off views
--------------

``make views`` builds every view from the routed database into ``build/views/``, one OpenROAD session at a time, and checks each.
``make signoff`` runs it after the ECO and before the sign-off run, whose ``rebuilt`` check compares the committed LEF and Liberty files in ``views/`` with the ones just built.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - How it is built
     - Checked
   * - GDS
     - ``cre.gds``
     - the flow's stream-out with the platform's layer map
     - ``gds_merge.csv`` lists the empty SRAM cells: the kit has no layout for ``fakeram_256x128`` (4), ``fakeram_256x64`` (2), ``fakeregfile_128x64`` (4) and ``fakeregfile_64x64`` (1), which the top must merge. Sign-off DRC and LVS judge the block with them empty.
   * - LEF abstract
     - ``cre.lef``, committed as ``views/cre.lef``
     - written from the database (``flow/views/write_lef.tcl``): SIZE is the bounding rectangle, every signal pin on its edge (M4 on vertical edges, M5 on horizontal ones), the M9 straps as VDD and VSS pins, obstructions over the L on M1 to M9, the notch free
     - read back against the netlist's ports and the die outline, and the router's pin access in a scratch top reaches every pin (``check_lef.py``, ``check_pin_access.tcl``)
   * - Liberty timing models
     - ``cre_SS.lib``, ``cre_TT.lib``, ``cre_FF.lib``, committed under ``views/``
     - ``write_timing_model`` of the functional mode, one session per corner, with that corner's SPEF and the functional SDC without ``set_driving_cell``
     - every arc differs between neighbouring corners and clock-to-output falls from SS to FF (``check_liberty.py``)
   * - routed netlist
     - ``cre.v`` (logic), ``cre_physical.v`` (with taps, fillers, decaps and supply connections)
     - ``write_verilog``
     - ``cre.v`` equals the flow's ``6_final.v``
   * - parasitics
     - ``cre_SS.spef``, ``cre_TT.spef``, ``cre_FF.spef``
     - the flow's final extraction with the platform's rule file, the one the sign-off run uses; ASAP7 has one rule set, so the three files are equal
     - on pass 3 the flow's SPEF equalled each of the sign-off run's three but for the date line
   * - hand-off SDC
     - ``cre_SS.sdc``, ``cre_TT.sdc``, ``cre_FF.sdc``
     - the functional SDC with every port budget written as a number from the clock port (budget plus that corner's reference-register arrival), readable without the sign-off helpers
     - each port's setup and hold slack equals the project SDC's within 0.5 ps (``check_sdc.tcl``)
   * - pin table
     - ``pins.csv``
     - each port's edge, layer and position, from the database
     - 
   * - approved cell list
     - ``scripts/approved_cells.py``
     - run on an installed kit as ``python3 scripts/approved_cells.py --out DIR``
     - ``make check-cells`` on the final netlist

What was not checked: the Liberty files show VDD and VSS as plain inputs, as OpenSTA writes them; their arcs carry the block's 5% derates and the SRAMs' 10%, so a top that derates every cell counts them twice; there is no shift-mode model; the LEF has no antenna data and no OVERLAP shape (the kit's technology LEF leaves that layer out), so the data banks in the notch must be placed fixed; the top's power grid was not tried against the M9 straps under the abstract's M9 obstruction; pin access was checked on the abstract alone, not by routing a top.

Outline and notch
-----------------

The block is an L: a 219.456 x 194.4 um rectangle (42,662 um2) less its north-east notch of 109.728 x 97.2 um, a quarter of it, which holds the context data banks.
The block has no shapes in the notch. Inside the L, 24 nm routing strips run 72 to 96 nm from each notch edge on every routing layer along that edge.
The notch edges are the die edge, so the banks' own keep-out toward the block is the top's.

Pins
----

``flow/pin_order.cfg`` places every port by its edge; ``pins.csv`` gives each position.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layer
     - Ports
     - Pins
   * - notch, horizontal edge
     - M5
     - ``clk_core``, ``rst_core_n``, ``lookup_*``, ``victim_*``
     - 70
   * - notch, vertical edge
     - M4
     - ``dma_*``, ``fill_*``
     - 36
   * - west
     - M4
     - ``clk_tb``, ``rst_tb_n``, ``timer_*``, ``time_gray``
     - 60
   * - south
     - M5
     - ``clk_axi``, ``rst_axi_n``, ``s_axi_*``, ``scan_*``
     - 129

Clocks
------

``clk_axi`` must be ``clk_core`` divided by two with rising edges on every other core edge.
The block times paths between the two clocks over one core period, assuming that the two ports see their common edges within 20 ps of each other at SS and FF.
The top must check this limit, because the block's timing model does not show the register-to-register paths between the two domains.
The block pads its ``clk_axi`` tree so that its latency is within 30 ps of the core tree's at the cells that exchange data (``make check-clocks``).

The block's clock latency, from each clock port to the mean arrival at the registers that the port budgets count from, on pass 3's ECO result with its extraction (``make views``, hand-off SDC step):

.. list-table::
   :header-rows: 1

   * - Clock
     - SS
     - TT
     - FF
   * - ``clk_core``
     - 401.7 ps
     - 282.8 ps
     - 215.0 ps
   * - ``clk_axi``
     - 378.9 ps
     - 263.8 ps
     - 198.3 ps
   * - ``clk_tb``
     - 82.3 ps
     - 56.5 ps
     - 42.0 ps

The timing models hold these latencies in their arcs. A top that balances its own tree to the block's ports should keep about 5 ps of hold margin at the block's inputs, since timing the block flat inside the top can read hold a few picoseconds worse than the timing models do. This was not tried on a top here.

``clk_tb`` is asynchronous. Only ``time_gray`` and ``rst_tb_n`` belong to it, and ``time_gray`` must step by at most one count per ``clk_tb`` cycle.

Port budgets
------------

Inputs and outputs are budgeted against the mean clock arrival at the block's registers, as the specification states; the hand-off SDC writes them as numbers from the clock port at each corner.
The functional budgets are those of ``constraints/cre_func.sdc``; in the shift mode every scan port has 3.0 ns and every other port at least the tightest functional budget (0.47 ns).

Resets
------

Each reset is asynchronous at the port and is held low for at least 8 cycles of its own clock, with that clock running.
The three resets need no order, and each may be released at any time relative to the other clocks (interface specification, Clocks and resets).
After ``rst_core_n`` rises, the block sweeps its memories for 256 core cycles before ``lookup_ready`` rises.

Scan
----

Ten chains: eight on ``clk_core`` (925 or 926 flops), one on ``clk_axi`` (312) and one on ``clk_tb`` (20), from ``scan_in[i]`` to ``scan_out[i]`` with ``scan_en`` high.
The scan flops (SDFHx1) have only an inverted output, so each chain inverts at every stage; ``make scan-flush`` shifts a pattern through every chain of the final netlist.
No chain ends on a synchronizer's first stage. Within a chain, the flops behind one clock gate are stitched together.

Power
-----

The block has one supply pair, VDD and VSS, reached on the M8 and M9 mesh.
The static drop limit of 3% of the supply applies to the block alone. The top must keep its own drop to the M9 mesh within its share of the NIC budget, because the two add.
For the block's analysis the package bumps are modelled on a 50 um pitch for each rail, VDD on the odd multiples of 25 um from the block's origin in both directions and VSS on the even ones, each a 16 um pad centred between two M9 straps of its net and feeding both at five points (``scripts/bump_points.py``).
A bump map that places the block differently against the bumps gives another drop; the top should run the block's drop again with its own map.

Release run figures (sign-off ``power`` and ``ir``, the workload run at TT):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - total power in the workload
     - 65.25 mW
   * - of which SRAM macros (their stated power, an estimate)
     - 54.0 mW
   * - of which leakage
     - 1.44 mW
   * - of which clock network
     - 3.79 mW
   * - static drop on VDD
     - 1.88% (13.1 mV), at the victim-select 3 register file
   * - static drop on VSS
     - 2.62% (18.4 mV), at the same register file

The block leaves 1.1% of the 3% on VDD and 0.4% on VSS. The top's own drop to the M9 mesh adds to these figures, so the top should budget its grid against the NIC budget less the block's figure.

SRAM models
-----------

The SRAM macros have typical-only timing views and no layout in the kit.
Every figure that rests on them is an estimate: their timing arcs at SS and FF (the sign-off run derates the typical view by 10%), their hold time of 50 ps, their clock pin load, and their power in the drop analysis.

Release 1.1
-----------

Release 1.1 changes one rule of the block's behaviour: among waiting fill clears, a free write cycle takes the oldest clear whose bank is free, and a clear is written or merged no later than the 16th free cycle of its bank (interface specification, Fill complete).
No victim changes, because every lookup merges its set's waiting clears. What changes is how long a clear holds a table entry, so ``fill_ready`` can drop less often under fills that keep arriving for one bank.
A lookup whose only change is a clear of its set written in the cycle before its S4 no longer writes its row, so that cycle is free for another clear; release 1.0 writes it (interface specification, Fill complete, release table).

It is built as an ECO on release 1.0's layout, so its pins, pin order and outline are 1.0's, and its LEF abstract is to equal ``views/cre.lef``; the Liberty models, netlists, SPEF, hand-off SDC and GDS are to be rebuilt.
1.0 has no spare cells, so the ECO adds and removes cells and needs a full mask set. A later metal-only change needs spare cells placed in a base-layer release first.

Release 1.1's whole pass says SIGNOFF PASS at ``cre_eco1`` (setup +15.7 ps at SS, hold +4.9 ps at FF in both modes); one of the project's own checks, utilization, fails, and the README gives the state and the run. Its LEF abstract equals 1.0's byte for byte, and its Liberty models are in ``views/1.1/`` (run record *ECO 1: oldest-first fill clears*, Layout of the current patch).
Its clock tree is 1.0's but for the 34 leaves that take the new flops: the clock's latest tree path in the SS model is 477.2 ps against 1.0's 476.6 ps, and the port registers' place against the clock's mean latency is given in the README.
The new flops of 1.1 (126) sit on 34 leaves of the ungated ``clk_core`` tree and in the eight ``clk_core`` scan chains, which grow from 925 or 926 flops to 941 or 942.
The top stays on release 1.0's views until 1.1 is released, and then takes the 1.1 Liberty models; the LEF abstract and the pins stay. The port registers of ``clk_core`` stand at most 55.7 ps from the clock's mean latency at SS (1.0: 54.6 ps, limit 58.8 ps), and hold inside the block is +4.9 ps at FF (1.0: +4.5 ps).
