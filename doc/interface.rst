==========================
Salvia-PCL interface
==========================

This document specifies what is seen at the ports and registers of
``salvia_pcl``. The testbench is written from it, and the reference model
under ``model/`` follows it.

1. Design
=========

Salvia-PCL is one packet classifier slice of the ingress pipeline. It takes
one IPv4 key per ``clk`` cycle from the parser and returns, a fixed number of
cycles later, whether a rule hit, which rule it was and the rule's 20-bit
action. A lookup reads two port range tables (one per port field), a stage
one table that selects one of 64 rule blocks, and one rule of that block from
each of ``BANKS`` rule banks. The largest priority among the matching rules
wins. There is no backpressure in either direction.

Tables are loaded, read back, initialized and tested over APB. Every table
word carries a SEC-DED code or parity, checked on every lookup, and errors
are reported per result and counted in registers.

The size parameter is ``BANKS``, the number of rule banks. It is 16 in the
implemented block and may be 12 to 18. Every width that depends on it is
given below as an expression with its value at 16. ``BANK_BITS`` is
``$clog2(BANKS)`` and ``MACROS`` is ``6 + BANKS``.

2. Ports
========

All ports are listed in the table below. Key inputs and results belong to
``clk``, APB ports to ``pclk``. Results and APB outputs leave from registers.

=================== ===== ==================== ===================================================
Port                Dir   Width                Function
=================== ===== ==================== ===================================================
``clk``             in    1                    Core clock, 1.0 ns
``rst_n``           in    1                    Core reset, active low, asynchronous input
``pclk``            in    1                    APB clock, 10 ns, asynchronous to ``clk``
``presetn``         in    1                    APB reset, active low, asynchronous input
``key_valid``       in    1                    Key present this cycle
``key_src_addr``    in    32                   IPv4 source address
``key_dst_addr``    in    32                   IPv4 destination address
``key_protocol``    in    8                    IP protocol
``key_src_port``    in    16                   Source port
``key_dst_port``    in    16                   Destination port
``key_tag``         in    16                   Packet tag, returned with the result
``res_valid``       out   1                    Result present this cycle
``res_hit``         out   1                    A rule matched
``res_rule``        out   6 + BANK_BITS (10)   Winning rule, ``{block[5:0], bank[BANK_BITS-1:0]}``
``res_action``      out   20                   Winning rule's action
``res_tag``         out   16                   The key's tag
``res_error``       out   1                    Uncorrectable or parity error in the lookup
``apb_sel``         in    1                    APB select
``apb_enable``      in    1                    APB enable (access phase)
``apb_write``       in    1                    APB write
``apb_addr``        in    12                   APB byte address
``apb_wdata``       in    32                   APB write data
``apb_rdata``       out   32                   APB read data
``apb_ready``       out   1                    APB ready
``apb_slverr``      out   1                    APB error response
``test_mode``       in    1                    Test mode, 0 in functional use
``scan_en``         in    1                    Scan shift enable, 0 in functional use
``scan_in``         in    16                   Scan chain inputs
``scan_out``        out   16                   Scan chain outputs, 0 while ``scan_en`` is 0
=================== ===== ==================== ===================================================

The port timing budgets are those of the specification, counted from the mean
clock arrival at the registers. They are listed in the next table.

================ ===================================================
Ports            Budget
================ ===================================================
``key_*``        Input arrives 400 ps after the ``clk`` edge
``res_*``        Output must be stable 450 ps before the ``clk`` edge
``apb_*``        5 ns against ``pclk``, inputs and outputs
================ ===================================================

3. Clocks and resets
====================

The two clocks are asynchronous to each other. In the test modes (section 11)
the ``pclk`` registers are clocked by ``clk``.

=========== ======== ========================================================
Clock       Period   Domain
=========== ======== ========================================================
``clk``     1.0 ns   Lookup pipeline, tables, access engine, MBIST, counters
``pclk``    10 ns    APB registers and staging
=========== ======== ========================================================

The rules of this document are given for ``clk`` at 1.0 ns and ``pclk`` at
10 ns in func and mbist (section 11), and other periods are not specified.

``rst_n`` is the core reset and ``presetn`` the APB reset. Both are active
low and may be asserted and released at any time relative to either clock.
Each is synchronized in both domains, so assertion and release take effect
two or three edges of the receiving clock later. The minimum length of each
reset is 8 ``pclk`` cycles (80 ns). What each reset does, alone and
together, is given in section 10.

4. Lookup
=========

4.1 Timing
----------

A key is presented in cycle 0 with ``key_valid`` = 1 and is sampled at the
``clk`` edge that ends the cycle (edge 1). Its result is on the ``res_*``
outputs in cycle 10, driven from edge 10, so the latency is 10 cycles. The
specification's limit is 11 cycles. One key can be presented in every
cycle, and every accepted key gives exactly one result, in key order.
``res_valid`` is 1 exactly for accepted keys. A key is not accepted while
the core is in reset (section 10) or while keys are refused for MBIST
(section 8.4).

While ``res_valid`` is 0 the other result outputs carry no meaning.

4.2 Tables
----------

A lookup reads the tables listed below. The table code is the value written
to the TABLE register to address that table over APB.

====== ========================= ======= ======= ========================================= ===========
Code   Table                     Depth   Word    Index                                     Check
====== ========================= ======= ======= ========================================= ===========
0x00   Port L1, source           256     34      ``src_port[15:8]``                        (34,27)
0x01   Port L1, destination      256     34      ``dst_port[15:8]``                        (34,27)
0x02   Port L2, source           2048    39      ``{pointer[2:0], src_port[7:0]}``         (39,32)
0x03   Port L2, destination      2048    39      ``{pointer[2:0], dst_port[7:0]}``         (39,32)
0x04   Stage one                 2048    39      ``dst_addr[31:21]``                       (39,32)
0x05   Extension                 2048    39      ``{pointer[2:0], dst_addr[20:13]}``       (39,32)
0x10+b Rule bank b (b < BANKS)   64      256     block                                     parity
====== ========================= ======= ======= ========================================= ===========

Each port field is looked up separately. The port L1 word gives either the
field's 16-bit range code or a pointer. When it is a pointer, the port L2
table is read at the index shown and its word gives the code. The stage one
word gives either the block or a pointer. When it is a pointer, the extension
table is read and its word gives the block. A port L2 or extension word is
read, checked and counted only when its first-level word is a pointer.

All ``BANKS`` rule banks are then read at the block address, and each bank's
rule is compared with the 104-bit key of section 5.3.

4.3 Results
-----------

The result fields are defined in the table below.

=============== =============================================================================
Output          Value
=============== =============================================================================
``res_valid``   1 for the result of an accepted key
``res_hit``     1 when at least one bank's rule hit and ``res_error`` is 0
``res_rule``    ``{block, bank}`` of the winning rule, 0 when ``res_hit`` is 0
``res_action``  Action of the winning rule, 0 when ``res_hit`` is 0
``res_tag``     ``key_tag`` of the key
``res_error``   1 when any word read for the lookup had an uncorrectable SEC-DED error,
                or any bank had a parity error
=============== =============================================================================

When ``res_error`` is 1, ``res_hit``, ``res_rule`` and ``res_action`` are 0.
A corrected error does not set ``res_error``. The lookup uses the corrected
word, and the result is the same as with the stored word free of error.

4.4 Errors
----------

On an uncorrectable SEC-DED error the decoder passes the stored data bits on
unchanged, and the lookup goes on with them (pointer flag, code or block),
so the words that are read after it, and therefore counted, follow from those
bits. The result is forced to an error as in section 4.3.

Lookups with errors are counted in five classes. Each class counts at most
once per lookup, however many words of that class had the error. The
counters are 16 bits wide and saturate at 0xFFFF.

====================== ===================================================================
Counter                Counts lookups with
====================== ===================================================================
PORT_CORRECTED         a corrected error in any port L1 or port L2 word read
PORT_UNCORRECTABLE     an uncorrectable error in any port L1 or port L2 word read
STAGE_CORRECTED        a corrected error in the stage one or extension word read
STAGE_UNCORRECTABLE    an uncorrectable error in the stage one or extension word read
RULE_PARITY            a parity error in any bank
====================== ===================================================================

FIRST_ERROR captures the table code and address of the first uncorrectable
or parity error, in the order in which results leave the block. Within one
lookup the error read earliest in the pipeline is taken: the first-level
words first (port L1 source, port L1 destination, stage one), then the
second-level words (port L2 source, port L2 destination, extension), then the
banks from the lowest bank up. The address is the index of section 4.2. A
later error does not overwrite a valid FIRST_ERROR until it is cleared by
opcode 5 or by a core reset. Corrected errors are never captured.

Table accesses made by APB commands are not lookups. They are neither
counted nor captured.

5. Word formats
===============

5.1 SEC-DED
-----------

The four first- and second-level table kinds store a SEC-DED code of ``k``
data bits, with ``k`` = 27 for port L1 (a (34,27) code) and ``k`` = 32 for
port L2, stage one and extension (a (39,32) code). The stored word is laid
out as follows.

=================== =============================
Bits                Content
=================== =============================
``word[k-1:0]``     data ``d[k-1:0]``
``word[k+5:k]``     check bits ``c[5:0]``
``word[k+6]``       overall parity
=================== =============================

The check bits are computed over Hamming positions 1 to ``k+6``. Check bit
``c[j]`` sits at position ``2^j``, and the data bits fill the remaining
positions in increasing order (``d[0]`` at 3, ``d[1]`` at 5, ``d[2]`` at 6,
``d[3]`` at 7, ``d[4]`` at 9 and so on). ``c[j]`` is the XOR of the data bits
whose position has bit ``j`` set. The overall parity bit is the XOR of the
``k`` data bits and the six check bits, so the all-zero word is valid.

Decoding computes the syndrome ``s[j]`` = stored ``c[j]`` XOR ``c[j]``
recomputed from the stored data, and ``P`` = XOR of all ``k+7`` stored bits.
The outcome is given in the table below.

================= ========================== =====================================
P                 s                          Outcome
================= ========================== =====================================
0                 0                          Clean
1                 0                          Corrected (overall bit flipped)
1                 1 to k+6                   Corrected (bit at position s flipped)
1                 above k+6                  Uncorrectable
0                 not 0                      Uncorrectable (double error)
================= ========================== =====================================

The following encoded words may serve as examples.

====== ================ ==================
k      Data             Stored word
====== ================ ==================
27     0x0000001        0x2_1800_0001
27     0x4000000        0x3_0C00_0000
32     0x00000001       0x43_0000_0001
32     0x80000000       0x26_8000_0000
32     0xFFFFFFFF       0x18_FFFF_FFFF
====== ================ ==================

5.2 Table data
--------------

The data of each table is interpreted as shown in the next table. Data bits
that are not named are stored as written and ignored by the lookup.

=============== ====== ================================================================
Table           k      Data
=============== ====== ================================================================
Port L1         27     ``d[26]`` = 1: pointer ``d[2:0]``. Otherwise range code ``d[15:0]``
Port L2         32     Range code ``d[15:0]``
Stage one       32     ``d[31]`` = 1: pointer ``d[2:0]``. Otherwise block ``d[5:0]``
Extension       32     Block ``d[5:0]``
=============== ====== ================================================================

5.3 Rule word
-------------

A rule word is 256 bits, a 240-bit payload and 16 parity bits. The payload
fields are listed below.

=================== ========== ================================
Payload bits        Field      Meaning
=================== ========== ================================
``[103:0]``         value      Key value
``[207:104]``       mask       1 = compare this key bit
``[219:208]``       priority   0 marks an empty rule
``[239:220]``       action     Returned on a hit
=================== ========== ================================

``word[239:0]`` is the payload and ``word[240+g]`` is the parity of group
``g`` (0 to 15), the XOR of every payload bit ``i`` with ``i % 16 = g``. Each
group covers 15 bits, and the all-zero word is valid.

The compared key is 104 bits wide, laid out as follows.

============== ===================================
Key bits       Field
============== ===================================
``[103:72]``   ``key_src_addr``
``[71:40]``    ``key_dst_addr``
``[39:32]``    ``key_protocol``
``[31:16]``    source range code
``[15:0]``     destination range code
============== ===================================

A bank hits when its rule's priority is not 0, ``((key ^ value) & mask)`` is
0 and its word has no parity error. Among the banks that hit, the largest
priority wins, and equal priorities go to the lowest bank.

After an initialization every table holds zeros. Every port then maps to code
0, every destination to block 0 (the default block), and every rule is empty,
so every lookup misses without error.

6. Registers
============

The APB registers are listed in the table below. Offsets are byte addresses,
and ``apb_addr[1:0]`` is ignored. Bits that are not listed read as 0, and
writes to them are ignored.

========= ====================== ====== ============ ====================================================
Offset    Name                   Access Reset        Fields
========= ====================== ====== ============ ====================================================
0x000     ID                     RO     0x50434C10   Block identifier
0x004     STATUS                 RO     see 6.1      Status bits, table 6.1
0x008     COMMAND                WO     0            ``[2:0]`` opcode, section 8
0x00C     TABLE                  RW     0 (APB)      ``[5:0]`` table code of section 4.2
0x010     ADDRESS                RW     0 (APB)      ``[10:0]`` row, ``[18:16]`` slice for reads
0x020+4n  DATAn (n = 0 to 7)     RW     0 (APB)      Payload bits ``[32n+31:32n]``
0x040     READ_DATA              RO     0 (APB)      Slice of the raw stored word
0x050     PORT_CORRECTED         RO     0 (core)     ``[15:0]`` count, section 4.4
0x054     PORT_UNCORRECTABLE     RO     0 (core)     ``[15:0]`` count
0x058     STAGE_CORRECTED        RO     0 (core)     ``[15:0]`` count
0x05C     STAGE_UNCORRECTABLE    RO     0 (core)     ``[15:0]`` count
0x060     RULE_PARITY            RO     0 (core)     ``[15:0]`` count
0x064     REFUSED_KEYS           RO     0 (core)     ``[15:0]`` keys refused for MBIST, saturating
0x068     FIRST_ERROR            RO     0 (core)     ``[31]`` valid, ``[21:16]`` table code, ``[10:0]`` address
0x070     MBIST_FAIL             RO     0 (core)     ``[MACROS-1:0]`` sticky fail flag per macro
0x074     MBIST_CYCLES           RO     0 (core)     ``[15:0]`` cycles of the last run
========= ====================== ====== ============ ====================================================

"APB" in the reset column means the register is cleared by the APB reset
only, and "core" that it is cleared by the core reset only. A read of
COMMAND returns 0. Every other offset is unmapped.

The registers from 0x050 to 0x074 live in the ``clk`` domain. APB reads a
held copy that is refreshed continuously, and the value read is at most
1 us old. They read 0 from the ``pclk`` cycle after STATUS.core_in_reset
rises until it falls. In the cycle in which it rises they may still read
their values from before the reset.

6.1 STATUS
----------

The STATUS bits are defined as follows.

===== ================= ================================================================
Bit   Name              Meaning
===== ================= ================================================================
0     busy              A command is in progress (section 8.2)
1     tables_valid      An initialization has completed since the last APB reset began,
                        and no initialization or MBIST run has started since
2     mbist_done        An MBIST run has completed since the last core reset
3     mbist_pass        The last run found no failing macro (valid with mbist_done)
4     core_in_reset     The core is in reset, as seen from the APB side
===== ================= ================================================================

A core reset that overlaps an APB reset also clears tables_valid, as
section 10.2 gives. tables_valid, mbist_done and mbist_pass may lag the core by a few
``pclk`` cycles while busy is 1. A read that shows busy 0 shows them as
they stand after the command or the reset.

The core sets tables_valid in the cycle in which an initialization stops
running, and both reach the APB side in one status snapshot. tables_valid
therefore rises in the read in which busy falls, and never in a read that
still shows busy 1.
mbist_done and mbist_pass may read 1 a few ``pclk`` cycles before busy
falls.

6.2 Table access registers
--------------------------

TABLE, ADDRESS and DATA0 to DATA7 are staging registers. They keep their
values across commands, so a command can reuse them.

A write stores the payload from DATA0 upwards. For the port L1 tables only
``DATA0[26:0]`` is used, for the other SEC-DED tables ``DATA0``, and for a
rule bank the 240 bits ``{DATA7[15:0], ..., DATA0}``. The block computes the
check or parity bits itself. Row bits above the table's depth are ignored,
so a port L1 write to row 0x1FF writes row 0xFF.

A read returns one 32-bit slice of the raw stored word, including check or
parity bits. Slice ``n`` is ``word[32n+31:32n]``, zero-extended past the end
of the word, so slice 1 of a 39-bit word is ``{25'b0, word[38:32]}`` and
slices 2 to 7 of it are 0.

6.3 MBIST results
-----------------

MBIST_FAIL has one sticky flag per macro, with the index given below. The
flags, mbist_done, mbist_pass and MBIST_CYCLES are cleared when a run starts
and by a core reset. MBIST_CYCLES counts ``clk`` cycles from the engine's
first operation to done. A complete run reads 20,488, which is 20,480 March
operations and 8 cycles that flush the last reads.

============ ==================================
Bit          Macro
============ ==================================
0            Port L1, source
1            Port L1, destination
2            Port L2, source
3            Port L2, destination
4            Stage one
5            Extension
6 + b        Rule bank b
============ ==================================

7. APB timing
=============

The APB port has zero wait states. ``apb_ready`` is registered: it rises at
the ``pclk`` edge that ends the setup phase, together with ``apb_rdata`` and
``apb_slverr``, so every transfer takes exactly two ``pclk`` cycles, a setup
phase and an access phase. A register write takes effect at the edge that
ends its access phase, and the next transfer sees it.

``apb_ready`` never waits for the core. The only wait states occur while the
APB side is held in reset (section 10).

``apb_slverr`` is 1, and the transfer has no effect, in these cases:

* a write to COMMAND, TABLE, ADDRESS or DATAn while STATUS.busy is 1 or
  STATUS.core_in_reset is 1,
* a write to COMMAND with an opcode other than 1 to 5,
* a write to TABLE with a code not in section 4.2,
* a write to a read-only register or to an unmapped offset,
* a read of an unmapped offset, which returns 0.

8. Commands
===========

8.1 Opcodes
-----------

A command is started by writing its opcode to COMMAND. The opcodes are listed
below with the event that ends them.

====== ================= =========================================================== ===========================================
Opcode Command           Effect                                                      Ends when
====== ================= =========================================================== ===========================================
1      Write             Encodes the staged payload and writes it at TABLE, ADDRESS  The word has been written
2      Read              Reads the word at TABLE, ADDRESS                            The slice is in READ_DATA
3      Initialize        Writes zeros to every row of every table                    All 2,048 slots have been written
4      MBIST start       Runs March C- on all ``MACROS`` macros                      The run has ended and keys are accepted
5      Clear counters    Clears the five error counters, REFUSED_KEYS, FIRST_ERROR   The core has cleared them
====== ================= =========================================================== ===========================================

8.2 Busy
--------

Commands are posted. Writing COMMAND sets STATUS.busy, which the next
transfer reads as 1, and busy stays 1 until the command ends. Only one
command is in progress at a time, because every write to COMMAND, TABLE,
ADDRESS or DATAn while busy is refused with ``apb_slverr``. Reads are always
allowed, so STATUS can be polled.

A command reaches the core at the fourth or fifth ``clk`` edge after the
``pclk`` edge that ends its COMMAND write, as the request synchronizer
resolves, and acts from the cycle that follows that edge. Initialize and
MBIST start are acknowledged to the APB side when they start in the core.
From then on busy follows the core's running flag, without a gap, until the
run ends. Every STATUS read that starts 8 ``pclk`` cycles or more after a
command has ended in the core, and 5 ``pclk`` cycles or more after presetn
rises, shows busy 0. Once busy has read 0 it stays 0 until the next COMMAND
write.

After a clear counters command, the counters read 0 (or count events that
came after the clear) from 1 us after busy falls.

8.3 Write and read slots
------------------------

A write or read waits in the core for a cycle with ``key_valid`` = 0 (an
empty slot), and takes that cycle. The slot travels down the pipeline like a
key and accesses the target table when it reaches that table's stage. It
produces no result and no count. A slot is not taken while keys arrive in
every cycle.

8.4 Initialization and MBIST
----------------------------

Initialization also uses empty slots, one per row, so it refuses no key.
Slot ``a`` (0 to 2047) writes the all-zero word at row ``a`` modulo the depth
of every table. With the input idle it takes 2,048 cycles.

MBIST needs every macro. From the cycle in which the command acts (section
8.2), keys are refused: a refused key is dropped, gives no result and is counted in
REFUSED_KEYS. Keys accepted before that cycle complete normally. The March
C- run's length is given with MBIST_CYCLES in section 6.3, and the
specification's limit is 25,000 cycles.
After the run, keys are accepted again before busy falls. The tables then
hold zeros where their cells are good, and STATUS.tables_valid stays 0 until
an initialization completes.

9. Ordering
===========

The outcome wherever two requests meet on one table or resource is given in
the table below. Where the outcome is one of two, both are allowed and the
testbench accepts either.

.. list-table:: Outcome of requests that meet
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Write slot and the lookups around it
     - Every key presented before the slot cycle sees the old word in every
       table, and every key after it sees the new word. The result stream
       switches once.
   * - Read slot and the lookups around it
     - The lookups are unaffected. READ_DATA holds the word as left by every
       earlier slot.
   * - Initialization and the lookups around it
     - Every key is accepted and gives a result. Each word a lookup reads is
       the old word or zero, zero once that row's slot has passed. After busy
       falls every lookup misses.
   * - MBIST start and the lookups around it
     - Keys accepted before the command acts give correct results. Later
       keys are refused and counted until the run has ended.
   * - A command while busy, including during initialization or MBIST
     - ``apb_slverr``, no effect. The running command is unaffected.
   * - A write or read posted while keys never pause
     - The command waits. busy stays 1, APB stays usable, and the command
       completes at the first empty cycle.
   * - Several errors in one lookup, or several banks with parity errors
       in one cycle
     - Counted once per lookup and class. FIRST_ERROR takes the first in
       the order of section 4.4, so the lowest bank among the banks.
   * - Errors in several lookups
     - FIRST_ERROR keeps the first lookup's error in result order.
   * - Clear counters and an error in the same cycle
     - The error is either counted after the clear or lost.

10. Resets
==========

10.1 Each reset alone
---------------------

The table below gives what each reset clears and keeps.

=================== ===================================================================== =======================================================
Reset               Clears                                                                Keeps
=================== ===================================================================== =======================================================
``rst_n`` alone     Pipeline (no ``res_valid``, keys ignored), access engine, MBIST run   Table contents, TABLE, ADDRESS, DATAn, READ_DATA,
                    and results, counters, FIRST_ERROR                                    tables_valid unless a run is aborted
``presetn`` alone   TABLE, ADDRESS, DATAn, READ_DATA, tables_valid, any command not yet   Table contents, counters, FIRST_ERROR, MBIST results,
                    launched                                                              a running initialization or MBIST run
Both                Everything listed under either reset, with tables_valid as in         Table contents
                    section 10.2
=================== ===================================================================== =======================================================

Either reset also clears both sides of every crossing between the domains,
and the crossing stays in reset until both sides have seen the reset, so no
command can start from a state left from before it.

Each reset must be held for at least 8 ``pclk`` cycles (80 ns). The two
resets may overlap in any way and be released in either order. While they
overlap, the block clears everything listed under either reset, except that
an overlap shorter than section 10.2 gives may leave tables_valid as it
was.

At power-up both resets are low together. Once both have risen, in either
order, STATUS reads 0, and ``res_valid``, ``res_hit``, ``res_error``,
``apb_ready`` and ``apb_slverr`` are at known levels.

10.2 Outcomes at a reset
------------------------

The outcome of each reset at each point of operation is given below. A
write or read is launched when it takes its empty slot (section 8.3), and
one still waiting for an empty cycle is not.

.. list-table:: Outcome of a reset
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Lookups in flight when ``rst_n`` falls
     - Results up to the second ``clk`` edge after the fall appear and are
       correct. From the fourth edge ``res_valid`` is 0. A result at the
       third edge may appear or not.
   * - Keys after ``rst_n`` rises
     - Counting ``clk`` edges from the first one after ``rst_n`` rises, a key
       sampled at the fourth edge or later is accepted. A key at the third
       edge is accepted or ignored, because the synchronizer may resolve at
       either edge. Earlier keys are ignored.
   * - APB during a core reset
     - Reads complete normally and STATUS.core_in_reset reads 1.
       Writes to COMMAND, TABLE, ADDRESS and DATAn get ``apb_slverr``.
       STATUS.core_in_reset rises at most 4 ``pclk`` cycles after ``rst_n``
       falls and falls at most 6 ``pclk`` cycles after it rises.
   * - ``rst_n`` during a write or read
     - A command not yet launched is dropped. A slot in flight either
       completes or does not, so the table holds the whole old or the whole
       new word. busy falls. READ_DATA keeps its value if the read did not
       complete.
   * - ``rst_n`` during initialization or MBIST
     - The run is aborted and busy falls. tables_valid is 0, and the table
       contents are undefined until an initialization completes.
   * - APB transfers after ``presetn`` rises
     - The APB side leaves reset at most 6 ``pclk`` cycles after ``presetn``
       rises. A transfer started earlier is held with ``apb_ready`` = 0 and
       then completes normally.
   * - ``presetn`` during a write or read
     - A command not yet launched is dropped. A launched slot completes with
       its word and address held. A read does not load READ_DATA after the
       reset, so READ_DATA reads 0 until the next read completes. A command
       racing with the reset either completes whole or is dropped. busy
       reads 0 once the APB side is out of reset.
   * - ``presetn`` during initialization or MBIST
     - The run continues and ends normally. busy reads 1 until it ends, and
       tables_valid is set when an initialization completes. A later
       ``rst_n`` in the same APB reset clears it again (next row).
   * - ``rst_n`` while ``presetn`` is low
     - tables_valid reads 0 once both resets have risen, also when an
       initialization completed in that APB reset and ``rst_n`` aborts no
       run. This holds when the two resets are low together for at least
       3 ``clk`` cycles, and a shorter overlap may leave tables_valid as it
       was. The two resets at power-up start from registers in any state,
       and no register can tell that start from this case, so a block that
       kept tables_valid here would leave it undefined after power-up.

10.3 SRAM macros in a core reset
--------------------------------

No SRAM macro is enabled while the logic that drives it is held in the core
reset, so no macro reads or writes in that time, for lookups, commands and
MBIST alike. The first flop of the core reset synchronizer takes a new level
of ``rst_n`` at the first or at the second ``clk`` edge after the change,
and each end of the window follows that outcome. The next table gives the
edges at which the core reset clears the ``clk`` registers and the edges at
which the chip enable (``ce_in``) of every macro is 0. Edges are counted from
the first one after ``rst_n`` falls or rises, as in section 10.2, and the
window that opens at the fall closes as given for the rise.

============== ================== ============================= ====================================
``rst_n``      First flop takes   Core reset clears at edges    ``ce_in`` of every macro is 0 at
               the new level at                                 edges
============== ================== ============================= ====================================
Falls          the first edge     3 and later                   4 and later
Falls          the second edge    4 and later                   5 and later
Rises          the first edge     up to 2                       up to 3
Rises          the second edge    up to 3                       up to 4
============== ================== ============================= ====================================

In test mode (section 11) ``rst_n`` acts without the synchronizer. The core
reset then clears the registers at every edge while ``rst_n`` is 0, and
``ce_in`` of every macro is 0 from the second edge after the fall up to the
first edge after the rise.

11. Test modes
==============

The block has four modes, set by the test ports as shown below.

=========== ============= =========== ============ ===================================
Mode        ``test_mode`` ``scan_en`` ``clk``      Use
=========== ============= =========== ============ ===================================
func        0             0           1.0 ns       Lookups and APB
mbist       0             0           1.0 ns       MBIST run (collars on the engine)
shift       1             1           10 ns        Scan shift through 16 chains
capture     1             0           10 ns        Scan capture
=========== ============= =========== ============ ===================================

With ``test_mode`` = 1 each synchronized reset is replaced by its port, the
``pclk`` registers are clocked by ``clk``, and every SRAM wrapper's read data
is replaced by a bypass of its inputs. The bypass read data is

    ``rd = wd_in XOR {addr_in, we_in, ce_in}``

with the address and enables zero-extended into the low bits (``ce_in`` in
bit 0, ``we_in`` in bit 1, the address from bit 2) and taken from the macro's
pins in the same cycle. This makes the logic in front of each macro
observable and the logic behind it controllable. ``scan_out[i]`` is the last
flop of chain ``i`` ANDed with ``scan_en``.

``scan_en`` is 0 whenever ``test_mode`` is 0. In test mode it changes only
between shift and capture, and the first rising ``clk`` edge after a change
comes at least 10 ns later. This is one period of the 100 MHz test clock and
ten periods of the functional ``clk``, so a tester that changes ``scan_en``
just after an edge meets it.

A capture edge takes bypass read data whose ``wd_in`` has been unchanged for
at least 10 ns. ``wd_in`` carries the word of the last Write or Initialize
command, or the MBIST background while a run holds the collars, so the 10 ns
capture clock meets this rule by itself. With ``test_mode`` at 0 the bypass
is not in the read path, and the read data is the macro's output.
