Runs
====

Each row is one layout run at the slow corner (SS, 5% OCV, 35 ps setup
uncertainty). Placement rows use ideal clocks and the global router's
estimate of congestion. Area is the core outline. A record of each run
that decided something is linked from its row.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cells
     - Core (um)
     - Record
   * - P1
     - e03c2f1
     - detailed placement
     - -37.9
     - -47.8
     - -7.9
     - 0
     - not routed
     - 48,837
     - 202.2 x 112.3
     - :doc:`tracker_path`
   * - P2
     - c651a4d
     - detailed placement
     - +76.7
     - 0
     - -7.7
     - 0
     - not routed
     - 51,797
     - 205.1 x 113.9
     - :doc:`tracker_path`, :doc:`sizing`
   * - P3
     - c651a4d, depth 30
     - detailed placement
     - +70.1
     - 0
     - -7.9
     - 0
     - not routed
     - 49,363
     - 202.0 x 112.3
     - :doc:`sizing`
   * - P4
     - c651a4d, depth 31
     - detailed placement
     - +77.6
     - 0
     - -7.4
     - 0
     - not routed
     - 50,400
     - 203.2 x 113.1
     - :doc:`sizing`

Hold is shown before any hold repair. Cells are placed standard cells
without taps and fill.
