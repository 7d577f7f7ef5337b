Recorded sign-off of release 1.1, commit a5ee874
================================================

This record holds the clean-checkout ``make signoff`` of commit a5ee874,
whose sign-off runs wrote the figures of runs slice-f16 and top-f23 to
``runs/signoff.csv``. The release runs (``--release``), which compare the
figures with that record, are not part of it.

Clean checkout
--------------

A fresh clone of commit a5ee874, with ``build/`` an empty folder and an
empty ``HOME``, ran ``make signoff SIGNOFF_JOBS=10`` twice:

- The first run asked both sign-off runs for ``--release --record``. The
  flow rebuilt both levels from synthesis in 31 minutes at four threads:
  the slice's GDS was written 13 minutes after the start and the top's
  after 31. Their final DEFs and netlists are byte for byte those of runs
  slice-f16 and top-f23 (SHA-256 of the slice's DEF d99e4d37e7ae0cfd...,
  the top's b8b939441b3bea2e...), so every figure here belongs to those two
  layouts. The routed checks, ``make rc-compare`` and its bad case passed.
  Both sign-off runs then stopped at once, since the sign-off command
  refuses the two options together:

  .. code-block:: text

     SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

  and the steps that read their reports failed for want of them. The
  Makefile and the README now say to record and to release in separate
  runs (commit fd061dd, which changes no input of the flow or of sign-off).

- The second run asked for ``--record`` alone. The flow's stages were
  current (their stamps hash content), so it went straight to the routed
  checks and the two sign-off runs, and ran every step after them.

``make views THREADS=4`` ran in the same clone beside the slice's sign-off
run: 24 of 24 views passed.

Closing lines
-------------

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10`` (the second run,
15,520 s): the lines that close each step, with flat timing's worst lines:

.. code-block:: text

   == check-routed
   routed checks of lcr_slice: passed      (setup +30.3 ps, hold +3.2 ps)
   routed checks of lcr_top: passed        (setup +1.5 ps, hold +3.0 ps)
   == rc-compare-bad
   rc-compare-bad: the cut parasitics failed, as they must
   == signoff-lcr_slice
   SIGNOFF PASS lcr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   == signoff-lcr_top
   SIGNOFF PASS lcr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   == flat-timing
   PASS  setup func SS                worst slack 11.4 ps, paths in func_SS_setup.rpt
   PASS  hold func FF                 worst slack 3.1 ps, paths in func_FF_hold.rpt
   PASS  insertion SS                 latest clk arrival 514.8 ps at 53367 pins, limit 640 ps
   PASS  skew SS                      clk arrivals spread 37.6 ps across both levels, limit 120 ps
   PASS  setup shift SS               worst slack 425.2 ps, paths in shift_SS_setup.rpt
   PASS  hold shift FF                worst slack 4.1 ps, paths in shift_FF_hold.rpt
   == check-targets-final
   FIGURE hold_buffers_own 6.07% (579.5 of 9549.2 um2 of cell area in lcr_slice)
   FIGURE hold_buffers_own 7.38% (426.0 of 5773.0 um2 of cell area in lcr_top)
   PASS  unit_hold_buffers  6.24% of the unit's 43969.7 um2 of cell area (4 slices and the top), limit under 7.0%
   FAIL  unit_hold_buffers  11.51% of the unit's 43969.7 um2 of cell area (4 slices and the top), limit under 7.0%
   == check-constraints
   check-constraints-bad: the dropped delay failed, as it must
   == ir-both-levels
   PASS  ir VDD              2.061% = slice 0.400% + top 1.661%, limit 3.0%
   PASS  ir VSS              2.159% = slice 0.381% + top 1.779%, limit 3.0%
   signoff steps failed: 0

The ``FAIL`` line is the bad case of the unit's target (``make
check-targets-bad``, the slice counted twice over), which must fail and
did. Every other line of flat timing (each mode at SS, TT and FF) and of
the target scripts passed. The clock report (``make clock-report
SLICE_RUN_NAME=slice-f16 TOP_RUN_NAME=top-f23``) was written in the same
clone from this run's flat timing.

Sign-off runs
-------------

.. code-block:: text

   lcr_slice (3,472 s)
   PASS  slack        42 of 42 items passed, 490 s
   PASS  gatesim      22 of 22 items passed, 1676 s
   PASS  drc          3 of 3 items passed, 1725 s
           note: the deck ran on 58 of the die's 286 windows; --seed draws others
           note: 41947 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1880 s
           note: all: 100.0% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 102 (control): rtl/lcr_prefix.sv:380: u_prefix.g_record_r2[9].u_gate.enable stuck at 1
   PASS  ir           2 of 2 items passed, 2330 s
   PASS  sdc          21 of 21 items passed, 3472 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lcr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. code-block:: text

   lcr_top (10,934 s)
   PASS  bench        15 of 15 items passed, 135 s
   PASS  coverage     3 of 3 items passed, 179 s
   PASS  gatesim      22 of 22 items passed, 423 s
   PASS  power        4 of 4 items passed, 769 s
           note: each lcr_slice counts with the 164.2 mW of its own run
   PASS  mutants      2 of 2 items passed, 889 s
           note: survivor 19 (all): rtl/lcr_prefix.sv:326: '32'(slot) + 1 == k' stuck at 1 in
                 '(32'(slot) + 1 == k) & retire_s2[k]', in the logic of u_slice_se.u_prefix.queue_write_enable_s2
   PASS  slack        42 of 42 items passed, 918 s
   PASS  ir           2 of 2 items passed, 1294 s
   PASS  lvs          7 of 7 items passed, 1432 s
   PASS  routing      6 of 6 items passed, 2069 s
   PASS  drc          3 of 3 items passed, 3408 s
           note: the deck ran on 281 of the die's 1404 windows; --seed draws others
           note: 284881 markers lie in 16 rules that stock blocks break too, and are not judged
   PASS  sdc          21 of 21 items passed, 10934 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS lcr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's worst slack in ``func``: setup +1.6 ps at SS
(``trav3_in_record[607]`` into ``u_slice_se``), hold +3.3 ps at FF
(``trav2_in_record[777]`` into ``u_slice_ne``), both on traversal inputs;
outputs +30.3 ps of setup at SS (``hit_data[472]``) and +40.1 ps of hold at
FF (``ring_out[11]``). The constraint audit's groups (exceptions, clocks,
constrained and sdc) ended 10,904 to 10,934 s after the start, and the
levels check found this clone's slice sign-off on the GDS that the top
merges.

The slice's figures against slice-f13 (release 1.0.1): setup at SS
+30.0 ps (was +40.9), hold at FF +3.1 ps (was +2.5), cell area
9,549.2 um2 (was 9,519.3), power 164.2 mW at TT (was 164.1), static drop
0.40% on VDD and 0.38% on VSS (unchanged).

The top's figures against top-f16 (release 1.0.1): setup at SS +1.6 ps
(was +2.7), hold at FF +3.3 ps (was +2.9), cell area 5,773.0 um2 (was
6,590.3), power 681.5 mW for the unit at TT (was 683.5), static drop 1.66%
on VDD and 1.78% on VSS (was 1.69% and 1.78%).

What was not checked
--------------------

- The release runs (``signoff run --release``) of these layouts. They need
  the recorded figures committed first, since their record check compares
  with ``runs/signoff.csv``; release 1.1 is not made until both pass.
- The sign-off deck ran on the windows that sign-off draws (58 of the
  slice's 286, 281 of the top's), not on the whole die.
