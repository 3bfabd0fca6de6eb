==============================================
Run 11: corrected ECO and sign-off OPEN
==============================================

1. Run
======

Run 11 used the clone of run 10. At commit 7089770 ``make finish views``
reran the ECO stage from run 10's routed database, which its content stamps
kept, and then the final database, GDS and views. The sign-off command ran
with ``--record``, and the IR runs in mbist and at SS and the own checks ran
as ``make signoff`` runs them, each by hand after the first sign-off attempt
failed.

That attempt found every port buffer on a scan_out port wired into a loop.
The ECO left each scan_out port on a new net and the old net, still named
after the port, on the scan_out gate. The Verilog writer names a port's net
after the port, so the netlist joined gate and buffer into one driver loop,
and structure, equiv, rtl and gatesim failed::

    fail drivers: 16 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], ...
    fail final/test=workload: ... ERROR 80.000 ns [workload] scan_out is 8a50 with scan_en 0

The final step now gives each port's net the port's name before it writes
anything (commit 9edb149), and only the finish stage and sign-off were run
again. The ECO stage and its routed database were not changed.

2. ECO
======

The ECO's sessions are listed below with their report lines. Each session
times one mode at one corner on the routed database's extraction.

================================ ============================== ==============
Session                          Before                         Edit
================================ ============================== ==============
func, SS: slew and setup         setup -51.4 ps, 15 slew pins   12 slew buffers, 73 resizes (71 Vt), 23 port buffers
capture, SS: hold                hold -30.8 ps                  72 hold buffers
shift, SS: hold                  hold -6.1 ps                   8 hold buffers
func and mbist, SS: hold         hold +5.1 ps                   none
capture, FF: hold                below 5 ps at 76 endpoints     73 hold buffers
shift, FF: hold                  hold +3.1 ps                   1 hold buffer
func and mbist, FF: hold         hold +5.1 ps                   none
================================ ============================== ==============

The setup session's own view reached +27.2 ps. After the capture session at
SS it read +4.5 ps, because hold buffers in capture sit on paths that func
also times. The incremental route of 581 nets ended with no violation after
33 minutes (peak 29.9 GB).

3. Results
==========

The verdict was SIGNOFF OPEN: 26 checks passed, and clocks is open on its
pending row. The table below gives the main figures against run 10.

================================ ============== ==============
Figure                           Run 10         Run 11
================================ ============== ==============
Setup WNS, func, SS              -5.7 ps        +3.3 ps
Setup WNS, mbist, SS             -5.7 ps        +26.7 ps
Hold WNS, worst                  -32.7 ps       +3.9 ps (func, FF)
Ports without a buffer           19             none
Port skew (limit 50)             40.1 ps        39.9 ps
Clock-pin slew at TT (limit 60)  82.1 ps        82.1 ps (open)
Router violations, DRC           0, 0           0, 0
IR drop, func, TT                VSS 2.18%      VDD 1.70%, VSS 2.18%
IR drop, mbist, TT               VSS 2.16%      VDD 1.59%, VSS 2.16%
IR drop, func, SS (recorded)     VSS 2.67%      VDD 1.82%, VSS 2.67%
Power, workload, TT              119.7 mW       119.7 mW (macros 98.9)
Power, MBIST window, TT          117.2 mW       117.2 mW
Placed cells, cell area          61,964         62,014, 6,923 um2
Utilization                      57.7%          57.7%
================================ ============== ==============

The own checks on the final database gave these results. The scan shift
simulation and the four-state reset simulation passed, as did the
threshold voltage share (0% SLVT) and the scan check. The floorplan check
passed once filler and decap cells were left out of its utilization and
channel density (commit c60dc42). The clock script failed its
skew (69.3 ps against 60) and insertion (419.6 ps against 350) limits at SS
and the SRAM advance at FF at bank 5 (27.7 ps against 30 ps).

4. Open and not checked
=======================

The clock pin ``u_lookup.protocol_1[5]/CLK`` has 82.1 ps of slew at TT, where
sign-off limits ASAP7 clock pins to 60 ps; the flow builds and repairs the
tree at SS only. The SRAM advance of bank 5 at FF lies 2.3 ps under the
window, which read-path setup at SS does not need but the plan states. The
ECO's route was not repeated after the netlist fix, which changed only net
names. No further ECO round was run, and this database was not rebuilt
from a clean checkout after commit 7089770.
