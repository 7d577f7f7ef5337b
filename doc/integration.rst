Dodger-LCR integration
======================

Dodger-LCR is delivered as one hard block, ``lcr_top``, of 251.964 x 532.170
um (134,087 um2) in ASAP7. Four traversal pipelines of the ray-tracing core
connect to its west and east edges, the ray-issue and hit-return ports of
the core to its north edge, and clocks, resets, test controls, the
configuration ring and the scan chains to its south edge. The ports and
their behaviour are given in the Dodger-LCR interface.

The figures below are those of runs slice-f18 and top-f28, in which the top
merges the GDS of slice-f18. Both say SIGNOFF PASS in whole sign-off runs
with their figures recorded (record ring-spacing). Hold buffers take 5.59%
of the unit's cell area (each slice 6.17%, the top's own cells 1.52%),
against the specification's 7%, which sign-off does not measure. Every
measured figure below names the run that made it.

Outline and pins
----------------

Every signal pin is a rectangle 0.24 um deep that touches the die edge. Pins
on M4 and M5 are 0.024 um wide and pins on M6 and M7 are 0.032 um wide. On
each layer the pins stand two tracks apart (0.096 um on M4 and M5, 0.128 um
on M6 and M7), and the slots of the two layers of an edge are merged in
order.

.. table:: Pins by edge (run top-f28)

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

.. table:: Control pins on the south edge (run top-f28)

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
slice-f18), placed so that each outer edge faces its traversal pipeline and
each inner edge faces the spine.

.. table:: Slice copies (run top-f28)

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
on the top's tracks (0 nm off in top-f16, whose pins and copies top-f28
places at the same coordinates).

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

.. table:: Supply pins (runs slice-f18 and top-f28)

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
top grid. The top joins them with vertical M7 straps (0.544 um wide) that
cross the slices, one every 2.7 um there with each net in pairs and one
every 5.4 um over the spine with the nets alternating, and M8 straps (1.6 um
wide, 21.6 um pitch) run east to west between M7 and the M9 pins.

Each edge band has one more M7 strap a net (0.544 um wide, full height), fed
by every M8 strap. Via stacks from the M2 rails reach it every 5.4 um a net,
and M3 straps join the rows between the stacks. A stack blocks the M4 and M6
tracks at its own place, so it is placed on the rail farthest from any
traversal pin in its 5.4 um. The top of top-f28 keeps 380 such stacks.

Inside a slice, M5 straps (0.12 um wide, one pair every 5.4 um) carry the
supply from the M6 straps down to the rows. Each register file has a grid of
its own, M5 straps 0.312 um wide with one a net every 1.92 um, which joins
every M4 rail of the macro to the M6 straps above it. The vias of that grid
onto the rails draw M4 pads 72 nm tall, centred on the rails' 96 nm, so that
no lone M4 shape is an even multiple of the 24 nm minimum width (rule
M4.W.3). A further pair of M5 straps on each side of each macro column feeds
the rows beside the columns, where the macro clock buffers are placed, and
one more M5 pair stands 0.5 um inside the east ends of the rows west of
column one's pin channel, where two macro clock leaf buffers sit. The
specification derives both grids in its section Power.

Static IR drop is limited to 3% of the supply per rail for the unit as a
whole. The slice's grid takes 1% of it and the top's own grid 2%. The
unit's analysis puts ideal supplies on its M9 pins, so the drop of your grid
up to those pins comes on top of the 3%.

.. table:: Static IR drop per rail

   ======================= ====== ============ ============ ==================
   Grid                    Share  VDD          VSS          Run
   ======================= ====== ============ ============ ==================
   slice                   1%     0.40%        0.36%        slice-f18
   top                     2%     1.66%        1.77%        top-f28
   both levels, worst sum  3%     2.06%        2.14%        slice-f18, top-f28
   ======================= ====== ============ ============ ==================

Both levels meet their shares and the sum meets 3%. The top's sign-off
takes each slice's power from the slice's sign-off report, so the slice's
run comes first, as ``make signoff`` runs them. The top's worst points are
the centres of the south-east slice (VDD) and of the north-west slice
(VSS), where the analysis puts each slice's whole current. The sum is taken
with ``tests/ir_both_levels.py`` on the two reports.

A slice draws 163.8 mW at TT on the testbench workload (run slice-f18). The
top's sign-off counts each slice with that figure and comes to 679.4 mW for
the whole unit, 24.1 mW of it in the top's own cells (run top-f28). The unit
was not analysed flat as one.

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
margin. From the ``clk`` pin one trunk feeds the four slice clock pins at
mid-height of each slice's inner edge, and a chain of buffers beside the pin
feeds the tree of the spine's registers, which it holds back so that the
slice pins are clocked 255 ps ahead of the spine's registers at SS. That is
15 ps less than the slice's own mean insertion, so the slices' registers
come about 15 ps after the spine's (section Port budgets).

.. table:: ``clk`` from the unit's pin, both levels flat (``make flat-timing`` on runs slice-f18 and top-f28)

   ====== ============================ ============
   Corner Latest arrival, 53,367 pins  Spread
   ====== ============================ ============
   SS     533.7 ps                     38.3 ps
   TT     405.4 ps                     33.2 ps
   FF     331.8 ps                     30.6 ps
   ====== ============================ ============

The limits are 640 ps of insertion to every flop and macro clock pin and
120 ps of spread across both levels.

The port budgets count from the mean clock arrival at the spine's registers.
On sign-off's parasitics of top-f28 that mean lies 488.1 ps after the
``clk`` pin at SS and 301.6 ps at FF, and the spine's ``ring_clk`` registers
lie 262.2 ps and 163.8 ps after the ``ring_clk`` pin. Any difference between the clock
arrival at your registers and these means adds to or takes from the outside
budgets.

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
   ``rst_n``      from the first to the fourth rising    after the third to the sixth rising
                  ``clk`` edge after the pin falls       ``clk`` edge after the pin rises
   ``ring_rst_n`` from the first to the third rising     after the third to the fifth rising
                  ``ring_clk`` edge after the pin falls  ``ring_clk`` edge after the pin rises
   ============== ====================================== ========================================

You must hold each reset for at least four ``ring_clk`` cycles (40 ns, 48
``clk`` cycles) with both clocks running. At power-up, start both clocks and
assert both resets together. The spine and the slices need not leave a
reset on the same edge. After ``rst_n`` rises, the first step result that
every slice processes is the one captured at the seventh rising ``clk``
edge. Ring commands can be answered busy up to the fifth rising ``ring_clk``
edge and are served from the sixth. After a ring reset alone, read ``control`` back or write it again. The
Dodger-LCR interface, section Resets, gives the cases of one reset in the
middle of a ring access. ``test_mode`` must be 0 in use, or the reset
synchronizers are bypassed.

Test
----

``test_mode`` and ``scan_en`` are static and 0 in use. To shift the chains,
set both to 1 and run both clocks at 10 ns. With ``test_mode`` high the
resets bypass their synchronizers, so the tester drives them directly. While
``scan_en`` is high every register file has its read and write enables held
low, so shift never writes a register file. Every scan flop, the pointers
and counts and the queue's output buffer among them, takes the chains' data,
so reset the unit after shift.

Every flop is a scan flop except the first stage of each synchronizer and
the reset synchronizer cells. The scan flop has only an inverted output, so a
chain with an odd number of flops inverts. Chain ``c`` of slice ``k`` runs
from ``scan_in[17k+c]`` to ``scan_out[17k+c]`` through the top's buffers,
with no top flop on it. No chain mixes clocks.

.. table:: Scan chains, traced on the final databases of runs slice-f18 and top-f28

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

The longest chain is 1,291 flops. In the sign-off of top-f28 the
``shift`` mode meets setup with 934.6 ps to spare at SS and hold with 4.7 ps
at FF, and flat timing of both levels meets in ``shift`` at every corner
(hold 0.4 ps at FF, runs slice-f18 and top-f28). One spine register,
``main_reset``, is the scan cell's largest size (section Port budgets).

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
them. The slice minimum columns give the constraints that the sign-off of
slice-f18 ran with. They do not credit the top's own delay on the shortest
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
``clk`` pin 255 ps ahead of the spine's register mean at SS, 15 ps less than
the slice's own mean insertion in slice-f5 (270.1 ps), so that the slices'
registers come 15 ps after the spine's. With the two references level, the
traversal inputs into the slices missed setup at SS while their hold, the
traversal outputs and the hit returns kept slack (top-f15, run record
closure-trunk-and-trim). In the clock tree of top-f28 the trunk brought the
slice pins 213.3 to 213.6 ps from the ``clk`` pin at SS, eight ``BUFx2``, one
``BUFx8`` and one ``BUFx6f`` in front of the register tree put the spine's
register mean at 499.3 ps, and each pin's own delay buffers took it to
245.5 to 245.6 ps against a target of 244.3 ps. Detailed routing then moved
the register mean against the pins, and the routed repair gave each pin one
more ``BUFx2``, which brought it to 231.5 to 231.9 ps against the routed
target of 233.1 ps (register mean 488.1 ps). The flow's final clock report
of top-f28 puts the slice pins 255.9 to 256.4 ps ahead of the spine's
register mean at SS, and that of slice-f18 puts the slice's register mean
266.3 ps after its pin, so on the flows' own figures the slice registers
come about 10 ps after the spine's at SS.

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

Note that the routed repair of each level trims its own hold buffers. On
the extracted wires it takes buffers out of each hold chain, or puts a
smaller hold cell in for a larger one, as long as the worst path through the
chain keeps a margin of hold slack at SS and FF, and it leaves the chains on
paths to output ports alone. The slice keeps 4 ps, and 6 ps on chains behind
input ports, so that part of the traversal inputs' hold delay stays in the
slice. The top keeps 4 ps, trims again after each routed repair (two rounds
at most) and at the end takes hold cells out of chains whose paths still
miss setup. The slice's own hold budget on the traversal inputs is
unchanged, but the top times those paths from its own register mean under
its own clock variation, over the spine's register tree and the slices'
trunk (488.1 ps and about 232 ps at SS in top-f28), none of it shared, and
with the slices' registers after the spine's. Much of their hold delay
therefore has to be added by the top, in its edge bands: 841 of the top's
1,342 hold buffers (82.7 um2, 1.52% of its cell area) in top-f28 sit on the
traversal inputs (``tests/hold_chains.tcl``). The specification's clocking
section (traversal port window) derives that window. The slice holds 8,878
(591.5 um2, 6.17%) in slice-f18, and the assembled unit, each slice counted
four times, 5.59% (``make check-targets-final``), against the limit of 7%.

The layout constraints of the top give the traversal outputs 30 ps of setup
and of hold back: the layout timer times an output against the late clock
arrival at the budget's reference registers, where sign-off takes the early
one, about 39 ps apart at FF. In top-f16, without that, 12,351 of the top's
20,763 hold buffers (20.22% of its cell area) sat on the traversal outputs.
The run records closure-trunk-and-trim and closure-unit-hold give the runs
that led here.

.. table:: Port timing against these budgets

   ========================= ============================================== ==================
   Check                     Result                                         Run
   ========================= ============================================== ==================
   slice, both modes         setup +29.3 ps at SS, hold +4.1 ps at FF       slice-f18
   top on the slice views    ``func`` setup +1.5 ps at SS on traversal      top-f28
                             inputs into the slices, +78.0 ps at TT and
                             +121.2 ps at FF. Hold +4.7 ps at FF, on a
                             scan link of the spine. ``shift`` meets.
   both levels flat          ``func`` setup +3.7 ps at SS, +88.3 ps at      slice-f18, top-f28
                             TT, +130.0 ps at FF. Hold +15.1, +7.2 and
                             +0.8 ps at SS, TT and FF. ``shift`` meets at
                             every corner.
   ========================= ============================================== ==================

The flow's own timing of top-f28 read +1.4 ps of setup at SS after routed
repair and +4.7 ps of hold, and that of slice-f18 +29.9 ps and +4.1 ps, on
the parasitics that sign-off's extractor writes. The table gives the
sign-off's figures.

The views read the spine's paths into the slices up to 3.7 ps more kindly
than flat timing does (record ring-spacing). The top's routed repair
therefore asks 10 ps more setup at the slices' ``hit_out_ready``,
``issue_in_valid`` and ``issue_in_record`` pins, and gives a scan register
that launches a miss there a larger cell of the scan family: ``main_reset``
is an ``SDFHx4`` in top-f28.

Flat, the budgets count from the mean of every register of both levels, not
from the spine's alone, so port paths read differently there than on the
views. Flat timing of slice-f18 and top-f28, with one set of parasitics and
derates for both levels, puts the mean clock arrival at the slices'
registers at 475.2 to 475.8 ps at SS, 12.2 to 12.8 ps before the spine's
488.0 ps, where the flows' own reports put it about 10 ps after.

Register-file views
-------------------

The register files (``fakeregfile_128x64`` and ``fakeregfile_64x64``) have a
typical Liberty view only, which every corner uses. In place of corner
views their cell delays are derated by 10% each way (0.90 early, 1.10 late),
against 5% for every other cell and net. The slice's timing views carry that
derate, so the top reads it too.

These figures rest on the typical view and are estimates:

- every slack of the slice, the top and flat timing, at SS, TT and FF,
- the macro clock pins' place against the register mean (from 10.8 ps
  ahead to 2.4 ps behind it at SS in the final clock report of slice-f18,
  against the specification's at most 20 ps ahead) and the hold buffers on
  the macro inputs,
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
- The unit's power as one. The 679.4 mW above is the top's figure with
  each slice counted at its own run's power.
- Dynamic IR drop and electromigration. Only static drop with ideal supplies
  at the pins was analysed.
- Antenna rules, which the kit does not have.
- A change of ``scan_en`` or ``test_mode`` and capture with ``test_mode``
  high. Each mode holds both constant, so no mode times them. No capture
  patterns exist. Shift is simulated on the placed databases of both
  levels and was simulated on the final top with the final slice netlists
  (slice-f18 and top-f28), whose chains all shift with their lengths and
  inversions.
- Drop and timing with your grid and clock tree. Every figure here starts at
  the unit's pins.

The sign-off also reports DRC markers in rules that stock blocks break too
(42,067 in 13 rules in slice-f18), which are not judged. Beyond those, the
slice is DRC clean on the 58 of its 286 windows that the deck ran in
slice-f18. In top-f9 the top's deck found 1,902 markers of rule M4.W.3 (a
vertical M4 wire whose width is an even multiple of the minimum width) inside
the slice copies, on the M4 pads of the register files' rail vias. Those pads
are now 72 nm tall (section Supply). Run alone on the whole routed slice, the
rule reports nothing in slice-f9, slice-f10 and slice-f13, and the top's deck
of top-f16 found no M4.W.3 marker on its 281 windows, nor that of top-f28
on its 281 windows. Both levels are LVS clean (slice-f18 and top-f28), and at the top
the slices are traced to their pins only.

In all, the slice's sign-off of slice-f18 passes every check that applies
to it (28 checks), its constraint audit among them, and the top's whole
sign-off of top-f28 passes every check that applies to it (29 checks), its
constraint audit among them (137 minutes for the whole run, with every
time-out multiplied by six). Both runs are recorded (record ring-spacing).
Hold buffers take 5.59% of the assembled unit's cell area, under the
specification's 7%; the top's own cells, counted alone, hold 1.52%.
