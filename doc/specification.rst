.. ------------------------------------------------------------------
.. specification.rst   Design specification of Flounder-L1D
.. ------------------------------------------------------------------

##########################
Flounder-L1D specification
##########################

========
1 Design
========

Flounder-L1D is the level-one data cache of a processor core. One instance is placed in each of the eight
cores of a mainframe-class server processor. The cache holds 32 KB in four ways of 64 sets, with lines of
128 bytes and least-recently-used (LRU) replacement. It is a store-in cache. A store changes only the
cache, and a changed line reaches the L2 when it is cast out or when a cross-interrogate (XI) asks for it.
Each line is either read-only (RO) or exclusive (EX), and a store completes only into an EX line.

An undo log allows the core to return to its last checkpoint after an error. The old value of each
doubleword that a store changes is written to the log before the store lands, and the old value of a
register is logged before its first update after a checkpoint. A retry writes the log back from the newest
entry to the oldest and then streams the checkpointed registers to the core. The scheme follows the
checkpoint-retry mechanism of the IBM 3081 central processor, which is described in *IBM 3081 Processor
Unit: Design Considerations and Design Process*, section "Organization and structure", subsection "Central
processor". There, a checkpoint saves the architected registers in backup registers, each store into the
store-in cache saves the old doubleword in a push-down array, and a retry restores the registers and
writes the array back into the cache in reverse order. The RO and EX line states, and the rule that a line
must be EX before a store into it completes, come from subsection "System controller (SC)" of the same
section.

Flounder-L1D differs from that mechanism in three points. The core requests each checkpoint on the request
port. The backup register file takes each register update as it arrives, and the log keeps the first old
value of each register after a checkpoint. No registers are copied at a checkpoint. A line with a log
entry is pinned in the cache until the next checkpoint, because the log can restore a line only while the
cache still holds it.

The block is implemented for ASAP7 at 900 MHz in the slow corner as one flat level of about 48,000
standard cells and 15 SRAM macros. No unit is hardened separately. The largest unit holds less than a
quarter of the cells, and all units connect to the data macros. The units are listed in the table below
with the macros that each one uses.

+----------------------+----------------------------------------------------+--------------------------------+
| Unit                 | Function                                           | Macro instances                |
+======================+====================================================+================================+
| Request front        | RQ and RA registers, core_req_ready, replay after  |                                |
|                      | a miss                                             |                                |
+----------------------+----------------------------------------------------+--------------------------------+
| Load pipeline        | Bank and way select, SEC-DED check and correction, | u_data_w0_b0 to u_data_w3_b1,  |
|                      | store-buffer merge, response queue                 | u_check_b0, u_check_b1         |
+----------------------+----------------------------------------------------+--------------------------------+
| Directory            | Tags, valid, changed and pinned bits, LRU order    | u_tag                          |
+----------------------+----------------------------------------------------+--------------------------------+
| Store buffer         | SB_DEPTH quadword entries with byte enables,       |                                |
|                      | forwarding to younger loads                        |                                |
+----------------------+----------------------------------------------------+--------------------------------+
| Store pipeline       | Read-modify-write of data and check rows,          | (data and check macros)        |
|                      | store-issue decision, bypass                       |                                |
+----------------------+----------------------------------------------------+--------------------------------+
| Undo log             | 256 entries in a store share and a register share  | u_log_0, u_log_1, u_log_2      |
+----------------------+----------------------------------------------------+--------------------------------+
| Backup register path | Written mask, logging of first updates, backup     | u_brf                          |
|                      | register file                                      |                                |
+----------------------+----------------------------------------------------+--------------------------------+
| Retry sequencer      | Checkpoint, replay, register stream, rollback      |                                |
+----------------------+----------------------------------------------------+--------------------------------+
| L2 interface         | Miss, castout, fill and XI answers                 |                                |
+----------------------+----------------------------------------------------+--------------------------------+
| Control space        | AXI4-Lite registers, error injection, interrupt    |                                |
+----------------------+----------------------------------------------------+--------------------------------+
| AXI clock            | Enable register and clock gate for axi_clk         | u_axi_clock (cell              |
|                      |                                                    | u_gate.u_icg)                  |
+----------------------+----------------------------------------------------+--------------------------------+

The ports, the control registers and the ordering rules at the ports are specified in interface.rst. The
rules that the protocol models established are given in model_checking.rst.

=======
2 Names
=======

The names below are fixed. The RTL, the constraints, the flow scripts and the sign-off configuration all
use them.

=============================  ============  =====================================================
Item                           Name          Value
=============================  ============  =====================================================
Top module and level           flounder_l1d  one flat level
Core clock, on port clk        core_clk      1.111 ns
AXI clock, at the gate output  axi_clk       2.222 ns, a rising edge on every second core_clk edge
Functional mode                func          scan_en held at 0
Scan shift mode                shift         scan_en held at 1, core_clk at 10 ns, no axi_clk
Core-domain reset              rst_n         active low, synchronous to core_clk
AXI-domain reset               axi_rst_n     active low, synchronous to axi_clk
Store buffer depth             SB_DEPTH      16 by default, legal from 12 to 20
=============================  ============  =====================================================

==========
3 Memories
==========

3.1 Rebank
----------

The block was planned on the 256x256 single-port macro (fakeram7_256x256), with one macro per way. That
shape is withdrawn in the current memory release. Its LEF and Liberty views are still in the kit, but the
build removes the shape from the memory set (section 3.2). Each way of the data array now uses two 256x128
macros (fakeram_256x128), one for each bank, and the bank is address bit 4. The other memories keep their
planned shapes. The planned and released macro lists are compared in the table below.

+------------------+-------------------+-------+-------------------+-------+----------------------------------------+
| Function         | Planned macro     | Count | Released macro    | Count | Organization                           |
+==================+===================+=======+===================+=======+========================================+
| Data             | fakeram7_256x256  | 4     | fakeram_256x128   | 8     | One macro per way and bank (bank =     |
|                  |                   |       |                   |       | address bit 4), row = address bits     |
|                  |                   |       |                   |       | 12:5, one quadword per row             |
+------------------+-------------------+-------+-------------------+-------+----------------------------------------+
| Check bits       | fakeram7_64x256   | 2     | fakeram7_64x256   | 2     | One macro per bank, row = set, 16 bits |
|                  |                   |       |                   |       | for each way and quadword of the bank  |
+------------------+-------------------+-------+-------------------+-------+----------------------------------------+
| Tag              | fakeram7_64x256   | 1     | fakeram7_64x256   | 1     | Row = set, 64 bits per way holding tag |
|                  |                   |       |                   |       | bits 39:13, EX and parity              |
+------------------+-------------------+-------+-------------------+-------+----------------------------------------+
| Undo log         | fakeram7_256x32   | 3     | fakeram7_256x32   | 3     | One 96-bit entry across the three      |
|                  |                   |       |                   |       | macros                                 |
+------------------+-------------------+-------+-------------------+-------+----------------------------------------+
| Backup registers | fakeregfile_64x64 | 1     | fakeregfile_64x64 | 1     | Separate read and write ports, both    |
|                  |                   |       |                   |       | clocked by core_clk                    |
+------------------+-------------------+-------+-------------------+-------+----------------------------------------+
| Total            |                   | 11    |                   | 15    |                                        |
+------------------+-------------------+-------+-------------------+-------+----------------------------------------+

Both banks keep the row index of the withdrawn macro, {set, address bits 6:5}, which is address bits 12:5
of the request. A row now holds one quadword instead of two, and the bank bit selects the macro instead of
half of the row. A line of 128 bytes occupies four rows in each bank of its way. For example, the request
address 0x1A30 selects set 52, quadword 3, bank 1 and row 209.

The sizes of the shapes are taken from the kit's LEF and are listed below with the number of macros in each
list.

=================  =========  =============  ==========  =======  ========  ==========  ==========
Macro              Status     Size (um)      Area each   Planned  Released  Planned     Released
                                             (um2)       count    count     area (um2)  area (um2)
=================  =========  =============  ==========  =======  ========  ==========  ==========
fakeram7_256x256   withdrawn  33.25 x 84.00     2,793.0        4         0    11,172.0           0
fakeram_256x128    released   16.72 x 84.00     1,404.5        0         8           0    11,235.8
fakeram7_64x256    unchanged  33.25 x 46.80     1,556.1        3         3     4,668.3     4,668.3
fakeram7_256x32    unchanged  8.36 x 42.00        351.1        3         3     1,053.4     1,053.4
fakeregfile_64x64  unchanged  8.36 x 28.00        234.1        1         1       234.1       234.1
Total                                                         11        15    17,127.7    17,191.6
=================  =========  =============  ==========  =======  ========  ==========  ==========

The rebank adds 63.8 um2 (0.4%) of macro area. The Liberty views state areas 1.5 to 2.5% below those of
the LEF, and the floorplan uses the LEF.

Every signal pin of these macros is an M4 rectangle on the west edge of the macro in orientation R0, and
VDD and VSS are M4 bars across its width. The signal pins are counted by function below.

=================  =========  ==============  ================  =======  ======  ======  ==============
Macro              Read data  Write data      Address           Enables  Clocks  Signal  Data pin pitch
                                                                                 pins    (um)
=================  =========  ==============  ================  =======  ======  ======  ==============
fakeram7_256x256         256  256             8                       2       1     523           0.144
fakeram_256x128          128  128             8                       2       1     267           0.288
fakeram7_64x256          256  256             6                       2       1     521           0.048
fakeram7_256x32           32  32              8                       2       1      75           0.528
fakeregfile_64x64         64  64, mask 64     6 read, 6 write         2       2     208           0.096
=================  =========  ==============  ================  =======  ======  ======  ==============

The read data pins lie at the south end of each edge, and the enable and clock pins at the north end.

Each Liberty view has one typical corner (0.7 V, 25 C), and its tables do not vary with slew or load. The
timing of the five shapes is the same, as the table below shows with the IR powers of the specification.

=================  ===============  =====  =====  ==========  =========  =====  =========
Macro              Clock to output  Setup  Hold   Min period  IR power   Count  IR power
                   (ps)             (ps)   (ps)   (ps)        each (mW)         (mW)
=================  ===============  =====  =====  ==========  =========  =====  =========
fakeram7_256x256               218     50     50         157  none           0
fakeram_256x128                218     50     50         157        3.0      8       24.0
fakeram7_64x256                218     50     50         157        3.0      3        9.0
fakeram7_256x32                218     50     50         157        1.0      3        3.0
fakeregfile_64x64              218     50     50         157        1.5      1        1.5
Total                                                                       15       37.5
=================  ===============  =====  =====  ==========  =========  =====  =========

The withdrawn macro is never placed, so the specification gives it no IR power. The setup and hold times
apply to every data, address and enable pin, against the clock of its port.

A load reads the macros below in AC, and their outputs meet the way select in CMP. The log macros and the
register file are not read by loads.

+----------------------+------------------+--------+----------+--------------+--------------------------------+
| Macro read by a load | Macros read      | Bits   | Bits per | Bits into    | Select                         |
|                      |                  | per    | load     | the way      |                                |
|                      |                  | macro  |          | select       |                                |
+======================+==================+========+==========+==============+================================+
| Data, planned        | 4, one per way   | 256    | 1,024    | 1,024        | 8:1 over two quadwords of four |
| (fakeram7_256x256)   |                  |        |          |              | ways                           |
+----------------------+------------------+--------+----------+--------------+--------------------------------+
| Data, released       | 4, the ways of   | 128    | 512      | 512          | 2:1 bank select at each        |
| (fakeram_256x128)    | the addressed    |        |          |              | channel mouth, then 4:1 way    |
|                      | bank             |        |          |              | select                         |
+----------------------+------------------+--------+----------+--------------+--------------------------------+
| Check bits           | 1, that of the   | 256    | 256      | 64           | 8:1 slot select in CMP, 4:1    |
| (fakeram7_64x256)    | addressed bank   |        |          |              | way select in CHK              |
+----------------------+------------------+--------+----------+--------------+--------------------------------+
| Tag                  | 1                | 256    | 256      | 4 select     | compare of four 64-bit entries |
| (fakeram7_64x256)    |                  |        |          | lines        | against RA                     |
+----------------------+------------------+--------+----------+--------------+--------------------------------+

The rebank doubles the data macros from four to eight, and the block holds 15 macros instead of 11. A
store's read-modify-write reads and writes a row of one quadword, where a planned row held two. A load
enables only the four data macros of its bank and reads 512 data bits instead of 1,024.

The floorplan channels changed with the pin edges. The withdrawn macro has 523 signal pins at 0.144 um on
one 84 um edge, and each of the four planned macros would have faced a channel of its own. The released
macro has 267 pins at 0.288 um, and a way pair is 33.44 um wide against 33.25 um. The floorplan mirrors the
bank 0 macro of each way (MY), so that its pins face those of bank 1 across one channel of 10.8 um
(section 7.2). The data row thus keeps four channels, each now served from two edges with 534 pins. The
bank select stands at the south mouth of each channel, next to the read data pins, and reduces the 256
read wires of the channel to 128. Of the 1,024 read wires of the data row, 512 continue to the way select.

The load pipeline keeps its stages (section 4.1). In AC the four data macros and the check macro of the
addressed bank are enabled. In CMP a bank select, driven from the CMP register, comes first, and the hit
of each way then drives a one-hot 4:1 way select. The plan had one 8:1 select over 1,024 bits there. The 16
check bits of each way are picked from the check row in CMP, registered, and way-selected in CHK, because
the check macros sit on the south edge, far from the data way select.

The load latency stays at five cycles, for the following reasons:

* The released macro has the same access time as the withdrawn one, 218 ps, and the same setup time.
* The row index, and with it the address path from the RQ register into the macros, is unchanged.
* The bank is known from the RQ register a cycle before the macros answer. The bank select is driven from
  a register, so only the way select waits for the tag compare.
* The bank select and the way select together take 100 ps of the CMP stage, which keeps an estimated
  508 ps of slack (section 8).

The access, setup and hold times come from typical-only views, so every slack on a macro path is an
estimate.

On route-5's final database, the one that signoff-7 signed off, the worst setup slack into a macro is
11.3 ps and out of one 4.5 ps at the slow corner (from the tag macro's read data to the L2 interface's
invalidation way, the worst path of the block), and the worst hold slack into a macro 8.5 ps at the fast
corner (make handoff-reports, one corner a session, runs/handoff.rst). The release 1.0 build gave the same
figures (runs/release_1.rst, section 6). Route-4's were 66.8, 5.1 and 6.0 ps.

3.2 Organization
----------------

The instances have fixed names, by which the floorplan finds them. They are listed below with their
wrappers.

============================  =================  =================  =================================
Instance                      Wrapper            Macro              Content
============================  =================  =================  =================================
u_data_w0_b0 .. u_data_w3_b1  l1d_sram_256x128   fakeram_256x128    way 0 to 3, bank 0 and 1
u_check_b0, u_check_b1        l1d_sram_64x256    fakeram7_64x256    check bits of bank 0 and 1
u_tag                         l1d_sram_64x256    fakeram7_64x256    tags of the four ways
u_log_0, u_log_1, u_log_2     l1d_sram_256x32    fakeram7_256x32    log entry bits 31:0, 63:32, 95:64
u_brf                         l1d_regfile_64x64  fakeregfile_64x64  backup register file
============================  =================  =================  =================================

The RAM macros have no write mask, so every partial write is a read-modify-write (RMW). The register
file has a bit mask, which its wrapper ties high, since each write is a whole register. A check row holds
the check bits of 16 quadwords (four ways of four quadwords in the bank), and each store, fill and replay
rewrites the whole row. The valid, changed and pinned bits of the 256 lines and the LRU order of each set
are kept in flip-flops. A reset therefore empties the cache in one cycle, and the tag macro is written
only by fills and state changes.

Each wrapper holds its macro as instance u_macro and adds no logic. The macros are simulated with the
project's own models in sim/macros/. The kit has no usable model of the 64x256 macro or of the register
file, and its fakeram models OR a written word into the old one. Read data is valid only in the cycle
after a read, and the design does not rely on it holding. The build derives the memory set from the
installed kit by script and removes the 256x256 shape from that set, so that no RTL or netlist can
instantiate it.

===========
4 Pipelines
===========

4.1 Load
--------

A load hit returns its data on core_rsp five cycles after the request is accepted. In the table below,
cycle n is the cycle in which core_req_valid and core_req_ready are both high, and each stage ends in a
register.

+--------+--------+------------------------------------------------------------------+
| Cycle  | Stage  | Work                                                             |
+========+========+==================================================================+
| n      | RQ     | The request on core_req is captured in the RQ register at the    |
|        |        | west edge.                                                       |
+--------+--------+------------------------------------------------------------------+
| n+1    | AC     | The RQ register drives the macro address mux. The tag macro, the |
|        |        | four data macros of the bank and the check macro of the bank are |
|        |        | clocked at the end of the cycle. The real address from core_ra   |
|        |        | is captured in the RA register.                                  |
+--------+--------+------------------------------------------------------------------+
| n+2    | CMP    | Tag compare of the four ways against RA, bank select and way     |
|        |        | select of 4 x 128 data bits, the 16 check bits of each way       |
|        |        | picked from the check row, address match against the store       |
|        |        | buffer.                                                          |
+--------+--------+------------------------------------------------------------------+
| n+3    | CHK    | Way select of the check bits, syndromes of both doublewords,     |
|        |        | youngest older store for each byte.                              |
+--------+--------+------------------------------------------------------------------+
| n+4    | COR    | Single-bit correction and merge of the forwarded store bytes.    |
+--------+--------+------------------------------------------------------------------+
| n+5    |        | The response register drives core_rsp.                           |
+--------+--------+------------------------------------------------------------------+

Because the real address and the macro outputs are registered before they meet, the tag compare and the
way select have a whole cycle. The response queue holds six entries, the response register included.
Because core_req_ready comes from a register, it falls as soon as one more load could overflow the queue.
With core_rsp_ready high the block takes one load per cycle, which is 16 bytes per cycle or 14.4 GB/s at
900 MHz.

A miss stops new requests. The missing request and every younger request in flight, stores and checkpoints
included, are replayed in order after the fill. A store thus enters the store buffer only after all older
loads have hit.

4.2 Store
---------

A store passes RQ, AC and CMP like a load to find its way and the state of its line, and then enters the
store buffer at one per cycle. Until the data array holds its bytes, they are forwarded to younger loads
byte by byte, and the youngest older store wins. core_req_ready falls when the buffered stores and the
stores in RQ, AC and CMP together reach SB_DEPTH. An empty buffer takes a burst of SB_DEPTH stores at one
per cycle, and no accepted store is left without an entry.

The buffer drains in order. Each store follows the schedule below. The next store starts two cycles later,
which gives the retire rate of one store per two cycles. The old doubleword goes to the log exactly as read,
with its stored check bits, in t+1. Correction, merge and encoding take cycle t+2, because macro access,
correction, merge and encoding together do not fit one 1.111 ns cycle.

+--------+--------------------------------------------------+----------------------------------+
| Cycle  | Data and check macros                            | Log                              |
+========+==================================================+==================================+
| t      | Read the quadword and the check row of its bank  |                                  |
+--------+--------------------------------------------------+----------------------------------+
| t+1    | Register the old quadword and check row          | Write the entry of doubleword 0  |
+--------+--------------------------------------------------+----------------------------------+
| t+2    | Correct, merge the store bytes, compute new      | Write the entry of doubleword 1  |
|        | check bits (the next store reads)                |                                  |
+--------+--------------------------------------------------+----------------------------------+
| t+3    | Write the quadword and the check row             | (entry 0 of the next store)      |
+--------+--------------------------------------------------+----------------------------------+

A store that touches one doubleword writes one log entry. When a store reads a quadword or a check row
that an older store has not yet written, it takes the pending value by bypass. Each macro access of a
store, read or write, is granted by the store-issue decision. It weighs log space, bank conflicts, load
priority and row hazards, is made in one cycle from registered state, and drives the macro enables
directly. A load owns its bank in AC, and a store access to that bank waits one cycle. Loads cannot hold
off a store or a fill for long. When a store access (read or write) or a fill access (beat or check row)
has been refused for load priority in LOAD_YIELD consecutive cycles (8), core_req_ready is low for one
cycle, so that the next AC cycle holds no load and the access is granted. A core that loads at the full
rate then loses at most one cycle in nine to these yields while a store or a fill waits behind its loads,
besides the three cycles in which a fill's tag write holds core_req_ready low.

An XI is looked up only once no store is between its read and its write, and no store read is granted
from then until the XI has been answered. A store that has been granted its read therefore lands, with
its log entries written, before an XI of its line can see the line, and that XI then finds the line
pinned and is held. The store lands in a valid EX line, and its log entries name a way that cannot be
refilled before the next checkpoint or retry. When a checkpoint or a replay unpins the line of a held XI,
store reads also stay off from that release until the XI starts its wait. Otherwise a store to the line
granted in between would pin it again, and a core that keeps storing to the line could hold the XI without
end.

A stream of quadword stores keeps the log write port continuously busy. Stores have priority on that port,
and a register update waits for a free log cycle, which a single-doubleword store or a gap in the stream
leaves. A checkpoint stops the drain of younger stores until the last older store has written in its cycle
t+3 and the log has been cleared. By the schedule above, the next store then starts about three cycles
later than in an unbroken stream, which is the cost of one checkpoint to the store rate. This is an
estimate from the schedule. The mixed run of the testbench reports the rate with updates and checkpoints.

A store whose line is not EX sends FETCH_EX when it reaches the head of the buffer, and drains after the
fill. This covers a store to an RO line and an entry whose EX mark was cleared by an XI. A line that holds
a buffered store is never chosen as a victim. An XI to such a line is answered normally and clears the EX
mark of the matching entries, and a fill of the line gives those entries its new way.

4.3 Misses
----------

One miss is outstanding at a time. The steps of a miss are listed below.

+-------+--------------------------------------------------------------------------------+
| Step  | Work                                                                           |
+=======+================================================================================+
| 1     | CMP finds no valid way with a matching tag. core_req_ready falls, and the      |
|       | missing request and every younger request in flight are kept for replay.       |
+-------+--------------------------------------------------------------------------------+
| 2     | The victim is an empty way, else the least recently used way, among the ways   |
|       | of the set that are neither pinned nor named by a buffered store. When no way  |
|       | qualifies, the block rolls back (section 5.3). A load or store that hits and   |
|       | is not killed, and a fill, make the line most recently used. XIs, castouts and |
|       | store drains leave the order.                                                  |
+-------+--------------------------------------------------------------------------------+
| 3     | A changed victim is read through the load pipeline, corrected and sent as      |
|       | CASTOUT in eight beats. A clean victim is dropped without a message.           |
+-------+--------------------------------------------------------------------------------+
| 4     | FETCH_RO for a load, or FETCH_EX for a store, is sent in one beat.             |
+-------+--------------------------------------------------------------------------------+
| 5     | Fill beats are written into the data macros as they arrive, quadword 0 first.  |
|       | The check row of each bank is written once per fill, and the tag and state     |
|       | bits take the line as RO or EX, as the fill command says.                      |
+-------+--------------------------------------------------------------------------------+
| 6     | The kept requests replay in their original order.                              |
+-------+--------------------------------------------------------------------------------+

4.4 Cross-interrogates
----------------------

The L2 sends at most one XI at a time. The block looks it up through the pipeline and answers on l2_tx
after any message already in progress there. The steps are listed below. The answer for each line state,
and the ordering against fetches and castouts, are given in interface.rst.

+-------+--------------------------------------------------------------------------------+
| Step  | Work                                                                           |
+=======+================================================================================+
| 1     | The XI is taken from l2_rx and looked up in the tag macro and the state bits   |
|       | through AC and CMP.                                                            |
+-------+--------------------------------------------------------------------------------+
| 2     | If the line is pinned, the XI is held and rty_ckpt_req rises. It is answered   |
|       | once a checkpoint or a rollback has unpinned the line. A held XI that reaches  |
|       | HOLD_LIMIT cycles (256 by default, counted only while rty_busy is low) starts  |
|       | a rollback.                                                                    |
+-------+--------------------------------------------------------------------------------+
| 3     | A changed line is read through the load pipeline, corrected and sent as        |
|       | XI_DATA in eight beats. A clean line that is present is answered with          |
|       | XI_CLEAN. An absent line, or one whose castout has started, is answered with   |
|       | XI_MISS.                                                                       |
+-------+--------------------------------------------------------------------------------+
| 4     | A present line becomes invalid on XI_INV, or RO and unchanged on XI_RO.        |
|       | Buffered stores to the line lose their EX mark.                                |
+-------+--------------------------------------------------------------------------------+

An XI to the line of a fill in progress is held from the first fill beat until the line is installed, so
that it never misses a line whose last beat is still on its way to a data macro. A line that has just been
filled is then protected until the request that caused the fill has made progress. An XI to that line is
held, before its lookup, until the load or store that missed in CMP has hit on its replay, until the
store at the head of the buffer that sent FETCH_EX has been granted its read, or until a retry has
discarded the request. Fills are still taken meanwhile. Once released, the XI is handled as above. Without
this rule two caches that store to one line could take it from each other forever, each losing the line to
an XI that the L2 sends directly behind the last fill beat. A store that loses its EX mark after it has
entered the buffer fetches again from the head, and that second fill is protected until its read is
granted, so every store lands.

==========
5 Recovery
==========

Recovery follows the checkpoint-retry mechanism of *IBM 3081 Processor Unit: Design Considerations and
Design Process*, section "Organization and structure", subsection "Central processor". The undo log takes
the place of its push-down array and the backup register file that of its backup registers, and the replay
writes the log back in reverse order, as the reference does.

5.1 Undo log
------------

The log holds 256 entries of 96 bits. An entry is spread over the three log macros (u_log_0 holds bits
31:0, u_log_1 bits 63:32 and u_log_2 bits 95:64), and 86 of its bits are used. The fields are listed
below.

=========  ====  =========================================================================
Field      Bits  Content
=========  ====  =========================================================================
Old value    64  doubleword or register value before the change
Check         8  SEC-DED check bits of the old value
Type          1  0 for a memory entry, 1 for a register entry
Location     12  way (2), set (6), quadword (3) and doubleword (1), or register number (6)
Parity        1  parity over type and location
=========  ====  =========================================================================

The log is divided into a store share of 192 memory entries and a register share of 64 register entries.
rty_ckpt_req rises when the memory entries reach CKPT_THRESH (96 by default, in the control space) or when
an XI is held, and it falls after the next checkpoint or retry. A line with a memory entry is pinned. A pinned line
is never chosen as victim or castout, and an XI to it is held.

A register update on core_upd reads the old value from the backup register file, writes a log entry and
then writes the new value into the backup register file. Only the first update of a register after a
checkpoint is logged, and only when the register has been written since rst_n, which a 64-bit written mask
records. The backup register file thus always holds the latest value, and a replay returns it to the
checkpoint.

5.2 Checkpoint
--------------

The core requests a checkpoint with op 2 on core_req, in program order with the stores, and only after all
older register updates have been accepted on core_upd. From the cycle in which it presents the checkpoint
until rty_ckpt_done, the core presents no younger register update. The block cannot tell an update's age
while the checkpoint waits for core_req_ready, so an update accepted then would belong to the checkpoint. The checkpoint is established when all older stores
have landed and all older updates have been written. The block then clears the log, the pinned bits and
the logged-register bits, and pulses rty_ckpt_done for one cycle. From the acceptance of the request until
rty_ckpt_done, no younger store drains and core_upd_ready is low. The clear then cannot remove a younger
entry. Loads and stores are still accepted during that time.

After rst_n the core writes all 64 registers and then requests a checkpoint. No valid restore point exists
before that checkpoint.

5.3 Retry and rollback
----------------------

A retry starts in one of three ways: rty_req high in a cycle in which rty_busy is low, a write of 1 to
CTRL.RETRY in the control space, or a rollback that the block starts itself. rty_busy is high from the
next cycle until rty_done. A retry runs through the steps below.

+-------+--------------------------------------------------------------------------------+
| Step  | Work                                                                           |
+=======+================================================================================+
| 1     | Acceptance on core_req and core_upd stops. Read-modify-writes in flight        |
|       | finish, load responses not yet delivered are dropped and the store buffer is   |
|       | discarded, since all its entries are younger than the checkpoint.              |
+-------+--------------------------------------------------------------------------------+
| 2     | The log is replayed from the newest entry to the oldest. A memory entry is     |
|       | written back by a read-modify-write of two cycles, and a register entry by one |
|       | write to the backup register file.                                             |
+-------+--------------------------------------------------------------------------------+
| 3     | Registers 0 to 63 are streamed in order on core_rest.                          |
+-------+--------------------------------------------------------------------------------+
| 4     | rty_done pulses for one cycle, the last cycle with rty_busy high, and the      |
|       | block resumes. After a rollback that the block started, rty_fwd is high with   |
|       | rty_done.                                                                      |
+-------+--------------------------------------------------------------------------------+

A fill that is outstanding when the retry starts completes and is installed. A held XI is answered after
the replay has unpinned its line.

The block starts a rollback by itself in three cases, in each of which the core might never reach its next
checkpoint: a miss finds all ways of its set pinned or holding buffered stores, a store would exceed the
store share, or a held XI reaches HOLD_LIMIT. The first two roll back at once. Because the hold counter
does not count while rty_busy is high, a hold cannot expire during a replay. After rty_done with rty_fwd
high, the core must establish a checkpoint after every instruction until it has passed the access that was
blocked. An instruction that by itself pins four lines of one set, or fills the store share, must be
interruptible in the core.

A retry before the first checkpoint that follows writes of all 64 registers since rst_n has nothing valid
to restore. It raises rty_fatal, replays and streams nothing, and pulses rty_done. rty_fatal stays high
until rst_n, and the block keeps all handshakes working after it.

5.4 Restore time
----------------

With a full log and core_rest_ready held high, a retry takes at most the number of cycles derived below.
The start covers the read-modify-writes still in flight and the first log read, and the turn-around covers
the switch from the replay to the register stream.

===================================  ======
Part of the retry                    Cycles
===================================  ======
192 memory entries, two cycles each     384
64 register entries, one cycle each      64
64 registers streamed on core_rest       64
Start and turn-around                    20
Total                                   532
===================================  ======

The requirement is 600 cycles, which leaves 68 cycles of margin.

5.5 Errors
----------

Data and check bits are protected per doubleword by a (72,64) Hsiao SEC-DED code, and each tag entry by
parity. Errors are handled as shown in the table below.

+----------------------+----------------------------+------------------------------------------+
| Error                | Found by                   | Action                                   |
+======================+============================+==========================================+
| Single bit in data   | Any read of the data       | Corrected. rty_err_ce pulses and         |
| or check bits        | arrays                     | CE_COUNT counts the error.               |
+----------------------+----------------------------+------------------------------------------+
| Two bits in one      | Load                       | core_rsp_err is set with the response    |
| doubleword           |                            | (its data is undefined) and rty_err_ue   |
|                      |                            | pulses. The core decides whether to      |
|                      |                            | retry. UE_COUNT counts the error.        |
+----------------------+----------------------------+------------------------------------------+
| Two bits in one      | Store read, castout or     | rty_fatal, because the change cannot be  |
| doubleword           | XI_DATA read, replay read  | undone. UE_COUNT counts the error.       |
+----------------------+----------------------------+------------------------------------------+
| Tag parity in a      | Lookup                     | rty_fatal, counted as uncorrectable.     |
| valid way            |                            |                                          |
+----------------------+----------------------------+------------------------------------------+

An uncorrectable error found by a load in a line that is valid and unchanged can be repaired by fetching
the line again. The block records the last such line (way and set), and the next retry invalidates it before
rty_done if it is still valid and unchanged and has not been refilled or invalidated since. The load that
the core repeats after the retry then misses and gets a good copy from the L2. An uncorrectable error in a
changed line cannot be repaired in the block, and every load of that doubleword keeps returning
core_rsp_err.

Errors can be injected on the read path through ERR_INJECT in the control space. The arrays themselves are
not changed.

=========================
6 Clocks, resets and test
=========================

6.1 Clocks
----------

core_clk enters on port clk and drives one clock tree. A register without reset samples clk_axi_en on
core_clk and drives the enable of an integrated clock gate (u_axi_clock.u_gate.u_icg, an
ICGx1_ASAP7_75t_L), whose output is axi_clk. axi_clk rises at a core_clk edge when clk_axi_en was 1 at the
edge before. The core drives clk_axi_en with the sequence 1, 0, 1, 0, which gives axi_clk at 450 MHz. To
make axi_clk rise with the chip's AXI clock, clk_axi_en must be 1 in the core cycle that ends one core edge
before each rising edge of the chip's AXI clock. For a chip AXI clock that rises at core edges 0, 2 and 4,
clk_axi_en is 1 in the cycles that end at edges -1, 1 and 3. With the opposite phase the block's AXI
registers run one core cycle after the master's, and a master then sees each handshake one cycle late. The
two domains are synchronous. Paths between them are timed at one core_clk period, and no synchronizer is
used.

An event that the core domain reports to the control space is held until a cycle in which the registered
enable is 1, so that the next edge is also an axi_clk edge. A pulse from the AXI domain lasts one axi_clk
cycle, which is two core_clk cycles, and the core domain takes it once.

Wide register groups, such as the store buffer entries, the staging registers and the queues, are clock
gated through l1d_clock_gate, which wraps the ICG cell of the kit. Their test enable is scan_en.

6.2 Resets
----------

Both resets are synchronous and active low. Their effects are listed below, and their timing at the ports
is given in interface.rst.

+------------+-----------+--------------------------------------------------------------------+
| Reset      | Domain    | Effect                                                             |
+============+===========+====================================================================+
| rst_n      | core_clk  | Registered once. The cache (valid bits), store buffer, log,        |
|            |           | written mask, response queue and miss and XI state are emptied,    |
|            |           | and changed lines are lost. l2_tx_reset is high, and the valid and |
|            |           | ready outputs of the core domain are low. The AXI domain keeps     |
|            |           | working, and STATUS reads the reset values of the core domain.     |
+------------+-----------+--------------------------------------------------------------------+
| axi_rst_n  | axi_clk   | Registered once on axi_clk. The control registers return to their  |
|            |           | defaults, the AXI valid and ready outputs and axi_irq are low, and |
|            |           | the core domain runs on with the default control values.           |
+------------+-----------+--------------------------------------------------------------------+

A core reset discards changed lines. The system must flush the cache by XI before it resets one core
alone, if the data in that cache is still needed.

6.3 Modes and scan
------------------

The block has a functional mode and a scan shift mode, which are set as shown below.

=====  =======  ==================  =================================================================
Mode   scan_en  core_clk            axi_clk
=====  =======  ==================  =================================================================
func   0        1.111 ns (900 MHz)  2.222 ns (450 MHz)
shift  1        10 ns (100 MHz)     not defined, the AXI registers see core_clk through the open gate
=====  =======  ==================  =================================================================

The design is full scan. No flip-flop has an asynchronous reset, which allows each one to be replaced by
an SDFH scan flip-flop of the kit. After global placement the flow makes that swap and stitches eight
chains by location, balanced to within one flip-flop, from scan_in[i] to scan_out[i]. In the RTL scan_out
is tied low and scan_en drives only the test enables of the clock gates. The macros are outside the
chains. A scan shift simulation through all eight chains checks the stitched netlist.

Once the clock tree is built, the chains are stitched again, before hold repair. Chain i keeps the i-th
strip of flip-flops from the west, dealt by leaf buffer, so that the flip-flops of one leaf are neighbours
and a leaf is cut only at a chain boundary. A chain climbs the west half of its strip and comes down the
east half, in bands of about six leaves. Within a band the leaves follow each other from the latest clock
arrival at the fast corner to the earliest, because hold is checked at the fast corner and a step to an
earlier clock needs no hold buffer. A step to a later clock remains only from one band to the next. In
functional mode each scan path passes the scan multiplexer, which scan_en at 0 removes by case analysis,
so no timing exception is added.

===============
7 Physical plan
===============

7.1 Outline
-----------

The core is a 4:3 rectangle, wider than tall. Its area is set from the cell area of the synthesized
netlist and the area of the macros, so that the starting utilization is 56%. The macro area is summed
below from the sizes in the kit's LEF.

=================  =============  =====  ==========
Macro              Size (um)      Count  Area (um2)
=================  =============  =====  ==========
fakeram_256x128    16.72 x 84.00      8    11,235.8
fakeram7_64x256    33.25 x 46.80      3     4,668.3
fakeram7_256x32    8.36 x 42.00       3     1,053.4
fakeregfile_64x64  8.36 x 28.00       1       234.1
Total                                15    17,191.6
=================  =============  =====  ==========

With A_cells as the cell area of the netlist, the core is sized as follows::

   A_core = (A_cells + 17,191 um2) / 0.56
   width  = sqrt(4/3 x A_core)
   height = 3/4 x width

The expected cell area at floorplan is 4,400 to 6,500 um2, which gives the range below. The last column is
the share of the area between the macros that the cells fill, which leaves room for scan flip-flops, hold
buffers and the clock tree.

===============  ===============  ========================  ======================
Cell area (um2)  Core area (um2)  Core width x height (um)  Cells in the free area
===============  ===============  ========================  ======================
          4,400           38,555  226.7 x 170.0                              20.6%
          6,500           42,305  237.5 x 178.1                              25.9%
===============  ===============  ========================  ======================

The outline is fixed at RTL freeze from the cell area of the frozen netlist. The data row with the log
macros is 8 x 16.72 + 3 x 8.36 = 159 um of macros plus four pair channels of 10.8 um and three log
channels of 6.48 um, 222 um in all. It fits within the narrowest core of 227 um.

7.2 Floorplan
-------------

The floorplan follows the load path from the west edge through the data macros to the way select and back
to core_rsp. It is sketched below with north at the top, not to scale.

::

                                           north
       +----------------------------------------------------------------------------+
       | +-++-++-+   +----+   +----++----+   +----++----+   +----++----+   +----+   |
       | |L||L||L|   |W0b0|> <|W0b1||W1b0|> <|W1b1||W2b0|> <|W2b1||W3b0|> <|W3b1|   |
       | |O||O||O|   |    |   |    ||    |   |    ||    |   |    ||    |   |    |   |
       | |G||G||G|   |    |   |    ||    |   |    ||    |   |    ||    |   |    |   |
       | |0||1||2|   |    |   |    ||    |   |    ||    |   |    ||    |   |    |   |
       | +-++-++-+   +----+   +----++----+   +----++----+   +----++----+   +----+   |
       |              bank select at the south mouth of each channel                |
       +--------+                                                                   |
     w | TAG    |  RQ, RA        way select, CHK, COR,        L2 interface          | e
     e |        |                response queue               miss, fill,           | a
     s +--------+  store buffer     store pipeline            castout, XI           | s
     t | BRF    |  log control                                                      | t
       +--------+  retry          +-----------+  +-----------+                      |
       |           sequencer      | check b0  |  | check b1  |                      |
       |                          +-----------+  +-----------+                      |
       +----------------------------------------------------------------------------+
                south: clk, clk_axi_en, rst_n, axi_rst_n, scan, rty_*, axi_*

The eight data macros stand in one row along the north edge, 84 um tall, as four pairs of one way each. In
each pair the bank 0 macro is mirrored, so that the pin edges of both macros face one channel of about
10 um between them. The bank select sits at the south mouth of the channel. Placement blockages keep cells
out of the channels, so that the wiring to the pins has room. The three log macros stand at the west end
of the row, beside way 0 and close to the store pipeline, with pin channels of 6.48 um that leave one strip
of rows for the clock buffer of each log macro. The tag macro and the backup register file sit
on the west edge next to the core ports. The two check macros sit south of the way select. The store
buffer and the pipeline registers lie between the west edge and the way select, and the L2 interface lies
at the east edge.

The Liberty of the macros asks for 50 ps of hold time, and since it is typical only, the same figure
applies in every corner. Each macro input may need two to five hold buffers, which must find room at the
channel mouths and along the south side of the data row.

7.3 Pins
--------

The ports are placed by interface group on three edges, as counted below.

+--------+----------------------------------------------------------------+-------+
| Edge   | Groups                                                         | Pins  |
+========+================================================================+=======+
| West   | core_req (157), core_ra (28), core_rsp (131), core_upd (72),   | 460   |
|        | core_rest (72)                                                 |       |
+--------+----------------------------------------------------------------+-------+
| East   | l2_tx (167), l2_rx (166)                                       | 333   |
+--------+----------------------------------------------------------------+-------+
| South  | axi (107), rty (9), clk, clk_axi_en, rst_n, axi_rst_n,         | 137   |
|        | scan_en, scan_in and scan_out (21)                             |       |
+--------+----------------------------------------------------------------+-------+
| North  | none, the data row lies along this edge                        | 0     |
+--------+----------------------------------------------------------------+-------+
| Total  |                                                                | 930   |
+--------+----------------------------------------------------------------+-------+

Along the full west edge of the smallest core (170 um), the 460 pins of that edge have a pitch of about
0.37 um. Kept to the 86 um below the data row, they need about 0.19 um, which is four M4 tracks.

7.4 Power grid
--------------

The grid has followpins on M1 and M2, straps on M5 and M6 over the standard cells and across the macro
pins, and the main mesh on M8 and M9. It is fed at bump sites on a 50 um grid, with VDD and VSS offset by
25 um, and sign-off takes these sites as the sources. Static IR drop must stay within 3% of the supply per
rail, measured from the bump sites to the cell rails. The block is one flat level, so the whole on-die drop
below the bumps falls within this analysis (integration.rst, section 9). The analysis uses the macro powers
below, and the standard cells take their power from the workload run.

=================  ===============  =====  ==========
Macro              Power each (mW)  Count  Power (mW)
=================  ===============  =====  ==========
fakeram_256x128                3.0      8        24.0
fakeram7_64x256                3.0      3         9.0
fakeram7_256x32                1.0      3         3.0
fakeregfile_64x64              1.5      1         1.5
Total                                  15        37.5
=================  ===============  =====  ==========

The bumps stand in four rows, 50 um apart from y = 15.72 um, and in ten columns 25 um apart and centred on
the die from x = 8.973 um. Columns alternate VDD and VSS, starting with VDD, so each rail has 20 bumps and
every corner of the die has a bump of each rail within 37 um. Each bump lands on a 16 x 16 um pad on M9,
a common pad size for micro-bumps on a 50 um pitch. M9 is the top supply layer, and the kit
allows no M8 or M9 wire wider than 2 um, so the pads are slotted: five fingers across the pad joined by
three bars, all 1.8 to 2 um wide with 1 um slots. The grid is sized as follows.

=====================  ===========================================================================
Layer                  Straps per rail
=====================  ===========================================================================
M9                     3 fingers of 2 um, 4.2 um apart, under each bump column, every 50 um
M8                     3 fingers of 2 um, 4.2 um apart, every 25 um, VDD and VSS alternating
M7                     0.544 um every 10.8 um; 2.7 um over the 8.4 um wide memories
M6                     0.288 um every 5.4 um; 2.7 um over the 8.4 um wide memories
M5                     0.12 um every 5.4 um; 1.35 um over the 8.4 um wide memories
M1, M2                 followpins
=====================  ===========================================================================

The expected drop follows from the block's power of 86.8 mW at 0.7 V (the workload power of route-4, with
the macros at the powers above), which is 124 mA per rail and 6.2 mA per bump. Spread over the core of
42,265 um2 this is 2.9 uA/um2. Sign-off takes 0.401 ohm per square for M7 to M9, which makes each bundle
of three fingers 0.067 ohm/um. The table gives the drop of each part for a cell halfway between bumps,
with the current drawn evenly along each strap.

===============================================================  ==========
Part                                                             Drop (mV)
===============================================================  ==========
M9 bundle, 3.1 mA each way over the 25 um to the next bump            2.6
M8 bundle, 3.6 mA fed from both M9 columns 50 um apart                1.5
M7 strap, 0.22 mA over at most 7 um to an M8 bundle                   0.6
M6 and M5 straps                                                      0.5
Rails and via stacks from M2 to M5                                    0.5
Total                                                                 5.7
===============================================================  ==========

The total is 0.8% of the supply. A memory draws its whole current through the straps that cross it, so the
narrow memories in the west corners set the worst point: the register file draws 2.1 mA over 8.4 x 28 um,
three times the average density. With the core straps alone, one M7 strap and one or two M5 straps per rail
cross it, and their few via arrays carry the whole current. Those memories therefore get straps four times
as dense on M5 and M7 and twice on M6. Route-4's routed database with this grid drawn over it dropped
0.74% on VDD and 2.15% on VSS in the sign-off analysis (an estimate, since that database holds the earlier
netlist). Route-5's own sign-off runs (signoff-5 to signoff-7, runs/route_5.rst) read 0.75% (5.3 mV) on VDD and 2.13%
(14.9 mV) on VSS at 88.0 mW, as did the release 1.0 build, the VSS worst at the register file, whose nearest
VSS bump is 25 um away. Both
rest on the fixed macro powers above, so they are estimates.

7.5 Cells, clocks and routing
-----------------------------

LVT is the main threshold voltage. SLVT cells are used only on critical paths and make up at most 32% of
the cells. Signal routing uses M1 to M7, and M8 and M9 carry only power.

The clock tree is built by the tree builder of the flow on BUFx12 cells, with the memory clock pins held
off it, and then balanced at both corners. Every register clock pin, the AXI registers included and
timed as core_clk through their gate, should arrive within 35 ps of every other at SS and within 25 ps
at FF, because the scan paths and the short functional paths need hold buffers for every ps of skew
beyond that. Wire delay is the same at both corners while cell delay is not, so a leaf that is on time at
SS can be off at FF, and every step of the balance weighs both corners. The targets lie near the late end
of the arrivals, at the 95th percentile less half the tolerance, since a leaf gains delay more easily than
it loses it. A gate branch that is early as a whole gets BUFx12 stages after its gate. A leaf late by more
than two tolerances (10 ps at SS, 7 ps at FF) takes its clock from an earlier net of its own gate, through
a chain of one buffer for every 60 um where it lies far from that net, or hands a few registers to a
nearby leaf of the same gate. Each early leaf then gets the number of stages that brings both corners
nearest their targets, and those stages are sized. The memory clock pins are then joined to the tree
through chains that aim at the registers' mean at SS.

Hold is repaired with scan_en free, so that the scan paths are repaired too. With both corners in one
OpenSTA session, axi_clk takes the slow corner's latency up to its gate at the fast corner as well, so hold
between axi_clk and core_clk, and the AXI inputs as shift mode budgets them (0 from core_clk's reference
register), are repaired in a session with the fast corner alone.

================
8 Timing budgets
================

The slow-corner budgets of the critical stages are given below in ps, for the period of 1,111 ps with
33 ps of setup uncertainty. Cell and wire delays include a derate of 5%. The macros have only a typical
Liberty view. Their 218 ps access is taken as 240 ps and their 50 ps setup as 60 ps, with a derate of 10%
and rounding. Rows marked (est.) rest on the macro view and are estimates.

+------------------------------------+----------------------------------------------+------------+
| Path                               | Budget (ps)                                  | Slack (ps) |
+====================================+==============================================+============+
| core_ra input to RA register       | 611 input + 120 wire + 30 setup + 33         | 317        |
+------------------------------------+----------------------------------------------+------------+
| RQ register to macro address pins  | 50 clock to output + 80 mux + 150 wire + 60  | 738        |
| (est.)                             | macro setup + 33                             |            |
+------------------------------------+----------------------------------------------+------------+
| Store-issue decision to macro      | 250 logic + 200 wire and fanout + 60 macro   | 568        |
| enables (est.)                     | setup + 33                                   |            |
+------------------------------------+----------------------------------------------+------------+
| Data macro to way-select register  | 240 access + 200 wire + 50 bank mux + 50 way | 508        |
| (est.)                             | mux + 30 setup + 33                          |            |
+------------------------------------+----------------------------------------------+------------+
| Tag macro through compare and      | 240 access + 150 compare + 100 wire + 80     | 428        |
| select fanout to way-select        | fanout + 50 mux + 30 setup + 33              |            |
| register (est.)                    |                                              |            |
+------------------------------------+----------------------------------------------+------------+
| Old doubleword to log macros,      | 240 access + 150 wire + 60 macro setup + 33  | 628        |
| store cycle t+1 (est.)             |                                              |            |
+------------------------------------+----------------------------------------------+------------+
| Response register to core_rsp      | 50 clock to output + 150 wire + 555 output + | 323        |
|                                    | 33                                           |            |
+------------------------------------+----------------------------------------------+------------+

========
9 Sizing
========

The cell estimate by unit below guides the first count. The counts of hold buffers and of synthesis,
repair and clock-tree buffers are the least certain and are given as ranges, as is the total.

===========================================================  ================
Unit                                                                    Cells
===========================================================  ================
Store buffer, 16 entries, with address match and forwarding             8,700
Load pipeline, way select, ECC, response queue                          4,500
Directory, LRU and state bits                                           2,600
Store pipeline and bypass                                               2,100
L2 interface, miss, castout and XI                                      2,500
Log control, backup register path, retry sequencer                      1,400
AXI control space                                                       1,500
Hold buffers on about 950 nets to 2,200 macro inputs          2,500 to 11,000
Synthesis buffering, repair and clock tree                    5,000 to 12,000
Total as placed                                              31,000 to 46,000
===========================================================  ================

The planned size is about 48,000 cells as placed, above this range. The store buffer moves the total by
about 540 cells an entry, so SB_DEPTH is chosen within 12 to 20 from the first synthesis, to come nearest
to 48,000 cells as placed. The count of that synthesis and the value chosen are recorded in runs/. If the
count is still off, the planned size is corrected, and the design is neither padded nor cut.

===================
10 Sign-off targets
===================

The targets below are the specification's, and none of them is relaxed. Sign-off holds the clocks, port
budgets, derates, IR drop, routing layers and bench figures through
signoff/flounder_l1d.limits.toml. The project's own checks hold the outline, the pin edges, the SLVT
share, the scan chains and the memory set.

The testbench prints the figures below, and sign-off holds each one to its limit.

+----------------------+------------------------------------------------------+---------------+
| Figure               | Measured as                                          | Limit         |
+======================+======================================================+===============+
| load_gbps            | Bytes per ns over a window of sustained loads at one | at least 14.4 |
|                      | per cycle (+test=workload)                           |               |
+----------------------+------------------------------------------------------+---------------+
| load_latency_cycles  | Largest number of cycles from acceptance to data of  | at most 5     |
|                      | any load hit, over every run                         |               |
+----------------------+------------------------------------------------------+---------------+
| store_retire_cycles  | Cycles per store over 64 consecutive quadword stores | at most 2.0   |
|                      | to EX lines, with no checkpoint or register update   |               |
|                      | in the window                                        |               |
+----------------------+------------------------------------------------------+---------------+
| store_burst_ratio    | Stores accepted at one per cycle from an empty       | at least 1.0  |
|                      | buffer, divided by SB_DEPTH                          |               |
+----------------------+------------------------------------------------------+---------------+
| restore_cycles       | Retry with 192 memory and 64 register entries in the | at most 600   |
|                      | log, from the cycle in which rty_req is high to the  |               |
|                      | last transfer on core_rest                           |               |
+----------------------+------------------------------------------------------+---------------+

The implementation targets are listed below.

+------------------------+----------------------------------------------------------------------+
| Target                 | Limit                                                                |
+========================+======================================================================+
| Core clock (core_clk)  | 1.111 ns (900 MHz), setup at SS, 0.63 V, 100 C, hold at SS and FF    |
+------------------------+----------------------------------------------------------------------+
| AXI clock (axi_clk)    | 2.222 ns, core_clk divided by 2 and synchronous to it                |
+------------------------+----------------------------------------------------------------------+
| Scan shift clock       | 10 ns (100 MHz)                                                      |
+------------------------+----------------------------------------------------------------------+
| Clock uncertainty      | 33 ps setup, 8 ps hold                                               |
+------------------------+----------------------------------------------------------------------+
| On-chip variation      | 5% early and late on cells and nets, 10% on the macros, which have   |
|                        | only a typical view                                                  |
+------------------------+----------------------------------------------------------------------+
| Port budgets           | 611 ps on core_ra, 500 ps on the other core-side inputs, 555 ps on   |
|                        | core-side outputs, 444 ps on the L2 channel, 889 ps on the AXI port  |
|                        | (integration.rst, section 5)                                         |
+------------------------+----------------------------------------------------------------------+
| Size                   | about 48,000 standard cells as placed and 15 macros                  |
+------------------------+----------------------------------------------------------------------+
| Memories               | no instance of fakeram7_256x256 in RTL, netlist or layout            |
+------------------------+----------------------------------------------------------------------+
| Outline                | 4:3, wider than tall, 56% starting utilization, fixed at RTL freeze  |
+------------------------+----------------------------------------------------------------------+
| Pin edges              | core ports west, L2 east, AXI, retry, clocks, resets and scan south  |
+------------------------+----------------------------------------------------------------------+
| Routing layers         | signals on M1 to M7, M8 and M9 for power only                        |
+------------------------+----------------------------------------------------------------------+
| Threshold voltage      | SLVT at most 32% of the cells, LVT unrestricted                      |
+------------------------+----------------------------------------------------------------------+
| Static IR drop         | 3% of the supply per rail, from the bump sites to the cell rails     |
+------------------------+----------------------------------------------------------------------+
| Scan                   | full scan in 8 chains, with clock gating                             |
+------------------------+----------------------------------------------------------------------+
| DRC and LVS            | no class of error beyond that of a stock ASAP7 block                 |
+------------------------+----------------------------------------------------------------------+

The cases that cover the findings of the design review are listed in design_review.rst. Measured figures
and the sign-off status are kept in the README.
