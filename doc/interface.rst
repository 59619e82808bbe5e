.. ------------------------------------------------------------------
.. interface.rst   Ports, registers and ordering rules
.. ------------------------------------------------------------------

=================================
Flounder-L1D Interface
=================================

.. sectnum::

Overview
========

Flounder-L1D is the level-one data cache of one core. It connects to the core on the west edge, to the level-two cache
(L2) on the east edge, and to a control and status bus (AXI4-Lite) and the retry signals on the south edge. This document
gives everything that can be seen at those ports and in the control registers, and the outcome wherever two requests
can meet on one address or resource. The internal organization is in the specification.

Every transfer uses a valid/ready pair and takes place at a rising edge of ``clk`` at which both are high. Every valid
and ready output comes from a register, possibly ANDed with the registered reset, so no output depends combinationally
on an input. A cycle is numbered by the rising edge that ends it: the request accepted at edge *n* is said to be
accepted in cycle *n*.

Ports
=====

Clock, reset and test
---------------------

The block has one clock input. The AXI clock is derived from it inside the block.

=============== ====== ===== =====================================================================
Port            Dir    Width Function
=============== ====== ===== =====================================================================
clk             in     1     Core clock (core_clk), 1.111 ns
clk_axi_en      in     1     Enable of the AXI clock gate, registered on clk, driven 1, 0, 1, 0
rst_n           in     1     Core-domain reset, active low, synchronous to clk
axi_rst_n       in     1     AXI-domain reset, active low, synchronous to axi_clk
scan_en         in     1     Scan shift enable; 0 in functional mode, also opens every clock gate
scan_in         in     8     Scan chain inputs
scan_out        out    8     Scan chain outputs
=============== ====== ===== =====================================================================

Core request
------------

The core sends loads, stores and checkpoints on one request port, in program order.

=============== ====== ===== =====================================================================
Port            Dir    Width Function
=============== ====== ===== =====================================================================
core_req_valid  in     1     Request valid
core_req_ready  out    1     Request ready
core_req_op     in     2     0 load, 1 store, 2 checkpoint, 3 reserved
core_req_addr   in     9     Address bits 12:4 (set 12:7, quadword 6:4)
core_req_be     in     16    Byte enables of a store within the quadword
core_req_data   in     128   Store data, byte *i* on bits 8i+7:8i
core_ra_addr    in     27    Real address bits 39:13, in the cycle after acceptance
core_ra_kill    in     1     Drop the request accepted in the previous cycle
=============== ====== ===== =====================================================================

Operation 3 is reserved. It is accepted and has no effect and no response. A load or store whose ``core_ra_kill`` is
high in the cycle after its acceptance is dropped with no effect and no response. A checkpoint ignores ``core_ra_addr``
and ``core_ra_kill``. A store with no byte enable set changes no data and sends nothing to the L2, but when it hits it
makes its line most recently used.

Core response, register update and restore
------------------------------------------

Load data return on the response port. The core's register writes arrive on the update port, and the registers of the
last checkpoint leave on the restore port after a retry.

=============== ====== ===== =====================================================================
Port            Dir    Width Function
=============== ====== ===== =====================================================================
core_rsp_valid  out    1     Load response valid
core_rsp_ready  in     1     Load response ready
core_rsp_data   out    128   Load data, the aligned quadword
core_rsp_err    out    1     Uncorrectable error in the data of this response
core_upd_valid  in     1     Register update valid
core_upd_ready  out    1     Register update ready
core_upd_data   in     70    Register number in bits 69:64, value in bits 63:0
core_rest_valid out    1     Restore valid
core_rest_ready in     1     Restore ready
core_rest_data  out    70    Register number in bits 69:64, value in bits 63:0
=============== ====== ===== =====================================================================

Retry and error signals
-----------------------

The retry signals are levels or one-cycle pulses on core_clk.

=============== ====== =========================================================================
Port            Dir    Function
=============== ====== =========================================================================
rty_req         in     A cycle with rty_req high while rty_busy is low starts a retry
rty_busy        out    High while a retry runs, from the cycle after its start through rty_done
rty_done        out    One-cycle pulse, the last cycle of rty_busy
rty_fwd         out    High in the rty_done cycle of a rollback that the block started
rty_ckpt_req    out    Level: the block asks the core for a checkpoint
rty_ckpt_done   out    One-cycle pulse: a checkpoint has been established
rty_err_ce      out    One-cycle pulse: a single-bit error was corrected
rty_err_ue      out    One-cycle pulse: an uncorrectable error, on a load or a fatal one
rty_fatal       out    Level, sticky until rst_n: state cannot be recovered
=============== ====== =========================================================================

L2 channel
----------

The L2 channel is one transmit and one receive channel of 128 bits. A message of eight beats carries one line, quadword 0
first, and repeats its command and line address on every beat. No other message comes between the beats of one message
on a channel, but either side may leave cycles without a beat between them.

=============== ====== ===== =====================================================================
Port            Dir    Width Function
=============== ====== ===== =====================================================================
l2_tx_valid     out    1     Transmit beat valid
l2_tx_ready     in     1     Transmit beat ready
l2_tx_cmd       out    3     0 FETCH_RO, 1 FETCH_EX, 2 CASTOUT, 3 XI_DATA, 4 XI_CLEAN, 5 XI_MISS
l2_tx_addr      out    33    Line address, real address bits 39:7
l2_tx_data      out    128   Quadword of a CASTOUT or XI_DATA beat
l2_tx_reset     out    1     High while the core domain is in reset
l2_rx_valid     in     1     Receive beat valid
l2_rx_ready     out    1     Receive beat ready
l2_rx_cmd       in     3     0 FILL_RO, 1 FILL_EX, 2 XI_INV, 3 XI_RO
l2_rx_addr      in     33    Line address, real address bits 39:7
l2_rx_data      in     128   Quadword of a FILL beat
=============== ====== ===== =====================================================================

The message lengths are given below.

========== ===== ========================================================
Command    Beats Meaning
========== ===== ========================================================
FETCH_RO   1     Read a line for loading
FETCH_EX   1     Read a line for storing, or upgrade an RO line
CASTOUT    8     Write back a changed victim line
XI_DATA    8     Answer to an XI: the line was changed, here is its data
XI_CLEAN   1     Answer to an XI: the line was present and unchanged
XI_MISS    1     Answer to an XI: the line was not present
FILL_RO    8     Line data, installed read-only
FILL_EX    8     Line data, installed exclusive
XI_INV     1     Cross-interrogate: give up the line
XI_RO      1     Cross-interrogate: keep the line read-only
========== ===== ========================================================

AXI4-Lite slave
---------------

The control space is an AXI4-Lite slave on axi_clk with 32-bit data and a 12-bit byte address. It supports one
outstanding write and one outstanding read. The address and data channels of a write are independent.

=============== ====== ===== =====================================================================
Port            Dir    Width Function
=============== ====== ===== =====================================================================
axi_awvalid     in     1     Write address valid
axi_awready     out    1     Write address ready
axi_awaddr      in     12    Write byte address
axi_wvalid      in     1     Write data valid
axi_wready      out    1     Write data ready
axi_wdata       in     32    Write data
axi_wstrb       in     4     Write byte strobes
axi_bvalid      out    1     Write response valid
axi_bready      in     1     Write response ready
axi_bresp       out    2     0 OKAY, 2 SLVERR
axi_arvalid     in     1     Read address valid
axi_arready     out    1     Read address ready
axi_araddr      in     12    Read byte address
axi_rvalid      out    1     Read data valid
axi_rready      in     1     Read data ready
axi_rdata       out    32    Read data
axi_rresp       out    2     0 OKAY, 2 SLVERR
axi_irq         out    1     Interrupt, registered OR of ERR_STATUS and IRQ_EN
=============== ====== ===== =====================================================================

Clocks and timing at the ports
==============================

The AXI clock is ``clk`` gated by an integrated clock gate whose enable is ``clk_axi_en`` registered on ``clk``. The
AXI clock rises at edge *k* + 1 exactly when ``clk_axi_en`` was 1 at edge *k*. The system drives ``clk_axi_en`` with 1,
0, 1, 0 so that the AXI clock runs at half the core clock (2.222 ns), rising with every second core clock edge. The two
domains are synchronous and are timed at one core clock period. The register that samples ``clk_axi_en`` has no reset,
so the AXI clock keeps running through a core reset.

The AXI master must run on a clock that rises together with the AXI clock. ``clk_axi_en`` is therefore 1 in the core
cycle that ends one core edge before each rising edge of the chip's AXI clock: for chip AXI edges at core edges 0, 2
and 4 it is 1 in the cycles that end at edges -1, 1 and 3. Driven in the opposite phase, high in the cycle that ends at
the chip's AXI edge, it makes the block's AXI registers run one core cycle after the master's, and the master can then
see a handshake twice.

Each port group has the timing budget given below, as a delay outside the block from the clock's mean arrival at the
block's registers. The AXI ports refer to axi_clk and every other port to core_clk.

======================================= ================ ==================
Ports                                   Input delay (ps) Output delay (ps)
======================================= ================ ==================
core_ra_addr, core_ra_kill              611              
core_*, rty_req, clk_axi_en, rst_n      500              
core_rsp_*, core_rest_*, other outputs                   555
l2_*                                    444              444
axi_*, including axi_rst_n              889              889
======================================= ================ ==================

Every input and output is driven and loaded as a BUFx4 cell with a 10 fF load.

Core interface
==============

Loads
-----

A load that hits returns its quadword on ``core_rsp`` exactly five cycles after its acceptance: accepted in cycle *n*,
``core_rsp_valid`` is high in cycle *n* + 5, provided that ``core_rsp_ready`` has been high and no older response is
waiting. Responses leave in request order, one for each load that is not dropped. Stores, checkpoints and operation 3
get no response.

The block holds up to six responses, counting the one on the port. It lowers ``core_req_ready`` when accepting another
load could overflow them, so the core may hold ``core_rsp_ready`` low for any number of cycles. With ``core_rsp_ready``
high the block accepts one load in every cycle, 16 bytes a cycle or 14.4 GB/s at 900 MHz.

``core_req_ready`` may also be low for a cycle or a few when the block needs the pipeline for its own work (an XI
lookup, a castout read, a fill's tag write). It is also low for one cycle after a store or fill access has waited
eight consecutive cycles behind loads to its bank, so that a stream of loads cannot hold off an older store or
a fill. A load that misses stops the request port. The block fetches the line, then replays the missing load and every younger
request that was in flight, in order. Its response then comes later than five cycles, still in order.

A single-bit error in either doubleword is corrected, and ``rty_err_ce`` pulses. A double-bit error sets
``core_rsp_err`` with that response, whose data are then undefined, and pulses ``rty_err_ue``. The core decides
whether to retry. When the line is unchanged, the block records it, and the next retry invalidates the last line
so recorded, unless it has been refilled or invalidated in the meantime, so that the load repeated after ``rty_done``
misses and returns a good copy from the L2.
A double-bit error in a changed line is returned with ``core_rsp_err`` on every load of that doubleword.

Stores
------

A store carries one quadword with byte enables. It enters the store buffer of SB_DEPTH entries (16) once its line is
known to be present, and from there it lands in the data array in order, at one store every two cycles. The block
accepts stores at one per cycle until the buffered stores plus the stores in the first three pipeline stages reach
SB_DEPTH. A store to a line that is present read-only enters the buffer, and the L2 is asked for the line with FETCH_EX
before the store lands. The read-only copy is given up when FETCH_EX is sent, and the FILL_EX installs the line again
in the same way. A store to a line that is not present is a miss and is handled as a load miss, with FETCH_EX.

Register updates
----------------

Each ``core_upd`` transfer writes one architected register. The core writes all 64 registers after ``rst_n`` and then
sends a checkpoint. The block takes at most one update every three cycles. ``core_upd_ready`` is low from the
acceptance of a checkpoint until ``rty_ckpt_done`` (and for about three cycles after it when an update was held at the
checkpoint), during a retry and during reset, and may be low at any time while stores use the log.

Checkpoints
-----------

A checkpoint request travels on ``core_req`` in program order with loads and stores. The core presents it only after
every older register update has been accepted on ``core_upd``, and only after ``rty_ckpt_done`` of the previous
checkpoint, so at most one checkpoint is pending (review R15). From the cycle in which the core presents a checkpoint,
accepted or not, until ``rty_ckpt_done``, it presents no younger register update: an update accepted while the
checkpoint waits for ``core_req_ready`` would be written as older than the checkpoint. The checkpoint is established once every store accepted
before it has landed and every register update accepted before it has been written. The block then empties the undo log
and pulses ``rty_ckpt_done``. Between the acceptance and ``rty_ckpt_done`` loads and stores are still accepted, but no
younger store lands.

The block raises ``rty_ckpt_req`` when the log holds CKPT_THRESH store entries (96 after reset) or when a
cross-interrogate is held on a line that a store since the last checkpoint has changed. It lowers it after the next
checkpoint or retry.

Retry
-----

A retry starts when ``rty_req`` is high in a cycle in which ``rty_busy`` is low, when 1 is written to CTRL.RETRY, or when
the block rolls back by itself. From the next cycle ``rty_busy`` is high and the block:

1. stops accepting on ``core_req`` and ``core_upd``,
2. lets the data-array writes already started finish, drops load responses not yet delivered and discards the store
   buffer (every buffered store is younger than the last checkpoint),
3. restores every doubleword and register recorded since the last checkpoint, newest first,
4. sends all 64 registers of the checkpoint on ``core_rest``, register 0 first, and
5. pulses ``rty_done`` in the last cycle of ``rty_busy`` and resumes.

With a full log of 192 memory entries and 64 register entries, the last ``core_rest`` transfer comes no more than 600
cycles after the start when ``core_rest_ready`` is held high. A retry started while a checkpoint is pending returns to the
last established checkpoint and discards the pending one, which gets no ``rty_ckpt_done``. A checkpoint established at
the retry's start edge pulses ``rty_ckpt_done`` in the first cycle of ``rty_busy``, and the retry returns to it.

The block rolls back by itself, without ``rty_req``, in three cases: a miss finds every way of its set either changed since
the checkpoint or holding a buffered store; a store would need more than the 192 log entries of the store share; or a
cross-interrogate has been held for HOLD_LIMIT cycles (256 after reset) counted while ``rty_busy`` is low. Then
``rty_fwd`` is high with ``rty_done``, and the core must establish a checkpoint after every instruction until it has
passed the access that blocked. In this forward mode the core presents the requests of each instruction only after ``rty_ckpt_done`` of the
checkpoint that follows the instruction before it (model rule M8, review R19). An instruction that alone changes four lines of one set, or fills the store share, must be
interruptible in the core.

A retry before the first checkpoint that follows writes of all 64 registers since ``rst_n`` cannot restore anything.
The block raises ``rty_fatal``, replays nothing, sends nothing on ``core_rest`` and pulses ``rty_done``. ``rty_fatal``
also rises on an uncorrectable error found by a store's read of the old data, by a castout or XI_DATA read or by a
replay's read, on a parity error in an undo-log entry read for replay (the entry is skipped), and on a parity error in
a valid tag. A store whose read finds an uncorrectable error does not write, so the array keeps its old data. A
single-bit error found by a replay's read pulses ``rty_err_ce``. It stays high
until ``rst_n``. Every handshake keeps working after ``rty_fatal``, but data are no longer guaranteed.

L2 interface
============

The block has at most one miss outstanding. On a miss it picks the victim among the ways of the set that hold no line
changed since the last checkpoint and that no buffered store names: an empty way first, else the least recently used.
A way still named by a buffered store whose line an XI has taken counts as named. A changed victim is sent as CASTOUT
before the FETCH, and an unchanged victim is dropped without a message. The fill's command sets the line state: FILL_RO
installs the line read-only and FILL_EX exclusive. The L2 answers every FETCH_EX with FILL_EX, and may answer FETCH_RO
with either. The block may hold ``l2_rx_ready`` low in any cycle.

The L2 sends at most one cross-interrogate (XI) to the block at a time and never between the beats of a fill. It keeps
delivering fills while an XI is unanswered. The block answers each XI on ``l2_tx`` after any message already in progress
there, as follows.

======== ====================================== ============== ===================================
XI       Line in the block                      Answer         Line afterwards
======== ====================================== ============== ===================================
XI_INV   changed                                XI_DATA        not present
XI_INV   present, unchanged                     XI_CLEAN       not present
XI_INV   not present                            XI_MISS        not present
XI_RO    changed                                XI_DATA        read-only, unchanged
XI_RO    present, unchanged                     XI_CLEAN       read-only
XI_RO    not present                            XI_MISS        not present
======== ====================================== ============== ===================================

An XI to a line that a store since the last checkpoint has changed is held: the block raises ``rty_ckpt_req`` and
answers after the next checkpoint or retry, or rolls back itself when the hold limit expires.

``l2_tx_reset`` is high from the first ``clk`` edge that samples ``rst_n`` low until the first edge that samples it high
again. While it is high the L2:

* drops a partial message from the block,
* takes an open XI as answered with XI_MISS,
* cancels every request of the block that it has taken and not yet answered with a first fill beat, and a fill in
  flight (model rule M1),
* withdraws any beat that it holds on ``l2_rx`` and starts no new message to the block. This is the only case in which
  a beat is withdrawn before it is taken (model rule M2).

The L2 serves no request for a line while an XI of that line is open at any cache, including an XI left open by a
request that ``l2_tx_reset`` cancelled (model rule M3).

Requests that meet
==================

This section gives the outcome wherever two requests can meet on one address or resource. "Older" and "younger" refer to
the order of acceptance on ``core_req``.

========================================== ==============================================================================
Case                                       Outcome
========================================== ==============================================================================
Load after store, same quadword            The load returns the bytes of every older store merged over the line, the
                                           youngest older store winning per byte, whether the store has landed or not.
Store after load, same quadword            The load returns the data without the younger store.
Load and store miss on the same line       The older request fetches the line; the younger replays after the fill and
                                           hits. A load younger than a store never overtakes it (review R3).
Two stores, same quadword                  They land in order; a later load sees the younger one's bytes.
Store and XI_INV, same line                The XI is answered from the line as it is, without the store if the store has
                                           not landed; the store then waits for FETCH_EX and its FILL_EX before it
                                           lands. Loads after the store still see the store's bytes.
Store and XI_RO, same line                 As for XI_INV, except that the line stays present read-only.
XI between a store's read and its write    The XI waits until the store has landed and is then held, since the line has
                                           a log entry. No store read is granted from the start of the XI's lookup until
                                           its answer, and a store entering the buffer in the cycle of the answer loses
                                           its EX mark (model rules M5 and M9).
XI to a line changed since the checkpoint  Held until the next checkpoint or retry, then answered.
XI and the block's own FETCH, same line    The XI is answered with XI_MISS: a missing line is absent, and for an
                                           upgrade the read-only copy is given up when FETCH_EX is sent. The fill
                                           that follows installs the line.
XI and a CASTOUT of the same line          The XI is answered with XI_MISS; the line's data reach the L2 in the CASTOUT.
Fill and XI                                A fill is never split by an XI, and an XI of the line is held from the first
                                           fill beat until the line is installed. It is then held until the
                                           request that caused the fill has hit on its replay, or, for a store that
                                           fetched from the head of the buffer, until its read is granted, or until a
                                           retry discards the request. It then sees the line with that request's
                                           effect.
Store behind a stream of loads, same bank  The store or fill access waits at most eight cycles; core_req_ready is then
                                           low for one cycle and the access is granted.
Miss and a victim with a buffered store    That way is never chosen; if every way is excluded the block rolls back.
Checkpoint and register update             Updates accepted before the checkpoint belong to it. The core presents no
                                           update from the cycle in which it presents the checkpoint until
                                           rty_ckpt_done, because the block would take one accepted while the
                                           checkpoint waits for core_req_ready as older. Should an update still be
                                           accepted at the checkpoint's own edge, it is held, without a log or backup
                                           register write, until rty_ckpt_done. core_upd_ready is low from the next
                                           cycle until rty_ckpt_done (review R4, R5, model rule M4).
Checkpoint and a younger store             The store is accepted but does not land before rty_ckpt_done, so the
                                           checkpoint clear never removes its log entry (review R4).
Two checkpoints                            The core never presents a second checkpoint while one is pending (review
                                           R15). Should one reach the pipeline, it is replayed after the first one's
                                           rty_ckpt_done; updates accepted in between are then not protected.
Retry and a load in flight                 Its response is dropped if not delivered by the start edge. A request
                                           accepted at the start edge is dropped too.
Retry and a store in the buffer            The store is discarded.
Retry and a store writing the array        The write finishes, and its log entry restores the old data.
Retry and a register update                Accepted updates are written and logged before the replay; none is
                                           accepted during the retry. An update held at a checkpoint (rule M4) is
                                           dropped, which leaves the restored registers the same.
Retry and a pending checkpoint             The checkpoint is discarded; the retry returns to the one before.
Retry and a miss                           A FETCH whose victim was chosen by the start edge is still sent, and its
                                           fill installs the line, possibly after rty_done. A miss found after the
                                           start edge sends nothing. The requests to be replayed are dropped.
Retry after a load's uncorrectable error   The line is invalidated before rty_done if it is still unchanged and has not
                                           been refilled or invalidated since the error.
Retry and an XI                            An XI whose lookup began before the start edge is answered during the
                                           retry, before the replay. An XI that arrives or is held during the retry
                                           is answered after it.
rty_req during a retry                     Ignored.
CTRL.RETRY during a retry                  Ignored, as rty_req, when it reaches the core domain while rty_busy is
                                           high. A write reaches it at the fourth core_clk edge after the later of its
                                           AW and W handshakes.
CTRL.RETRY and rty_req together            One retry.
CTRL.RETRY and a core reset                A CTRL.RETRY whose retry has not started by the first edge that samples
                                           rst_n low, or whose write is taken while the core domain is in reset, is
                                           dropped.
Retry request and rollback in one cycle    One retry, a rollback (rty_fwd with rty_done, ERR_STATUS.ROLLBACK).
AXI access and any core activity           Independent; STATUS shows the core state one or two core cycles late.
========================================== ==============================================================================

Resets
======

The two resets act separately. Each is registered once in its own domain, so a reset takes effect one cycle after it is
sampled, and every valid and ready output of that domain is low from the first edge that samples the reset asserted until
the second edge that samples it released. No port accepts a transfer while the logic behind it is in reset, and the first
access may be presented in the cycle after that second edge.

A core reset (``rst_n`` low for at least two cycles) empties the cache without writing anything back, so the system must
flush the cache by XI before it resets one core alone. It also empties the store buffer, the undo log, the written mask
of the registers, the response queue and the miss and XI state, clears ``rty_fatal``, and raises ``l2_tx_reset``. The
AXI registers keep their values, and the AXI port keeps working, with STATUS showing the core domain's reset values.

An AXI reset (``axi_rst_n`` low for at least two AXI clock cycles) returns every control register to its default, holds
the AXI readies and valids low and clears ``axi_irq``. A transfer that was in progress is lost. The core domain runs on,
using the default control values.

ERR_STATUS and the counters may miss an error or rollback event that meets a reset of either domain.

Control registers
=================

The control registers are 32 bits wide at word-aligned addresses. An access to an address that is not listed answers
SLVERR and reads 0. A write to a read-only field is ignored and answers OKAY. Write strobes are honoured per byte.

====== ============ ====== ============ ======================================================================
Offset Name         Access Reset        Fields
====== ============ ====== ============ ======================================================================
0x000  ID           RO     0x4C314431   Block identification
0x004  CTRL         WO     0            bit 0 RETRY: writing 1 starts a retry; reads 0
0x008  STATUS       RO     see fields   bit 0 BUSY (rty_busy), bit 1 FATAL (rty_fatal), bit 2 CKPT_REQ (rty_ckpt_req),
                                        bit 3 CKPT_VALID, bit 4 XI_HELD,
                                        bits 15:8 LOG_STORE, bits 22:16 LOG_REG
0x00C  CKPT_THRESH  RW     96           bits 7:0, store entries at which rty_ckpt_req rises
0x010  HOLD_LIMIT   RW     256          bits 15:0, cycles an XI may be held before the block rolls back
0x014  ERR_INJECT   RW     0            bits 1:0 MODE, bits 4:2 TARGET
0x018  ERR_STATUS   RW1C   0            bit 0 CE, bit 1 UE, bit 2 FATAL, bit 3 ROLLBACK
0x01C  IRQ_EN       RW     0            same bits as ERR_STATUS
0x020  CE_COUNT     RW     0            bits 15:0, corrected errors, saturating; any write clears it, whatever its
                                        strobes
0x024  UE_COUNT     RW     0            bits 15:0, uncorrectable errors, saturating; any write clears it, whatever its
                                        strobes
====== ============ ====== ============ ======================================================================

STATUS fields are read from the core domain. CKPT_VALID is set when a checkpoint has been established after all 64
registers were written since ``rst_n``. XI_HELD is set while an XI is held. LOG_STORE counts store entries (0 to 192)
and LOG_REG register entries (0 to 64) in the undo log.

ERR_INJECT makes one error on the read path, so the arrays keep their contents and a second read is clean. MODE 1 flips
bit 0 of doubleword 0 (a correctable error), MODE 2 flips bits 0 and 1 of doubleword 0 (an uncorrectable error), and
MODE 0 and 3 inject nothing. MODE returns to 0 once the injection has been taken. The targets are listed below.

====== ====================================================================
TARGET Read that receives the error
====== ====================================================================
0      The next load read of the data array by a load that core_ra_kill does not drop. The injection is
       taken when that load reports its error, and a load that a retry drops before then leaves it armed.
1      The next store read of the old data
2      The next castout or XI_DATA read
3      The next replay read during a retry
4      The next tag lookup: the parity bit of way 0 is flipped, in MODE 1 and 2 alike, an uncorrectable error
5..7   None
====== ====================================================================

Error events set ERR_STATUS bits and count in CE_COUNT and UE_COUNT. An uncorrectable error that is fatal (in a
store's read, a castout or XI_DATA read, a replay read, a log entry or a tag) pulses ``rty_err_ue`` and
``rty_fatal`` rises, so it sets both UE and FATAL and counts once in UE_COUNT. A retry before the first full checkpoint
sets FATAL only. Each kind counts at most once per AXI clock cycle. An event in the axi_clk cycle of a write that clears
it is kept: its bit stays set, and a cleared counter reads 1. ``axi_irq`` is high while any bit set in ERR_STATUS is also set in IRQ_EN.
