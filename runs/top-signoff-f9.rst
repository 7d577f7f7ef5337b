Top sign-off of run top-f9
==========================

``signoff run signoff/lcr_top.toml -j 8 --only`` every check except the
constraint audit (sdc, exceptions, clocks, constrained), which did not
finish in 180 minutes in a run of its own (tool rows in the pending list;
``make check-constraints`` stands in and passes), on the final layout of run
top-f9 with the views and GDS of slice-f8. The run took 69 minutes. Excerpt:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 88 s
   PASS  design       14 of 14 items passed, 88 s
   PASS  structure    6 of 6 items passed, 95 s
   N/A   antenna      the kit has no antenna rules
   PASS  equiv        6 of 6 items passed, 197 s
   PASS  bench        15 of 15 items passed, 202 s
   PASS  rtl          6 of 6 items passed, 232 s
   PASS  coverage     3 of 3 items passed, 248 s
   PASS  crossings    4 of 4 items passed, 256 s
   PASS  gatesim      22 of 22 items passed, 648 s
   PASS  placement    4 of 4 items passed, 921 s
   PASS  power        4 of 4 items passed, 930 s
   PASS  grid         7 of 7 items passed, 1032 s
   PASS  macros       7 of 7 items passed, 1066 s
   PASS  mutants      2 of 2 items passed, 1145 s
   PASS  parasitics   3 of 3 items passed, 1159 s
   PASS  corners      11 of 11 items passed, 1166 s
   OPEN  slack        41 of 42 items passed, 1168 s
   PASS  electrical   13 of 13 items passed, 1168 s
   FAIL  ir           0 of 2 items passed, 1516 s
   PASS  lvs          7 of 7 items passed, 1644 s
   PASS  routing      6 of 6 items passed, 1733 s
   FAIL  drc          3 of 4 items passed, 3718 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   SIGNOFF FAIL lcr_top (not signed off): 22 passed; failed: ir, drc; open: slack; not applicable: frozen, antenn

Setup misses by 13.6 ps at SS in func on traversal inputs into the slices
(2,676 endpoints, TNS -11.75 ns; top-f7: -21.7 ps); hold meets (+6.0 ps at
FF). IR reads 2.32% on VDD and 2.25% on VSS at the slices' centre nodes; the
top's own cells drop at most 1.59% and 1.33%. DRC fails M4.W.3 at 1,902
markers, all inside the slice copies. Levels passes on the recorded slice.
Flat timing of both levels (``make flat-timing``) misses setup by 2.9 ps at
SS in func and meets elsewhere; the IR sum of both levels is 3.05% on VDD.
