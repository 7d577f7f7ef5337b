Slice clock tree and hold
=========================

Runs slice-c3 and slice-g2 rebuilt the clock tree and repaired hold on the
placement of slice-p3 (101.0 x 250.0 um), then routed it on the gcell grid.
The trials below were run on the same placement and were not kept.

Cause
-----

Two faults of the tree and one of the scan order made most of the hold
buffers of slice-c2.

The macro buffers were hung one by one on the nearest taps of the register
tree. On the wider outline the upper macros of column two lie up to 61 um
from the nearest tap, so the buffers took taps on upper nets of the tree,
and their long wires held back every register below those nets:

.. code-block:: text

   clock clk slow: 12035 registers, insertion 232.9 to 340.0 ps (mean 270.8, late 364.0), spread 107.0 ps
   clock clk slow: macros fakeregfile_128x64 at x 82.6, 8 pins at -16.4 to +8.6 ps from the register mean

The chains were stitched by location before the tree, so neighbours on
different branches took turns at launching early and late. Of 12,014 links,
5,960 launched earlier than they captured.

Every traversal input misses hold by about 29 ps at FF even on a balanced
tree. The input delay counts from the reference register with the early
derate, the port register takes the late one, and uncertainty and the
library's hold add 16 ps more, while the port buffer gives only 10 ps.
This is a property of the budgets, which are locked.

Fix
---

The macro clock pins now hang on one root buffer between the columns, and
the tree builder gives them their own tree (32 pins, 166 ps from the root
input at SS, 13 ps of skew). The root then joins the register tree at the
tap and with the size that bring the mean macro arrival closest to 10 ps
before the register mean. It stands beside its tap, so that only the root
carries the wire across the die.

After the tree the chains are ordered again by clock arrival at FF. Each
chain keeps its flops, so chain lengths and the scan ports stay as they
are. Within windows of 32 neighbours the flops of each leaf stay together,
and leaves and flops follow in order of falling arrival. Links that launch
earlier than they capture fell from 5,960 to 932.

Hold repair now leaves the port buffers alone, so that hold cells sit
between the port buffer and the register. The hold margin was lowered from
3 to 1 ps, because the margin padded every link that met by less.

The event counters of the register block are drawn to a quarter of their
height around their centre before the tree, so that each count shares few
leaves. The retire count path does not appear among the 20 worst paths of
slice-g2.

.. table:: Trials on slice-p3

   ================================================== ============ ============ ================
   Trial                                              Spread SS    Hold FF (ps) Hold buffers
   ================================================== ============ ============ ================
   input port registers on an early branch            107.0 ps     +4.1         11,608, 8.51%
   one relay buffer for each far macro                66.9 ps      +5.9         11,036, 7.89%
   macro tree behind one root, window 16, margin 1    29.1 ps      +4.9         9,563, 6.90%
   as above, window 32 (slice-c3)                     29.1 ps      +5.8         9,445, 6.80%
   ================================================== ============ ============ ================

The early branch for the input port registers cured input hold but moved
the miss to the paths from the port registers into the first prefix stage,
which are a single inverter long (1,757 endpoints failed there).

Results
-------

.. table:: Before and after

   ========= ============= ======== ======== ======== ======== ========== ===================== ====
   Run       Stage         WNS (ps) TNS (ps) Hold FF  Overflow Cell area  Hold buffers          SLVT
   ========= ============= ======== ======== ======== ======== ========== ===================== ====
   slice-c2  clock tree    -3.7     -3.9     +3.2     not run  9,767 um2  12,085, 862 um2, 8.8% 0
   slice-g1  global route  -69.7    -454.9   -1.1     0        9,920 um2  13,693, 959 um2, 9.7% 0
   slice-c3  clock tree    +28.9    0.0      +5.8     not run  9,591 um2  9,445, 652 um2, 6.8%  0
   slice-g2  global route  +23.3    0.0      +1.9     0        9,695 um2  10,702, 729 um2, 7.5% 0
   ========= ============= ======== ======== ======== ======== ========== ===================== ====

slice-c2 and slice-g1 were placed on the old 79.5 um outline, so the
comparison mixes the tree with the wider field. The figures of slice-g2 are
those of its last run, with the M5 obstruction of the slice routing record
in place. Its first run gave +19.8 ps, +3.0 ps and 7.6%.

.. table:: Clock arrival of slice-g2 at the register mean

   ====== ============= ====== =============== =======================
   Corner Insertion     Spread 128x64 macros   64x64 macros
   ====== ============= ====== =============== =======================
   SS     265 to 313 ps 48 ps  -25 to -10 ps   -17 to -9 ps
   FF     151 to 186 ps 35 ps  -18 to -6 ps    -15 to -5 ps
   ====== ============= ====== =============== =======================

In slice-c3 the spread was 29 ps at SS and 22 ps at FF, with the macros at
-20 to -2 ps at SS. The global route stretches the tree by 24 ps at SS.

Open points
-----------

The hold buffers meet the limit of 7% at the clock tree (6.8%) but not at
global route (7.5%), where the routed tree adds about 1,300. Of the hold
cells of slice-c3, about 4,500 sit on scan links and 3,700 on the 2,080
traversal inputs. A try with ``repair_clock_tree`` at global route brought
the spread to 37 ps but left hold 6.7 ps short, and a hold margin of 0 ps
gave 7.5% with setup at -14.5 ps, so neither was kept. In the first run
of slice-g2 the worst setup path was a traversal input
(``trav_in_record[932]``) at +19.8 ps, through its port buffer and two hold
cells.
