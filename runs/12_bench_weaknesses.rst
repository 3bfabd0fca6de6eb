=============================================================
Run 12: bench checks for the core reset window and test modes
=============================================================

1. Run
======

Run 12 changed only the bench, its SRAM models and the interface
specification, on top of commit 75e8eb9 with the RTL unchanged. It answers
the control mutant that survived the committed bench, makes the bench run the late
outcome of the core reset synchronizer, and gives the two multicycle
exceptions of the flow constraints a bench assertion each. The sign-off
command ran with ``--only design,bench,mutants`` (``build/signoff_h1_mut``),
``--only gatesim`` on the synthesised netlist and on the final database in
``build/views_h3/source`` (``-D layout=``, output in ``build/signoff_h1_gates``),
and at the end with
``--only bench,coverage,mutants`` (``build/signoff_h1_final``).

2. Core reset window
====================

Mutant 107 drops the core reset from the bank enables, so a bank reads in
the first cycle of a core reset. No output shows that read, because the
pipeline behind the bank is cleared too, so the mutant survived every run::

    107,control,survived,,"rtl/salvia_pcl_lookup.sv:416: u_control.u_access.core_reset stuck at 0 as the condition of 'if (core_reset) begin', in the logic of u_lookup.bank_enable_5"

The interface specification (Salvia-PCL interface, section 10.3) now states
the window in which no macro is enabled, in ``clk`` edges from ``rst_n`` and
for both outcomes of the synchronizer. Each SRAM model keeps its own copy of
the synchronizer, fed from the ``rst_n`` pin through a package variable that
the bench writes with the pin, since the netlists name the real flops
differently. The assertion ``macro_idle_in_core_reset`` fails when ``ce_in``
is 1 at an edge that follows an edge at which the core reset cleared the
registers. A change of ``rst_n`` that the bench makes at the very time of a
rising edge is moved one hundredth of a period later, since the design and
the models' copy may take it on different sides of the edge. The reset
sweep hit that race once before the change.

A copy of ``salvia_pcl_lookup.sv`` under the build folder, with the bank
enables out of the reset, failed the resets, reset_sweep and mbist_resets
runs and passed the other five::

    %Error: fakeram7_64x256.sv: Assertion failed in salvia_pcl_tb.dut.u_lookup.gen_bank[0].u_bank.u_ram.u_macro.macro_idle_in_core_reset: ... enabled (ce_in 1, we_in 0) while the core has been in reset since the last clk edge

In the mutant runs the models catch mutant 107 at the power-on reset, in
the resets run of ``build/signoff_h1_mut`` and in the bypass run of
``build/signoff_h1_final``. Mutant runs start from all ones, and the
mutant's bank enable takes the start state's key valid flag after the rest
of the pipeline has been cleared::

    107,control,caught,test=bypass,"rtl/salvia_pcl_lookup.sv:416: ..."
    [2000] %Error: fakeram7_64x256.sv:131: Assertion failed in salvia_pcl_tb.dut.u_lookup.gen_bank[5].u_bank.u_ram.u_macro.macro_idle_in_core_reset

3. Late synchronizer outcome
============================

A release of ``rst_n`` just before an edge may be taken by the first flop
at that edge or at the next. Simulation always gives the first outcome, so
the bench now gives the second by moving the ``rst_n`` pin to just after
that edge, while it counts edges from the change as it made it. This is
what the late outcome does inside the synchronizer. It runs the same on RTL
and on netlists, and it keeps the bench outside the design, as the sign-off
rules for benches require. The resets run releases the core reset
twice with keys in every cycle, once in each outcome::

    NOTE  [resets] early synchronizer outcome: key at the third edge accepted, at the fourth accepted
    NOTE  [resets] late synchronizer outcome: key at the third edge ignored, at the fourth accepted

The run fails unless the key at the fourth edge gives a result in both, and
unless the key at the third edge does so only in the early outcome.

4. Test-mode exceptions
=======================

The flow constraints give ten ``clk`` cycles to the paths from ``scan_en``
and to the paths through the SRAM wrappers' test-mode read bypass. The
interface specification (section 11) now states the rules that these rest
on, and the bench asserts them with the labels in the next table.

=================================== ================================ ==========================================================
Label                               Place                            Fails when
=================================== ================================ ==========================================================
``scan_enable_static_in_function``  bench module, every ``clk`` edge ``scan_en`` is 1 with ``test_mode`` 0
``scan_enable_settled_before_edge`` bench module, every ``clk`` edge in test mode, ``scan_en`` changed less than 10 periods before
``bypass_source_settled``           each SRAM model, every edge      in test mode, a read follows a change of ``wd_in`` by fewer
                                                                     than 10 edges
``bypass_closed_in_function``       bench, after each table read     with ``test_mode`` 0, READ_DATA differs from the word that
                                                                     the macro put on ``rd_out`` at that row
``macro_idle_in_core_reset``        each SRAM model, every edge      ``ce_in`` is 1 in the window of section 2
=================================== ================================ ==========================================================

Each check was seen to fail once on a bad input, and the table below gives
the input and the first failing line. The two bench switches exist only for
this and are in none of the runs that sign-off makes. The wrapper copy sits under the
build folder, with its read data select inverted.

=================================== ========================================= ===================================================================
Check                               Bad input                                 First failing line
=================================== ========================================= ===================================================================
``scan_enable_static_in_function``  ``+test=workload +bad=scan_enable``       ``scan_en is 1 at a clk edge with test_mode 0``
``scan_enable_settled_before_edge`` ``+test=bypass +bad=scan_enable``         ``clk edge in test mode 0.500 ns after scan_en changed, the rule
                                                                              is 10 clk periods``
``bypass_source_settled``           ``+test=bypass +bad=bypass_source``       ``u_stage_one.u_first_ram.u_macro ... read in test mode 1 clk edges
                                                                              after wd_in changed, the bypass needs 10``
``bypass_closed_in_function``       ``+test=access``, 256x34 wrapper copy     ``table 00 row 04c slice 0: READ_DATA 000000bc, the macro gave
                                                                              00000000``
``macro_idle_in_core_reset``        ``+test=resets``, lookup copy of section  ``gen_bank[0].u_bank.u_ram.u_macro ... enabled (ce_in 1, we_in 0)``
                                    2, and mutant 107
=================================== ========================================= ===================================================================

5. Results
==========

Every check that ran passed. Bench, coverage and mutants passed in
``build/signoff_h1_final``, and gatesim passed all 16 items, eight runs from
three random starts and from all ones on each netlist, in
``build/signoff_h1_gates``. The final netlist's resets run printed the same
two outcomes as the RTL. The table below compares the figures with the
sign-off run of the committed bench in ``build/signoff_ci``.

================================ ============== ==============
Figure                           Before         Run 12
================================ ============== ==============
Mutants, all                     29 of 30       29 of 30
Mutants, control                 19 of 20       20 of 20
Line coverage                    99.758%        99.758%
Branch coverage                  99.673%        99.673%
Bench runs, sum of wall times    5.2 s          16.1 s
================================ ============== ==============

The bench is slower because every model now runs its checks at each edge,
and the machine was loaded during run 12, so part of the difference is
load. The sum stays under the 40 seconds that sign-off allows.

6. Open and not checked
=======================

Mutant 4 (bit 1 of the MBIST wait counter inverted) still survives, and
no test was added for it. The bench never moves ``scan_en``, because the
scan chains exist only in the layout, so the two ``scan_en`` assertions
judge only the bench's constant stimulus outside the bad input. The
collar's broadcast registers, also sources of the bypass exception, reach
``wd_in`` and the other macro pins only while MBIST holds the collars,
which never happens in the bench's test mode. ``bypass_source_settled``
therefore checks the write word alone, and the collar registers hold their
reset values there. ``bypass_closed_in_function`` judges a table read only
when the macro's last read was at that row, which lookups of other rows
can prevent under traffic.
