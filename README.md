# Salvia-PCL

Salvia-PCL is the packet classifier slice of the switch ASIC's ingress
pipeline. It takes one IPv4 key per cycle at 1.0 GHz, maps both ports to
layered range codes, selects one of 64 rule blocks by destination address,
compares the key with one ternary rule of that block in each of 16 banks, and
returns the winning rule and its 20-bit action ten cycles later. It is one
flat ASAP7 block, `salvia_pcl`, with 22 SRAM macros, a broadcast March C-
memory BIST, 16 scan chains, and tables loaded and tested over APB.

![Layout of salvia_pcl](runs/salvia_pcl_layout.png)

The picture shows the placement of run 29 (commit 563a93d)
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

Release 1.1 is the current release, commit fb6baff with run 26 as its run
of record (section 5). The commits after it change the RTL for the first
time since the freeze (commit dcd3c0b, plan section 11) and the flow, for
a release 1.2 that is not yet made. An initialization that ends while
presetn is low now leaves tables_valid at 1, and after either reset a
STATUS read with busy 0 shows tables_valid, mbist_done and mbist_pass as
they stand after the command or the reset, and busy no longer rises again
without a new command. A second bench, `salvia_pcl_status_tb`, checks both
and fails on release 1.1's RTL. The capture mode times `scan_en` over the
10 ns that the interface gives, `make signoff` judges the static IR drop at
SS in func and mbist with the bumps centred and at the worst offset, and
the pin-order file is written from the final database and checked against
it by `make handoff-check`.

Run 29 (`runs/29_run_of_record.rst`), `make signoff` from an empty build
folder at commit 563a93d, ended SIGNOFF FAIL. Sign-off's electrical check
found six pins over the Liberty slew limit at SS, worst 362.5 ps against
320 ps, on two nets that the ECO's setup session had buffered with BUFx2
wire buffers and the ECO route then laid about 120 um long. Every other
sign-off check passed. Commit 3e04a81 raises the ECO's slew margin from 5%
to 20% and lets the swap stage give an SLVT master to the driver of any
net still over the limit, but no run has yet taken it through the ECO
route, so the slew miss is open and release 1.2 is not made. The figures
of the table below are run 29's, on the design and flow of 563a93d.

The SRAM clock advance at FF also stays open, 16.0 ps at bank 4 in `func`
against the plan's 30 ps (14.8 to 27.9 ps over the four modes). It stands
in `signoff/pending` (section 4), and the sign-off command does not
measure it. The block is therefore not signed off as a whole.

The table below gives each target of the specification with the measured
figure, the run that produced it and the commit of that run.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Lookups per microsecond | 1000 | 1000 | run 29, bench `+test=workload` | 563a93d |
| Latency, input valid to result | at most 11 cycles | 10 | run 29, bench `+test=workload` | 563a93d |
| MBIST run time | at most 25,000 cycles | 20,488 (20,720 from COMMAND to idle) | run 29, bench `+test=mbist` | 563a93d |
| MBIST on all 22 macros | every pass flag | pass, one stuck bit per macro type fails exactly its macro | run 29, bench and gate-level `+test=mbist` | 563a93d |
| STATUS around the resets | interface 6.1, 8.2, 10.2 | pass, 2 runs, 8 and 33 reset points and the idle cases; both fail on release 1.1's RTL | run 29, status bench | 563a93d |
| Line and branch coverage | 90% | 99.8% and 99.7% | run 29 | 563a93d |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | run 29 | 563a93d |
| Utilization | 56% at freeze | 55.9% at freeze, 57.9% routed | floorplan, run 29 | b1759a3, 563a93d |
| Scan chains | 16, at most 700, within 2% | 16 of 250 or 251, 0.4% apart | run 29 | 563a93d |
| Setup WNS at SS, func and mbist | 0 ps | +20.7 ps (estimate) | run 29 | 563a93d |
| Hold WNS, every mode at SS, TT and FF | 0 ps | +17.7 ps at FF (estimate) | run 29 | 563a93d |
| Slew, capacitance, port buffers | Liberty's and the SDC's | fail, 6 pins over the slew limit at SS, worst 362.5 ps against 320 ps (open) | run 29 | 563a93d |
| Clock-pin slew at TT | 60 ps | 27.8 ps | run 29 | 563a93d |
| Router faults, DRC and LVS | none | 0, 0, pass | run 29 | 563a93d |
| Gate-level simulation, equivalence, crossings | every run and point | pass | run 29 | 563a93d |
| Static IR drop, func and mbist, SS, bumps centred | 3% per rail | VDD 1.77% and 1.73%, VSS 1.16% and 1.15% (estimate) | run 29 | 563a93d |
| Static IR drop, func and mbist, SS, worst bump offset | 3% per rail | VDD 2.62% and 2.60%, VSS 1.66% and 1.61% (estimate) | run 29 | 563a93d |
| Static IR drop, func and mbist, TT, bumps centred | 3% per rail | VDD 1.52% and 1.48%, VSS 1.00% and 0.94% (estimate) | run 29 | 563a93d |
| Static IR drop, func and mbist, TT, worst bump offset | 3% per rail | VDD 2.15% and 2.14%, VSS 1.44% and 1.38% (estimate) | run 29 | 563a93d |
| Power, workload | 120 to 150 mW expected | 121.9 mW (estimate) | run 29 | 563a93d |
| Scan shift through every chain, final netlist | 16 chains | pass, 4,008 flops | run 29 | 563a93d |
| Scan capture through every macro bypass, final netlist | 22 macros | pass, 4,384 of 4,384 bank and 444 of 491 table input bits seen | run 29 | 563a93d |
| Four-state reset simulation | no unknown control output | pass, 2,000 samples | run 29 | 563a93d |
| SLVT share | at most 25% of cells | 0.1% | run 29 | 563a93d |
| Spare cells | every logic region | 47 groups, 376 cells, 43.2 um2, nearest 8.3 to 58.1 um | run 29 | 563a93d |
| Clock skew and insertion at SS | plan's 60 and 350 ps | 39.6 ps, 346.8 ps | run 29 | 563a93d |
| SRAM clock advance, SS and FF | plan's 30 to 175 ps | SS 67.9 to 156.2 ps; FF 16.0 ps at bank 4 (open) | run 29 | 563a93d |

The setup and hold figures are estimates, because the SRAM macros have a
typical Liberty only and are timed with it derated by 10%. Both include the
macro pins. In run 29 the worst setup path at SS ran between registers,
from bank 5's `candidate_priority[0]` to the reduction's
`group_action[26]`, and in run 25 it ran from the write buffer to bank 9's
write data pin `wd_in[136]`, a setup check at the macro. The hold of the
macro input pins at FF rests on the ECO's hold cells (section 5).

The records of runs 12 to 29 in `runs/` give the bench changes, the IR at
the worst bump offset, the hand-off views, the mutant proof, the clock tree
trials, the wide rule, the spine taps and the inverter repeaters for the
SRAM branch, the ECO's buffer cap (run 28) and the runs of record. The ECO
of run 29 added 1,207 hold buffers in func at FF, with a cap of 3% of the
instances.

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
| `tb/` | the self-checking testbench, the second bench of STATUS around the resets, and the SRAM models with their fault-injection package |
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
  in runs 18 and 22, 6.2 ps in runs 25 and 26, and 16.0 ps at bank 4 in run
  29. Six attempts missed the plan's 30 ps: LVT chains and
  chains from the register trunk (run 16), SLVT chains with padding (runs 16
  to 18), the wide routing rule (runs 19 to 21, 28.8 ps routed but failing
  sign-off's routing spacing, off by default) and the branch taken off the
  register tree's trunk and top (run 23, -25.6 ps on global route, setting
  `TREE_SRAM_TAP`). Inverter repeaters every 50 um gained 7.6 ps on the
  global route estimate, which reads 13 to 35 ps high at the far banks, and
  were not built (run 27). The advance is measured against the mean of all
  registers around a macro, which bounds neither the earliest launch nor the
  latest capture register (design review, section 3).
- Run 29 failed sign-off on slew at SS, six pins of two nets that the
  ECO's setup session buffered on estimated wires with a 5% margin. The
  margin is now 20% and the swap stage gives an SLVT driver to a net still
  over the limit (commit 3e04a81), but no run has taken either through the
  ECO route. The swap alone left 2 of the 6 pins over on run 29's route.
- The scan capture simulation of run 29 saw 444 of the 491 table input
  bits, against 488 in run 26, with 36 inputs of the four 2048x39 tables
  unseen under the same loads. It passes, because its bar is on the
  mismatches, and the cause was not examined.
- The spare cells have not been used by a metal-only change, so no ECO has
  yet shown that one can be wired in metal alone.
- Interface section 8.2 bounds the fall of busy at 8 `pclk` cycles after a
  command ends in the core. The bound rests on the timing of the status
  handshake and a zero-delay simulation, and no test checks it.
- The status bench takes the end of an initialization from its nominal
  2,050 cycles, because with the input idle nothing at the ports shows it.
  It runs as a second bench of the sign-off configuration, which
  `signoff run --release` does not count, so the release bars judge the
  design's own bench alone.
- The ECO's hold session of func at FF stopped at the resizer's buffer cap
  in run 28 after 722 buffers, although runs 22 to 26 added more than that
  under the same cap. The cap is now 3% (run 28), and why the count
  differed was not examined.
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
its commit. Both are described in the next table. Release 1.2 is not yet
made, because its candidate run, run 29, failed sign-off on slew (section
1).

| Item | Release 1.1 | Release 1.0 |
|---|---|---|
| Commit | fb6baff (flow and design files as at 09d9296) | b45ffb4 |
| Run of record | run 26, `make signoff` from an empty build folder, SIGNOFF PASS, 28 checks, every figure equal to run 25's at 09d9296 | run 22, `make signoff` from an empty build folder, SIGNOFF PASS, 28 checks |
| Release bars | `make release` on run 26's final database, SIGNOFF PASS, 29 checks, record 24 of 24 figures equal to that run's `runs/signoff.csv` | `make release` on run 22's final database, SIGNOFF PASS, 29 checks, figures equal to `runs/signoff.csv` |
| Open | SRAM clock advance at FF, 6.2 ps against 30 ps (own clock check, `signoff/pending`) | SRAM clock advance at FF, 5.8 ps against 30 ps |
| Views | rebuilt by `make signoff` from the final database, read by `make handoff-check` with no failure (run 26) | `make handoff` from a clean checkout, read by `make handoff-check` with no failure (run 22) |

Release 1.1 has the RTL of the freeze, with the status path defects that
release 1.2 mends, the capture constraint that timed `scan_en` over 15 ns,
a pin-order file whose east pins lie up to 1.92 um north of the layout's,
and IR at SS recorded but not judged. Its `runs/signoff.csv` is the one at
fb6baff, and the file on main is run 29's. No ECO or metal change of an
earlier release is carried over to main, and no script of one is kept for
it. Release 1.1 differs from release 1.0 in its 49 groups of spare cells,
the scan capture simulation of the final netlist, the ECO route in
sessions of their own and the threshold swap stage.

The block is not signed off as a whole while the SRAM advance stands. In
every release some macros' clocks lead their registers by less than the
plan's 30 ps at FF, so the hold of their input pins rests on the ECO's hold
cells instead of the clock lead. Sign-off timed that hold at FF in every
mode, and the least slack was +8.8 ps in release 1.1 and +10.9 ps in
release 1.0, both estimates (section 1).
