Slice sign-off of run slice-f8
==============================

``signoff run signoff/lcr_slice.toml -j 8 --record`` in full on the final
layout of run slice-f8, the GDS that the top of run top-f9 merges. The run
took 73 minutes and wrote the slice's row to ``runs/signoff.csv``. Excerpt
of its verdicts:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   PASS  size         2 of 2 items passed, 59 s
   N/A   antenna      the kit has no antenna rules
   PASS  design       14 of 14 items passed, 80 s
   PASS  structure    6 of 6 items passed, 86 s
   PASS  placement    4 of 4 items passed, 110 s
   PASS  crossings    7 of 7 items passed, 312 s
   PASS  lvs          7 of 7 items passed, 523 s
   PASS  bench        15 of 15 items passed, 616 s
   PASS  coverage     3 of 3 items passed, 637 s
   PASS  equiv        6 of 6 items passed, 646 s
   PASS  grid         7 of 7 items passed, 784 s
   PASS  parasitics   3 of 3 items passed, 1008 s
   PASS  electrical   13 of 13 items passed, 1009 s
   PASS  slack        42 of 42 items passed, 1010 s
   PASS  corners      11 of 11 items passed, 1010 s
   PASS  macros       11 of 11 items passed, 1095 s
   PASS  power        4 of 4 items passed, 1647 s
   PASS  routing      6 of 6 items passed, 1940 s
   PASS  drc          3 of 3 items passed, 2295 s
   PASS  rtl          7 of 7 items passed, 2351 s
   PASS  gatesim      22 of 22 items passed, 2356 s
   PASS  mutants      2 of 2 items passed, 2430 s
   PASS  ir           2 of 2 items passed, 2535 s
   PASS  exceptions   3 of 3 items passed, 4095 s
   PASS  clocks       16 of 16 items passed, 4097 s
   PASS  constrained  19 of 19 items passed, 4098 s
   PASS  sdc          21 of 21 items passed, 4107 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lcr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Main figures of the run

   ========================================== ==========================
   Figure                                     Value
   ========================================== ==========================
   setup slack, SS / TT / FF in func          +20.4 / +91.0 / +126.7 ps
   hold slack, SS / TT / FF in func           +10.1 / +10.3 / +3.8 ps
   setup slack at SS in shift                 +437.1 ps
   static IR drop, worst rail                 0.78% (5.45 mV)
   power at TT on the workload                165.1 mW, 124.0 of it in the register files
   clock latency and skew, clk at SS          278.6 ps, 39.8 ps
   cell area, utilization                     9,722 um2, 55.4%
   router violations, DRC beyond stock        0, 0
   lines and branches covered                 100%, 99.06%
   mutants killed, control mutants            100%, 95%
   ========================================== ==========================

Before this run, ``signoff run --only`` on the physical and timing checks of
slice-f6 failed ir at 1.08% on VDD (record closure-grids-and-hold); slice-f8
mends it with strap pairs beside the macro columns.
