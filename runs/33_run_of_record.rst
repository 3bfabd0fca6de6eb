==================================================
Run 33: release 1.3, run of record
==================================================

1. Changes
==========

Release 1.3 corrects the interface document where it disagreed with the
block, and adds the checks that hold the block to it. Interface section
10.2 now states that a core reset inside an APB reset clears tables_valid,
also when an initialization completed earlier in that APB reset, and
section 10.1 states what STATUS reads after the two resets at power-up.
Run 32 gives the reason that no register can keep tables_valid there. The
status bench has a third run for the overlap, and the four-state reset
simulation releases the resets in three orders and reads STATUS after
each. The RTL, constraints and flow are those of release 1.2 (commit
7a6ec66), and the sign-off configuration differs only in the status
bench's third run.

2. Run
======

Run 33 is ``make signoff`` in a fresh clone of commit 2e356f9 with an
empty build folder, at 8 threads, started once and not stopped. It took
3 h 37 min. Every flow database from synthesis to ``6_final.odb`` is byte
for byte that of run 31. The GDS differs from run 31's in 942 bytes of
its write times, and KLayout's layout comparison finds the two identical.
The ECO route again took three attempts, stopping twice at DRT-1231 on the
nets of run 31.

3. Result
=========

Sign-off ended SIGNOFF PASS with 28 checks passed.

.. code-block:: text

   PASS  bench        12 of 12 items passed, 124 s
   SIGNOFF PASS salvia_pcl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure of the sign-off report equals run 31's except the time of the
RTL simulation, and so do the seven further IR analyses. The next table
gives the main figures.

=================================== ===================
Figure                              Run 33
=================================== ===================
Setup WNS, func at SS               +7.8 ps
Setup WNS, mbist at SS              +24.6 ps
Hold WNS, worst                     +16.4 ps (FF)
Slew at SS, worst pin               287.0 ps
Clock-pin slew at TT                27.7 ps
Cell area                           7,128.0 um2
Wire length                         868,824 um
Power, workload, TT, func           121.9 mW
IR drop at SS, worst                VDD 2.62%, VSS 1.66% (func, worst offset)
Line and branch coverage            99.8% and 99.7%
Mutants caught                      29 of 30, 20 of 20
=================================== ===================

The setup, hold and IR figures are estimates, since the SRAM macros have a
typical Liberty only. The status bench's three runs ended BENCH PASS in
the coverage check.

4. Own checks
=============

The own checks ran after sign-off, and ``make signoff`` ended with exit
status 2 on the SRAM advance at FF alone. The next table gives their
results.

=================================== ==========================================
Own check                           Run 33
=================================== ==========================================
Four-state reset simulation         pass, three release orders, 2,000 samples and STATUS 0 in each
Scan shift, final netlist           pass, 16 chains, 4,008 flops
Scan capture, final netlist         pass, 18.3 min, 444 of 491 table input bits seen
Scan capture, failing inputs        each of the four fails as it should
Floorplan                           pass, utilization 57.9%
Threshold voltage                   pass, SLVT 0.1%
Scan                                pass, 47 spare flops tied off, chains 250 and 251
Clock, skew and insertion at SS     pass, 39.4 ps and 346.1 ps
Hand-off views and pin-order file   ``make handoff-check`` passed, pin-order file equal to the committed copy
Clock, SRAM advance at SS           pass, 66.4 to 156.0 ps over the modes
Clock, SRAM advance at FF           fail, 15.6 ps at bank 4 (func), 14.4 to 27.1 ps over the modes
=================================== ==========================================

5. Release
==========

``make release`` ran on run 33's final database in the same checkout,
with the run's sign-off record as ``runs/signoff.csv``, which the run wrote
equal to run 31's.

It passed in 17 min.

.. code-block:: text

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS salvia_pcl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.3 is therefore made. Its design, flow and constraint files are
those of 2e356f9, and the commit that follows adds only this record, the
runs table and the documents.

6. Not checked
==============

The SRAM advance at FF stays open in ``signoff/pending``. The ECO's hold
and retiming sessions still make nets with no length limit, and they
passed sign-off's slew check here as in run 31. The 8-cycle bound of
interface section 8.2 on the fall of busy is not tested, the status bench
finds the end of an initialization from its nominal 2,050 cycles, and
sign-off's release run does not count the status bench. The run was made
on one machine at one thread count.
