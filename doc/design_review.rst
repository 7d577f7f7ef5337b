Dodger-LCR design review
========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each row gives a failing case that the review
showed, the fix now in the specification, and the test or run that covers
it. Rows C1 to C3 come from a second review of the plan. Bench runs are
named by their plusargs, as in the testbench's run list.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Head 8, one record available, record 9 written to bank 1 row 2 on the
       same edge. A read of all four banks reads that row as it is written.
     - high
     - Bank ``b`` reads only when ``((b - head) mod 4) < available``. The
       queue reader counts written records, not room.
     - ``test=starve`` (pools and queues near empty, macro model's same-row
       error armed in every run)
   * - R2
     - A ring write is lost, replayed or invented when one clock domain
       resets alone in the middle of a crossing.
     - high
     - Each side sees both resets. Under either reset the ring side's request
       follows the acknowledge, a cut-off access is reported, and each reset
       lasts at least 40 ns.
     - ``test=reset_traffic``, ``test=reset_sweep_main``,
       ``test=reset_sweep_ring``, ``test=reset_sweep_both``
   * - R3
     - Gated control registers never load their reset value, and lanes that
       turn EMPTY keep stale records that leave again as ACTIVE.
     - high
     - Status bits are reset and never gated. Only record bits from R1 on are
       gated, a reset passes through the gate's enable, and EMPTY lanes leave
       with zero records.
     - ``test=starve`` (DROP and EMPTY lanes on an empty pool, every ray must
       leave once), ``test=xcheck`` in four states
   * - R4
     - Four macro columns with their own channels need 57.4 um and leave the
       datapath at 84%.
     - high
     - Two columns of eight macros over the 250 um slice, each half beside
       its bit strips.
     - Run slice-p2 (64% placed), ``make check-floorplan``
   * - R5
     - The partial last word of a batch becomes rays with ray_id 0.
     - medium
     - A slot whose ray_id is all ones is idle and is never forwarded or
       written.
     - ``test=partial``, and ``test=idle_slot`` of the slice bench
       (idle records at the slice's own issue pins)
   * - R6
     - A scan swap turns the reset synchronizer into a flop without a clear,
       so the ports accept transfers after reset.
     - medium
     - Two ``DFFASRHQNx1`` stages kept out of scan, and every ready and valid
       output gated by the internal reset.
     - ``test=reset_traffic``, ``test=reset_sweep_main``, the floorplan
       check's scan rules
   * - R7
     - In shift every gate opens and the macros see a read and a write of one
       row.
     - medium
     - The wrappers hold the macro enables low while ``scan_en`` is high.
     - ``make scan-sim``: every chain of both placed levels shifts at
       100 MHz with the macro model's same-row error armed
   * - R8
     - Lane gating of R_in puts decode on the 293 ps traversal input path.
     - medium
     - R_in and R_out are never gated.
     - Placed slow-corner timing of the traversal inputs in runs slice-p2 and
       top-p1
   * - R9
     - Counting latency from R_in makes one spare cycle look like two.
     - medium
     - Five cycles from pin to pin, with one spare rank inside the datapath
       only.
     - Every bench run checks it on every packet. ``test=workload`` prints
       ``step_latency_cycles``.
   * - R10
     - An early macro clock branch misses the macros' hold at one corner.
     - medium
     - Macro clock pins at the register mean or up to 20 ps early, with hold
       buffers planned and counted.
     - The final clock report of run slice-f5 (macro clock pins 9.2 to 21.4
       ps ahead of the register mean at SS, up to 1.4 ps over the plan; see
       the pending list) and the slice's sign-off hold, met by 2.5 ps at FF
   * - C1
     - Refill disabled in slice 2 with its buffers full. A registered
       ``issue_ready`` taken from the split buffers stops issue to all four
       slices.
     - high
     - A two-entry buffer of whole words at the port, whose space alone gives
       ``issue_ready``. The head word moves once every addressed slice has
       room.
     - ``test=refill_off``
   * - C2
     - The asynchronous assertion of a reset synchronizer reaches synchronous
       resets and port gates of a running domain in the middle of a cycle.
     - medium
     - Two plain register stages after each synchronizer make assertion
       synchronous, and the port gates use their output.
     - ``test=reset_traffic``, ``test=reset_sweep_main``
   * - C3
     - A write cut off by ``ring_rst_n`` alone may already have taken effect,
       so the promised drop and report cannot hold.
     - medium
     - Such a write takes effect or not and is not reported. The report is
       kept for ``rst_n``.
     - ``test=reset_sweep_ring``
