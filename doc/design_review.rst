=============================
Salvia-PCL design review
=============================

1. Scope
========

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Each fault below was shown with a failing case and fixed in the
plan, the specification or the interface document. Three faults came from a
second reading of the plan after the first fixes.

The last column names the testbench run (``+test=NAME``) or the flow run that
covers each case. It records where a case is checked, not a result. Results
are kept with the runs. Only the runs and checks of sign-off count as
coverage, and a case that none of them checks is marked as not covered.

2. Findings
===========

The table below gives one row per finding. The findings of the review come
first, serious ones before lesser ones, and those of the second reading last.

.. list-table:: Findings of the plan review
   :header-rows: 1
   :widths: 34 8 36 22

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - After a completed command both toggles of the command crossing are 1.
       A core reset alone clears the core's toggle, the APB request stays 1,
       and after release the core decodes a command that was never written,
       writing a half-staged word or rerunning initialization or MBIST.
     - Serious
     - Either reset clears both toggles and both synchronizers, each side
       stays in reset until it has seen the other's copy, and each reset
       lasts at least 80 ns.
     - ``+test=reset_sweep``, each reset alone in every cycle of a
       command's transfer, then a command, with the tables read back
   * - With keys in every cycle, MBIST start reaches the core at cycle s.
       Keys s-4 to s-1 still read banks and second-level tables while the
       engine drives the collars, and leave with ``res_valid`` = 1 and another
       block's data. Gating at the output instead drops the correct results
       of keys s-9 to s-5.
     - Serious
     - Initialization writes in empty slots and drops no key. MBIST refuses
       and counts keys from the command, takes the collars only after the
       last accepted key has read its bank, and gives them back before keys
       are accepted again.
     - ``+test=mbist``, MBIST started under full traffic with every
       accepted key checked and every refused key counted, and
       ``+test=mbist_resets``, initialization started under full traffic
       with every key checked
   * - The kit's 64x256 view is an empty stub, and the other views OR each
       write into the old word, so March C- element ⇑(r1,w0) leaves ones and
       a fault-free design fails. Power-up X cannot be cleared, and disabled
       macros return X.
     - Serious
     - The testbench has its own model of each macro, listed for sign-off,
       and every read-data check is gated by the read enable.
     - ``+test=mbist`` on RTL and on the final netlist, passing on all 22
       macros, and failing on exactly the macro with an injected fault
   * - The macro bypasses and the test clock mux carry data only with
       ``test_mode`` = 1 and ``scan_en`` = 0, a state held by none of
       ``func``, ``mbist`` and ``shift``, so their paths are never timed.
     - Serious
     - A fourth mode, ``capture`` (``clk`` 10 ns), in the limits and signed
       off like the others.
     - Signoff run, timing in ``capture`` at SS and FF
   * - At ``BANKS`` = 18, a 4-bit bank field reports bank 17 as bank 1, and a
       16-to-4-to-1 tree has no input for banks 16 and 17.
     - Serious
     - The bank field is ``$clog2(BANKS)`` bits, and the tree and the fail
       register are sized from ``BANKS``. The implemented value stays 16.
     - Not covered. No run elaborates or synthesises the RTL at a
       ``BANKS`` other than 16, and sign-off builds only that value.
   * - The north bank array draws about 3 W/mm2. Scaling 2.7% at 1.6 W/mm2
       for one feed point per bump gives 5 to 5.7% there, over the 3% limit
       in ``func`` and ``mbist``.
     - Serious
     - Feed points spread over each bump pad (about 2.5% over the array),
       the core's M8 and M9 straps unbroken over the banks (run 13), and the
       IR budget taken from the array's density.
     - Signoff run, IR at TT in ``func`` and ``mbist``, with the place of
       each net's worst drop. No drop map is drawn.
   * - Six banks of about 1,300 cells each put 1,000 to 1,400 um2 into a
       16 um channel with 1,685 um2 of rows inside the halos, 62 to 83% full,
       facing 3,126 M4 pins and the write bus.
     - Serious
     - Channels of 26 um taken from the north-west region, with their row
       density held below 60% at global placement.
     - Floorplan check on the final database, bank channel widths and
       row densities, and the flow's global route, which stops on overflow
   * - The regions closed only at zero clearance
       (166.6 + 38 + 140.4 = 345 um).
     - Lesser
     - Both macro groups are flush with their edges, and the band takes the
       rest, at least 25 um.
     - Macro placement, which stops the floorplan on a band under 25 um,
       and the floorplan check on the final database. Neither checks that
       the groups are flush with their edges.
   * - The slack of the bank read path (edge 6 to 7) was overstated.
     - Lesser
     - Restated as about 300 ps after 370 ps of compare logic and setup.
     - Signoff run, timing in ``func`` at SS
   * - A read-back through the reduction tree has no defined path for its
       data.
     - Lesser
     - The slice rides in the target bank's priority and action bits, with
       only that bank marked as hit.
     - ``+test=access``, reads of every table and slice
   * - An all-zero stage-one word selects block 0, which had no stated role.
     - Lesser
     - Block 0 is the default block.
     - ``+test=workload``, keys outside every mapped region
   * - The plan counted two reset synchronizers where four are needed.
     - Lesser
     - Four, all scan flops, both edges synchronized, each bypassed by its
       port in test mode.
     - ``+test=resets``, signoff run, clock-domain crossings
   * - Several banks can fail parity in one cycle, with no rule for the
       capture or the counts.
     - Lesser
     - The lowest bank is captured, and each class counts once per lookup.
     - ``+test=errors``, parity case
   * - The 256x34 Liberty gives about 2.8 mW, above its 1.5 mW estimate.
     - Lesser
     - Each macro counts at the higher of the two.
     - Signoff run, power and IR in ``func`` and ``mbist``
   * - The SRAM clock advance had no bounds. Beyond 175 ps the read data
       breaks hold at FF.
     - Lesser
     - A window of 30 to 175 ps, derived in the specification.
     - Clock check on the final database in all four modes, SRAM clock
       advance within 30 to 175 ps at SS and FF, and the signoff run's
       hold at FF in ``func`` and ``mbist``
   * - Case analysis on the engine's select register stops at the collar
       registers, so both sides of each collar mux are timed in both modes.
     - Lesser
     - Case analysis is set on each collar's ``bist_select_q``.
     - Signoff run, timing in ``func`` and ``mbist``
   * - Asynchronous reset assertion raced the clock at the control
       registers.
     - Lesser
     - Reset assertion is synchronous.
     - ``+test=resets``, signoff run, clock-domain crossings
   * - OpenSTA passes no clock edge through an ICG whose test enable is held
       at 1, so a case value on ``scan_en`` removes the gated clocks.
     - Lesser
     - The flow's constraints leave ``scan_en`` and ``test_mode`` free, and
       sign-off's mode files hold them.
     - Signoff run, constrained check in all four modes, ``shift`` with
       ``scan_en`` held at 1. Not covered for the flow's own constraints,
       which no run checks for unconstrained endpoints.
   * - An APB reset cleared the write buffer under a slot already in the
       pipeline.
     - Lesser
     - A launched access completes with its word and address held.
     - ``+test=reset_sweep``, APB reset in each cycle of a write's
       transfer
   * - Keys are ignored for two edges after ``rst_n`` rises, and the outcome
       in that window was unstated.
     - Lesser
     - The interface document states it.
     - ``+test=resets``
   * - Static IR drop was judged at the typical corner only, although the
       requirements set its 3% at the slow corner, in ``func`` and in
       ``mbist`` with every macro active.
     - Lesser
     - The slow corner, SS at 0.63 V and 100 C, where the drop is largest.
       Each rail's drop is taken as a share of that corner's supply, in
       ``func`` and in ``mbist`` with every macro active.
     - IR runs at SS in ``func`` and ``mbist``, with the bump array centred
       and at each rail's worst offset, whose failing verdict fails ``make
       signoff``. The signoff run and the IR runs at TT judge the typical
       corner as well.
   * - A command written while the previous one still waits for an empty
       slot under continuous keys overwrites the staging under it, and APB
       has no way to know when a command has finished.
     - Serious
     - Commands are posted and set a busy bit. Writes to the command and
       staging registers while busy end with ``apb_slverr`` and no effect.
     - ``+test=access``, writes and reads posted under continuous keys
       with busy read back, and ``+test=resets``, command and staging
       writes refused with ``apb_slverr`` while busy
   * - An APB reset during initialization leaves the core writing zeros
       while STATUS shows nothing running, and a core reset during MBIST
       leaves tables that neither hold data nor are known to be invalid.
     - Serious
     - Initialization and MBIST are acknowledged when they start and
       continue through an APB reset with busy still readable. A core reset
       aborts them, and ``tables_valid`` stays 0 until an initialization
       completes.
     - ``+test=mbist_resets``, each reset during an initialization and
       during MBIST
   * - ``rst_n`` rises just before a ``clk`` edge, the first synchronizer
       flop resolves late, and the pipeline leaves reset one edge later, so
       a key at the promised third edge is lost.
     - Serious
     - The fourth edge is guaranteed, and a key at the third edge may be
       accepted or ignored. The testbench accepts both.
     - ``+test=resets``, a release in each outcome of the synchronizer
       under keys in every cycle
   * - The SRAMs hung on taps of the register tree loaded its upper nets
       with long wires, and the register arrivals spread from 74 to 180 ps
       at SS.
     - Serious
     - The SRAMs are clocked from a branch of their own, rooted at the clk
       port, with a chain of delay cells for each macro sized to the
       advance window.
     - Clock check on the final database in all four modes, register skew
       and insertion at SS in ``func`` and ``mbist`` and SRAM clock advance
       at SS and FF, and the signoff run's clocks check
   * - The VSS bump lattice started 50 um in from the lower left corner,
       leaving the bank array's far corner 52 um from a VSS bump, and the
       M8 and M9 straps missed 9 of the 24 VSS pads.
     - Serious
     - Straps 2 um wide at 10.8 um on M8 and M9, and the bump array centred
       on the block. The integration notes state the condition on the
       chip's bump map.
     - Signoff run, IR at SS and TT in ``func`` and ``mbist`` with the bump
       array centred, and again with each rail's lattice at its worst offset
       found in run 13 (the ``ir-offset`` runs of ``make signoff``).

3. Review of the SRAM clock plan
================================

The SRAM clock plan of the clock tree section was read again after the
fifth attempt at the advance at FF, by a reviewer who had no part in it and
had only the requirements and the plan. The reviewer worked bank 1 and the
stage-one first table at SS and FF from the stage table of the plan. The
findings are given in the next table.

.. list-table:: Findings of the SRAM clock plan review
   :header-rows: 1
   :widths: 34 8 36 22

   * - Failing case
     - Severity
     - Fix
     - Covered by
   * - The window's lower bound leaves out the 10 ps hold uncertainty and
       OCV. With both, a macro input fed over 20 ps of logic needs about
       62 ps of advance at bank 1 at FF, where it has 5.8 ps, and about
       71 ps at SS, where it has 54.2 ps.
     - Serious
     - None to the window, which stays the plan's proxy. The plan now
       says that the hold itself is judged by sign-off at both corners
       with the uncertainty and OCV, and the bound stays open.
     - Signoff run, hold in every mode at SS and FF; clock check, SRAM
       advance at FF (open)
   * - The advance is measured against the mean of all registers around
       a macro, 264 launch and 35 capture registers at bank 1, which
       bounds neither the earliest launch register nor the latest capture
       register. In ``mbist`` the collar registers beside the bank launch
       its inputs, not the write buffer.
     - Serious
     - Not fixed. The plan states the weakness and names the two figures
       for each mode that would judge the bounds. The clock check keeps
       the mean.
     - Not covered
   * - Every layer variant moved the register tree and the SRAM branch
       together, so moving only the branch to M6 and M7 was not judged.
     - Serious
     - Not fixed. No command for one net's layer range was found in the
       installed router, and the non-default rule's wide form failed
       sign-off routing (run 21). Listed as the next lead in the run 23
       record.
     - Not covered
   * - The upper bound uses the access time at FF without OCV. With 5% OCV
       on both paths the largest advance, 145.5 ps at SS, comes within
       3 ps of 175 ps.
     - Lesser
     - None. The read data's hold at every capture register is timed by
       sign-off at both corners with OCV.
     - Signoff run, hold at SS and FF
   * - The balance step pads capture groups up to 10 ps past the latest
       group, which could take the 56 ps skew over 60 ps.
     - Lesser
     - None needed. The measured skew includes the pads: 55.5 ps at SS in
       run 22.
     - Clock check, skew at SS in ``func`` and ``mbist``
   * - In the test modes the clock gates' test enable is held at 1, and
       OpenSTA passes no clock through such a gate, so the registers
       behind the two gates could go untimed in ``shift``.
     - Lesser
     - None. Sign-off times registers behind a gate whose enable is held
       at 1, and its checks of timed endpoints pass in every mode.
     - Signoff run, timing in ``shift`` and ``capture``
   * - The register tree's listed stages sum to 330 ps, not the 337 ps
       given, a note on the far banks' lead (90 and 35 ps) did not match
       the routed table, and the delay cells were said to shrink as the
       registers' stages do, where they shrink to 0.53 against 0.65.
     - Lesser
     - Plan corrected: the total removed, the note dated to run 16's
       placed estimate, the ratios given.
     - Plan, clock tree section
