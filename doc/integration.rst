Dodger-LCR integration
======================

Dodger-LCR is delivered as one hard block, ``lcr_top``, of 251.964 x 532.170
um (134,087 um2) in ASAP7. Four traversal pipelines of the ray-tracing core
connect to its west and east edges, the ray-issue and hit-return ports of
the core to its north edge, and clocks, resets, test controls, the
configuration ring and the scan chains to its south edge. The ports and
their behaviour are given in the Dodger-LCR interface.

Runs slice-f8 and top-f9 are the final layouts of the slice and the top, and
the top of top-f9 merges the GDS of slice-f8. The slice is signed off in
slice-f8. The top is not signed off. Every measured figure below names the
run that made it.

Outline and pins
----------------

Every signal pin is a rectangle 0.24 um deep that touches the die edge. Pins
on M4 and M5 are 0.024 um wide and pins on M6 and M7 are 0.032 um wide. On
each layer the pins stand two tracks apart (0.096 um on M4 and M5, 0.128 um
on M6 and M7), and the slots of the two layers of an edge are merged in
order.

.. table:: Pins by edge (run top-f9)

   ====== ================================================ ======== ====== =================================
   Edge   Ports                                            Layers   Pins   Span (um)
   ====== ================================================ ======== ====== =================================
   west   ``trav0_*`` (slice 0), ``trav1_*`` (slice 1)     M4, M6   8,320  y 269.100 to 517.068 (slice 0),
                                                                           y 11.100 to 259.068 (slice 1)
   east   ``trav2_*`` (slice 2), ``trav3_*`` (slice 3)     M4, M6   8,320  as on the west edge
   north  ``issue_*``, ``hit_*``                           M5, M7   1,028  x 92.816 to 159.120
   south  clocks, resets, test controls, ``ring_*``,       M5, M7   184    x 119.820 to 132.112
          ``scan_*``
   ====== ================================================ ======== ====== =================================

Each traversal pin sits at the height and on the layer of its slice pin, so
the wire between them crosses the 5.022 um edge band straight. Within one
slice the pins are ordered by record bit. Bits 63:0 come first, then the
status bits, then bits 127:64. For each bit ``b`` the 16 lanes follow in lane
order, each lane's input beside its output (``trav_in_record[128j+b]``, then
``trav_out_record[128j+b]``). The north slices (0 and 2) run this order from
south to north, so their status bits sit near y 393 um. The south slices
(1 and 3) are mirrored, so their bit 0 pins face those of the north slices
across the channel and their status bits sit near y 135 um.

The north edge carries, from west to east, the 128 bits of slot 1 and then
of slot 0, the four handshakes (``issue_valid``, ``issue_ready``,
``hit_valid``, ``hit_ready``, at x 126.252 to 126.444 um), and then slot 2
and slot 3. Each bit of a slot has its ``issue_data`` pin beside its
``hit_data`` pin, so slot ``k`` bit ``b`` is ``issue_data[128k+b]`` and then
``hit_data[128k+b]``.

The south edge carries, from west to east, scan chains 0 to 33 (each
``scan_in`` beside its ``scan_out``), ring bits 0 to 7 (each ``ring_in``
beside its ``ring_out``), the control pins below, the spine's chains 68 to
72, ring bits 8 to 15 and chains 34 to 67.

.. table:: Control pins on the south edge (run top-f9)

   ============== ======== =========
   Pin            x (um)   Layer
   ============== ======== =========
   ``rst_n``      125.196  M5
   ``ring_rst_n`` 125.200  M7
   ``clk``        125.292  M5
   ``scan_en``    125.328  M7
   ``test_mode``  125.388  M5
   ``ring_clk``   126.224  M7
   ============== ======== =========

Slices, keep-outs and channels
------------------------------

The four slices are the same hardened block, 100.980 x 250.020 um (run
slice-f8), placed so that each outer edge faces its traversal pipeline and
each inner edge faces the spine.

.. table:: Slice copies (run top-f9)

   ============== ============ =========== ================== ==========
   Instance       ``slice_id`` Orientation Lower left (um)    Outer edge
   ============== ============ =========== ================== ==========
   ``u_slice_nw`` 0            R0          5.022, 268.032     west
   ``u_slice_sw`` 1            MX          5.022, 10.116      west
   ``u_slice_ne`` 2            MY          145.962, 268.032   east
   ``u_slice_se`` 3            R180        145.962, 10.116    east
   ============== ============ =========== ================== ==========

Both levels put their M6 tracks 20 nm above the origin instead of the kit's
16 nm. With that offset every copy, flipped or not, lands its M4 and M6 pins
on the top's tracks (0 nm off in top-f9).

Inside the die you will find these reserved areas:

- A halo of 0.5 um around each slice, which the top's taps and grid keep
  clear of.
- A plain channel of 7.896 um between each north slice and the south slice
  below it. A soft blockage keeps logic out, so it holds only taps and any
  buffers that repair puts there. The limit on such channels is 12 um.
- The spine, 39.960 um wide between the west and east slices, which holds the
  port stage in the north band, the stations at the die centre and the ring
  registers and reset synchronizers in the south band.
- Inside each slice, a pin channel 6 um wide west of each of the two macro
  columns, free of rows, and an inner band east of the macros whose cell
  density is capped at 10%.

The top routes signals on M2 to M7 and the slices on M2 to M6. Over the
whole die M8 and M9 carry only the top's supply straps, 1.6 um wide and
10.8 um apart with the nets alternating. Whether your wires may cross the
block between those straps has not been checked. The unit defines no halo
of its own outside its die.

Supply
------

The unit has one supply, ``VDD`` and ``VSS``, with no power domain or switch.
Connect your grid to the top's M9 straps. The supply pins in the layout also
list the ends of the M1 and M2 rails and of the M8 straps at the die edge,
which are not meant for connection.

.. table:: Supply pins (runs slice-f8 and top-f9)

   ============= ===== ====================== =============== ========= ===========================
   Level         Layer Direction              Straps          Width     Centres (um)
   ============= ===== ====================== =============== ========= ===========================
   ``lcr_top``   M9    vertical, full height  12 VSS, 11 VDD  1.6 um    VSS at x 5.0 + 21.6 n,
                                                                        VDD at x 15.8 + 21.6 n
   ``lcr_slice`` M6    horizontal, full width 46 VDD, 45 VSS  0.288 um  VDD at y 3.51 + 5.4 n,
                                                                        VSS at y 6.21 + 5.4 n
   ============= ===== ====================== =============== ========= ===========================

In the table ``n`` counts the straps from 0. The slice's straps are
symmetric about its horizontal centre line, so every copy lands on the same
top grid. The top joins them with vertical M7 straps (0.544 um wide, one
every 5.4 um with the nets alternating) that cross the slices, and M8 straps
(1.6 um wide, 21.6 um pitch) run east to west between M7 and the M9 pins.

Each edge band has one more M7 strap a net (0.544 um wide, full height), fed
by every M8 strap. Via stacks from the M2 rails reach it every 5.4 um a net,
and M3 straps join the rows between the stacks. A stack blocks the M4 and M6
tracks at its own place, so it is placed on the rail farthest from any
traversal pin in its 5.4 um. The top of top-f9 keeps 380 such stacks.

Inside a slice, M5 straps (0.12 um wide, one pair every 5.4 um) carry the
supply from the M6 straps down to the rows. Each register file has a grid of
its own, M5 straps 0.312 um wide with one a net every 1.92 um, which joins
every M4 rail of the macro to the M6 straps above it. A further pair of M5
straps on each side of each macro column feeds the rows beside the columns,
where the macro clock buffers are placed. The specification derives both
grids in its section Power.

Static IR drop is limited to 3% of the supply per rail for the unit as a
whole. The slice's grid takes 1% of it and the top's own grid 2%. The
unit's analysis puts ideal supplies on its M9 pins, so the drop of your grid
up to those pins comes on top of the 3%.

.. table:: Static IR drop per rail

   ======================= ====== ============ ============ ================
   Grid                    Share  VDD          VSS          Run
   ======================= ====== ============ ============ ================
   slice                   1%     0.74%        0.78%        slice-f8
   top                     2%     2.32%        2.25%        top-f9
   both levels, worst sum  3%     3.05%        3.03%        slice-f8, top-f9
   ======================= ====== ============ ============ ================

The slice meets its share. The top misses its 2%, and the sum misses 3% by
0.05 and 0.03 points. The top's worst points lie at the centres of the
south-east slice (VDD) and the north-east slice (VSS), because the analysis
puts each slice's whole current at one point at its centre. That figure
therefore contains the drop in the slice's own M6 straps, which the slice's
share already covers, and is an upper bound on the top's part. At the top's
own cells the same analysis gives at most 1.59% on VDD and 1.33% on VSS. A
top analysis that spreads each slice's current over its own grid was not
run, so the true drop of both levels together was not measured.

A slice draws 165.1 mW at TT on the testbench workload, 124.0 mW of it in
its register files (run slice-f8). The top's own cells draw 25.6 mW (run
top-f9). The top's sign-off counts each slice with the 165.1 mW of its own
run and so comes to 686.0 mW for the whole unit (run top-f9). The unit was
not analysed flat as one.

Clocks
------

.. table:: Clocks

   ============ =================== ================== ============ =================
   Clock        Pin                 ``func`` period    ``shift``    Relation
   ============ =================== ================== ============ =================
   ``clk``      south edge, M5      833 ps (1.2 GHz)   10 ns        asynchronous to
                                                                    ``ring_clk``
   ``ring_clk`` south edge, M7      10 ns (100 MHz)    10 ns        asynchronous to
                                                                    ``clk``
   ============ =================== ================== ============ =================

The constraints allow 25 ps of setup uncertainty and 10 ps of hold
uncertainty on both clocks, and your clock's jitter must fit within that
margin. ``clk`` runs as a trunk from the pin up the spine to the die centre,
where it branches to the spine's registers and to the four slice clock pins
at mid-height of each inner edge.

.. table:: ``clk`` from the unit's pin, both levels flat (``make flat-timing`` on runs slice-f8 and top-f9)

   ====== ============================ ============
   Corner Latest arrival, 53,367 pins  Spread
   ====== ============================ ============
   SS     548.7 ps                     73.8 ps
   TT     417.3 ps                     55.8 ps
   FF     343.3 ps                     46.8 ps
   ====== ============================ ============

The limits are 640 ps of insertion to every flop and macro clock pin and
120 ps of spread across both levels.

The port budgets count from the mean clock arrival at the spine's registers.
In top-f9 that mean lies 479.9 ps after the ``clk`` pin at SS and 294.6 ps
at FF, and the spine's ``ring_clk`` registers lie 280.1 ps and 175.9 ps after
the ``ring_clk`` pin. Any difference between the clock arrival at your
registers and these means adds to or takes from the outside budgets.

Resets
------

``rst_n`` resets the ``clk`` side of the unit and ``ring_rst_n`` its
``ring_clk`` side. Both are active low and can be asserted and released
asynchronously, because every level synchronizes them locally. The path from
each pin to every reset synchronizer of the unit is bounded to 1,666 ps (two
``clk`` periods), and no recovery check applies at the pins.

.. table:: Reset timing

   ============== ====================================== ========================================
   Reset          Internal reset asserted                Internal reset released
   ============== ====================================== ========================================
   ``rst_n``      from the second rising ``clk`` edge    after the fourth rising ``clk`` edge
                  after the pin falls                    after the pin rises
   ``ring_rst_n`` the same in ``ring_clk`` edges         the same in ``ring_clk`` edges
   ============== ====================================== ========================================

You must hold each reset for at least four ``ring_clk`` cycles (40 ns, 48
``clk`` cycles) with both clocks running. At power-up, start both clocks and
assert both resets together. After ``rst_n`` rises, the first step result
that a slice processes is the one captured at the fifth rising ``clk`` edge,
and ring commands are answered busy until the fourth rising ``ring_clk``
edge. After a ring reset alone, read ``control`` back or write it again. The
Dodger-LCR interface, section Resets, gives the cases of one reset in the
middle of a ring access. ``test_mode`` must be 0 in use, or the reset
synchronizers are bypassed.

Test
----

``test_mode`` and ``scan_en`` are static and 0 in use. To shift the chains,
set both to 1 and run both clocks at 10 ns. With ``test_mode`` high the
resets bypass their synchronizers, so the tester drives them directly. While
``scan_en`` is high every register file has its read and write enables held
low, so shift never changes a pool or a queue.

Every flop is a scan flop except the first stage of each synchronizer and
the reset synchronizer cells. The scan flop has only an inverted output, so a
chain with an odd number of flops inverts. Chain ``c`` of slice ``k`` runs
from ``scan_in[17k+c]`` to ``scan_out[17k+c]`` through the top's buffers,
with no top flop on it. No chain mixes clocks.

.. table:: Scan chains, traced on the final databases of runs slice-f5 and top-f7

   ==================================== ============ ============ ======== ===========
   Chains                               Owner        Clock        Flops    Inverting
   ==================================== ============ ============ ======== ===========
   17k and 17k+8                        slice ``k``  ``clk``      750      no
   17k+1 to 17k+7 and 17k+9 to 17k+15   slice ``k``  ``clk``      751      yes
   17k+16                               slice ``k``  ``ring_clk`` 51       yes
   68, 69, 70                           spine        ``clk``      1,290    no
   71                                   spine        ``clk``      1,291    yes
   72                                   spine        ``ring_clk`` 34       no
   ==================================== ============ ============ ======== ===========

The longest chain is 1,291 flops. The scan stitching of slice-f8 and
top-f9 gives the same chain lengths. In top-f9 the ``shift`` mode meets
setup with 958.6 ps to spare at SS and hold with 6.0 ps at FF, and flat
timing of both levels meets in ``shift`` at every corner (hold 3.7 ps at FF,
runs slice-f8 and top-f9).

Port budgets
------------

A budget is the delay outside a level, counted from the mean clock arrival
at that level's registers. A maximum input budget is the latest time after
the reference edge at which an input may change, and a maximum output budget
is the time that the outside logic needs before the next edge. A minimum of
0 means that an input may change at the reference edge itself and that an
output must not change before it. Every input is driven by a
``BUFx2_ASAP7_75t_L`` and every output loaded with 5 fF at both levels.

In the table each cell gives the minimum and the maximum in ps. The top's
budgets are the limits that the sign-off holds. The slice's are derived from
them. The slice minimum columns give the constraints that slice-f8 was
signed off with. They do not credit the top's own delay on the shortest
paths into a slice.

.. list-table:: Port budgets (min / max, ps)
   :header-rows: 1
   :widths: 14 20 8 11 11 18 9 9

   * - Interface
     - Top ports
     - Clock
     - Top ``func``
     - Top ``shift``
     - Slice ports
     - Slice ``func`` (current min)
     - Slice ``shift`` (current min)
   * - traversal
     - ``trav*_in_*``, ``trav*_out_*``
     - ``clk``
     - 0 / 540
     - 0 / 4,000
     - ``trav_in_*``, ``trav_out_*``
     - 0 / 575
     - 0 / 4,035
   * - issue and hit, inputs
     - ``issue_valid``, ``issue_data``, ``hit_ready``
     - ``clk``
     - 0 / 415
     - 0 / 4,000
     - ``issue_in_valid``, ``issue_in_record``, ``hit_out_ready``
     - 0 / 210
     - 0 / 210
   * - issue and hit, outputs
     - ``issue_ready``, ``hit_valid``, ``hit_data``
     - ``clk``
     - 0 / 415
     - 0 / 4,000
     - ``issue_in_ready``, ``hit_out_valid``, ``hit_out_record``
     - 0 / 180
     - 0 / 180
   * - ring
     - ``ring_in``, ``ring_out``
     - ``ring_clk``
     - 0 / 4,000
     - 0 / 4,000
     - ``ring_in``, ``ring_out``
     - 0 / 6,000
     - 0 / 6,000
   * - scan, ``clk`` chains
     - ``scan_in``, ``scan_out`` but the five below
     - ``clk``
     - not timed
     - 0 / 4,000
     - ``scan_in[15:0]``, ``scan_out[15:0]``
     - not timed
     - 0 / 4,500
   * - scan, ``ring_clk`` chains
     - ``scan_in``, ``scan_out`` bits 16, 33, 50, 67, 72
     - ``ring_clk``
     - not timed
     - 0 / 4,000
     - ``scan_in[16]``, ``scan_out[16]``
     - not timed
     - 0 / 4,500
   * - test controls
     - ``test_mode``, ``scan_en``
     - ``clk``
     - held at 0
     - held at 1
     - ``test_mode``, ``scan_en``
     - held at 0
     - held at 1
   * - resets
     - ``rst_n``, ``ring_rst_n``
     - none
     - at most 1,666 to every reset synchronizer
     - as in ``func``
     - ``rst_n``, ``ring_rst_n``
     - at most 833 from the pin
     - as in ``func``
   * - slice address
     - none, tied in the top
     - none
     -
     -
     - ``slice_id``
     - at most 833 from the pin
     - as in ``func``

The scan ports carry the shift budget in ``func`` too, so that each has a
clock, and are then cut, because no flop takes ``scan_in`` while ``scan_en``
is low. No hold check applies to the resets or to ``slice_id``.

Each slice budget is the top's budget at its own pin plus the top's share of
the path, so that the two levels add up to one period. Both levels count from
their own register mean. The top's tree is set to bring each slice's
``clk`` pin 270 ps ahead of the spine's register mean at SS, which was the
slice's own mean insertion in slice-f5 (270.1 ps), so that the two
references meet. In top-f9 the slice pins lie 247.1 to 270.1 ps ahead, and
the mean insertion of slice-f8 is 280.1 ps, so the slice registers come 10
to 33 ps after the spine's at SS.

- Traversal. The top adds its port buffer and about 5 um of wire in the edge
  band, 29 ps at SS for a ``BUFx4`` into the slice's port buffer, or 35 ps
  with derate and rounding. That gives 540 + 35 = 575 ps, and 258 ps remain
  inside the slice.
- Issue and hit. The spine registers these ports, so the top's 415 ps ends
  at the spine. A slice input sees a spine register (49 ps from clock to
  output at SS) and about 150 um of wire in three ``BUFx4`` stages of 49 ps
  each, which comes to 210 ps with derate. A slice output sees the same wire
  and the spine register's setup of 22 ps, which comes to 180 ps.
- Ring. Each slice keeps 4 ns inside, and the top's hop of up to 300 um
  between slices takes at most 2 ns, so both ring budgets are 6 ns.
- Scan. The top's 4 ns at the south edge, plus its port buffer and about
  400 um of buffered wire to the slice's mid-height, gives 4.5 ns.
- Shift. The traversal ports get the top's 4 ns plus the same 35 ps, 4,035
  ps. The other slice budgets stay as in ``func``, because they do not follow
  the period.

Note that the slice's routed repair now trims its own hold buffers. On the
extracted wires it takes buffers out of each hold chain as long as the worst
path through the chain keeps 6 ps of hold slack at SS and FF, and it leaves
the chains on paths to output ports alone. The slice's own hold budget on
the traversal inputs is unchanged, but the top times those paths from its
own register mean under its own clock variation, so more of their hold delay
now has to be added by the top, in its edge bands. In top-f9 the
top holds 10,448 hold buffers (658.7 um2, 10.86% of its cell area) against
3,398 (4.54%) in top-f7, and the limit is 7%. The slice holds 6.92% in
slice-f8. The run record Power grids and hold trim, section Hold trim, gives
the runs that led here.

.. table:: Port timing against these budgets

   ========================= ============================================== =================
   Check                     Result                                         Run
   ========================= ============================================== =================
   slice, both modes         setup +20.4 ps at SS, hold +3.8 ps at FF       slice-f8
   top on the slice views    ``func`` setup -13.6 ps at SS on traversal     top-f9
                             inputs into the slices (2,676 of 19,301
                             endpoints, TNS -11.75 ns), +75.7 ps at TT and
                             +119.2 ps at FF. Hold +6.2 ps at FF. ``shift``
                             meets.
   both levels flat          ``func`` setup -2.9 ps at SS on traversal      slice-f8, top-f9
                             inputs into the slices (TNS -282.4 ps), hold
                             +1.8 ps at FF. TT and ``shift`` meet.
   ========================= ============================================== =================

The flow's own timing of top-f9 read -8.0 ps of setup after routed repair
(TNS -3.0 ns) and +5.2 ps of hold. The table gives the sign-off's figures.

Flat, the budgets count from the mean of every register of both levels, not
from the spine's alone, so port paths read differently there than on the
views.

Register-file views
-------------------

The register files (``fakeregfile_128x64`` and ``fakeregfile_64x64``) have a
typical Liberty view only, which every corner uses. In place of corner
views their cell delays are derated by 10% each way (0.90 early, 1.10 late),
against 5% for every other cell and net. The slice's timing views carry that
derate, so the top reads it too.

These figures rest on the typical view and are estimates:

- every slack of the slice, the top and flat timing, at SS, TT and FF,
- the macro clock pins' place against the register mean (13.3 to 27.6 ps
  ahead at SS in slice-f8, against the specification's at most 20 ps) and
  the hold buffers on the macro inputs,
- the clock arrival and spread at the 32 macro clock pins of each slice,
- the power figures, whose register-file part is the typical Liberty power
  plus 1.4 mW for each ``fakeregfile_128x64`` and 0.9 mW for each
  ``fakeregfile_64x64``,
- the IR drop, which follows from that power.

The outline, the pins, the grid's geometry, the scan chains and the
derivation of the port budgets do not rest on the register files' views.

What is not measured
--------------------

- The register files at any corner but typical. The 10% derate stands in
  for them and has not been checked against corner views.
- The unit's power as one. The 686.0 mW above is a sum of the two levels.
- Dynamic IR drop and electromigration. Only static drop with ideal supplies
  at the pins was analysed.
- Antenna rules, which the kit does not have.
- A change of ``scan_en`` or ``test_mode`` and capture with ``test_mode``
  high. Each mode holds both constant, so no mode times them. No capture
  patterns exist, and shift is simulated only on the placed databases.
- Drop and timing with your grid and clock tree. Every figure here starts at
  the unit's pins.

The sign-off also reports DRC markers in rules that stock blocks break too
(44,199 in slice-f8 and 261,321 in top-f9), which are not judged. Beyond
those, the slice is DRC clean. The top's deck found 1,902 markers of rule
M4.W.3 (a vertical M4 wire whose width is an even multiple of the minimum
width), which stock blocks do not have, the first at x 78.10 um, y 93.67 um
over the south-west slice. The deck ran on 281 of the top's 1,404 windows,
so the count for the whole die was not measured. Both levels are LVS clean,
and at the top the slices are traced to their pins only.

In all, the top's sign-off of top-f9 fails on IR drop and DRC and leaves
its setup miss open. Its constraint audit (the sdc, exceptions, clocks and
constrained checks) did not finish within 180 minutes on top-f7 and was left
out of the top-f9 run, so the top's constraints were not judged by it.
