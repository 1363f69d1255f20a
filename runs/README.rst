Runs
====

One row a run that reached a stage, newest last. WNS, TNS and hold are at
the stage named, in ``func``; setup at ss_100C_1v60, hold at ff_n40C_1v95.
Figures that rest on the SRAMs' typical-only models are estimates. Each run
that decided something has a record beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
