==============================
Salvia-PCL integration notes
==============================

1. Block
========

``salvia_pcl`` is one flat hard block, one per ingress pipeline. Its function,
ports and registers are specified in the interface datasheet, and its
floorplan and clocking in the specification. This note gives what chip
integration needs to place, feed, clock and test it.

2. Outline and pins
===================

The outline was fixed at RTL freeze. The figures are listed below.

============================ ========================
Item                         Value
============================ ========================
Die                          235.818 x 351.810 um
Core                         231.498 x 347.490 um
Core margin                  2.16 um on every side
Signal layers                M1 to M7
Supply layers                M8 and M9 only
============================ ========================

Key inputs enter on the west edge, results leave on the east edge, and APB,
test, clock and reset pins sit on the south edge, all on M4 or M5 tracks.
The pin order and every pin's location are in ``salvia_pcl_pin_order.csv``
beside this note, written by the flow's pin script. The parser's neighbour
must drive each key pin within 400 ps of the ``clk`` edge, and the action
stage must capture results with 450 ps of the period left to its wires.

3. Clocks and resets
====================

``clk`` (1.0 GHz) and ``pclk`` (100 MHz) are asynchronous to each other and
enter on the south edge. The block's tree starts at each clock pin, so the
chip's tree sees one sink per clock. ``rst_n`` and ``presetn`` are
asynchronous, active low, and synchronized inside the block. Each must stay
low for at least 80 ns.

4. Power
========

VDD and VSS are fed from the chip's M9 straps over the block. The block's
static drop was analysed with the chip's bumps assumed on a 50 um pitch for
each rail and each bump's current spread over feed points under its 16 um
pad. The two rails' lattices interleave diagonally, and the combined array
is centred on the block with VDD at its lower left position. A chip grid
that feeds the block more sparsely, or shifts the VSS lattice so that the
north-east corner of the bank array lies more than about 40 um from a VSS
bump, must repeat the analysis, because the bank array draws about twice the
block's mean power density. With the VSS lattice starting 50 um in from the
lower left corner the VSS drop was 4.35%, over the 3% limit. Each SRAM macro is counted at the higher of its specification
estimate (5 mW for 64x256, 3 mW for 2048x39, 1.5 mW for 256x34 at 1 GHz) and
its Liberty power. These figures rest on the abstract SRAM models and are
estimates.

5. Test
=======

The block has 16 scan chains, ``scan_in[i]`` to ``scan_out[i]``, shifted on
``clk`` at up to 100 MHz with ``test_mode`` = 1 and ``scan_en`` = 1. Each
chain holds 250 or 251 flops. Chains invert, because the scan flop has only
an inverted output. ``scan_out`` is 0 while ``scan_en`` is 0. In test mode
the APB registers also run on ``clk``, and each SRAM's read data is replaced
by its write data with address and controls folded in, so the logic around
every macro is controllable and observable.

The memory BIST is started over APB and tests all 22 macros in one run of
20,488 cycles (20.5 us at 1.0 GHz), or about 20,720 cycles from the command
to the idle status, with a pass flag per macro.

6. Hand-off views
=================

``make signoff`` rebuilds the block from a clean checkout and writes these
views under ``build/flow/final/``: the GDS, the final netlist, a LEF abstract,
Liberty timing views per corner, SPEF per corner and the SDC of each mode.
