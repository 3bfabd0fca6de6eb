# Salvia-PCL

Salvia-PCL is the packet classifier slice of the switch ASIC's ingress
pipeline. It takes one IPv4 key per cycle at 1.0 GHz, maps both ports to
layered range codes, selects one of 64 rule blocks by destination address,
compares the key with one ternary rule of that block in each of 16 banks, and
returns the winning rule and its 20-bit action ten cycles later. It is one
flat ASAP7 block, `salvia_pcl`, with 22 SRAM macros, a broadcast March C-
memory BIST, 16 scan chains, and tables loaded and tested over APB.

![Layout of salvia_pcl](runs/salvia_pcl_layout.png)

The picture shows the placement of run 35 (commit de8ff7f) after its ECO
and before fill, drawn by the flow's picture script at 3 pixels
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

Release 1.4 is the current release, commit 28d44d5 with run 35 as its
run of record (section 5). Its RTL, constraints and flow are those of release 1.2
(commit 7a6ec66), which carries the one RTL change since the freeze
(commit dcd3c0b, plan section 11). Releases 1.3 and 1.4 correct the
interface document where it disagreed with the block, and add the checks
that hold the block to it.

Interface section 10.2 gives what STATUS.tables_valid reads when a core
reset overlaps an APB reset.

Commit 0507fa5, after release 1.4, adds a fifth run to the second bench
that reads FIRST_ERROR with each SEC-DED table's word the first in error,
and a check in every STATUS read of that bench that tables_valid rises in
the read in which busy falls, as interface section 6.1 now states (run 36).
Its RTL, constraints, flow and layout are those of release 1.4, and
`.ci/run` passed at that commit.

Run 35 (`runs/35_run_of_record.rst`) ran `make signoff` from an empty
build folder at commit 4166ad7 and then at commit de8ff7f in the same
checkout, which changed only the status bench and the scan capture
simulation. It ended SIGNOFF PASS with 28 checks passed, and
`make release` then passed on its final database. Every flow database of
run 35 is byte for byte that of runs 31 and 33, and every sign-off figure
equals theirs.

The SRAM clock advance at FF stays open, 15.6 ps at bank 4 in `func`
against the plan's 30 ps (14.4 to 27.1 ps over the four modes, run 35).
It stands in `signoff/pending` (section 4), and the sign-off command does not
measure it, so `make signoff` ends with exit status 2 on the own clock
check although sign-off passed. The block is therefore not signed off as a
whole.

The table below gives each target of the specification with the measured
figure, the run that produced it and the commit of that run.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Lookups per microsecond | 1000 | 1000 | run 35, bench `+test=workload` | de8ff7f |
| Latency, input valid to result | at most 11 cycles | 10 | run 35, bench `+test=workload` | de8ff7f |
| MBIST run time | at most 25,000 cycles | 20,488 (20,720 from COMMAND to idle) | run 35, bench `+test=mbist` | de8ff7f |
| MBIST on all 22 macros | every pass flag | pass, one stuck bit per macro type fails exactly its macro | run 35, bench and gate-level `+test=mbist` | de8ff7f |
| STATUS around the resets | interface 6.1, 8.2, 10.2 | pass, 4 runs, 8 and 33 reset points, the idle cases, 60 overlap cases and 166 ends of an Initialize, least margin 10.4 ns to the busy bounds of 8.2 | run 35, status bench | de8ff7f |
| FIRST_ERROR, each SEC-DED table first | interface 4.4 | pass, 6 tables alone and 4 pairs, table, row and both uncorrectable counters | run 36, status bench `+test=first_error` | 0507fa5 |
| tables_valid rises with busy's fall | interface 6.1 | pass, every STATUS read of the 5 status bench runs | run 36, status bench | 0507fa5 |
| Line and branch coverage | 90% | 99.8% and 99.7% (99.5% and 99.4% by the design's own bench alone) | run 35 | de8ff7f |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 20 of 20 | run 35 | de8ff7f |
| Utilization | 56% at freeze | 55.9% at freeze, 57.9% routed | floorplan, run 35 | b1759a3, de8ff7f |
| Scan chains | 16, at most 700, within 2% | 16 of 250 or 251, 0.4% apart | run 35 | de8ff7f |
| Setup WNS at SS, func and mbist | 0 ps | +7.8 ps and +24.6 ps (estimate) | run 35 | de8ff7f |
| Hold WNS, every mode at SS, TT and FF | 0 ps | +16.4 ps at FF (estimate) | run 35 | de8ff7f |
| Slew, capacitance, port buffers | Liberty's and the SDC's | pass, worst slew 287.0 ps at SS against 320 ps | run 35 | de8ff7f |
| Clock-pin slew at TT | 60 ps | 27.7 ps | run 35 | de8ff7f |
| Router faults, DRC and LVS | none | 0, 0, pass | run 35 | de8ff7f |
| Gate-level simulation, equivalence, crossings | every run and point | pass | run 35 | de8ff7f |
| Static IR drop, func and mbist, SS, bumps centred | 3% per rail | VDD 1.77% and 1.73%, VSS 1.16% and 1.15% (estimate) | run 35 | de8ff7f |
| Static IR drop, func and mbist, SS, worst bump offset | 3% per rail | VDD 2.62% and 2.60%, VSS 1.66% and 1.61% (estimate) | run 35 | de8ff7f |
| Static IR drop, func and mbist, TT, bumps centred | 3% per rail | VDD 1.52% and 1.47%, VSS 0.99% and 0.94% (estimate) | run 35 | de8ff7f |
| Static IR drop, func and mbist, TT, worst bump offset | 3% per rail | VDD 2.15% and 2.14%, VSS 1.44% and 1.38% (estimate) | run 35 | de8ff7f |
| Power, workload | 120 to 150 mW expected | 121.9 mW (estimate) | run 35 | de8ff7f |
| Scan shift through every chain, final netlist | 16 chains | pass, 4,008 flops | run 35 | de8ff7f |
| Scan capture through every macro bypass, final netlist | 22 macros | pass, 4,384 of 4,384 bank and 488 of 491 table input bits seen | run 35 | de8ff7f |
| Four-state reset simulation | no unknown control output, STATUS 0 | pass, resets released in three orders, 2,000 samples and one STATUS read each | run 35 | de8ff7f |
| SLVT share | at most 25% of cells | 0.1% | run 35 | de8ff7f |
| Spare cells | every logic region | 47 groups, 376 cells, 43.2 um2, nearest 8.3 to 58.1 um | run 35 | de8ff7f |
| Clock skew and insertion at SS | plan's 60 and 350 ps | 39.4 ps, 346.1 ps | run 35 | de8ff7f |
| SRAM clock advance, SS and FF | plan's 30 to 175 ps | SS 66.4 to 156.0 ps; FF 15.6 ps at bank 4 in `func`, 14.4 to 27.1 ps over the modes (open) | run 35 | de8ff7f |

The setup and hold figures are estimates, because the SRAM macros have a
typical Liberty only and are timed with it derated by 10%. Both include the
macro pins. In run 35 the worst setup path at SS ran from the write buffer
to bank 3's write data pin `wd_in[45]`, a setup check at the macro, and in
run 29 it ran between registers, from bank 5's `candidate_priority[0]` to
the reduction's `group_action[26]`. The hold of the macro input pins at FF
rests on the ECO's hold cells (section 5).

The records of runs 12 to 36 in `runs/` give the bench changes, the IR at
the worst bump offset, the hand-off views, the mutant proof, the clock tree
trials, the wide rule, the spine taps and the inverter repeaters for the
SRAM branch, the ECO's buffer cap (run 28), the slew of the ECO's new nets
(run 31), tables_valid at overlapping resets (run 32), the fall of busy
after a command and after presetn (run 34), FIRST_ERROR order and the
rise of tables_valid (run 36) and the runs of record. The
ECO of run 35 added 1,207 hold buffers in func at FF, with a
cap of 3% of the instances.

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
| `make ci` | the test command, which `.ci/run` calls after installing what it needs: model tests, `signoff run --only lock,design,bench,coverage,mutants`, the four-state reset simulation, the flow through global placement, `signoff run --early` and the own checks with their failing inputs |

The project needs the machine's `signoff` command (the sign-off of record;
only SIGNOFF PASS counts as signed off), OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`.

## 3. Contents

| Folder | Contents |
|---|---|
| `doc/` | the specification (`plan.rst`), the port and register datasheet (`interface.rst`), the review table (`design_review.rst`) |
| `rtl/` | the RTL, one module per file |
| `tb/` | the self-checking testbench, the second bench (STATUS around the resets and FIRST_ERROR order), and the SRAM models with their fault-injection package |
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
  (`pointer_flag_3` of both second-level port tables and of the stage-one
  extension table, run 35), and
  the banks' hit flag (13 banks) and parity-error flag (4 banks) never
  change under its loads. Its per-macro counts rest on loads written into
  the flops, and the planted bypass fault was found by those loads, not by
  the ten loads shifted through the chains.
- The SRAM clock branch reaches the far banks, about 300 um from the `clk`
  port and from the write buffer, only 5.8 ps ahead of their registers at FF
  in runs 18 and 22, 6.2 ps in runs 25 and 26, 16.0 ps at bank 4 in run
  29 and 15.6 ps there in runs 31, 33 and 35. Six attempts missed the plan's 30 ps: LVT chains and
  chains from the register trunk (run 16), SLVT chains with padding (runs 16
  to 18), the wide routing rule (runs 19 to 21, 28.8 ps routed but failing
  sign-off's routing spacing, off by default) and the branch taken off the
  register tree's trunk and top (run 23, -25.6 ps on global route, setting
  `TREE_SRAM_TAP`). Inverter repeaters every 50 um gained 7.6 ps on the
  global route estimate, which reads 13 to 35 ps high at the far banks, and
  were not built (run 27). The advance is measured against the mean of all
  registers around a macro, which bounds neither the earliest launch nor the
  latest capture register (design review, section 3).
- The ECO's repair sessions take their parasitics from the routed
  extraction, so a net that they make has none until the ECO route. The
  setup session cuts each such net to 80 um, which closed run 29's slew
  miss (run 31), but the hold and retiming sessions' nets are judged on the
  same missing parasitics, and only sign-off's extraction reads their slew.
- tables_valid reads 0 after a core reset inside an APB reset in which an
  initialization completed, so software initializes tables that were
  valid. No design of the flag keeps it there and also defines it at
  power-up (run 32). The overlap of 3 `clk` cycles from which interface
  section 10.2 makes the clearing certain rests on the synchronizer
  latency. The status bench tries overlaps of 3 to 12 cycles, each at
  eight points of the `pclk` period, with no late first flop (run 35).
- The four-state reset simulation drops the frontend's constant X on
  branches that an earlier condition decides (run 32). Those constants are
  not in the RTL, and with them busy read X after rst_n rose first, where
  the hardware holds 0. The RTL assigns no X of its own today, but the
  translation would drop one that a later change wrote into a reachable
  branch, and no planted fault covers that case. The planted register left
  out of reset still fails.
- The spare cells have not been used by a metal-only change, so no ECO has
  yet shown that one can be wired in metal alone.
- The status bench checks the bounds of interface section 8.2 on the fall
  of busy in zero-delay simulation only (run 34). A first flop that
  resolves late is not simulated, and in that case the bound of 5 `pclk`
  cycles after presetn rises holds with no edge to spare, by reasoning. The
  polled runs met the bound of 8 cycles with 36.1 ns to spare, so a status
  handshake two `pclk` cycles slower passed them, and only the runs with
  presetn caught it.
- With the input idle nothing at the ports shows the end of an
  initialization, so the status bench takes it between the two edges that
  interface sections 8.2 and 8.4 give. Only its fourth run fixes the end
  exactly, by holding off the first slot with keys. The bench runs as a
  second bench of the sign-off configuration, which `signoff run --release`
  does not count, so the release bars judge the design's own bench alone.
  The design's own bench is locked, so the FIRST_ERROR order of interface
  section 4.4 and the rise of tables_valid with busy's fall are checked in
  the second bench only. Its fifth run has not been run on a netlist, and
  the rise of tables_valid rests on reasoning where a synchronizer resolves
  late (run 36).
- The ECO's hold session of func at FF stopped at the resizer's buffer cap
  in run 28 after 722 buffers, although runs 22 to 26 added more than that
  under the same cap. The cap is now 3% (run 28), and why the count
  differed was not examined.
- The router and sign-off's routing check disagree on the spacing beside a
  wire of a non-default rule: the router left 24 nm where sign-off asks
  72 nm, and its own check finds nothing there (run 21).
- The ECO's incremental detailed route visits the whole die in its first
  iterations, so each attempt costs about 30 minutes however small the
  change is. On this layout the first two attempts stop at DRT-1231 on the
  SI pins of `u_control.u_apb.mirror_q[18]` and `u_lookup.trail_9[22]`,
  nets that the ECO did not touch, and only the third, in a new session,
  routes clean (runs 29, 31, 33 and 35). A second `detailed_route` in the
  same session stalled at 276 markers (run 24), and the cause inside the
  router was not examined.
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

Release 1.4 is the current release, and releases 1.3, 1.2, 1.1 and 1.0
stay buildable from their commits. The five are described in the next
table.

| Item | Release 1.4 | Release 1.3 | Release 1.2 | Release 1.1 | Release 1.0 |
|---|---|---|---|---|---|
| Commit | 28d44d5 (flow, design, constraint, bench and check files as at de8ff7f) | e210af2 (flow, design and constraint files as at 2e356f9) | 49f285f (flow, design and constraint files as at 7a6ec66) | fb6baff (flow and design files as at 09d9296) | b45ffb4 |
| Run of record | run 35, `make signoff` from an empty build folder at 4166ad7, then at de8ff7f in the same checkout, SIGNOFF PASS, 28 checks, every flow database equal to runs 31 and 33 | run 33, `make signoff` from an empty build folder at 2e356f9, SIGNOFF PASS, 28 checks, every flow database equal to run 31's | run 31, `make signoff` from an empty build folder at 7a6ec66, SIGNOFF PASS, 28 checks | run 26, `make signoff` from an empty build folder, SIGNOFF PASS, 28 checks, every figure equal to run 25's at 09d9296 | run 22, `make signoff` from an empty build folder, SIGNOFF PASS, 28 checks |
| Release bars | `make release` on run 35's final database, SIGNOFF PASS, 29 checks, record 24 of 24 figures equal to that run's `runs/signoff.csv` | `make release` on run 33's final database, SIGNOFF PASS, 29 checks, record 24 of 24 figures equal to that run's `runs/signoff.csv` | `make release` on run 31's final database, SIGNOFF PASS, 29 checks, record 24 of 24 figures equal to that run's `runs/signoff.csv` | `make release` on run 26's final database, SIGNOFF PASS, 29 checks, record 24 of 24 figures equal to that run's `runs/signoff.csv` | `make release` on run 22's final database, SIGNOFF PASS, 29 checks, figures equal to `runs/signoff.csv` |
| Open | SRAM clock advance at FF, 15.6 ps against 30 ps (own clock check, `signoff/pending`) | SRAM clock advance at FF, 15.6 ps against 30 ps (own clock check, `signoff/pending`) | SRAM clock advance at FF, 15.6 ps against 30 ps (own clock check, `signoff/pending`) | SRAM clock advance at FF, 6.2 ps against 30 ps | SRAM clock advance at FF, 5.8 ps against 30 ps |
| Views | rebuilt by `make signoff` from the final database, read by `make handoff-check` with no failure, pin-order file equal to the layout's pins (run 35) | rebuilt by `make signoff` from the final database, read by `make handoff-check` with no failure, pin-order file equal to the layout's pins (run 33) | rebuilt by `make signoff` from the final database, read by `make handoff-check` with no failure, pin-order file equal to the layout's pins (run 31) | rebuilt by `make signoff` from the final database, read by `make handoff-check` with no failure (run 26) | `make handoff` from a clean checkout, read by `make handoff-check` with no failure (run 22) |

Release 1.4 differs from release 1.3 in interface sections 8.2 and 10.1,
the status bench's checks of busy's fall and its fourth run, the overlaps
that its third run tries, and the capture simulation's slot flags. Its
RTL, constraints and flow are those of release 1.2, and its layout is the
same.

Release 1.3 differs from release 1.2 in the interface's rule for
overlapping resets and its statement of STATUS after power-up, the status
bench's third run, the reset simulation's release orders and STATUS read,
and the run of that simulation in `make ci`. Its RTL, constraints and flow
are those of release 1.2, and its layout is the same.

Release 1.2 differs from release 1.1 in the status path RTL, the second
bench, the capture constraint on `scan_en`, the IR drop judged at SS, the
pin-order file and its check, the ECO's buffer cap, slew margin and length
limit on its new nets, and the swap stage's SLVT swap for a net over the
slew limit. Release 1.1 has the RTL of the freeze, with the status path
defects that release 1.2 mends, the capture constraint that timed
`scan_en` over 15 ns, a pin-order file whose east pins lie up to 1.92 um
north of the layout's, and IR at SS recorded but not judged. Release 1.1
differs from release 1.0 in its 49 groups of spare cells, the scan capture
simulation of the final netlist, the ECO route in sessions of their own and
the threshold swap stage. No ECO or metal change of an earlier release is
carried over to main, and no script of one is kept for it. Each release's
`runs/signoff.csv` is the one at its commit.

The block is not signed off as a whole while the SRAM advance stands. In
every release some macros' clocks lead their registers by less than the
plan's 30 ps at FF, so the hold of their input pins rests on the ECO's hold
cells instead of the clock lead. Sign-off timed that hold at FF in every
mode, and the least slack was +16.4 ps in releases 1.4, 1.3 and 1.2, +8.8 ps
in release 1.1 and +10.9 ps in release 1.0, all estimates (section 1).
