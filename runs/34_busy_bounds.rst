====================================================
Run 34: busy after a command's end and after presetn
====================================================

1. Case
=======

Interface section 8.2 disagreed with the block in two places. It said a
command reaches the core at the third or fourth ``clk`` edge after the
``pclk`` edge that ends its COMMAND write. In ``salvia_pcl_access`` the
strobe registers ``start_q`` at the third edge, and ``slot_pending_q`` or
the MBIST running state follows at the fourth, so a command acts from the
cycle after the fourth edge, or after the fifth when the request
synchronizer resolves late. The section now says so, and 8.4, section 9,
the plan and the integration notes speak of the cycle in which the command
acts.

The second place was the bound on busy. It counted only from a command's
end in the core, but a run that ends while presetn is low keeps
``mirror_running_q`` at 1 until the first status snapshot after the APB
reset is mirrored. That snapshot is taken on the ``clk`` side about 3 ns
after presetn rises, and the ``pclk`` side mirrors it at the fourth edge
after its own reset synchronizer has taken the new level, so no later than
50 ns after the rise. A read that starts then or later registers its data
after the mirror has changed. The bound now reads 8 ``pclk`` cycles after
the end and 5 after presetn rises.

The case in which a run ends in the first few ns after presetn rises, after
that first snapshot, was worked through as well. The second snapshot is
mirrored no later than about 80 ns after the rise, and a read that starts
8 ``pclk`` cycles after such an end starts at 82 ns or later, so the bound
of 8 cycles holds there with about 2 ns to spare. Section 10.1 now defers to
section 10.2 for tables_valid when the resets overlap only briefly.

2. Checks added
===============

The status bench now records the ``pclk`` edge that begins each read's
setup cycle and checks both bounds of 8.2 in every Initialize and MBIST
scenario of its three earlier runs. It takes an Initialize's end between
``clk`` edges 2,062 and 2,063 after the COMMAND write, from 8.2, 8.4 and the
10-cycle latency, instead of the nominal 2,050 cycles that earlier runs
used. A fourth run, ``+test=busy_after_end``, holds off the first slot with
keys in every cycle up to a chosen edge, so each run's end is known to the
edge. It polls STATUS over 30 ends one ``clk`` cycle apart (F), then
releases an 80 ns APB reset at 136 points from 65 ns before to 74 ns after
the end, starting the reads on either parity of ``pclk`` (G).

The next table gives the least margin seen between the start of a read
that showed busy 1 and the bound. The runs are the sign-off bench with
``--only lock,design,bench,coverage,mutants`` at commit 4166ad7 and the same
bench built by hand on run 33's final netlist from all ones and from
Verilator seeds 1 and 2.

=================================== ================ =================
Part                                RTL              Run 33 netlist
=================================== ================ =================
F, polled over the end              36.1 ns          36.1 ns
G, presetn around the end           10.4 ns          10.4 ns
Errors, four runs                   0                0
=================================== ================ =================

In G the least margin falls where the end lies 33 ns or more before
presetn rises, so the 5-cycle term binds there. The reads that showed busy
1 started up to 39.6 ns after the rise.

The check was seen to fail on two copies of the RTL, built by hand. In the
first, ``mirror_running_q`` is kept at 1 through the first snapshot after
an APB reset. It failed 52 reads of the fourth run, 8 of
``+test=initialize_under_apb_reset`` and 1 of ``+test=status_after_reset``,
as in this line.

.. code-block:: text

   ERROR 257675.380 ns [busy_after_end] G Initialize, presetn released 15.34 ns from the end: STATUS 0x03 in a read started at 257435.370 ns, 81.9 ns after the Initialize ended and 66.1 ns after presetn rose: busy 1

In the second, the status crossing's capture comes two ``pclk`` cycles
later. G failed 42 reads, but F passed with its least margin down to
2.1 ns, so the polled part alone does not catch a handshake that slow.

Sign-off's run of the four status runs passed, with line and branch
coverage 99.8% and 99.7% and mutants 29 of 30 and 20 of 20, as in run 33.

3. Not checked
==============

The simulations are zero-delay and do not model a first flop that resolves
late. The 5-cycle term rests on that case, in which the APB reset
synchronizer takes presetn one edge later, and it holds then with no spare
edge, while the runs above saw 10.4 ns to spare in the early outcome. The
2 ns margin of the 8-cycle bound for a run that ends just after presetn
rises comes from the same reasoning. Where G ended the run after presetn
rose, the least margin seen was 18.1 ns, with the end 5.25 ns after the
rise. The status bench is not counted by ``signoff run --release``.
