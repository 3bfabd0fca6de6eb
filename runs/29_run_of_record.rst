==================================================
Run 29: release 1.2 candidate, failed on slew
==================================================

1. Changes
==========

The commits since release 1.1 mend two defects of the status path, time
``scan_en`` in capture against the interface's 10 ns, judge the static IR
drop at SS and write the pin-order file from the final database. Each
change is described below with the test or check that showed it. Run 29
was to be release 1.2's run of record and failed sign-off on slew, so
release 1.2 is not made.

1.1 tables_valid after an initialization under presetn
-------------------------------------------------------

In ``salvia_pcl_access`` the APB reset cleared ``tables_valid_q`` in a
branch placed before the completion of an initialization, so a run whose
last slot was written while presetn was low left the flag at 0, against
section 10.2 of the interface document. The flag is now cleared by the APB
reset only while no initialization has completed since the reset began
(``initialized_in_apb_reset_q``).

1.2 STATUS after either reset
-----------------------------

After an APB reset, busy came only from sources that the reset had cleared
or that were synchronized afresh, while tables_valid, mbist_done and
mbist_pass still held the snapshot from before the reset. A run that ended
during or just after the reset could therefore read busy 0 with the flags
from before it. The first snapshot after a reset is taken as soon as the
``clk`` side of the status crossing leaves reset, 20 to 30 ns before the
``pclk`` side can capture it, so it could also bring busy 1 back after busy
had read 0. After a core reset that aborted an initialization, STATUS could
show core_in_reset 0 and busy 0 with tables_valid 1 from before the run.

The snapshot now carries the core's running flag (an initialization or an
MBIST run), and its mirror is kept through an APB reset and set by a run
that a new level synchronizer sees during the reset. busy thus reads 1 after
an APB reset until a snapshot taken after the run's end has been mirrored,
with its flags, and the age of the first snapshot no longer matters: a
snapshot showing a run is only ever mirrored while the kept flag already
holds busy at 1, and between the ``clk`` side's exit and the capture the
core changes nothing but the run's end. After a core reset, core_in_reset
and the write lock stay 1 until the first snapshot taken after the reset
has been mirrored, which ends at the fifth or sixth ``pclk`` edge after
rst_n rises, inside the 6 cycles of section 10.2. An APB reset clears that
hold, since both sides then hold reset values, so an idle APB side takes
writes as soon as it leaves reset. The RTL change is commit dcd3c0b.

The new bench ``salvia_pcl_status_tb`` (a second bench of the sign-off
configuration, two runs) applies presetn over the end of an initialization
at eight offsets, and presetn or rst_n around initialization and MBIST runs
at 33 points, and judges every STATUS read. On the release 1.1 RTL both runs
end BENCH FAIL, and on the mended RTL both pass. The next table gives the
failures on the release 1.1 RTL.

=============================================== ================== ==========
Scenario                                        Points failing     Errors
=============================================== ================== ==========
presetn over the end of an initialization       8 of 8             168
A, MBIST, presetn 230 ns around the run's end   6 of 7
B, initialization aborted by rst_n              7 of 10
C, initialization, presetn 80 ns near the end   7 of 10
C, MBIST, presetn 80 ns near the end            6 of 6
D, idle APB reset and reset latencies           0                  94 in A to D
=============================================== ================== ==========

.. code-block:: text

   ERROR 4515.380 ns [initialize_under_apb_reset] initialize, presetn falls 150 clk before the end: STATUS 0x00 read at 4505.370 ns: busy 0 but tables_valid 0 mbist_done 0 mbist_pass 0, expected 1 0 0
   ERROR 179925.380 ns [status_after_reset] A MBIST, presetn 230 ns released 10 ns from the end: STATUS 0x00 read at 179915.370 ns: busy 0 but tables_valid 0 mbist_done 0 mbist_pass 0, expected 0 1 1
   ERROR 3295.380 ns [status_after_reset] B rst_n 6 clk after COMMAND 3: STATUS 0x02 read at 3285.370 ns: busy 0 but tables_valid 1 mbist_done 0 mbist_pass 0, expected 0 0 0
   ERROR 40405.380 ns [status_after_reset] STATUS 0x01 read at 40395.370 ns: busy 1 again after a read with busy 0, no COMMAND write since

On the mended RTL the eight runs of the design's bench and the four-state
reset simulation pass as before. core_in_reset now reads 0 about 6 ``pclk``
cycles after rst_n rises, where it read 0 after about 2, and a transfer held
by the APB reset completes 2.7 ``pclk`` cycles after presetn rises, as
before.

1.3 scan_en in capture
----------------------

Capture launched ``scan_en`` 5 ns after the 10 ns clock's edge with a
multicycle of 2, which timed each path against 15 ns from the change,
where the interface document (section 11) gives 10 ns. Its input delay is
now the whole 10 ns period, so the second edge leaves each path the 10 ns
of the rule. An input delay of 0 over one cycle would time the same 10 ns,
but the specification's port limit for shift and capture asks for at least
5 ns as the maximum. The scan_out gates keep 5 ns after their 5 ns output
budget and need no budget of their own. On a clock tree database of the
release 1.1 design, every setup slack from ``scan_en`` fell by 5.0 ns, to
9,240.3 ps at a scan flop, 9,481.3 ps at a clock gate and 4,724.9 ps at
``scan_out`` at SS, and hold and the shift mode did not change.

1.4 IR drop at SS
-----------------

The requirements set the 3% per rail at SS, in func and in mbist with every
macro active, but the flow judged it at TT and only recorded func at SS.
Four sign-off IR runs at SS (func and mbist, bumps centred and at the worst
offset) now fail ``make signoff`` on a rail over 3%. TT stays judged.

1.5 Pin-order file
------------------

The committed pin-order file predated the gap between stacked banks and
placed the east pins up to 1.92 um too far north. ``make handoff`` now
writes it from the final database, and ``make handoff-check`` compares it
with every signal pin of the final DEF and with its committed copy. The
check fails on the old file (48 east pins differ), on one pin moved by
40 nm and on a missing pin, and ``make ci`` runs these cases.

2. Run
======

Run 29 is ``make signoff`` in a fresh clone of commit 563a93d with an
empty build folder, at 8 threads, started once and not stopped. 563a93d
differs from run 28's commit only in the ECO's buffer cap (run 28). The
run took 3 h 39 min, and the ECO route took three attempts, the first
two stopping at DRT-1231 on the SI pins of ``u_control.u_apb.mirror_q[18]``
and ``u_lookup.trail_9[22]``. Every stage up to the ECO repeated run 28.

3. Result
=========

Sign-off ended SIGNOFF FAIL with 27 checks passed and one failed, the
electrical check, on slew at SS in every mode.

.. code-block:: text

   FAIL  electrical   21 of 25 items passed, 615 s
           fail slew/func/SS: 6 pins over; worst _90283_/A1 0.3624 ns (at most 0.32), _91648_/A1 0.3596 ns (at most 0.32)
   SIGNOFF FAIL salvia_pcl (not signed off): 27 passed; failed: electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The six pins are loads of two nets, each driven by a BUFx2 wire buffer
(``wire20523``, ``wire20524``) that the ECO's setup session added to split
long nets that were over the slew limit on the routed database. The session
judged the new nets on estimated wires with a slew margin of 5%, and the
ECO route laid each about 120 um long, to loads at y = 204 to 323 um from a
driver at y = 199 to 214 um. On sign-off's extraction the far pins read
337 to 362 ps against 320 ps.

Commit 3e04a81 raises the ECO's slew margin to 20%, as the route stage
has, and lets the swap stage give the SLVT master of its footprint to the
driver of any net still over the limit at SS. Neither was run through the
ECO route. On run 29's routed database the swap stage swapped the two
buffers and left 2 of the 6 pins over, worst 337.6 ps, so it cannot stand
alone. The setup session with the 20% margin, run again on run 29's route
at 4 threads, buffered 77 nets with 102 buffers where it had buffered 19
with 20, and kept setup at +28.0 ps in its own view.

The other figures are given in the next table beside run 26's.

=================================== =================== ===================
Figure                              Run 26              Run 29
=================================== =================== ===================
Setup WNS, func and mbist, SS       +16.8 ps            +20.7 ps
Hold WNS, worst                     +8.8 ps             +17.7 ps (FF)
Clock-pin slew at TT                28.9 ps             27.8 ps
Cell area                           7,111.9 um2         7,117.5 um2
Wire length, detailed route         866,846 um          868,851 um
Power, workload, TT, func           121.8 mW            121.9 mW
Hold buffers, ECO, func at FF       1,278 (run 24)      1,207
Slew, Liberty limit at SS           pass                fail, 6 pins
=================================== =================== ===================

The static IR drop passed 3% on every rail in all eight runs. The next
table gives the drop of each rail.

=============== ========== ================= =================
Mode            Corner     Centred           Worst offset
=============== ========== ================= =================
func            SS         1.77%, 1.16%      2.62%, 1.66%
mbist           SS         1.73%, 1.15%      2.60%, 1.61%
func            TT         1.52%, 1.00%      2.15%, 1.44%
mbist           TT         1.48%, 0.94%      2.14%, 1.38%
=============== ========== ================= =================

Each cell gives VDD and then VSS.

4. Own checks
=============

The own checks ran after sign-off, and ``make signoff`` ended with exit
status 2. The next table gives their results.

=================================== ==========================================
Own check                           Run 29
=================================== ==========================================
Four-state reset simulation         pass, 2,000 samples, none unknown
Scan shift, final netlist           pass, 16 chains, 4,008 flops
Scan capture, final netlist         pass, 18.0 min
Scan capture, failing inputs        each of the four fails as it should
Floorplan                           pass, utilization 57.9%
Threshold voltage                   pass, SLVT 0.1%
Scan                                pass, 47 spare flops tied off, chains 250 and 251
Clock, skew and insertion at SS     pass, 39.6 ps and 346.8 ps
Hand-off views and pin-order file   ``make handoff-check`` passed, 289 pins as laid out
Clock, SRAM advance at FF           fail, 16.0 ps at bank 4 (func), 14.8 to 27.9 ps over the modes
=================================== ==========================================

The insertion at SS read 358.9 ps on the clock tree's own estimate, over
the plan's 350 ps, and 346.8 ps on the final extraction. The pin-order
file that the run wrote equals the committed copy byte for byte.

5. Release
==========

``make release`` was not run, since sign-off failed and the release bars
allow nothing open. Release 1.1 stays the current release.

6. Not checked
==============

The 8-cycle bound of interface section 8.2 on the fall of busy rests on
the timing of the status handshake and a zero-delay simulation, and no
test checks it. The status bench finds the end of an initialization from
its nominal 2,050 cycles, because with the input idle nothing at the ports
shows it.
The slew fix of commit 3e04a81 has not been through the ECO route, so no
run has shown that it closes the six pins, and no ``make signoff`` from an
empty build folder has been made at a commit that carries it. The SRAM
advance at FF stays open in ``signoff/pending``. The run was made on one
machine at one thread count.
