Power grids and hold trim, runs slice-f6 to slice-f8 and top-f8 to top-f9
=========================================================================

This pass went after the IR drop of both levels and the slice's hold
cells. The grids are derived in the specification, section Power. All runs
are at four threads.

Slice grid
----------

Sign-off of slice-f5 put the worst drop (1.66% on VDD, 11.6 mV) at the
register files of column one. Their M4 rails met the core M5 straps (0.12
um, one pair every 5.4 um) once or twice each. A macro grid of M5 straps of
0.312 um, one a net every 1.92 um, joined to every M4 rail and M6 strap, took
the estimate of the floorplan (router's solver, TT, activity 0.2) from 1.97%
to 0.42% on VDD and from 4.48% to 0.84% on VSS (``make ir-estimate-lcr_slice
IR_STAGE=2_floorplan``).

Sign-off of slice-f6 (``--only`` the physical and timing checks) then
failed ir by 0.08 points elsewhere:

.. code-block:: text

   OPEN  ir           1 of 2 items passed
           fail drop/VDD: 1.0753 % (at most 1), 7.53 mV at clkbuf_leaf_25_macro_clock (65.664, 249.75)

The core straps that cross a column are dropped along their full height,
so the rows beside the columns lay up to 5 um from a strap, and the macro
clock buffers sit there. Slice-f7 added a strap pair beside each column's
outer side; its estimate moved the worst point to the channel between the
columns (1.27% on VDD at ``clkbuf_leaf_27_macro_clock``). Slice-f8 has a
pair on both sides of each column, and its estimate reads 1.00% on VDD and
0.97% on VSS at the final layout.

Hold trim
---------

On the routed slice of slice-f5 the traversal inputs kept about 29 ps of
hold slack at FF behind two or three hold buffers each, because hold repair
before routing works on estimated wires. The routed repair stage now times
every chain of hold buffers on the extracted wires at both corners and takes
out buffers while the worst path through the chain keeps 6 ps
(``HOLD_TRIM_MARGIN``), then routes their nets again. Chains on paths to
output ports stay.

.. table:: Hold trim in the routed repair stage

   ============== ======= ========= ================ ============== =============
   Run            Chains  Taken out Setup (ps)       Hold (ps)      Hold buffers
   ============== ======= ========= ================ ============== =============
   slice-f5 copy  8,207   3,193     +2.5 to +16.5    +3.0 to +4.8   not read
   slice-f6       8,390   3,186     +27.5 to +31.6   +0.6 to +6.2   6.39%
   slice-f8       8,311   2,605     +5.3 to +17.0    +3.7 to +4.5   6.92%
   ============== ======= ========= ================ ============== =============

Setup and hold are before the trim and after the stage, on extracted wires.

The hold cells that the trim takes off the traversal inputs come back at
the top. Top-f8, on the views of slice-f6, met setup in the flow (0.0 ps
after routed repair, against -21.7 ps at sign-off of top-f7) but put 13,395
hold buffers into its edge bands (7,179 west, 6,216 east) on the traversal
input paths, against 3,398 in top-f7, which is 14.55% of the top's cell area
against 4.54%. The slice's hold budget on those inputs counts from the
slice's own register mean, while the top times them from its register mean
under its own clock variation, about 19 ps more at FF on the worst inputs.
The hold delay has to sit on one side or the other, and the limit of 7%
counts each level's cell area, which is 1.5 times larger in a slice than at
the top. The trim of input chains was kept because it closes the top's
setup, and the top's hold-buffer share stays a listed miss.

Top-f9, on the views of slice-f8, misses setup by 8.0 ps after routed repair
(TNS -3.0 ns) and holds 10.86% of its cell area in hold buffers. Its worst
path shows the two deep trees:

.. code-block:: text

   Startpoint: trav3_in_record[1906] (input port clocked by clk)
   Endpoint: u_slice_se (rising edge-triggered flip-flop clocked by clk)
                         512.5  512.5   clock network delay (propagated)
                         540.0 1052.5 v input external delay
                    8.5   20.2 1075.7 v input7852/Y (BUFx3_ASAP7_75t_L)
                         195.3 1028.3   clock network delay (propagated)
                          64.4 1067.7   library setup time
                                 -8.0   slack (VIOLATED)

Clock tree of the top
---------------------

A tree with larger clusters (40 sinks within 30 um, BUFx12f and BUFx16f)
on the placement of top-f8 put the register mean at 470 ps at SS against
475 ps, and was not kept. The depth comes from the tree's twelve levels
from the south pin to the spine's registers, which no cluster setting
changed.
