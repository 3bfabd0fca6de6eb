==================================================
Run 31: release 1.2, run of record
==================================================

1. Cause of run 29's slew miss
==============================

Run 29 failed sign-off on six pins of two nets over the 320 ps Liberty
slew at SS. Each net was made by the ECO's setup session, a BUFx2 wire
buffer at one end of a span of about 141 um with five loads. The ECO route
laid the failing net 173 um long (M3 51 um, M4 39 um, M5 44 um, M7 27 um),
and the flow's extraction of the final database read the same 362.45 ps
at ``_90283_/A1`` as sign-off did.

The repair sessions take their parasitics from the routed extraction, and
a net that the resizer makes in a session has none there. The resizer
therefore passes its slew however long the net is. The probes below were
run on run 29's databases.

.. code-block:: text

   net20446 _90283_/A1 slew 272.548920     global route estimate, before the ECO route
   net20446 _90283_/A1 slew 362.447418     flow extraction of the final database
   _90283_/A1    320.00  362.45  -42.45 (VIOLATED)

Commit 3e04a81 had raised the session's slew margin to 20%. Run again on
run 29's route, the setup session buffered 77 nets with 102 buffers, and 22
of the new nets still spanned more than 100 um, the longest 150 um. One
of them, ``net20519``, had a BUFx2 at one end of a 136 um span and read
286.8 ps on the global route estimate, more than the failing net's
272.5 ps. A signal wire resistance and capacitance raised by 20% and 35%
in the session changed none of its 102 buffers, so the margin does not
reach the new nets.

A stronger driver does not help either. The next table gives the slew at
the failing net's far pin on run 29's final extraction with other masters
in place of the BUFx2.

==================== ===============
Driver               ``_90283_/A1``
==================== ===============
BUFx2, LVT           362.4 ps
BUFx2, SLVT          337.6 ps
BUFx4f, LVT          287.1 ps
BUFx6f, LVT          265.9 ps
==================== ===============

About 250 ps of the slew comes from the wire itself, so the net had to be
cut.

2. Fix
======

Commit 7a6ec66 cuts every net that the setup session makes or edits to at
most 80 um from its driver (``ECO_MAX_WIRE_LENGTH``). Each pass of the
resizer's design repair is followed by a second pass with that length
limit, with every net whose pins the session left unchanged held by
``dont_touch``. The 20% margin and the swap stage's SLVT swap stay.

On run 29's route the setup session then added 38 buffers in 34 nets after
the first repair and 8 in 6 nets after the port buffers. Two new nets
still span more than 100 um, 113 and 106 um, each with its driver inside
the span and no load more than 84 um from it. On the global route estimate
these two read 159.6 and 129.2 ps, every new net stayed under 230 ps, and
the session's own setup slack was +26.7 ps.

Run 30, started at 482021a with the 20% margin alone, was stopped in global
placement once the probe had found ``net20519``.

3. Run
======

Run 31 is ``make signoff`` in a fresh clone of commit 7a6ec66 with an
empty build folder, at 8 threads, started once and not stopped. It took
3 h 51 min. The global and detailed route databases are byte for byte
those of run 29, and the ECO's setup session made the same 174 cells as
the probe of section 2. The ECO route took three attempts, the first two
stopping at DRT-1231 on the SI pins of ``u_control.u_apb.mirror_q[18]``
and ``u_lookup.trail_9[22]``, as in run 29. The swap stage found no net
over the slew limit at SS in ``func`` or ``mbist`` and made one swap.

4. Result
=========

Sign-off ended SIGNOFF PASS with 28 checks passed.

.. code-block:: text

   PASS  electrical   25 of 25 items passed, 650 s
   PASS  slack        72 of 72 items passed, 653 s
   SIGNOFF PASS salvia_pcl: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The worst slew at SS was 287.0 ps at ``_93643_/A2``, one of 81 loads of a
BUFx6f that the placement stage's repair added and the ECO left alone (it
is in run 29's layout as well). The figures are given in
the next table beside run 29's.

=================================== =================== ===================
Figure                              Run 29              Run 31
=================================== =================== ===================
Slew at SS, worst pin               362.5 ps, 6 over    287.0 ps, none over
Setup WNS, func at SS               +20.7 ps            +7.8 ps
Setup WNS, mbist at SS              +20.7 ps            +24.6 ps
Hold WNS, worst                     +17.7 ps (FF)       +16.4 ps (FF)
Clock-pin slew at TT                27.8 ps             27.7 ps
Cell area                           7,117.5 um2         7,128.0 um2
Wire length                         868,851 um          868,824 um
Power, workload, TT, func           121.9 mW            121.9 mW
ECO setup session, cells added      47                  174
=================================== =================== ===================

The setup and hold figures are estimates, since the SRAM macros have a
typical Liberty only. The worst setup path in ``func`` now ends at bank 3's
write data pin ``wd_in[45]``, from the write buffer, where the swap stage
had read +6.9 ps before its one swap and +13.9 ps after it. Sign-off read
+7.8 ps.

The static IR drop passed 3% on every rail in all eight analyses. The next
table gives the drop of each rail, VDD and then VSS.

=============== ========== ================= =================
Mode            Corner     Centred           Worst offset
=============== ========== ================= =================
func            SS         1.77%, 1.16%      2.62%, 1.66%
mbist           SS         1.73%, 1.15%      2.60%, 1.61%
func            TT         1.52%, 0.99%      2.15%, 1.44%
mbist           TT         1.47%, 0.94%      2.14%, 1.38%
=============== ========== ================= =================

5. Own checks
=============

The own checks ran after sign-off, and ``make signoff`` ended with exit
status 2 on the SRAM advance at FF alone. The next table gives their
results.

=================================== ==========================================
Own check                           Run 31
=================================== ==========================================
Four-state reset simulation         pass, 2,000 samples, none unknown
Scan shift, final netlist           pass, 16 chains, 4,008 flops
Scan capture, final netlist         pass, 17.1 min, 444 of 491 table input bits seen
Scan capture, failing inputs        each of the four fails as it should
Floorplan                           pass, utilization 57.9%
Threshold voltage                   pass, SLVT 0.1%
Scan                                pass, 47 spare flops tied off, chains 250 and 251
Clock, skew and insertion at SS     pass, 39.4 ps and 346.1 ps
Hand-off views and pin-order file   ``make handoff-check`` passed, 289 pins as laid out
Clock, SRAM advance at SS           pass, 66.4 to 156.0 ps over the modes
Clock, SRAM advance at FF           fail, 15.6 ps at bank 4 (func), 14.4 to 27.1 ps over the modes
=================================== ==========================================

The pin-order file that the run wrote equals the committed copy byte for
byte. The capture simulation saw the same 444 table input bits as in run
29, since the flop order and the seed are the same. The cause, the slot
flags of its random bases, is given in the README's weaknesses.

6. Release
==========

``make release`` ran on run 31's final database in the same checkout,
with the run's sign-off record as ``runs/signoff.csv``, and passed in
17 min.

.. code-block:: text

   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS salvia_pcl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.2 is therefore made. Its design, flow and constraint files are
those of 7a6ec66, and the commit that follows adds only this record, the
sign-off record, the layout picture and the documents.

7. Not checked
==============

The length limit was judged on run 29's route by the global route
estimate and then by this run's sign-off. The ECO's hold and retiming
sessions make nets as well, with the same missing parasitics, and no limit
is applied to them. In this run their nets passed sign-off's slew check.
The 8-cycle bound of interface section 8.2 on the fall of busy is not
tested, and the status bench finds the end of an initialization from its
nominal 2,050 cycles. Sign-off's release run does not count the status
bench. The SRAM advance at FF stays open in ``signoff/pending``. The run
was made on one machine at one thread count.
