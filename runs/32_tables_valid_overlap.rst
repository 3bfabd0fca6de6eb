==================================================
Run 32: tables_valid at overlapping resets
==================================================

1. Case
=======

An Initialize ends while presetn is low, and rst_n then pulses inside the
same APB reset, about 340 ``clk`` cycles after the run's last slot, when no
run is in progress. With release 1.2's RTL every STATUS read after both
resets gives 0x00, although interface section 6.1 alone would give 0x02
(an initialization has completed since the APB reset began, and no run has
started since). The result is the same when rst_n rises after presetn.

In ``salvia_pcl_access`` the record ``initialized_in_apb_reset_q`` spares
tables_valid from the APB reset once an initialization has completed under
it. The record is cleared by ``core_reset | ~apb_reset``, so the core reset
clears it, and at the next edge the APB reset clears ``tables_valid_q``.

2. Trial
========

A copy of the RTL with the ``core_reset`` term removed from that clear
keeps tables_valid through the overlap, and fails at power-up. The record
is then cleared only once presetn has risen, and nothing defines it or
tables_valid while both resets are low from the start. The next table
gives the two RTLs side by side. The status bench runs are
``+test=core_reset_in_apb_reset``, the power-on reads are those of the
design bench's ``+test=bypass`` built by hand with sign-off's Verilator
options, and the four-state runs are ``scripts/reset_x_sim.py`` at commit
40f0e7a.

=============================================== ================== ==========================
Run                                             Release 1.2 RTL    Core reset term removed
=============================================== ================== ==========================
Status bench, Initialize under presetn only     0x02               0x02
Status bench, rst_n pulse inside the APB reset  0x00               0x02
Status bench, rst_n falls 20 ns before presetn  0x00               0x02
Status bench, rst_n falls 3 ns before presetn   0x00               0x02
Power-on STATUS, all-ones start                 0x00               0x02
Power-on STATUS, seed 1                         0x00               0x02
Power-on STATUS, seeds 2 and 3                  0x00               0x00
Four-state, released together                   0x00               tables_valid X
Four-state, rst_n first                         0x00               tables_valid X
Four-state, presetn first                       0x00               tables_valid X
=============================================== ================== ==========================

The trial's failing lines were these.

.. code-block:: text

   ERROR 85.510 ns [bypass] STATUS reads 00000002 after power-on, expected 0
   reset_x_sim: FAIL (released together, STATUS read 000000000000000000000000000000x0, expected all 0 and known)

No other form of the record helps. After the two resets at power-up the
registers may hold any state, including the state that an initialization
completed under presetn leaves behind it. From then on both cases see the
same inputs, so a block whose registers keep tables_valid through the
overlap also keeps a power-up value of 1, and one that clears it at
power-up also clears it in the case above. The RTL therefore stays as in
release 1.2, and interface section 10.2 now states that a core reset
overlapping an APB reset by 3 ``clk`` cycles or more clears tables_valid.
Software that finds tables_valid at 0 after such an overlap initializes
tables that were valid, which costs one Initialize.

3. Checks added
===============

The status bench's third run covers the four scenarios of the table, and
passes on the RTL and, built by hand, on run 31's final netlist from the
all-ones start, seeds 1 to 3 and the default start. The copy of section 2
fails three of its four scenarios with 67 errors.

The four-state reset simulation now releases the resets together, rst_n
200 ns first and presetn 200 ns first, and reads STATUS over APB after each.
Its first version read busy as X on release 1.2's RTL with rst_n first.
``slot_pending_q`` went X there because the frontend writes a constant X
on every branch that an earlier condition already decides
(``_1982_ = _0389_ ? 1'hx : _1981_``), and ``drop_pending`` is X while
``slot_kind_q`` has not been written, although both of its branches
hold 0. The translation now drops those mux inputs
(``opt_expr -mux_undef -keepdc``), and all three orders read STATUS 0. The
planted fault of ``tests/checks/simulation_faults.py`` that left the APB
ready register out of reset still fails, and a second one, the copy of
section 2, fails on STATUS. ``make ci`` runs both through ``ci-reset``.

4. Not checked
==============

The layout was not run again, since the RTL is that of release 1.2. The
bound of 3 ``clk`` cycles rests on the latency of the two reset
synchronizers, with one edge for the record and one for tables_valid and
one more for a first flop that resolves late. The bench tries the one point
at 3 ns, and the simulations do not model a late first flop. The power-on
reads of section 2 ran on the RTL only, and sign-off's gate-level check,
which runs the design bench on the netlists from three random starts and
all ones, was not run on the copy.
