# Salvia-PCL

Salvia-PCL is the packet classifier slice of the switch ASIC's ingress
pipeline. It takes one IPv4 key per cycle at 1.0 GHz, maps both ports to
layered range codes, selects one of 64 rule blocks by destination address,
compares the key with one ternary rule of that block in each of 16 banks, and
returns the winning rule and its 20-bit action ten cycles later. It is one
flat ASAP7 block, `salvia_pcl`, with 22 SRAM macros, a broadcast March C-
memory BIST, 16 scan chains, and tables loaded and tested over APB.

![Layout of salvia_pcl](runs/salvia_pcl_route.png)

The picture shows the routed block's cells before fill: the four 2048x39 tables in the
south-west, twelve rule banks in the north and four in the south-east, each
pair facing a 26 um channel that holds its compare logic, and the band across
the middle that carries the key copies and the priority reduction.

## 1. Status

The block is not signed off. Run 10 was the first `make signoff` from a
clean checkout (commit 59772f3): 22 checks passed, and one setup endpoint,
scan_in hold at SS and TT, 19 bare scan ports and one clock pin's slew at TT
were open. Run 11 took the corrected ECO stage of commit 7089770 through the
same steps. Every miss stands in `signoff/pending` with its figure and
cause. The RTL is frozen at commit 2d9f940, and the outline at
231.498 x 347.490 um of core.

RUN11_STATUS

The table below gives each target of the specification with the measured
figure, the run that produced it and the commit of that run.

RUN11_TABLE

## 2. Building

The flow is the project's own OpenROAD Tcl stages under make, with Python on
OpenDB for the floorplan, pins, scan and checks. Each stage saves its database
under `build/flow/` and runs again only when the content of its inputs
changes.

| Command | Result |
|---|---|
| `make synth` | synthesized netlist at SS, LVT and RVT |
| `make floorplan` | outline, macros, pins, taps and power grid |
| `make place` | scan flops, global and detailed placement |
| `make signoff` | every stage to GDS (from nothing in a clean checkout, or the stages whose inputs changed), then `signoff run`, IR in mbist and at SS, and the project's own scripts |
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
| `constraints/` | one SDC per mode (`func`, `mbist`, `shift`, `capture`) and the flow's SDC |
| `flow/` | synthesis, floorplan, power grid, placement, scan, clock tree, routing and finishing scripts |
| `scripts/` | the project's own checks: floorplan, scan, threshold voltage share, clock, scan shift and reset simulations |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | the runs table and a record of each run that decided something |

## 4. Known weaknesses

The following were found by the runs, by probes on the design or by
reasoning, and are not yet closed.

- Two mutants survive the bench. The inverted bit 1 of the MBIST wait counter
  gives the same wait from every load, and a formal comparison of the engine
  with and without it found no output difference. The lost reset of a bank's
  read enable adds one SRAM read in the first cycle of a core reset, which
  shows only with `test_mode` at 0 and `scan_en` at 1, a combination that the
  interface does not define. Both checks still pass their bars (29 of 30 and
  19 of 20).
- The bench accepts either outcome of the reset synchronizer for a key at the
  third `clk` edge after `rst_n` rises, but RTL simulation resolves it one
  way only, so the late outcome is covered by the specification and not by a
  simulation.
- Each rule bank holds about 2,300 cells at synthesis against the plan's
  1,300, so the block has about 53,000 cells at synthesis against the
  estimate of 35,000. The outline, set by area, stays close to the plan.
- The own clock script's skew and insertion limits (60 and 350 ps) are the
  project's, not the specification's. The tree misses both (69.3 and
  419.6 ps at SS in run 10); the register tree has about ten buffer levels.
- The ECO's incremental detailed route visits the whole die in its first
  iterations, so each ECO costs about 45 minutes however small it is.
- The flow judges clock slew at SS only, while sign-off limits it at TT, and
  one leaf wire broke that limit in run 10.
- Hold repair in one mode's session can take setup slack from another
  mode's paths: after the capture session at SS, func setup in the ECO's
  own view fell from 27.2 to 4.5 ps in run 11.
- The IR figures rest on an assumed bump map, centred on the block; with
  the VSS lattice offset as in run 08 the drop was 4.35%.
- The flow's constraints leave `test_mode` free and time the SRAM read bypass
  at the capture clock's ten cycles; the sign-off modes time the bypass in
  capture only.
