Ring command spacing, runs slice-f17 and slice-f18, top-f24 to top-f28
======================================================================

A command whose header reached a station exactly four ``ring_clk`` cycles
after the header of a taken write to the same slice was answered busy and
dropped, on every slice at every phase between the clocks. The interface
allows busy only one to three cycles after a taken read or write. This pass
mends the station, rebuilds both levels and signs them off again. All runs
are at four threads.

Cause and fix
-------------

A write is taken on its header, but its request toggle leaves only with its
data word, one ring cycle later. Its acknowledge comes back through the two
``ring_clk`` stages of the station's synchronizer after ring edge 3, so the
access completed at edge 4, the edge that samples a header sent four cycles
after the write. A read toggles its request on its own header edge and
completed one edge earlier. The top bench never sent a command exactly four
cycles after a write.

The station now takes a read, write or fetch on the edge at which an
in-flight write completes, and answers busy only while the station is not
free by that rule. After a read it still waits for the edge after
completion, so a command one to three cycles after either kind stays busy.

The extra bench ``tests/ring_spacing_tb.sv`` sends a write or a read, then a
read, write or fetch two to five ring cycles later, on all four slices at
32 phases each, and checks every command with the reference model, together
with busy at two and three cycles and the values read back. On the station's
old rule (``tests/cases/ring_write_busy.patch``, ``make ring-spacing-bad``):

.. code-block:: text

   BENCH FAIL: 1152 errors
   ERROR ring 190: slice 0, write then read at 4 ring cycles, phase 437 ps: slice 0 read of address 0: busy with no access in flight

All 1,152 errors are at four cycles after a write (128 of 128 trials for
each kind of command on each slice). With the mend it passes 3,840 trials
and 23,552 commands. CI runs both, and the top's sign-off configuration
runs the bench as an extra bench.

Layout
------

The mended slice synthesized 3.6 um2 larger (43,826 cells against 43,711).
Three things then needed a change of the flow, each found in a run:

- Placement repair put a ``CKINVDCx20`` on one scan link of the slice, a
  flop output with 147 functional loads, and the scan ordering at the clock
  tree stopped ("chain 9 does not run from scan_in to scan_out through
  single links"). The scan tracing now takes clock-cell buffers and
  inverters as buffers and inverters.
- The slice outline was recomputed from each netlist, so slice-f17 came out
  one site wider (101.034 um). Its sign-off run passed every check but the
  goal on the die area (25,261 against at most 25,248 um2). The outline is
  now the one fixed at RTL freeze, 100.980 x 250.020 um (slice-f18).
- On slice-f18's views the top's detailed route left the spine's register
  mean 273.9 ps after the slice clock pins at SS, against the 255 ps that
  the tree aims at, and the routed repair of top-f25 ended 14.3 ps short of
  setup on the spine's paths into the slices and on traversal inputs. The
  routed repair now gives a slice clock pin more than 5 ps ahead of its
  lead one more delay buffer before anything else (top-f26).

.. code-block:: text

   top-f25, routed repair
   routed slack: setup -26.0 ps, hold 2.8 ps
   after repair round 2: setup -14.3 ps, hold 6.9 ps
   after hold trim: setup -14.3 ps, hold 6.9 ps
   top-f26, routed repair
   routed register mean 488.1 ps at SS, block clock pin target 233.1 ps
   block clock pin u_slice_ne/clk: 214.2 ps, now 231.5 ps with BUFx2_ASAP7_75t_L
   slack after the clock lead: setup -26.0 ps, hold 2.8 ps
   after repair round 2: setup 1.4 ps, hold 4.7 ps

The correction left the worst slack before the repair at -26.0 ps, but
the total negative slack fell from -8,577 to -1,018 ps, and the repair
closed it. The later pins also
cost the top far fewer hold buffers on the traversal inputs: 1,344 in
top-f26 against 9,445 in top-f25.

At four threads the slice took about 15 minutes from synthesis to its
final stage and the top about 25, its routed repair about 13 of them with
the correction's extra detailed route.

Sign-off
--------

The slice's whole sign-off run of slice-f18 (``make signoff-lcr_slice
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10``, 3,492 s):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 527 s
   PASS  drc          3 of 3 items passed, 1824 s
           note: 42067 markers lie in 13 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1986 s
           note: survivor 103 (control): rtl/lcr_prefix.sv:380: u_prefix.g_record_r2[9].u_gate.enable stuck at 1
   PASS  sdc          21 of 21 items passed, 3492 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS lcr_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The top's run of top-f26 left out the constraint audit (``--only`` with
every group but sdc, clocks, exceptions and constrained, ``--record``,
3,219 s), since the audit takes about three hours at the top and could not
end in this session:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1038 s
   PASS  mutants      2 of 2 items passed, 1155 s
           note: survivor 19 (all): rtl/lcr_prefix.sv:326: '32'(slot) + 1 == k' stuck at 1 in '(32'(slot) + 1 == k) & retire_s2[k]', in the logic of u_slice_se.u_prefix.queue_write_enable_s2
           note: survivor 109 (control): rtl/lcr_ring_station.sv:205: '!main_reset' stuck at 1, in the logic of u_slice_se.u_ring_station.serve
   PASS  lvs          7 of 7 items passed, 1685 s
   PASS  drc          3 of 3 items passed, 3219 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PARTIAL lcr_top (not signed off): 25 passed; not applicable: frozen, antenna, rebuilt, faults, record; not run: clocks, sdc, constrained, exceptions

Both runs wrote their figures to ``runs/signoff.csv``; top-f28's whole run
(below) has since replaced the top's.

Flat timing (``make flat-timing``) of both levels:

.. code-block:: text

   FAIL  setup func SS                worst slack -1.1 ps, paths in func_SS_setup.rpt
   PASS  hold func FF                 worst slack 0.8 ps, paths in func_FF_hold.rpt
   PASS  insertion SS                 latest clk arrival 533.7 ps at 53367 pins, limit 640 ps
   PASS  skew SS                      clk arrivals spread 38.3 ps across both levels, limit 120 ps
   PASS  setup shift SS               worst slack 375.7 ps, paths in shift_SS_setup.rpt
   PASS  hold shift FF                worst slack 0.4 ps, paths in shift_FF_hold.rpt

The one failing path runs from the spine's ``main_reset`` register
(clocked 522.6 ps after the pin, late derate included) through the
``hit_out_ready`` gate into slice 1 (``u_slice_sw``), where it reaches a queue bank's read
enable behind a hold buffer of 112 ps at SS. The top's sign-off reads
+2.6 ps on the same path to the slice pin through the slice's timing view,
so flat timing is 3.7 ps stricter there. The other target scripts passed:

.. code-block:: text

   PASS  unit_hold_buffers  5.60% of the unit's 43765.6 um2 of cell area (4 slices and the top), limit under 7.0%
   PASS  ir VDD              2.057% = slice 0.400% + top 1.656%, limit 3.0%
   PASS  ir VSS              2.136% = slice 0.361% + top 1.775%, limit 3.0%

``make check-constraints`` passed at both levels with its bad case, the
routed checks passed (slice +29.9 ps setup and +4.1 ps hold, top +1.4 ps
and +4.7 ps), and the scan chains traced on both final databases have the
lengths of release 1.1.

.. table:: Figures of top-f26 against release 1.1

   ================================ ==================== ====================
   Figure                           slice-f16, top-f23   slice-f18, top-f26
   ================================ ==================== ====================
   slice setup at SS, hold at FF    +30.0 ps, +3.1 ps    +29.3 ps, +4.1 ps
   top setup at SS, hold at FF      +1.6 ps, +3.3 ps     +1.5 ps, +4.7 ps
   flat ``func`` setup SS, hold FF  +11.4 ps, +3.1 ps    -1.1 ps, +0.8 ps
   clock insertion at SS            514.8 ps             533.7 ps
   unit hold buffers                6.24%                5.60%
   top's own hold buffers           7.38%                1.52%
   slice power at TT                164.2 mW             163.8 mW
   unit power at TT                 681.5 mW             679.4 mW
   IR drop, sum of both levels      2.06%, 2.16%         2.06%, 2.14%
   ================================ ==================== ====================

Flat timing's miss, top-f27 and top-f28
---------------------------------------

The path that flat timing failed leaves the spine's ``main_reset``
register, which placement put at y 408.8 um, near the north slices, and
runs through five cells of the top to the ``hit_out_ready`` pins of the
south slices at y 137.2 um: 159 ps of the path lie in the top at SS, 21.8 ps
of them on one 125 um wire. The top's own timing reads the slices through
their timing views, which on this path read 3.7 ps more setup than flat
timing does, and the routed repair's own extraction reads a further 4.9 ps
more (-2.7 ps against -7.6 ps under the margin below), so no stage of the
flow saw the miss.

- top-f27: the routed repair reads its own constraints
  (``constraints/lcr_top_eco.sdc``), which ask 10 ps more setup at the
  slices' spine inputs (``hit_out_ready``, ``issue_in_valid``,
  ``issue_in_record``), as a maximum delay of one period less 10 ps that
  keeps the clock latencies and uncertainty. Only the two south
  ``hit_out_ready`` paths fell short (-7.6 and -6.1 ps), and the repair left
  them so: its sizing and buffering steps on them were taken back, and it
  sizes no register, since the scan cell's family is kept out of synthesis
  and repair. The repair's result changed elsewhere, so top-f27 has a
  layout of its own (6_final.def SHA-256 e5847e3a...), which was not
  timed further.
- top-f28: after the routed repair the top's stage script
  (``flow/lcr_top/eco.tcl``) tries each scan register that launches a
  setup miss in each larger size of the scan cell, keeps the size that gives
  the register's own paths the most setup at SS if their hold at FF stays
  above the repair's 1 ps, and places and routes the changed cells' nets
  again. On this path SDFHx4 takes 56.6 ps from clock to output at SS,
  against 66.3 ps for SDFHx1; in a trial on top-f27's database SDFHx2 and
  SDFHx3 left the path 1.0 and 8.7 ps worse. The scan chain trace now
  accepts the scan cell in any size.

.. code-block:: text

   top-f28, routed repair
   after repair round 2: setup -7.6 ps, hold 4.7 ps
   before launch register sizes: setup -7.6 ps, hold 4.7 ps
   launch register u_spine.main_reset$_DFF_P_: SDFHx4_ASAP7_75t_L, setup -7.6 ps, now 4.8 ps
   after launch register sizes: setup 1.4 ps, hold 4.7 ps

The slice's stages did not run again. The routed repair and final stage of
the top took about 20 minutes at four threads. A clean clone of commit
0fc60e2, with an empty ``build/`` and no folder beside it, rebuilt both
levels with ``make final THREADS=4`` in 46 minutes (beside a sign-off run
of ten jobs): slice-f18 and top-f28 came out byte for byte (6_final.def
SHA-256 15c7c5ac... and addb2d56..., the top's netlist 00284abc...). Flat timing of slice-f18
and top-f28 (``make flat-timing``):

.. code-block:: text

   PASS  setup func SS                worst slack 3.7 ps, paths in func_SS_setup.rpt
   PASS  hold func FF                 worst slack 0.8 ps, paths in func_FF_hold.rpt
   PASS  insertion SS                 latest clk arrival 533.7 ps at 53367 pins, limit 640 ps
   PASS  skew SS                      clk arrivals spread 38.3 ps across both levels, limit 120 ps
   PASS  setup shift SS               worst slack 375.7 ps, paths in shift_SS_setup.rpt
   PASS  hold shift FF                worst slack 0.4 ps, paths in shift_FF_hold.rpt

The worst ``func`` path at SS is now a north output (``hit_data[249]``
from ``u_spine.slot_select[1][1]``, as in top-f26), and the paths from
``main_reset`` are no longer among the 20 worst, the last of which has
+7.0 ps.

Sign-off of top-f28
-------------------

The top's whole sign-off run of top-f28 (``make signoff-lcr_top
SIGNOFF_FLAGS=--record SIGNOFF_JOBS=10``, 8,225 s):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 991 s
   PASS  ir           2 of 2 items passed, 1260 s
   PASS  lvs          7 of 7 items passed, 1446 s
   PASS  drc          3 of 3 items passed, 3689 s
           note: the deck ran on 281 of the die's 1404 windows; --seed draws others
           note: 283286 markers lie in 17 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1052 s
           note: survivor 19 (all): rtl/lcr_prefix.sv:326: '32'(slot) + 1 == k' stuck at 1 in '(32'(slot) + 1 == k) & retire_s2[k]', in the logic of u_slice_se.u_prefix.queue_write_enable_s2
           note: survivor 109 (control): rtl/lcr_ring_station.sv:205: '!main_reset' stuck at 1, in the logic of u_slice_se.u_ring_station.serve
   PASS  exceptions   3 of 3 items passed, 8202 s
   PASS  clocks       16 of 16 items passed, 8203 s
   PASS  constrained  19 of 19 items passed, 8206 s
   PASS  sdc          21 of 21 items passed, 8225 s
   SIGNOFF PASS lcr_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

It wrote its figures to ``runs/signoff.csv``, the constraint audit's
among them. With it the other steps of ``make signoff`` on the same
layouts passed:

.. code-block:: text

   PASS  unit_hold_buffers  5.59% of the unit's 43765.6 um2 of cell area (4 slices and the top), limit under 7.0%
   PASS  ir VDD              2.057% = slice 0.400% + top 1.656%, limit 3.0%
   PASS  ir VSS              2.136% = slice 0.361% + top 1.775%, limit 3.0%

The routed checks passed (slice +29.9 ps setup and +4.1 ps hold, top +1.4
ps and +4.7 ps), and so did ``make check-constraints`` at both levels with
its bad case, ``make rc-compare``, ``make views`` (26 of 26 files, and its
bad case), ``make equivalence`` on both final netlists, and the scan
chains traced on both final databases, which have the lengths of release
1.1. ``make scan-sim-lcr_top SCAN_STAGE=6_final`` shifted every chain of
the final top with the final slice netlists, ``main_reset``'s larger cell
among them. These ran on the local build, not in a clean clone. A clean
clone of commit 38ac77a ran ``.ci/run`` with an empty ``HOME`` (``ci: 14
passed, 0 failed``, about 62 minutes), and its flow rebuilt top-f28 byte for
byte.

.. table:: Figures of top-f28 against release 1.1

   ================================ ==================== ====================
   Figure                           slice-f16, top-f23   slice-f18, top-f28
   ================================ ==================== ====================
   slice setup at SS, hold at FF    +30.0 ps, +3.1 ps    +29.3 ps, +4.1 ps
   top setup at SS, hold at FF      +1.6 ps, +3.3 ps     +1.5 ps, +4.7 ps
   flat ``func`` setup SS, hold FF  +11.4 ps, +3.1 ps    +3.7 ps, +0.8 ps
   clock insertion at SS            514.8 ps             533.7 ps
   unit hold buffers                6.24%                5.59%
   top's own hold buffers           7.38%                1.52%
   slice power at TT                164.2 mW             163.8 mW
   unit power at TT                 681.5 mW             679.4 mW
   IR drop, sum of both levels      2.06%, 2.16%         2.06%, 2.14%
   ================================ ==================== ====================

What was not checked or not met
-------------------------------

- No release run (``--release``) was made on these layouts, and no clean
  clone ran ``make signoff`` on them.
- Control mutant 109 of the top's draw survives (a slice's ``clk`` side
  serving a ring request while its own reset is asserted). It is listed in
  ``signoff/pending``; the reason given there comes from reasoning, not a
  proof, and no killing test was written.
- top-f27 was not timed beyond its routed repair, and its final layout was
  not signed off.
- The ring spacing bench is a zero-delay simulation: its phases order the
  clock edges, and synchronizer metastability is not modelled. A spacing of
  one cycle cannot be sent (the word after a header is its data word), so
  the bench sends a data word shaped like a header there instead.
