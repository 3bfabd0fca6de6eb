==============================================
Run 14: hand-off views and their reading
==============================================

1. Run
======

Run 14 built the hand-off views from run 11's final database (commit
9edb149) with the new ``handoff`` and ``handoff-check`` targets of
``flow/views.mk`` and ``flow/views.tcl``, on commit 75e8eb9. The database,
GDS, netlists, parasitics and mode constraints of run 11 were copied into a
scratch build folder, which ``HANDOFF_FROM`` named, so that no stage of the
flow ran again::

    make -j4 handoff handoff-check BUILD_DIR=build/views_h3 HANDOFF_FROM=build/views_h3/source THREADS=1

The views took 49 s and the views with their reading 1 min 59 s from an
empty folder, in four jobs of one thread. One Liberty session took 39 s and
1.1 GB, one OpenSTA session 33 s and 0.8 GB, and the OpenROAD session that
reads the abstract and the Liberty views 3 s.

Until now the finish stage wrote the Liberty views at SS and FF and the
abstract next to the final database. The views now have a folder and a
target of their own, and a check that reads them as chip integration would.
The table below compares the two.

=========================== ================================ ====================================
Item                        Finish stage (run 11)            ``make handoff`` (run 14)
=========================== ================================ ====================================
Folder                      ``final/`` beside the database   ``handoff/``
Liberty corners             SS, FF                           SS, TT, FF, one session each
Parasitics                  slow, fast                       SS, TT, FF (one extraction)
Layout, pins table          beside the database, in final/   copied into the folder
Reading of the views        none                             ``make handoff-check``
=========================== ================================ ====================================

The SS and FF views equal run 11's slow and fast views line for line except
the library's name, and the abstract equals run 11's byte for byte. The TT
view is new. The kit has one set of extraction rules, so the SPEF of every
corner is the flow's one extraction of the final database.

2. Abstract, layout and Liberty
===============================

The OpenROAD session read the technology LEF, the abstract and the three
Liberty views, and the layout was opened in KLayout. Its report lines are
these::

    abstract  salvia_pcl  235.818 x 351.810 um  class BLOCK  289 signal pins  supplies VDD VSS
    abstract  pin shapes by layer  M5 119 M4 170 M9 57
    abstract  obstruction layers   LVTN LVTP M1 M2 M3 M4 M5 M6 M7 M8 M9 RVTN RVTP
    gds       salvia_pcl  235.818 x 351.810 um  153 cells
    liberty   SS  area 45357.0 um2  pins missing or turned against the abstract: none
    liberty   TT  area 45357.0 um2  pins missing or turned against the abstract: none
    liberty   FF  area 45357.0 um2  pins missing or turned against the abstract: none

The outline is the die of the Salvia-PCL integration notes, section 2. The
M9 shapes are the supply pins. The Liberty area is the sum of the cells and
macros.

The views are written from the func constraints, so the test ports have no
arcs. ``scan_in``, ``scan_en``, ``test_mode`` and ``scan_out`` are held by
case analysis in that mode, and ``apb_addr[1:0]`` reach no register.
``rst_n`` and ``presetn`` carry a setup arc only, because their hold is a
false path.

3. Port timing
==============

3.1 Method
----------

The block stood in an empty top with each port wired to a top port, zero
port delays and propagated clocks, so that each slack gave one Liberty arc.
The budgets of the Salvia-PCL interface, section 2, count from the mean clock
arrival at the registers, which the written SDC names as a reference pin
(``u_lookup.gen_key_copy[3].u_key_copy.key[90]$_DFF_P_/CLK`` for clk). The
late and early arrival L at that pin comes from the OpenSTA session of the
same corner. The margins against the budgets are then as follows, with the
func constraints' uncertainty of 30 ps for setup and 10 ps for hold.

============ ========================================================
Margin       Value
============ ========================================================
key setup    1000 - 30 - 400 - L(late) - setup arc
key hold     L(early) - 10 - hold arc
res setup    1000 - 30 - 450 + L(late) - longest clock to output
res hold     shortest clock to output - L(early) - 10
============ ========================================================

OpenSTA reads the reference pin the same way: at SS the flat setup slack of
``res_valid`` is 1000 - 30 - 450 + 449.0 - 798.5 = 170.5 ps.

3.2 Results
-----------

The table below gives the Liberty arcs, the margins that they give, and the
flat slack of the netlist with its SPEF and SDC in OpenSTA. All times are
in ps. No arc of these ports starts or ends at an SRAM pin: the count over
every register reached from the inputs and every register that drives an
output was 0 at each corner. The SRAM clock pins arrive between 258 and
383 ps at SS, inside the registers' spread of 221 to 487 ps, so the views'
clock tree paths do not rest on them either. None of these arcs is
therefore an estimate on account of the typical-only SRAM views.

======= ======== ============== ============== ================ ============== =======
Corner  Ports    L late/early   Liberty arcs   Margin, view     Slack, flat    SRAM
======= ======== ============== ============== ================ ============== =======
SS      key_*    449.0 / 393.4  54.2 / 294.8   66.8 / 88.6      50.5 / 43.7    no
SS      res_*    449.0 / 393.4  761.9 / 588.3  207.1 / 184.9    170.5 / 142.0  no
TT      key_*    339.5 / 298.2  5.6 / 235.4    224.9 / 52.8     209.5 / 23.6   no
TT      res_*    339.5 / 298.2  556.5 / 437.6  303.0 / 129.4    277.2 / 95.8   no
FF      key_*    277.2 / 244.0  -20.2 / 200.0  313.0 / 34.0     298.9 / 10.8   no
FF      res_*    277.2 / 244.0  443.7 / 350.0  353.5 / 96.0     333.0 / 68.4   no
======= ======== ============== ============== ================ ============== =======

For ``key_*`` the arcs are the worst setup and hold, for ``res_*`` the
longest and shortest clock to output at the 10 fF load. The APB ports keep
over 4 ns of setup at every corner. Their hold margin reads 110.9 ps
(inputs) and 173.5 ps (outputs) in the view at SS against 70.8 and
148.6 ps flat, and 42.3 and 100.3 ps against 29.7 and 82.4 ps at FF.

Every margin is met, but the views read 14 to 45 ps better than flat timing,
most at SS hold. write_timing_model sets the SDC's derates aside while it
builds the model, and writes one clock-to-output arc a pin from the late
path, which then serves hold too. The flat slack is the block's own figure.

4. Netlist, parasitics and SDC in OpenSTA
=========================================

The ``sta`` binary read the cell views, the netlist, the SPEF of the corner
and each mode's SDC, one corner and one mode a session. The SDCs read
without a warning. The taps, fillers and decaps have no Liberty and were
read as black boxes (Warning 198). The worst paths were these::

    mode      func     SS max  worst      3.3 ps  u_control.u_access.write_buffer_q[38]$_SDFF_PP0_/QN -> u_lookup.gen_bank[1].u_bank.u_ram.u_macro/wd_in[38]
    mode      func     FF min  worst      3.9 ps  u_control.u_access.count_q[1][2]$_SDFFCE_PN0P_/QN -> u_control.u_status_crossing.held_q[122]$_DFF_P_/D
    mode      mbist    SS max  worst     26.7 ps  u_lookup.slot_slice_6[2]$_DFF_P_/QN -> u_lookup.gen_bank[5].u_bank.candidate_priority[1]$_DFF_P_/D
    mode      shift    FF min  worst      5.3 ps  u_lookup.tag_5[5]$_DFF_P_/QN -> u_lookup.trail_6[33]$_DFF_P_/D
    mode      capture  FF min  worst      3.9 ps  u_control.u_access.count_q[1][2]$_SDFFCE_PN0P_/QN -> u_control.u_status_crossing.held_q[122]$_DFF_P_/D

Setup in func at SS (+3.3 ps), setup in mbist at SS (+26.7 ps) and the
worst hold (+3.9 ps in func at FF) equal run 11's sign-off figures. The
func setup path ends at an SRAM write-data pin, so that figure rests on the
typical SRAM view with its 10% derate and is an estimate.

5. Traps found
==============

With ideal clocks, OpenSTA takes a view's clock tree paths out of every arc,
and with several corners loaded it takes them from the first view read. In
one session with SS, TT and FF loaded and ideal clocks, ``res_valid`` left
13.4 ps after clk at FF, against 163.5 ps with FF alone. With propagated
clocks the three-corner session and the one-corner sessions agreed (FF
``res_valid`` slack 556.27 ps in both). The check therefore propagates the
clocks, and the integration notes should say so.

OpenROAD 26Q2 crashed (signal 11) on ``get_property`` of a path end once
another ``find_timing_paths`` had run, and ``sta`` crashed on a pin's
arrival property before timing had been updated. views.tcl reads each
slack at once and the arrivals after the first search.

6. Check of the check
=====================

An FF view was written in one session with SS and FF loaded, as the
sign-off command's closing notes warn. Its clock to output of
``res_valid`` at 1.44 fF was 728.9 ps, against 427.3 ps written alone and
731.6 ps at SS. The check step, run on
the views with that FF view in place, failed::

    fail      FF result: clock to output 741.8 ps is not shorter than at TT
    fail      FF apb_out: clock to output 524.4 ps is not shorter than at TT
    views     2 failures

The budgets alone did not catch it: the bad view raised the hold margin of
the result ports at FF from 96.0 to 319.9 ps.

7. Open and not checked
=======================

The views' optimism against flat timing (up to 44.9 ps of hold at SS) is
not corrected. A chip that times the block by its Liberty must add its own
on-chip variation to the block's arcs.

The abstract has no antenna values, so a chip's antenna check does not see
the gate area behind the block's pins. Only the layout's top cell and size
were compared; the GDS is run 11's, copied, and no DRC or LVS ran on it
here. The SRAM macros remain empty cells. No Liberty view was written for
the test modes, and the scan chain order is not among the views.

The sign-off command has no check of a block's own hand-off views beyond
``[[rebuilt]]``, which applies only once views are committed. No sign-off
ran in this run. ``make handoff`` was not run from a clean checkout, where
it first builds every stage.

The finish stage's timing reports take the first path group's worst path
as the worst: ``6_timing_func.txt`` gives 351.2 ps for func at SS (pclk),
where the block's worst is the +3.3 ps above.
