==============================
Salvia-PCL integration notes
==============================

1. Block
========

``salvia_pcl`` is one flat hard block, one for each ingress pipeline. It
takes one IPv4 key per ``clk`` cycle from the parser on its west edge and
returns each result ten cycles later to the action stage on its east edge.
Its tables are loaded, read back and tested over APB, whose pins sit on the
south edge with the test, clock and reset pins. The function, ports and
registers are specified in the Salvia-PCL interface document, and the
floorplan and clocking in the Salvia-PCL specification.

This datasheet gives what chip integration needs to place, connect, time,
feed and test the block. The clock, power and hand-off view figures come
from run 35, the run of record of release 1.4, which built every database
from an empty build folder at commit 4166ad7 and passed sign-off at
commit de8ff7f. Its databases and views equal those of runs 31 and 33,
the runs of record of releases 1.2 and 1.3, apart from write times.
The pin and scan chain figures come from run 11 (commit 9edb149), and the
method of reading the views from run 14.

2. Outline and pins
===================

2.1 Outline
-----------

The outline was fixed at RTL freeze. Its figures are listed below, with the
origin at the lower left corner of the die.

============================ ===============================================
Item                         Value
============================ ===============================================
Die                          235.818 x 351.810 um
Core                         231.498 x 347.490 um, lower left at 2.16, 2.16 um
Core margin                  2.16 um on every side
SRAM macros                  22, inside the core
Signal pins                  289, on the west, east and south edges
============================ ===============================================

2.2 Pin order
-------------

Each neighbour meets its pins in one group on its own edge. The groups are
listed in the next table in pin order, west and east from south to north and
south from west to east, with the pin centres of run 11.

.. list-table:: Pin groups
   :header-rows: 1
   :widths: 10 16 7 45 22

   * - Edge
     - Neighbour
     - Layer
     - Pins in order
     - Centres
   * - West
     - Parser
     - M4
     - ``key_valid``, ``key_tag``, ``key_dst_addr``, ``key_src_addr``,
       ``key_protocol``, ``key_src_port``, ``key_dst_port``
     - y = 170.796 to 347.628 um, about 1.47 um apart
   * - East
     - Action stage
     - M4
     - ``res_valid``, ``res_hit``, ``res_error``, ``res_rule``,
       ``res_action``, ``res_tag``
     - y = 170.796 to 205.308 um, about 0.72 um apart
   * - South
     - APB, tester, clocks and resets
     - M5
     - ``scan_in``, ``scan_en``, ``test_mode``, ``rst_n``, ``clk``,
       ``pclk``, ``presetn``, ``apb_sel``, ``apb_enable``, ``apb_write``,
       ``apb_addr``, ``apb_wdata``, ``apb_ready``, ``apb_slverr``,
       ``apb_rdata``, ``scan_out``
     - x = 117.468 to 231.660 um, about 0.97 um apart

Every bus runs from bit 0 upward, so bit 0 is its southernmost pin on the
west and east edges and its westernmost pin on the south edge. West pins are
centred at x = 0.096 um and east pins at x = 235.722 um, each 0.192 by
0.024 um. South pins are centred at y = 0.096 um, each 0.024 by 0.192 um.
The west group lies north of the south-west tables, the east group across
the band that holds the result register, and the south group east of the
tables.

2.3 Pin-order file
------------------

The pin order and every pin's location are listed in
``salvia_pcl_pin_order.csv`` beside this note, one pin a line with its edge,
layer and centre in um from the die origin. The flow's pin-order script
(``flow/pin_order.py``) writes the list from the final database with the
hand-off views of section 8, and the file beside this note is a copy of it.
``make handoff-check`` compares the list with every signal pin of the final
layout's DEF by edge, layer and centre, and fails on any difference, on a
missing pin, or when the copy beside this note differs from the list. The
final stage also writes the pin shapes of every port, supply pins included,
with the hand-off views of section 8, and those shapes are the reference
should the two differ.

2.4 Layers
----------

The block uses the metal layers as listed in the next table. Signals are
routed on M2 to M7 and clocks on M4 to M7.

=========== ==============================================================
Layer       Use in the block
=========== ==============================================================
M1          Cell pins and the power rails of the rows
M2          Power rails of the rows and signals
M3          Signals
M4          Signals, clocks, the macro pins and the west and east pins
M5          Signals, clocks, power straps and the south pins
M6, M7      Signals, clocks and power straps
M8, M9      Power straps only, with the VDD and VSS pins on M9
=========== ==============================================================

2.5 Blockages
-------------

The LEF abstract obstructs M1 to M9, and the threshold voltage implant
layers, over the full width of the die from its south edge up to
y = 350.099 um, the top of the block's highest shape. The chip can therefore
route no signal across the block on any layer and reaches it only at its
pins. The strip above y = 350.099 um, 1.711 um deep along the north edge,
holds no shape of the block and is not obstructed.

3. Clocks, resets and port timing
=================================

3.1 Clocks
----------

The two clocks are listed in the next table with their period in each mode.

=========== ============== ================ =====================================================
Clock       func, mbist    shift, capture   Domain
=========== ============== ================ =====================================================
``clk``     1.0 ns         10 ns            Lookup pipeline, tables, access engine, MBIST engine,
                                            counters
``pclk``    10 ns          not used         APB registers and staging
=========== ============== ================ =====================================================

``clk`` and ``pclk`` are asynchronous to each other. The block builds its
own tree from each clock pin, so the chip's tree sees one sink per clock.
In test mode the ``pclk`` registers take ``clk`` through the test clock mux,
so every chain shifts and captures on ``clk``.

The block is timed with 30 ps of setup and 10 ps of hold uncertainty on
both clocks in every mode, and with 5% on-chip variation on cells and wires
and 10% on the SRAM macros. The mean insertion delay of ``clk`` at the slow
corner was 346.1 ps in run 35, with 39.4 ps from the earliest to the latest
register, as measured by the project's clock script.

3.2 Resets
----------

``rst_n`` is the core reset and ``presetn`` the APB reset. Both are active
low and may be asserted and released at any time relative to either clock,
because each is synchronized in both domains. Their requirements and the
timing of their outcome, as specified in the interface document, section 10,
are listed below.

=========================================== ============================================
Requirement or outcome                      Value
=========================================== ============================================
Minimum length of each reset                8 ``pclk`` cycles (80 ns)
Wire from each reset pin to its             at most 1.0 ns, no hold check
synchronizers
Overlap and order of the two resets         any
Results after ``rst_n`` falls               correct up to the second ``clk`` edge after
                                            the fall, none from the fourth edge
First key sure to be accepted after         at the fourth ``clk`` edge, counting the first
``rst_n`` rises                             edge after the rise as the first
STATUS.core_in_reset                        rises within 4 and falls within 6 ``pclk``
                                            cycles of the ``rst_n`` edges
APB side after ``presetn`` rises            out of reset within 6 ``pclk`` cycles
=========================================== ============================================

The parser may present keys before the fourth edge, but a key at the third
edge is accepted or ignored, as the synchronizer resolves, and earlier keys
are ignored and give no result. An APB transfer started while the APB side
is in reset is held with ``apb_ready`` at 0 and then completes normally. In
test mode each synchronized reset is replaced by its pin, so the tester
drives ``rst_n`` and ``presetn`` as ordinary inputs on ``clk``.

3.3 Port timing
---------------

Every budget counts from the mean arrival of the clock at the block's
registers, not from the clock pin. An input budget is the window after the
clock edge in which the neighbour may change the pin. An output budget is
the time before the edge by which the block's output is stable, and the
output does not change before the edge itself. In the functional modes, ``func`` and ``mbist``,
the budgets are those listed in the next table.

====================================================== ======== =====================================
Ports                                                  Clock    Budget
====================================================== ======== =====================================
``key_*``                                              ``clk``  input, 0 to 400 ps after the edge
``res_*``                                              ``clk``  output, stable 450 ps before the edge
``apb_sel``, ``apb_enable``, ``apb_write``,            ``pclk`` input, 0 to 5 ns after the edge
``apb_addr``, ``apb_wdata``
``apb_rdata``, ``apb_ready``, ``apb_slverr``           ``pclk`` output, stable 5 ns before the edge
``rst_n``, ``presetn``                                 none     asynchronous, section 3.2
``test_mode``, ``scan_en``, ``scan_in``                none     held at 0
``scan_out``                                           none     not timed, 0 while ``scan_en`` is 0
====================================================== ======== =====================================

In the test modes, ``shift`` and ``capture``, every port is timed against
``clk`` at 10 ns, as listed in the next table.

====================================================== ======== =====================================
Ports                                                  Clock    Budget
====================================================== ======== =====================================
``key_*``, ``apb_*`` inputs, ``rst_n``, ``presetn``,   ``clk``  input, 0 to 5 ns after the edge
``scan_in``
``res_*``, ``apb_*`` outputs, ``scan_out``             ``clk``  output, stable 5 ns before the edge
``test_mode``                                          none     held at 1
``scan_en``                                            ``clk``  held at 1 in shift. In capture an
                                                                input, 0 to 10 ns after the edge,
                                                                with two cycles for setup (section 7)
====================================================== ======== =====================================

In every mode each input is driven by a ``BUFx4_ASAP7_75t_R`` and each
output drives 4 fF, except the ``res_*`` outputs, which drive 10 fF.

4. Power
========

VDD and VSS are fed from the chip's M9 straps over the block. The block's
static drop was analysed with the chip's bumps assumed on a 50 um pitch for
each rail and each bump's current spread over feed points under its 16 um
pad. The two rails' lattices interleave diagonally, and the combined array
is centred on the block with VDD at its lower left position.

The chip's bump map must give each rail one bump in every 50 um by 50 um
square over the block, with the bump's pad wholly on the block's M9. Where
each lattice lies within its pitch depends on the chip, so run 13 moved each
rail's lattice in steps of 12.5 um and to the offsets that push its top row
off the block. On the grid of run 11 the worst offsets left a rail with no
bump over the north row of banks, and the drop reached 4.48% on VSS. The
banks' own M8 and M9 straps were then left out, so that the core's straps
run unbroken over the bank array, and every sign-off run since analyses the
worst offsets along with the centred array. A sparser bump map must repeat
the analysis, because the bank array draws about twice the block's mean
power density.

The static drop of run 35 is given in the next table for each rail
against the specification's 3%, with the power of each mode's run. ``make
signoff`` fails on a rail over 3% in any of these eight analyses.

============ ====== ============ ============= ============= ============= =============
Mode         Corner Power        VDD, centred  VSS, centred  VDD, offset   VSS, offset
============ ====== ============ ============= ============= ============= =============
``func``     SS     117.8 mW     1.77%         1.16%         2.62%         1.66%
``mbist``    SS     115.8 mW     1.73%         1.15%         2.60%         1.61%
``func``     TT     121.9 mW     1.52%         0.99%         2.15%         1.44%
``mbist``    TT     119.3 mW     1.47%         0.94%         2.14%         1.38%
============ ====== ============ ============= ============= ============= =============

Each SRAM macro is counted at the higher of its specification
estimate (5 mW for 64x256, 3 mW for 2048x39, 1.5 mW for 256x34 at 1 GHz) and
its Liberty power. These figures rest on the abstract SRAM models and are
estimates.

5. APB commands
===============

The APB port runs on ``pclk`` with zero wait states. ``apb_ready`` is
registered, so every transfer takes two ``pclk`` cycles, and the only wait
states come while the APB side is held in reset. Table writes, reads,
initialization and MBIST are commands, posted by a write to COMMAND (offset
0x008) and specified in the interface document, section 8.

Writing COMMAND sets STATUS.busy (bit 0 of offset 0x004), which the next
transfer reads as 1, and busy stays 1 until the command ends. While busy is 1
a write to COMMAND, TABLE, ADDRESS or DATAn gets ``apb_slverr`` and has no
effect, so only one command runs at a time. Reads are always allowed, and
software polls STATUS until busy falls.

Commands share the pipeline with lookups, so some of them depend on the
parser's traffic. Their effect on the key stream is given in the next table.

=================== =================================================== ===========================================
Command             Keys                                                Ends when
=================== =================================================== ===========================================
Write, read         none refused, the command waits for one cycle with  the word is written or the slice is read
                    ``key_valid`` at 0
Initialize          none refused, one row in each cycle with            all 2,048 slots have been written, 2,048
                    ``key_valid`` at 0                                  cycles with the input idle
MBIST start         refused, dropped and counted in REFUSED_KEYS from   the run has ended and keys are accepted
                    the cycle in which the command acts                 again
Clear counters      none refused                                        the core has cleared the counters
=================== =================================================== ===========================================

A write or read posted while keys arrive in every cycle waits, with busy at
1, until the parser leaves a cycle empty. An MBIST run took 20,488 ``clk``
cycles in the bench of run 11 (20.5 us at 1.0 GHz), and about 20,720 cycles
from the command to the idle status.

6. Test
=======

6.1 Sequencing
--------------

The four modes and the values of ``test_mode`` and ``scan_en`` that select
them are specified in the interface document, section 11. In functional use
``test_mode``, ``scan_en`` and every ``scan_in`` are held at 0, as the
functional and MBIST constraints assume, and ``scan_out`` reads 0.

A scan test sets ``test_mode`` to 1 before its first ``clk`` pulse and holds
it for the whole test. ``test_mode`` is not timed, because it only selects
the test clock mux, the reset pins and the SRAM read bypasses and never
switches in use. With ``test_mode`` at 1 the ``pclk`` registers run on
``clk``, each synchronized reset is replaced by its pin, and each SRAM's read
data is replaced by its write data with address and controls folded in, so
the logic around every macro is controllable and observable.

Shift runs with ``scan_en`` at 1 and ``clk`` at up to 100 MHz, and the
longest chain needs 251 shift cycles to load or unload. Capture takes
``scan_en`` to 0 for one ``clk`` pulse. ``scan_en`` switches only between
shift and capture, and the first ``clk`` edge after a change comes at least
10 ns later, as the interface document specifies in section 11. The
capture constraints give each path of its tree these 10 ns from the change,
and the flow ten 1.0 ns cycles from a ``clk`` edge (section 7).
``scan_out[i]`` is the last flop of chain ``i`` ANDed with ``scan_en``, so it
reads 0 during capture.

6.2 Scan chains
---------------

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. In each chain the
``pclk`` flops come first after ``scan_in`` and the ``clk`` flops follow, so
that the one change of domain runs from the later clock to the earlier one.
The scan flop has only an inverted output, so a bit reaches ``scan_out``
unchanged through a chain of even length and inverted through one of odd
length. The chains of run 11 hold 4,001 flops, 515 of them on ``pclk``, and
are listed in the next table.

====================== ======= =========== ==================
Chain                  Flops   ``pclk``    At ``scan_out``
                               flops first
====================== ======= =========== ==================
0                      250     95          as shifted in
1                      250     58          as shifted in
2                      250     96          as shifted in
3                      251     83          inverted
4                      250     1           as shifted in
5                      250     82          as shifted in
8                      250     100         as shifted in
6, 7, 9 to 15          250     0           as shifted in
====================== ======= =========== ==================

The flop order of every chain from ``scan_in``, with each flop's domain and
inversion count, is written by the flow's scan stitch script
(``flow/scan_stitch.py``) as ``scan_chains.txt`` in the build folder. The
scan shift simulation of run 11 shifted through all 16 chains of the final
netlist in this order and passed.

6.3 Scan capture
----------------

``make capture-sim`` (part of ``make signoff``) runs
``scripts/scan_capture_sim.py`` on the final netlist and the chain map. It
loads all 16 chains through ``scan_in`` at 10 ns with ``test_mode`` at 1 and
the resets inactive, drops ``scan_en`` 10 ns before one capture edge of
``clk``, raises it again and shifts every chain out through ``scan_out``.
Every flop is compared after the load, after the capture and at
``scan_out`` with a reference that does not come from the netlist: the RTL
of ``design.json`` with the bench's SRAM models, run in Verilator, loaded
with the same register state by name, clocked once with ``scan_en`` at 0 and
read back. Per-bit changes of each macro's input registers, found from the
netlist as the flops in the fan-in of the macro's pins, are written straight
into the flops of both models to count, per macro, the input register bits
whose change reaches a capture register through the bypass and the
registers after the read data that the bypass changes.

On run 22's final netlist (commit b45ffb4) the simulation passed in 8.3
minutes: 10 scan loads (4 random, 4 directed, 2 with every macro input
register flipped) with 40,010 ``scan_out`` values, and 7,556 direct loads,
all equal to the RTL. Every input register bit of the 16 rule banks
(274 each) and 488 of the 491 input bits of the six table macros reach a
capture register through the bypass; every register after the read data of
the six table macros changes with the bypass, and 33 to 35 of the 35 of each
bank (the hit flag of 13 banks and the parity-error flag of 4 stayed
unchanged under these loads; a hit needs a rule word that matches the key,
which the loads do not build). The run leaves unseen the reset terms
(``rst_n`` and ``presetn`` are held inactive), the functional ``pclk`` input
of the test clock mux, the inputs and outputs of the block (held at 0 and not
compared), the macro arrays and their read paths, which MBIST covers, and
all timing, as the models have no delays.

Run 25's final netlist, the first with the spare cells, gave the same
counts in 14.7 minutes. The simulation leaves the 49 spare flops out, since
they are on no chain and have no RTL register.

7. Constraint exceptions
========================

Sign-off times the block in the four modes of section 6, with one SDC each
(``func.sdc``, ``mbist.sdc``, ``shift.sdc``, ``capture.sdc``). The flow
builds and repairs the block with a fifth, ``flow.sdc``, which sign-off does
not read. Every timing exception of these files is listed in the next table,
with the reason written beside it. A multicycle or false path inside one
clock is given with the bench check that covers its rule, and the bench's
assertions are named by their labels in run 12. ``common.sdc`` and
``test_interfaces.sdc`` hold no exception.

.. list-table:: Timing exceptions
   :header-rows: 1
   :widths: 14 26 10 30 20

   * - Constraints
     - Exception
     - Clocks
     - Reason
     - Checked by
   * - ``functional_interfaces.sdc``, in func, mbist and the flow
     - Maximum delay of 1.0 ns from ``rst_n`` and ``presetn``, without
       clock latency
     - ``clk``, ``pclk`` and between them
     - Both pins reach only the first flops of their two-flop
       synchronizers, so their wires are bounded to one ``clk`` period.
     - A bound, none needed
   * - ``functional_interfaces.sdc``, in func, mbist and the flow
     - False path for hold from ``rst_n`` and ``presetn``
     - ``clk``, ``pclk`` and between them
     - The first flop of a synchronizer may take a new level at either
       edge, so hold is not checked.
     - The bench's resets run, which takes the core reset synchronizer
       through both outcomes (run 12). The APB reset synchronizer is
       simulated in its early outcome only.
   * - ``functional_interfaces.sdc``, in func, mbist and the flow
     - Maximum delay of 1.0 ns from ``clk`` to ``pclk`` and from ``pclk``
       to ``clk``, without clock latency
     - Between clocks
     - The clocks are asynchronous. Each crossing is a toggle through a
       two-flop synchronizer or data held stable under one, so its delay is
       bounded instead of timed as a single cycle.
     - Between clocks
   * - ``functional_interfaces.sdc``, in func, mbist and the flow
     - False path for hold from ``clk`` to ``pclk`` and from ``pclk`` to
       ``clk``
     - Between clocks
     - Held data is stable for several cycles around its capture, and a
       toggle may be seen one edge late.
     - Between clocks
   * - ``func.sdc``, func
     - Case analysis of 1 on ``QN`` of every collar's select register
       (``bist_select_q``)
     - ``clk``
     - The select registers hold 0 in functional use, so the collar muxes
       pass the lookup and table access paths.
     - No assertion
   * - ``mbist.sdc``, mbist
     - Case analysis of 0 on ``QN`` of every collar's select register
     - ``clk``
     - The select registers hold 1 during a run, so the collar muxes pass
       the engine's broadcast.
     - No assertion
   * - ``capture.sdc``, capture
     - Multicycle of 2 for setup from ``scan_en``, hold at the launching
       edge
     - ``clk``
     - The first edge after a change of ``scan_en`` comes at least 10 ns
       later. With an input budget of the whole 10 ns period, the second
       edge leaves each path these 10 ns from the change.
     - ``scan_enable_settled_before_edge``
   * - ``flow.sdc``, flow only
     - Multicycle of 10 for setup from ``scan_en``, hold at the launching
       edge
     - ``clk``
     - ``scan_en`` switches only between shift and capture, at the tester's
       100 MHz, and capture times its real paths at the tester's budget.
     - ``scan_enable_static_in_function``,
       ``scan_enable_settled_before_edge``
   * - ``flow.sdc``, flow only
     - Multicycle of 10 for setup, hold at the launching edge, from the
       access engine's write buffer and the collars' select, enable, write,
       address and background registers to every bank's candidate and fail
       registers
     - ``clk``
     - These paths run only through the SRAM read bypass of test mode.
       func and mbist hold ``test_mode`` at 0, where the paths do not
       exist, and capture times them at 10 ns, so the flow gives them the
       capture clock's ten cycles instead of repairing them at 1 GHz.
     - ``bypass_closed_in_function`` for all, ``bypass_source_settled`` for
       the write buffer. No assertion covers the collar registers.
   * - ``flow.sdc``, flow only
     - False path from the APB inputs to ``clk``
     - ``pclk`` to ``clk``
     - With ``test_mode`` free, ``clk`` reaches the ``pclk`` registers
       through the test clock mux. These paths exist only in test mode,
       where shift and capture time them at 10 ns.
     - Between clocks
   * - ``flow.sdc``, flow only
     - False path from ``clk`` to the APB outputs
     - ``clk`` to ``pclk``
     - As for the APB inputs
     - Between clocks

The bench never moves ``scan_en``, because the scan chains exist only in
the layout, so its two ``scan_en`` assertions judge only the bench's
constant stimulus. The collar registers hold their reset values whenever
the bench is in test mode, so ``bypass_source_settled`` checks the write
buffer alone. Case analysis on a register's output also leaves that
register's own paths untimed, so the paths from the collars' select
registers are timed at 1.0 ns by the flow's constraints only.

The test ports are held by case analysis as listed in the next table, where
free means that the port carries none. A free port is timed as an input,
except ``test_mode`` in the flow, which is left untimed because it never
switches in use.

=========== ============= =========== ============
Constraints ``test_mode`` ``scan_en`` ``scan_in``
=========== ============= =========== ============
func        0             0           0
mbist       0             0           0
shift       1             1           free
capture     1             free        free
flow        free          free        free
=========== ============= =========== ============

In func and mbist the held ports select the synchronized resets, ``pclk`` at
the test clock mux and the functional path at every scan flop, clock gate
and read bypass. In shift ``test_mode`` selects ``clk`` at the mux, the
reset pins and the read bypass, and ``scan_en`` selects every flop's scan
input. Capture leaves ``scan_en`` free so that its tree to every scan flop
and clock gate is timed. The flow leaves both free, because OpenSTA passes
no clock edge through a clock gate whose test enable is held at 1, and so
that the shift and capture paths get hold repair with the functional ones.

8. Hand-off views
=================

``make handoff`` writes the block's views from the final database into
``build/flow/handoff/``, and builds every stage first where needed. Each
Liberty view is written in an OpenROAD session of its own, from the
``func`` constraints with propagated clocks and without the ports' driving
cell. The views, made by run 35 from its final database, are listed in the
next table.

=============== ==================================== ==============================================
View            Files                                Content
=============== ==================================== ==============================================
Layout          ``salvia_pcl.gds``                   The block. The SRAM macros are empty cells,
                                                     because the kit ships no layout for them.
Abstract        ``salvia_pcl.lef``                   Outline, pins and the obstructions of
                                                     section 2.5, without antenna values
Netlist         ``salvia_pcl.v``,                    Final netlist, and the same with its supply
                ``salvia_pcl_power.v``               connections
Timing          ``salvia_pcl_SS.lib``,               Liberty model of each corner, SS at 0.63 V
                ``salvia_pcl_TT.lib``,               and 100 C, TT at 0.70 V and 25 C, FF at
                ``salvia_pcl_FF.lib``                0.77 V and 0 C
Parasitics      ``salvia_pcl_SS.spef``,              One extraction written for every corner,
                ``salvia_pcl_TT.spef``,              because the kit has one set of rules
                ``salvia_pcl_FF.spef``
Constraints     ``salvia_pcl_MODE.sdc``              The constraints of func, mbist, shift and
                                                     capture, with the clock tree's reference
                                                     pins resolved
Pins            ``salvia_pcl_pins.csv``              Every port's pin shapes, supply pins included
Pin order       ``salvia_pcl_pin_order.csv``         Every signal pin's edge, layer and centre, in
                                                     order along each edge (section 2.3)
=============== ==================================== ==============================================

``make handoff-check`` reads the views as chip integration would. It
compares the layout's top cell and size with the abstract and each Liberty
view's pins with the abstract's. It times the Liberty views in an empty top
against the port budgets of section 3.3, and the netlist with its SPEF and
each mode's SDC in OpenSTA. It fails on a missed budget and on a corner
whose clock-to-output is not shorter than that of the slower corner before
it, which is how a view written with several corners loaded shows.

The Liberty views carry no on-chip variation, since the model writer sets
the block's derates aside, and each output has one clock-to-output arc,
taken from the late path, which also serves hold. In run 31 they read 15
to 53 ps better at the ports than the flat netlist with its SPEF and SDC. A
chip that times the block by its views adds its own derate to the block's
arcs. It also times them with propagated clocks, because with ideal clocks
OpenSTA takes the views' clock tree paths out of every arc, and with several
corners loaded it takes those paths from the first view read. The views
have no arcs for the test ports, which the ``func`` constraints hold, and
the scan chain order of section 6.2 is not among them.

Run 35 ran ``make handoff`` and ``make handoff-check`` as part of ``make
signoff``, and the check passed with no failure. Its layout passed DRC and
LVS at sign-off, and the check compares only the GDS's top cell and size
with the abstract.

From commit ba58ae5 on, the layout carries groups of spare cells for a
metal-only change, which the specification's section 5.5 lists, 47 groups
with 376 cells in all in run 35. Their instance names begin with
``spare_``. Their inputs are tied low and their outputs are open, so the
netlist and Liberty views time nothing through them, and the spare
registers are on no clock and no scan chain. Run 22's views predate them,
and run 25's views are the first with them.
