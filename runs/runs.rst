Runs
====

One row per run of the layout flow that decided something. Slack is at SS
with 5% derates and the func constraints, in ps; hold is at FF. A dash means
that the stage was not reached or the figure was not read. Each run has a
record of its own beside this table.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area (um2)
   * - :doc:`place-1`
     - msu_tile
     - placement
     - -5.7
     - -5.7
     - -
     - -
     - -
     - 2,229 in 122.256 x 25.110
   * - :doc:`place-1`
     - msu
     - placement
     - -35.2
     - -192.2
     - -
     - -
     - -
     - 50,245 in 124.848 x 491.670
