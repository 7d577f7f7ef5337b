Dodger-LCR design review
========================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each row gives a failing case that the review
showed, the fix now in the specification, and the test or run that covers
it. Rows C1 to C3 come from a second review of the plan against the
requirements. Bench runs are named by their plusargs (``test=NAME``) and are
listed in the testbench's run list.

.. table:: Review findings

   ==== ========================================================= ======== ====================================================== =====================================
   ID   Failing case                                              Severity Fix                                                    Covered by
   ==== ========================================================= ======== ====================================================== =====================================
   R1   head 8, one record available, record 9 written to bank 1  high     bank ``b`` reads only when ``((b - head) mod 4) <        RUNS_R1
        row 2 on the same edge: a read of all four banks reads            available``; the queue reader counts written records,
        that row as it is written                                         not room
   R2   a ring write is lost, replayed or invented when one      high     each reset is seen by both sides, the ring side's       RUNS_R2
        clock domain resets alone mid-crossing                            request follows the acknowledge under either reset,
                                                                          a cut-off access is reported, minimum length 40 ns
   R3   gated control registers never load their reset value,    high     status bits are reset and never gated, only record     RUNS_R3
        and lanes that turn EMPTY keep stale records that leave           bits from R1 on are gated, a reset passes through the
        again as ACTIVE                                                   gate's enable; EMPTY lanes leave with zero records
   R4   four macro columns with their own channels need 57.4 um, high     two columns of eight macros over a 250 um slice,       first placement run record, CI
        leaving the datapath at 84%                                       halves beside their bit strips, datapath 52 um         floorplan check
   R5   a partial last issue word becomes rays with ray_id 0      medium   a slot with ray_id all ones is idle and never          RUNS_R5
                                                                          forwarded or written
   R6   a scan swap turns the reset synchronizer into a flop     medium   two ``DFFASRHQNx1`` stages kept out of scan, every     RUNS_R6, final netlist structure
        without a clear, so ports accept after reset                      ready and valid output gated by the internal reset
   R7   in shift every gate opens and the macros see reads and   medium   the wrappers hold the macro enables low while          scan shift simulation (not yet run)
        writes of one row                                                 ``scan_en`` is high
   R8   lane gating of R_in puts decode on the 293 ps input path  medium   R_in and R_out are never gated                         placed slow-corner timing of the
                                                                                                                                 traversal inputs
   R9   latency counted from R_in makes one spare cycle look     medium   five cycles pin to pin, one spare rank inside the      every bench run asserts it;
        like two                                                          datapath only                                          ``step_latency_cycles`` figure
   R10  an early macro clock branch misses macro hold at one     medium   macro clock pins at the register mean or up to 20 ps   clock report and hold at FF
        corner                                                            early, hold buffers planned and counted                (not yet run)
   C1   refill disabled in slice 2 with its buffers full: a      high     a two-entry buffer of whole words at the port, whose   RUNS_C1
        registered ``issue_ready`` from the split buffers stops          space alone gives ``issue_ready``; the head word moves
        issue to all four slices                                          once every addressed slice has room
   C2   the asynchronous assertion of a reset synchronizer       medium   two plain register stages after each synchronizer     RUNS_C2
        reaches synchronous resets and port gates of a running            make assertion synchronous; port gating uses their
        domain mid-cycle                                                  output
   C3   a write cut off by ``ring_rst_n`` alone may already have  medium   specified as taking effect or not, with no report;     RUNS_C3
        taken effect, so the promised drop and report cannot             the report is kept for ``rst_n``
        hold
   ==== ========================================================= ======== ====================================================== =====================================
