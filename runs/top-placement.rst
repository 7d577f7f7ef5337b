Top placement
=============

Run top-p1 placed ``lcr_top`` with the four slices as hardened blocks, timed
by the slice's slow-corner view taken from slice-p2's placed database. The
die is 209.0 x 532.2 um and the slices stand at 79.5 x 250.0 um in their
four orientations. The spine's flops are stitched into four ``clk`` chains
and one ``ring_clk`` chain, and every port has its buffer.

An earlier trial on a register-only stand-in for the slice missed by
108.5 ps, with every failing path starting at ``hit_ready``. That input drove
the load enables of the 512-bit return word and of the four hit buffers,
about 1,100 flops. The return port now holds two words with registered
one-hot selects, so ``hit_ready`` reaches only the pointers and flags, and
the stream buffers load their second entry without waiting for the late
valid input.

.. table:: Result

   ======== ======== ======== ============= ===========
   Run      WNS (ps) TNS (ps) Own cell area Utilization
   ======== ======== ======== ============= ===========
   top-p1   0.0      0.0      5,602 um2     77%
   ======== ======== ======== ============= ===========

The worst endpoints keep 20 ps, from ``u_slice_nw`` (its registered
``issue_in_ready``) to the loads of slice 0's stream buffer. The figures
rest on the slice's abstract view, which contains the typical-only macro
model, so they are estimates. Flat timing across both levels, the clock
tree and routing were not run at this stage.
