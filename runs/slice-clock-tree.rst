Slice clock tree
================

Runs slice-c1 and slice-c2 built the ``clk`` and ``ring_clk`` trees of the
slice on the placement of slice-p2 and repaired setup and hold with both
corners loaded (SS for setup, FF for hold). The 32 macro clock pins were
taken off ``clk`` before the tree and hung on it afterwards, each macro
through its own buffer, chosen so that its pins arrive at the register mean
or up to 20 ps before it.

Clock tree
----------

The tree builder made 2,240 buffers for 12,019 sinks, in eight levels. Most
leaves drive three to six flops, because each of the 56 clock gates serves
one lane's record bits, and these lie in bit strips over the full height.
At SS the tree measured 262 to 289 ps and 28 ps of skew before the macros
were added. The first try at hanging the macros on a ``BUFx4f`` missed the
target by up to 92 ps, because that cell takes about 60 ps to drive the two
25 fF clock pins. With a ``BUFx12f`` and a trim of the buffer size the macro
groups came out as below.

.. code-block:: text

   clock clk slow: 12035 registers, insertion 251.5 to 305.9 ps (mean 272.2, late 327.8), spread 54.4 ps
   clock clk slow: macros fakeregfile_128x64 at x 61.1, 8 pins at -20.7 to -5.2 ps from the register mean
   clock clk slow: macros fakeregfile_64x64 at x 61.1, 8 pins at -13.6 to -4.1 ps from the register mean
   clock clk fast: 12035 registers, insertion 146.5 to 179.7 ps (mean 158.4, late 191.8), spread 33.2 ps
   clock clk fast: macros fakeregfile_64x64 at x 61.1, 8 pins at +2.3 to +12.9 ps from the register mean

Cause
-----

An earlier try stopped at the hold buffer limit of the repair (RSZ-0060)
with 5,841 buffers placed and hold still 25 ps short. slice-c1 ran without
that limit. It found 6,702 failing hold endpoints at FF and placed 11,894
buffers, and hold still missed by 26.5 ps. The failing endpoints are of two
kinds:

.. code-block:: text

   -46.0 trav_in_record[632] -> u_intake.in_record[632]      (input port, FF)
   -27.0 u_prefix.g_record_r2[13].record[112]/QN -> u_refill_merge.trav_out_record[1137]/SI

The port registers in the west port band are clocked about 40 ps after the
register mean at FF, while their input delay counts from the mean. The scan
links have no logic between ``QN`` and ``SI``, so every neighbour pair whose
capture clock is more than about 12 ps later at FF fails. The tree is
balanced at SS, where cells dominate. At FF the wire-heavy branches to the
west edge become relatively late and the gated branches relatively early.

Fix
---

slice-c2 frees the kit's hold buffers (``HB1xp67`` to ``HB4xp67``) for hold
repair alone, because the platform's ban on small cells also bars them.
Hold then closed at both corners, with 12,085 buffers in 862 um2.

.. table:: Before and after

   ========= ======== ======== ============= ============= ========== ================
   Run       WNS (ps) TNS (ps) Hold FF (ps)  Hold SS (ps)  Cell area  Hold buffer area
   ========= ======== ======== ============= ============= ========== ================
   slice-c1  -2.5     -2.9     -26.5         -26.6         9,907 um2  1,001.5 um2, 10.1%
   slice-c2  -3.7     -3.9     +3.2          +15.0         9,767 um2  862.2 um2, 8.8%
   ========= ======== ======== ============= ============= ========== ================

slice-c2 took 3 min 46 s on 8 threads with a peak of 1.26 GB. No SLVT cell
is used.

Open points
-----------

The hold buffer area (8.8%) is over the limit of 7%, and the setup slack of
-3.7 ps is left at the clock tree. The macro groups meet the rule of the
register mean or up to 20 ps early at SS, but reach +12.9 ps late at FF.
The cause of both is the tree, which must give the port band and the gated
branches the same arrival as the mean at both corners. The scan order is
the other lever, since neighbours in a chain that sit on different branches
cost a hold buffer each.
