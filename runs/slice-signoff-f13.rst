Slice sign-off, run slice-f13
=============================

Whole run of ``signoff run signoff/lcr_slice.toml -j 8 --record`` on the
layout of slice-f13, built from commit 4e2d8c0, in 5,128 s. It wrote
the slice's row of ``runs/signoff.csv``. The top of top-f16 merges this
slice's GDS.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1312 s
   PASS  routing      6 of 6 items passed, 2405 s
   PASS  power        4 of 4 items passed, 2708 s
   PASS  drc          3 of 3 items passed, 2738 s
   PASS  gatesim      22 of 22 items passed, 2849 s
   PASS  mutants      2 of 2 items passed, 2920 s
   PASS  ir           2 of 2 items passed, 3247 s
   PASS  exceptions   3 of 3 items passed, 5112 s
   PASS  clocks       16 of 16 items passed, 5113 s
   PASS  constrained  19 of 19 items passed, 5114 s
   PASS  sdc          21 of 21 items passed, 5128 s
   SIGNOFF PASS lcr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. table:: Slice sign-off figures, slice-f8 and slice-f13

   ============================ ============ ============
   Figure                       slice-f8     slice-f13
   ============================ ============ ============
   setup slack, SS              +20.4 ps     +40.9 ps
   hold slack, FF               +3.8 ps      +2.5 ps
   IR drop VDD / VSS            0.74 / 0.78% 0.40 / 0.38%
   power at TT                  165.1 mW     164.1 mW
   cell area                    9,722 um2    9,519 um2
   wire length                  727,429 um   692,309 um
   lines / branches covered     100 / 99.1%  100 / 99.1%
   mutants killed (control)     100% (95%)   100% (95%)
   ============================ ============ ============

The worst drops lie at a register file of the queue (VDD, 2.8 mV) and at a
register clock leaf buffer (VSS, 2.67 mV). The DRC deck ran on the windows
that sign-off draws, as in every run, and found no M4.W.3 marker. Its
mutants note names survivor 102 of the control draw (a record clock gate
held open), as before.
