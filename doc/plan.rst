==========================
Salvia-PCL specification
==========================

1. Design
=========

Salvia-PCL is the packet classifier slice of the switch's ingress pipeline.
Each of the eight ingress pipelines has one. It classifies one IPv4 key per
cycle at 1.0 GHz, so 1.0 G lookups/s, with no backpressure, and returns
whether a rule hit, the rule's index and its 20-bit action a fixed 10 cycles
after the key. Tables are loaded, read back, initialized and tested over APB
at 100 MHz.

The block is one flat ASAP7 design, top module ``salvia_pcl``, with 22 SRAM
macros and 53,426 standard cells at synthesis. The size parameter ``BANKS``
(planned 16, accepted 12 to 18) sets the number of rule banks. Each bank adds
one 64x256 macro and about 2,300 cells, most of them in the ternary compare,
the parity check and the BIST compare over its 256 read bits. Every width and
structure that depends on ``BANKS`` is derived from it in the RTL. The
implemented value is 16, the only one that gives 22 macros.

The cell count comes from the synthesis of run 11 (commit 9edb149), counted
by RTL unit in the next table. The count gives each gate to the first
register, macro or port in name order whose input cone holds it, so bank 0
also takes gates that several banks share and counts 3,813 cells. The other
banks count 2,238 to 2,799, and most of them about 2,300.

========================================================= ========
Unit                                                      Cells
========================================================= ========
Rule banks with their SRAM wrappers, 16                   39,564
Port range and stage one lookups with their wrappers      2,567
Key copies, 4                                             520
Reduction                                                 2,670
Rest of the lookup pipeline (``u_lookup``)                3,645
APB registers, access engine, MBIST engine and crossings  4,376
Logic between registers and output ports                  84
Total                                                     53,426
========================================================= ========

The specification estimates about 50,000 cells once scan, the clock tree,
buffering and hold repair are added. The synthesized netlist already exceeds
that estimate, and run 11 placed and routed 62,014 cells. The outline is set
by area, and the cells are small, so it stays close to the plan (section 11).

The ports, registers, word formats and the behaviour seen at them are
specified in the Salvia-PCL interface document. This document gives the
implementation: the pipeline, the memories, the floorplan, the clocking, the
budgets and the test structures.

2. Pipeline
===========

The key is on the port in cycle 0, and every row of the table below is one
register stage, counted by the ``clk`` edge that loads it. The result register
is loaded at edge 10, so the latency is 10 cycles. The specification's limit
is 11, and the spare cycle is kept for timing closure.

===== ================================================================== ===================
Edge  Work                                                               Place
===== ================================================================== ===================
1     Input register (key, valid, access slot)                           West
2     First-level reads: port L1 source and destination, stage one       First-level macros
3     SEC-DED correction, registered                                     Beside second level
4     Second-level reads when the first-level word is a pointer          Second-level macros
5     Correction, range codes and block selected, registered             Macro channel
6     All bank reads at the block address, key copy at each bank column  Banks
7     Ternary compare, parity check and BIST compare, 34-bit candidate   Bank channels
8     Reduction 16 to 4                                                  Band
9     Reduction 4 to 1                                                   Band
10    Result register driving ``res_*``                                  East edge
===== ================================================================== ===================

Each bank's candidate holds its hit, 12-bit priority, 20-bit action and parity
error. Only these 34 bits leave a bank, so 544 wires converge on the
reduction instead of the 4,096 bits of rule data. The reduction tree follows
the floorplan, and banks that face each other across a channel are reduced
first.

Table accesses from APB travel the same pipeline in empty slots (cycles with
``key_valid`` = 0). A slot accesses each table at that table's own edge, as a
key does, so lookups ahead of it see the old word and lookups behind it the
new one, and no table is ever read and written in one cycle. A read slot
returns its 32-bit slice through the reduction tree. The selected slice is
loaded into the target bank's candidate as its priority and action bits, with
only that bank marked as hit, and the end of the tree captures it. No wide
read bus leaves the banks.

The L2 and extension macros are enabled only when the first-level word is a
pointer.

3. Memories
===========

The 22 macros are the kit's fakeram7 views, each behind a wrapper that holds
its MBIST collar and its scan bypass. They are listed below with their
sizes from the kit's LEF views.

=========================== ================== ===== =============== ===========
Table                       Macro              Count Size (um)       Check
=========================== ================== ===== =============== ===========
Port range, first level     fakeram7_256x34    2     8.93 x 42.0     SEC-DED (34,27)
Port range, second level    fakeram7_2048x39   2     20.33 x 166.6   SEC-DED (39,32)
Stage one                   fakeram7_2048x39   1     20.33 x 166.6   SEC-DED (39,32)
Stage one extension         fakeram7_2048x39   1     20.33 x 166.6   SEC-DED (39,32)
Rule bank                   fakeram7_64x256    16    33.25 x 46.8    16 parity bits
=========================== ================== ===== =============== ===========

The word formats, the check codes and the index of each table are given in
the interface document, sections 4 and 5.

The kit's behavioural views cannot be simulated. The 64x256 view is an empty
stub, and the other two OR each write into the old word and return X while
disabled, so March C- would fail on a good design and initialization could
not clear power-up X. The testbench therefore has its own model of each
macro (plain write, read data held while disabled) with a fault knob, and
every check of read data is gated by the read enable of its cycle.

The macros' read data leaves 218 ps after their clock, or 240 ps with the
10% derate applied to them because their Liberty is typical only. Their
inputs need 50 ps of setup and of hold. All pins lie on the macro's left
edge on M4, with read data at one end and address and control at the other.
Every figure in this document that rests on these abstract views (access
time, pin positions, macro power) is an estimate.

4. Clocks, resets and modes
===========================

4.1 Clocks
----------

``clk`` (1.0 ns) clocks the lookup pipeline, the tables, the access engine,
the MBIST engine and the error counters. ``pclk`` (10 ns, asynchronous)
clocks the APB registers and staging. Uncertainty is 30 ps for setup and
10 ps for hold in every mode, and OCV is 5%, with 10% on the macros.

Commands cross from ``pclk`` to ``clk`` by a request toggle, and status,
counters and read data cross back by an acknowledge toggle, each through a
two-flop synchronizer, with the data held stable and captured under the
synchronized toggle. The constraints bound these paths with
``set_max_delay -ignore_clock_latency`` of 1.0 ns and remove their hold
checks.

4.2 Resets
----------

Each reset input has a two-flop synchronizer in its own domain and another in
the other domain, four in all. Assertion and release are both synchronized,
and every register is reset synchronously or not at all, because the kit's
scan flops have no asynchronous reset. Either reset clears both toggles of
every crossing and both ends' synchronizers, and each side stays in reset
until it has seen the other side's copy. The minimum length of 8 ``pclk``
cycles (80 ns) covers the slower synchronizer (up to 3 ``pclk`` edges), the
copy's return to the other side (up to 3 more) and the 10-stage pipeline
with margin. The outcome of each reset is specified in the interface
document, section 10.

4.3 Modes
---------

Four timing modes are signed off at the slow and fast corners. The
specification names functional, scan shift and MBIST. Scan capture is added
because the macro bypasses and the test clock mux carry data only with
``test_mode`` = 1 and ``scan_en`` = 0, so no other mode would time them.

=========== ================================ ======================================================
Mode        Clocks                           Case analysis
=========== ================================ ======================================================
func        ``clk`` 1.0 ns, ``pclk`` 10 ns   ``test_mode`` = 0, ``scan_en`` = 0, collar select = 0
mbist       ``clk`` 1.0 ns, ``pclk`` 10 ns   ``test_mode`` = 0, ``scan_en`` = 0, collar select = 1
shift       ``clk`` 10 ns                    ``test_mode`` = 1, ``scan_en`` = 1
capture     ``clk`` 10 ns                    ``test_mode`` = 1, ``scan_en`` left free and timed
=========== ================================ ======================================================

In capture ``scan_en`` has no case value, so that its tree to every scan
flop and clock gate is timed. Its paths get the 10 ns from a change to the
next ``clk`` edge that the interface document gives in section 11.

The collar select is the register ``bist_select_q`` in each collar. Case
analysis on the engine's own select register would stop at the collar
registers and leave both sides of every collar mux timed in both modes. Set
on the collar registers, it times the functional side in ``func`` and the
BIST side in ``mbist``, while the engine-to-collar broadcast is timed at
1.0 GHz in both. The flow's own constraints leave ``scan_en`` and
``test_mode`` free, because OpenSTA passes no clock edge through an ICG
whose test enable is held at 1. Sign-off's mode files hold them by case
analysis.

In test mode the ``pclk`` registers take ``clk`` through the test clock mux
wrapper, so every chain shifts and captures on one clock, and each
synchronized reset is replaced by its port so that the reset terms are
controllable in capture.

5. Floorplan
============

5.1 Outline
-----------

The outline follows from the specification's starting utilization of 56%,
counted over macros and cells, and its 1.5:1 aspect ratio, taller than wide.
The derivation is given in the next table.

============================= =========================================================
Figure                        Derivation
============================= =========================================================
Macro area                    16 x 1,556 + 4 x 3,387 + 2 x 375 = 39,196 um2
Cell area                     about 5,000 um2 (planning estimate, synthesis in section 11)
Core area                     (39,196 + 5,000) / 0.56 = 78,900 um2
Core outline                  width sqrt(78,900 / 1.5) = 230 um, height 345 um
============================= =========================================================

Macros fill half of the core. Two 2048x39 macros stacked would be 333 um
tall, nearly the full height, so they stand side by side instead.

5.2 Regions
-----------

The regions are placed from the data flow. Keys enter on the west edge,
results leave on the east edge, and APB, test, clocks and resets use the
south edge.

=================================== =================================================================
Region                              Contents
=================================== =================================================================
South-west, 113.3 x 166.6 um        The four 2048x39 macros side by side in two pairs, each pair
                                    facing a 16 um channel, flipped so that read pins face the band
                                    and address pins face south. Flush with the bottom edge.
North-west, 45 x 140.4 um           Input registers, both 256x34 macros, first-level logic
Band, full width                    Key and block distribution, reduction, result register
North, 185 x 140.4 um               12 banks in 3 rows of 4, in face-to-face pairs across two
                                    26 um channels. Flush with the top edge.
South-east                          4 banks in 2 rows continuing the east channel, APB registers,
                                    write buffer, MBIST engine and error log
=================================== =================================================================

The south-west row is 4 x 20.33 + 2 x 16 = 113.3 um wide. The north array
is 4 x 33.25 + 2 x 26 = 185 um wide, which leaves 45 um for the north-west
region. With both macro groups flush with their edges, the band takes the
rest of the height, 345 - 166.6 - 140.4 = 38 um, and it must stay at least
25 um. The east channel runs from the south-east banks to the top edge and
carries the write bus and the east key copy.

5.3 Bank channels
-----------------

Each bank channel holds the compare, parity check, candidate register, key
copy and collar of the six banks on its two sides, about 1,000 um2 of cells
before repair and up to 1,400 um2 at the upper estimate. It faces 3,126 M4
pins (six banks of 521 pins: 256 read data, 256 write data, address, enables
and clock). With 2 um macro halos on both sides, a 16 um channel leaves
12 x 140.4 = 1,685 um2 of rows, which the logic would fill to 62 to 83%.

The channels are therefore 26 um wide, which leaves 22 x 140.4 = 3,089 um2 of
rows. The upper estimate fills 45% of them, under the 60% limit held on the
rows at global placement with a margin for repair buffers and the write bus.
The 10 um per channel come from the north-west region. The project's own
floorplan check measures the channel densities on the placed database,
together with the congestion map.

5.4 Routing and power grid
--------------------------

Signals are routed on M1 to M7, and M8 and M9 carry power only. The grid
uses M1 and M2 rails and M5 to M7 straps, with wide M8 and M9 straps. The
macros' M4 supply pins are joined by M5 straps in a macro grid. The supplies
are assumed to be fed under the chip's bumps on a 50 um pitch for each rail,
with feed points spread over each 16 um bump pad. The integration notes
state this assumption.

5.5 Spare cells
---------------

The layout carries groups of spare cells for a later metal-only change. The
flow places them right after global placement. It divides the core into
tiles of about 29 um and gives a group to each tile that holds at least 50
placed logic cells. The group goes on the logic cell nearest the centre of
the tile's logic, so it lands in a channel or in the band even where the
tile also covers a macro, and detailed placement then legalizes it. Each
group holds the cells in the next table.

=================== =========================================================
Cell                Use
=================== =========================================================
TIELOx1             Ties every input of the group low
NAND2x1, NOR2x1     Gates
INVx2, BUFx2        Inverter and buffer
AOI22x1             And-or-invert gate
AO22x1              Two-input mux, with the group's inverter on the select,
                    since the kit has no mux cell
DFFHQNx1            Register, with its data and clock tied low
=================== =========================================================

All are LVT cells. A group's instances are named ``spare_xCyR_CELL``, where C
and R are the tile's column and row, and its tie net ``spare_xCyR_low``. The
tie cell, the gates and the tie net are dont_touch, so that repair neither
removes nor resizes them. The register is left free, because a dont_touch
register stops the clock tree builder. With its clock tied low it is no tree
sink, no scan flop and no timing endpoint, and the scan check fails it if an
input is not tied or its output drives a load. The outputs are open. A
change that uses a spare first clears dont_touch on the cell and its tie net.

The groups by region are given in the next table, counted on the placed
database ``3_place.odb`` built at commit ba58ae5.

=================================== ======
Region                              Groups
=================================== ======
Band, full width                    10
North bank channels, west           10
North bank channels, east           5
South-east bank channel             4
South-east control column           5
South-west table channels           9
North-west and south-east corners   6
Total                               49
=================================== ======

The totals and the spacing on the same database are given in the next
table. Spacing is taken between group centres along x plus y, to each
group's nearest neighbour.

=================================== =========================================
Figure                              Value
=================================== =========================================
Spare cells                         392 in 49 groups
Spare cell area                     45.0 um2, 0.7% of the 6,519.6 um2 of cells
Spacing, median                     20.0 um
Spacing, range                      7.5 to 34.2 um
Group spread after legalization     every cell within 2.1 um of its centre
=================================== =========================================

6. Power and IR drop
====================

Static IR drop must stay within the specification's 3% on each rail, in
``func`` and in ``mbist`` with all macros active, at sign-off's typical
corner. The run record also gives the drop at the slow corner. The block is
flat, so the whole limit is its own, and the feed points assumed above are
the boundary with the chip's grid.

Each macro counts at its specification estimate at 1.0 GHz (5 mW for a
64x256, 3 mW for a 2048x39, 1.5 mW for a 256x34) or at its Liberty power
where that is higher, as for the 256x34 at about 2.8 mW. The macros then
draw 16 x 5 + 4 x 3 + 2 x 2.8 = 97.6 mW, and the block 120 to 150 mW, about
1.7 W/mm2 on average.

The north bank array is the worst place. Its 12 banks draw 60 mW in
185 x 140.4 um (0.026 mm2), about 3 W/mm2 with their logic. Static drop
scales with local density. Spread feed points give 1.3% at 1.6 W/mm2, which
scales to about 2.5% over the array, leaving 0.5% of the limit. One feed
point per bump would give 2.7% at 1.6 W/mm2 and 5 to 5.7% over the array,
so spread feed points are required, and the M8 and M9 straps are denser over
the bank array than elsewhere. The MBIST case is bounded by the same figure,
because every macro is counted active at 1.0 GHz although each collar
enables its macro only below its own depth.

7. Clock tree
=============

7.1 Register map
----------------

Both clocks enter on the south edge, ``clk`` about 136 um from the west
corner. The tree is planned from where the registers sit. The next table
gives the ``clk`` registers by region, counted on the placement of run 11
(commit 9edb149). The 515 APB registers run on ``pclk`` and take ``clk``
only in test mode, through the test clock mux.

=============================================== =========== ======================================
Region                                          Registers   Contents
=============================================== =========== ======================================
Band, full width                                1,614       Key copies, reduction, result register
South-east control column                       592         Access engine, MBIST engine, counters
South-east, behind the two clock gates          412         Write buffer, status crossing
North bank channels                             511         Candidates, collars, compare inputs
South-west table channels                       251         Port range and stage one logic
North-west, along the key pins                  106         Input registers
Total                                           3,486
=============================================== =========== ======================================

7.2 Register tree
-----------------

The register tree is built by the flow's own script from this map. It has
seven stages from the port to every free-running register. A trunk of two
BUFx24 runs north from the port to a top buffer at the centroid of the
registers, about 200 um away. Below the top buffer, the registers are
grouped by recursive bisection into levels whose fanout and span are given
in the next table. The leaf span keeps every leaf net within 24 um, so that
no leaf runs along the west edge's key pins.

=============== ============ ====== ======= ======================================
Level           Cell         Fanout Span    Count
=============== ============ ====== ======= ======================================
Trunk           BUFx24       1      120 um  2
Top             BUFx24       4                1
Upper           BUFx16f      4      400 um  4 and 13, in two levels
Middle          BUFx12f      8      60 um   48, five of them behind the clock gates
Leaf            BUFx8        16     24 um   303
=============== ============ ====== ======= ======================================

Each clock gate is upsized to ICGx4 and stands at the first upper level, in
place of an upper buffer, and drives middle buffers of its own, so that its
registers are seven stages from the port as well. The test clock mux's
``clk`` input has a driver of its own beside the port, and the tree after
the mux is built by OpenROAD's tree builder together with the rest of the
``pclk`` tree.

At the slow corner, with wire estimated on M5, the stages take 27, 51, 55,
70, 48, 41 and 38 ps on the longest path, and the registers'
arrivals span 295 to 362 ps before balancing. The balance step then pads each
middle buffer whose registers arrive more than 15 ps ahead of the latest
group with BUFx4f cells of about 18 ps each. On run 11's placement, after
timing repair and legalization, the slow corner gave an insertion delay of
348 ps (mean over the registers) and a skew of 56 ps (latest less earliest
register) with a 20 ps window, against the limits of 350 ps and 60 ps. The clock wires are mostly
routed on M6 and M7, whose resistance is below the M5 estimate, and run 17
routed gave 55.9 ps of skew and 332.4 ps of insertion delay. Every register clock pin sees at
most 36 ps of slew at the slow corner, against the 60 ps that sign-off allows
at the typical corner. The flow reports the slew at every corner after the
tree is built, and sign-off judges it at the typical corner.

7.3 SRAM clock branch
---------------------

The SRAM clock pins get a branch of their own, so that their wires load no
net of the register tree. Each pair of neighbouring macros has a driver
beside its clock pins, which take 25 fF each, fed by a chain of BUFx24
repeaters every 100 um straight from a root beside the port. The far banks
lie up to 400 um from the port, and an LVT branch reached them within 30 ps
of their registers at the slow corner, so the branch alone is built in
SLVT, about 40 cells. A chain of delay cells in front of each macro then sets
its clock earlier than the registers that capture its read data. The read
path from each macro gains that amount, and the address path, which has
slack to give, loses it. The advance is sized to 135 ps at the slow corner,
and must lie within a window of 30 to 175 ps at both corners. The window has
these bounds.

* Upper bound, 175 ps. At the fast corner the read data leaves 196 ps after
  the macro clock with the early derate. The capturing register needs it to
  stay stable for the 10 ps hold uncertainty and about 11 ps of its own hold
  time after its clock, so the macro clock can lead by at most
  196 - 10 - 11 = 175 ps.
* Lower bound, 30 ps. The macro inputs need 50 ps of hold, and a launching
  register's clock-to-output and shortest wire at the fast corner take about
  20 ps. A lead of at least 50 - 20 = 30 ps meets that hold without buffers
  on the 256 write data and address pins of every macro.

On the placed estimate of run 16 the far banks arrived only about 90 ps
ahead of their capture registers at the slow corner with no delay cells,
which left about 35 ps at the fast corner. The balance step therefore pads the middle buffers that feed a
macro's capture registers up to the macro's arrival plus 100 ps at the slow
corner, but never more than 10 ps past the latest group.

Routed at minimum width, mostly on M5, each 100 um segment of the branch
took 20 to 30 ps of wire delay at every corner, about as much as its
repeater at the fast corner. Wire delay does not shrink at FF, so the far
banks kept only 5.8 ps of advance there in run 18 (run 19). The flow can
route the root and repeater nets on a non-default rule at the kit's next
legal width, 0.120 um on M5 and 0.160 um on M6 and M7, with 72 nm of
spacing, which cuts their resistance about five times (setting
``TREE_SRAM_WIDE``). M4 keeps the minimum width, because a wide M4 wire met
the pin-access vias in shapes that the kit's rectangle-only rule forbids
(run 20). In run 21 the rule raised the least advance at FF to 28.8 ps, at
banks 4 and 5, whose group net and first chain pieces run on M4, but the
router left other wires at minimum spacing beside the wide ones, which
sign-off's routing check failed and the router's own check did not see. The rule is therefore off,
and the advance at FF stays open.

The advance is judged against the mean clock arrival of every register
around a macro, those that drive its inputs and those that take its read
data. For a bank that is 299 registers, of which 256 are the shared write
buffer in the south-east control column, up to 250 um from the far banks.
The next table gives the stages on run 22's routed layout for the latest
bank and for a table beside the port, with arrivals in ps at SS and FF.

=================================== ============== ============== ============================
Point                               Bank 1         Stage-one      Note
                                                   first table
=================================== ============== ============== ============================
clk port to SRAM root output        43.6 / 26.0    43.6 / 26.0    beside the port
Last repeater output                240.9 / 180.7  73.2 / 47.1    4 and 1 BUFx24, 100 um apart
Pair driver output                  281.4 / 210.4  96.2 / 64.3    BUFx16f beside the pins
Delay cells                         none           198.7 / 118.3  4 cells, set at SS
Macro clock pin                     284.3 / 213.3  201.2 / 120.7
Register tree top buffer output     149.1 / 101.1  149.1 / 101.1  common to every register
Write buffer clock gate output      268.6 / 176.1  268.6 / 176.1
Registers around the macro, mean    338.5 / 219.0  332.0 / 219.7  264 and 71 launch registers
Advance                             54.2 / 5.8     130.8 / 99.0
=================================== ============== ============== ============================

On run 22's routed layout the window's upper bound is met at both corners
at every macro, the largest advance being 145.5 ps at SS, and the lower
bound is met at SS at every macro. At FF it is met at 16 of the 22 macros.
Banks 1 and 4 to 7 and the destination port's first table keep 5.8 to
20.4 ps. At the tables beside the port the delay cells make up most of the
lead. They shrink at FF to 0.53 of their SS delay, more than the
registers' own stages, so these macros have the most margin at SS and
still 99 ps at FF. At a far bank
the lead is the difference of two paths of about 300 um that share only the
port. The register path to the write buffer runs through the tree's trunk,
top, upper stage, clock gate, middle and leaf buffers, and its delay at FF
is 0.65 of that at SS. The SRAM path is four long repeater segments and
keeps 0.75, so 54 ps at SS leaves 6 ps at FF.

A branch taken off the register tree, as the architecture first drew it,
shares the tree's wire only up to the point where the macro's registers
part from it. For the banks that is the top buffer, since the write buffer
hangs below the south upper buffer and the bank channels below the north
ones, and from the top the far banks still lie 110 to 200 um away. The
flow can build the branch so (setting ``TREE_SRAM_TAP = spine``): each pair
takes its clock from the nearest of the trunk and top buffers through a
root driver of its own. On run 22's placement and global route this left
bank 4 at -25.6 ps at FF, and at -67.8 ps with repeaters every 60 um,
against 26.8 ps for the branch from the port on the same estimate (run 23).
The top buffer's output arrives at 101 ps at FF, by way of a trunk that is
as much wire as the branch, and the chains from the top then add the same
repeater and pair driver stages again. Routing every clock net on M6 and
M7, whose resistance is about 12 ohm/um against 19 on M5, sped the
register tree as much as the branch and gave 4.9 ps, and M5 to M7 gave
29.1 ps, both on the global route estimate, which read 21 ps above the
routed result in run 22. The branch from the port therefore stays, and the
lower bound at the far banks at FF stays open.

A BUFx24 repeater carries about 23 ps of its own delay at SS, and each chain
spends two of them beside the port. Run 27 tried SLVT INVx8 repeaters every
50 um instead, whose own delay is about 10 ps. On run 25's placement and
global route the far macros with a driver of their own came 14 to 24 ps
earlier at FF, the pairs at banks 4 to 7 only 8 to 10 ps, and the least
advance at FF rose from 28.9 to 36.5 ps on the estimate. Measured on run 25,
that estimate reads the register tree 21 ps late at FF and the branch 14 ps
early, so the trial would route to about 23 ps at banks 4 to 7. It was not
built. The chains, a driver of its own for each far macro, and a register
tree in SLVT padded back to its SS insertion together are estimated to
reach the bound with little margin, and such a tree must be judged routed.

The window is the plan's own proxy. Sign-off times hold at every macro
input and capture register at both corners with the uncertainty and OCV,
and run 22 met it with the post-route repair's hold cells. Measured
against the mean of all registers around a macro, the window bounds
neither the earliest launch register, which sets the macro input hold, nor
the latest capture register, which sets the read-data hold. Two figures
for each mode, the least advance over the launch registers with each
path's own shortest delay and the largest over the capture registers,
would judge the bounds directly. The clock check still reports the mean,
as in release 1.0.

A lead that scales with the corner at the far banks needs the registers
around them, the write buffer first, to be clocked through stages that
shrink less at FF than the branch does, for example a register tree of
faster cells padded back to the same SS insertion. That changes every
register's hold at FF and is not built.

7.4 Limits
----------

The tree is judged at the slow corner for skew and insertion delay and at
all three corners for slew, in ``func`` and ``mbist``. In ``shift`` and
``capture`` the tree runs at the tester's 10 ns, and only slew and the SRAM
advance are judged. The next table gives the limits.

=================================== ============ ==========================================
Figure                              Limit        Reason
=================================== ============ ==========================================
Skew, latest less earliest register 60 ps        6% of the period, the uncertainty's double
Insertion delay, mean               350 ps       seven stages of about 50 ps at SS
Slew at register clock pins         60 ps at TT  sign-off's limit for ASAP7 clock pins
SRAM clock advance                  30 to 175 ps the window above, at SS and FF
=================================== ============ ==========================================

8. Timing budgets
=================

The critical paths are budgeted at the slow corner against the 1.0 ns period
less 30 ps of setup uncertainty, or 970 ps.

================================================ ==================================================================
Path                                             Budget
================================================ ==================================================================
Bank read, bypass mux, 104-bit compare, register 240 ps access, about 370 ps of logic and setup, 50 ps of wire,
(edge 6 to 7)                                    about 300 ps of slack before the clock advance
Block register to the 16 bank address pins       about 300 um of buffered wire and the collar mux, 50 ps setup,
(edge 5 to 6)                                    and up to 175 ps of clock advance taken from it
Candidates through the reduction (edges 7 to 9)  two tree levels a cycle, up to 170 um of wire
Key pin to input register (edge 1)               570 ps after the 400 ps input budget and the uncertainty,
                                                 under 50 um of wire
Result register to pin (edge 10)                 520 ps after the 450 ps output budget and the uncertainty
================================================ ==================================================================

SLVT cells are held to the specification's 25% of cells by mapping to LVT
and RVT first and using SLVT only in repair, counted by the project's own
script. The cell count at the first synthesis, the placed timing with scan
flops, clock gates, OCV and uncertainty, and the congestion map decide
whether this floorplan stands.

9. Scan
=======

Every register is a scan flop. There are about 3,500 of them (an estimate
until the first synthesis), stitched into the 16 chains of the
specification, about 219 each against its limit of 700. Chain lengths may
differ by at most 2%. The flops are swapped to ``SDFH`` cells by an OpenDB
script after floorplanning and stitched by location after global placement,
so that each chain follows placement order. ``SDFH`` has only a QN output,
so each chain inverts at every flop. No chain ends on a synchronizer's first
stage, so that the first stage's output reaches only its second stage and
scan inputs. ``scan_out[i]`` is driven by an AND2 of ``scan_en`` and the
chain's last flop, which keeps it quiet in functional mode. In the RTL
``scan_out`` is tied to zero and ``scan_in`` is unread.

Each SRAM wrapper has a test-mode mux on its read data, so the logic in
front of each macro is observable and the logic behind it controllable
through scan. The bypass function is given in the interface document,
section 11.

A scan capture simulation of the final netlist
(``scripts/scan_capture_sim.py``, ``make capture-sim``, part of
``make signoff``) loads the chains at 10 ns, captures once in test mode and
unloads, and compares every flop with the RTL run in Verilator with the
bench's SRAM models, loaded by register name and clocked once with
``scan_en`` at 0. Netlist flops map to RTL registers by the names Yosys gives
them when it flattens the hierarchy: 3,992 directly, 9 through the two state
registers that synthesis re-encodes one-hot (the MBIST state, 3 bits to 6,
and the access slot kind, 2 bits to 3, read from the synthesis log), and 24
RTL register bits that synthesis finds constant are loaded with their
constant and checked to keep it; none is merged, and a flop that maps to
nothing stops the run. Directed loads flip each input register of each
macro from bases in which its collar's fail flag sees any change of the
bypass word (collars on the BIST side with address and controls at 0, or on
the function with the write buffer set so that the bypass word is zero),
with the table macros' slot selected. The 49 spare flops stand off the
chains and have no RTL register, so the simulation leaves them out, and
the scan check judges that they are tied off. On run 22's final netlist it
passed in 8.3 minutes with 10 scan loads and 7,556 direct loads, and on run
25's, with the spares, in 14.7 minutes with the same counts. All 4,384 input
register bits of the banks and 488 of the 491 of the table macros reached a
capture register through the bypass, and 543 of the 560 registers after the
banks' read data and all 298 after the table macros' changed with the
bypass. The unseen inputs are the second-level enables' ``valid_3`` (two
macros) and one ``pointer_flag_3``, the unchanged registers the banks' hit
(13 banks) and parity-error (4 banks) flags. Resets, the functional
``pclk`` path, the ports, the macro arrays and timing are outside it.
``make capture-sim-failing`` shows it failing on a flop that maps to no RTL
register, on chain 5 reversed in the chain map and on one bank bypass bit
tied to 0; CI runs only the missing-netlist case, because it builds no final
netlist.

10. Memory BIST
===============

One March C- engine in the ``clk`` domain drives all 22 collars at once. It
runs ⇕(w0), ⇑(r0,w1), ⇑(r1,w0), ⇓(r0,w1), ⇓(r1,w0), ⇕(r0) over addresses 0
to 2047, ten operations per address, and each collar enables its macro only
below its own depth (64, 256 or 2048). The run takes 10 x 2,048 = 20,480
cycles of March operations and 8 more that flush the last reads, 20,488 in
all, against the specification's limit of 25,000. Testing the macros one
after another instead would take 81,920 cycles for the four 2048-word
macros alone.

The engine drives the broadcast in cycle t, each collar registers it at
t + 1 and drives its macro, the macro reads at edge t + 2, and the collar
compares the read data with the delayed background at edge t + 3 into a
sticky fail flag. The collar muxes sit in every SRAM address and control
path, and the BIST compare loads every read data bit, so both are present in
the functional timing from the first placement.

The engine takes the macros only when no lookup needs them. From the cycle
in which the command acts, keys are refused and counted. The control
waits at least 8 cycles, so that the last accepted key has passed its bank
read, before raising the collar select. After done it drops the select and
waits 4 cycles before keys are accepted again. Keys accepted before the
command complete normally, so MBIST adds no cycle to the lookup latency.

11. RTL freeze
==============

The RTL was frozen at commit 2d9f940, and the floorplan below rests on that
netlist. The RTL changed once after the freeze, at commit dcd3c0b, because
two tests of the status path failed on it. An initialization that ended
while presetn was low left tables_valid at 0, and after either reset STATUS
could show busy 0 with tables_valid, mbist_done or mbist_pass from before
the reset, or show busy 1 again after it had read 0 (interface sections
6.1, 8.2 and 10.2). The change adds a synchronizer for the core's running
flag and a few registers in the control, and leaves the frozen outline as it
is. The freeze's synthesis holds 22 macros of 39,195.6 um2 and 53,426 cells
of 5,810.6 um2, so the core at 56% utilization and 1.5:1 is 80,368 um2. Rounded up to whole
sites and rows this gives the frozen core of 231.498 x 347.490 um inside a
margin of 2.16 um, a die of 235.818 x 351.810 um. The floorplan script reads
the frozen outline and still prints the derivation from the netlist, so a
drift shows in its log.

From the freeze, coverage and mutants run in the continuous checks. A later
change to the RTL needs a reason from a report, a review or a failing test,
and is recorded under ``runs/``. A change to the architecture is reviewed
again before it is made.

12. Release
===========

Release 1.0 is commit b45ffb4. Its run of record, run 22, ran ``make
signoff`` from an empty build folder at that commit and passed sign-off, and
``signoff run --release`` then passed on the same final database. One item
of this specification is still open in release 1.0, the SRAM clock advance
at FF of section 7.3, which the branch meets at SS but not at FF (5.8 ps
against 30 ps in run 22), so the block is not signed off as a whole.

Release 1.1 is commit fb6baff. It adds the spare cells of section 5.5 and
the scan capture simulation of section 9. Its run of record, run 26, made
it from an empty build folder and passed sign-off, and ``signoff run
--release`` then passed on the same final database. Run 26 repeated run
25, made at 09d9296 with the same flow and design files, in every figure.
The advance at FF is still open there, at 6.2 ps at bank 1 in ``func``.

Release 1.2 is commit 49f285f, with the flow, design and constraint files
of commit 7a6ec66. It carries the RTL change of section 11, times
``scan_en`` in capture over the interface's 10 ns (section 4.3), judges the static IR drop at SS in ``func`` and ``mbist``,
and writes and checks the pin-order file from the final database. Its run
of record, run 31, made it from an empty build folder at commit 7a6ec66
and passed sign-off, and ``signoff run --release`` then passed on the same
final database. The candidate before it, run 29, had failed on slew at SS
at six pins of two nets that the post-route ECO made, and the ECO now cuts
each net that its setup session makes or edits to 80 um. The advance at FF
is still open in release 1.2, at 15.6 ps at bank 4 in ``func``.

Release 1.3 is commit e210af2, with the flow, design and constraint files
of commit 2e356f9. It keeps the RTL, constraints and flow of release
1.2, and states in the interface that a core reset inside an APB reset
clears tables_valid (interface section 10.2), with the status bench and
the four-state reset simulation checking it. Its run of record, run 33,
made it from an empty build folder at commit 2e356f9, with every database
equal to run 31's, and passed sign-off, and ``signoff run --release`` then
passed on the same final database. The advance at FF is still open, at
15.6 ps at bank 4 in ``func``.

Release 1.4 is commit 28d44d5, with the flow, design, constraint, bench
and check files of commit de8ff7f. It keeps the
RTL, constraints and flow of release 1.2, corrects interface section 8.2
on the edge at which a command acts and on the fall of busy after presetn
rises, and makes section 10.1 agree with section 10.2 on a short overlap
of the resets. The status bench checks both bounds of section 8.2, and the
scan capture simulation holds every slot flag at 0 in its functional
base. Its run of record, run 35, built every database from an empty build
folder at commit 4166ad7 and ran the sign-off command and the own checks
at commit de8ff7f in the same checkout, with every database equal to run
33's, and passed sign-off, and ``signoff run --release`` then passed on the
same final database. The advance at FF is still open, at 15.6 ps at bank 4
in ``func``.
