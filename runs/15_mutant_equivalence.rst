====================================================
Run 15: equivalence proof of the wait counter mutant
====================================================

1. Run
======

Run 15 proves that mutant 4 of the sign-off mutants check changes no output
of the MBIST engine. The mutant survived the bench in both mutant runs of
run 12 (``build/signoff_h1_mut`` and ``build/signoff_h1_final``). The
sign-off check's own proof on the whole design stopped undecided after 7
time frames. No project file held a proof until now. The RTL is unchanged
from commit 75e8eb9. The proof is ``tests/mutant_equivalence/prove.sh``,
which Yosys 0.69 runs on one thread::

    tests/mutant_equivalence/prove.sh          # mutant 4, exit 0 on PASS
    tests/mutant_equivalence/prove.sh --bad    # bad input, exit 1 on FAIL

2. Mutation
===========

The sign-off check describes the mutant by the register's output pin::

    4,all,survived,,"rtl/salvia_pcl_mbist.sv:100: u_control.u_mbist.wait_q[1] inverted (Yosys's $dff, pin Q, bit 1 of 4)"

In the check's mutated netlist, one XOR inverts bit 1 of the register's
output, and every reader of ``wait_q`` takes the inverted bit. That includes
the zero detect, the decrement and the hold path of the counter itself::

    assign _2928_ = _1506_[1] ^ _3091_[4];
    assign _2571_ = _0305_ ? { _1506_[3:2], _2928_, _1506_[0] } : _0319_;

``wait_bit_1_inverted.patch`` makes the same change in a copy of
``salvia_pcl_mbist.sv``. The register becomes ``wait_register``, ``wait_q``
becomes its value with bit 1 inverted, and the hold assigns ``wait_q``
explicitly. An implicit hold would keep the register's own value, which is a
different mutant. The patched copy was compared once with the original after
Yosys's ``mutate -mode inv -cell $driver$wait_q -port Q -portbit 1``, the
form of the sign-off description. From a start of zeros, outputs, the four
internal registers and ``wait_q`` were equal in every cycle, and induction
closed at length 1.

The mutant reaches zero after as many decrements as the original only when
the load is odd. The next table gives each load, the value that the mutant
reads after it, and the decrements until ``wait_over``. The original needs as
many decrements as the load.

====== ============= ========== ==========================================
Load   Mutant reads  Decrements Used by
====== ============= ========== ==========================================
0      2             2          core reset
1      3             1          drain to clear
3      1             3          flush to resume
7      5             7          idle to drain, run to flush
2      0             0          none
4, 6   6, 4          6, 4       none
====== ============= ========== ==========================================

Every load that the engine makes is odd, so drain, clear, flush and resume
last as long as in the original. Each of these states is entered with a
load and left at ``wait_over``. The reset value and the mutant's counter at
zero, which runs 0, 2, 3, 0 instead of holding, are seen only in the idle
and run states, which never read ``wait_over``. The claim that the mutant
gives the same wait from every load is therefore true of the four loads in
the RTL and not of every value.

3. Proof
========

The script applies the patch with no fuzz to a copy in a temporary folder,
reads both copies with ``read_slang`` as modules ``gold`` and ``gate``, and
builds a miter with ``miter -equiv -flatten -make_outputs``. ``sat -verify
-tempinduct`` then proves that ``trigger`` is 0 and that ``state_q``,
``element_q``, ``address_q`` and ``phase_q`` agree in the two copies. Every
other register of the engine but ``wait_q`` drives an output directly. All inputs, ``core_reset``
included, are free in every compared cycle, and ``MACROS`` keeps its
default of 22, the chip's value.

The four internal registers are needed. With the outputs alone, induction
had not closed at length 40 after 57 s. Its last counterexample held the
two copies in the run state with element codes 6 and 7, which no run
reaches and which stay silent until the address counter wraps.

The proof runs from two starts. From reset, each copy starts in any state
and ``core_reset`` is 1 for two cycles, which are not compared. One cycle
is not enough for independent starts, because ``element_q`` and
``address_q`` clear on the edge after ``state_q``. From zero is the start of
the sign-off check's proofs, with no reset. Induction steps start from any
state of the miter, since ``-set-at`` and ``-set-init`` bind only the base
case. The script printed::

    [base case 16] Solving problem with 247479 variables and 701359 clauses..
    [induction step 16] Solving problem with 244225 variables and 697349 clauses..
    Induction step proven: SUCCESS!
    PASS  from_reset: outputs equal in every cycle, induction closed at length 16 (8 s)
    [base case 16] Solving problem with 226679 variables and 645815 clauses..
    [induction step 16] Solving problem with 244225 variables and 697349 clauses..
    Induction step proven: SUCCESS!
    PASS  from_zero: outputs equal in every cycle, induction closed at length 16 (7 s)
    PASS  wait_bit_1_inverted is equivalent to rtl/salvia_pcl_mbist.sv

The table below summarises the runs of the script, each on one thread.

=================== ===================== ==================== =========== =========
Input               Start                 Result               Induction   Wall time
=================== ===================== ==================== =========== =========
mutant 4            reset, two cycles     equivalent           length 16   8 s
mutant 4            zeros                 equivalent           length 16   7 s
bit 0 (``--bad``)   reset, two cycles     differs in cycle 8   not reached 1 s
bit 0 (``--bad``)   zeros                 differs in cycle 6   not reached 1 s
=================== ===================== ==================== =========== =========

The whole script took 14.5 s, and 2.2 s with ``--bad``.

4. Failure on a bad input
=========================

``--bad`` applies ``wait_bit_0_inverted.patch``, the same change on bit 0.
A load of 7 then reads as 6 and the drain ends after three decrements, so
``bist_select`` and ``bist_clear`` rise four cycles early. The script found
this from both starts and exited with 1::

    SAT temporal induction proof finished - model found for base case: FAIL!
    FAIL  from_reset: the copies differ in cycle 8 of the run (1 s)
          bist_clear       original 0, mutant 1
          bist_select      original 0, mutant 1
    FAIL  from_zero: the copies differ in cycle 6 of the run (1 s)
          bist_clear       original 0, mutant 1
          bist_select      original 0, mutant 1
    FAIL  wait_bit_0_inverted is not shown equivalent to rtl/salvia_pcl_mbist.sv

The two other outcomes were checked on a copy of the script outside the
project. With the induction limit at 5 steps, both starts printed
``undecided, induction did not close within 5 steps`` and the script exited
with 2. With a patch that no longer matches the RTL, it printed ``does not
apply`` and exited with 2.

5. Open and not checked
=======================

The proof covers ``salvia_pcl_mbist`` alone. The sign-off check still
counts mutant 4 as a survivor, because its own proof on the whole design
does not decide within its limit, and the mutants bar passes with it (29 of
30). Since no output of the engine changes, no bench can catch this mutant,
and no test was added for it.

A single reset cycle from a start shared by both copies was not proved,
because the miter gives each copy its own start. The proof holds only for
the four load values in the RTL. An even load would make the mutant
visible. The script is not part of ``make ci``.
