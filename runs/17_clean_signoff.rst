==============================================
Run 17: make signoff from an empty folder
==============================================

1. Run
======

Run 17 is ``make signoff`` in a fresh clone with an empty build folder. It
started at commit 142f59d with the clock tree of run 16, the grid of run 13,
the ECO of commit 71ab559 and the SDC that times ``scan_en`` in capture. A
first start at commit fd20840 stopped at detailed routing with DPL-0050 ("No
fillers found for SLVTN"): the SLVT buffers of the SRAM clock branch need
SLVT fillers beside them, and commit 142f59d gives filler placement the SLVT
fillers and decaps. That start's folder was deleted and the run began again
from nothing.

Synthesis to the final database took 100 minutes (detailed route 45 minutes
at 8 threads, peak 28 GB, 0 violations; ECO route 27 minutes, peak 34.7 GB,
0 violations). While the layout was built, commits be30b59 and ea2a062
changed only the sign-off recipe, the README and the records; the clone was
brought up to be30b59 before the sign-off step, and the sign-off runs and
own checks then ran side by side as ``make signoff`` now runs them. The
lock check reads N/A in the clone, since the lock folder lies beside the
main checkout only; it passes there.

2. Sign-off
===========

The verdict was SIGNOFF FAIL: 26 checks passed and slack failed on three
hold endpoints at FF, all at one SRAM's address pins::

    fail hold/mbist/FF: -0.006853 ns, u_lookup.gen_bank[1].u_bank.u_ram.bist_address_q[5]$_DFF_P_/QN
         to u_lookup.gen_bank[1].u_bank.u_ram.u_macro/addr_in[5]; 3 of 12228 endpoints miss
    fail hold/shift/FF: -0.007282 ns (same path), 3 of 12511 endpoints miss
    fail hold/capture/FF: -0.007282 ns (same path), 3 of 16545 endpoints miss

The ECO's mbist session at FF had read these paths at +5.1 ps, with its
parasitics from the routed database before the ECO. Bank 1's clock also
came out only 4.4 ps ahead of its registers at FF in the own clock check,
where the clock tree stage had estimated 38 ps, so the macro's address hold
of about 50 ps had little lead to use. Commit d6e92e7 raised the ECO's hold
margin from 5 to 20 ps, and the ECO stage was run again on run 17's routed
database (run 18).

The table below gives run 17's figures against run 11's.

=================================== ================ ================
Figure                              Run 11           Run 17
=================================== ================ ================
Setup WNS, func and mbist, SS       +3.3 ps          +17.0 ps
Hold WNS, worst mode and corner     +3.9 ps          -7.3 ps (3 endpoints, FF)
Clock-pin slew at TT                82.1 ps          30.7 ps
Port skew                           39.9 ps          64.0 ps (passes)
Router violations, DRC, LVS         0, 0, pass       0, 0, pass
Cells, utilization                  62,014, 57.7%    62,182, 57.7%
Wire length                         855 mm           866 mm
Power, workload, TT                 119.7 mW         121.6 mW
Coverage, lines and branches        99.8%, 99.7%     99.8%, 99.7%
Mutants, all and control            29/30, 19/20     29/30, 20/20
=================================== ================ ================

3. IR drop
==========

Every IR run passed. The drop is given below for each rail, with the bump
lattices centred and at the worst offset found in run 13 (VDD moved by
(12.5, 30.5) um, VSS by (12.5, 5.5) um). Every figure is an estimate, since
the macros' power is Liberty's and the specification's only.

=============== ======= ======= ======= =======
Bumps           Mode    Corner  VDD     VSS
=============== ======= ======= ======= =======
Centred         func    TT      1.50%   1.01%
Centred         mbist   TT      1.47%   0.94%
Centred         func    SS      1.74%   1.16%
Worst offset    func    TT      2.14%   1.43%
Worst offset    mbist   TT      2.13%   1.38%
Worst offset    func    SS      2.61%   1.66%
=============== ======= ======= ======= =======

The limit is 3% at TT; the SS figures are recorded only. The worst VDD drop
lies at bank 5 with the lattices offset and at an SRAM clock repeater in the
south-east channel with them centred.

The VDD map at the worst offset in func at TT, from
``scripts/ir_drop_map.py`` with 25 um bins, shows the drop rising towards
the north-east banks, where the top bump row lies off the die::

       y     0   25   50   75  100  125  150  175  200  225
     325  0.51 0.68 0.99 1.49 1.23    . 1.44 1.93 2.14    .
     275  0.29 0.53 0.58 0.80 0.55    . 0.83 1.13 1.79    .
     225  0.24 0.65 0.60 0.94 0.56    . 0.76 1.34 1.56    .
     175  0.15 0.39 0.44 0.56 0.37 0.45 0.71 0.82 1.07 1.10
     125  0.14 0.17    . 0.76 0.55 0.23 0.63 0.80 1.37    .
      75  0.19 0.17 0.14 0.13 0.62 0.44 0.64 0.93 1.29    .
       0  0.28 0.39    . 0.61 0.21 1.08 0.20 0.24 0.32 0.32

4. Own checks
=============

The own checks ran on run 17's final database. The main sign-off run
failed, so the recipe of the time skipped the clock check, which was then
run by hand with the same commands; the recipe now runs it whatever the
verdict (commit b625223).

======================= ========================================================================
Check                   Result
======================= ========================================================================
Scan shift              pass, 16 chains of 250 or 251, 4,001 flops, 4,267 shift cycles at 10 ns
Four-state reset        pass, 2,000 samples, none unknown
Floorplan               pass, bank channels 36 to 42% full
Threshold voltage       pass, SLVT 0.1% of cells (the SRAM clock branch)
Scan                    pass, every flop on a chain, no chain ends on a first stage
Clock, func             skew 55.9 ps, insertion 332.4 ps at SS (pass); SRAM advance at FF
                        4.4 ps at bank 1 (FAIL); advance at SS 52.1 to 143.2 ps (pass)
Clock, mbist            as func; advance at FF 18.0 ps at bank 1 (FAIL)
Clock, shift, capture   slew noted; advance at FF 12.3 and 3.0 ps (FAIL)
======================= ========================================================================

The register tree met both of the plan's limits after routing: skew 55.9 ps
against 60 and insertion 332.4 ps against 350. The SRAM clock advance at FF
did not. The routed clock nets of the register tree came out faster than
their M5 estimate, as in run 11, while the SLVT chains to the far banks did
not gain as much, so the advance at banks 1, 4 and 5 fell by up to 34 ps
from the tree stage's estimate.

5. MBIST
========

The bench's ``+test=mbist`` ran on the RTL and, in sign-off's gatesim
check, on the synthesized and final netlists with the bench's own SRAM
models, from three random starts and from all ones. Every run reported the
same figures and no error.

=============================== ============ ============================= =========
Netlist                         Runs         MBIST_CYCLES, COMMAND to idle Errors
=============================== ============ ============================= =========
RTL                             1            20,488, 20,720                0
Synthesized                     4            20,488, 20,720                0
Final (run 17)                  4            20,488, 20,720                0
=============================== ============ ============================= =========

Each run starts MBIST under full key traffic and reads STATUS and
MBIST_FAIL over APB, expecting pass and a fail register of zero. It then
plants one stuck bit in one macro of each type (bank 9, a 64x256; the port
source first-level table, a 256x34; the stage-one extension table, a
2048x39), runs MBIST for each and expects MBIST_FAIL to hold exactly that
macro's bit. Five more runs plant faults in the macros whose index has bit k
set, for k of 0 to 4, so that any two fail flags swapped would show. The
bench compares each register read with its expectation and counts a
mismatch as an error; the figures above are those its logs print. The
per-macro flags themselves are not printed.

6. Not checked
==============

The release bars (``--release``) were not run, since the verdict failed.
The hand-off views were built and read back by ``make handoff-check`` on
this database; the record of run 14 gives what that check reads.
