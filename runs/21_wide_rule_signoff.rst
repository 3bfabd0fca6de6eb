=================================================
Run 21: wide rule on M5 to M7, SIGNOFF FAIL
=================================================

1. Run
======

Run 21 was ``make signoff`` from an empty build folder at commit 25f55e8,
with the SRAM branch's root and repeater nets on the wide rule at 0.120 um
on M5 and 0.160 um on M6 and M7, and M4 at minimum width. Up to the clock
tree it repeated run 17, as run 20 had. Global routing had no overflow, and
detailed routing ended with no violation after nine passes (20,721, 3,182,
2,534, 64, 43, 43, 4, 4 and 0). The ECO added the cells below, close to
run 18's.

=========================== ========== ==========
Session                     Run 18     Run 21
=========================== ========== ==========
setup, func, SS             38         34
hold, capture, SS           118        53
hold, func, FF              1,311      1,299
hold, mbist, FF             34         14
hold, capture, FF           77         88
Nets routed again           3,220      3,042
=========================== ========== ==========

2. Sign-off
===========

The verdict was SIGNOFF FAIL: 27 checks passed and ``routing`` failed. The
routing check found 32 spacing markers, 30 on M5 and 2 on M6, each between
a wide net of the branch and another net, and notes that nets with a
non-default rule are held to the LEF's spacing.

.. code-block:: text

   FAIL  routing      5 of 7 items passed, 1415 s
           fail rules/Metal_Spacing/M5: 30 in .../signoff_full/routing/violations.txt
           fail rules/Metal_Spacing/M6: 2 in .../signoff_full/routing/violations.txt
           note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

   violation type: Metal Spacing
           srcs: net:u_lookup.u_reduce.group_priority_next\[2\] net:sram_clock_repeater_14_3_net
           bbox = (107.3040, 263.1360) - (107.3280, 264.8440) on Layer M5

The gap in the marker above is 24 nm over 1.7 um of parallel run, where the
kit's spacing table asks 72 nm beside a wire wider than 25 nm. Some of the
other nets in the list were made by the ECO (port and hold buffers), others,
like the one above, come from synthesis. The router's own check
(``drt::check_drc``), run afterwards on the routed and on the final database
in two windows around listed markers (100 to 115 um by 255 to 270 um, and
120 to 140 um by 80 to 125 um), found no marker on any branch net in
either, only markers cut by the window's edge. The router and sign-off's
routing check thus disagree on the spacing beside a wire of a non-default
rule. The cause inside the router was not traced.

The next table gives the sign-off figures beside run 18's.

=================================== ================ ================
Figure                              Run 18           Run 21
=================================== ================ ================
Setup WNS, func, SS                 +2.5 ps          +2.2 ps
Setup WNS, mbist, SS                +2.5 ps          +25.1 ps
Hold WNS, worst                     +10.9 ps (func)  +11.6 ps (shift)
Clock-pin slew, TT                  30.7 ps          29.5 ps
Router and routing-check markers    0                32
Cells placed                        63,687           63,605
Power, workload, TT                 121.8 mW         121.7 mW
IR, centred, func TT, VDD and VSS   1.50%, 1.01%     1.34%, 1.01%
IR, worst offset, func TT           2.14%, 1.43%     2.14%, 1.43%
=================================== ================ ================

3. Own checks
=============

Scan shift (16 chains, 4,001 flops), the four-state reset simulation, the
floorplan, VT (SLVT 0.1%) and scan checks passed. The clock check gave the
figures below on the final database with sign-off's parasitics.

=================================== ================ ================
Figure                              Run 18           Run 21
=================================== ================ ================
Skew and insertion, func, SS        55.5, 333.8 ps   55.8, 334.6 ps
SRAM advance, func, SS, least       54.2 ps          80.9 ps (bank 4)
SRAM advance, func, FF, least       5.8 ps (bank 1)  28.8 ps (bank 4)
SRAM advance, mbist, FF, least      not run          43.6 ps (bank 4)
SRAM advance, shift, FF, least      not run          30.6 ps (bank 4)
SRAM advance, capture, FF, least    not run          26.6 ps (bank 4)
=================================== ================ ================

The wide rule took the advance at FF up by 20 to 32 ps, less than the 40 ps
estimated in run 19, and banks 4 and 5 stay under 30 ps. Their group
driver's net and the first pieces of their chain run on minimum-width M4,
which the rule leaves out since run 20.

4. Decision
===========

The rule fails sign-off routing as the router places wires beside it and
still misses the advance at two banks, so the commit after this record makes it a setting,
``TREE_SRAM_WIDE``, off by default. The flow then builds the tree of run 18,
the last that passed sign-off. The SRAM advance at FF stays in the pending
list with run 18's figure on a signed-off database and run 21's best figure.

5. Not checked
==============

The release bars were not run. The clock check passed in mbist and shift
and failed in func and capture, on the advance at FF only.
