Top sign-off, run top-f16
=========================

Sign-off of the top's layout of top-f16, which merges slice-f13's GDS. Two
partial runs came first (below); then one whole run of every check with
``--record`` (``signoff run signoff/lcr_top.toml -j 8 --record``) on the same
inputs, each of the 36 files that the partial run had hashed unchanged,
which said SIGNOFF PASS after 12,837 s and wrote the top's rows of
``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 896 s
   PASS  power        4 of 4 items passed, 920 s
           note: each lcr_slice counts with the 164.1 mW of its own run
   PASS  mutants      2 of 2 items passed, 1176 s
   PASS  lvs          7 of 7 items passed, 1613 s
   PASS  ir           2 of 2 items passed, 1736 s
   PASS  drc          3 of 3 items passed, 4904 s
           note: the deck ran on 281 of the die's 1404 windows; --seed draws others
   PASS  exceptions   3 of 3 items passed, 12804 s
   PASS  clocks       16 of 16 items passed, 12805 s
   PASS  constrained  19 of 19 items passed, 12810 s
   PASS  sdc          21 of 21 items passed, 12837 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=6590.3 power_mw=683.48 period_ns=0.833
            setup_slack_ns=0.002719 hold_slack_ns=0.002911 timed_endpoints=56386
   SIGNOFF PASS lcr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A clean clone of commit 5dfe615 (the test command, ``make ci``, at four
threads) built final DEFs and netlists of both levels whose SHA-256 equal
those of the signed-off layouts (top DEF 479e077a..., slice DEF
8e37d3c3...), and passed all 12 steps of the test command.

The constraint audit at SS took about 184 minutes in ``shift`` and 198 in
``func``. With the slice's whole run of slice-f13, both levels say SIGNOFF
PASS in recorded runs. The IR drop of both levels together (``make
ir-both-levels`` on the two whole runs' reports) is 2.087% on VDD and 2.159%
on VSS against 3%.

The partial runs
----------------

Every check but the audit (``--only`` all the others, ``-j 4``), with the
pending list of the previous pass:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 263 s
   PASS  bench        15 of 15 items passed, 346 s
   PASS  placement    4 of 4 items passed, 884 s
   PASS  grid         7 of 7 items passed, 1332 s
   PASS  electrical   13 of 13 items passed, 1620 s
   FAIL  slack        42 of 43 items passed, 1620 s
           fail pending/*: nothing fails under the pending row lcr_top:slack: remove the row
   PASS  lvs          7 of 7 items passed, 1707 s
   FAIL  ir           2 of 3 items passed, 1859 s
           fail pending/*: nothing fails under the pending row lcr_top:ir: remove the row
   PASS  gatesim      22 of 22 items passed, 1989 s
   PASS  routing      6 of 6 items passed, 2308 s
   PASS  mutants      2 of 2 items passed, 3472 s
   FAIL  drc          3 of 4 items passed, 6207 s
           fail pending/*: nothing fails under the pending row lcr_top:drc: remove the row
           note: the deck ran on 281 of the die's 1404 windows; --seed draws others
   FAIL  levels       0 of 1 items passed, 0 s
           fail lcr_slice: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF FAIL lcr_top (not signed off): 21 passed; failed: ir, drc, slack, levels

The failures of slack, IR and DRC are the stale rows alone; the rows are
removed, and the deck found no M4.W.3 marker. Levels failed because the
slice's sign-off of slice-f13 was still running, and passed in the second
run below. This run's
power and IR counted every slice at 0 mW, because the slice's sign-off of
slice-f13 had not yet written the report from which the top takes a slice's
power. A second run of power, IR and levels alone, once it had:

.. code-block:: text

   PASS  power        4 of 4 items passed, 381 s
           note: each lcr_slice counts with the 164.1 mW of its own run
   PASS  ir           2 of 2 items passed, 1218 s
   PASS  levels       1 of 1 items passed, 0 s
   figures: power_mw=683.48

   drop/VDD: 1.6861 % (at most 2), 11.8 mV at output15877 (247.725, 113.13)
   drop/VSS: 1.778 % (at most 2), 12.4 mV at u_slice_nw (55.512, 393.042)

.. table:: Top sign-off figures, top-f9 and top-f16

   ============================ ================== ==================
   Figure                       top-f9             top-f16
   ============================ ================== ==================
   setup, SS, ``func``          -13.6 ps           +2.7 ps
   hold, FF                     +6.0 ps            +2.9 ps
   IR drop VDD / VSS            2.32 / 2.25%       1.69 / 1.78%
   DRC, rule M4.W.3             1,902 markers      none
   hold buffers (own script)    10.86%             20.22%
   ============================ ================== ==================

Worst timing of top-f16, from the timing reports: ``func`` setup +2.7 ps at
SS, +87.6 at TT, +132.3 at FF; hold +21.9, +11.0 and +2.9 ps; ``shift``
setup +879.7 ps at SS and hold +2.9 ps at FF.
