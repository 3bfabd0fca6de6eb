==================================================
Run 26: release 1.1 from an empty build folder
==================================================

1. Run
======

Run 26 is ``make signoff`` in a fresh clone of commit fb6baff with an
empty build folder, at 8 threads, started once and not stopped. It is the
run of record of release 1.1. The flow, constraints, RTL, bench and
sign-off configuration of fb6baff equal those of 09d9296, where run 25
made release 1.1 in four restarts. The later commits change only the
README, ``doc/`` and ``runs/``, which no stage reads, and the trial branch
of run 27.

The run took 3 h 38 min on this machine (15 cores, 47 GB). The next table
gives the times of its longest stages.

=================================== ============ ====================
Stage                               Minutes      Peak memory
=================================== ============ ====================
Synthesis to the clock tree         15
Global route and its repair         7
Detailed route                      59           31.0 GB
ECO extraction and repair sessions  13
ECO route, attempts 1 and 2         34 and 38
Swap stage, final database, views   14
Sign-off and the own checks         36
=================================== ============ ====================

2. Result
=========

Every stage repeated run 25. The synthesized netlist, the placed and
clock tree databases, the final DEF and the final netlist are byte-equal
to run 25's, and the hand-off parasitics differ only in their date line.
The ECO sessions added the same cells, session by session, and the ECO
route took the same two attempts.

.. code-block:: text

   [ERROR DRT-1231] Pin u_control.u_apb.mirror_q\[98\]$_SDFF_PP0_/SE does not have access point
   eco: DRT-1231 at u_control.u_apb.mirror_q\[98\]$_SDFF_PP0_/SE on net scan_enable_leaf_3_4_net
   eco: route attempt 2, 1 entries from earlier attempts, 1 wires removed
   eco: 0 routing violations
   vt_swap: func at slow before, setup WNS -2.6 ps, hold WNS 33.7 ps
   vt_apply: place13264 BUFx5_ASAP7_75t_R -> BUFx5_ASAP7_75t_L, 2 nets keep their wires
   vt_swap: func at slow after 1 swaps, setup WNS 16.8 ps, hold WNS 33.7 ps
   SIGNOFF PASS salvia_pcl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off's report equals run 25's in every figure and item text but the
paths of its logs. The main figures are given in the next table.

=================================== =================== ===================
Figure                              Run 25              Run 26
=================================== =================== ===================
Setup WNS, func and mbist, SS       +16.8 ps            +16.8 ps
Hold WNS, worst                     +8.8 ps             +8.8 ps
Clock-pin slew at TT                28.9 ps             28.9 ps
Cell area                           7,111.9 um2         7,111.9 um2
Wire length, detailed route         866,846 um          866,846 um
Power, workload, TT, func           121.8 mW            121.8 mW
IR drop at TT, VDD and VSS          1.50% and 1.02%     1.50% and 1.02%
=================================== =================== ===================

3. Own checks
=============

The own checks ran after sign-off, and ``make signoff`` ended with exit
status 2 on the clock check. The next table gives their results.

=================================== ==========================================
Own check                           Run 26
=================================== ==========================================
Four-state reset simulation         pass, 2,000 samples, none unknown
Scan shift, final netlist           pass, 16 chains, 4,001 flops
Scan capture, final netlist         pass, 16.9 min, every count as in run 25
Scan capture, failing inputs        each of the four fails as it should
Floorplan                           pass, utilization 57.9%
Threshold voltage                   pass, SLVT 0.1%
Scan                                pass, 49 spare flops tied off, chains 250 and 251
Clock, skew and insertion at SS     pass, 54.2 ps and 331.9 ps
Hand-off views                      ``make handoff-check`` passed
Clock, SRAM advance at FF           fail, 6.2 ps at bank 1 (func), 5.4 to 14.3 ps over the modes
=================================== ==========================================

.. code-block:: text

   FAIL  SRAM clock advance at FF                 6.2 ps (u_lookup.gen_bank[1].u_bank.u_ram.u_macro) to 99.2 ps (u_lookup.u_stage_one.u_extension_ram.u_macro), window 30 to 175 ps
   check_clock: FAIL (1 missed: SRAM clock advance at FF)
   make[1]: *** [flow/backend.mk:383: final-checks] Error 1

4. Release
==========

``make release`` then ran ``signoff run --release`` on run 26's final
database in 26 minutes, and its record check compared the figures with
``runs/signoff.csv``, which run 25 wrote.

.. code-block:: text

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS salvia_pcl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

5. Not checked
==============

The SRAM advance at FF stays open in ``signoff/pending``, and run 27's
trial on it was not built into this run. The spare cells were not used by
any change. The run was made on one machine at one thread count, so its
equality with run 25 shows that the flow repeats there, not across
machines or thread counts.
