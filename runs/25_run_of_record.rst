==================================================
Run 25: ECO route in fresh sessions, swap stage
==================================================

1. Run
======

Run 25 is ``make signoff`` in a fresh clone of commit 745d6b8 with an empty
build folder. Against run 24 it changes only the ECO route step, which now
runs each attempt in an OpenROAD session of its own. The stages from
synthesis to the ECO's repair sessions repeated run 24 exactly: 49 spare
groups of 392 cells, the same clock tree check, the same global route
figures (setup WNS +1.6 ps at SS on global route parasitics, no overflow)
and a detailed route ending at 0 violations after 69 minutes (peak 31.0 GB,
on this machine 21 minutes slower than run 22's).

The run was stopped and restarted three times, each time from the stage
that a commit changed, in the same build folder. The changes and the
stages they redid are given in the next table.

=========== ============================================== ====================
Commit      Change                                         Stages redone
=========== ============================================== ====================
745d6b8     start, empty build folder                      all
5e65ddb     scan capture simulation leaves the spare       none (read by the
            flops out (the checkout was moved forward      final checks, not
            before the final checks)                       yet reached)
510b7fc     the ECO route loop keeps the attempt's exit    ECO to the end
            status under make's ``-e`` shell
d58bf02     threshold swap stage after the ECO route       swap to the end
09d9296     the swap stage applies its swaps outside the   swap to the end
            resizer, which had removed two nets' wires
=========== ============================================== ====================

The stages before the ECO were therefore made once, at 745d6b8, and their
inputs are equal in content at 09d9296, which the stamps confirmed by not
redoing them. The run is not a ``make signoff`` from an empty folder at the
final commit, and the record says so wherever it gives a figure.

2. ECO route
============

The ECO sessions added the same cells as run 24, session by session (next
table). Hold cells stand on a macro input pin when their output reaches one
through buffers, inverters and the collar's muxes within six cells
(``scripts/hold_cells.py`` on ``5_3_eco.odb`` against ``5_route.odb``).

=============================== =========== =========== ===========
Session                         Run 22      Run 24      Run 25
=============================== =========== =========== ===========
Setup, func at SS               38          37          37
Hold, func at FF                1,311       1,278       1,278
Hold, func at SS                1           0           0
Hold, mbist at FF               34          39          39
Hold, capture legs at SS        118         32          32
Hold, capture legs at FF        77          56          56
Hold, shift and mbist at SS     0           0           0
Retiming, func and mbist        0           0           0
Hold cells on macro input pins  33 of 1,541 40 of 1,405 40 of 1,405
Setup WNS at SS after the hold  -9.1 ps     -1.8 ps     -1.8 ps
sessions, before retiming
=============================== =========== =========== ===========

The first route attempt stopped in iteration 2 with DRT-1231, as in run
24, on the scan enable pin of ``u_control.u_apb.mirror_q[98]``. The
violation count at that point was 276, the same as run 24's stall, so the
276 markers of run 24 were the normal count of that iteration and not a
layout fault. What failed in run 24 was the second ``detailed_route`` in
the same session. Here the attempt listed the pin's net,
``scan_enable_leaf_3_4_net``, and exited, and the second attempt read the
unrouted ECO database afresh with that net's wire removed.

.. code-block:: text

   [ERROR DRT-1231] Pin u_control.u_apb.mirror_q\[98\]$_SDFF_PP0_/SE does not have access point
   eco: detailed route stopped at DRT-1231, next attempt reroutes 1 more entries
   eco: route attempt 2, 1 entries from earlier attempts, 1 wires removed
   eco: 2967 nets to route, 0 without guides
       Completing 100% with 2824 violations.
       Completing 100% with 307 violations.
       Completing 100% with 242 violations.
       Completing 100% with 4 violations.
       Completing 100% with 0 violations.
   eco: 0 routing violations

The second attempt took 29 minutes (peak 30.9 GB). The first time round,
make's ``-eo pipefail`` shell ended the recipe at the first attempt's
status 3 instead of starting the next one. Commit 510b7fc keeps the status,
and the ECO stage ran again from its start.

3. Setup after the ECO route
============================

The flow's check of the hand-off views, which times the final netlist and
parasitics in OpenSTA with each mode's SDC, read func setup at SS as
-2.6 ps, from ``write_buffer_q[136]`` to bank 9's ``wd_in[136]``. The ECO's
retiming session had read +25.1 ps, on the parasitics of the routed
database before the ECO's edits. The ECO's own report on the fresh
extraction, under the flow SDC, read -25.2 ps on a path to bank 12's
``candidate_parity_error``, which the mode SDCs do not time at one cycle.

The fix is a stage of its own after the ECO route (``flow/vt_swap.tcl``,
commit d58bf02). It reads the ECO route's extraction, repairs setup at SS
in func and mbist with threshold swaps only, and then reads hold at FF in
all four modes. The RVT and LVT layouts of a cell differ only in their
implant layers, so a swap keeps every pin and wire. On this run's routed
database the stage made one swap, given with its effect in the next
table.

========================= =============== ===============
Figure                    Before the swap After the swap
========================= =============== ===============
Setup WNS, func at SS     -2.6 ps         +16.8 ps
Setup WNS, mbist at SS    +30.3 ps        +30.3 ps
Hold WNS at FF, func      +8.9 ps         +8.9 ps
Hold WNS at FF, other     +8.8 ps         +8.8 ps
modes
Cells changed             none            ``place13264``, BUFx5 RVT to LVT
========================= =============== ===============

4. Sign-off
===========

The first sign-off pass, at d58bf02, ended as follows.

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 735 s
           fail opens: 2 of 68092 nets open: net13187 (place13265/Y on M1 at 188.685 155.754 um does not reach place13262/A), net13186 (_90459_/A1 on M1 at 177.048 328.518 um does not reach _93218_/A2)
   FAIL  parasitics   0 of 3 items passed, 889 s
   PASS  slack        72 of 72 items passed, 892 s
   FAIL  routing      5 of 6 items passed, 1635 s
   SIGNOFF FAIL salvia_pcl (not signed off): 25 passed; failed: routing, lvs, parasitics; not applicable: frozen, antenna, rebuilt, levels, faults, record

The two open nets are the input and output nets of ``place13264``, the one
swapped cell. Both had wires in ``5_eco.odb`` and none in the swap stage's
database. The resizer's swap marks the cell's nets for the global router,
and their wires went with it. Every other check passed, with setup WNS
+16.8 ps and hold WNS +8.8 ps recorded. Commit 09d9296 has the resizer
session only list its swaps and applies them with ``flow/vt_apply.py`` in
a database that no tool watches, which fails the stage if a swapped cell's
net loses its wire. On the same database it made the same swap and both
nets kept their wires.

The second pass, at 09d9296, redid the swap stage, the final database, the
views and sign-off. The swap stage made the same swap, and both of the
cell's nets kept their wires.

.. code-block:: text

   vt_apply: place13264 BUFx5_ASAP7_75t_R -> BUFx5_ASAP7_75t_L, 2 nets keep their wires
   PASS  lvs          7 of 7 items passed, 592 s
   PASS  routing      6 of 6 items passed, 1717 s
   SIGNOFF PASS salvia_pcl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures of the second pass are given in the next table beside
those of run 22, the run of record of release 1.0.

=================================== =================== ===================
Figure                              Run 22              Run 25
=================================== =================== ===================
Setup WNS, func and mbist, SS       +2.5 ps             +16.8 ps
Hold WNS, worst                     +10.9 ps            +8.8 ps
Clock-pin slew at TT                30.7 ps             28.9 ps
Cell area                           7,072.2 um2         7,111.9 um2
Utilization                         57.9%               57.9%
Wire length                         871 mm              871 mm
Power, workload, TT, func           121.8 mW            121.8 mW
=================================== =================== ===================

The static drop of each IR run is given in the next table. The SS rows are
taken against SS's 0.63 V supply.

=============== ======= ======= =============== ===============
Bumps           Mode    Corner  VDD             VSS
=============== ======= ======= =============== ===============
Centred         func    TT      1.50%           1.02%
Centred         mbist   TT      1.48%           0.94%
Centred         func    SS      1.74%           1.16%
Worst offset    func    TT      2.14%           1.44%
Worst offset    mbist   TT      2.13%           1.39%
Worst offset    func    SS      2.61%           1.66%
=============== ======= ======= =============== ===============

The own checks ran after sign-off. Every one passed except the clock
check, which failed only on the SRAM advance at FF, as in run 22.

=================================== ==========================================
Own check                           Run 25
=================================== ==========================================
Four-state reset simulation         pass, 2,000 samples, none unknown
Scan shift, final netlist           pass, 16 chains, 4,001 flops
Scan capture, final netlist         pass, 15.4 min, every count as in run 22
Floorplan                           pass, utilization 57.9%
Threshold voltage                   pass, SLVT 0.1%
Scan                                pass, 49 spare flops tied off, chains 250 and 251
Clock, skew and insertion at SS     pass, 54.2 ps and 331.9 ps
Clock, SRAM advance at SS           pass, 54.7 to 143.5 ps (func)
Clock, SRAM advance at FF           fail, 6.2 ps at bank 1 (func), 5.4 to 14.3 ps over the modes
Hand-off views                      ``make handoff-check`` passed
=================================== ==========================================

The views read 14.6 to 36.6 ps better in setup and 14.1 to 50.9 ps better
in hold at the ports than the flat netlist with its SPEF and SDC, against
15 to 51 ps in run 22.

5. Release
==========

``make release`` then ran ``signoff run --release`` on the same final
database, and its record check compared the figures with
``runs/signoff.csv``.

.. code-block:: text

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS salvia_pcl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

6. Not checked
==============

The stages up to the ECO were made at 745d6b8 and not again at the final
commit, so no ``make signoff`` from an empty folder at 09d9296 has run. The
spare cells were not used by any change, so this run does not show that a
metal-only fix can be wired with them. The swap stage's hold check reads
FF only, and the test modes' setup at SS after the swap was read by
sign-off alone. The SRAM advance at FF stays open in ``signoff/pending``.
