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
holds the store pipeline of one cache cycle by cycle, with the undo log, a checkpoint, a retry and XIs. Both were
checked before the recovery and L2 units were written. The rules that they produced (section 5) bind the RTL,
the testbench and the testbench's L2 and core models.

``make model`` translates each model with rumur, compiles the generated checker with ``cc -O2 -mcx16`` and runs
it under ``timeout 300`` on two threads. A model passes only when its checker exits with 0 and its log reports
no error and the number of states explored. A failed invariant or assertion, a message that a state does not
expect, a deadlock, a liveness violation, a crash or a time-out fails the target. Deadlock is checked in the
stuttering mode, in which a state whose only transitions lead back to itself counts as a deadlock. Every idle
field is undefined, so that states that differ only in dead values merge. The checkers and their logs are
written to ``build/murphi/``, and ``make model`` takes no part in CI.

The last run on two threads, with rumur 2025.02.02, gave the figures below. The counts are the same on every run,
and the times vary with the load of the machine. The whole target, with translation and compilation, took 123 s.
The store-pipeline checker spent 22 s of its 103 s on the search and the rest on the final liveness check, which
rumur runs on one thread.

+----------------------+------------+--------------+--------+
| Model                | States     | Rules fired  | Time   |
+======================+============+==============+========+
| l2_messages.m        | 207,519    | 999,090      | 7 s    |
+----------------------+------------+--------------+--------+
| store_pipeline.m     | 1,073,719  | 3,247,175    | 103 s  |
+----------------------+------------+--------------+--------+

Each model has a constant that selects the rule of its latest counterexample. In the pipeline model, XI_STORE_RULE
is DRAIN_FIRST, which is rule M9 as the RTL implements it. PIN_AT_GRANT selects an earlier form of M9, in which
the grant of a store read sets the pinned bit and grants are refused only while the XI is in AC or CMP. PIN_AT_LOG
selects the rule of the plan, which gives counterexample M9. In the message model FILL_GUARD is true (M10). ``make
model-counterexamples`` writes a copy of each model to ``build/murphi/`` with XI_STORE_RULE set to PIN_AT_LOG or
FILL_GUARD set to false, checks it on one thread and passes only when the checker reports the property that the
counterexample violates. A copy that passes, fails on another property, runs out of time or lacks the constant
fails the target. On one thread the search order is fixed, so the trace is the shortest one and the same on every
run. The traces are kept in ``build/murphi/M9.log`` and ``M10.log``. The last run took 16 s and gave the results
below.

+------+-------------------+------------------------------------------------+----------+--------+
| ID   | Model             | Property reported                              | States   | Steps  |
+======+===================+================================================+==========+========+
| M9   | store_pipeline.m  | granted store keeps its line EX                | 63,271   | 16     |
+------+-------------------+------------------------------------------------+----------+--------+
| M10  | l2_messages.m     | no request needs more fetches than the limit   | 45,402   | 24     |
+------+-------------------+------------------------------------------------+----------+--------+

==================
2 L2 message model
==================

2.1 Contents
------------

Two caches share one line, and the cache index is a scalarset, so that the checker folds symmetric states. Each
cache holds the line as I, RO or EX with a changed bit. It has one store buffer entry for the line with its EX
mark, a pinned bit with the old value from the log, one outstanding miss, the request that waits to replay after
it, and one received XI. Its l2_tx and l2_rx channels each carry one message at a time. The L2 side is a directory
that serves one request of the line at a time. It answers FETCH_EX with FILL_EX, and FETCH_RO with FILL_RO, or with
FILL_EX when no other cache holds the line. It sends XI_INV or XI_RO to a cache whose copy the request cannot
share, and it can replace the line on its own with XI_INV. Eight-beat messages are cut to two beats, the first
standing for quadwords 0 to 6, so that a reset can fall inside one.

Every step of either side is one rule, and any enabled rule can fire next. An XI can therefore cross a FETCH, a
CASTOUT or an RO-to-EX upgrade. A store can land, a checkpoint can unpin the line and a rollback can restore it at
any point. rst_n of a cache, seen by the L2 as l2_tx_reset, can fall while an XI is open, during a castout or with
a fill in flight. A cache holds an XI to a pinned line until a checkpoint or a rollback unpins it. Data is a
counter modulo 3 that every landed store advances.

A load or a store that misses waits for its fill and then replays. The replay hits if the line is still
present, and a replayed store then enters the store buffer. If an XI has taken the line in between, the replay
misses and fetches again. The fill guard holds an XI to the line after a fill until the request behind the fill
has made progress: the replay has hit, the head store that sent FETCH_EX has landed, or a rollback has
discarded the request. The model has no cycle timing, so a store lands in the step in which its read is
granted. Each cache counts the fetches of its waiting request and of its head store.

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
| no request needs more fetches than the limit   | No load or store is fetched more than FETCH_LIMIT (2) times. A |
|                                                | store needs the second fetch from the buffer head when an XI   |
|                                                | takes its line after it has entered the buffer.                |
+------------------------------------------------+----------------------------------------------------------------+
| unexpected messages (assertions)               | A fill without a miss, FILL_RO for FETCH_EX, a second XI or a  |
|                                                | second FETCH while one is open, an XI answer with no open XI,  |
|                                                | CASTOUT or XI_DATA from a cache without EX, a store landing in |
|                                                | a line that is not EX, and a fill over a changed line.         |
+------------------------------------------------+----------------------------------------------------------------+
| misses and XIs complete (liveness)             | From every state, a state with no miss and no XI outstanding   |
|                                                | can be reached.                                                |
+------------------------------------------------+----------------------------------------------------------------+
| stores land (liveness)                         | From every state, a state with no store in the buffer and none |
|                                                | waiting to replay can be reached.                              |
+------------------------------------------------+----------------------------------------------------------------+
| deadlock                                       | No reachable state is without a way forward.                   |
+------------------------------------------------+----------------------------------------------------------------+

rumur checks a liveness property as reachability: from every reachable state, some state that satisfies the
property must be reachable. Two caches that take the line from each other without end pass such a check,
because from every state of the loop the checker also finds the path on which a store lands before the XI is
answered. Without the fill guard and the fetch limit, the model passes both liveness properties (1,029,636
states in 35 s). The fetch limit is therefore checked as an invariant. Together with the liveness property
that every miss can complete, it bounds the fills that a store needs before it lands.

2.3 Left out
------------

The model has one line. It holds no choice between ways, no LRU and no fill of another line while an XI is
open, and a miss to another line of the set appears only as the line being replaced. It holds one store buffer
entry per cache and no load forwarding. It has no cycle timing, no beats 1 to 6, no error injection and no AXI
port. The fill guard holds the answer of an XI, where the block holds the XI ahead of its wait and lookup (section 4). A
core reset happens at most once in a run (section 4).

======================
3 Store pipeline model
======================

3.1 Contents
------------

The model follows one cache cycle by cycle. The set has one way, which holds line A, line B or nothing. Stores
go to A and loads to B, so that a load of B finds A as its only victim. Line A is RO or EX and is one quadword
of two doublewords in one bank, and each doubleword is a one-bit value. One rule is one core_clk cycle. Its
inputs are the request on core_req (none, LOAD_B, a store of doubleword 0, a quadword store, or CHECKPOINT), an
update of register 0 or 1 on core_upd, and at most one event: rty_req, an XI_INV or XI_RO of A, the fill of the
outstanding miss, or the expiry of the XI hold limit. The units of the model are listed below.

+--------------------+--------------------------------------------------------------------------------------------+
| Unit               | Contents                                                                                   |
+====================+============================================================================================+
| Request pipeline   | RQ, AC and CMP, and a four-entry replay queue that takes the missing request, AC, RQ and   |
|                    | the request taken in the same cycle. core_req_ready is low while the queue is not empty,   |
|                    | or when buffered and in-flight stores reach SB_DEPTH.                                      |
+--------------------+--------------------------------------------------------------------------------------------+
| Store buffer       | SB_DEPTH of 2 entries in order, each with its doubleword mask, EX mark and drain phase. An |
|                    | entry without its EX mark sends FETCH_EX from the head, which gives up an RO copy of A.    |
+--------------------+--------------------------------------------------------------------------------------------+
| Drain              | Read at t with bypass from the store ahead, merge and log entry of doubleword 0 at t+1,    |
|                    | log entry of doubleword 1 at t+2, write at t+3. One store issues every two cycles, and a   |
|                    | fill or a load in AC owns the bank. The first log entry sets the pinned bit at the end of  |
|                    | t+1. The store-issue decision grants no read from the start of an XI's wait until its      |
|                    | answer.                                                                                    |
+--------------------+--------------------------------------------------------------------------------------------+
| Undo log           | A store share of 3 entries and a register share of 2. An entry is written before its store |
|                    | lands.                                                                                     |
+--------------------+--------------------------------------------------------------------------------------------+
| Cross-interrogate  | An XI taken from l2_rx waits until no store is between its read and its write. It is then  |
|                    | looked up in AC and decided in CMP on the pinned bit of that cycle. A line that is not     |
|                    | pinned is answered at the end of CMP. XI_INV invalidates it, XI_RO leaves it RO and        |
|                    | unchanged, and both clear the EX marks of the buffered stores. A pinned line holds the XI  |
|                    | until the checkpoint clear or the replay unpins it, and the XI then waits and is looked up |
|                    | again. An XI taken during a retry starts its wait after rty_done, and a retry replays the  |
|                    | log only once an XI that has started its wait is answered or held.                         |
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
| pinned line stays in the cache, pinned line    | A line with a log entry stays in its way as EX until the       |
| chosen as victim, replay target left the cache | replay has written it.                                         |
+------------------------------------------------+----------------------------------------------------------------+
| granted store keeps its line EX, store lands   | From the grant of its read until it lands, the line of a store |
| in a line that left the cache, store lands in  | stays in its way as EX, so every granted store lands in a      |
| a line that is not EX                          | valid EX line.                                                 |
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

At most two requests between checkpoints keep the model within the time limit. With three requests, and a core
trace of six entries to hold them in forward mode, the search reached about 5.3 million states in 110 s, and the
liveness check did not finish within 300 s. With two requests no more stores than SB_DEPTH are ever in flight, so
the SB_DEPTH count of finding R8 is not exercised and is left to the testbench.

An XI of an absent line changes nothing, and the L2 sends no fill of A while an XI of A is open (rule M3), so an
XI comes only while A is present. XI_RO comes only while A is EX, because the L2 sends it only to a cache that its
directory shows as EX, and such a cache holds the line EX or not at all. An XI takes no pipeline slot from the
requests, so the cycles in which the RTL waits for an AC slot after the wait are left out, and its XI_DATA read
and the l2_tx channel are not modelled. The model answers at the end of CMP. The RTL changes the line state and
the EX marks in CMP as well, and refuses store reads until the answer has been sent, while no store to the line
holds its EX mark. The fill guard of rule M10 is not in this model (section 4).

The model also leaves out more than one way and LRU, the L2 protocol (a fill arrives whole in one cycle and a
castout is immediate), check bits and ECC, error injection, load data, forwarding and the response queue,
CKPT_THRESH and rty_ckpt_req, core_rest_ready low, back-to-back updates, and rst_n other than after rty_fatal.

=====================
4 Modelling decisions
=====================

The models rest on the decisions below. The decisions on outstanding checkpoints and on the place of the fill
guard also bind the design, and the others shape the models alone.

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
|                                | model starts an XI in the cycle after it is taken from l2_rx. The XI waits     |
|                                | while a store is between its read and its write, is looked up in AC in the     |
|                                | next cycle and is decided in CMP on the pinned bit of that cycle. A held XI    |
|                                | waits until its line is unpinned and then passes the wait, AC and CMP again.   |
+--------------------------------+--------------------------------------------------------------------------------+
| Fill guard                     | The message model holds the answer of a guarded XI. The pipeline model has no  |
|                                | fill guard. An XI refuses store reads from the start of its wait (rule M9), so |
|                                | a guarded XI that had started would stop the read grant that releases it. The  |
|                                | block therefore holds a guarded XI before its wait and lookup.                 |
+--------------------------------+--------------------------------------------------------------------------------+
| Guard of two fills             | When the head store's fill arrives while a replayed request still waits, the   |
|                                | new guard replaces the guard of the first fill. The waiting request can then   |
|                                | lose its line once more, which the fetch limit still covers.                   |
+--------------------------------+--------------------------------------------------------------------------------+
| Hold limit and rty_req         | The hold limit can expire in any cycle of a hold while rty_busy is low and the |
|                                | line is still pinned, which covers every HOLD_LIMIT value. rty_req can come in |
|                                | any cycle while rty_busy is low.                                               |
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
model now, and binds the RTL, the testbench and its L2 and core models. Rule M9 replaces rules M6 and M7, which
were found while the model decided an XI in the cycle after its arrival.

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
| M6  | store_pipeline | A store reads A at t, and an XI_INV of A is  | Replaced by M9. An XI lookup held the XI    |
|     |                | looked up at t or t+1, before the log entry  | while its line had an issued store that had |
|     |                | sets the pinned bit. The XI is answered, and | not landed.                                 |
|     |                | the store writes at t+3 into a line that has |                                             |
|     |                | left.                                        |                                             |
+-----+----------------+----------------------------------------------+---------------------------------------------+
| M7  | store_pipeline | With M6 in place, the store-issue decision   | Replaced by M9. The store-issue decision    |
|     |                | and an XI lookup of the same line still fall | issued no store in a cycle in which an XI   |
|     |                | in one cycle, both made from registered      | lookup of its line was answered.            |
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
| M9  | store_pipeline | The line is pinned by the first log entry,   | An XI taken from l2_rx waits until the      |
|     |                | and an XI in its lookup does not stop a read | store pipeline is idle, with no store       |
|     |                | grant. A store to A enters the buffer while  | between the grant of its read at t and its  |
|     |                | an XI_INV of A is in AC. In the next cycle t | write at t+3. From the start of the wait    |
|     |                | the store is granted its read while the XI   | until the XI has been answered, the         |
|     |                | is in CMP. The XI finds no pin and is        | store-issue decision grants no store read.  |
|     |                | answered at the end of t with XI_CLEAN,      | The pinned bit is set by the first log      |
|     |                | which invalidates A and clears the EX mark,  | entry at t+1, as before. A store granted    |
|     |                | and the store would write at t+3 into a line | before the wait therefore lands with its    |
|     |                | that has left. With the grant refused only   | log entries before the lookup, and the XI   |
|     |                | in the answer cycle (M7), the XI is in AC at | finds the line pinned and is held as for    |
|     |                | t and answered at the end of t+1, when the   | any pinned line.                            |
|     |                | pinned bit is only being set. XI_RO leaves   |                                             |
|     |                | the store to land in an RO line.             |                                             |
+-----+----------------+----------------------------------------------+---------------------------------------------+
| M10 | l2_messages    | Caches A and B each have a store to X that   | After a fill, an XI to the line is held     |
|     |                | missed. A receives FILL_EX X, and the L2,    | until the request behind the fill has made  |
|     |                | which already holds B's FETCH_EX, sends      | progress: the replayed load or store has    |
|     |                | XI_INV X. A answers it before its store      | hit, the head store that sent FETCH_EX has  |
|     |                | replays, the replay misses and A sends       | been granted its read, or a retry has       |
|     |                | FETCH_EX again. B then receives X and loses  | discarded the request. The XI is then       |
|     |                | it to A's request in the same way, and       | handled as any other, and held again if the |
|     |                | neither store lands. A load loses its line   | line is pinned. An XI guarded after a fill  |
|     |                | to an L2 replacement in the same way, which  | is held before its wait and lookup, so it   |
|     |                | is the shortest trace. Both liveness         | refuses no store read.                      |
|     |                | properties pass, and the fetch limit fails   |                                             |
|     |                | at the third fetch.                          |                                             |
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
| M5, M9     | xi        | 1. Line X is EX and clean.                                                                |
|            |           | 2. A STORE to X is taken in cycle n.                                                      |
|            |           | 3. XI_INV X is presented on l2_rx in cycle n+k, one run for each k from 0 to 8, and a     |
|            |           |    second set of runs with XI_RO X.                                                       |
|            |           |                                                                                           |
|            |           | Expected in every run: either the XI is answered with the old data before the store's     |
|            |           | read is granted, and the store then sends FETCH_EX and lands after FILL_EX, or the XI is  |
|            |           | held (rty_ckpt_req and STATUS.XI_HELD) until the next checkpoint and answered with        |
|            |           | XI_DATA that holds the stored bytes. In a further set of runs rty_req comes before that   |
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
| M10        | xi        | 1. A STORE to X misses, and the block sends FETCH_EX X.                                   |
|            |           | 2. The bench L2 answers with FILL_EX X and presents XI_INV X on l2_rx in the cycle after  |
|            |           |    the last fill beat.                                                                    |
|            |           | 3. A second run does the same for a LOAD of X with FILL_RO X, and a third for a STORE to  |
|            |           |    X that entered the buffer on an RO copy and sent FETCH_EX from the head.               |
|            |           |                                                                                           |
|            |           | Expected: the load returns the fill data before the XI is answered, after one FETCH_RO.   |
|            |           | Each store lands after at most two FETCH_EX, the second one sent from the head after the  |
|            |           | XI has been answered. A fill for the head store keeps the XI until the store's read is    |
|            |           | granted, so the XI then finds the line pinned, is held until the next checkpoint and is   |
|            |           | answered with XI_DATA that holds the stored bytes.                                        |
+------------+-----------+-------------------------------------------------------------------------------------------+

======================
7 Checks of the models
======================

Each rule of section 5 was taken out of the final model again, and other deliberate faults were put in, to see
that the checks fail. Each variant was written to ``build/murphi/`` only and run on two threads as in ``make
model``. The results are listed below. The states are those explored when the error was reported, which on two
threads varies a little from run to run. A run with ``MODEL_TIMEOUT=5`` failed with a time-out, and a missing
model file failed in rumur. ``make model-counterexamples`` failed, as it must, on a property name that the
checker does not report, on a constant that the model lacks and on a copy that passes.

+----------------+--------------------------------------+----------------------------------------------+-----------+
| Model          | Change                               | Result                                       | States    |
+================+======================================+==============================================+===========+
| l2_messages    | M1 removed                           | assertion "second fetch while one is         |       224 |
|                |                                      | outstanding"                                 |           |
+----------------+--------------------------------------+----------------------------------------------+-----------+
| l2_messages    | M2 removed                           | assertion "fill without a miss"              |       361 |
+----------------+--------------------------------------+----------------------------------------------+-----------+
| l2_messages    | M3 removed                           | invariant "directory covers every copy"      |    28,809 |
+----------------+--------------------------------------+----------------------------------------------+-----------+
| l2_messages    | XI does not clear the EX mark        | assertion "store lands in a line that is not |     3,721 |
|                |                                      | EX"                                          |           |
+----------------+--------------------------------------+----------------------------------------------+-----------+
| l2_messages    | XI to a pinned line not held         | invariant "pinned line is EX"                |     1,826 |
+----------------+--------------------------------------+----------------------------------------------+-----------+
| l2_messages    | L2 sends no fill                     | deadlock                                     |       125 |
+----------------+--------------------------------------+----------------------------------------------+-----------+
| l2_messages    | M10 removed (FILL_GUARD false)       | invariant "no request needs more fetches     |    27,179 |
|                |                                      | than the limit"                              |           |
+----------------+--------------------------------------+----------------------------------------------+-----------+
| l2_messages    | no guard after the head store's fill | invariant "no request needs more fetches     |    46,628 |
|                |                                      | than the limit"                              |           |
+----------------+--------------------------------------+----------------------------------------------+-----------+
| l2_messages    | no guard after the fill of a         | invariant "no request needs more fetches     |    21,743 |
|                | replayed request                     | than the limit"                              |           |
+----------------+--------------------------------------+----------------------------------------------+-----------+
| l2_messages    | FETCH_LIMIT of 1                     | invariant "no request needs more fetches     |     4,350 |
|                |                                      | than the limit"                              |           |
+----------------+--------------------------------------+----------------------------------------------+-----------+
| l2_messages    | M10 and the fetch limit removed      | no error, the livelock passes both liveness  | 1,029,636 |
|                |                                      | properties                                   |           |
+----------------+--------------------------------------+----------------------------------------------+-----------+
| store_pipeline | M4 removed                           | assertion "checkpoint clear removes a        |        64 |
|                |                                      | younger update entry"                        |           |
+----------------+--------------------------------------+----------------------------------------------+-----------+
| store_pipeline | M5 removed                           | read of an undefined data value at the store |    64,161 |
|                |                                      | read                                         |           |
+----------------+--------------------------------------+----------------------------------------------+-----------+
| store_pipeline | M8 removed                           | liveness "a checkpoint can always be         | 1,064,718 |
|                |                                      | established"                                 |           |
+----------------+--------------------------------------+----------------------------------------------+-----------+
| store_pipeline | M9 replaced by the rule of the plan  | invariant "granted store keeps its line EX"  |    64,003 |
|                | (XI_STORE_RULE = PIN_AT_LOG)         |                                              |           |
+----------------+--------------------------------------+----------------------------------------------+-----------+
| store_pipeline | M9 replaced by the pin at the grant  | no error                                     | 1,216,599 |
|                | (XI_STORE_RULE = PIN_AT_GRANT)       |                                              |           |
+----------------+--------------------------------------+----------------------------------------------+-----------+
| store_pipeline | M9 without the refusal of store      | invariant "granted store keeps its line EX"  |    59,496 |
|                | reads                                |                                              |           |
+----------------+--------------------------------------+----------------------------------------------+-----------+
| store_pipeline | M9 with store reads refused only     | invariant "granted store keeps its line EX"  |    33,840 |
|                | during the wait                      |                                              |           |
+----------------+--------------------------------------+----------------------------------------------+-----------+
| store_pipeline | M9 with store reads refused only in  | invariant "pinned line stays in the cache"   |     3,596 |
|                | CMP                                  |                                              |           |
+----------------+--------------------------------------+----------------------------------------------+-----------+
| store_pipeline | M9 with store reads refused only in  | no error                                     | 1,174,563 |
|                | AC and CMP                           |                                              |           |
+----------------+--------------------------------------+----------------------------------------------+-----------+
| store_pipeline | M9 without the wait                  | no error                                     | 1,183,398 |
+----------------+--------------------------------------+----------------------------------------------+-----------+
| store_pipeline | XI to a pinned line not held         | invariant "pinned line stays in the cache"   |    83,692 |
+----------------+--------------------------------------+----------------------------------------------+-----------+
| store_pipeline | retry replays the log while an XI is | no error                                     | 1,157,895 |
|                | in its wait, AC or CMP               |                                              |           |
+----------------+--------------------------------------+----------------------------------------------+-----------+
| store_pipeline | no immediate rollback and no         | liveness "a checkpoint can always be         |   919,173 |
|                | rty_fwd, as before finding R1        | established"                                 |           |
+----------------+--------------------------------------+----------------------------------------------+-----------+
| store_pipeline | no bypass from the store ahead       | assertion "store merged a stale doubleword"  |   284,128 |
+----------------+--------------------------------------+----------------------------------------------+-----------+
| store_pipeline | log replayed oldest first            | assertion "memory differs from the           |   653,685 |
|                |                                      | checkpoint after retry"                      |           |
+----------------+--------------------------------------+----------------------------------------------+-----------+
| store_pipeline | younger store issues during a        | assertion "store issued across the           |   252,191 |
|                | pending checkpoint                   | checkpoint"                                  |           |
+----------------+--------------------------------------+----------------------------------------------+-----------+
| store_pipeline | every update writes a log entry      | assertion "register share overflow"          |        64 |
+----------------+--------------------------------------+----------------------------------------------+-----------+
| store_pipeline | fills never arrive                   | liveness "a checkpoint can always be         |    25,986 |
|                |                                      | established"                                 |           |
+----------------+--------------------------------------+----------------------------------------------+-----------+

Four reduced forms of M9 pass. With PIN_AT_GRANT, the pin set by the grant and the refusal of store reads through
AC and CMP close the window together. Under DRAIN_FIRST the model also passes without the wait, with no refusal
during the wait, and with a retry that replays the log while an XI is in its wait, AC or CMP. A store read granted
two or more cycles before the XI decision in CMP has written its first log entry by then, so the line is already
pinned, and only a grant in the AC or CMP cycle of the XI can reach a line that is not pinned. The refusal in AC
and CMP is therefore the part of the rule that the model cannot do without. The wait is safe but not needed for
the properties of the model, and the rule keeps it because the RTL implements it.
