Run 02: placement at a queue depth of 16
========================================

The same flow as run 01 on the RTL at ``QUEUE_DEPTH`` = 16: 61,180 cells after
synthesis (8,289 registers), 71,452 after placement, 21.3% SLVT.

.. code-block:: text

   setup WNS -21.0 ps, TNS -199.6 ps, 26 of 26,760 endpoints failing; hold +12.9 ps

All of the worst 400 paths are the W1 cache-insertion path: a source's wake
port bits are decoded (fan-out 18 on a weak gate, about 250 ps), select the W0
tag, compare, feed the waiting-consumer OR, the insertion decision and the slot,
and end in another queue's cached, slot or bank-request flops. The S loop had
+42 ps and the R-stage cancel +221 ps. Logic depth dominates.

Fix: store the wake port one-hot (run 03).
