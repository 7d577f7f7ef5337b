Slice outline
=============

Runs slice-p1 to slice-g1 used a slice outline sized from the synthesized
cell area at 56% utilization, 79.5 x 250.0 um. Two things were wrong with
it. The slice's cells grew by 43% from synthesis to global route (6,924 to
9,920 um2) through scan, port buffers, the clock tree and hold repair, so
the routed slice would have stood near 70%, and the trial detailed route
slice-r1 left 1,406 violations at the crowded ends of the datapath field.
The die built from it was 209.0 x 532.2 um, 2.55 times as tall as wide
against the plan's two to one.

Fix
---

The floorplan now scales the synthesized cell area by the growth seen in
slice-g1 (1.43) before it applies the 56% target, so the target holds for
the routed slice. The slice is 101.0 x 250.0 um and the die 252.0 x 532.2
um, 2.11 to 1, which is the plan's outline within 2 um.

.. table:: Before and after

   ========= ================ =============== ======== ============ ===============
   Run       Slice (um)       Die (um)        WNS (ps) Placed util. Worst endpoint
   ========= ================ =============== ======== ============ ===============
   slice-p2  79.5 x 250.0     209.0 x 532.2   0.0      64%          +9.3 ps
   slice-p3  101.0 x 250.0    252.0 x 532.2   0.0      51%          +91.3 ps
   top-p2    (four copies)    252.0 x 532.2   0.0      79%          +39.7 ps
   ========= ================ =============== ======== ============ ===============

Both levels keep setup at the slow corner with ideal clocks. The clock
tree, global route and detailed route have not been run on this outline
yet.
