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
   * - trial-place-2
     - 4034a50
     - placement
     - -0.5
     - -0.001
     -
     -
     -
     - 89,075
     - 12,810
     - trial-netlist.rst
   * - trial-place-3
     - 8de4100
     - placement
     - -2.0
     - -0.002
     -
     -
     -
     - 89,011
     - 12,801
     - trial-netlist.rst
   * - ci-test
     - 8de4100
     - global placement (CI)
     -
     -
     -
     -
     -
     - 85,086
     -
     - trial-netlist.rst
   * - ci-final
     - b8f2c95
     - global placement (CI)
     -
     -
     -
     -
     -
     -
     -
     - own-checks.rst
   * - cts-trial
     - 8de4100
     - global route (outside make)
     - -237.3
     - -430
     - 0.0
     - 0
     -
     -
     -
     - cts-trial.rst
   * - trial-place-4
     - ec75f07
     - placement
     - 0.0
     - 0.0
     -
     -
     -
     - 90,394
     - 12,926
     - trial-netlist.rst
