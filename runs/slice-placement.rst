Slice placement
===============

Runs slice-p1 and slice-p2 placed the full-size slice (43,712 cells and
12,057 registers at synthesis, 16 macros) on the 79.5 x 250.0 um outline at
the slow corner in ``func``, with scan flops stitched, clock gates in place
and ideal clocks.

Cause
-----

slice-p1 missed by 49.4 ps (TNS -132.7 ps). The worst paths ran from the
prefix-sum retire count to the retire counter and from the queue's bank
select to its output buffer:

.. code-block:: text

   -49.4 u_prefix.retire[3]   -> u_regs.retire_count[15]
   -31.8 u_prefix.retire[3]   -> u_regs.retire_count[14]
   -15.9 u_queue.read_bank[1] -> u_queue.head_record[1]
    -7.7 u_regs.refill_count[0] -> u_regs.refill_count[14]

The retire count sits with the prefix sums in the datapath field, and the
counters sit in the inner band, so the 16-bit add followed about 60 um of
wire. The bank select was one register driving the 4:1 read mux of all 128
bits, whose halves lie at opposite ends of the slice's height.

Fix
---

The counter events now take one register beside the counters, and the bank
number has one copy for each quarter of the record. Placement also runs
setup repair before detailed placement.

.. table:: Before and after

   ========= ======== ======== ============ ===========
   Run       WNS (ps) TNS (ps) Cell area    Utilization
   ========= ======== ======== ============ ===========
   slice-p1  -49.4    -132.7   8,595 um2    64%
   slice-p2  0.0      0.0      8,615 um2    64%
   ========= ======== ======== ============ ===========

In slice-p2 the worst endpoint keeps 9.3 ps (``u_regs.refill_count[0]`` to
``refill_count[14]``). Hold, the clock tree, global routing and the fast
corner were not run at this stage.
