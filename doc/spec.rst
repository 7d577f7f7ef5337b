Dodger-LCR specification
========================

Dodger-LCR compacts and refills the lanes of ray-traversal packets. One unit
sits in each ray-tracing core of the GPU. It contains four identical slices
around a central spine. Each slice serves one traversal pipeline, which lies
outside the unit at the slice's outer edge. Every cycle a slice takes one
step result of 16 lanes, moves the surviving rays to the low lanes, fills up
to four free lanes from its ray pool, retires up to four finished rays into
its result queue and returns the refilled packet. The spine feeds the four
pools from the ray-issue port, drains the four queues onto the hit-return
port and carries a 16-bit configuration ring through the slices.

The unit is built in ASAP7 at 1.2 GHz (833 ps at SS, 0.63 V, 100 C). With
``LANES`` at 16 its throughput is 64 ray-steps per cycle. The ports, records,
registers and reset behaviour that you can observe are given in the
Dodger-LCR interface. This page gives the structure behind them and derives
the main sizes and margins.

Levels and names
----------------

.. table:: Levels

   ============= ======================================================== ==============
   Level         Contents                                                 Instances
   ============= ======================================================== ==============
   ``lcr_slice`` intake, prefix sum, crossbar, retire path, refill merge, ``u_slice_nw``,
                 ray pool, result queue, ring station, registers          ``u_slice_sw``,
                                                                          ``u_slice_ne``,
                                                                          ``u_slice_se``
   ``lcr_top``   spine (port stage, stations, ring registers, resets),    one
                 port buffers, the four slices
   ============= ======================================================== ==============

The slices are placed as ``u_slice_nw`` (index 0, R0), ``u_slice_sw`` (1, MX),
``u_slice_ne`` (2, MY) and ``u_slice_se`` (3, R180). The main clock is
``clk`` and the ring clock ``ring_clk``. The timing modes are ``func`` and
``shift`` (scan shift, both clocks at 100 MHz).

Slice pipeline
--------------

Each stage is one ``clk`` cycle and ends in a register rank.

.. table:: Slice stages

   ===== =============== =============== ===================================================
   Stage Unit            Register        Work
   ===== =============== =============== ===================================================
   S0    intake          R_in            port buffer, then the register
   S1    prefix sum      R1              DONE and ACTIVE masks, DONE ranks, ACTIVE prefix
                                         counts, each lane's position for retire 0 to 4
   S2    prefix sum      R2              retire, survivor and refill counts, pool head and
                                         queue room updates, pool read at the head
   S3    crossbar,       R3, queue write compaction of kept lanes, retire crossbar into the
         retire                          queue banks, pool data rotated into refill order
   S4    refill merge    R_out           survivors, then pool records, then EMPTY lanes
   ===== =============== =============== ===================================================

A step result captured by R_in at edge ``n`` leaves R_out after edge
``n + 5``. That is five cycles from pin to pin against the limit of six, so
one rank can still be added inside the datapath if timing needs it. It may
never be added at the ports.

The traversal ports leave 35% of the period (293 ps) inside the unit,
because the neighbouring pipeline's last compare drives them and its node
fetch takes the result. At both levels an input therefore passes one buffer
to its register and an output leaves its register through one buffer. R_in
and R_out are never clock gated, so their clock arrives at the register mean
from which the port budgets count.

Recurrences
~~~~~~~~~~~

The pool head advances every cycle by the last refill count,
``head(t+1) = head(t) + refill(t)``, and must close in one cycle. The pool's
record count is its own register with precomputed flags for at least 1, 2, 3
and 4 records. S1 has already computed every lane's position for each retire
count, so S2 only selects. Bank ``b`` is read at row ``head/4`` or
``head/4 + 1``, both kept as registers, and its read enable is
``((b - head) mod 4) < available``, a decode of registers. The recurrence
therefore never reaches a macro pin, and no bank is read at the row that is
being written.

The queue room follows ``room(t+1) = room(t) - retire(t) + pop(t)`` in S2
beside the pool's count. The queue reader uses a written count that rises at
the write edge, not room, so it never reads a row in the cycle of its write.

DONE lanes past the fourth, or past the queue's room, stay in the packet as
survivors with status DONE and retire on a later step. The traversal pipeline
passes DONE lanes through unchanged, so a slice never stalls it.

Clock gating
~~~~~~~~~~~~

Lane status bits are never gated, and they are reset. Only the 128 record
bits of a lane in R1, R2 and R3 are gated, each lane on its own registered
status. The pool and queue data registers are gated on their counts and the
configuration registers on a write. A gated register that has a reset takes
the reset through its gate's enable, so a reset is never held off by a closed
gate. Every gate is an ``ICGx1`` behind ``lcr_clock_gate`` with its test enable
on ``scan_en``.

Memories
--------

Each slice holds a ray pool and a result queue, 16 macros in all and 64 in
the unit.

.. table:: Memories of one slice

   ====== ============= ========================== ========== =====================
   Store  Banks         Macro pair per bank        Records    Wrapper
   ====== ============= ========================== ========== =====================
   pool   4 x 128 rows  2 x ``fakeregfile_128x64`` 512 fresh  ``lcr_pool_bank``
   queue  4 x 64 rows   2 x ``fakeregfile_64x64``  256 hits   ``lcr_queue_bank``
   ====== ============= ========================== ========== =====================

Record ``i`` is in bank ``i mod 4``, bits 63:0 in one macro and 127:64 in the
other. The write mask is tied high. The wrappers hold the read and write
enables low while ``scan_en`` is high, so scan shift never reads or writes a
macro. The kit ships the register files with a model whose ports differ from
its LEF, so the project has its own models with the LEF's pins. They return
read data after the clock edge and flag a read and a write of one row on one
edge as an error. The macros' timing view is typical only, with read data
218 ps after ``rclk``, and is derated by 10%. Every timing figure that rests on
it is an estimate.

The spine writes at most one record a cycle into pool bank ``wr_ptr mod 4``.
The queue is read one record a cycle into a two-entry output buffer, so
``hit_out_valid`` is a register.

Spine
-----

.. table:: Spine parts

   ============== ============= =================================================================
   Part           Place         Contents
   ============== ============= =================================================================
   port stage     north band    issue word buffer (two entries), split into four stream buffers,
                                return word register and merge
   stations       die centre    a register rank with a skid buffer on each stream to and from
                                the south slices
   ring registers south band    the ring's input and output registers
   reset and test south band    reset synchronizers of the top level
   ============== ============= =================================================================

``issue_ready`` depends only on the space in the word buffer, because the
415 ps that the issue and return ports leave inside the unit allow no
decode of the offered slots. A word leaves the buffer once every slice with
a valid slot in it can take its record, so a slice whose pool is full holds
up only the words that carry a record for it.

Configuration ring, crossings and resets
----------------------------------------

The ring runs on ``ring_clk`` through the spine's input register, the
stations of slices 1, 0, 2 and 3, and the spine's output register. Each
station reaches its slice's ``clk`` side through one request toggle and one
acknowledge toggle, each through a two-stage synchronizer (``lcr_sync``),
with the address and data held stable while the access is in flight. No
other signal crosses between the clocks, apart from the reset views below.

Each level synchronizes each reset locally with asynchronous assertion and
synchronous release (``lcr_reset_sync``, two ``DFFASRHQNx1`` stages kept out
of scan and bypassed in ``test_mode``). Two plain register stages follow on
the destination clock, so that the logic of a running clock domain sees the
assertion on a clock edge too. Each reset is also synchronized into the
other domain, so each side of a station sees both resets.

.. table:: Station rules under reset

   ============================ ===============================================================
   Side                         Rule
   ============================ ===============================================================
   ring side, either reset seen the request toggle follows the synchronized acknowledge, no
                                access is launched, and an access in flight is dropped (abort
                                is reported if only ``rst_n`` cut it off)
   ``clk`` side, own reset      the acknowledge is cleared and no request is served
   ``clk`` side, ring reset     the acknowledge holds and no request is served
   ============================ ===============================================================

A reset reaches every reset synchronizer of the unit within two ``clk``
periods (1.67 ns) of the unit's pin, and within one period of a slice's pin
inside the slice. The path to the north slices runs up to 530 um, and one
period for the whole path missed by up to 62 ps at global route.

The edges at which each part of the unit changes its internal reset follow
from that bound and from the clock insertion. Count rising edges at the
clock pin, with the reset pin changing after edge 0 and no later than edge 1.
The change reaches a synchronizer up to two ``clk`` periods later, while each
clock edge reaches it later than at the pin by its insertion, which is under
the 640 ps limit and far more than a flop's setup time. So the first stage of
a ``clk`` synchronizer takes the change at edge 0 (a synchronizer whose reset
path is shorter than its insertion) to edge 3. The internal reset follows one
edge later on assertion and three edges later on release.

.. table:: Internal reset edges, counted at the clock pin

   ================================ ================= =====================
   Reset                            Asserted from     Released after
   ================================ ================= =====================
   ``clk`` side, from ``rst_n``     edge 1 to 4       edge 3 to 6
   ``ring_clk`` side, either reset  edge 1 to 3       edge 3 to 5
   ================================ ================= =====================

On the ``ring_clk`` side two ``clk`` periods are under a fifth of the 10 ns
period, so the first stage takes the change at edge 0 to 2. The ``ring_clk``
row holds for ``ring_rst_n`` and for a station's view of ``rst_n``. The spine
and the four slices need not change on the same edge. The first step that
every slice processes after ``rst_n`` rises is therefore the one captured at
edge 7, and a station answers a command busy for its view of ``rst_n`` at
edge 5 at the latest and serves it from edge 6.

The minimum reset length follows from these rules. After a reset starts, the
acknowledge stops changing within four ``clk`` cycles (3.3 ns). The ring side
sees the reset within two ``ring_clk`` edges and its request toggle then
follows the synchronized acknowledge within three more, about 30 ns after
the reset started. The ``clk`` side must not serve again before that, and it
leaves the reset three to six ``clk`` cycles after the pin rises. A reset of four
``ring_clk`` cycles (40 ns, 48 ``clk`` cycles) leaves about 12 ns of margin and
also clears every pipeline and handshake of both sides, the deepest being the
five-stage slice pipeline.

Test
----

Every flop except a synchronizer's first stage and the reset synchronizer
cells is replaced by ``SDFHx1`` after the floorplan and stitched by location
after a first global placement. That flop has only an inverted output, so
the chains invert. The top's routed repair may give a register that launches
a setup miss a larger size of the same cell (``SDFHx2`` to ``SDFHx4``), with
the same pins and function. Each slice has 16 ``clk`` chains and one ``ring_clk`` chain,
and the top level has four and one. No chain mixes clocks.

Clocks
------

``clk`` enters at the south edge of the spine. A top-level trunk runs up the
spine to the die centre and branches symmetrically to the four slice clock
pins, which sit at mid-height of each slice's inner edge, and to the spine's
registers. Inside a slice the tree starts at its pin.

.. table:: Clock budget at SS, from the ``clk`` port

   ============================================ ======
   Part                                         ps
   ============================================ ======
   trunk and branches to a slice pin            200
   slice tree to every flop and macro pin       400
   insertion, limit                             640
   skew across both levels, macros included     120
   ============================================ ======

The 32 macro clock pins of a slice are balanced to the register mean, or at
most 20 ps ahead of it. Skew alone cannot meet the macros' 50 ps input hold
at both corners, because the tree's delay shrinks by about half from SS to
FF. A branch 50 ps early at SS is only about 27 ps early at FF. Hold buffers
are therefore planned on the macro inputs, about 1,000 in a slice with two or
three on each address and data input. That is about 2% of the slice's cell
area, against the limit of 7%.
``ring_clk`` has its own small tree along the ring.

Traversal port window
~~~~~~~~~~~~~~~~~~~~~

A traversal input of the top is launched at the budget's reference register,
a spine register at the end of the register tree, and captured by R_in at
the end of the trunk and the slice tree. The two clock paths share no cell
that sign-off credits on a port path, so it applies the 5% derate to both
whole paths. Setup at SS takes the reference late and R_in early, and hold
at FF takes the reference early and R_in late. With R the reference's
insertion and C the insertion of R_in, the variation costs the window of a
port path (its setup slack plus its hold slack)

.. math::

   0.05\,(R_{SS} + C_{SS}) + 0.05\,(R_{FF} + C_{FF})

.. table:: Clock insertion on a traversal input, top-f16 on slice-f13

   ======================================== ======= =======
   Part                                     SS (ps) FF (ps)
   ======================================== ======= =======
   delay chain ahead of the register tree   223     106
   register tree to the reference           287     159
   R, reference register                    510     265
   trunk to the slice pin                   200     149
   slice tree to R_in                       246     169
   C, R_in                                  446     318
   cost of variation                        48      29
   ======================================== ======= =======

The spine's registers are held back by the delay chain to the slice pins'
arrival plus the slices' own insertion, less 15 ps, so R follows C. A
picosecond taken off C therefore takes a picosecond off R as well, and gives
the window about 0.1 ps at SS and 0.06 ps at FF. The window left at the top
was +2.7 ps of setup at SS and +2.9 ps of hold at FF (top-f16), with one
hold buffer of about 12 ps at FF on most traversal inputs.

The least depth of each part follows from its buffer delays and distances.

- Trunk. The farthest slice pin lies 413 um from the ``clk`` port, and the
  trunk of top-f16 reaches it through a root, four ``BUFx12f`` stages of 16 to
  44 ps at SS and a 30 ps delay cell. Most of a stage's delay is wire. M7 has
  0.65 times M5's resistance per micron, so a trunk held to M6 and M7 needs
  one stage less, and the tree builder's estimate put the pins at 196 ps
  against 219 ps on M5 on the same placement.
- Slice tree. Each of the 56 clock gates serves one lane's record bits in a
  strip over the full 250 um, so a gated branch needs the gate and about
  three levels below it. Clusters of 40 sinks over 30 um, in place of 24 over
  15 um, leave fewer leaves and one level less on most branches, about 10 ps
  at SS.
- Register tree. The spine's own tree takes about 290 ps at SS and lies
  behind the delay chain, so it does not bound R while the chain is longer
  than zero.

Together these take about 35 ps off C and R at SS, which widens the window
by about 3.5 ps at SS and 2 ps at FF.

An early input stage would put R_in, R1 and R2 (6,240 of the slice's 12,035
registers, since records pass the three with no logic between them) on a
branch that arrives early by an offset. The register mean then moves by
about half the offset, so R_in comes half the offset ahead of the mean from
which the port budgets count. The offset must stay under 83 ps at SS, so
that R_in and R_out stay within sign-off's 41.65 ps of the mean, and the
skew across both levels stays under 120 ps with it. Every path from the
early group to a later register then loses the whole offset (0.6 of it at
FF) of hold. In slice-f14, 2,607 of the 4,687 such endpoints have under
40 ps of hold at FF, and R2 reaches the register files' write data pins
over 9,728 register-to-pin paths, while the traversal inputs gain only half
the offset.

Floorplan
---------

The die is a rectangle about twice as tall as wide, fixed at RTL freeze from
56% slice utilization.

.. table:: Die bands as placed (runs slice-f5 and top-f7)

   ==================== ========== ===================== ===========
   Band, west to east   Width (um) Band, north to south  Height (um)
   ==================== ========== ===================== ===========
   edge band            5.022      north band            14.118
   west slices          100.980    north slices          250.020
   spine                39.960     channel               7.896
   east slices          100.980    south slices          250.020
   edge band            5.022      south band            10.116
   die                  251.964    die                   532.170
   ==================== ========== ===================== ===========

The floorplan sets the edge bands to 5 um, the spine to 40 um, the channel to
8 um, the north band to 14 um and the south band to 10 um. It rounds the die
up to whole sites and rows, and it moves each slice copy to the nearest site
and up by at most 0.4 um so that the copy's pins meet the top's tracks, which
gives the figures above.

The slice is drawn as the north-west copy, with its outer edge to the west.

- Traversal pins fill the west edge on M4 and M6, two tracks apart, in
  bit-major order. M4 gives a pin every 0.096 um and M6 every 0.128 um, so
  the 4,160 pins need 4,160 / (1/0.096 + 1/0.128) = 228 um of edge.
- A 12 um port band holds the port buffers, R_in and R_out in pin order.
- A datapath field about 52 um wide holds R1 to R3, the crossbars and the
  merge in bit strips, bit ``b`` of every lane in one strip, with the select
  logic at mid-height.
- Two macro columns span the height, each of eight macros. Four
  ``fakeregfile_128x64`` (33.6 um) and four ``fakeregfile_64x64`` (28.0 um) stack
  to 246.4 um. Column one holds banks 0 and 1 and column two banks 2 and 3.
  Each column has its bits 63:0 halves in its lower half and its bits 127:64
  halves in its upper half, so each macro sits beside the bit strips that it
  serves. Pins face west, with a 6 um channel west of each column.
- An inner band about 10 um wide, east of the macros, holds the issue and hit
  logic, control, counters, the ring station and the crossings. The inner-edge
  pins and the clock pin sit around mid-height on the east edge.

The issue and hit pins spread over the central 70 um of the north edge on
M5 and M7. Slices route to M6, including their power straps and pins, and
the top routes signals to M7, with M8 and M9 for power. A slice's power pins
are symmetric about its horizontal centre line, so every copy lands on the
same top grid.

Power
-----

Static IR drop is at most 3% per rail, shared as 1% inside the slice and 2%
at the top, with 1.4 mW for each ``fakeregfile_128x64`` and 0.9 mW for each
``fakeregfile_64x64``. The macros of one slice add 8 x 1.4 + 8 x 0.9 = 18.4 mW.
The register files' Liberty adds 1.345 pJ for every edge on ``rclk`` and
``wclk``, about 6.5 mW each at 1.2 GHz, so that the 16 register files draw
about 124 mW of the slice's 164 mW (sign-off power of run slice-f5, TT). That
is about 11 mA a register file at 0.7 V.

Slice grid
~~~~~~~~~~

The slice takes its supply on M6 straps, 0.288 um wide, one a net every
5.4 um. Standard-cell rows get M5 straps of 0.12 um, one pair every 5.4 um,
with stacks down to the M2 rails. A register file has its supply rails on
M4 across its full 8.36 um width, and those straps met each rail only once or
twice, so that its 11 mA passed through one or two V4 cuts (11.8 ohm each) a
rail. The drop of run slice-f5 (1.66% on VDD) sat at the register files of
column one.

Over each register file a grid of its own carries M5 straps of 0.312 um,
one a net every 1.92 um (VDD and VSS 0.96 um apart), joined to every M4 rail
below and to every M6 strap above. Four straps a net then cross each
register file, so that each rail has four V4 cuts and each strap an M6 feed
at most 2.7 um away. The table gives the current's path a net and register
file, with the kit's resistances.

.. table:: Register-file feed, one net

   ======================================== ============ ============
   Part                                     Count        Resistance
   ======================================== ============ ============
   V5 arrays from the M6 straps             about 20     0.25 ohm
   M5 strap, at most 2.7 um of 0.312 um     4 in         0.10 ohm
   V4 cuts onto the M4 rails                about 76     0.16 ohm
   ======================================== ============ ============

With about 0.5 ohm a net, 11 mA drops about 5.5 mV (0.8%). The estimate of
the floorplan (router's solver, TT, activity 0.2) gave 0.42% on VDD and 0.84%
on VSS at the register files, against 1.97% and 4.48% with the core straps
alone (slice floorplans of runs slice-f5 and slice-f6).

Top grid
~~~~~~~~

The top has M1 and M2 rails, M7 straps of 0.544 um in pairs every 10.8 um
over the spine and every 5.4 um over the slices, where they take the
slices' M6 straps (below), and
M8 and M9 straps of 1.6 um every 21.6 um over the die. The edge bands hold
the traversal port buffers and their hold buffers, about 3.3 mW a band in run
top-f7, that is 4.7 mA a net spread over 508 um (9.3 uA per um). Their rows
reached the grid only through M3 straps of 0.09 um (7.3 ohm per um) from the
north and south bands, which left 51.8% of drop on VDD and 99.0% on VSS.

Each edge band now has one M7 strap a net, fed by every M8 strap, and a via
stack from the M2 rails up to it every 5.4 um a net. The M3 straps join the
rows between stacks. A stack blocks the M4 and M6 tracks at its own place,
where the traversal wires run level with their slice pins. A slice has
4,160 traversal pins over its 250 um, 2,584 on M4 and 1,576 on M6, so in
5.4 um the wires take 56 of 112 M4 tracks and 34 of 84 M6 tracks. A stack
takes one or two tracks of each layer at each strap, and it is put on the
rail farthest from any traversal pin of its 5.4 um.

.. table:: Edge-band drop a net, stack every 5.4 um

   ============================================= ==========
   Part                                          Drop
   ============================================= ==========
   M7 strap between M8 feeds, 21.6 um            0.4 mV
   via stack, 50 uA through about 10 ohm         0.5 mV
   M3 straps between stacks, 2.7 um              0.1 mV
   M2 and M1 rails to the row's end              0.2 mV
   total                                         1.2 mV
   ============================================= ==========

That is about 0.2% of the 2% share, so the pitch is set by the tracks a
stack takes rather than by the current.

Over the slices the grid has an M7 strap every 2.7 um, each net in pairs:
the core grid's pair every 10.8 um and a second pair midway between, from a
grid of the slices' own that ends at their edges. Sign-off feeds the whole
unit from the M9 straps and gives each slice its 165 mW (TT) at a single node
at the slice's centre, so all of a slice's 236 mA reaches that node through
the M7 straps above it and their V6 cuts onto the slice's M6 pins. With one
pair every 10.8 um the east slices dropped 2.32% on VDD and 2.25% on VSS in
the sign-off of run top-f9, above the top's 2%; the top's own cells dropped
at most 1.59%. Halving the M7 pitch halves the resistance of that last part.
The estimate at the floorplan (router's solver, TT, the four slices at
164 mW and the sheet and via resistances that sign-off reports: 0.401 ohm a
square on M7 to M9, 8.2 ohm a V6 and V7 cut, 6.3 ohm a V8 cut) gives:

.. table:: Drop at the slices' centres, floorplan estimate

   ==================================== ========== ==========
   M7 over the slices                   VDD        VSS
   ==================================== ========== ==========
   one pair every 10.8 um (top-f9)      1.37%      2.32%
   one pair every 5.4 um                0.59%      1.43%
   ==================================== ========== ==========

Sign-off of run top-f16, with each slice at the 164.1 mW of its own run,
reads 1.69% on VDD (a traversal output buffer in the east edge band) and
1.78% on VSS (the north-west slice's centre), and with the slice's 0.40% and
0.38% the two levels add to 2.09% and 2.16%.

The spine keeps one pair every 10.8 um, because its M7 tracks carry the
wires between the spine and the north and south slices and global route
already found its vertical capacity full there in run top-f9. Each added
strap lies where a pair at 5.4 um would put it and on the core grid's net
at the same place, so the two grids meet end to end at the slices' edges.
The slice's own 1% covers its grid below the M6 pins; the 2% here covers
the path from the M9 straps down to them.

Size
----

.. table:: Planned size

   ============= ============= ==================================================================
   Level         Planned cells Main contents
   ============= ============= ==================================================================
   ``lcr_slice`` 70,000        five record ranks (10,400 flops at 16 lanes), crossbar, retire
                               crossbar, merge, port buffers
   ``lcr_top``   25,000        port buffers (about 17,800), port stage, stations, ring registers
   ============= ============= ==================================================================

The first estimate at 16 lanes is about 10,300 um2 of cells and 4,120 um2 of
macros per slice, which gives 103 x 250 um at 56% utilization. Synthesis
gives about 7,000 um2 of cells, and scan, port buffers, the clock tree and
hold repair add 43% (run slice-g1). The utilization target is therefore
applied to the routed slice's cells, so the floorplan scales the
synthesized area by 1.43. That gives a slice of 101.0 x 250.0 um and a die
of 252.0 x 532.2 um, 2.11 times as tall as wide (run slice-p3).

RTL freeze and outline
----------------------

The RTL is frozen as of the first full pass of both levels (runs slice-f5
and top-f7 of the table of runs). Those runs called for no change to the
design's RTL; their fixes were to the floorplan, the constraints, the flow
and the register-file models' collision check, each in the run records.
From here on an RTL change needs a reason from a report, a review finding
or a failing test. One such change followed, for a failing test: the ring
station takes a command on the edge at which a write completes (record
ring-spacing).

The outline that 56% utilization of the routed slice gives, with the die
about twice as tall as wide:

.. table:: Outline at RTL freeze

   ============ ====================== ==========================================
   Outline      Size (um)              Notes
   ============ ====================== ==========================================
   slice        100.980 x 250.020      25,247 um2; 55.4% of it holds cells, taps
                                       and macros once routed (run slice-f5)
   die          251.964 x 532.170      134,087 um2, 2.11 times as tall as wide;
                                       the goal on ``die_area_um2``
   ============ ====================== ==========================================
