# Salvia-PCL

Salvia-PCL is the packet classifier slice of the switch ASIC's ingress
pipeline. It takes one IPv4 key per cycle at 1.0 GHz, maps both ports to
layered range codes, selects one of 64 rule blocks by destination address,
compares the key with one ternary rule of that block in each of 16 banks, and
returns the winning rule and its 20-bit action ten cycles later. It is one
flat ASAP7 block, `salvia_pcl`, with 22 SRAM macros, a broadcast March C-
memory BIST, 16 scan chains, and tables loaded and tested over APB.

![Layout of salvia_pcl](runs/salvia_pcl_layout.png)

The picture shows the placement of run 26 (commit fb6baff), equal to run 25's,
after its ECO and before fill, drawn by the flow's picture script at 3 pixels
per um. Macros are slate blue with their pin edge in orange, and standard
cells are shaded by density in 2 um bins, from pale where rows are sparse to
dark red where they are full. The four 2048x39 tables stand in the south-west,
twelve rule banks in the north and four in the south-east, each pair of banks
facing a 26 um channel (green outline) that holds its compare logic, with a
keep-out (blue hatching) at its mouth. The band across the middle carries the
key copies and the priority reduction. The signal pins are the black bars on
the die edge, with keys on the west, results on the east beside the band, and
APB, test, clocks and resets on the south.

## 1. Status

Release 1.1 is commit fb6baff (section 5). Its run of record, run 26
(`runs/26_run_of_record.rst`), is `make signoff` from an empty build folder
in a fresh clone of that commit. It ended SIGNOFF PASS with 28 checks
passed on a layout that carries the spare cells, and `make release`
(`signoff run --release`) on the same final database then ended SIGNOFF
PASS with 29 checks passed. The flow, constraints, RTL, bench and sign-off
configuration of fb6baff are those of 09d9296, where run 25 first made the
release in four restarts, and run 26 repeated run 25's databases and
figures exactly. Later commits change this README, `doc/` and `runs/`,
which no stage reads, the sign-off targets, which now judge the static
IR drop at SS in func and mbist against the 3% limit, and the hand-off
views, which now include the pin-order file and its check. No stage that
builds a database has changed, and no run has yet judged SS. Release 1.0 is commit
b45ffb4 with run 22 as its run of record, and it stays buildable from that
commit. The figures of the table below are run 26's.

One item is still open, and the block is therefore not signed off as a
whole. The project's own clock check fails on the SRAM clock advance at FF,
6.2 ps at bank 1 in `func` against the plan's 30 ps (5.4 to 14.3 ps over
the four modes), and the item stands in `signoff/pending` (section 4). The
sign-off command does not measure this advance. Every other own check
passes, and `make signoff` ends with exit status 2 on the clock check.

Since release 1.0 the flow has gained spare cells (49 groups of eight over
every logic region, plan section 5.5), a scan capture simulation of the
final netlist against the RTL in test mode, run by `make signoff` beside the
shift simulation (plan section 9), a clock check on global route parasitics
(`make grt-clock`), a count of the post-route hold cells
(`scripts/hold_cells.py`), an ECO route that runs each attempt in a session
of its own, and a threshold swap stage on the routed database (`make
vt-swap`). A fifth attempt at the SRAM advance, the branch taken off the
register tree's trunk and top buffer, reached the far banks later than the
branch from the port (run 23), so the clock tree is release 1.0's. A sixth,
inverter repeaters on the branch, was tried at global route only (run 27,
branch `trial/sram-inverter-chain`) and is estimated to fall short once
routed.

The RTL is frozen at commit 2d9f940, and the outline at 231.498 x 347.490
um of core.

The table below gives each target of the specification with the measured
figure, the run that produced it and the commit of that run.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Lookups per microsecond | 1000 | 1000 | run 26, bench `+test=workload` | fb6baff |
| Latency, input valid to result | at most 11 cycles | 10 | run 26, bench `+test=workload` | fb6baff |
| MBIST run time | at most 25,000 cycles | 20,488 (20,720 from COMMAND to idle) | run 26, bench `+test=mbist` | fb6baff |
| MBIST on all 22 macros | every pass flag | pass, one stuck bit per macro type fails exactly its macro | run 26, bench and gate-level `+test=mbist` | fb6baff |
| Line and branch coverage | 90% | 99.8% and 99.7% | run 26 | fb6baff |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | run 26 | fb6baff |
| Utilization | 56% at freeze | 55.9% at freeze, 57.9% routed | floorplan, run 26 | b1759a3, fb6baff |
| Scan chains | 16, at most 700, within 2% | 16 of 250 or 251, 0.4% apart | run 26 | fb6baff |
| Setup WNS at SS, func and mbist | 0 ps | +16.8 ps (estimate) | run 26 | fb6baff |
| Hold WNS, every mode at SS, TT and FF | 0 ps | +8.8 ps at FF (estimate) | run 26 | fb6baff |
| Slew, capacitance, port buffers | Liberty's and the SDC's | pass | run 26 | fb6baff |
| Clock-pin slew at TT | 60 ps | 28.9 ps | run 26 | fb6baff |
| Router faults, DRC and LVS | none | 0, 0, pass | run 26 | fb6baff |
| Gate-level simulation, equivalence, crossings | every run and point | pass | run 26 | fb6baff |
| Static IR drop, func and mbist, SS, bumps centred | 3% per rail | func VDD 1.74%, VSS 1.16% (estimate), recorded by the last run of record before SS was judged; mbist not yet run at SS | run 26 | fb6baff |
| Static IR drop, func and mbist, SS, worst bump offset | 3% per rail | func VDD 2.61%, VSS 1.66% (estimate), recorded by the last run of record before SS was judged; mbist not yet run at SS | run 26 | fb6baff |
| Static IR drop, func and mbist, TT, bumps centred | 3% per rail | VDD 1.50% and 1.48%, VSS 1.02% and 0.94% (estimate) | run 26 | fb6baff |
| Static IR drop, func and mbist, TT, worst bump offset | 3% per rail | VDD 2.14% and 2.13%, VSS 1.44% and 1.39% (estimate) | run 26 | fb6baff |
| Power, workload | 120 to 150 mW expected | 121.8 mW (estimate) | run 26 | fb6baff |
| Scan shift through every chain, final netlist | 16 chains | pass, 4,001 flops | run 26 | fb6baff |
| Scan capture through every macro bypass, final netlist | 22 macros | pass, 4,384 of 4,384 bank and 488 of 491 table input bits seen | run 26 | fb6baff |
| Four-state reset simulation | no unknown control output | pass, 2,000 samples | run 26 | fb6baff |
| SLVT share | at most 25% of cells | 0.1% | run 26 | fb6baff |
| Spare cells | every logic region | 49 groups, 392 cells, 45.0 um2, nearest 7.4 to 34.4 um | run 26 | fb6baff |
| Clock skew and insertion at SS | plan's 60 and 350 ps | 54.2 ps, 331.9 ps | run 26 | fb6baff |
| SRAM clock advance, SS and FF | plan's 30 to 175 ps | SS 54.7 to 143.5 ps; FF 6.2 ps at bank 1 (open) | run 26 | fb6baff |

The setup and hold figures are estimates, because the SRAM macros have a
typical Liberty only and are timed with it derated by 10%. The setup
figure includes the macro input pins at SS, and before the swap stage its
worst path ran from the write buffer to bank 9's write data pin
`wd_in[136]`, a setup check at the macro (run 25). The hold figure
includes the macro input pins at FF, whose hold rests on the ECO's hold
cells (section 5).

The records of runs 12 to 27 in `runs/` give the bench changes, the IR at
the worst bump offset, the hand-off views, the mutant proof, the clock tree
trials, the wide rule, the spine taps and the inverter repeaters for the
SRAM branch, and the runs of record. The ECO of runs 25 and 26 added the
same cells as run 24's, 1,405 hold cells in all, of which 40 stand on a
macro input pin.

## 2. Building

The flow is the project's own OpenROAD Tcl stages under make, with Python on
OpenDB for the floorplan, pins, scan and checks. Each stage saves its database
under `build/flow/` and runs again only when the content of its inputs
changes.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist at SS, LVT and RVT |
| `make floorplan` | outline, macros, pins, taps and power grid |
| `make place` | scan flops, global placement, spare cells, scan stitching and detailed placement |
| `make grt-clock` | the clock tree and global route, then the clock check on global route parasitics |
| `make signoff` | every stage to GDS (from nothing in a clean checkout, or the stages whose inputs changed), then `signoff run`, IR in func and mbist at SS and TT with the bumps centred and at the worst offset, and the project's own scripts |
| `make release` | `signoff run --release` on the final database, after `make signoff` has recorded its figures |
| `make handoff` | the hand-off views of section 8 of the integration notes, from the final database into `build/flow/handoff/` |
| `make handoff-check` | reads the hand-off views as chip integration would, and fails on a missed port budget, on corner views out of order, or on a pin-order file that differs from the final layout's pins or from its copy in `doc/` |
| `make ci` | the test command, which `.ci/run` calls after installing what it needs: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the flow through global placement, `signoff run --early` and the own checks with their failing inputs |

The project needs the machine's `signoff` command (the sign-off of record;
only SIGNOFF PASS counts as signed off), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

## 3. Contents

| Folder | Contents |
|---|---|
| `doc/` | the specification (`plan.rst`), the port and register datasheet (`interface.rst`), the review table (`design_review.rst`) |
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking testbench and the SRAM models with their fault-injection package |
| `model/` | the reference model, its unit tests and the generator of `tests/cases/` |
| `tests/` | the generated test cases, the own checks' failing inputs and the equivalence proof of the surviving MBIST mutant |
| `constraints/` | one SDC per mode (`func`, `mbist`, `shift`, `capture`) and the flow's SDC |
| `flow/` | synthesis, floorplan, power grid, placement, scan, clock tree, routing and finishing scripts |
| `scripts/` | the project's own checks: floorplan, scan, threshold voltage share, clock, post-route hold cells, pin order, scan shift, scan capture and reset simulations |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the runs table and a record of each run that decided something |

## 4. Known weaknesses

The following were found by the runs, by probes on the design or by
reasoning, and are not yet closed.

- One mutant survives the bench, the inverted bit 1 of the MBIST wait
  counter, and the sign-off check still counts it because its own proof does
  not decide (29 of 30 against a bar of 26). `tests/mutant_equivalence/prove.sh`
  proves by temporal induction that no output of the engine changes (run 15).
  The mutant gives the same wait only from an odd load, and the equivalence
  holds because all four loads that the RTL makes are odd.
- The bench never moves `scan_en`, because the scan chains exist only in the
  layout, so the assertions on its rules judge a constant input (run 12).
  The scan capture simulation moves it on the final netlist instead.
- The collar registers hold their reset values in the bench's test mode, so
  no assertion of the bench covers them as sources of the flow's bypass
  exception, and the READ_DATA check of the bypass skips a table read when a
  lookup of another row came between (run 12). The capture simulation loads
  them through the chains and compares them with the RTL.
- The capture simulation leaves three table macro input bits unseen
  (`valid_3` of both second-level port tables and one `pointer_flag_3`), and
  the banks' hit flag (13 banks) and parity-error flag (4 banks) never
  change under its loads. Its per-macro counts rest on loads written into
  the flops, and the planted bypass fault was found by those loads, not by
  the ten loads shifted through the chains.
- The SRAM clock branch reaches the far banks, about 300 um from the `clk`
  port and from the write buffer, only 5.8 ps ahead of their registers at FF
  in runs 18 and 22 and 6.2 ps in runs 25 and 26 (func; 5.4 to 14.3 ps over
  the four modes). Five attempts missed the plan's 30 ps: LVT chains and
  chains from the register trunk (run 16), SLVT chains with padding (runs 16
  to 18), the wide routing rule (runs 19 to 21, 28.8 ps routed but failing
  sign-off's routing spacing, off by default) and the branch taken off the
  register tree's trunk and top (run 23, -25.6 ps on global route, setting
  `TREE_SRAM_TAP`). Inverter repeaters every 50 um gained 7.6 ps on the
  global route estimate, which reads 13 to 35 ps high at the far banks, and
  were not built (run 27). The advance is measured against the mean of all
  registers around a macro, which bounds neither the earliest launch nor the
  latest capture register (design review, section 3).
- The spare cells have not been used by a metal-only change, so no ECO has
  yet shown that one can be wired in metal alone.
- The router and sign-off's routing check disagree on the spacing beside a
  wire of a non-default rule: the router left 24 nm where sign-off asks
  72 nm, and its own check finds nothing there (run 21).
- The ECO's incremental detailed route visits the whole die in its first
  iterations, so each attempt costs about 30 minutes however small the
  change is. Its first attempt stops at DRT-1231 in iteration 2 on this
  layout, and only the second, in a new session, routes clean (runs 25
  and 26). A
  second `detailed_route` in the same session stalled at 276 markers (run
  24), and the cause inside the router was not examined.
- The ECO's repair sessions judge setup on the parasitics of the database
  before their edits. After the reroute, func setup at SS read 27.7 ps
  below the retiming session's figure (run 25), and the swap stage makes up
  the difference with threshold swaps alone, which cannot help a path
  whose cells are all LVT already.
- The IR figures rest on a bump map with each rail's bumps on a 50 um
  lattice; the worst offset of each lattice that the chip may give is run
  by `make signoff` (run 13 found it), but positions between the 12.5 um
  steps were not searched.
- The flow's constraints leave `test_mode` free and time the SRAM read bypass
  at the capture clock's ten cycles; the sign-off modes time the bypass in
  capture only.

## 5. Release

Release 1.1 is the current release, and release 1.0 stays buildable from
its commit. Both are described in the next table.

| Item | Release 1.1 | Release 1.0 |
|---|---|---|
| Commit | fb6baff (flow and design files as at 09d9296) | b45ffb4 |
| Run of record | run 26, `make signoff` from an empty build folder, SIGNOFF PASS, 28 checks, every figure equal to run 25's at 09d9296 | run 22, `make signoff` from an empty build folder, SIGNOFF PASS, 28 checks |
| Release bars | `make release` on run 26's final database, SIGNOFF PASS, 29 checks, record 24 of 24 figures equal to `runs/signoff.csv` | `make release` on run 22's final database, SIGNOFF PASS, 29 checks, figures equal to `runs/signoff.csv` |
| Open | SRAM clock advance at FF, 6.2 ps against 30 ps (own clock check, `signoff/pending`) | SRAM clock advance at FF, 5.8 ps against 30 ps |
| Views | rebuilt by `make signoff` from the final database, read by `make handoff-check` with no failure (run 26) | `make handoff` from a clean checkout, read by `make handoff-check` with no failure (run 22) |

Release 1.1 differs from release 1.0 in the following ways. The layout
carries 49 groups of spare cells for a metal-only change. The scan capture
simulation of the final netlist runs in `make signoff` and passed through
all 22 macro bypasses, with 3 of the 491 table input bits unseen. The ECO
route runs each attempt in a session of its own, and a threshold swap
stage after it judges setup on the rerouted database's extraction, which
took func setup at SS from -2.6 to +16.8 ps with one swap, both estimates
(section 1). The clock tree and the RTL are those of release 1.0.

The block is not signed off as a whole while the open item stands. In
both releases some macros' clocks lead their registers by less than the
plan's 30 ps at FF, so the hold of their input pins rests on the ECO's hold
cells instead of the clock lead. Sign-off timed that hold at FF in every
mode, and the least slack was +8.8 ps in release 1.1 and +10.9 ps in
release 1.0, both estimates (section 1).
