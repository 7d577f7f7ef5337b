Top clock tree and global route
===============================

Runs top-c1 and top-g1 built the top's clock trees on the placement of the
die with the slice views of slice-f1, and routed the top on the gcell grid.
The detailed route of the top stopped before its first round.

Clock tree
----------

The views give each slice's clock pin its routed latency as a clock tree
path (181 to 213 ps at SS and 106 to 120 ps at FF for ``clk``, by the slew
at the pin). The tree builder reads that path, so it hangs the four slice
pins early on the trunk and balances the spine registers against the slice
pins plus the slices' own latency:

.. code-block:: text

   clock clk slow: 5163 registers, insertion 366.3 to 372.2 ps (mean 368.4, late 398.0), spread 5.9 ps
   clock clk slow: macros lcr_slice at x 146.0, 2 pins at -175.6 to -166.5 ps from the register mean
   clock clk fast: 5163 registers, insertion 229.5 to 237.1 ps (mean 231.8, late 252.7), spread 7.6 ps

With the slice's extracted register mean (166.5 ps at SS, 97.7 ps at FF),
a slice flop is clocked about 365 ps after the ``clk`` port at SS, against
368 ps for the spine registers. That is within the insertion limit of
640 ps. The skew across both levels was not measured by flat timing.

.. table:: Clock arrival, top-g1

   ========= ====== ============== ============= ============
   Clock     Corner Spine flops    Slice pins    Spread
   ========= ====== ============== ============= ============
   clk       SS     371 to 381 ps  194 to 204 ps 10.5 ps
   clk       FF     235 to 248 ps  126 to 140 ps 12.8 ps
   ring_clk  SS     236 ps         195 to 198 ps 0.5 ps
   ring_clk  FF     156 ps         132 to 133 ps 0.5 ps
   ========= ====== ============== ============= ============

Results
-------

.. table:: Top after the clock tree and global route

   ======= ============= ======== ======== ======== ======== ========== ===================== ====
   Run     Stage         WNS (ps) TNS (ps) Hold FF  Overflow Cell area  Hold buffers          SLVT
   ======= ============= ======== ======== ======== ======== ========== ===================== ====
   top-c1  clock tree    +11.0    0.0      +4.4     not run  4,797 um2  471, 28 um2, 0.6%     0
   top-g1  global route  +2.5     -56.4    +1.8     0        5,668 um2  4,571, 311 um2, 5.5%  0
   ======= ============= ======== ======== ======== ======== ========== ===================== ====

The TNS of top-g1 comes from two reset paths in the group of
``set_max_delay`` exceptions, from ``ring_rst_n`` and ``rst_n`` into the
slices (-29.6 and -26.8 ps). The slice views count the slice's own reset
path into the bound of 833 ps, which the top's SDC sets from the top's pin.
Hold repair at global route added 4,039 hold buffers. Where they sit was
not examined.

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

The fix lies in the floorplan. Either the south slices keep R0 and MY,
which changes the orientation plan that the floorplan check holds, or the
slice's pins on one of the two layers move to a pattern that is symmetric
about the slice's mid-height. Both change placement, so neither was made
here. No detailed route, final database or GDS of the top exists.
