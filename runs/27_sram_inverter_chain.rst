==================================================
Run 27: inverter repeaters on the SRAM branch
==================================================

1. Cause
========

The SRAM clock advance at FF is open at 6.2 ps at bank 1 on run 25's final
database, against the plan's lower bound of 30 ps. Traced in OpenSTA on the hand-off
netlist and parasitics, the branch from the ``clk`` port to bank 1 spends two
BUFx24 stages beside the port (the root, which drives all 17 chains, and the
chain's first repeater) before any distance is covered, and each later 94 um
segment takes 52 to 68 ps at SS and 41 to 55 ps at FF. The next table gives
the stages from the hold report on the macro's write data, which applies the
late derate of 1.05 to this clock path.

=================================== ============= ============= ==========
Stage, branch to bank 1             SS (ps)       FF (ps)       FF / SS
=================================== ============= ============= ==========
Port and root (BUFx24, fanout 17)   48.5          28.4          0.59
First repeater, beside the port     33.1          23.6          0.71
Three repeaters, 94 um each         174.1         138.6         0.80
Pair driver and its input wire      45.7          34.0          0.74
Macro clock pin                     304.5         227.6         0.75
=================================== ============= ============= ==========

A BUFx24 has about 23 ps of intrinsic delay at SS and 16 ps at FF in its
SLVT Liberty, so shorter segments of BUFx24 add more cell delay than they
save in wire, which is what run 23's 60 um trial found. An SLVT INVx8 takes
10.2 ps at SS and 6.1 ps at FF into 10 fF. Run 27 therefore tries a chain of
INVx8 every 50 um in place of BUFx24 every 100 um, with an even count of
inverters, and keeps the root, the pair drivers and the advance step.

2. Trial
========

The trial is commit ba6c339 on the branch ``trial/sram-inverter-chain``
(settings ``TREE_SRAM_REPEATER = INVx8`` and ``TREE_SRAM_STEP = 50``). It
rebuilt the clock tree and global route from run 25's placed database at 4
threads and was judged by ``make grt-clock`` in ``func``. The baseline is
the same estimate on run 25's own global route. The next table compares
them.

=================================== ============= ============= ==========
Figure, global route estimate       Run 25        Run 27        Change
=================================== ============= ============= ==========
Least advance at SS                 84.7 bank 6   87.3 bank 6   +2.6
Least advance at FF                 28.9 bank 6   36.5 bank 6   +7.6
Advance at bank 1, SS / FF          101.0 / 40.8  121.7 / 63.5  +20.7 / +22.7
Advance at banks 4 to 7, FF         28.9 to 33.0  36.5 to 42.4  +7.6 to +9.4
Bank 1 clock pin, SS / FF           270.0 / 199.8 247.4 / 175.7 -22.6 / -24.1
Register skew at SS                 49.8          40.9          -8.9
Insertion delay at SS               359.6         357.3         -2.3
Setup WNS at SS                     +1.6          +8.0          +6.4
Hold WNS                            -35.9         -46.0         -10.1
Buffers of the tree script          445           502           +57
Overflow                            0             0
=================================== ============= ============= ==========

Times are in ps. Insertion reads high on this estimate (run 25 routed to
331.9 ps). The check's own lines for run 27 are these.

::

    pass  clk skew at SS                           40.9 ps over 3486 registers, insertion 357.3 ps (mean), skew at most 60 ps
    FAIL  clk insertion at SS                      357.3 ps (at most 350 ps)
    pass  SRAM clock advance at SS                 87.3 ps (u_lookup.gen_bank[6].u_bank.u_ram.u_macro) to 159.4 ps (u_lookup.gen_bank[9].u_bank.u_ram.u_macro), window 30 to 175 ps
    pass  SRAM clock advance at FF                 36.5 ps (u_lookup.gen_bank[6].u_bank.u_ram.u_macro) to 108.8 ps (u_lookup.u_stage_one.u_extension_ram.u_macro), window 30 to 175 ps

3. Findings
===========

The inverter chain brought the far macros that have a driver of their own
(banks 0, 1, 3 and 8 and the first tables of both port stages) 14 to 24 ps
earlier at FF. The pairs at banks 4 to 7, 350 to 400 um from the port, came
only 8 to 10 ps earlier, because their pair driver carries two clock pins
and their inverter segments took 9 to 17 ps of wire each on the global
route. The root stage with its net took 11 ps more at SS and 9 ps more at FF
under the inverters' larger input capacitance, less than the 17 and 13 ps
that an INVx8 saves against a BUFx24 as the chain's first stage. The near
macros carry delay cells, which the advance step sets again at SS, so their
arrivals moved by the step's choice.

Run 25's own figures show where the estimate goes wrong. Against the routed
and extracted result, the global route estimate puts the register tree's
mean arrival around bank 1 32 ps late at SS and 21 ps late at FF, and the
branch to bank 1 14 ps early at both corners. The estimate therefore reads
the advance at FF 35 ps high at bank 1 and 13 to 20 ps high at banks 4 to 7.
Taking run 25's differences off run 27's estimate gives about 29 ps at bank
1 and 22 to 24 ps at banks 4 to 7 once routed, still short of 30 ps. The
trial was not routed, and the flow on main keeps the BUFx24 branch.

4. Next leads
=============

The inverter chain gains about 8 ps at FF where the least advance lies and
is worth keeping in a later attempt, together with two changes that each
should add a few ps there. A single macro on each far chain
(``TREE_SRAM_FANOUT = 1`` beyond about 250 um) would halve the pair driver's
load at banks 4 to 7, and two roots beside the port, each driving half the
chains, would give back part of the 9 ps that the inverters cost the root at
FF. The register tree in SLVT, padded back to its SS insertion, would keep
about 0.03 more of its SS delay at FF than in LVT, about 10 ps at FF. None
of the three was built, and together they are estimated to reach 30 ps with
little margin, so any such attempt must be judged on a routed database, not
on the global route estimate.

5. Not checked
==============

The trial was neither routed in detail nor signed off. It ran at 4 threads,
where the flow runs at 8, so its global route is not bit-equal to one the
flow would make. Its hold at global route is 10 ps worse than run 25's,
which the ECO's hold sessions would have to absorb.
