Trial netlist and first placement
=================================

The first flat synthesis of the whole RTL on the approved list (SS, RVT and LVT, ``-noabc``, no adder map) gave 67,438 cells and 16,364 um2 of area, the 8,362 um2 of macros included, with 64 timer slots.
A second synthesis that kept every module showed where the cells go:

.. code-block:: text

   21035 2.52E+03 timer_tree$cre.u_timer_tree
    9202 1.13E+03 pin_table$cre.u_pin_table
    6582  732.514 timer_min_tree$cre.u_timer_tree.u_min_tree
    3819  494.364 estimator$cre.g_estimator[0].u_estimator      (four copies alike)
    2955   344.38 axi_regs$cre.u_axi_regs
    2330  259.991 victim_select$cre.g_victim_select[3]         (four copies alike)

The timer tree and its tournament tree take 27,600 cells at 64 slots, about 430 a slot, against a plan that expected the whole block near 41,000 cells after synthesis.
No unit was shrunk. The slot count is the only size knob that the requirements give, so ``TIMER_SLOTS`` was set to 48, the lowest allowed value, which came nearest the planned size.

.. list-table::
   :header-rows: 1

   * - Run
     - Slots
     - Cells after synthesis
     - Area, cells and macros (um2)
     - Placed WNS at SS (ps)
     - Placed TNS (ns)
   * - base-64
     - 64
     - 68,445
     - 16,364
     - -51.6
     - -0.93
   * - base-48
     - 48
     - 62,422
     - 15,843
     - -43.1
     - -1.82

A third run (base-48b) took the outline to 223.8 x 194.4 um with a 113.2 x 97.2 um notch and gave 52.9% utilization of the L, cells and macros together, by the project's floorplan check, which passed all twelve of its checks.
Its placed WNS at SS was -22.5 ps and TNS -0.85 ns, with 62,129 cells after synthesis and 65,809 placed instances before the clock tree.

All three placements are within the 60 ps that the plan allows before routing.
The placed count is still about 12,000 above the 50,000 estimate before the clock tree and hold buffers are added. This stands as an open item, since the requirements call the 50,000 an estimate and the locked ceiling of 100,000 cells holds.

The picture of the 48-slot placement shows the logic gathered around the timer tree in the west leg and an empty strip along the west edge. Not checked yet: the density map by region, the worst paths by unit after placement, and the floorplan check, whose run on this database was not recorded before the next run replaced it.

The worst paths of base-48b are all in one estimator bank, from the S2 forward select to the S3 estimate registers. The select register drives all 128 bits of the row through a buffer chain:

.. code-block:: text

   Startpoint: g_estimator[3].u_estimator.s2_forward[3]   Endpoint: ...s3_reuse_estimate[5]
    87.2 QN ->155.8 BUFx5 (fo 3) ->281.2 BUFx2 ->373.7 BUFx5 (fo 26) ->487.4 BUFx6f (fo 32)
    -> ... OAI22/OR3/AOI221/MAJ/XNOR ... -> 1122.0 arrival
   1141.0 (35 ps uncertainty) - 41.5 setup = 1099.5 required          -22.5 slack (VIOLATED)

The next nine endpoints are in the same bank, from -17 to -22 ps. The place stage runs no timing repair, so the fix (a duplicated select register per row quarter, or repair after the tree) is for the next run.
Two earlier placements that were not kept showed -374 ps from combinational AXI readies and an unregistered fill input, both since fixed in the RTL, and a 63 ns slew on ``scan_en``, which the scan step now buffers.

The four set-state macros stand in two facing pairs on the north edge of the west leg, the east one in the corner against the notch's vertical edge. The vertical edge is only about 97 um long and also carries the DMA and fill pins, so it could not hold four 33.6 um macros as the plan has them.
