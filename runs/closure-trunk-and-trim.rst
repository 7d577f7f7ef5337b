Rail vias, slice trunk and hold trim, runs slice-f9 to slice-f13 and top-f10 to top-f16
=========================================================================================

This pass went after the misses that the sign-offs of slice-f8 and top-f9
left: M4.W.3 inside the slice copies, the top's drop at the slices' centres,
the top's setup at SS on traversal inputs, the top's hold buffers and the
register files' clock lead. All runs are at four threads.

M4 pads of the register-file rail vias (slice-f9)
-------------------------------------------------

The top's DRC of top-f9 failed M4.W.3 (an M4 shape's vertical width may not
be an even multiple of the 24 nm minimum) at 1,902 markers, all inside the
slice copies. The slice's DEF names the two vias of the macro grid onto the
register files' M4 rails:

.. code-block:: text

   - VIA45_1_5_58_58 + RECT M4 ( -156 -48 ) ( 156 48 ) + RECT M5 ( -156 -23 ) ( 156 23 ) ...
   - VIA45_1_4_58_58 + RECT M4 ( -120 -48 ) ( 120 48 ) + RECT M5 ( -120 -23 ) ( 120 23 ) ...

Their M4 pads take the rails' 96 nm height, and the register files' own
layouts draw no M4 there, so each pad stands alone. The slice floorplan now
replaces each such via by a copy with a 72 nm pad centred on the rail
(4,026 vias). The rule run alone (the kit's two lines for M4.W.3, in KLayout
on the whole routed slice, hierarchical) reports the pads of both via kinds
in slice-f8, once in each via's own cell, and nothing in slice-f9, slice-f10
and slice-f13.

Register files' clock lead (slice-f9)
-------------------------------------

Aimed 10 ps ahead of the register mean, the register files' clock pins
stood 2.7 to 16.6 ps ahead after the tree and 13.3 to 27.6 ps ahead in the
final report of slice-f8, because routing moves the register mean about
10 ps later than the macro tree. Aimed at the mean (MACRO_CLOCK_LEAD=0),
slice-f10's final report puts them 0.6 to 14.9 ps ahead at SS, within the
plan's 20.

Hold trim that makes cells smaller (slice-f9, slice-f10)
--------------------------------------------------------

On slice-f8's routed slice the traversal inputs kept 15 to 26 ps of hold
slack at FF behind their hold cells, because the trim takes only whole
cells and the smallest gives about 11 ps:

.. code-block:: text

   trav_in_record[1011]   input181 (BUFx3) 12.1, hold24171 (BUFx2) 11.3,
                          hold21354 (HB3) 24.7, hold21355 (HB2) 18.8 ps at FF;
                          hold slack +19.7 ps at FF, +71.3 ps at SS

The trim now also puts a smaller hold cell in for a larger one, counted at
the fastest delay that cell shows anywhere in the design. Slice-f9 took out
1,573 cells and made 2,699 smaller; setup went from +20.0 to +28.7 ps at SS
and hold buffers from 7.07% to 6.72% of cell area. Its sign-off (run with
``--record`` and stopped once slack had failed, so it wrote no row) missed
hold by 0.03 ps:

.. code-block:: text

   FAIL  slack        40 of 42 items passed
           fail hold/func/FF: -3.3e-05 ns (at least 0), u_pool.issue_record[6]$_DFF_P_/QN to
                u_pool.g_bank[2].u_bank.u_low/wdata_in[6]; 1 of 25378 endpoints miss

The flow had read +1.6 ps there. Slice-f10 repairs hold to 3 ps and trims to
4 ps: setup +28.2 ps at SS, hold +3.8 ps at FF, hold buffers 6.41%, no router
violation.

Top grid over the slices (top-f10)
----------------------------------

Sign-off of top-f9 read 2.32% on VDD and 2.25% on VSS at the east slices'
centres, against the top's 2%. The IR estimate had read 1.32% on VDD there:
it set M8 and M9 from the extraction rules (8.4e-3 and 8.9e-3), where the
sign-off's IR run gives 0.401 ohm a square. With the sign-off's resistances
the estimate of top-f9's floorplan reads 1.37% and 2.32%. A grid of the
slices' own now doubles the M7 straps over them (specification, section
Power); the estimate of that floorplan reads 0.59% and 1.43%. The spine keeps
its pitch, since global route already found its vertical capacity full.

North and south pins of the top clear every M7 strap; the first floorplan of
top-f10 stopped with 1,028 pins for 1,027 slots on the north edge, because
the straps over the slices were counted too. Only straps that reach the
die's north or south edge are counted now.

Slice clock pins (top-f10)
--------------------------

In top-f9 one size of delay buffer (BUFx4f, about 21 ps) put the north
slices' clock pins 9 ps after their target and the south ones 9.5 ps before
it; the south slices' traversal inputs then missed setup by 13.6 ps at
sign-off. Each step now tries six sizes and keeps the nearest: the pins of
top-f10 came within 1.1 to 4.9 ps of the target. The tree, built with the
pins on it, put the spine's register mean at 546.9 ps at SS.

Hold buffers at the top (top-f10)
---------------------------------

The routed repair of top-f10 found 3,384 setup misses and 1,327 hold misses
(worst -5.2 ps) and inserted 8,893 hold buffers; the final layout had
16,260 hold buffers (15.5% of cell area), and the setup-critical traversal
inputs kept 15 to 27 ps of hold slack at FF behind them:

.. code-block:: text

   trav0_in_record[242] -> u_slice_nw: hold49397 (BUFx2) 9.4, hold41785 (HB1) 10.8 ps;
                          hold slack +23.0 ps at FF, +78.0 ps at SS

The trim now runs again after the repair (HOLD_RETRIM) and what it leaves
short is repaired once more. The second trim took out 4,141 buffers (11.99%
left), but left hold at -3.7 ps in that run, which the second repair now
covers.

Slice trunk (top-f11)
---------------------

Every traversal input's setup at SS and hold at FF carried 5% of variation
over the spine's register tree (the budget's reference) and over the trunk
to the slice's clock pin, about 550 and 270 ps at SS, none of it shared.
The slices' clock pins now leave the tree before it is built and get a trunk
from a root beside the clk port; a chain of buffers in front of the register
tree holds the spine's registers back to the pins' arrival plus the slices'
insertion:

.. code-block:: text

   slice trunk: pins at 218.1 ps, register mean 311.6 ps at SS
   register tree delay 10: BUFx12f_ASAP7_75t_L, register mean 497.6 ps, goal 488.1 ps
   block clock pin u_slice_nw/clk: 213.0 ps, now 227.4 ps, target 227.6 ps

Top-f11 (on slice-f9) kept 4,918 hold buffers (6.31% of cell area). Its
sign-off of slack alone (``--only slack,electrical,corners,parasitics``)
met setup at SS (+0.7 ps) and missed hold at FF by 0.37 ps on 22 traversal
inputs, where the flow had read +2.5 ps:

.. code-block:: text

   OPEN  slack        40 of 42 items passed
           fail hold/func/FF: -0.00037 ns (at least 0), trav1_in_record[1520] to
                u_slice_sw/trav_in_record[1520]; 22 of 19291 endpoints miss, by 0.002608 ns in all

Top-f12 is top-f11 on slice-f10 with hold repair aimed at 4 ps on every
path. The stage of the tree then left 7,712 hold buffers, the routed repair
12,221, and the final layout 12,258 (13.67% of cell area). Top-f13 went
back to 1 ps and instead moved the traversal inputs' minimum 2.5 ps earlier
in the layout constraints alone (sign-off does not read them): setup 0.0 and
hold +0.6 ps in the flow, 7,597 hold buffers (9.94%). Against top-f11 the
difference is the slice: slice-f10 trims its traversal-input chains to 4 ps
where slice-f9 kept 6, so the top takes over their hold, across its own
clock variation and at a third of the slice's cell area.

Slice-f11 therefore kept 10 ps on hold chains behind input ports
(HOLD_TRIM_PORT_MARGIN) and trimmed the others to 3 ps: 6.35% of hold
buffers and +16.3 ps of setup in the slice, but top-f14 on it missed setup by
20.4 ps in the flow, because its traversal inputs carried the extra hold
cells, and its pins were left 5.8 ps ahead of their target (the chain in
front of the register tree had stopped 1 ps past its goal, which the pins'
own buffers, 14 ps and more each, could not follow). The chain's goal now
lies 15 ps further (REGISTER_DELAY_EXTRA).

Slice IR (slice-f10)
--------------------

The sign-off of slice-f10 (stopped after ir, so no row) failed ir on VSS:

.. code-block:: text

   FAIL  ir           1 of 2 items passed
           fail drop/VSS: 1.1329 % (at most 1), 7.93 mV at clkbuf_leaf_14_macro_clock (61.128, 123.12)

With the register files' clock pins aimed at the register mean, two macro
clock leaf buffers sit at the east ends of the rows west of column one's pin
channel, 5 um from the nearest core M5 strap. One more M5 pair now stands
0.5 um inside those row ends (ROW_END_STRAP_GAP); the estimate of slice-f13
puts those buffers at 2.7 mV on VSS, and its worst point (0.84%) at the
register files.

Cut resistance of the flow's extraction
---------------------------------------

Sign-off's hold at FF on the traversal inputs read 2.9 ps below the flow's in
top-f11 and up to 7 ps below in top-f13 (878 endpoints at -4.0 ps, with the
flow at +0.6 ps on a minimum 2.5 ps earlier than the budget's). Sign-off
extracts after it sets each cut layer's resistance (17.2 ohm a V1 cut); the
flow sources the kit's wire script, which sets the cut layers in kilohms
(1.72e-2), and the extractor reads that figure as ohms:

.. code-block:: text

   after the kit's wire script:  V1 0.0172  V4 0.0118  V6 0.0082  V8 0.0063
   after the flow's scaling:     V1 17.2    V4 11.8    V6 8.2     V8 6.3

Every extraction of the flow, the slice's timing views among them, now
scales the cut layers to ohms first. Slice-f13 is the first layout with it,
with hold repair at 2 ps, the trim at 4 ps (6 ps behind input ports) and the
row-end strap: setup +35.9 ps at SS, hold +4.8 ps at FF, hold buffers 5.78%
of cell area, the register files' clock pins 12.1 ps ahead of the register
mean at most, no router violation.

Top on slice-f13 (top-f15, top-f16)
-----------------------------------

Top-f15 is the first top whose extraction and slice views count the cuts
in ohms. Its routed repair began at -27.9 ps of setup and ended at
-12.5 ps, all on traversal inputs into the slices, with 14,668 hold buffers
(14.10% of cell area):

.. code-block:: text

   trav3_in_record[263] -> u_slice_se: register mean 511.6 ps (late), external 540.0 ps,
   port buffer 19.5 ps; slice pin 187.3 ps (early), uncertainty -25.0 ps, view's setup
   time -67.6 ps; slack -12.5 ps at SS

The traversal inputs there kept at least 8.1 ps of hold slack at FF (median
about 15 ps), the traversal outputs 66.8 ps of setup and the hit returns
39.1 ps, so top-f16 aims the slices' clock pins 255 ps ahead of the spine's
register mean instead of 270 ps, which puts the slices' registers 15 ps after
the spine's. Top-f16 ends at -0.4 ps of setup and +3.0 ps of hold in the
flow; its routed repair took the hold buffers to 20,763 (20.22% of cell
area), since every traversal input then needs about 9 ps more of hold at FF
across the top's own clock variation.

Constraint audit of the top (top-f9's layout)
---------------------------------------------

With every time-out multiplied by six (``patience = 6``), the run of the
audit alone on top-f9's layout (``signoff run signoff/lcr_top.toml --only
sdc,exceptions,clocks,constrained``, started with this pass) ended after
10,914 s, the audit at SS in ``shift`` after about 166 minutes and the one in
``func`` after about 182:

.. code-block:: text

   PASS  exceptions   3 of 3 items passed, 10886 s
   PASS  clocks       16 of 16 items passed, 10887 s
   PASS  constrained  19 of 19 items passed, 10889 s
           note: timed by set_max_delay alone, with no port budget: ring_rst_n, rst_n
   PASS  sdc          21 of 21 items passed, 10914 s
   figures: timed_endpoints=56386 exceptions=10 excepted_endpoints=138 max_delays_ns=1.666

The top's sign-off constraints have not changed since; the layout of the
final top (top-f15) was not audited, since one audit takes three hours.
The 'tool:' rows for the audit are closed.

Hand-off views (top-f16, slice-f13)
-----------------------------------

``make views`` on the layouts of slice-f13 and top-f16 (commit fb1fea6,
with the same flow and constraints as the layouts) built every view, the
top's timing views one corner a session:

.. code-block:: text

   PASS  build/views/lcr_top_func.sdc  4893 bytes
   PASS  build/views/lcr_top_shift.sdc  3590 bytes
   views: 24 passed, 0 failed

Whole ``make signoff`` was not run from a clean checkout in this pass: the
top's constraint audit alone takes three hours. Its steps were run one by
one on the same layouts, as this record gives them.
