==============================================
Run 18: ECO hold margin and SIGNOFF PASS
==============================================

1. Cause and fix
================

Run 17 failed sign-off on three hold endpoints at FF, 7.3 ps short, at bank
1's SRAM address pins, which the ECO's own view had at +5.1 ps. The ECO
times on the parasitics of the routed database before its own edits, and
its 5 ps hold margin did not cover the difference. Commit d6e92e7 raised
the margin to 20 ps. The first rerun stopped in the capture session at FF:
with the wider margin an output port, ``apb_ready``, came among the hold
endpoints, and the test-leg repair took it for a pin (``sta_to_db_pin``).
Commit b625223 leaves port endpoints to the port-buffer step.

Run 18 is ``make signoff`` at commit b625223 in a copy of run 17's build
folder: the content stamps reran the ECO stage from run 17's routed
database, then the final database, the views, the sign-off runs and the
own checks. Nothing before the ECO was rebuilt.

2. ECO
======

The ECO's sessions at the 20 ps margin added the cells below.

=========================== ====================================================
Session                     Cells
=========================== ====================================================
setup, func, SS             38 added, 71 changed, 22 port buffers
hold, func, SS              1
hold, capture, SS           118 on test legs (scan-in pins and own nets at D)
hold, func, FF              1,311
hold, mbist, FF             34
hold, capture, FF           77 on test legs
retime, func and mbist, SS  Vt swaps only
=========================== ====================================================

The incremental route of 3,220 nets took 28 minutes with no violation.

3. Results
==========

The verdict was SIGNOFF PASS: 27 checks passed, and lock, frozen, antenna,
rebuilt, levels, faults and record were not applicable (lock reads N/A in a
clone with no lock folder beside it). The table gives the figures that
changed from run 17.

=================================== ================ ================
Figure                              Run 17           Run 18
=================================== ================ ================
Setup WNS, func and mbist, SS       +17.0 ps         +2.5 ps
Hold WNS, worst                     -7.3 ps          +10.9 ps (func, FF)
Cells placed                        62,182           63,687
Cell area                           6,962 um2        7,072 um2
Wire length                         866 mm           871 mm
Power, workload, TT                 121.6 mW         121.8 mW
IR, worst offset, func TT           2.14%, 1.43%     2.14%, 1.43%
=================================== ================ ================

The own checks passed on run 18's final database except the clock check in
func, which failed on the SRAM clock advance at FF, 5.8 ps at bank 1 against
30 ps. Skew was 55.5 ps and insertion 333.8 ps at SS. The recipe stops the
clock checks at the first failing mode, so mbist, shift and capture were not
run on this database; on run 17's they failed the same way.

4. Not checked
==============

The release bars (``--release``) were not run. The func hold buffers at FF
took setup from +17.0 to +2.5 ps; no setup margin was added back.
