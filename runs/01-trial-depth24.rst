Run 01: trial synthesis and placement at a queue depth of 24
============================================================

The first full-size synthesis of the RTL at ``QUEUE_DEPTH`` = 24 gave 79,414
cells (10,673 registers, 128 clock gates, 12,246 um2, 15.3% SLVT), against the
plan's estimate of about 50,000. Each queue entry costs about 2,160 cells, so
the depth was set to 16, the smallest that the plan allows and the one nearest
50,000. A trial synthesis at 16 gave 59,342 cells.

The layout of this netlist went through detailed placement with no timing
repair. The floorplan gave a die of 143.262 x 214.920 um (core 138.942 x
210.600 um, aspect 1.5002) at 45.90% utilization, counting every flop at its
scan flop's area. Global routing found no overflow.

.. code-block:: text

   flow: setup worst slack max -111.6, tns max -2442.6; hold worst slack min 14.8
   flow: endpoints failing setup: 170 of 33988
   flow: SLVT cells: 19639 of 93746 (20.9%)

All failing paths lie in the scheduling loop. The worst start at a queue's
replay hold-off or age-count flops and end at another queue's bank-request,
cached or age-count flops, through the pick, the broadcast and the W1 cache
insertion search over all four queues. Logic depth (about 28 cells) dominates,
and queues 0 and 2 stand about 150 um apart.

Decision: set the depth to 16 and restructure the loop and the insertion
search in the RTL before the next placement.
