Top sign-off of run top-f7, and flat timing
===========================================

``signoff run signoff/lcr_top.toml -j 8`` in full on the layout of run
top-f7, with the slice's views and GDS of slice-f5. A first full run on the
same layout stopped after LVS found the flipped slice copies out of place in
the GDS (``gds/cells: 6 cells differ between the GDS and the database``) and
crossings found the raw resets reaching the slices' pins without an entry;
the GDS merge and the configuration were mended (record top-route has the
layout runs) and the run was started again. Excerpt of its verdicts:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  size         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  structure    6 of 6 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  bench        15 of 15 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  crossings    4 of 4 items passed
   PASS  coverage     3 of 3 items passed
   PASS  placement    4 of 4 items passed
   PASS  gatesim      22 of 22 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  corners      11 of 11 items passed
   PASS  electrical   13 of 13 items passed
   OPEN  slack        41 of 42 items passed
           fail setup/func/SS: -0.02173 ns (at least 0), trav1_in_record[897] to u_slice_sw/trav_in_record[897]; 2026 of 19301 endpoints miss, by 19.09 ns in all [open: setup misses by 4.0 ps at global route on 
   PASS  grid         7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  macros       7 of 7 items passed
   PASS  power        4 of 4 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 51.843 % (at most 2), 363 mV at hold32642 (247.86, 144.99)
           fail drop/VSS: 98.984 % (at most 2), 693 mV at hold32389 (247.806, 143.64)
   FAIL  routing      6 of 7 items passed
           fail pending/*: nothing fails under the pending row lcr_top:routing: remove the row
   ERROR sdc          0 of 1 items passed
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/dodger-lcr/build/signoff/lcr_top/timing/func/SS/audit.log
   ERROR exceptions   0 of 1 items passed
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/dodger-lcr/build/signoff/lcr_top/timing/func/SS/audit.log
   ERROR clocks       0 of 1 items passed
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/dodger-lcr/build/signoff/lcr_top/timing/func/SS/audit.log
   ERROR constrained  0 of 1 items passed
           error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out); see /var/cache/dodger-lcr/build/signoff/lcr_top/timing/func/SS/audit.log
   PASS  drc          3 of 3 items passed
   FAIL  levels       0 of 1 items passed
           fail lcr_slice: no run of its own has judged this GDS; see 'signoff help levels'
   PASS  goals        2 of 2 items passed
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for lcr_top: run once with --record, and commit it
   SIGNOFF FAIL lcr_top (not signed off): 21 passed; failed: routing, ir, clocks, sdc, constrained, exceptions, levels, record; open: slack; not applicable: frozen, antenna, rebuilt, faults

Main figures: 0 router violations; DRC clean beyond 239,547 markers in the
rules that stock blocks break too; LVS clean; 79.9% of the core used with
the slices; coverage 100% of lines and 99.2% of branches; 49,266 cells of
the top's own, 16,399 of them logic.

What each failure was:

- routing: only the first pass's pending row, which found nothing; the row
  is gone from the pending list.
- sdc, exceptions, clocks, constrained: the constraint audit at SS in
  ``func`` had not ended after the default 60 minutes. The configuration
  now sets ``patience = 3``; a run of these four checks alone followed (its
  result is in the pending list).
- levels: the slice's own full run judged its GDS before the GDS merge was
  changed for flipped blocks, which wrote the slice's GDS again (the slice
  has no flipped block, so its shapes are unchanged, but the file is not
  the one judged), and that run failed its IR drop.
- ir: see below. record: no run of this pass used ``--record``.

Timing by mode and corner (worst slack over all path groups, from the
run's reports):

.. table:: Top slack on the slice views

   ====== ====== ========== =========
   Mode   Corner Setup (ps) Hold (ps)
   ====== ====== ========== =========
   func   SS     -21.7      +22.5
   func   TT     +71.0      +11.4
   func   FF     +118.4     +7.0
   shift  SS     +958.8     +22.5
   shift  TT     +1,171.3   +11.4
   shift  FF     +1,290.1   +7.0
   ====== ====== ========== =========

The setup miss is on 2,026 traversal inputs into the slices (TNS -19.1
ns); record top-route gives its cause.

IR drop
-------

.. code-block:: text

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 51.843 % (at most 2), 363 mV at hold32642 (247.86, 144.99)
           fail drop/VSS: 98.984 % (at most 2), 693 mV at hold32389 (247.806, 143.64)
           note: static, with ideal supplies: VDD over its 11 pin shapes on M9; VSS over its 12 pin shapes on M9

The worst points are hold buffers in the east edge band, beside the south
slices. The edge bands' rows are joined to the grid only by M3 straps
(0.09 um wide) that run through the band to the north and south bands,
because the M7 straps stay out of the bands to keep the traversal wires on
M4 and M6 free. Those straps carry the port buffers and hold buffers of
half the die's 33,280 traversal ports over up to 250 um. A grid that feeds
the bands from M8 without blocking the traversal wires was not designed in
this pass. ``make ir-both-levels`` adds the two levels' worst drops: 53.5%
on VDD and 100.6% on VSS, against 3% per rail.

Flat timing
-----------

``make flat-timing`` read the sign-off runs' netlists and parasitics of both
levels (``build/signoff/lcr_slice`` of slice-f5 and ``build/signoff/lcr_top``
of top-f7), linked the top with all four slices in full, and timed the top's
constraints in each mode at SS, TT and FF, one session each (about 11
minutes a session):

.. code-block:: text

   FAIL  setup func SS                worst slack -6.9 ps, paths in func_SS_setup.rpt
   PASS  hold func SS                 worst slack 15.9 ps, paths in func_SS_hold.rpt
   PASS  setup func TT                worst slack 81.6 ps, paths in func_TT_setup.rpt
   PASS  hold func TT                 worst slack 4.3 ps, paths in func_TT_hold.rpt
   PASS  setup func FF                worst slack 123.5 ps, paths in func_FF_setup.rpt
   FAIL  hold func FF                 worst slack -1.7 ps, paths in func_FF_hold.rpt
   PASS  setup shift SS               worst slack 419.7 ps
   PASS  hold shift SS                worst slack 15.3 ps
   PASS  setup shift TT               worst slack 543.2 ps
   PASS  hold shift TT                worst slack 5.7 ps
   PASS  setup shift FF               worst slack 611.9 ps
   PASS  hold shift FF                worst slack 1.6 ps
   PASS  insertion SS                 latest clk arrival 484.1 ps at 53431 pins, limit 640 ps
   PASS  skew SS                      clk arrivals spread 46.6 ps across both levels, limit 120 ps
   PASS  insertion TT                 latest clk arrival 372.2 ps at 53431 pins, limit 640 ps
   PASS  skew TT                      clk arrivals spread 38.7 ps across both levels, limit 120 ps
   PASS  insertion FF                 latest clk arrival 309.3 ps at 53431 pins, limit 640 ps
   PASS  skew FF                      clk arrivals spread 37.3 ps across both levels, limit 120 ps

Flat, the port budgets count from the mean of every register of both
levels, not from the spine's alone, so port paths read differently from the
top's own sign-off: the traversal inputs miss by 6.9 ps here and by 21.7 ps
on the views, and the issue inputs into the spine miss hold by 1.7 ps at FF
here and meet on the views.

Clock report at SS (midpoints of early and late arrival; late is the latest
late arrival), from the flat session:

.. code-block:: text

   clk sinks                                           count      min     mean      max     late
   top registers                                        5163    432.9    442.3    447.7    478.8
   u_slice_ne macros fakeregfile_128x64 rclk              16    409.3    413.8    420.7    451.5
   u_slice_ne macros fakeregfile_128x64 wclk               8    409.3    412.6    416.7    448.1
   u_slice_ne macros fakeregfile_64x64 rclk               16    408.3    412.8    418.3    450.2
   u_slice_ne macros fakeregfile_64x64 wclk                8    407.5    413.1    418.0    449.9
   u_slice_ne registers                                12019    416.6    428.4    448.6    484.0
   u_slice_nw registers                                12019    416.7    428.5    448.8    484.1

The other copies read within 6 ps of these. The macro read-clock groups
count 16 pins for 8 macros: each read clock pin was counted twice in this
run, being also a register clock pin, which leaves minimum, mean and
maximum as they are. The script now counts each pin once; it was not run
again.
