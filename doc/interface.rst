Dodger-LCR interface
====================

Dodger-LCR is the lane compaction and refill unit of one ray-tracing core.
This page gives what you see at the ports and registers of the unit
(``lcr_top``) and of its slice partition (``lcr_slice``), cycle by cycle,
so that you can verify the unit or integrate it from this page alone.
``LANES`` is 16, so the unit moves 64 ray-steps per cycle.

Clocks and conventions
----------------------

``clk`` runs at 1.2 GHz (833 ps) and ``ring_clk`` at 100 MHz. The two are
asynchronous. Every port is sampled and driven on the rising edge of its
clock. Buses are little endian. Lane ``j`` of a traversal port occupies status
bits ``[2j+1:2j]`` and record bits ``[128j+127:128j]``. Slot ``k`` of an issue
or return word occupies bits ``[128k+127:128k]`` and belongs to slice ``k``.

A valid/ready transfer happens on each rising ``clk`` edge at which both
signals are high. A source that raises valid keeps it and its data until the
transfer. Every ready and valid output of the unit is driven from a register
through at most one gate.

Records
-------

.. table:: Traversal record (128 bits)

   ========== ======== ==========================================
   Field      Bits     Meaning
   ========== ======== ==========================================
   ray_id     127:104  ray number; all ones is reserved (idle)
   stack_ptr  103:96   traversal stack pointer
   node_ptr   95:64    current node
   tmax       63:32    ray extent
   hit_id     31:0     closest hit so far; all ones for no hit
   ========== ======== ==========================================

.. table:: Hit record (128 bits)

   ========== ======== ==========================================
   Field      Bits     Meaning
   ========== ======== ==========================================
   valid      127      always 1 in a returned record
   hit        126      1 when hit_id is not all ones
   zero       125:120  always 0
   ray_id     119:96   ray_id of the traversal record
   node_ptr   95:64    node_ptr of the traversal record
   tmax       63:32    tmax of the traversal record
   hit_id     31:0     hit_id of the traversal record
   ========== ======== ==========================================

The stack pointer is not returned.

.. table:: Lane status

   ====== ====== ===================================================
   Code   Name   Meaning at the traversal input
   ====== ====== ===================================================
   00     EMPTY  no ray in the lane
   01     ACTIVE the ray continues traversal
   10     DONE   the ray has finished and is to be retired
   11     DROP   the lane is freed with no result and counted
   ====== ====== ===================================================

At the traversal output a lane is EMPTY, ACTIVE or DONE, never DROP.

Ports of lcr_top
----------------

``k`` is the slice index from 0 to 3 and ``L`` is ``LANES``.

.. table:: Ports of lcr_top

   ====================== ===== ======== ========= ===========================================
   Port                   Dir   Width    Clock     Description
   ====================== ===== ======== ========= ===========================================
   clk                    in    1                  main clock
   rst_n                  in    1        async     main reset, active low
   ring_clk               in    1                  ring clock
   ring_rst_n             in    1        async     ring reset, active low
   test_mode              in    1        static    0 in use; 1 bypasses reset synchronizers
   scan_en                in    1        static    0 in use; 1 shifts the scan chains
   scan_in                in    73       clk/ring  scan chain inputs
   scan_out               out   73       clk/ring  scan chain outputs
   issue_valid            in    1        clk       issue word offered
   issue_data             in    512      clk       issue word, slot k for slice k
   issue_ready            out   1        clk       issue word accepted on this edge
   hit_valid              out   1        clk       return word offered
   hit_data               out   512      clk       return word, slot k from slice k
   hit_ready              in    1        clk       return word taken on this edge
   ring_in                in    16       ring_clk  ring words in
   ring_out               out   16       ring_clk  ring words out
   travk_in_status        in    2L       clk       step result status, slice k
   travk_in_record        in    128L     clk       step result records, slice k
   travk_out_status       out   2L       clk       refilled packet status, slice k
   travk_out_record       out   128L     clk       refilled packet records, slice k
   ====================== ===== ======== ========= ===========================================

Scan chain ``c`` of slice ``k`` is ``scan_in[17k+c]`` to ``scan_out[17k+c]``.
Chains 0 to 15 of a slice are on ``clk`` and chain 16 on ``ring_clk``. Bits
68 to 71 are the spine's ``clk`` chains and bit 72 its ``ring_clk`` chain. In
the RTL the scan outputs are tied low; the chains are stitched in the layout.

Ports of lcr_slice
------------------

.. table:: Ports of lcr_slice

   ================= ===== ====== ========= ==========================================
   Port              Dir   Width  Clock     Description
   ================= ===== ====== ========= ==========================================
   trav_in_status    in    2L     clk       step result status
   trav_in_record    in    128L   clk       step result records
   trav_out_status   out   2L     clk       refilled packet status
   trav_out_record   out   128L   clk       refilled packet records
   issue_in_valid    in    1      clk       fresh ray offered by the spine
   issue_in_ready    out   1      clk       fresh ray accepted on this edge
   issue_in_record   in    128    clk       fresh traversal record
   hit_out_valid     out   1      clk       hit record offered to the spine
   hit_out_ready     in    1      clk       hit record taken on this edge
   hit_out_record    out   128    clk       hit record
   ring_in           in    16     ring_clk  ring words from the previous station
   ring_out          out   16     ring_clk  ring words to the next station
   slice_id          in    2      static    ring address of this slice
   clk               in    1                main clock
   rst_n             in    1      async     main reset, active low
   ring_clk          in    1                ring clock
   ring_rst_n        in    1      async     ring reset, active low
   test_mode         in    1      static    reset synchronizer bypass
   scan_en           in    1      static    scan shift enable
   scan_in           in    17     clk/ring  scan chain inputs
   scan_out          out   17     clk/ring  scan chain outputs
   ================= ===== ====== ========= ==========================================

``slice_id`` is 0 for ``u_slice_nw``, 1 for ``u_slice_sw``, 2 for
``u_slice_ne`` and 3 for ``u_slice_se``.

Slice step
----------

Every cycle the slice takes one step result at its traversal inputs and
returns one refilled packet five cycles later. A step result present in the
cycle that ends at edge ``n`` gives its refilled packet in the cycle that ends
at edge ``n + 5``. The slice never stalls the traversal pipeline, and every
cycle's input is a step, including an all-EMPTY one.

For each step, with ``D`` the number of DONE lanes and ``A`` the number of
ACTIVE lanes:

1. ``retire = min(4, D, queue room)``, or 0 while retire is disabled. Queue
   room is 256 less the hit records that have been retired and not yet taken
   at ``hit_out``. A record taken at edge ``e`` frees its room for the steps
   captured at edge ``e`` or later, and a step's retire takes room from every
   later step.
2. The first ``retire`` DONE lanes, in lane order, are written to the result
   queue as hit records, in lane order.
3. The survivors are the ACTIVE lanes and the DONE lanes that were not
   retired, ``S = A + D - retire``. They move to lanes ``0`` to ``S-1`` in
   their lane order, with their status and record unchanged.
4. ``refill = min(4, L - S, pool records)``, or 0 while refill is disabled.
   Pool records are those written into the pool before this step's pool
   read (see below).
5. Lanes ``S`` to ``S+refill-1`` take the next ``refill`` pool records, oldest
   first, with status ACTIVE.
6. The remaining lanes are EMPTY, with an all-zero record.

DROP and EMPTY lanes at the input are freed. DROP lanes are counted. A DONE
lane that is not retired leaves as DONE and can be retired on a later step.

While the slice's ``clk`` side is in reset, every output lane is EMPTY with
an all-zero record. The output lanes turn EMPTY at the first rising ``clk``
edge after the internal reset is asserted, and their record bits turn zero
one edge later. A step captured at an edge at which the internal reset is
asserted is discarded. The internal reset is released after the third to the
sixth rising edge after ``rst_n`` rises, not always on the same edge in
every slice, so the first step that every slice processes is the one
captured at the seventh rising edge.

Ray pool
--------

The pool holds up to 512 fresh traversal records in arrival order. A record
offered on ``issue_in_record`` is taken on each edge at which
``issue_in_valid`` and ``issue_in_ready`` are both high, unless its ray_id is
all ones, in which case the transfer completes and the record is discarded.
``issue_in_ready`` is a register. It is high only while the pool can take a
record on that edge, so every transfer is stored.

A record taken at edge ``e`` is written into the pool at edge ``e + 1`` and can
be read by a step whose pool read is at edge ``e + 2`` or later. The pool
read of a step is in its S2 cycle, which ends two edges after the step's
capture edge ``n``, at edge ``n + 2``. A record taken at edge ``e`` therefore
refills the step captured at edge ``e`` or later, at the earliest. The order is
not free: records leave the pool in the order they arrived. A pool bank is
never read and written at one row on the same edge.

Result queue
------------

The queue holds up to 256 hit records, counting the records in its output
buffer. A record leaves the queue when it is taken at ``hit_out``. Retired
records enter it in step order
and, within a step, in lane order. They leave on ``hit_out_record`` in the
same order, one per transfer. ``hit_out_valid`` is a register. While it is
low, ``hit_out_record`` is all zeros. The delay from a step to its hit
records at ``hit_out_record`` is free; only the order is defined.
A queue bank is never read and written at one row on the same edge.

Spine
-----

Issue. ``issue_ready`` is a register that is high while the spine's two-entry
word buffer has a free entry. A word is accepted on each edge at which
``issue_valid`` and ``issue_ready`` are high. A slot whose ray_id is all ones
is idle. The head word of the buffer moves on once every slice that has a
valid slot in it can take its record into the slice's two-entry stream
buffer. So one slice whose pool is full holds up only the words that carry a
record for it. Records of one slice keep their issue order. Records of
different slices are not ordered against each other.

Return. ``hit_valid`` is a register. Slot ``k`` of a return word holds the
oldest hit record of slice ``k`` that the spine held when the word was
formed, or all zeros. A word keeps its slots while it waits, and a record
that arrives meanwhile goes into a later word. ``hit_valid`` is high when any slot is valid, and ``hit_data``
is all zeros while ``hit_valid`` is low. A word is taken on each edge at which
``hit_valid`` and ``hit_ready`` are high. Records of one slice keep their
order. How records of different slices share words is free.

The north slices (0 and 2) are one register from the spine's stream buffers
and the south slices (1 and 3) two, through a station with a skid buffer.
With nothing ahead of it, a record accepted at the issue port at edge ``e``
is taken by a north slice at edge ``e + 2`` and by a south slice at
``e + 3``. A hit record taken from a north slice at edge ``h`` can leave in a
word taken at ``h + 2`` (``h + 3`` from a south slice). On each path the
spine holds at most four records of a north slice and six of a south slice.
Each path of the spine moves one record of each slice per cycle, so the rate
at each port is set by its partner and by the slices' pools and queues.

Configuration ring
------------------

The ring moves one 16-bit word a ``ring_clk`` cycle through a chain of
registers: ``ring_in``, the spine's input register, the stations of slices 1,
0, 2 and 3, the spine's output register and ``ring_out``. A word therefore
leaves ``ring_out`` six ``ring_clk`` cycles after it enters ``ring_in``.

A command is two words, a header followed by a data word. Any word with bit
15 high that does not follow a header is a header. Other words pass every
station unchanged.

.. table:: Header word

   ====== ========== ===========================================================
   Bits   Field      Meaning
   ====== ========== ===========================================================
   15     start      1
   14:13  op         01 write, 10 read, 11 fetch, 00 no operation
   12:11  slice      target ``slice_id``
   10:8   reserved   passed unchanged
   7      ack        set by the target station
   6      busy       set by the target: the write or read was not taken
   5      abort      set by the target: an earlier access was cut off by rst_n
   4      data       set by the target: the data word holds read data
   3:0    address    register address
   ====== ========== ===========================================================

The host sends flags 7 to 4 as 0. Only the station whose ``slice_id``
matches the header changes the command.

- A write takes the data word as write data. It is taken (ack) when the
  station has no access in flight and its ``clk`` side is out of reset, and
  is then carried out on the ``clk`` side some cycles later. Otherwise it is
  dropped and answered with busy and ack. A write of ``control`` changes
  both enables on the same step.
- A read is taken under the same rule and copies the addressed register on
  the ``clk`` side into the station's read buffer.
- A fetch is never dropped. If the last read has completed, the station puts
  the read buffer into the data word and sets data. If an access is in
  flight, or the station sees ``rst_n`` asserted, it sets busy and returns no
  data. When no read has completed since ``ring_rst_n``, or the last read
  was cut off, the fetch gets ack alone and its data word passes unchanged.
- A no-operation header to the slice gets ack, reports and clears abort, and
  is never busy.
- abort is set in the header of the first command to the slice after an
  access was cut off by ``rst_n``, and is then cleared. A command that
  reaches the station on the edge at which the access is cut off does not
  report it. The next command does.

A read completes within ``2 x ring_clk + 4 x clk`` plus synchronizer
uncertainty after its header, and a write one ``ring_clk`` cycle later,
since its request leaves with the data word. Both complete in under four
``ring_clk`` cycles. A command to the same slice whose header comes one to
three ``ring_clk`` cycles after the header of a taken read or write is
answered busy. From four cycles on, it is served, so a fetch sent four ring
cycles after its read returns the data.

.. table:: Slice registers

   ======= ============== ====== ======= ==============================================
   Address Name           Access Reset   Contents
   ======= ============== ====== ======= ==============================================
   0       control        RW     0x0003  bit 0 refill enable, bit 1 retire enable
   1       pool_count     RO     0       records written into the pool and not yet
                                         refilled, 0 to 512
   2       queue_count    RO     0       hit records written into the queue and not
                                         yet taken at ``hit_out``, 0 to 256
   3       step_count     RO     0       steps with any lane not EMPTY, modulo 2^16
   4       refill_count   RO     0       lanes refilled, modulo 2^16
   5       retire_count   RO     0       lanes retired, modulo 2^16
   6       drop_count     RO     0       DROP lanes taken, modulo 2^16
   7       slice          RO     id      bits 1:0 ``slice_id``
   ======= ============== ====== ======= ==============================================

Unused bits and addresses 8 to 15 read 0, and writes to them or to read-only
registers have no effect. A read of a counter returns its value at the
``clk`` edge that serves the read. The counters follow a step two to three
cycles after its capture, so read them with the traffic stopped when you need
exact values. ``step_count`` counts a step with a DROP lane. The counters and occupancies are reset by
``rst_n``, and ``control`` too.

Resets
------

``rst_n`` resets the ``clk`` side of the unit and ``ring_rst_n`` the
``ring_clk`` side. Each is asserted asynchronously at the pins. Inside each
level each reset passes a two-stage synchronizer and then two plain register
stages on the clock of its side, so both assertion and release are
synchronous there. On the ``clk`` side the internal reset is asserted from
the first to the fourth rising ``clk`` edge after ``rst_n`` falls and
released after the third to the sixth rising edge after ``rst_n`` rises. On
the ``ring_clk`` side it is asserted from the first to the third rising
``ring_clk`` edge after ``ring_rst_n`` falls and released after the third to
the fifth after it rises. The spine and the slices need not change on the
same edge. The Dodger-LCR specification, section Configuration ring,
crossings and resets, derives these ranges.

.. table:: What each reset does

   ============= ================================================================
   Reset         Effect while asserted
   ============= ================================================================
   rst_n         Pools, queues, stream buffers, counters and ``control`` are
                 cleared. ``issue_ready`` and ``hit_valid`` are low, every
                 traversal output lane is EMPTY, and traversal inputs are
                 discarded. Rays inside the unit are lost.
   ring_rst_n    Every ring register is cleared, and words at ``ring_in`` are
                 discarded. ``ring_out`` turns 0 at the first rising
                 ``ring_clk`` edge after the internal reset is asserted. Read
                 buffers and abort flags are cleared.
   ============= ================================================================

Each reset must be held for at least four ``ring_clk`` cycles (40 ns, 48
``clk`` cycles), with both clocks running. Assert both together at power-up.

Crossings and resets. The ring side and the ``clk`` side of a station meet
only in one request toggle and one acknowledge toggle, each through a
two-stage synchronizer, with the address and data held stable while an
access is in flight. Each side also sees the other side's reset through its
own synchronizer.

- ``rst_n`` alone during an access: the ``clk`` side takes no request while it
  is in reset. The ring side drops the access and reports abort on the next
  command to the slice. A write that the ``clk`` side had already carried out
  is undone by the reset of ``control``.
- ``ring_rst_n`` alone during an access: the ``clk`` side stops taking
  requests within three ``clk`` cycles. A write that it had already carried
  out stays in effect, and otherwise it is dropped. No report is given. Read
  ``control`` back, or write it again, after a ring reset.
- Both together: both sides are cleared, and ``control`` returns to its reset
  value.

Reads, writes and fetches that reach a station while its view of ``rst_n``
is asserted are answered busy. The view is asserted from the first to the
third rising ``ring_clk`` edge after ``rst_n`` falls. After ``rst_n`` rises,
the last edge at which a command can be answered busy is the third to the
fifth rising ``ring_clk`` edge, and a command is served from the sixth at
the latest. ``ring_rst_n`` does not change a station's view of ``rst_n``.

Test
----

``test_mode`` and ``scan_en`` are 0 in use. In scan shift every memory's read
and write enables are held low, so shift never writes a register file. Every
scan flop, the pointers and counts and the queue's output buffer among them,
takes the chains' data, so reset the unit after shift.
