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
