==============================================
Run 23: SRAM clock taps on the register tree
==============================================

1. Cause
========

Release 1.0 (run 22) left the SRAM clock advance at FF open at 5.8 ps at
bank 1, against the plan's window of 30 to 175 ps. Its SRAM branch runs
from a root beside the ``clk`` port through BUFx24 repeaters every 100 um
to a driver beside each macro pair, and shares no wire with the register
tree. On run 22's routed layout the far banks' clock pins arrive at 284 ps
at SS and 213 ps at FF. The registers around bank 1, 256 of them the shared
write buffer, arrive at a mean of 338.5 and 219.0 ps. The register path
keeps 0.65 of its SS delay at FF and the branch, mostly wire, keeps 0.75,
so 54 ps of lead at SS leaves 6 ps at FF. The stage table is in the plan's
clock tree section.

The fifth attempt took the branch off the register tree instead, so that
the long wire from the port would be common to a macro and its registers.
The write buffer hangs below the south upper buffer and the bank channels
below the north ones, so for the banks the lowest point that their
registers share is the top buffer. The flow's new setting
``TREE_SRAM_TAP = spine`` gives each macro pair its clock from the nearest
of the two trunk buffers and the top buffer, through a root driver beside
that buffer, with the same repeaters and pair drivers as before. Two
routing-layer variants of the release 1.0 branch were run beside it.

2. Trials
=========

Every trial rebuilt the clock tree and global route from run 22's placed
database (``make -o build/flow/3_place.odb grt-clock`` with the settings in
the table) and was judged by the clock check on global route parasitics in
``func``. On the same estimate run 22's own global route gave 26.8 ps at
bank 4, which routed to 5.8 ps at bank 1, so the estimate reads about 21 ps
high at FF. Trials A, B and E ran an earlier form of the spine code, in
which the repeaters of trials A and B did not start at the root. Trial H
ran the committed code and gave trial D's figures exactly.

=== =================================== ============ ============ =========== ===========
#   Branch and settings                 Advance SS   Advance FF   Skew SS     Insertion
=== =================================== ============ ============ =========== ===========
22  Port, 100 um repeaters (release)    83.9         26.8         49.1        361.5
A   Spine, 60 um, first repeater off    -41.0        -61.0        55.0        353.4
    the root
B   As A, every clock net on M6 and M7  -27.5        -46.1        59.4        329.3
D   Spine, 100 um                       -1.9         -25.6        56.5        360.6
E   Spine, 60 um                        -54.1        -67.8        56.3        360.5
F   Port, 100 um, every clock net on    53.8         4.9          47.9        334.0
    M6 and M7
G   Port, 100 um, clock nets on M5 to   85.9         29.1         49.5        358.0
    M7
H   As D, committed code                -1.9         -25.6        56.5        360.6
=== =================================== ============ ============ =========== ===========

Advance is the least over the 22 macros, always at bank 4, 5 or 6; skew and
insertion are the register tree's at SS, all in ps. No trial overflowed in
global route.

3. Findings
===========

The spine taps made the far banks later, not earlier. The top buffer's
output arrives at 149 ps at SS and 101 ps at FF on run 22's routed layout,
by way of a trunk of two BUFx24 about 100 um apart that is as much wire as the
SRAM branch, and the chains from the top then add a root, repeaters and
the pair driver again over 110 to 220 um. Shorter repeater steps added a
cell delay for every step and made the chains slower at both corners. The
far banks and the write buffer are up to 250 um apart, so no point of the
register tree is close to both, and the advance at a far bank stays the
difference of two long paths whatever the branch's source.

Routing every clock net on M6 and M7 sped the register tree as much as the
branch: insertion fell by 27 ps and the advance at FF with it. M5 to M7
moved the advance by 2 ps. Moving only the branch's nets to M6 and M7 was
not tried, since no command for one net's layer range was found in the
installed router, and the wide rule that would have done so failed
sign-off routing in run 21.

The branch from the port stays as in release 1.0 (``TREE_SRAM_TAP =
port``), and the advance at FF at the far banks stays open in
``signoff/pending``. Five attempts have now missed it: the LVT chains, the
chains from a tap at the tree's top (both run 16), the SLVT chains with
padding (runs 16 to 18), the wide rule (runs 19 to 21) and the spine taps
here.

4. Next leads
=============

Two leads remain untried. The first is to route the branch alone on M6
and M7, which would cut its wire delay by about a third if a layer range
for single nets can be set. The second is a register tree whose delay
shrinks less at FF, built from faster cells and padded back to the same
insertion at SS, which would raise every register's arrival at FF and with
it every register's hold at FF.

5. Not checked
==============

No trial was routed in detail. The figures are global route estimates,
which for run 22 read 21 ps high at FF against the routed layout, and
which give the typical corner the slow corner's wires.
