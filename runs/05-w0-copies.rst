Run 05: a copy of the W0 registers for each queue
=================================================

Writeback captures one copy of the W0 valid bits and register words for each
queue (28 flops a queue), with the same reset as the W0 valid flop. The cache,
the status table, dispatch and the banks keep the original W0 flops.

.. code-block:: text

   setup WNS +29.2 ps, TNS 0.0 ps, 0 of 27,483 endpoints failing; hold +14.2 ps
   cells 57,517 after synthesis, 67,797 after placement; SLVT 15.4%

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Run 02 (ps)
     - Run 05 (ps)
   * - bank-request bits
     - -13.2
     - +29.2
   * - cached bits
     - -21.0
     - +32.9
   * - cache slots
     - -15.5
     - +70.3
   * - S loop (age counts)
     - +41.9
     - +91.8
   * - occupancy
     - +61.3
     - +94.2
   * - entry valid bits (cancel)
     - +221
     - +215

The worst path is still the W1 consumer search, now through the cache's freed
slots into a bank-request flop. A lockstep simulation of the changed RTL
against the RTL of run 02 showed no difference in any cycle over 21 seeds, and
the bench passes all ten runs. Global routing of this placement had no
overflow. Placed timing is now within the 5% of the period that the trial
allows, so the design went on to the clock tree and routing.
