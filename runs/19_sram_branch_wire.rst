==============================================
Run 19: SRAM clock branch wire
==============================================

1. Cause
========

Run 18 left the SRAM clock advance at FF at 5.8 ps at bank 1, against the
plan's 30 ps. The clock paths of bank 1's address pins were read on run 18's
final database with its FF extraction. The register side reached the launch
register through seven buffers in 214.8 ps, the SRAM branch reached the
macro's clock pin through the root, four BUFx24 repeaters and the group
driver in 227.6 ps. The next table gives the branch stage by stage.

=============================== ========== ========== ============ ===========
Stage (FF)                      Wire, ps   Cell, ps   Slew in, ps  Net
=============================== ========== ========== ============ ===========
sram_clock_root                 0.0        20.9       17.2         port
sram_clock_repeater_14_0        5.5        18.1       29.8         root
sram_clock_repeater_14_1        31.1       23.8       94.6         1,900 ohm, 21 fF
sram_clock_repeater_14_2        19.4       21.3       60.2
sram_clock_repeater_14_3        22.8       22.6       69.9
sram_clock_group_14             12.9       18.6       41.4
=============================== ========== ========== ============ ===========

Each 100 um segment is routed at minimum width, mostly on M5 (about 21 ohm
per um in the extraction), and its wire takes 20 to 30 ps at every corner,
where the repeater after it takes about 20 ps at FF. Wire delay does not
shrink at the fast corner, so the branch, with over 100 ps of wire, loses
less than the register tree between SS and FF. The tree steps estimate clock
wire at M5's figures, and their estimate of bank 1 at FF was 38 ps of
advance. The router also moves these nets between M5 and M7 from one run to
the next, which moved the routed advance of single banks by about 15 ps.

2. Estimate of the fix
======================

Run 18's SS and FF parasitics were copied with the resistance and
capacitance of the 58 root and repeater nets scaled, and the advance read in
the flow's own report (mean over the capture registers; the launch column is
the mean over the registers that drive the macro). Case a halves the
resistance and adds 15% of capacitance, case b takes 35% and 110%. The table
gives the far banks.

=============== ============ ============ ============ ============ ============ ============
Macro           Run 18, SS   a, SS        b, SS        Run 18, FF   a, FF        b, FF
=============== ============ ============ ============ ============ ============ ============
Bank 1          57.2         98.6         118.4        19.3         59.9         78.0
Bank 4          81.4         118.1        135.5        29.2         65.7         81.7
Bank 5          78.4         115.2        132.5        29.0         65.6         81.6
Bank 7          64.2         98.2         114.4        24.5         58.5         73.8
Bank 15         133.9        144.3        149.0        93.5         103.8        108.2
=============== ============ ============ ============ ============ ============ ============

Launch registers at FF moved from 4.5 to 45.0 ps at bank 1 in case a. The
near macros, whose branch is one or two segments long, gain 5 to 15 ps and
stay under the 175 ps bound.

3. Fix and first trial
======================

The root and repeater nets of the SRAM branch are put on a non-default rule
in the tree step: 0.120 um on M4 and M5 and 0.160 um on M6 and M7, the kit's
next legal widths, with the 72 nm spacing that the kit's spacing table asks
for beside wide wires. That cuts their resistance about five times. The
tree steps' wire estimate does not see the rule (the balance and advance
steps gave the same figures as run 17, line for line), so the delay chains
are sized as before.

The first trial (run 19) rebuilt the tree and routed it from run 17's
placement. Its rule had been written as layer:value pairs, which
``create_ndr`` reads as layer ranges, and the tool warned ODB-1009 and left
every layer at minimum width. Routed and extracted by the flow, the trial
read the same as run 17, as the next table gives for the project's clock
script on the routed databases with the flow's extraction.

=================================== ============ ============
Figure                              Run 17       Run 19
=================================== ============ ============
Skew and insertion, SS              55.6, 332.5  56.3, 333.1
SRAM clock advance, SS, least       56.3 ps      40.1 ps (bank 7)
SRAM clock advance, FF, least       8.5 ps       -5.4 ps (bank 7)
Detailed route violations           0            0
=================================== ============ ============

Commit ca2dcf9 writes the rule as layer ranges with values and stops the
tree step unless the rule's M5 width is on the branch. Run 20 routed that
rule and stopped on M4 (its record), and commit 25f55e8 keeps M4 at
minimum width.

4. Not checked
==============

The wide rule itself was not routed in this run, so its detailed-route and
DRC behaviour were first seen in run 20. The scaled parasitics of section 2 are
an estimate; the extracted capacitance of a 0.120 um wire was not measured.
