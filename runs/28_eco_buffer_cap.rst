==================================================
Run 28: hold repair stopped at the buffer cap
==================================================

1. Run
======

Run 28 is ``make signoff`` in a fresh clone of commit 8271ff6 with an empty
build folder, at 8 threads. It was meant as release 1.2's run of record and
carried the status path RTL of commit dcd3c0b, the capture constraint on
``scan_en``, the IR runs at SS and the pin-order check. It stopped after
1 h 17 min in the post-route ECO, and nothing after the ECO ran.

2. Result
=========

The stages up to the detailed route ran as planned. The clock tree read
setup -1.1 ps and hold -57.3 ps at its stage, global route -0.5 ps and
-80.4 ps after its repair, with no overflow, and the detailed route ended
with no violation and 863,862 um of wire. The ECO's setup session took func
setup at SS to +28.0 ps in its own view, and the hold sessions at SS
passed. The hold session of func at FF then stopped with an error.

.. code-block:: text

   5_3_eco_hold_func_fast_before: clk   setup WNS    295.3 ps  TNS        0.0 ps      0 failing  hold WNS     5.2 ps
   eco: func has 1230 hold endpoints below 20 ps
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 722 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   Error: eco.tcl, 553 RSZ-0060

The session repairs hold up to a margin of 20 ps, and with the worst
endpoint at +5.2 ps it had 1,230 endpoints to lift. Runs 22 and 24 added
1,311 and 1,278 buffers in the same session. The session caps the buffers
at 1% of the instances, here 722, and the resizer ends the session with an
error when it reaches the cap, so the stage failed with the worst endpoint
at +17.9 ps.

3. Fix
======

Commit 563a93d raises the cap of the hold and retiming sessions to 3% of
the instances, about 2,200 buffers, and changes nothing else. The
threshold of the repair, its margin and the order of the sessions stay as
they were. The ECO sessions then ran again on run 28's routed database with
the new cap, at 4 threads, and were stopped before the ECO route. The next
table gives the sessions that differ between the two.

=================================== ==================== ====================
Session                             Cap 1% (run 28)      Cap 3%, same route
=================================== ==================== ====================
Hold, func at FF                    722 buffers, error   1,207 buffers
Worst hold after that session, FF   +17.9 ps             +20.0 ps
Hold, mbist at FF                   not run              8 buffers
Hold, capture legs at FF            not run              25 buffers
Retiming, func setup at SS          not run              -4.3 to +25.3 ps
=================================== ==================== ====================

Run 29 then ran from an empty build folder at a commit with the new cap,
and its func session at FF added the same 1,207 buffers.

4. Not checked
==============

The cap was the same in runs 22 to 26, which added more buffers than 722
in this session and did not stop. Why the resizer counted differently
there was not examined. The stages after the ECO did not run in run 28.
