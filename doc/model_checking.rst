.. ------------------------------------------------------------------
.. model_checking.rst   Protocol models and the rules they set
.. ------------------------------------------------------------------

############################
Flounder-L1D protocol models
############################

========
1 Models
========

Two Murphi models check the protocols of the block at the smallest size at which requests collide.
``murphi/l2_messages.m`` holds the L2 messages of two caches that share one line. ``murphi/store_pipeline.m``
holds the store pipeline of one cache cycle by cycle, with the undo log, a checkpoint and a retry. Both were
checked before the recovery and L2 units were written. The rules that they produced (section 5) bind the RTL,
the testbench and the testbench's L2 and core models.

``make model`` translates each model with rumur, compiles the generated checker with ``cc -O2 -mcx16`` and runs
it under ``timeout 300`` on two threads. A model passes only when its checker exits with 0 and its log reports
no error and the number of states explored. A failed invariant or assertion, a message that a state does not
expect, a deadlock, a liveness violation, a crash or a time-out fails the target. Deadlock is checked in the
stuttering mode, in which a state whose only transitions lead back to itself counts as a deadlock. Every idle
field is undefined, so that states that differ only in dead values merge. The checkers and their logs are
written to ``build/murphi/``, and ``make model`` takes no part in CI.

The last run on two threads, with rumur 2025.02.02, gave the figures below. The counts are the same on every
run, and the times vary by a few seconds. The whole target, with translation and compilation, took 100 s.

+----------------------+------------+--------------+--------+
| Model                | States     | Rules fired  | Time   |
+======================+============+==============+========+
| l2_messages.m        | 90,501     | 406,041      | 4 s    |
+----------------------+------------+--------------+--------+
| store_pipeline.m     | 606,199    | 1,880,074    | 82 s   |
+----------------------+------------+--------------+--------+

==================
2 L2 message model
==================

2.1 Contents
------------

Two caches share one line, and the cache index is a scalarset, so that the checker folds symmetric states.
Each cache holds the line as I, RO or EX with a changed bit. It has one store buffer entry for the line with its
EX mark, a pinned bit with the old value from the log, one outstanding miss and one received XI. Its l2_tx and
l2_rx channels each carry one message at a time. The L2 side is a directory that serves one request of the line
at a time. It answers FETCH_EX with FILL_EX, and FETCH_RO with FILL_RO, or with FILL_EX when no other cache holds
the line. It sends XI_INV or XI_RO to a cache whose copy the request cannot share, and it can replace the line on
its own with XI_INV. Eight-beat messages are cut to two beats, the first standing for quadwords 0 to 6, so that a
reset can fall inside one.

Every step of either side is one rule, and any enabled rule can fire next. An XI can therefore cross a FETCH, a
CASTOUT or an RO-to-EX upgrade. A store can land, a checkpoint can unpin the line and a rollback can restore it at
any point. rst_n of a cache, seen by the L2 as l2_tx_reset, can fall while an XI is open, during a castout or with
a fill in flight. A cache holds an XI to a pinned line until a checkpoint or a rollback unpins it. Data is a
counter modulo 3 that every landed store advances.

2.2 Properties
--------------

The model checks the properties below.

+------------------------------------------------+----------------------------------------------------------------+
| Property                                       | What it checks                                                 |
+================================================+================================================================+
| single writer                                  | While one cache holds the line EX, the other holds it I.       |
+------------------------------------------------+----------------------------------------------------------------+
| every copy holds the latest value              | Every present copy equals a ghost counter, which each landed   |
|                                                | store advances and a rollback restores. A load therefore sees  |
|                                                | the last written value.                                        |
+------------------------------------------------+----------------------------------------------------------------+
| L2 copy is the latest without a changed line   | With no changed line and no CASTOUT or XI_DATA on its way, the |
|                                                | L2 holds the latest value, so no castout data is lost.         |
+------------------------------------------------+----------------------------------------------------------------+
| directory covers every copy                    | The directory shows every copy, and EX for every EX copy.      |
+------------------------------------------------+----------------------------------------------------------------+
| pinned line is EX                              | A pinned line never leaves its cache.                          |
+------------------------------------------------+----------------------------------------------------------------+
| unexpected messages (assertions)               | A fill without a miss, FILL_RO for FETCH_EX, a second XI or a  |
|                                                | second FETCH while one is open, an XI answer with no open XI,  |
|                                                | CASTOUT or XI_DATA from a cache without EX, a store landing in |
|                                                | a line that is not EX, and a fill over a changed line.         |
+------------------------------------------------+----------------------------------------------------------------+
| misses and XIs complete (liveness)             | From every state, a state with no miss and no XI outstanding   |
|                                                | can be reached.                                                |
+------------------------------------------------+----------------------------------------------------------------+
| deadlock                                       | No reachable state is without a way forward.                   |
+------------------------------------------------+----------------------------------------------------------------+

2.3 Left out
------------

The model has one line. It holds no choice between ways, no LRU and no fill of another line while an XI is
open, and a miss to another line of the set appears only as the line being replaced. It holds one store buffer
entry per cache and no load forwarding. It has no cycle timing, no beats 1 to 6, no error injection and no AXI
port. A core reset happens at most once in a run (section 4).

======================
3 Store pipeline model
======================

3.1 Contents
------------

The model follows one cache cycle by cycle. The set has one way, which holds line A, line B or nothing. Stores
go to A and loads to B, so that a load of B finds A as its only victim. Line A is one quadword of two
doublewords in one bank, and each doubleword is a one-bit value. One rule is one core_clk cycle. Its inputs are
the request on core_req (none, LOAD_B, a store of doubleword 0, a quadword store, or CHECKPOINT), an update of
register 0 or 1 on core_upd, and at most one event: rty_req, an XI_INV of A, the fill of the outstanding miss, or
the expiry of the XI hold limit. The units of the model are listed below.

+--------------------+--------------------------------------------------------------------------------------------+
| Unit               | Contents                                                                                   |
+====================+============================================================================================+
| Request pipeline   | RQ, AC and CMP, and a four-entry replay queue that takes the missing request, AC, RQ and   |
|                    | the request taken in the same cycle. core_req_ready is low while the queue is not empty,   |
|                    | or when buffered and in-flight stores reach SB_DEPTH.                                      |
+--------------------+--------------------------------------------------------------------------------------------+
| Store buffer       | SB_DEPTH of 2 entries in order, each with its doubleword mask, EX mark and drain phase. An |
|                    | entry without its EX mark sends FETCH_EX from the head.                                    |
+--------------------+--------------------------------------------------------------------------------------------+
| Drain              | Read at t with bypass from the store ahead, merge and log entry of doubleword 0 at t+1,    |
|                    | log entry of doubleword 1 at t+2, write at t+3. One store issues every two cycles, and a   |
|                    | fill or a load in AC owns the bank.                                                        |
+--------------------+--------------------------------------------------------------------------------------------+
| Undo log           | A store share of 3 entries and a register share of 2. An entry is written before its store |
|                    | lands and pins the line.                                                                   |
+--------------------+--------------------------------------------------------------------------------------------+
| Registers          | Two registers in the BRF with the written mask and the logged bits. One update at a time   |
|                    | waits for a free log cycle when it needs an entry.                                         |
+--------------------+--------------------------------------------------------------------------------------------+
| Checkpoint         | From acceptance to the clear, no younger store issues and core_upd_ready is low. The clear |
|                    | empties the log and the pinned and logged bits, and rty_ckpt_done follows.                 |
+--------------------+--------------------------------------------------------------------------------------------+
| Retry              | In-flight RMWs finish, and the pipeline, the buffer and the update stage are dropped.      |
|                    | Memory entries are replayed newest first in two cycles each, register entries in one, both |
|                    | registers are streamed, and rty_done ends it. rty_fwd follows a rollback that the block    |
|                    | started. Before the first valid checkpoint the retry raises rty_fatal.                     |
+--------------------+--------------------------------------------------------------------------------------------+
| Rollback           | A miss with no victim, a store beyond the store share, or the XI hold limit.               |
+--------------------+--------------------------------------------------------------------------------------------+
| Core               | After rst_n it writes both registers and checkpoints. Its new requests are free, at most   |
|                    | two between checkpoints. After a retry it presents again every request since the last      |
|                    | established checkpoint, in order and without gaps. In forward mode a checkpoint follows    |
|                    | every request.                                                                             |
+--------------------+--------------------------------------------------------------------------------------------+

3.2 Properties
--------------

The model checks the properties below.

+------------------------------------------------+----------------------------------------------------------------+
| Property                                       | What it checks                                                 |
+================================================+================================================================+
| memory holds every landed store                | Outside a retry, line A in the cache or in the L2 equals a     |
|                                                | ghost copy that every landed store updates.                    |
+------------------------------------------------+----------------------------------------------------------------+
| store merged a stale doubleword                | Each landing store read the current value of both doublewords, |
|                                                | so the bypass from the store ahead works.                      |
+------------------------------------------------+----------------------------------------------------------------+
| store lands without its log entry, log entry   | The log entries of a store hold its old doublewords and are    |
| does not hold the old doubleword               | still in the log when it lands.                                |
+------------------------------------------------+----------------------------------------------------------------+
| younger store lands before the checkpoint,     | No store younger than a pending checkpoint issues before it is |
| store issued across the checkpoint             | established.                                                   |
+------------------------------------------------+----------------------------------------------------------------+
| checkpoint clear removes a younger store       | The clear never removes an entry of a store or an update that  |
| entry, or a younger update entry               | is younger than the checkpoint (finding R4).                   |
+------------------------------------------------+----------------------------------------------------------------+
| backup registers differ from the checkpoint    | At the clear the BRF holds exactly the updates older than the  |
|                                                | checkpoint.                                                    |
+------------------------------------------------+----------------------------------------------------------------+
| memory differs, register differs from the      | At rty_done, line A and the BRF equal their values at the last |
| checkpoint after retry                         | established checkpoint.                                        |
+------------------------------------------------+----------------------------------------------------------------+
| pinned line stays in the cache, pinned line    | A line with a log entry stays in its way until the replay has  |
| chosen as victim, replay target left the cache | written it.                                                    |
+------------------------------------------------+----------------------------------------------------------------+
| a checkpoint can always be established         | From every state a checkpoint can be established. A rollback   |
| (liveness)                                     | that repeats without end fails it (finding R1).                |
+------------------------------------------------+----------------------------------------------------------------+
| a held XI is answered (liveness)               | From every state the held XI can be answered.                  |
+------------------------------------------------+----------------------------------------------------------------+
| deadlock                                       | No reachable state is without a way forward.                   |
+------------------------------------------------+----------------------------------------------------------------+

Values are kept relative to the last established checkpoint, so that every checkpoint value is 0. When a
checkpoint is established, each doubleword and register whose value is 1 is inverted everywhere in the state.
This merges states that differ only in data and leaves every comparison unchanged, because a store writes the
inverse of the old doubleword.

3.3 Left out
------------

At most two requests between checkpoints keep the model within the time limit. A run with three requests
explored about 6 million states and did not finish within 290 s. With two requests no more stores than SB_DEPTH are
ever in flight, so the SB_DEPTH count of finding R8 is not exercised and is left to the testbench. The model also
leaves out more than one way and LRU, RO lines and XI_RO, the L2 protocol (a fill arrives whole in one cycle and a
castout is immediate), check bits and ECC, error injection, load data, forwarding and the response queue,
CKPT_THRESH and rty_ckpt_req, core_rest_ready low, back-to-back updates, and rst_n other than after rty_fatal.

=====================
4 Modelling decisions
=====================

The models rest on the decisions below. Only the decision on outstanding checkpoints also binds the core, and the
others shape the models alone.

+--------------------------------+--------------------------------------------------------------------------------+
| Subject                        | Decision                                                                       |
+================================+================================================================================+
| Core reset in the message      | At most one rst_n per run. A reset always ends a miss, so repeated resets      |
| model                          | would hide a miss that never completes from the liveness check. Every state    |
|                                | without the reset is also reached after a reset at the start.                  |
+--------------------------------+--------------------------------------------------------------------------------+
| Changed data at rst_n          | A reset drops changed lines and a partial CASTOUT or XI_DATA, as specified.    |
|                                | The ghost value then takes the L2 copy, so the loss is not reported.           |
+--------------------------------+--------------------------------------------------------------------------------+
| XI lookup                      | The message model looks the line up when it sends the answer. The pipeline     |
|                                | model looks it up one cycle after arrival, beside the request pipeline, and    |
|                                | repeats the lookup in every cycle of a hold.                                   |
+--------------------------------+--------------------------------------------------------------------------------+
| Hold limit and rty_req         | The hold limit can expire in any cycle of a hold while rty_busy is low, which  |
|                                | covers every HOLD_LIMIT value. rty_req can come in any cycle while rty_busy is |
|                                | low.                                                                           |
+--------------------------------+--------------------------------------------------------------------------------+
| Execution after a retry        | The core presents the same requests in the same order without gaps. A core     |
|                                | free to choose other requests or to wait would hide a livelock from the        |
|                                | liveness check.                                                                |
+--------------------------------+--------------------------------------------------------------------------------+
| Checkpoint position            | The checkpoint takes no pipeline stage. Its place in program order is kept by  |
|                                | marking every store taken after it as younger.                                 |
+--------------------------------+--------------------------------------------------------------------------------+
| One checkpoint outstanding     | The core presents a checkpoint only after rty_ckpt_done of the previous one.   |
|                                | The interface must state this, or the model must be extended before the RTL    |
|                                | accepts a second one.                                                          |
+--------------------------------+--------------------------------------------------------------------------------+
| Update stage                   | One update at a time, with its log entry and BRF write in the same cycle.      |
|                                | core_upd_ready rises in the rty_ckpt_done cycle, after the clear. An update    |
|                                | still in the stage when a retry starts is dropped.                             |
+--------------------------------+--------------------------------------------------------------------------------+
| Retry order                    | Memory entries are replayed before register entries. The order between the two |
|                                | shares is free, because they restore different state.                          |
+--------------------------------+--------------------------------------------------------------------------------+
| Retry against checkpoint       | A retry that starts in the cycle in which a checkpoint would be established    |
|                                | wins, and the checkpoint is dropped.                                           |
+--------------------------------+--------------------------------------------------------------------------------+
| rty_fatal                      | The system answers rty_fatal with rst_n.                                       |
+--------------------------------+--------------------------------------------------------------------------------+

===========================
5 Counterexamples and rules
===========================

Each counterexample below was found against the plan as first modelled. The rule next to it fixes it, is in the
model now, and binds the RTL, the testbench and its L2 and core models.

+-----+----------------+----------------------------------------------+---------------------------------------------+
| ID  | Model          | Counterexample                               | Rule                                        |
+=====+================+==============================================+=============================================+
| M1  | l2_messages    | The L2 takes FETCH_RO X from a cache, and    | While l2_tx_reset is high, the L2 cancels   |
|     |                | rst_n follows before the fill. After the     | every request of the block that it has      |
|     |                | reset the cache misses on X again and sends  | taken and not yet answered with a first     |
|     |                | a second FETCH_RO while the L2 still holds   | fill beat, whether it is queued, waiting    |
|     |                | the first. A fill of the first would reach a | for XI answers or in service.               |
|     |                | cache with no miss.                          |                                             |
+-----+----------------+----------------------------------------------+---------------------------------------------+
| M2  | l2_messages    | rst_n falls while the L2 holds an XI_INV     | While l2_tx_reset is high, the L2 withdraws |
|     |                | beat on l2_rx. The L2 takes the open XI as   | any beat that it holds on l2_rx for the     |
|     |                | XI_MISS, but the beat is still valid when    | block and starts no new message to it. This |
|     |                | l2_rx_ready rises after the reset, so the    | is the only case in which a beat is         |
|     |                | cache answers a second time.                 | withdrawn before it is taken.               |
+-----+----------------+----------------------------------------------+---------------------------------------------+
| M3  | l2_messages    | The L2 sends XI_INV X to cache A for a       | The L2 serves no request for a line while   |
|     |                | FETCH_EX of cache B, and rst_n of B cancels  | an XI of that line is open, including one   |
|     |                | that request. The L2 then serves the         | left open by a request that l2_tx_reset     |
|     |                | FETCH_EX of A and sends FILL_EX X before the | cancelled. A fill of a line therefore never |
|     |                | answer of A arrives. The late XI_CLEAN marks | reaches the block while the block has an XI |
|     |                | A as not holding X, while A holds X EX.      | of that line open. Fills of other lines go  |
|     |                |                                              | on as before.                               |
+-----+----------------+----------------------------------------------+---------------------------------------------+
| M4  | store_pipeline | CHECKPOINT and an update are taken in the    | An update taken in the cycle that accepts a |
|     |                | same cycle, since core_upd_ready falls only  | checkpoint is younger than the checkpoint.  |
|     |                | in the next one. The update is logged before | The block keeps it in the update stage,     |
|     |                | the checkpoint is established, and the clear | without a log or BRF write, until           |
|     |                | removes its entry.                           | rty_ckpt_done.                              |
+-----+----------------+----------------------------------------------+---------------------------------------------+
| M5  | store_pipeline | A store to A in CMP finds A EX in the cycle  | An XI answer clears the EX mark of every    |
|     |                | in which an XI_INV of A is answered. The XI  | store to its line, including a store that   |
|     |                | clears the EX marks of the buffered entries, | enters the store buffer in the same cycle.  |
|     |                | but the store enters the buffer at the same  |                                             |
|     |                | edge with its mark set, and later drains     |                                             |
|     |                | into an absent line.                         |                                             |
+-----+----------------+----------------------------------------------+---------------------------------------------+
| M6  | store_pipeline | A store reads A at t, and an XI_INV of A is  | An XI lookup holds the XI while its line    |
|     |                | looked up at t or t+1, before the log entry  | has an issued store that has not landed     |
|     |                | sets the pinned bit. The XI is answered, and | (from the read at t to the write at t+3),   |
|     |                | the store writes at t+3 into a line that has | as for a pinned line.                       |
|     |                | left.                                        |                                             |
+-----+----------------+----------------------------------------------+---------------------------------------------+
| M7  | store_pipeline | With M6 in place, the store-issue decision   | The store-issue decision issues no store in |
|     |                | and an XI lookup of the same line still fall | a cycle in which an XI lookup of its line   |
|     |                | in one cycle, both made from registered      | is answered.                                |
|     |                | state. The XI is answered and the store      |                                             |
|     |                | issues at the same edge.                     |                                             |
+-----+----------------+----------------------------------------------+---------------------------------------------+
| M8  | store_pipeline | After a rollback with rty_fwd, the core      | In forward mode the core presents each      |
|     |                | presents ST A, CHECKPOINT and LD B back to   | request only after rty_ckpt_done of the     |
|     |                | back. The checkpoint waits for ST A to land, | checkpoint that follows the request before  |
|     |                | so LD B still finds A holding a buffered     | it.                                         |
|     |                | store, and the block rolls back again        |                                             |
|     |                | without end.                                 |                                             |
+-----+----------------+----------------------------------------------+---------------------------------------------+

=============
6 Bench cases
=============

Each counterexample becomes a testbench case, listed below under its test group (``+test=...``). The steps are
at the ports of the block, and the bench L2 and core models follow the rules of section 5. Every case starts
after rst_n, the writes of all 64 registers and an established checkpoint.

+------------+-----------+-------------------------------------------------------------------------------------------+
| Rules      | Group     | Steps and expected result                                                                 |
+============+===========+===========================================================================================+
| M1         | resets    | 1. A LOAD of line X misses, and the block sends FETCH_RO X.                               |
|            |           | 2. The bench L2 takes the beat and holds its answer.                                      |
|            |           | 3. rst_n is low for two cycles. l2_tx_reset rises at the first edge that samples it low,  |
|            |           |    and the L2 cancels the fetch.                                                          |
|            |           | 4. In the first cycle after the reset, a LOAD of X.                                       |
|            |           |                                                                                           |
|            |           | Expected: one FETCH_RO X after the reset, one fill for it, the load returns the L2 data,  |
|            |           | and no fill of the first fetch reaches l2_rx.                                             |
+------------+-----------+-------------------------------------------------------------------------------------------+
| M2         | resets    | 1. The block holds X EX and changed.                                                      |
|            |           | 2. rst_n falls, and in the same cycle the bench L2 presents XI_INV X on l2_rx.            |
|            |           | 3. l2_rx_ready stays low. The L2 withdraws the beat and takes the XI as XI_MISS.          |
|            |           | 4. After the reset, a LOAD of X.                                                          |
|            |           |                                                                                           |
|            |           | Expected: no XI answer on l2_tx, one FETCH_RO X, and the load returns the L2 copy, since  |
|            |           | the changed data is lost by design.                                                       |
+------------+-----------+-------------------------------------------------------------------------------------------+
| M3         | xi        | 1. A LOAD of X, answered with FILL_RO X.                                                  |
|            |           | 2. A STORE to X, so the head sends FETCH_EX X.                                            |
|            |           | 3. The bench L2 sends XI_INV X and answers the FETCH_EX only after it has taken the XI    |
|            |           |    answer.                                                                                |
|            |           | 4. FILL_EX X.                                                                             |
|            |           |                                                                                           |
|            |           | Expected: XI_MISS (the RO copy was given up when FETCH_EX was sent), the store lands      |
|            |           | after the fill, a LOAD of X returns the stored bytes,                                     |
|            |           | and a later XI_INV X is answered with XI_DATA that carries them.                          |
+------------+-----------+-------------------------------------------------------------------------------------------+
| M4         | recovery  | 1. An update of r5 to value A.                                                            |
|            |           | 2. CHECKPOINT, with an update of r5 to value B taken in the same cycle.                   |
|            |           | 3. After rty_ckpt_done, STATUS.LOG_REG reads 1. Then rty_req.                             |
|            |           |                                                                                           |
|            |           | Expected: core_rest returns r5 = A.                                                       |
+------------+-----------+-------------------------------------------------------------------------------------------+
| M5, M6, M7 | xi        | 1. Line X is EX and clean.                                                                |
|            |           | 2. A STORE to X is taken in cycle n.                                                      |
|            |           | 3. XI_INV X is presented on l2_rx in cycle n+k, one run for each k from 0 to 8.           |
|            |           |                                                                                           |
|            |           | Expected in every run: either the XI is answered with the old data before the store       |
|            |           | issues, and the store then sends FETCH_EX and lands after FILL_EX, or the XI is held      |
|            |           | (rty_ckpt_req and STATUS.XI_HELD) until the next checkpoint and answered with XI_DATA     |
|            |           | that holds the stored bytes. In a second set of runs rty_req comes before that            |
|            |           | checkpoint, and the retry restores the old data.                                          |
+------------+-----------+-------------------------------------------------------------------------------------------+
| M8         | rollback  | 1. Stores to 0x0000, 0x2000, 0x4000 and 0x6000 and a LOAD of 0x8000.                      |
|            |           | 2. The block rolls back at once, with rty_fwd high in the rty_done cycle.                 |
|            |           | 3. The bench core presents the five requests again, each followed by CHECKPOINT, and the  |
|            |           |    next request only after rty_ckpt_done. An assertion in the bench core checks this      |
|            |           |    order.                                                                                 |
|            |           |                                                                                           |
|            |           | Expected: no second rollback, and the load of 0x8000 returns its data.                    |
+------------+-----------+-------------------------------------------------------------------------------------------+

======================
7 Checks of the models
======================

Each rule of section 5 was taken out of the final model again, and other deliberate faults were put in, to see
that ``make model`` fails. Each variant was written to ``build/murphi/`` only and run with
``make model MODELS=...``. The results are listed below. A run with ``MODEL_TIMEOUT=5`` failed with a time-out,
and a missing model file failed in rumur.

+----------------+--------------------------------------+----------------------------------------------+----------+
| Model          | Change                               | Result                                       | States   |
+================+======================================+==============================================+==========+
| l2_messages    | M1 removed                           | assertion "second fetch while one is         | 108      |
|                |                                      | outstanding"                                 |          |
+----------------+--------------------------------------+----------------------------------------------+----------+
| l2_messages    | M2 removed                           | assertion "XI_MISS without an open XI"       | 2,947    |
+----------------+--------------------------------------+----------------------------------------------+----------+
| l2_messages    | M3 removed                           | invariant "directory covers every copy"      | 22,346   |
+----------------+--------------------------------------+----------------------------------------------+----------+
| l2_messages    | XI does not clear the EX mark        | assertion "store lands in a line that is not | 935      |
|                |                                      | EX"                                          |          |
+----------------+--------------------------------------+----------------------------------------------+----------+
| l2_messages    | XI to a pinned line not held         | invariant "pinned line is EX"                | 2,339    |
+----------------+--------------------------------------+----------------------------------------------+----------+
| l2_messages    | L2 sends no fill                     | deadlock                                     | 130      |
+----------------+--------------------------------------+----------------------------------------------+----------+
| store_pipeline | M4 removed                           | assertion "checkpoint clear removes a        | 92       |
|                |                                      | younger update entry"                        |          |
+----------------+--------------------------------------+----------------------------------------------+----------+
| store_pipeline | M5 removed                           | read of an undefined data value at the store | 2,964    |
|                |                                      | read                                         |          |
+----------------+--------------------------------------+----------------------------------------------+----------+
| store_pipeline | M6 removed                           | invariant "pinned line stays in the cache"   | 68,759   |
+----------------+--------------------------------------+----------------------------------------------+----------+
| store_pipeline | M7 removed                           | invariant "pinned line stays in the cache"   | 86,246   |
+----------------+--------------------------------------+----------------------------------------------+----------+
| store_pipeline | M8 removed                           | liveness "a checkpoint can always be         | 597,762  |
|                |                                      | established"                                 |          |
+----------------+--------------------------------------+----------------------------------------------+----------+
| store_pipeline | no immediate rollback and no         | liveness "a checkpoint can always be         | 506,768  |
|                | rty_fwd, as before finding R1        | established"                                 |          |
+----------------+--------------------------------------+----------------------------------------------+----------+
| store_pipeline | no bypass from the store ahead       | assertion "store merged a stale doubleword"  | 7,021    |
+----------------+--------------------------------------+----------------------------------------------+----------+
| store_pipeline | log replayed oldest first            | assertion "memory differs from the           | 220,949  |
|                |                                      | checkpoint after retry"                      |          |
+----------------+--------------------------------------+----------------------------------------------+----------+
| store_pipeline | younger store issues during a        | assertion "store issued across the           | 131,137  |
|                | pending checkpoint                   | checkpoint"                                  |          |
+----------------+--------------------------------------+----------------------------------------------+----------+
| store_pipeline | every update writes a log entry      | assertion "register share overflow"          | 538      |
+----------------+--------------------------------------+----------------------------------------------+----------+
| store_pipeline | fills never arrive                   | liveness "a checkpoint can always be         | 48,189   |
|                |                                      | established"                                 |          |
+----------------+--------------------------------------+----------------------------------------------+----------+
