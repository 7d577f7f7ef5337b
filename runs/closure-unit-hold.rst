Unit hold buffers, runs slice-f14 to slice-f16 and top-f20 to top-f23
======================================================================

This pass brings the hold buffers of the assembled unit (the top with the
slice placed four times) under the specification's 7% of cell area. Release
1.0.1 stood at 7.9% by that count: 5.78% in each slice (slice-f13) and
20.22% at the top (top-f16). All runs are at four threads.

Two extractions of one layout
-----------------------------

Sign-off extracts the routed DEF with the open extractor and the kit's
rules. The flow's own extraction read the same DEF and rules differently.
``make rc-compare`` compares both on the routed layout of each level, net by
net (``tests/rc_compare.py``; the flow's figure over sign-off's, medians
with the 10th and 90th percentiles). On the final DEF of top-f16:

.. code-block:: text

   size (flow C)   nets  dC p10  dC med  dC p90  dR p10  dR med  dR p90
   under 1 fF     67393    +1.3   +19.0   +42.0    -2.8    -2.0    -1.0
   1 to 5 fF       8117    +2.1    +9.1   +16.5    -2.3    -1.2    -0.3
   5 to 15 fF      5788    -6.7    +3.4    +8.0    -1.2    -0.8    -0.4
   over 15 fF       111    -8.5    -5.2    +3.7    -1.1    -0.9    -0.6

   dominant layer  M2 +26.4  M3 +18.4  M4 +8.1  M5 +5.4  M6 +0.8  M7 -4.8 (dC median)

The ten nets with the largest difference all lie mostly on M7, and the flow
reads every one lighter, among them the slices' trunk (``slice_clock``
13.21 against 16.05 fF). Sign-off's extraction also keeps far more of the
capacitance as coupling (52,388 against 37,726 fF at the top). On the slice
(slice-f13) the flow read nets of 1 to 5 fF 9.3% heavier and nets over
15 fF 5.0% heavier, mostly on M5.

On port paths these differences do not cancel, since the launch and capture
clocks share no path. On top-f16 they moved each traversal input's hold at
FF by +2.1 to +3.7 ps and its setup at SS by -4.4 to -1.0 ps (the flow's
slack less sign-off's); on the routed layout of top-f20, whose trunk is
longer, by +5.6 to +8.4 and -8.6 to -4.8 ps.

Parasitics that agree with sign-off
-----------------------------------

Every stage that judges a routed layout now reads parasitics that the open
extractor writes from the stage's DEF (``flow/common/extract.tcl``): the
routed repair's timing, the hold trim, the final reports and the hand-off
views of both levels. On top-f16's DEF the result equals sign-off's
parasitics file apart from the date in its header.

The routed repair still extracts for itself. Before each repair the flow
times the layout on both extractions and, while the repair runs, shifts
each port's budget by that port's difference (minimum and maximum delay
alike) and gives each register endpoint within 30 ps of a miss a clock pin
margin of the slack that the repair's extraction reads over sign-off's.
Read back on the repair's extraction, every port path of top-f16 then
timed as sign-off's extraction times it, to 0.05 ps. Paths elsewhere get no
margin.

Output budgets
--------------

Read on one layout and one set of parasitics, sign-off and the layout timer
time an output against the budget's reference register from opposite ends
of its variation. On top-f16, ``trav0_out_record[1105]`` had +66.8 ps of
setup at SS in sign-off and -3.7 ps in the flow, and the flow asked about
39 ps more hold at FF on every traversal output, where 12,351 of the top's
20,763 hold buffers sat. The layout constraints give 30 ps of both back on
the traversal outputs after the tree, so the flow stays the stricter.

The north outputs leave spine registers on the register tree of the
reference, and there the layout timer credits the common clock path, which
sign-off does not on a port path. Given the same 30 ps in top-f20,
``hit_data[423]`` missed setup at SS by 2.5 ps in sign-off, so they get
nothing.

Runs
----

slice-f14 is slice-f13 from the routed repair on, with the new extraction.
The trim took out 3,429 hold buffers and made 2,117 smaller where slice-f13
took out 3,788, and the routed repair added back what failed.

top-f20 is the top on slice-f14's views with the new extraction and both
output budgets given back. Sign-off's slack alone
(``--only slack,electrical,corners,parasitics``):

.. code-block:: text

   fail setup/func/SS: -0.002922 ns (at least 0), u_slice_sw/issue_in_ready to
        u_spine.g_slice[1].g_south.u_issue_station.tail_data[13]$_DFFE_PP_/D; 11 of 19301 endpoints miss
   fail output_setup/func/SS: -0.002528 ns (at least 0), u_spine.slot_select[3][1]$_DFF_P_/QN to
        hit_data[423]; 1 of 8850 endpoints miss

The first miss is a slice-to-spine path that the repair's own extraction
read as met (-3.1 ps in the flow's final report), which led to the clock pin
margins above; the second led to leaving the north outputs alone.

top-f21 has both fixes. Sign-off's slack alone failed on the traversal
inputs:

.. code-block:: text

   fail setup/func/SS: -0.000763 ns (at least 0), trav3_in_record[1941] to
        u_slice_se/trav_in_record[1941]; 138 of 19301 endpoints miss
   figures: period_ns=0.833 setup_slack_ns=-0.000763 hold_slack_ns=0.001729

Those inputs kept +1.7 ps of hold at FF because the layout constraints
still repaired them against a minimum 2.5 ps earlier than the budget's and
the trim kept 6 ps, two margins that covered the old extraction difference.
top-f22 drops both (the trim keeps 4 ps, as in the slice), trims again after
each repair for up to two rounds, and measures the corrections again on the
layout of each repair (slice-f15 is slice-f14 with that change). The rounds
went back and forth, the trim taking out about 2,400 hold buffers and the
next repair putting most of them back. top-f22 ended with 13.11% at the top
and 7.06% for the unit, and missed setup in sign-off:

.. code-block:: text

   fail setup/func/SS: -0.000506 ns (at least 0), trav2_in_record[224] to
        u_slice_ne/trav_in_record[224]; 150 of 19301 endpoints miss
   figures: period_ns=0.833 setup_slack_ns=-0.000506 hold_slack_ns=0.003518

Two faults of the flow showed in it. The reach of the clock pin margins was
passed in seconds where the search takes picoseconds, so only endpoints that
already failed got a margin (27 at the top). And the last repair put hold
buffers of about 10 ps at FF on 26 traversal inputs that then missed setup
by up to 0.23 ps with 12 to 21 ps of hold left, such as ``hold52638``
(``BUFx2``) on ``trav2_in_record[224]``:

.. code-block:: text

   trav2_in_record[224] -> input5952 (BUFx3) -> hold52638 (BUFx2) -> u_slice_ne
   setup at SS  -0.2 ps      hold at FF  +17.2 ps

slice-f16 and top-f23 take the reach in picoseconds (18,500 endpoints of
the slice and 7,451 of the top within 30 ps of a miss, of which 12,357 and
5,957 got a margin) and end the stage with a trim of the chains on paths
that still miss setup. The first repair of top-f23 already came out at
+1.4 ps of setup and +2.2 ps of hold on sign-off's parasitics, and the
flow's final report read +1.5 and +3.0 ps. Sign-off's slack alone:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 486 s
   figures: period_ns=0.833 setup_slack_ns=0.00163 hold_slack_ns=0.003267

The top's 6,445 hold buffers now sit as below (``tests/hold_chains.tcl`` on
the final database); none is left on an output:

.. code-block:: text

   traversal inputs, from the port or its buffer to the slice    5,891
   spine cells to spine cells                                      486
   issue data ports to spine cells                                  68

.. table:: Hold buffers and sign-off slack, before and after

   ========= =========== ========= =========== ============== ============ ==========================
   Run       Slice share Top share Unit share  Setup SS (ps)  Hold FF (ps) Sign-off
   ========= =========== ========= =========== ============== ============ ==========================
   top-f16   5.78%       20.22%    7.91%       +2.7           +2.9         whole run, PASS
   top-f20   6.00%       11.42%    6.73%       -2.9           +2.4         slack only, FAIL
   top-f21   6.00%       11.63%    6.77%       -0.8           +1.7         slack only, FAIL
   top-f22   6.06%       13.11%    7.06%       -0.5           +3.5         slack only, FAIL
   top-f23   6.07%       7.38%     6.24%       +1.6           +3.3         slack only, PASS
   ========= =========== ========= =========== ============== ============ ==========================

The slice column is the slice under each top (slice-f13, slice-f14 under
top-f20 and top-f21, slice-f15 and slice-f16); setup and hold are
sign-off's worst at the top. Sign-off's slack alone passed on slice-f14
(+36.4 ps of setup at SS, +3.8 ps of hold at FF), slice-f15 (+32.6 and
+3.8 ps) and slice-f16 (+30.0 and +3.1 ps).

Widening the traversal inputs' window
-------------------------------------

The specification's clocking section (traversal port window) derives what
the inputs' window costs and the least depth of each clock part. Three
attempts were made.

Attempt A, a shallower clock (build ``attA``). The slice tree was built
with clusters of 40 sinks over 30 um and the top's trunk was held to M6 and
M7 with clock wires priced as M7. At the tree, the slice's register mean
came 8.9 ps earlier at SS (254.2 against 263.1 ps) and the trunk's
estimate 7.7 ps earlier. Routed, the slice's register mean was 11.5 ps
earlier (253.0 against 264.5 ps at SS) but the slice pins arrived 2.4 ps
later (225.7 against 223.3 ps), since the pins are aimed at the spine's
register mean less the lead and the delay chain in front of the register
tree moves in steps of about 20 ps. The window gained about 1 ps. The flow's
final report missed setup by 4.6 ps and hold by 6.6 ps on traversal inputs,
and the shares came to 6.25% (slice), 11.05% (top) and 6.91% (unit). Not
taken further. Two other settings were tried on the slice tree alone and
read at the tree: clock gate copies (latency 245.7 to 269.6 ps, against
250.3 to 271.0) and ``BUFx16f`` and ``BUFx24`` cells (253.5 to 278.1 ps,
later), and on the trunk alone ``BUFx16f`` and ``BUFx24`` (pins at 253.8 ps
at the tree, against 218.6).

Attempt B, an early input stage. R_in, R1 and R2 (6,240 register clock
pins) were given a clock latency of -70 ps ahead of the slice's tree, which
the tree builder was asked to build as skew. It built the offset by
delaying the other registers (latency 284.2 to 368.2 ps, depth 8 to 13,
against 260.6 to 282.2 ps and 7 to 9), which lengthens the paths that the
window pays for, and left the 4,096 R1 and R2 clock pins behind their
clock gates timed as ideal. The paths also bound the offset from the other
side: in slice-f14, 2,607 of the 4,687 endpoints fed by R_in, R1 and R2
that lie on later registers have under 40 ps of hold at FF, and R2 reaches
the register files' write data pins over 9,728 register-to-pin paths. Not
taken further.

Attempt C, the flow's own margins on the inputs, as in top-f22 above. Run
``attC`` dropped them on top-f21's placement: the top came out of the
routed route with 1,145 hold buffers against 4,848, and the flow's final
report read -0.5 ps of setup and +3.8 ps of hold, with a 10 ps hold buffer
that the second repair had put on an input missing setup
(``trav1_in_record[1407]``: +14.7 ps of hold at FF), which led to the
second trim round.

Flat timing
-----------

``make flat-timing`` on sign-off's netlists and parasitics of slice-f16 and
top-f23 (the runs of sign-off's slack alone), every case passing:

.. code-block:: text

   PASS  setup func SS                worst slack 11.4 ps, paths in func_SS_setup.rpt
   PASS  hold func FF                 worst slack 3.1 ps, paths in func_FF_hold.rpt
   PASS  insertion SS                 latest clk arrival 514.8 ps at 53367 pins, limit 640 ps
   PASS  skew SS                      clk arrivals spread 37.6 ps across both levels, limit 120 ps
   PASS  hold shift FF                worst slack 4.1 ps, paths in shift_FF_hold.rpt

Clean clone
-----------

A clean clone of commit 315efa4 ran ``.ci/run`` with an empty ``HOME`` on
seven cores, beside a sign-off run: 13 of 13 steps passed in 70 minutes,
31 of them in the flow. Its final DEFs are byte for byte those of slice-f16
and top-f23 (SHA-256 d99e4d37e7ae0cfd... and b8b939441b3bea2e...).

Whole sign-off run of top-f23
-----------------------------

One ``signoff run --record`` of every check on top-f23 was stopped after
about 2 hours 45 minutes, with the constraint audit at SS still running in
both modes, so that this pass could be submitted. Every group that had
ended passed:

.. code-block:: text

   PASS  lock, size, structure, design, equiv, bench, crossings, coverage, rtl,
         placement, gatesim, power, grid, macros, parasitics, electrical,
         corners, slack, mutants, ir, lvs, routing, drc (23 groups)
   N/A   frozen, rebuilt, antenna
   PASS  drc          3 of 3 items passed, 3314 s
           note: the deck ran on 281 of the die's 1404 windows; --seed draws others

The top's static IR drop read 0.76% on VDD and 1.27% on VSS. The groups
clocks, sdc, constrained, exceptions, levels, goals, faults and record did
not end, and the run wrote no figures to ``runs/signoff.csv``.

What was not checked
--------------------

Attempts A, B and C were not signed off. Sign-off's slack alone ran on
slice-f16, whose whole sign-off run is still to come, and the whole run of
top-f23 did not end (above). ``make signoff`` on a clean checkout, the
recorded runs of both layouts and the release runs are not part of this
record.
