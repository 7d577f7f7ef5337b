Top detailed route, slice views and the top's clock
===================================================

Runs top-p3 to top-f7 took the top from the shared M6 track grid to a
routed, extracted layout with its GDS. Every run read the views of the
slice run named in its row.

Route
-----

With the M6 tracks of both levels at 20 nm, the floorplan of top-p3 put all
four slice copies 0 nm off the top's tracks, and the detailed route of
top-r3 reached every slice pin. It left 156 M5 violations (metal spacing,
shorts and end-of-line rules) in two rows at the north and south die edges:

.. code-block:: text

   Violations left: 49 Metal Spacing on M5, 38 Short on M5, 36 Lef58SpacingEndOfLine on M5, 28 Lef58EolKeepOut on M5, 5 Corner Spacing on M5.
   bbox = (104.4460, 531.9270) - (104.4480, 531.9300) on Layer M5   srcs: net:hit_data[199] net:VSS

They lay about 10.8 um apart, under the M7 straps, where the M5 pads of the
via stacks from the M2 rails up to the straps meet the ends of the north and
south M5 pins. The pin slots on M5 now clear the M7 straps by three
spacings, as the M7 slots did. Routes from top-r4 on end with no violation.

Reset bound
-----------

At global route, the reset from the top's pin into the north slices needed
770 ps through 20 buffers, against one clk period less the slice's own
reset path of 125 ps:

.. code-block:: text

   Startpoint: ring_rst_n (input port)   Endpoint: u_slice_nw (ring_clk)
   ... load_slew31940/Y (BUFx2) 639.9   u_slice_nw/ring_rst_n 769.6
   833.0 max_delay, -125.3 library setup time, slack -62.0 (VIOLATED)

The specification now bounds the whole path from the top's pin to every
reset synchronizer at two clk periods and keeps one inside a slice; the
acknowledge timing and the reset margin in the specification's reset
section follow. From top-g4 on the reset paths meet with over 900 ps left.

Slice views and the top's tree
------------------------------

The views of slice-f4 and earlier were written after extraction without the
parasitics reaching the timer, so they put the slice's clock insertion at SS
at 181 to 213 ps (max_clock_tree_path of the clk pin) where the routed
slice reads 249 to 290 ps. The top's tree balanced the slice pins to that:
the slice registers came about 70 ps after the spine's, and top-e4 missed
setup by 11.4 ps on traversal inputs and took 13,724 hold buffers (15.1% of
the top's cell area). With the views of slice-f5 written from parasitics
read back, the tree put the slice pins at 205 to 211 ps against the target
of 205 ps (270 ps ahead of the spine's register mean at SS), and hold
buffers fell to 4.3% at global route.

A step after the top's tree can delay the slices' clock pins with buffers
toward that target; on the views of slice-f5 it found every pin within 7
ps of it and added none.

Scan ports
----------

Sign-off timing of top-f5 missed hold in ``shift`` by 36.6 ps at SS on
``scan_in[72]`` into ``u_spine.ring_out[3]``, a path that the functional
constraints cut. From top-c6 the top is repaired against layout
constraints with ``scan_en`` free. In top-c6 they set a maximum of 400 ps
on the clk scan ports, which a slice's chain end cannot meet (its scan
output leaves 425 ps after its clock pin): the repair strung up to 15
buffers behind it and top-e6 read -178.8 ps. From top-c7 the layout
constraints cut setup on the scan ports and keep their hold checks.

Results
-------

.. table:: Runs of this record (flow figures: setup at SS, hold at FF)

   ======== ============== ========= ========== ======= ======== ==== ========== ==================== ===========
   Run      Stage          WNS (ps)  TNS (ps)   Hold    Overflow DRC  Cell area  Hold buffers         Slice views
   ======== ============== ========= ========== ======= ======== ==== ========== ==================== ===========
   top-r3   detailed route not timed not timed  —       0        156  —          12,615, 15.5%        slice-f4
   top-e4   routed repair  -11.4     -1,406.7   +7.2    0        0    —          14,324, 15.5%        slice-f4
   top-e5   routed repair  -14.6     not read   +6.0    0        0    —          4,078, 4.6%          slice-f5
   top-e6   routed repair  -178.8    not read   +1.8    0        0    —          3,410, 4.7%          slice-f5
   top-p5   placement      0.0       0.0        —       not run  —    —          none                 slice-f5
   top-c7   clock tree     -40.4     -58,733    +4.4    not run  —    4,780 um2  445, 0.66%           slice-f5
   top-g7   global route   -98.6     -74,295    -2.1    0        —    5,731 um2  3,114, 4.26%         slice-f5
   top-r7   detailed route -98.6     -77,481    -1.0    0        0    5,731 um2  3,114, 4.26%         slice-f5
   top-e7   routed repair  -14.8     -9,458.9   +7.1    0        0    5,749 um2  4,022, 4.54%         slice-f5
   top-f7   final          -14.8     -9,458.9   +7.1    0        0    5,749 um2  4,022, 4.54%         slice-f5
   ======== ============== ========= ========== ======= ======== ==== ========== ==================== ===========

Global and detailed route rows time global-route estimates; routed repair
and final rows time extracted wires read back for each corner. top-p5's
placement, which top-c6 and top-c7 start from, met setup with ideal clocks (worst +30.5 ps). Global route of
top-g7 reports one gcell edge over the adjusted capacity, with free tracks.
The flow's final netlist of top-f7 is proved equivalent to the RTL with
``scan_en`` and ``test_mode`` held at 0.

The setup misses of top-f7 are traversal inputs into the slices. Sign-off
timing of top-f5 read the same paths at -26.9 ps at SS (2,858 endpoints),
met setup at TT and FF, and met hold in ``func``:

.. code-block:: text

   clock network delay 481.1 (reference, late), input external delay 540.0, arrival 1045.1
   u_slice_sw/clk 172.7 (early) + 833.0 - 25.0, library setup time 37.5, required 1018.1
   slack -27.0 (VIOLATED)

The port budget of 540 ps counts from the spine's register mean, whose
insertion is about 450 ps at SS. With 5% of on-chip variation each way, the
reference launches inputs at 481.1 ps and captures outputs at 419.0 ps, so
the tree's depth alone costs each traversal path about 30 ps at the top
against the slice's budget of 575 ps. Inside the slice each traversal input then passes its port buffer and
about 145 ps of hold cells at SS (two HB3xp67 and a buffer), which the
slice's own hold budget on these inputs asks for at FF. The top has no
cell on these paths but its port buffer. Closing them needs the slice's
traversal inputs to be faster: its input registers clocked ahead of its
register mean, so that fewer hold cells serve, or a shallower tree at both
levels. Neither was tried.
