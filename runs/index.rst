Runs
====

One row a run, newest last. WNS and TNS are setup at SS in ``func`` from the
flow's own report (placement parasitics, ideal clocks) until a signoff run
exists. Hold, overflow and DRC columns stay empty until the stages that
measure them have run.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Cell area (um2)
     - Record
   * - synth-lanes
     - a10730d
     - synthesis
     -
     -
     -
     -
     -
     - 75,102 (LANES=2), 87,313 (LANES=3)
     - 15,443 (LANES=2)
     - trial-netlist.rst
   * - trial-place-1
     - 79c5186
     - placement
     - -240.5
     - -170.9
     -
     -
     -
     - 81,276
     - 11,925
     - trial-netlist.rst
