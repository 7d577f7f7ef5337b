Port hold at the top, runs top-f17 to top-f19
=============================================

This pass went after the top's hold buffers (20.22% of cell area in top-f16
against the specification's 7%). It found where they sit, two ways in which
the flow's timing of the top's ports differs from sign-off's, and tried
three layouts. None of the three replaces top-f16: each is recorded here with
its settings, and top-f16 stays the top's layout. All runs are at four
threads; the slice is slice-f13 throughout.

Where the hold buffers of top-f16 sit
-------------------------------------

Each chain of hold buffers in the final database was followed from its
driver to its loads (``tests/hold_chains.tcl`` on the final database):

.. code-block:: text

   slice traversal outputs -> output buffers   12,351 buffers
   input ports -> slice pins, no port buffer    4,965
   port buffers -> slice pins                   1,663
   input ports -> spine cells                   1,042
   spine cells -> spine cells                     524
   spine cells -> output ports                    218

So three fifths sat on the slices' traversal outputs, between the slice pin
and the top's output buffer. Sign-off read 60.0 to 89.4 ps of hold slack at
FF on all 8,192 traversal outputs of top-f16, with those buffers in.

Output hold against the reference register
------------------------------------------

An output budget counts from the budget's reference register, the register
nearest the mean clock arrival. Read on the same layout (top-f16's DEF), the
same parasitics (the flow's) and the same constraints, sign-off's timer and
the layout tool's timer give the same path delays to 0.1 ps, but take the
reference register's arrival from different sides of the 5% variation:

.. code-block:: text

   FF, reference register's clock pin      sign-off's timer   layout tool's timer
   input hold (data launched)              258.3 ps (early)   258.4 ps (early)
   output hold (data captured)             258.3 ps (early)   297.1 ps (late)
   output setup at FF (data captured)      297.0 ps (late)    258.4 ps (early)

   trav0_out_record[5], hold at FF:        +67.9 ps           +29.2 ps

The flow therefore asked about 39 ps more hold at FF on every output than
sign-off does. The layout constraints (the flow's SDC, which sign-off does
not read) now give 30 ps of it back with a minimum output delay of +30 ps on
the traversal and north outputs, once the tree exists, so the flow stays the
stricter of the two at every corner.

A common trunk earns no credit on port paths
--------------------------------------------

The port paths carry 5% of variation on the reference register's clock
(about 500 ps at SS) and on the slice's clock pin (about 240 ps), with
nothing shared. A trunk common to both removes that variation from
register-to-register paths, but not from port budgets. On top-f16's DEF
with the register tree's delay chain driven from the slices' trunk (the net
that feeds all four slices' branches), and wires estimated from placement,
the two clock paths shared their first 168.5 ps (192.2 ps late) at FF, and
sign-off's timer still reported a clock reconvergence pessimism of 0.0 ps on
a traversal input's hold and a traversal output's hold. That layout was not
built further.

Run top-f17: output hold and a hold trim at 4 ps
------------------------------------------------

Top-f17 is top-f16 with the output minimum above and the hold trim keeping
4 ps instead of 6 (the flow's and sign-off's worst hold at FF had been 0.1
ps apart in top-f16). The flow from the tree on gave 10,704 hold buffers
(11.98% of cell area), setup 0.0 ps and hold +2.8 ps; the buffers on the
traversal outputs fell from 12,351 to 2,190. Sign-off's slack alone
(``--only slack,electrical,corners,parasitics``):

.. code-block:: text

   FAIL  slack        40 of 42 items passed
           fail hold/func/FF: -0.003084 ns (at least 0), trav1_in_record[1519] to
                u_slice_sw/trav_in_record[1519]; 466 of 19291 endpoints miss, by 0.4052 ns in all
   figures: period_ns=0.833 setup_slack_ns=0.005299 hold_slack_ns=-0.003084

Extraction of long wires
------------------------

On trav1_in_record[1519] the flow read +2.8 ps of hold at FF and sign-off
-3.1 ps. Stage by stage, the difference lies on the long wires of the
slices' trunk and of the register tree:

.. code-block:: text

   FF, late, to u_slice_sw/clk        flow     sign-off
   clkbuf_0_slice_clock               29.9     33.9 ps
   clkbuf_1_0_0_slice_clock           31.9     38.2
   clkbuf_2_0__f_slice_clock          31.6     35.2
   slice clock pin                   141.5    155.3
   reference register (early)        258.4    263.9

Both timers read one set of parasitics alike, so the difference is the
extraction's: on top-f17 the flow's capacitance against sign-off's is 8.9%
higher on nets of 1 to 5 fF, 2.9% higher on nets of 5 to 15 fF and 4.6%
lower on nets over 15 fF (medians over 8,091, 5,270 and 165 nets); the
resistances agree within about 1%. The extraction's options for resistor
size, coupling threshold, coupling reach and context depth changed none of
these figures. On the traversal inputs the net effect was 8.3 ps less hold
slack at FF and 5.3 ps more setup slack at SS in sign-off than in the flow.

Run top-f18: traversal inputs' window
-------------------------------------

Top-f18 is top-f17 with the traversal inputs timed in the flow against a
minimum 8.5 ps earlier than the budget's (was 2.5) and a maximum 4 ps
earlier (536 ps). It kept 11,309 hold buffers (13.27%), with setup 0.0 ps
and hold -0.9 ps in the flow: 121 traversal inputs stayed short in every
round of the routed repair (RSZ-0064), each a port, its port buffer and the
slice pin. Sign-off's slack alone:

.. code-block:: text

   FAIL  slack        39 of 42 items passed
           fail setup/func/SS: -0.000484 ns (at least 0), issue_data[469] to
                u_spine.u_issue_buffer.tail_data[469]$_DFFE_PP_/D; 2 of 19301 endpoints miss
           fail hold/func/FF: -8.2e-05 ns (at least 0), trav1_in_record[879] to
                u_slice_sw/trav_in_record[879]; 2 of 19291 endpoints miss

The flow read issue_data[469] at +19.0 ps of setup: on its four long wires
(three buffers of the issue port's wire and the gate at the register) the
stages were 12.9 and 5.8 ps slower in sign-off, and the reference register
6.6 ps later. Trav1_in_record[879] had 26.2 ps of setup at SS in sign-off.

Run top-f19: output hold alone
------------------------------

Top-f19 is top-f16 with the output minimum alone: the hold trim keeps 6 ps
again and the traversal inputs' window is top-f16's. Its tree and global
route are top-f17's; the routed repair ended with 11,171 hold buffers
(12.56%), setup 0.0 ps and hold +2.8 ps in the flow. Sign-off's slack alone
failed as top-f17 did, on the same worst input, which the routed repair had
taken to +2.8 ps in the flow and the trim had left alone:

.. code-block:: text

   FAIL  slack        40 of 42 items passed
           fail hold/func/FF: -0.003084 ns (at least 0), trav1_in_record[1519] to
                u_slice_sw/trav_in_record[1519]; 384 of 19291 endpoints miss, by 0.3605 ns in all
   figures: period_ns=0.833 setup_slack_ns=0.003423 hold_slack_ns=-0.003084

Top-f16 passed with the same settings on the inputs because its slice trunk
came out faster: sign-off put u_slice_sw/clk at 148.6 ps (late, FF) in
top-f16 and at 155.3 ps in top-f17 and top-f19, whose trees are the same
at the clock-tree stage and whose wires were routed among other hold
buffers.

What this leaves
----------------

The hold buffers that the top needs sit on the traversal inputs: in top-f19
about 8,300 of them on about 5,800 of the traversal inputs, mostly one or
two cells each, since the slice's hold time at FF on those pins (94 to 120
ps, median 104.5, from its timing view) and the 5% of variation on both
unshared clock paths leave a window that the port buffer alone does not
fill. With the outputs' buffers gone the figure is about 12 to 13% of the
top's cell area. Below that the window itself has to move: shallower clock
paths at both levels, or a slice whose traversal inputs carry the delay
inside. The flow's extraction reads long wires lighter than sign-off's, by
up to 20 ps on a path, so a layout that the flow closes at 0 ps can miss
sign-off by a fraction of a picosecond; closing it needs either sign-off's
parasitics in the routed repair or a margin on the paths whose delay is
mostly long wire.
