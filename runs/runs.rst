Runs
====

Each row is one run of the flow from a clean build of the commit named. Timing
is at the slow corner (SS, 0.63 V, 100 C) with ideal clocks before the clock
tree, scan flops, clock gates, 5% derates, 35 ps setup uncertainty and the 10%
derate on the typical-only macros. Area is the standard-cell area after the
stage, without taps and macros.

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
     - Area (um2)
   * - :doc:`01-trial-depth24`
     - da0624f
     - detailed placement
     - -111.6
     - -2442.6
     - +14.8
     - 0
     - not routed
     - 93,746
     - 12,246 (synthesis)
   * - :doc:`02-depth16`
     - a3c51d2
     - detailed placement
     - -21.0
     - -199.6
     - +12.9
     - 0
     - not routed
     - 71,452
     - not recorded
   * - :doc:`03-wake-one-hot`
     - (in 1c6fd59)
     - detailed placement
     - -13.0
     - -16.0
     - +14.8
     - 0
     - not routed
     - 68,585
     - not recorded
   * - :doc:`04-occupancy`
     - (in 1c6fd59)
     - detailed placement
     - -17.9
     - -67.7
     - +14.9
     - 0
     - not routed
     - 68,694
     - not recorded
   * - :doc:`05-w0-copies`
     - 1c6fd59
     - detailed placement
     - +29.2
     - 0.0
     - +14.2
     - 0
     - not routed
     - 67,797
     - not recorded
