==============================================
Run 16: clock tree from the register map
==============================================

1. Cause
========

Run 11 (commit 9edb149) left the clock tree open on three counts. Sign-off
measured 82.1 ps of slew at ``u_lookup.protocol_1[5]/CLK`` at TT against
ASAP7's 60 ps, and the project's clock check measured 69.3 ps of skew and
419.6 ps of insertion delay at SS against 60 and 350 ps, with bank 5's SRAM
clock 27.7 ps ahead of its registers at FF against 30 ps.

The tree was OpenROAD's tree builder with sink clustering. Walked from the
port on run 11's tree database, every free-running register sat ten buffers
deep::

    port -> delaybuf_20_clk -> wire15552 -> clkbuf_regs_0_clk (108, 200)
         -> clkbuf_0 -> clkbuf_1_1_0 -> clkbuf_2_3_0 -> clkbuf_2_3_1
         -> clkbuf_3_7_0 -> clkbuf_4_14__f -> leaf -> register

The builder's binary H-tree gave five levels under its root and one
repeater, a repair buffer and a balancing delay buffer sat above it, and the
level-4 buffer ``clkbuf_4_14__f_clk_regs`` at (84, 259) drove ten loads,
among them the key input register at (10.5, 295), 74 um away along the west
edge. That register's pin was the slow one. The pin plan was not the cause:
the key registers sit within 24 um of their pins, and it was the tree's
clustering that joined them to a buffer in the north-west bank channel.

2. Fix
======

The register map, counted on run 11's placement, and the tree planned from
it are given in the plan's clock tree section. The tree is built by
``flow/clock_tree.py``, which finds the registers, clock gates, test clock
mux and macros on the ``clk`` net by query, groups them by recursive
bisection into leaf (16 registers, 24 um), middle (8 leaves, 60 um) and
upper (4) levels under one top buffer, and runs a two-buffer trunk from the
port. The flow's ``balance`` step then pads early middle buffers with BUFx4f
cells. The tree builder still makes the ``pclk`` side behind the test clock
mux and the APB clock gates.

Each trial below was run on run 11's placement (``3_place.odb``) through the
tree steps, with wire estimated on M5, and read at SS. They are listed in
the order they were tried.

=== ====================================================== ======================================== =================================================
#   Tree                                                   Result                                   Decision
=== ====================================================== ======================================== =================================================
1   Register tree, no balance                              registers 295 to 362 ps, mean 329 ps     latest at the west key registers
2   Upper levels in BUFx24                                 301 to 371 ps                            slower, the larger input loads the level above
3   Balance to 20 ps under the latest group                333 to 368 ps, mean 341 ps               kept
4   SRAM branch as a second tree to the die's middle       tables 120 ps late, macro slew to 290 ps taken up and back: replaced
5   SRAM pairs on repeater chains from the port, LVT       banks 4 and 5 advance 27.5 ps SS, 9.5 FF the chains are the limit: about 45 ps a stage
6   Chains from a tap beside the register tree's top       banks 4 and 5 at 339 ps, later than 5    rejected
7   Chains in SLVT                                         banks 4 and 5 66 ps SS, 24 ps FF         kept
8   Test clock mux on the register tree                    APB registers 190 ps late, 4,244 hold    mux gets its own driver beside the port
                                                           buffers at the tree stage
9   Far chains straight on the port net                    every register 50 ps later               rejected, the port's driver cannot take them
10  Capture groups padded to macro arrival + 100 ps         write buffer padded too, 4,324 hold      only groups a quarter or more of one macro's
                                                           buffers                                  capture registers
11  As 10, a quarter rule                                  581 hold buffers, advance FF 38 ps and   kept
                                                           up before repair
=== ====================================================== ======================================== =================================================

After timing repair and legalization, trial 11 read as follows with the
project's clock check on estimated wires (``build/exp/slu``)::

    pass  clk skew at SS          55.6 ps over 3486 registers, insertion 348.2 ps (mean)
    pass  clk insertion at SS     348.2 ps (at most 350 ps)
    pass  SRAM clock advance at SS   83.3 ps (bank 4) to 164.7 ps (bank 13)
    FAIL  SRAM clock advance at FF   27.0 ps (bank 4) to 104.2 ps
          register clock pins at TT: at most 36.3 ps (write buffer clock gate)

The committed flow differs from trial 11 in two settings that were not run
through before the run of record: a 15 ps balance window in place of 20,
which pads the earliest groups further, and a BUFx4f as the last cell of
each SRAM delay chain, since a BUFx2 left 78 ps of slew at TT on the
macros' 25 fF clock pins.

The table gives the figures that the run of record is judged against.

=================================== ================== ============================
Figure                              Run 11 (routed)    Trial 11 (estimated, placed)
=================================== ================== ============================
Register clock slew at TT           82.1 ps            36.3 ps
Skew at SS                          69.3 ps            55.6 ps
Insertion at SS, mean               419.6 ps           348.2 ps
SRAM advance at FF, least           27.7 ps            27.0 ps
=================================== ================== ============================

3. What was not checked
=======================

The trials stopped at the tree's timing repair and, for trial 11, global
routing (no overflow, 976 mm of wire). No trial was routed in detail, so
the routed figures come only from the run of record. The estimate from
run 11's tree was about 10% above its routed insertion delay, and its skew
grew by 8 ps, but the new tree's long upper and SRAM nets may not follow
that. The advance at FF at the far north-east banks has the least margin:
the SLVT chains reach them about 85 ps ahead of their registers at SS, and
no trial gave more than 40 ps at FF before legalization.
