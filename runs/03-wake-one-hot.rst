Run 03: wake port stored one-hot
================================

Each queue entry stores its sources' wake port as four one-hot bits behind the
entry's clock gate, so the select, W1 and kill compares pick their broadcast by
a flop instead of a decoder. It costs 128 flops and saved about 3,600 cells.

.. code-block:: text

   setup WNS -13.0 ps, TNS -16.0 ps, 2 of 27,144 endpoints failing; hold +14.8 ps

The W1 groups moved to +29.6 ps and the S loop to +113 ps. The worst path was
now the queue occupancy count, where the late R-stage cancel fed a ripple
adder (about 170 ps of full adders after the cancel).

Fix: take the occupancy count off the cancel (run 04).
