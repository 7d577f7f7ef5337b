Slice floorplan fixes, extracted timing and the scan-order fault
================================================================

Runs slice-p4 to slice-f5 rebuilt the slice from its floorplan after the
first full pass (runs slice-r2 to slice-f3 in the record slice-route), and
ran the first full sign-off of the slice on two of them.

Causes
------

Three faults of the first pass were known from the record slice-route:

- four M4 spacing violations between the obstructions of stacked 64x64
  macros placed 32 nm apart;
- macro column one 36 nm off the M5 tracks, which had needed an M5
  obstruction along its pin edge;
- the pins of slice copies flipped about the x axis missing the top's M4 and
  M6 tracks by 4 nm, which stopped the top's detailed route at pin access.

The third has no answer with the kit's track offsets. A flipped copy puts a
pin at bottom + height - y. With M4 pins 12 nm above a multiple of 48 nm and
M6 pins 16 nm above a multiple of 64 nm, the unflipped copy needs the two
offsets to agree modulo 16 nm one way and the flipped copy the other way,
and 12 and 16 satisfy neither.

A fourth came from the flow's own reports. The final report of slice-f3
read -28.3 ps of hold at FF; sign-off's timing check of the same layout
(``signoff run --only timing``) met hold in ``func`` at every corner, and
missed only in ``shift``, by 11.3 ps at FF on ``scan_in[10]``, which the
layout constraints held at its functional value. A session with both
corners loaded was found to leave every driver unannotated after
extraction:

.. code-block:: text

   A after extract: -38.87   Found 71985 unannotated drivers.
   C after read_spef (each corner): 7.14   Found 0 unannotated drivers.

Fixes
-----

- Stacked macros stand 0.288 um apart, and both columns start on an M5
  track (x = 67.932 and 82.620 um).
- Both levels put their M6 tracks at 20 nm instead of 16 nm; unflipped
  copies then sit on a multiple of 0.192 um and flipped ones with bottom +
  height at 0.168 um above one. The top's floorplan of run top-f5 put all
  four copies 0 nm off the tracks.
- The routed repair and final stages write the extracted parasitics and read
  them back for each corner before timing.
- From the clock tree on, the slice is repaired against layout constraints
  that leave ``scan_en`` free, so that hold on the scan inputs is repaired.
- The routed repair stage routes again the nets that the detailed route left
  at violations (slice-r3 left five cut-spacing violations at column one's
  pin edge; slice-e4 cleared them).

The scan-order fault
--------------------

The full sign-off of slice-f4 failed its workload on the final netlist (13
bench errors, the first at edge 451: a record bit of lane 15 flipped after
a refill), and the project's own equivalence check found slice-f4 not
equivalent to the RTL (first difference at ``trav_out_record[1424]``).
The same check proved the database written after the tree (before scan
ordering and repair) equivalent, so the fault lay in the scan ordering. It
moved the input of the first buffer between a chain's old last flop and the
``scan_out`` port buffer to the new last flop; repair had shared such
buffers with functional loads, which then read another flop. Now only the
port buffer's input moves. The final netlist of slice-f5 is proved
equivalent to the RTL with ``scan_en`` and ``test_mode`` held at 0.

Results
-------

.. table:: Runs of this record (setup at SS, hold at FF, flow figures)

   ========= ============== ======== ======== ======== ======== ==== ========== =====================
   Run       Stage          WNS (ps) TNS (ps) Hold     Overflow DRC  Cell area  Hold buffers
   ========= ============== ======== ======== ======== ======== ==== ========== =====================
   slice-p4  placement      0.0      0.0      not run  not run  —    8,501 um2  none
   slice-c4  clock tree     +13.4    0.0      +5.9     not run  —    9,612 um2  9,509, 7.02%
   slice-g3  global route   +4.4     0.0      +1.3     0        —    9,720 um2  11,063, 7.94%
   slice-r3  detailed route -0.7     -0.7     +4.3     0        5    9,720 um2  11,063, 7.94%
   slice-e4  routed repair  +2.3     0.0      +3.1     0        0    9,720 um2  11,063, 7.94%
   slice-f4  final          +2.3     0.0      +3.1     0        0    9,720 um2  11,063, 7.94%
   slice-c5  clock tree     +13.4    0.0      +5.9     not run  —    9,615 um2  9,507, 7.02%
   slice-g4  global route   +0.7     0.0      +2.5     0        —    9,733 um2  11,170, 8.03%
   slice-r4  detailed route -4.4     -362.1   +2.5     0        0    9,733 um2  11,170, 8.03%
   slice-e5  routed repair  +2.5     0.0      +3.0     0        0    9,733 um2  11,170, 8.03%
   slice-f5  final          +2.5     0.0      +3.0     0        0    9,733 um2  11,170, 8.03%
   ========= ============== ======== ======== ======== ======== ==== ========== =====================

Detailed-route rows time global-route estimates; routed repair and final
rows time extracted wires read back for each corner. Global route of
slice-g4 reports 2,771 gcell edges over the adjusted capacity by 2,808
tracks, all with free tracks, and no overflow of the real capacity.

Sign-off of slice-f4 (stopped once the netlist fault was found) met setup
and hold in both modes at SS, TT and FF, and passed lvs, grid, placement,
structure, bench, coverage and macros. Its equivalence checks failed on
the missing scan entry of the configuration and on the fault above. The
figures of slice-f5's full sign-off are in the record slice-signoff.

The macro clock pins of slice-f5 sit 0.3 to 12.8 ps ahead of the register
mean at SS (plan: at most 20). Hold buffers stay over the specification's
7%; see the pending list.
