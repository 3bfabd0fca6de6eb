==============================================
Run 24: make signoff with spares and capture
==============================================

1. Run
======

Run 24 is ``make signoff`` in a fresh clone of commit dbfe649 with an empty
build folder. Against release 1.0 it adds the spare cell stage after global
placement, the scan capture simulation and its failing inputs in the
sign-off recipe, the split of global from detailed routing, and the
``TREE_SRAM_TAP`` setting at its default, the branch from the port, which
rebuilds release 1.0's clock tree byte for byte from the same placement.

The spare stage placed 49 groups of eight cells, 392 cells of 45.0 um2,
with the nearest group 7.4 to 34.4 um away (median 20.0 um). The clock tree
stage's check read the same figures as run 22: skew 46.0 ps and insertion
349.0 ps at SS, SRAM advance 83.3 to 164.7 ps at SS and 27.0 ps at bank 4
at FF, on placement parasitics. Global route ended with no overflow and
the detailed route with no violation after 49 minutes (peak 30.0 GB).

2. ECO
======

The post-route repair added the cells given in the next table, session by
session, beside those of run 22. Hold cells stand on a macro input pin
when their output reaches one through buffers, inverters and the collar's
muxes within six cells (``scripts/hold_cells.py``).

=============================== =========== ===========
Session                         Run 22      Run 24
=============================== =========== ===========
Setup, func at SS               38          37
Hold, func at FF                1,311       1,278
Hold, func at SS                1           0
Hold, mbist at FF               34          39
Hold, capture legs at SS        118         32
Hold, capture legs at FF        77          56
Hold, shift and mbist at SS     0           0
Retiming, func and mbist        0           0
Hold cells on macro input pins  33 of 1,541 40 of 1,405
Setup WNS at SS after the hold  -9.1 ps     -1.8 ps
sessions, before retiming
=============================== =========== ===========

Most of the hold repair at FF is on paths that end at registers, and 40 of
the 1,405 cells reach a macro input pin. The retiming session took setup
at SS back to +25.1 ps on the session's own estimate, as in run 22.

The first ECO route stopped at iteration 2 with DRT-1231 on the scan enable
pin of ``u_control.u_apb.mirror_q[98]``. The flow rerouted that net, as it
was written to, and the second route stalled at 276 markers from iteration
3 to 64: 129 shorts, 105 metal spacing and 42 end-of-line and cut markers
on 286 nets spread over the die. ``make signoff`` stopped there. The ECO
route step then gained up to three cleanup rounds, which reroute the nets
at the remaining markers (commit e8bec05), and ``make signoff`` went on in
the same folder from the ECO stage, whose stamp the change renewed. The
ECO sessions added the same cells again.

3. Result
=========

The restarted run repeated the ECO exactly: the same cells in every
session, the same DRT-1231 at iteration 2 and the same stall at 276
markers. The first cleanup round rerouted the 286 nets at the markers,
and its route ended at the same 276 markers in the same places, so the
markers do not depend on those nets' wires. The ones read so far lie on
pins of hold buffers that the hold session at FF added (``hold20385``,
``hold20603``, ``hold21209`` and ``hold21440``, each a BUFx2 beside a scan
flop or a scan enable buffer), and a short to VDD on M3 at x = 137.607 um
lies on ``net21131``, from ``hold21209`` to the SI pin of
``write_buffer_q[39]``. Run 22 placed 1,311 hold cells in the same session
and routed clean, so the spare cells, which are new in this run and
dont_touch, are the first suspect, through the placement of the hold
cells around them. That was not checked.

With the second and third cleanup rounds the run cannot end before this
record is written. If they end as the first did, the ECO route step stops
with the markers, and run 24 produces no final database, no sign-off
verdict and no own-check result. It is not a run of record, and release
1.1 is not made.

4. Not checked
==============

No final database of run 24 exists, so none of sign-off's checks, the own
checks (clock in four modes, scan shift, scan capture, four-state reset,
floorplan, scan, VT), the IR runs or the hand-off views ran on a layout
with spare cells. The spare cells' effect on the ECO's placement was not
examined beyond the four markers above.
