Layout runs
===========

Each row is one run of the layout flow at a fixed thread count (8) and
placement seed (1). Slack is in ps at SS (0.63 V, 100 C) with 5% derates,
3% setup uncertainty and parasitics estimated from placement, in mode
``func``. Area is the die. A record of each run that decided something
follows the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Placed cells
     - Die um2
   * - p1 (N_GREEN 5)
     - 674a59c
     - detailed placement
     - -36.8
     - -60.8
     - -4.6
     - not routed
     - not routed
     - 19,871
     - 47,700
   * - p2 (N_GREEN 9)
     - 0a8cd41
     - detailed placement
     - -97.9
     - -496.2
     - -7.9
     - not routed
     - not routed
     - 22,978
     - 48,785
   * - p3 (N_GREEN 9, motion ranks rebalanced)
     - 958ba28
     - detailed placement
     - -5.7
     - -5.7
     - -7.8
     - not routed
     - not routed
     - 22,882
     - 48,644

Records
-------

* p1_p2_first_placement.rst: the first placements, the cell count by unit
  and the choice of N_GREEN.
* p3_motion_ranks.rst: the motion detector's ranks rebalanced, which brought
  placed timing within 5% of the period.
