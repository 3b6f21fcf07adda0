Run 04: occupancy count off the cancel path
===========================================

The occupancy count's plus-one and minus-one values are formed from flops, and
the cancel only chooses between them. An assertion holds the selected entry
one-hot.

.. code-block:: text

   setup WNS -17.9 ps, TNS -67.7 ps, 11 of 27,144 endpoints failing; hold +14.9 ps

The occupancy endpoints reached +100 ps, but the W1 slot path, which this
change did not touch, came out 47 ps worse than in run 03. Its paths start at
the W0 tag flops on the east side and spend about 140 ps in a buffer tree to
the 128 source compares of the four queues. Placement moves such a path by
about 45 ps from run to run, so the next fix had to remove the tree rather than
hope for a better draw.

Fix: a copy of the W0 registers for each queue (run 05).
