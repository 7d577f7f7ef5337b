Slice detailed route and final views
====================================

Runs slice-r2 to slice-f3 routed the global route of slice-g2 in detail,
repaired the routed design and wrote the final database, netlist,
parasitics, GDS and picture. The slice's layout view and its three timing
views for the top were made from slice-f3.

Cause
-----

On the wider outline the crowding of slice-r1 at the top and bottom of the
datapath field is gone. The first full route of slice-g2 still stopped at
1,479 violations, and none of them lay in the field. They sat in a line at
x = 68.26 um, the pin edge of macro column one, over the pool macros:

.. code-block:: text

   Violations left: 696 Metal Spacing on M4, 314 Short on M4, 204 Lef58EolKeepOut on M4, 76 Lef58EolKeepOut on M5, ...
     24 at ( 68.26 40.37 ) - ( 68.36 41.69 ): pins or wires hemmed in by obstructions or supply wires

The M5 tracks start at 0.012 um with a pitch of 0.048 um. Column two starts
on a track (82.620 um), but column one starts 36 nm past one (68.256 um),
so an M5 track runs 12 nm inside the macros' M4 pins. Wires and vias on it
clash with the pins and the M4 supply shapes at the edge. The pool macros
have the most pins on that edge, which is why they carry nearly all of the
violations. A route with ``-spread_off_track`` ended at the same 1,479.

Fix
---

An M5 obstruction now covers the pin edge of every macro that starts off
the M5 tracks, from 60 nm west of the edge to 36 nm inside it. The pins are
then reached on M4 from the channel. It is made in the slice's routing
additions, so global routing sees it too. The route then fell to 4
violations in five rounds:

.. code-block:: text

   Violations left: 4 Metal Spacing on M4.
     1 at ( 68.36 97.02 ) - ( 76.52 97.06 ): pins or wires hemmed in by obstructions or supply wires

All four lie between the obstructions of two stacked macros, where the
column places the 64x64 queue macros 32 nm apart (for example
``u_queue.g_bank[0].u_bank.u_low`` and ``u_queue.g_bank[1].u_bank.u_low``
at y = 97.02 um). No wire is involved, so routing cannot clear them. They
need a floorplan that keeps stacked macros at least one M4 spacing apart and
column one on the M5 track grid, which changes the placement of the slice.

Results
-------

.. table:: Before and after

   ========= ============== ======== ======== ======== ========= ==== ========== ===================== ====
   Run       Stage          WNS (ps) TNS (ps) Hold FF  Hold SS   DRC  Cell area  Hold buffers          SLVT
   ========= ============== ======== ======== ======== ========= ==== ========== ===================== ====
   slice-r1  detailed route not run  not run  not run  not run   1406 9,920 um2  13,693, 959 um2, 9.7% 0
   slice-r2  detailed route +16.1    0.0      -5.2     not run   4    9,695 um2  10,702, 729 um2, 7.5% 0
   slice-e1  routed repair  +13.0    0.0      +6.0     not run   4    9,811 um2  12,695, 845 um2, 8.6% 0
   slice-f1  final          +36.3    0.0      -18.6    -21.9     4    9,811 um2  12,695, 845 um2, 8.6% 0
   slice-e2  routed repair  +26.8    0.0      +1.3     not run   4    9,798 um2  12,425, 833 um2, 8.5% 0
   slice-f2  final          +34.9    0.0      -28.3    -41.1     4    9,798 um2  12,425, 833 um2, 8.5% 0
   slice-e3  routed repair  +26.8    0.0      +1.3     not run   4    9,800 um2  12,445, 835 um2, 8.5% 0
   slice-f3  final          +34.9    0.0      -28.3    -41.1     4    9,800 um2  12,445, 835 um2, 8.5% 0
   ========= ============== ======== ======== ======== ========= ==== ========== ===================== ====

slice-r2 is timed on global-route estimates, the others on extracted
wires. The repairs' figures are those that they read in their own session.
The global route slice-g2 was run again with the obstruction in place
(setup +23.3 ps, hold +1.9 ps, no overflow, 7.5% hold buffers).

On extracted wires the clock tree is much faster than the estimates said,
and its balance differs:

.. table:: Clock arrival of slice-f3 at the register mean

   ====== ============= ====== =============== ===============
   Corner Insertion     Spread 128x64 macros   64x64 macros
   ====== ============= ====== =============== ===============
   SS     132 to 186 ps 54 ps  -35 to -21 ps   -30 to -29 ps
   FF     76 to 109 ps  33 ps  -22 to -15 ps   -19 to -18 ps
   ====== ============= ====== =============== ===============

The routed repair of slice-e1 followed OpenROAD's sequence. Its start of
the incremental route dropped the extracted parasitics, so the repair timed
placement estimates:

.. code-block:: text

   routed slack: setup 36.3 ps, hold -41.1 ps
   [WARNING EST-0328] no estimated parasitics. They are estimated from the placement now.

It added 1,993 hold buffers where the estimates showed misses, and none on
the paths that fail on extracted wires. slice-e2 repairs with the router's
own routed repair instead (a hook in the tool layer), which extracts,
repairs, routes and extracts again. It found 405 endpoints short of hold,
added 1,723 hold buffers and reported +1.3 ps. A fresh extraction of its
database in the final stage reads -28.3 ps at FF and -41.1 ps at SS. About
320 endpoints fail at FF (195 scan links, 92 registers behind the issue
ports in the pool, and some macro write inputs). The worst is
``issue_in_record[10]`` into ``u_pool.issue_record[10]``, which has no hold
cell and whose register is clocked 11 ps after the mean at FF. The repair
extracts most nets quickly and only about 3,200 exactly. slice-e3 made it
extract every net exactly: it found 425 endpoints, added 1,743 hold
buffers and again read +1.3 ps, and slice-f3 read the same -28.3 ps and
-41.1 ps as slice-f2, so the quick extraction is not the cause. The repair's
first reading (-41.1 ps) equals the final one, so the two sessions agree
before the repair and part only after it. The macros sit up to 35 ps before the
register mean at SS, outside the rule of at most 20 ps.

Not checked
-----------

The route took 71 s on 8 threads, and the whole chain from the clock tree
to the GDS under 5 minutes. Sign-off was not run on the slice. The
difference between the routed repair's own reading and the fresh
extraction was not resolved, so the slice does not meet hold, and its hold
buffers (8.5%) are over the limit of 7%.
