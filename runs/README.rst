CRE run table
=============

One row per flow run that decided something. Slacks are at SS with the functional SDC unless the record says otherwise.
Cells are standard-cell instances, macros aside.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area, cells and macros (um2)
     - Cells
     - Record
   * - count-64
     - ``03d1722`` (RTL before the slot change)
     - synthesis, modules kept
     - 
     - 
     - 
     - 
     - 
     - 17,200
     - 74,322
     - :doc:`trial-netlist`
   * - base-64
     - ``03d1722`` (RTL before the slot change)
     - detailed placement
     - -51.6
     - -0.93
     - 
     - 
     - 
     - 16,364 (synthesis)
     - 68,445 (synthesis)
     - :doc:`trial-netlist`
   * - base-48
     - ``69d2fad``
     - detailed placement
     - -43.1
     - -1.82
     - 
     - 
     - 
     - 15,843 (synthesis), 16,687 (placed)
     - 62,422 (synthesis)
     - :doc:`trial-netlist`
   * - base-48b
     - ``6964ca4``
     - detailed placement
     - -22.5
     - -0.85
     - 
     - 
     - 
     - 15,809 (synthesis), 16,683 (placed)
     - 62,129 (synthesis), 65,809 placed instances
     - :doc:`trial-netlist`
   * - trial (``devA``)
     - ``afdcffb`` flow files, base-48b placement
     - global route; detailed route stopped in its first repair iteration
     - +6.1 (margins included)
     - 0.0
     - met with 10 ps margin
     - 0
     - 18,782 after the first iteration
     - 
     - 
     - :doc:`first-pass`
   * - pass-1 (``base``)
     - ``afdcffb``, final report ``a20a045``
     - GDS and the whole sign-off run
     - -16.3 (sign-off, SS)
     - -0.55
     - -4.5 (sign-off, FF)
     - 0
     - 0 after detailed route (26,767 after its first iteration); sign-off drc passed
     - 8,965 cells (sign-off), 8,380 macros
     - 62,118 (synthesis), 75,577 placed instances at global route
     - :doc:`first-pass`
   * - whole-pass (``base``, own checkout)
     - ``3797bbe``
     - ``make signoff`` from an empty ``build/``, GDS, sign-off and own checks
     - -16.3 (sign-off, SS)
     - -0.55
     - -4.5 (sign-off, FF)
     - 0
     - 0 after detailed route (26,767 after its first iteration); sign-off drc passed
     - 8,965 cells (sign-off), 8,380 macros
     - 62,118 (synthesis), 75,577 placed instances
     - :doc:`first-pass`
   * - pass-2 (``p4``)
     - ``afa834b``
     - GDS and the whole sign-off run
     - -69.5 (sign-off, SS)
     - -0.24
     - -7.4 (sign-off, SS)
     - 0
     - 1 M4 spacing marker after detailed route (sign-off routing)
     - 
     - 75,328 placed instances at global route
     - :doc:`second-pass`
   * - c2 (pass 3 trial)
     - ``e0caf45`` with the design review's C3, C4, C6 and C8
     - global route, stopped with 3 overflows (GRT-0116)
     - 
     - 
     - 
     - 3
     - 
     - 
     - 
     - :doc:`third-pass`
   * - pass-3 (``base``), release 1.0
     - ``e0caf45`` flow, ECO of ``daaf3db``, sign-off of ``6a93acd``
     - GDS, ECO, views, the whole sign-off run (SIGNOFF PASS) and the own checks, from an empty ``build/``
     - +12.8 (sign-off, SS); -53.2 at global route, -40.3 routed before the ECO
     - 0
     - +4.5 (sign-off, FF)
     - 0
     - 0 after detailed route; sign-off routing and drc passed
     - 8,684 cells (sign-off)
     - 62,118 (synthesis), 71,105 placed instances at global route
     - :doc:`third-pass`
   * - eco1, release 1.1, packed placement (ECO on 1.0's ``eco/6_final.odb``)
     - ``cc791b2`` (patches of ``eco/``, stages of ``flow/eco1/``)
     - placement of the patch; global route of its 5,003 nets (no overflow at a 10% reserve); detailed route stopped in its fourth iteration
     - 
     - 
     - 
     - 0 (169 at the flow's 25% reserve)
     - 34,334 at 70% of iteration 3 (55,114 after iteration 0), stopped after 88 min
     - 
     - 62,639 (synthesis of the patched copy); +3,419 gates and 126 flops, -2,809 cells against 1.0's 71,105
     - :doc:`eco1`
   * - eco1, spread placement, no repair
     - ``e082a81``
     - detailed route (49 min), extraction, 1.0's ECO stage
     - -556.0; -371.6 after the ECO stage
     - -241.5; -26.0
     - -11.5; -6.2
     - 0
     - 0
     - 
     - +3,545, -2,809
     - :doc:`eco1`
   * - eco1, spread and repaired (``make signoff-eco1``)
     - ``bb128ec``; fill step ``8c86cb9``
     - detailed route (73 min), fill, extraction, 1.0's ECO stage, views, sign-off
     - -213.7; -155.3 after the ECO stage (sign-off -155.3)
     - -9.1; -3.3
     - -5.5 (FF)
     - 0
     - 0 after 15 iterations
     - 8,849 (sign-off, before the fill fix)
     - +3,895 (350 of them the repair's), -2,809
     - :doc:`eco1`
   * - eco1, second version (``make signoff-eco1``)
     - ``5b51638``, 1.1 Liberty models of ``e2b06c4`` for the sign-off run
     - patch keeping 1.0's unloaded cells, repair on 1.0's extraction and a calibrated estimate, detailed route (65 min; 70 min beside other runs), fill, extraction, 1.0's ECO stage, views, sign-off, own checks
     - -7.9; +14.2 after the ECO stage (sign-off +14.2)
     - -0.017; 0
     - +0.7 (flow, FF); +1.3 (sign-off, FF)
     - 0
     - 0 after 30 iterations
     - 8,916 cells (sign-off)
     - +4,063 (518 of them the repair's), -2,436
     - :doc:`eco1`
   * - release 1.0 rebuilt (``make release-1.0``)
     - ``01b1cba`` (1.0's locked files)
     - synthesis to 1.0's ECO stage, on a new machine with an empty build folder (2 h)
     - as the release run
     - as the release run
     - as the release run
     - 0
     - 0 (27,166, 4,478, 3,345, ... 0)
     - as the release run
     - every stage's content digest equal to the release run's
     - :doc:`eco1`
   * - eco1, current RTL patch (``make signoff-eco1``)
     - ``d6de163``, goals of ``aebf4c4``, sign-off run at ``de6fd81``
     - patch with the unchanged-row fix, repair, detailed route (43 min), fill, extraction, 1.0's ECO stage, views, sign-off, own checks
     - -3.7; +15.7 after the ECO stage (sign-off +15.7)
     - -0.006; 0
     - +1.3 (flow, FF); +4.9 (sign-off, FF)
     - 0
     - 0
     - 8,926 cells (sign-off)
     - +4,435 (587 of them the repair's), -2,518
     - :doc:`eco1`
