Slice global route
==================

Run slice-g1 routed the clock tree database of slice-c2 on the gcell grid
(M2 to M6, clock trunks on M5 and M6, capacity cut by 25% on every layer),
repaired setup and hold on the routed estimates and routed again.

Congestion
----------

No gcell edge is short of tracks, so the route has no overflow. The demand
is high around the macro columns, where only M5 and M6 cross:

.. code-block:: text

   [INFO GRT-9010] 9993 gcell edges exceed the adjusted capacity by 16943 tracks; all have free tracks.
   [WARNING GRT-9012] 21% of the die asks for more than detailed routing can fill, up to 137% near (62.7, 96.9) um.

Cause
-----

Setup fell from -3.7 ps at the clock tree to -110.9 ps on the first global
route and to -69.7 ps after repair, with a TNS of -454.9 ps. The two worst
groups of paths are:

.. code-block:: text

   -69.7 u_regs.retire_count[1] -> u_regs.retire_count[15]   launch 316 ps, capture 273 ps
   -48.1 trav_in_record[0] -> u_intake.in_record[0]          input168 (HB2xp67) 90 ps, hold14098 (HB4xp67) 79 ps

The counter path loses 43 ps to skew, since its launch register sits late on
the tree and its capture register early, and its first flop drives 23 fF at
a slew of 300 ps. On the traversal inputs the hold repair sized the port
buffer to a hold cell and added another, which together take 169 ps at SS
on a path that has 258 ps inside the slice. These ports are squeezed from
both sides, because the port band is clocked early at SS and late at FF
against the mean, from which the budgets count. The register spread at SS
grew from 54 to 73 ps on the routed wires.

Decision
--------

The run was not taken to a signed-off result. Detailed routing was started
from it only to prove the later stages of the flow. The next run must
rebuild the tree so that the port band and the gated branches meet the mean
at both corners, keep the hold cells off port buffers, and place the
retire counter beside its adder.

.. table:: Before and after

   ========= ============= ======== ======== ======== ======== ========== ================
   Run       Stage         WNS (ps) TNS (ps) Hold FF  Overflow Cell area  Hold buffer area
   ========= ============= ======== ======== ======== ======== ========== ================
   slice-c2  clock tree    -3.7     -3.9     +3.2     not run  9,767 um2  8.8%
   slice-g1  global route  -69.7    -454.9   -1.1     0        9,920 um2  9.7%
   ========= ============= ======== ======== ======== ======== ========== ================

slice-g1 took 1 min 39 s on 8 threads with a peak of 1.45 GB. Hold at SS
was +14.7 ps.

Detailed route trial
--------------------

Run slice-r1 routed slice-g1 in detail to prove the stage. The router
stopped after one round with 1,406 violations, because it found no room to
move them:

.. code-block:: text

   Violations left: 343 Short on M6, 280 Lef58EolKeepOut on M2, 137 Lef58SpacingEndOfLine on M2, 93 Cut Spacing on V5, ...
     38 at ( 30.23 243.36 ) - ( 31.55 244.75 ): more nets than tracks
     23 at ( 31.68 7.22 ) - ( 32.90 8.23 ): more nets than tracks

Most shorts are on M6, which also carries the supply straps and pins, and
the crowded places lie in the datapath field near the top and bottom edges
under ``OA332x1`` and ``OA222x2`` cells. The route took 58 s. The routed
repair, the final stage, the GDS merge and the picture were not run, and no
detailed route of the top was made.
