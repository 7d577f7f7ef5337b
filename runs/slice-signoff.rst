Slice sign-off of run slice-f5
==============================

``signoff run signoff/lcr_slice.toml -j 6`` in full on the layout of run
slice-f5 (the final DEF and GDS), once, for 87 minutes. Excerpt of its
verdicts, as printed:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  placement    4 of 4 items passed
   PASS  design       14 of 14 items passed
   PASS  grid         7 of 7 items passed
   PASS  crossings    7 of 7 items passed
   PASS  lvs          7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  corners      11 of 11 items passed
   PASS  slack        42 of 42 items passed
   PASS  coverage     3 of 3 items passed
   FAIL  routing      6 of 7 items passed
           fail pending/*: nothing fails under the pending row lcr_slice:routing: remove the row
   PASS  bench        15 of 15 items passed
   PASS  macros       11 of 11 items passed
   PASS  power        4 of 4 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 1.6627 % (at most 1), 11.6 mV at u_queue.g_bank[1].u_bank.u_high (72.112, 235.248)
           fail drop/VSS: 1.6294 % (at most 1), 11.4 mV at u_queue.g_bank[1].u_bank.u_high (72.112, 235.248)
   FAIL  gatesim      0 of 22 items passed
           fail synth/test=workload,seed=1: fails from ones: %Error: fakeregfile_128x64.sv:34: ... read and write of row 127 on one edge
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          21 of 21 items passed
   PASS  goals        1 of 1 items passed
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for lcr_slice: run once with --record, and commit it
   SIGNOFF FAIL lcr_slice (not signed off): 25 passed; failed: gatesim, routing, ir, record

Main figures: setup slack +3.8 ps at SS, +79.3 at TT, +118.0 at FF in
``func``; hold slack +2.5 ps at FF, +10.0 at TT, +17.2 at SS in both modes;
clock insertion 268.5 ps at SS, skew 32.9 ps, port skew 11.5 ps at SS
(limit 41.7); 0 router violations, 0 DRC violations beyond the 40,260
markers in the 13 rules that stock blocks break too; 55.4% utilization;
coverage 100% of lines and 99.1% of branches; 164.2 mW at TT on the
workload, 124.0 mW of it in the register files.

What each failure was, and what followed:

- routing: the only failing item is the pending row of the first pass,
  which the run found nothing under. The row has left the pending list.
- gatesim: every run started with all registers at 1 stopped on the
  register-file models' collision check at time 0, before the first reset.
  The models now arm the check once both ports have idled (record
  slice-floorplan-and-scan-order has the scan fault; the model change is
  in its own commit with a bad case in CI). A run of ``--only gatesim``
  alone on the same layout with the current models then passed, 22 of 22
  items (synthesized and final netlists, every bench run, from ones and
  from three random starts).
- ir: a real miss. The register files draw their Liberty power plus the
  specification's 1.4 or 0.9 mW each, 124 mW in all, through M4 pins that
  the grid joins with M5 straps of 0.12 um every 5.4 um. The worst point
  is the top of macro column one. Wider or denser straps over the macro
  columns would be the next floorplan change; it was not made.
- record: this pass ran sign-off without ``--record``, so runs/signoff.csv
  has no row yet.

Not run: a second full run of the slice with the current models; the
gatesim run above was the only check repeated.
