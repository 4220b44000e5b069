Runs
====

One row for each run that reached a stage, newest last. Slack figures are at the slow corner
(ss_100C_1v60, 5% OCV, 3% setup uncertainty) unless the record says otherwise; hold is at the
fast corner. A dash means the stage did not produce the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - trial-place-1
     - fcf3bf7
     - detailed placement
     - -0.055
     - -0.055
     - 0.081 (slow corner)
     - -
     - -
     - 424,500 after scan
     - trial_place_1
   * - trial-place-2
     - 929a240
     - detailed placement
     - +0.074
     - 0
     - 0.088 (slow corner)
     - -
     - -
     - 409,195 after scan
     - trial_place_2
