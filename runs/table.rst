Runs
====

Each row is one run of the flow. Setup figures are at the slow corner in
``func``, with ideal clocks until the clock tree exists. Hold is at the fast
corner once the flow loads it; placement runs load the slow corner only, so
their hold column is empty. Area is the placed cell area without macros or
slices; from slice-f14 and top-f20 on it is the cell area that the target
check divides the hold buffers by, the overflow column of the runs from slice-f14 and top-f20 on was not
read, and the DRC column of slice-f14, slice-f15 and top-f20 to top-f22 is
empty because those layouts were not checked for it. A run record with the
same name gives the cause and the fix where a run decided something.

.. table:: Runs

   ========= ========= ============== ========= ========= ========= ======== ===== ========== ==================
   Run       Level     Stage          WNS (ps)  TNS (ps)  Hold (ps) Overflow DRC   Area (um2) Record
   ========= ========= ============== ========= ========= ========= ======== ===== ========== ==================
   slice-p1  lcr_slice placement      -49.4     -132.7    —         not run  —     8,595      slice-placement
   slice-p2  lcr_slice placement      0.0       0.0       —         not run  —     8,615      slice-placement
   top-p1    lcr_top   placement      0.0       0.0       —         not run  —     5,602      top-placement
   slice-c1  lcr_slice clock tree     -2.5      -2.9      -26.5     not run  —     9,907      slice-clock-tree
   slice-c2  lcr_slice clock tree     -3.7      -3.9      3.2       not run  —     9,767      slice-clock-tree
   slice-g1  lcr_slice global route   -69.7     -454.9    -1.1      0        —     9,920      slice-global-route
   slice-r1  lcr_slice detailed route not timed not timed not timed 0        1,406 9,920      slice-global-route
   slice-p3  lcr_slice placement      0.0       0.0       —         not run  —     8,643      slice-outline
   top-p2    lcr_top   placement      0.0       0.0       —         not run  —     5,283      slice-outline
   slice-c3  lcr_slice clock tree     +28.9     0.0       +5.8      not run  —     9,591      slice-hold
   slice-g2  lcr_slice global route   +23.3     0.0       +1.9      0        —     9,695      slice-hold
   slice-r2  lcr_slice detailed route +16.1     0.0       -5.2      0        4     9,695      slice-route
   slice-e1  lcr_slice routed repair  +13.0     0.0       +6.0      0        4     9,811      slice-route
   slice-f1  lcr_slice final          +36.3     0.0       -18.6     0        4     9,811      slice-route
   slice-e2  lcr_slice routed repair  +26.8     0.0       +1.3      0        4     9,798      slice-route
   slice-f2  lcr_slice final          +34.9     0.0       -28.3     0        4     9,798      slice-route
   slice-e3  lcr_slice routed repair  +26.8     0.0       +1.3      0        4     9,800      slice-route
   slice-f3  lcr_slice final          +34.9     0.0       -28.3     0        4     9,800      slice-route
   top-c1    lcr_top   clock tree     +13.1     0.0       +6.8      not run  —     4,773      top-clock-tree
   top-g1    lcr_top   global route   -4.0      -168.8    +3.8      0        —     5,624      top-clock-tree
   top-r1    lcr_top   detailed route not run   not run   not run   0        —     5,624      top-clock-tree
   top-c2    lcr_top   clock tree     -20.4     -57,646   +4.7      not run  —     5,604      top-clock-tree
   top-g2    lcr_top   global route   -33.0     -148,289  +4.2      0        —     6,830      top-clock-tree
   slice-p4  lcr_slice placement      0.0       0.0       —         not run  —     8,501      slice-floorplan-and-scan-order
   slice-c4  lcr_slice clock tree     +13.4     0.0       +5.9      not run  —     9,612      slice-floorplan-and-scan-order
   slice-g3  lcr_slice global route   +4.4      0.0       +1.3      0        —     9,720      slice-floorplan-and-scan-order
   slice-r3  lcr_slice detailed route -0.7      -0.7      +4.3      0        5     9,720      slice-floorplan-and-scan-order
   slice-e4  lcr_slice routed repair  +2.3      0.0       +3.1      0        0     9,720      slice-floorplan-and-scan-order
   slice-f4  lcr_slice final          +2.3      0.0       +3.1      0        0     9,720      slice-floorplan-and-scan-order
   slice-c5  lcr_slice clock tree     +13.4     0.0       +5.9      not run  —     9,615      slice-floorplan-and-scan-order
   slice-g4  lcr_slice global route   +0.7      0.0       +2.5      0        —     9,733      slice-floorplan-and-scan-order
   slice-r4  lcr_slice detailed route -4.4      -362.1    +2.5      0        0     9,733      slice-floorplan-and-scan-order
   slice-e5  lcr_slice routed repair  +2.5      0.0       +3.0      0        0     9,733      slice-floorplan-and-scan-order
   slice-f5  lcr_slice final          +2.5      0.0       +3.0      0        0     9,733      slice-signoff
   top-r3    lcr_top   detailed route not timed not timed —         0        156   —          top-route
   top-e4    lcr_top   routed repair  -11.4     -1,406.7  +7.2      0        0     —          top-route
   top-e5    lcr_top   routed repair  -14.6     not read  +6.0      0        0     —          top-route
   top-e6    lcr_top   routed repair  -178.8    not read  +1.8      0        0     —          top-route
   top-p5    lcr_top   placement      0.0       0.0       —         not run  —     —          top-route
   top-c7    lcr_top   clock tree     -40.4     -58,733   +4.4      not run  —     4,780      top-route
   top-g7    lcr_top   global route   -98.6     -74,295   -2.1      0        —     5,731      top-route
   top-r7    lcr_top   detailed route -98.6     -77,481   -1.0      0        0     5,731      top-route
   top-e7    lcr_top   routed repair  -14.8     -9,458.9  +7.1      0        0     5,749      top-route
   top-f7    lcr_top   final          -14.8     -9,458.9  +7.1      0        0     5,749      top-signoff
   slice-f6  lcr_slice final          +31.6     0.0       +6.2      0        0     9,634      closure-grids-and-hold
   top-f8    lcr_top   final          0.0       0.0       +6.0      0        0     6,535      closure-grids-and-hold
   slice-f7  lcr_slice routed repair  +28.9     0.0       +1.2      0        0     not read   closure-grids-and-hold
   slice-c8  lcr_slice clock tree     +7.1      0.0       +5.5      not run  —     9,699      closure-grids-and-hold
   slice-r8  lcr_slice detailed route -7.2      -70.4     +4.2      0        0     9,797      closure-grids-and-hold
   slice-f8  lcr_slice final          +17.0     0.0       +4.5      0        0     9,722      closure-grids-and-hold
   top-f9    lcr_top   final          -8.0      -3,041.2  +5.2      0        0     6,063      closure-grids-and-hold
   slice-f9  lcr_slice final          +28.7     0.0       +1.6      0        0     9,668      closure-trunk-and-trim
   slice-f10 lcr_slice final          +28.2     0.0       +3.8      0        0     9,677      closure-trunk-and-trim
   top-f10   lcr_top   final          -0.1      -0.2      -3.7      0        0     6,223      closure-trunk-and-trim
   top-f11   lcr_top   final          -1.5      -5.2      +2.5      0        0     5,773      closure-trunk-and-trim
   top-f12   lcr_top   final          -0.2      -0.2      +1.1      0        0     6,177      closure-trunk-and-trim
   top-f13   lcr_top   final          0.0       0.0       +0.6      0        0     5,818      closure-trunk-and-trim
   slice-f11 lcr_slice final          +16.3     0.0       +3.1      0        0     9,671      closure-trunk-and-trim
   top-f14   lcr_top   final          -20.4     -25,829.3 +3.3      0        0     6,526      closure-trunk-and-trim
   slice-f13 lcr_slice final          +35.9     0.0       +4.8      0        0     9,512      closure-trunk-and-trim
   top-f15   lcr_top   final          -12.5     -9,494.5  +5.6      0        0     6,447      closure-trunk-and-trim
   top-f16   lcr_top   final          -0.4      -0.6      +3.0      0        0     6,590      closure-trunk-and-trim
   top-f17   lcr_top   final          0.0       0.0       +2.8      0        0     5,951      closure-port-hold
   top-f18   lcr_top   final          0.0       0.0       -0.9      0        0     5,977      closure-port-hold
   top-f19   lcr_top   final          0.0       0.0       +2.8      0        0     5,990      closure-port-hold
   slice-f14 lcr_slice final          +33.5     0.0       +3.9      —        —     9,542      closure-unit-hold
   top-f20   lcr_top   final          -3.1      -24.9     -0.0      —        —     5,928      closure-unit-hold
   top-f21   lcr_top   final          -0.5      not read  -0.7      —        —     5,982      closure-unit-hold
   slice-f15 lcr_slice final          +30.3     0.0       +3.9      —        —     9,548      closure-unit-hold
   top-f22   lcr_top   final          -0.2      not read  +3.6      —        —     6,283      closure-unit-hold
   slice-f16 lcr_slice final          +30.3     0.0       +3.2      —        0     9,549      closure-unit-hold
   top-f23   lcr_top   final          +1.5      0.0       +3.0      —        0     5,773      closure-unit-hold
   slice-f17 lcr_slice final          +41.8     0.0       +2.5      —        0     9,618      ring-spacing
   top-f24   lcr_top   final          +2.7      0.0       +4.9      —        0     5,928      ring-spacing
   slice-f18 lcr_slice final          +29.9     0.0       +4.1      —        0     9,583      ring-spacing
   top-f25   lcr_top   final          -14.3     -8,085.0  +6.9      —        0     5,975      ring-spacing
   top-f26   lcr_top   final          +1.4      0.0       +4.7      —        0     5,435      ring-spacing
   top-f27   lcr_top   final          not read  not read  not read  —        —     not read   ring-spacing
   top-f28   lcr_top   final          +1.4      0.0       +4.7      —        0     5,435      ring-spacing
   ========= ========= ============== ========= ========= ========= ======== ===== ========== ==================

The clean-checkout ``make signoff`` of commit c560f33 rebuilt slice-f13 and
top-f16 byte for byte, so it has no rows of its own; its sign-off runs and
closing lines are in record clean-signoff, with the release runs of both
levels on the same clone (release 1.0.1, tag ``v1.0.1``).

The clean-checkout ``make signoff`` of commit a5ee874 rebuilt slice-f16 and
top-f23 byte for byte, so it has no rows of its own either; its recorded
sign-off runs and closing lines are in record release-1.1.

Runs slice-f17 to slice-f18 and top-f24 to top-f28 carry the mended ring
station. Their rows give the routed checks' figures (``make check-routed``),
except top-f25, whose row gives its final report, and top-f27, whose final
figures were not read: its routed repair ended 7.6 ps short of its own
margin on the slices' spine inputs, and top-f28 rebuilt its routed repair
with the launch register sizes.
