===================================================
Run 09: supply grid, bump array and SRAM clock branch
===================================================

1. Runs
=======

This record covers two sets of trial runs on saved databases, each judged
before the flow was changed. The grid trials rebuilt the supply grid of run
08's routed database with ``pdngen`` (signal wiring untouched, since M8 and
M9 carry no signals) and ran ``signoff run --only power,ir`` on it. The
clock trials took the stitched placement of commit 73853bd through the tree
step and then through several ways of clocking the SRAMs, and measured every
register's clock arrival with the parasitics estimate of placement.

2. IR drop
==========

Run 08 dropped 4.96% on VSS at bank 5, against the specification's 3%,
while VDD dropped 1.29%. Two causes were found. The M8 and M9 straps were
1.6 um wide at 21.6 um outside the bank array, so 9 of the 24 VSS bump pads
had no VSS strap under them. The assumed bump array also started its VSS
lattice 50 um in from the lower left corner, so VSS had 24 bumps against 35
for VDD, and the far corner of the bank array lay 52 um from the nearest VSS
bump. The report line was::

    drop/VSS  4.9629 % (at most 3), 34.7 mV at u_lookup.gen_bank[5].u_bank.u_ram.u_macro (217.033, 325.92)

The straps on M8 and M9 are now 2 um wide (the layers' maximum) at 10.8 um
everywhere, and the combined bump array is centred on the die with VDD at
its first position, which gives 35 VDD and 28 VSS bumps. The table below
gives the drops of the trials, all on run 08's placement and wiring at TT.

============================== ========== ========== ==========
Trial                          Mode       VDD        VSS
============================== ========== ========== ==========
Run 08 grid and bump array     func       1.29%      4.96%
New grid, run 08 bump array    func       1.24%      4.35%
New grid, centred bump array   func       1.13%      2.23%
New grid, centred bump array   mbist      1.12%      2.22%
============================== ========== ========== ==========

The mbist trial ran the MBIST test on the routed netlist with a 2 us window
inside the run, every collar on the engine (118.4 mW, against 121.1 mW for
the workload in func). The drop depends on where the chip puts its bumps.
With the VSS lattice offset as in run 08 the block misses the limit, which
the integration notes state as a condition on the chip's bump map.

3. SRAM clock
=============

The own clock script measured a register skew of 245 ps and a mean
insertion of 541 ps at SS on run 08's database, and the CTS report already
gave a spread of 200.7 to 602.1 ps after repair. The trials located the
cause in the step that hangs the macros on the tree. The table below gives
the clk arrivals at SS in ps for each trial, over the clock pins of the
registers outside the APB block and, from the third row on, the 22 macros,
whose early arrivals set only the minimum, which is left out. Parasitics are
estimated from placement. The first
two rows are on run 08's placement, the others on the current one.

========================================= ======= ======= ======= =======
Trial                                     5th pct mean    95th pct maximum
========================================= ======= ======= ======= =======
Run 08, register tree alone               390.3   413.8   449.3   461.7
Run 08, macros on taps, buffers at macros 443.5   490.4   554.7   567.2
Register tree alone                       421.8   437.1   454.0   479.8
Taps on the capture registers' branch     424.5   512.2   577.4   605.4
Separate branch from the clk port         454.8   468.8   485.2   511.0
Separate branch, after timing repair      447.8   460.7   472.8   501.1
========================================= ======= ======= ======= =======

A macro hung on a tap of the register tree puts the wire to its buffer, up
to 150 um, on that tap's net. Taps high in the tree are the only ones early
enough for the advance, so the load landed on the upper nets, delayed every
register below them and spread them unevenly. Buffers moved beside their
taps kept the tree intact but could not reach the window, since the long
wires then sat behind them (advances down to -243 ps).

The flow now builds the macros a tree of their own, rooted beside the clk
port above every branch of the register tree, and gives each macro a chain
of BUFx2 delay cells sized to bring its advance to the target. The branch
arrives 100 to 300 ps before the registers, so the chains only ever add
delay. Two passes settled every macro inside the plan's window of 30 to
175 ps at both corners (72 to 154 ps at SS and 46 to 120 ps at FF). After
timing repair and legalization the fast corner's advance fell to 29.7 ps at
three macros, so the target was raised from 120 to 135 ps at SS.

4. Reference pins
=================

The port budgets count from the register nearest the mean arrival, which
``at_mean_arrival`` picks while the SDC is read. The flow read the SDC before
any wire parasitics existed, so it picked a register up to 40 ps from the one
sign-off picks, and run 08's key port hold misses were invisible to the
flow's repair. The stages after the tree now estimate parasitics first. On
the trial database the clock tree step then found the key port hold miss
(-86.5 ps at ``u_lookup.protocol_1[3]``) and repaired it.

5. Not checked
==============

The new grid has not been through DRC, and the IR figures were taken on run
08's placement, not on a placement made with the new clock tree. The drop at
SS was not run in these trials. The register arrivals are placement
estimates; the routed figures come from the next full run.
