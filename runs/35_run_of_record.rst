==================================================
Run 35: release 1.4, run of record
==================================================

1. Changes
==========

Release 1.4 corrects interface section 8.2 on the edge at which a command
acts and on the fall of busy after presetn rises, and makes section 10.1
agree with section 10.2 on a short overlap of the resets (run 34). The
status bench checks both bounds of 8.2, has a fourth run for them, and
tries the overlap of 10.2 at 59 points. The scan capture simulation's
functional base now holds every slot flag at 0, so the lookup address
registers of the six tables reach their macros. The RTL, constraints and
flow are those of release 1.2 (commit 7a6ec66).

2. Run
======

Run 35 is ``make signoff`` in a fresh clone of commit 4166ad7 with an
empty build folder, at 8 threads, followed by ``make signoff`` in the same
checkout at commit de8ff7f. The first pass built every flow database and
the hand-off views in 3 h 25 min and was stopped as its sign-off runs
began, since commit de8ff7f changes only the status bench and the capture
simulation, which those runs read. The second pass found every stage and
view up to date, and ran the sign-off command, the IR analyses and the own
checks at de8ff7f in 34 min.

Every flow database from synthesis to ``6_final.odb`` is byte for byte
that of runs 31 and 33. The ECO route took three attempts again, stopping
twice at DRT-1231 on the nets of those runs.

3. Result
=========

Sign-off ended SIGNOFF PASS with 28 checks passed.

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 155 s
   SIGNOFF PASS salvia_pcl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure of the sign-off report equals run 33's except the time of the
RTL simulation, and so do the seven further IR analyses. The next table
gives the main figures.

=================================== ===================
Figure                              Run 35
=================================== ===================
Setup WNS, func at SS               +7.8 ps
Setup WNS, mbist at SS              +24.6 ps
Hold WNS, worst                     +16.4 ps (FF)
Slew at SS, worst pin               287.0 ps
Clock-pin slew at TT                27.7 ps
Cell area                           7,128.0 um2
Power, workload, TT, func           121.9 mW
IR drop at SS, worst                VDD 2.62%, VSS 1.66% (func, worst offset)
Line and branch coverage            99.8% and 99.7%
Mutants caught                      29 of 30, 20 of 20
=================================== ===================

The setup, hold and IR figures are estimates, since the SRAM macros have a
typical Liberty only. The status bench's four runs ended BENCH PASS in the
coverage check, with least margins of 36.1 ns and 10.4 ns to the bounds of
interface section 8.2.

4. Own checks
=============

The own checks ran after sign-off, and ``make signoff`` ended with exit
status 2 on the SRAM advance at FF alone. The next table gives their
results.

=================================== ==========================================
Own check                           Run 35
=================================== ==========================================
Four-state reset simulation         pass, three release orders, 2,000 samples and STATUS 0 in each
Scan shift, final netlist           pass, 16 chains, 4,008 flops
Scan capture, final netlist         pass, 12.2 min, 488 of 491 table input bits seen (444 in run 33)
Scan capture, failing inputs        each of the four fails as it should
Floorplan                           pass, utilization 57.9%
Threshold voltage                   pass, SLVT 0.1%
Scan                                pass, 47 spare flops tied off, chains 250 and 251
Clock, skew and insertion at SS     pass, 39.4 ps and 346.1 ps
Hand-off views and pin-order file   ``make handoff-check`` passed, pin-order file equal to the committed copy
Clock, SRAM advance at SS           pass, 66.4 to 156.0 ps over the modes
Clock, SRAM advance at FF           fail, 15.6 ps at bank 4 (func), 14.4 to 27.1 ps over the modes
=================================== ==========================================

The three table input bits that the capture simulation still leaves unseen
are ``pointer_flag_3`` of the two second-level port tables and of the
stage-one extension table.

5. Release
==========

``make release`` ran on run 35's final database in the same checkout at
commit de8ff7f, with the run's sign-off record as ``runs/signoff.csv``,
which the run wrote equal to run 33's. It passed in 22 min.

.. code-block:: text

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS salvia_pcl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.4 is therefore made. Its design, flow, constraint, bench and
check files are those of de8ff7f, and the commit that follows adds only
this record, the runs table, the documents and the wording of the pending
item.

6. Not checked
==============

The SRAM advance at FF stays open in ``signoff/pending``. The first pass's
own sign-off runs were stopped, so the sign-off figures of this run come
from the second pass alone, on the databases that the first pass built.
The status bench is not counted by ``signoff run --release``, and its
simulations do not model a first flop that resolves late. The run was made
on one machine at one thread count.
