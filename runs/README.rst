Runs
====

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps, SS)
     - TNS (ps, SS)
     - hold (ps, FF)
     - overflow
     - DRC
     - cell area (um2)
   * - model-01
     - c94f4b1
     - protocol models
     -
     -
     -
     -
     -
     -
   * - function-01
     - 16ab4b5
     - bench, coverage, mutants on RTL
     -
     -
     -
     -
     -
     -
   * - place-01
     - 9d2b31b
     - placement, ideal clock
     - +1.0
     - 0
     - -3.6
     - not routed
     - not routed
     - 6,759

A dash means the figure does not apply to the run. Each run that decided something has its record beside this table.
