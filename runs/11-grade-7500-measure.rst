Run 11: release 1.0's layout at the clock of grade 7500
=======================================================

``make paths-release-7500`` timed release 1.0's final layout (the build of
run 09, from commit 20882d6) with the constraints of speed grade 7500: the
clock at 1066 ps instead of 1176 ps, every interface budget unchanged. It ran
one router session for each corner and mode on the flow's own extraction and
wrote the worst path of each failing endpoint, which
``scripts/endpoint_classes.py`` grouped by class.

Only the functional mode at the slow corner fails. The shift mode and the fast
corner have no failing endpoint, for setup or hold.

.. code-block:: text

   class                          endpoints  worst ps  launch ps  capture ps  clk-q  slvt   lvt    rvt    wire  cells
   wake to slot, need and cached        636    -67.98     255.70      204.45  109.0  742.9  158.6    0.0  29.6     29
   wake to cache data                   355    -49.59     255.70      212.45  109.0  417.5  310.3  120.4  69.0     21
   wake to cache order and gates         81    -38.42     255.70      211.40  109.0  589.6  153.7  118.7  33.4     24
   cache tags to slot                    84    -52.27     255.15      208.30  112.2  329.8  309.3  245.4  29.8     24
   age to need and cached                39    -52.53     244.79      208.26  111.1  470.7  353.9   51.2  48.5     27
   age to age and hold-off               73    -38.22     255.88      198.07  119.0  176.7  279.9  374.7  40.8     22
   writeback to queue                     6    -35.66     250.50      202.54   62.0  632.5  166.4  104.5  35.6     33
   allocation and occupancy               8    -36.33     253.27      209.91   91.8  358.5  480.5   57.2  26.0     28
   macro inputs                           1    -33.30     253.13      230.91  107.3  262.7  424.6  185.7  23.3     26
   writeback ports                        3     -8.17       0.00      206.21    0.0    0.0  149.1  104.7  46.8      4
   other                                  1    -38.41     255.88      205.49  119.0  446.2  241.8  183.2  22.3     25

Each row gives the class's worst path: the late clock arrival at its launch
register, the early arrival at its capture register, the launch register's
clock-to-output delay, and the rest of the data path by cell flavour and
wire. The flow's extraction counts 1,287 failing endpoints down to -68.0 ps;
the sign-off's own extraction read the same layout 16 ps better at 1176 ps
(+58.1 against +42.0 ps), which puts its count near 900 and its worst near
-52 ps.

The worst path runs from a wake flop of queue 3, behind its entry's clock
gate, to a slot flop of queue 0 through 29 cells. The launch clock arrives
51 ps after the capture clock, but most of that is the 5% derate on the
unshared branches; the data path itself spends 743 ps in SLVT cells and only
159 ps in LVT. What is left to take is the launch flop (an LVT ``SDFHx2`` at
109 ps), the LVT and RVT cells that the release's repair did not need to
touch, and the sizes along the wake fan-out, whose first inverter alone takes
65 ps. Every class but the port paths has the same shape, so the first
attempt at closing the grade is a Vt and sizing ECO on the routed database.

The writeback port paths run from the pins through the port buffer and two
RVT cells into the W0 registers. They fail by 8 ps in the flow's timing, but
the sign-off reads release 1.0's writeback paths with +22 ps at 1066 ps, since
the flow's extraction is more pessimistic on the long east-edge nets.
