Clean-checkout sign-off, commit c560f33
=======================================

One ``make signoff THREADS=4`` on a fresh clone of commit c560f33, whose
``build/`` was an empty folder, so that every result below was built from
committed files in this run. The sign-off runs used 8 cores
(``SIGNOFF_JOBS``), as the recorded runs did. ``make views THREADS=4`` ran
in the same clone once the final stage had ended.

The flow rebuilt both levels from synthesis: the slice's GDS was written
7 minutes after the start and the top's after 18.5 minutes. Their final
DEFs and netlists are byte for byte those of runs slice-f13 and top-f16
(SHA-256 of the top's DEF 479e077a..., the slice's 8e37d3c3...), so every
figure here belongs to those two layouts. The whole target took 4 hours
40 minutes: 64 minutes for the slice's sign-off run and 171 for the top's.

Closing lines
-------------

``make signoff``: the lines that close each step (the routed checks, the
two sign-off runs, flat timing, the target scripts, the constraint gaps and
the IR drop of both levels), with flat timing's worst lines:

.. code-block:: text

   == check-routed
   routed checks of lcr_slice: passed
   PASS  setup slack: -0.4 ps, listed as lcr_top_flow_slack in signoff/pending
   routed checks of lcr_top: passed
   == signoff-lcr_slice
   SIGNOFF PASS lcr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   == signoff-lcr_top
   SIGNOFF PASS lcr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   == flat-timing
   PASS  setup func SS                worst slack 3.3 ps, paths in func_SS_setup.rpt
   PASS  hold func FF                 worst slack 2.5 ps, paths in func_FF_hold.rpt
   PASS  insertion SS                 latest clk arrival 516.9 ps at 53367 pins, limit 640 ps
   PASS  skew SS                      clk arrivals spread 39.2 ps across both levels, limit 120 ps
   PASS  hold shift FF                worst slack 3.6 ps, paths in shift_FF_hold.rpt
   == check-targets-final
   PASS  hold_buffers       5.78% of 9519.3 um2 of cell area, limit under 7.0%
   FAIL  hold_buffers       20.22% of 6590.3 um2 of cell area, limit under 7.0%
   == check-targets-final FAILED
   == check-constraints
   check-constraints-bad: the dropped delay failed, as it must
   == ir-both-levels
   PASS  ir VDD              2.087% = slice 0.400% + top 1.686%, limit 3.0%
   PASS  ir VSS              2.159% = slice 0.381% + top 1.778%, limit 3.0%
   signoff steps failed: 1

Every other line of flat timing (each mode at SS, TT and FF) and of the
target scripts passed. The one failed step is the top's hold-buffer area,
which ``signoff/pending`` lists as ``hold_buffer_area``; the target exits
non-zero for it, as it must.

``make views``:

.. code-block:: text

   PASS  build/views/lcr_top_fast.lib  44920166 bytes
   PASS  build/views/lcr_top_shift.sdc  3590 bytes
   views: 24 passed, 0 failed

Sign-off runs
-------------

.. code-block:: text

   lcr_slice
   PASS  slack        42 of 42 items passed, 643 s
   PASS  coverage     3 of 3 items passed, 1692 s
           note: lines: 100.0% by the design's own bench alone, which is what binds at a release
           note: branches: 99.1% by the design's own bench alone, which is what binds at a release
   PASS  drc          3 of 3 items passed, 2483 s
   PASS  mutants      2 of 2 items passed, 2608 s
           note: all: 100.0% by the design's own bench alone, which is what binds at a release
           note: control: 90.0% by the design's own bench alone, which is what binds at a release
           note: survivor 102 (control): rtl/lcr_prefix.sv:380: u_prefix.g_record_r2[9].u_gate.enable stuck at 1
   PASS  sdc          21 of 21 items passed, 3819 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... cell_area_um2=9519.3 power_mw=164.14 setup_slack_ns=0.040925 hold_slack_ns=0.002489
   SIGNOFF PASS lcr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   lcr_top
   PASS  slack        42 of 42 items passed, 965 s
   PASS  power        4 of 4 items passed, 974 s
           note: each lcr_slice counts with the 164.1 mW of its own run
   PASS  drc          3 of 3 items passed, 3633 s
           note: the deck ran on 281 of the die's 1404 windows; --seed draws others
   PASS  sdc          21 of 21 items passed, 10281 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... cell_area_um2=6590.3 power_mw=683.48 setup_slack_ns=0.002719 hold_slack_ns=0.002911
   SIGNOFF PASS lcr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check compared each run's figures with the recorded rows of
``runs/signoff.csv`` and found them equal. The top's levels check found
this run's slice sign-off on the GDS that the top merges.

The top's port windows
----------------------

The top's slack by kind of path in this run (the worst endpoint of each
kind, from its timing tables in ``func``; ps):

.. table:: Worst slack by path kind, lcr_top, this run

   ============================ ======== ======= =========
   Path kind                    Setup SS Hold FF Endpoints
   ============================ ======== ======= =========
   traversal input to slice     +2.7     +2.9    8,320
   slice to traversal output    +66.8    +60.0   8,320
   spine register to slice      +36.5    +46.4   536
   slice to spine register      +26.8    +31.6   about 1,900
   ============================ ======== ======= =========

The traversal inputs hold both their setup and their hold within 3 ps, so
their hold buffers (about one a pin) cannot go without a wider window,
while the traversal outputs keep about 60 ps at each end behind their
12,351 hold buffers, which the layout tool put there because it times an
output's hold against the late arrival at the budget's reference register
(record closure-port-hold).

An estimate from the chain counts of record closure-port-hold, at the mean
hold buffer area of top-f16 (1,332.5 um2 over 20,763 buffers, 0.064 um2):
without the outputs' 12,351 buffers (793 um2) the top's cell area would be
about 5,797 um2, and the buffers left (6,628 behind the traversal inputs,
1,042 behind inputs into the spine, 524 between cells and 218 from cells
to output ports, about 540 um2) would
still be about 9.3% of it. This is arithmetic on those counts, not a run.

Release run of the slice
------------------------

``signoff run signoff/lcr_slice.toml -j 8 --release`` in the same clone,
on the same files, after ``make signoff`` had ended, took 3,296 s. Its
bench and mutants counted the design's own bench alone, without the extra
bench of idle issue slots, so survivor 96 stands beside 102 and the bars
still pass:

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 680 s
   PASS  slack        42 of 42 items passed, 915 s
   PASS  drc          3 of 3 items passed, 1552 s
   PASS  mutants      2 of 2 items passed, 1779 s
           note: survivor 96 (control): rtl/lcr_pool.sv:44: u_pool.idle stuck at 0
           note: survivor 102 (control): rtl/lcr_prefix.sv:380: u_prefix.g_record_r2[9].u_gate.enable stuck at 1
   PASS  sdc          21 of 21 items passed, 3296 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS lcr_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release run of the top
----------------------

``signoff run signoff/lcr_top.toml -j 8 --release`` in the same clone, on
the same files, after the slice's release run, took 9,795 s (163 minutes,
most of it the constraint audit). Its bench, coverage and mutants counted
the design's own bench alone; survivor 19 is the one listed in
``signoff/pending``. The levels check found the slice's sign-off run of
this clone on the GDS that the top merges:

.. code-block:: text

   PASS  bench        15 of 15 items passed, 122 s
   PASS  coverage     3 of 3 items passed, 148 s
   PASS  gatesim      22 of 22 items passed, 463 s
   PASS  slack        42 of 42 items passed, 740 s
   PASS  mutants      2 of 2 items passed, 813 s
           note: survivor 19 (all): rtl/lcr_prefix.sv:326: '32'(slot) + 1 == k' stuck at 1 in
                 '(32'(slot) + 1 == k) & retire_s2[k]', in the logic of u_slice_se.u_prefix.queue_write_enable_s2
   PASS  lvs          7 of 7 items passed, 1094 s
   PASS  ir           2 of 2 items passed, 1121 s
   PASS  routing      6 of 6 items passed, 1649 s
   PASS  drc          3 of 3 items passed, 3180 s
   PASS  sdc          21 of 21 items passed, 9795 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   figures: ... cell_area_um2=6590.3 power_mw=683.48 setup_slack_ns=0.002719 hold_slack_ns=0.002911
   SIGNOFF PASS lcr_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both levels therefore say SIGNOFF PASS in ``signoff run --release`` on the
layouts of commit c560f33 (slice-f13 and top-f16). The commit tagged
``v1.0.1`` adds to c560f33 only documents, these records and the text of
one row of ``signoff/pending`` (``hold_buffer_area``, a key of the
project's own); no input of the flow, the bench or the sign-off
configurations changed.
