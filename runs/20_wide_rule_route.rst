=================================================
Run 20: wide rule on M4 to M7, stopped in routing
=================================================

1. Run
======

Run 20 was ``make signoff`` from an empty build folder at commit ca2dcf9,
the first run whose SRAM branch nets carried the wide rule (0.120 um on M4
and M5, 0.160 um on M6 and M7, 72 nm spacing). Up to the clock tree it
repeated run 17 line for line: the tree steps' clock report was identical,
since their wire estimate does not see the rule. Global routing had no
overflow, and its demand rose by 1.3% for the 58 wide nets. The table gives
the stage figures beside run 17's.

=================================== ============ ============
Figure                              Run 17       Run 20
=================================== ============ ============
Global route, setup WNS clk         +11.3 ps     +8.3 ps
Global route, hold WNS clk          -32.0 ps     -32.1 ps
Global route demand (tracks)        1,492,722    1,511,673
Global route overflow               0            0
Detailed route, after first pass    19,690       21,648
Detailed route, after fourth pass   60           92
Detailed route, last pass run       0 (pass 7)   6 (pass 17)
=================================== ============ ============

Run 20's router counted 21,648, 3,426, 2,907, 92, 39, 39, 12, 12, 11, 11,
11, 9, 6, 6, 6, 6 and 6 violations after its passes.

2. Cause
========

The detailed router's report at its tenth pass listed the violations below,
two shorts between read-data nets of bank 10 on M6, which later passes
cleared, and nine RECTONLY markers on M4 at three repeater nets of the
branch.

.. code-block:: text

   violation type: Rect Only
           srcs: net:sram_clock_repeater_4_3_net
           bbox = (97.6800, 191.2560) - (97.7040, 191.3040) on Layer M4
   violation type: Rect Only
           srcs: net:sram_clock_repeater_8_2_net
           bbox = (182.4960, 190.8720) - (182.5200, 190.9200) on Layer M4
   violation type: Rect Only
           srcs: net:sram_clock_repeater_16_2_net
           bbox = (161.9490, 176.8560) - (161.9730, 176.9040) on Layer M4

Every routing layer of the kit carries LEF58_RECTONLY, so a metal shape must
be one rectangle. Each marker is a 24 by 48 nm piece, the size of a via's
M4 enclosure, standing out of a 0.120 um M4 wire where the net comes up
from its pin on M3. The router cleared such joins everywhere else but could
not move these three, and six markers stayed through the last five passes.
The run was stopped after 17 of its 64 passes, since the count had stopped
moving and the remaining passes, about a minute each, would only have
delayed the next run.

3. Fix
======

Commit 25f55e8 keeps M4 at minimum width on the branch and widens M5 to M7
only. The long spans of the branch ran on M5 to M7 in runs 17 and 19, and
M4 carried only the short pieces by the pins. Run 21 is ``make signoff``
from an empty build folder at that commit.

4. Not checked
==============

The run ended in detailed routing, so nothing after it ran, and the build
folder was later deleted by mistake; the figures above are from the run's
log and the router's tenth-pass report as read during the run.
