==============================================
Run 10: make signoff from a clean checkout
==============================================

1. Run
======

The repository was cloned at commit dcc4a65 into an empty folder and built
with ``make route`` from synthesis on 8 threads. The build was stopped at
the clock tree step and restarted at commit 8c69b78 (SRAM advance target
135 ps); the stages before it were unchanged and were kept by their content
stamps. ``make signoff`` at
commit 59772f3 then ran the new post-route ECO stage, the final database,
GDS and views, and ``signoff run`` on the result. From the clock tree to the routed
database took 71 minutes, most of it in the detailed route (about 28 GB).
The ECO's incremental route took 44 minutes and peaked at 29.8 GB, because
its first iterations still visit the whole die.

The make recipe stopped after the command's failing verdict, because the
shell runs with ``-e``, so the IR runs in mbist and at SS and the own checks
were run afterwards on a copy of this database, with the same commands
(``-D layout=`` pointing at the copy). The recipe was corrected in 7089770.

2. Results
==========

The verdict was SIGNOFF FAIL with 22 checks passed, slack open and routing,
IR, clocks, electrical and record failed. The routing and IR failures were
only pending rows with nothing left under them: the 11 M4 faults of run 08
are gone (0 router violations, drc 0), and the VSS drop is within the
limit. The table below compares the main figures with run 08.

================================ ============== ==============
Figure                           Run 08         Run 10
================================ ============== ==============
Setup WNS, func and mbist, SS    -68.7 ps       -5.7 ps (1 endpoint)
Hold WNS, worst                  -41.3 ps (FF)  -32.7 ps (SS, shift, capture)
Hold WNS, func and mbist         -32.3 ps       +4.3 ps
Slew violations (Liberty)        130 pins       none
Port skew                        58.8 ps        40.1 ps (limit 50)
Clock-pin slew at TT             40.6 ps        82.1 ps (limit 60)
Router violations                11             0
IR drop VSS, func, TT            4.96%          2.18%
IR drop VSS, mbist, TT           not run        2.16% (VDD 1.59%)
IR drop VSS, func, SS            not run        2.67% (VDD 1.82%)
Power, workload, TT              121.1 mW       119.7 mW (macros 98.9)
Power, MBIST window, TT          not run        117.2 mW
Wire length                      945 mm         855 mm
Utilization                      58.3%          57.7%
Own clock script, clk at SS      245 ps skew    69.3 ps skew
                                 541 ps mean    419.6 ps mean
SRAM advance at FF               -116 to 28 ps  27.7 to 103.3 ps
================================ ============== ==============

Before the ECO, the routed database missed setup by 51.4 ps on 10
endpoints at SS in func and had 15 slew violations, both on long wires in
the reduction driven by small gates. The ECO's setup session reached +10.9
ps in its own view, and the final database kept one miss::

    setup/func/SS: -0.005714 ns, u_lookup.gen_bank[0].u_bank.candidate_priority[2]$_DFF_P_/QN
      to u_lookup.u_reduce.group_action[13]$_DFF_P_/D; 1 of 12475 endpoints miss

The ECO repaired hold at FF only, and sign-off found scan_in paths that
miss hold at SS and TT in shift and capture::

    hold/shift/SS: -0.032671 ns, scan_in[1] to u_control.u_apb.read_data_q[1]$_SDFFE_PP0P_/SI;
      5 of 12511 endpoints miss

The electrical check found 19 scan ports meeting a flop or a scan_out gate
with no buffer between. Run 08 passed this item; which stage had buffered
those ports then was not established.

3. Fixes for the next run
=========================

The ECO now keeps 25 ps of setup margin, repairs hold at SS as well as at FF
in every mode, and buffers every bare port inside the incremental route's
bracket (commit 7089770). The clock-pin slew at TT stays open: the leaf
buffer of the west key registers drives a long wire, and no stage of the
flow judges clock slew at TT.

4. Own checks
=============

The scan shift simulation passed on the routed netlist (16 chains, 4,001
flops, 64,271 scan_out values). The clock script failed its own skew limit
(69.3 ps against 60), its insertion limit (419.6 ps against 350) and the
SRAM advance at FF at one macro (bank 5, 27.7 ps against 30). The reset
simulation and the floorplan, threshold voltage and scan checks were not
run on this database.
