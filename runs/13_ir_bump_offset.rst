==================================================
Run 13: IR drop with the bump lattices moved
==================================================

1. Runs
=======

The static drop of run 11 assumed one bump map, the combined 50 um array
centred on the die. The chip may place either rail's lattice anywhere within
one pitch of that, so the feed point script now takes an offset for each
rail (``--offset-vdd DX DY`` and ``--offset-vss DX DY`` in um), and a moved
lattice keeps every pad that still fits on the die. With no offset it writes
the committed feed points unchanged.

All runs judged run 11's final database (commit 9edb149) with ``signoff run
--only power,ir -D layout=FOLDER``, each from a copy of the configuration
that included its own feed point file. A first set of runs in func at TT
moved both lattices by the same steps of 12.5 um. A further run moved VDD
by (12.5, 30.5) um and VSS by (12.5, 5.5) um, which puts each rail's top
bump row just beyond the die's north edge, where its pads no longer fit.
The worst offsets found were then run in mbist and at SS.

2. Cause
========

The drop misses the specification's 3% when no bump of a rail lies over the
north row of banks. At the VSS offset (12.5, 12.5) um the top VSS row sits
at y = 301 um, and the north row of banks (y = 303 to 350 um) is fed from
below. The report lines were::

    fail drop/VSS: 4.4754 % (at most 3), 31.3 mV at wire15561 (177.444, 338.04)
    fail drop/VDD: 3.5089 % (at most 3), 24.6 mV at u_lookup.gen_bank[5].u_bank.u_ram.u_macro (217.033, 326.304)

The second line is VDD with its top row off the die. The drop maps from the solver's voltage
files peak in the north row of the bank array, over bank 5 and in the
channel between banks 4 and 5, where ``wire15561`` (BUFx24, 38 uW) sits.

The grid leaves that row badly joined. The banks' macro grid in the flow
has M8 and M9 straps of its own, and pdngen removes the core grid's straps
on those layers over each bank and its 1 um halo. Over the bank array M8
and M9 are therefore islands, one per macro, and each reaches the rest of
the grid only through the 0.544 um M7 straps and the M6 rails. The VSS
islands cover y = 208 to 243, 267 to 290 and 315 to 349 um, with gaps of
24 um between the bank rows, and the VSS strap at x = 142.2 um is missing
over banks 4, 6 and 10 because it falls on the abutting halos of two
banks. Bump pads over these gaps have no strap of their rail under them.
When the banks' grid was first made, its straps were twice as dense as the
core's (10.8 against 21.6 um). Since run 09 both are 2 um at 10.8 um, so
the banks' straps add nothing but the cuts.

3. Grid change
==============

The banks' macro grid keeps its M5 straps and their connections, and loses
its M8 and M9 straps and the M7 to M8 and M8 to M9 connections. The core's
straps then run unbroken over the whole die, at 10.8 um on both layers.
The bank macros obstruct only M1 to M4, so nothing stops them.

The change was tried on a copy of the final database, whose grid was
removed and rebuilt with ``pdngen``. A rebuild with run 11's grid
definitions reproduced all 166,458 supply shapes and vias of the database
exactly. The rebuild without the banks' M8 and M9 changed only M8, M9,
their vias and the supply pins, apart from 12 VSS M7 straps over the banks
that now end 0.6 um lower. Every pad then has a strap of its rail under it
at every offset tried. The committed feed points no longer fit the new
straps (76 VDD and 30 VSS points off them), so the feed point file was
written again, with no offset, from the rebuilt database. Its M8 and M9
depend only on the grid definitions and the macros, so the CI check on the
next floorplan database should find it in place.

4. Results
==========

The next table gives the search in func at TT on run 11's grid, with both
lattices moved by the same offset from the centred array, and in its last
row by the offsets that put each rail's top row off the die. Each rail's
drop depends only on its own lattice, and every VDD pad had a VDD strap
under it.

================== ========= ========= ==================================
Offset (um)        VDD       VSS       VSS pads with no strap under them
================== ========= ========= ==================================
(0, 0)             1.70%     2.18%     3 of 28
(0, 12.5)          1.58%     3.03%     2 of 24
(12.5, 12.5)       2.42%     4.48%     6 of 24
(25, 12.5)         1.97%     4.24%     8 of 30
(37.5, 12.5)       1.64%     3.24%     4 of 24
(25, 25)           1.98%     1.48%     none of 35
(12.5, 37.5)       2.96%     1.43%     none of 28
(25, 37.5)         2.42%     1.40%     none of 35
(0, 37.5)          1.84%     2.18%     3 of 28
(37.5, 37.5)       1.94%     2.32%     none of 28
Top row off die    3.51%     4.08%     none of 24
================== ========= ========= ==================================

The worst offsets were (12.5, 30.5) um for VDD and (12.5, 12.5) um for VSS
on run 11's grid, and the offsets that put the top row off the die for both
rails on the new grid. The table below gives each mode and corner with the
array centred and at each rail's worst offset, before and after the change.
The limit applies at TT.
The SS figures are recorded only. The workload drew 119.7 mW in func and
117.2 mW in the MBIST window at TT (115.9 and 113.8 mW at SS). Each run
folder is build/signoff_h2_NAME, and "run 11" marks the figures of run 11's
own IR runs on the same database.

=================== ======= ======= ========= ========= =================================
Grid, bump array    Mode    Corner  VDD       VSS       Run folder
=================== ======= ======= ========= ========= =================================
Run 11, centred     func    TT      1.70%     2.18%     func_tt_0_0
Run 11, centred     mbist   TT      1.59%     2.16%     run 11
Run 11, centred     func    SS      1.82%     2.67%     run 11
Run 11, centred     mbist   SS      1.72%     2.66%     mbist_ss_0_0
Run 11, worst       func    TT      3.51%     4.48%     func_tt_edge, func_tt_12.5_12.5
Run 11, worst       mbist   TT      3.50%     4.48%     mbist_tt_w2
Run 11, worst       func    SS      4.29%     5.26%     func_ss_w2
Run 11, worst       mbist   SS      4.27%     5.26%     mbist_ss_w2
New grid, centred   func    TT      1.26%     1.06%     cand_func_tt_0_0
New grid, centred   mbist   TT      1.26%     1.07%     cand_mbist_tt_0_0
New grid, centred   func    SS      1.33%     1.16%     cand_func_ss_0_0
New grid, centred   mbist   SS      1.34%     1.15%     cand_mbist_ss_0_0
New grid, worst     func    TT      2.38%     1.79%     cand_func_tt_edge
New grid, worst     mbist   TT      2.38%     1.80%     cand_mbist_tt_edge
New grid, worst     func    SS      2.71%     2.00%     cand_func_ss_edge
New grid, worst     mbist   SS      2.71%     2.01%     cand_mbist_ss_edge
=================== ======= ======= ========= ========= =================================

5. Not checked
==============

The new grid was not taken through DRC or LVS, and its figures come from
run 11's placement and wiring with only the supply grid rebuilt, not from a
layout built with the changed flow. The scratch session's
``check_power_grid`` found every shape of both nets connected, but the
sign-off command's grid check was not run on it. A first rebuild called
``pdngen -ripup`` alone, which removes the grid without building it again,
and the session's grid check then found no VDD terminals. The rebuild that
was used ran ``pdngen`` after the rip-up.

The search moved the lattices in steps of 12.5 um and covered 10 of the 16
steps in func at TT (offsets (0, 25), (12.5, 0), (12.5, 25), (25, 0),
(37.5, 0) and (37.5, 25) were not run), together with the two offsets that
put a top row off the die. Offsets between the steps were not tried, so a
slightly worse position may exist. On the new grid only the centred array,
the pair (12.5, 37.5) for VDD and (12.5, 12.5) for VSS, and the top row
offsets were run. The regenerated feed point file has not been checked
against a floorplan database built with the changed flow. The feed point
model is unchanged. A pad counts only where
it lies wholly on the die, and a pad with no strap of its rail under it is
joined to the nearest one.
