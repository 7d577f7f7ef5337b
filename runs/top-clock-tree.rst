Top clock tree and global route
===============================

Runs top-c1 and top-g1 built the top's clock trees on the placement of the
die with the slice views of slice-f2, and routed the top on the gcell grid.
The detailed route of the top (top-r1) stopped before its first round. The
top was synthesized and placed again for the new views, with no setup
violation after placement (+68.9 ps). Runs top-c2 and top-g2 repeated both
stages on the views of slice-f3, after a new synthesis and placement
(+70.3 ps), and their databases are the ones left in place.

Clock tree
----------

The views give each slice's clock pin its routed latency as a clock tree
path (181 to 213 ps at SS and 106 to 120 ps at FF for ``clk``, by the slew
at the pin). The tree builder reads that path, so it hangs the four slice
pins early on the trunk and balances the spine registers against the slice
pins plus the slices' own latency:

.. code-block:: text

   clock clk slow: 5163 registers, insertion 361.5 to 375.9 ps (mean 365.9, late 402.2), spread 14.4 ps
   clock clk slow: macros lcr_slice at x 146.0, 2 pins at -176.1 to -167.2 ps from the register mean
   clock clk fast: 5163 registers, insertion 224.7 to 239.7 ps (mean 230.7, late 255.7), spread 15.0 ps

With the slice's extracted register mean (166.5 ps at SS, 97.7 ps at FF),
a slice flop is clocked about 361 ps after the ``clk`` port at SS, against
366 ps for the spine registers. That is within the insertion limit of
640 ps. The skew across both levels was not measured by flat timing.

.. table:: Clock arrival, top-g1

   ========= ====== ============== ============= ============
   Clock     Corner Spine flops    Slice pins    Spread
   ========= ====== ============== ============= ============
   clk       SS     354 to 375 ps  175 to 184 ps 21.6 ps
   clk       FF     219 to 241 ps  117 to 125 ps 22.4 ps
   ring_clk  SS     276 ps         230 to 233 ps 0.4 ps
   ring_clk  FF     180 ps         151 to 158 ps 0.4 ps
   ========= ====== ============== ============= ============

Results
-------

.. table:: Top after the clock tree and global route

   ======= ============= ======== ======== ======== ======== ========== ===================== ====
   Run     Stage         WNS (ps) TNS (ps) Hold FF  Overflow Cell area  Hold buffers          SLVT
   ======= ============= ======== ======== ======== ======== ========== ===================== ====
   top-c1  clock tree    +13.1    0.0      +6.8     not run  4,773 um2  519, 32 um2, 0.7%     0
   top-g1  global route  -4.0     -168.8   +3.8     0        5,624 um2  4,064, 262 um2, 4.7%  0
   ======= ============= ======== ======== ======== ======== ========== ===================== ====

On the views of slice-f3 the same steps came out much worse, although
the clock paths of the views are unchanged:

.. table:: Top on the views of slice-f3

   ======= ============= ======== ========== ======== ======== ========== ======================== ====
   Run     Stage         WNS (ps) TNS (ps)   Hold FF  Overflow Cell area  Hold buffers             SLVT
   ======= ============= ======== ========== ======== ======== ========== ======================== ====
   top-c2  clock tree    -20.4    -57,646    +4.7     not run  5,604 um2  9,320, 666 um2, 11.9%    0
   top-g2  global route  -33.0    -148,289   +4.2     0        6,830 um2  18,066, 1,376 um2, 20.1% 0
   ======= ============= ======== ========== ======== ======== ========== ======================== ====

Here the tree builder hung the slice pins at 246 to 254 ps and the spine
registers at 434 to 447 ps (SS), about 80 ps later than in top-c1. The
spine mean, from which the top's port budgets count, now lies about 20 ps
after the slices' flops, so the traversal inputs into the slices miss
setup (``trav2_in_record[691]`` into ``u_slice_ne`` at -33.0 ps) and the
paths between spine and slices took 8,600 hold buffers at each stage. The
reset bound into the slices misses by 88.8 ps. The trunk is left to the
tree builder, which balances the spine registers to the slice pins plus
the views' latency but puts no bound on the latency of the slice pins
themselves. A trunk built by hand up the spine, with the slice pins at a
fixed arrival, would remove that freedom. It was not built.

The worst setup paths of top-g1 run from the traversal inputs of the south
slices into the slices (``trav1_in_record[691]`` into ``u_slice_sw`` at
-4.0 ps, and the same bits into ``u_slice_se``). The timing view counts
the slice's own input path, which holds two hold cells on most traversal
inputs, into the top's budget of 540 ps. The TNS also takes in the reset
paths of the ``set_max_delay`` group, from ``ring_rst_n`` and ``rst_n``
into the slices, which the views count in full against the bound of
833 ps. Hold repair at global route added 3,544 hold buffers. Where they
sit was not examined.

Detailed route
--------------

The router stopped at pin access:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_slice_sw/issue_in_ready (lcr_slice). 5580 pins have none (lcr_slice/clk FS: 1, lcr_slice/clk S: 1, ...
   5580 pins of blocks lie on no track of their layer (place_macro puts them on tracks), or fixed metal shuts them in.

Every pin of the two copies flipped about the x axis (``u_slice_sw`` in MX
and ``u_slice_se`` in R180) has no access point. Their pins miss the top's
M4 and M6 tracks by 4 nm. The slice's M4 pins stand at 0.012 um plus
multiples of 0.048 um, and its M6 pins at 0.016 um plus multiples of
0.064 um. A flipped copy lands its pins on both grids only if its bottom
plus the slice height is 0.024 um modulo 0.048 um and 0.032 um modulo
0.064 um at once, which no position meets. The router's
``-spread_off_track`` did not help. An extra M4 and M6 track pattern at the
flipped pins gave the flipped copies access but took it from the others.

The same error came back on the placement of top-g1. The top's grid now
joins its M2 rails to the M7 straps with a via pitch of 0.078 um, as the
M6 to M7 joints of the slices already had, but no routed top exists to
check it on.

The fix lies in the floorplan. Either the south slices keep R0 and MY,
which changes the orientation plan that the floorplan check holds, or the
slice's pins on one of the two layers move to a pattern that is symmetric
about the slice's mid-height. Both change placement, so neither was made
here. No detailed route, final database or GDS of the top exists.
