======================================================
Run 36: FIRST_ERROR order and the rise of tables_valid
======================================================

1. Case
=======

Two one-line changes to the RTL passed every test of ``make ci`` at commit
d00012c. The first drops the assignment of the port L2 source row to the
error trail in ``salvia_pcl_lookup``, so a lookup whose first uncorrectable
error is in the port L2 source word leaves FIRST_ERROR with the row of an
earlier cycle. The second inverts the load condition of
``mirror_tables_valid_q`` in ``salvia_pcl_apb``, so the mirror loads the
held snapshot in every ``pclk`` cycle but the capture cycle, and
tables_valid shows a new snapshot about two ``pclk`` cycles before busy
does.

Both faults are visible at the ports. No test made a port L2 word the first
error after a clear: the errors case puts the extension word first, and the
SEC-DED sweep starts with port L1 source. No test looked at tables_valid in
a read with busy 1, since interface section 6.1 allowed it to lag there
and said nothing of a lead.

2. Checks added
===============

The design's own bench is locked, so both checks went into the second
bench, which the coverage and mutant checks run but ``signoff run
--release`` does not count.

A fifth run of that bench, ``+test=first_error``, writes pointers into the
port L1 and stage one words of one key, so that the key reads one word of
each SEC-DED table at rows 0x077, 0x001, 0x266, 0x1BB, 0x002 and 0x305.
For each case it clears the counters, flips two check bits of the named
words through the SRAM models' fault knob, presents the key four times, and
reads FIRST_ERROR and both uncorrectable counters 1.2 us later. The cases
are each table alone, stage one with port L2 source, and the three pairs of
second-level words. It also counts the results and those with
``res_error``.

Interface section 6.1 now states that tables_valid rises in the read in
which busy falls. The core sets the flag in the cycle in which
``initialize_running_q`` falls, and both reach the APB side in one
snapshot. ``mirror_running_q`` falls at the capture that brings the flag,
and the busy level synchronizer has fallen by then, because it starts
from ``core_busy_registered``, which falls one ``clk`` cycle after the end
and no later than the snapshot is loaded. A synchronizer flop that
resolves late moves busy's fall to the capture edge at the latest, so the
two still change together. This last point rests on reasoning, as the
simulations are zero-delay. Every STATUS read of the second bench now
fails when tables_valid reads 1 with busy 1 after an earlier read in the
same busy period showed it 0.

The same rule was first written for mbist_done and mbist_pass as well, and
the RTL failed it in ``+test=status_after_reset``:

.. code-block:: text

   ERROR 76135.380 ns [status_after_reset] A/C MBIST, reference run without reset: STATUS 0x0d read at 76125.370 ns: a flag rose while busy reads 1 (flags that had read 0: 111)

The MBIST flags can reach a snapshot before the engine stops running, so
section 6.1 now says that they may read 1 a few ``pclk`` cycles before busy
falls, and the check covers tables_valid alone.

3. Results
==========

The next table gives the verdicts before and after the change. Each fault
was built from a copy of the RTL with the one line changed, and judged by
``signoff run --only bench,coverage``. The counts of failing reads come from
the second bench built by hand as the coverage check builds it, without
coverage, and run once per test.

=========================================== ======================= ==========================================
Fault                                       Commit d00012c          Commit 0507fa5
=========================================== ======================= ==========================================
Port L2 source row not written to the trail bench and coverage pass coverage fails, ``first_error`` 3 errors
tables_valid mirror loaded outside capture  bench and coverage pass coverage fails in all five runs
None                                        pass                    pass
=========================================== ======================= ==========================================

The first fault read ``0x8002038c`` where ``0x80020266`` was expected, in
the cases port L2 source alone, with port L2 destination and with the
extension. The second failed 9, 21, 2, 92 and 1 reads in the five runs, as
in this line.

.. code-block:: text

   ERROR 2295.380 ns [initialize_under_apb_reset] setup: STATUS 0x03 read at 2285.370 ns: tables_valid rose while busy reads 1

Both faults still pass the ``bench`` check, which runs the design's own
bench alone. ``make ci`` fails on them through the coverage check.

On the unchanged RTL the fifth run passed in 16.6 us of simulated time
with 163 STATUS reads. ``.ci/run`` passed with an empty HOME in a fresh
clone of commit 0507fa5 in 14 minutes. Its sign-off run, ``--only
lock,design,bench,coverage,mutants``, gave line and branch coverage 99.8%
and 99.7% and mutants 29 of 30 and 20 of 20, as in run 35.

4. Not checked
==============

The fifth run was not run on a netlist. The gate-level check runs the
design's own bench alone, and no netlist was built for a run by hand. The
second bench still does not count at a release. A first attempt put both
checks into the design's own bench, where they failed the two faults in the
same way, and was taken back because that bench is locked. The layout,
RTL, constraints and flow did not change, so no flow stage was run.
