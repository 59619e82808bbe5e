.. ------------------------------------------------------------------
.. design_review.rst   Design review findings and their coverage
.. ------------------------------------------------------------------

##########################
Flounder-L1D design review
##########################

========
1 Review
========

The plan of Flounder-L1D was reviewed against its requirements before design work began, by reviewers who
had no part in writing it. The review worked concrete cases through the plan step by step, recomputed its
budgets, and reported only faults that it could show with a failing case. Each finding is listed below
with its severity, the fix now in the plan, and the testbench case or protocol model that covers it. The
testbench runs are named by their plusargs, and the protocol models run with ``make model``.

+------+----------+--------------------------------------+------------------------------------+------------------------------+
| ID   | Severity | Failing case                         | Fix, or reason for none            | Covered by                   |
+======+==========+======================================+====================================+==============================+
| R1   | serious  | After a checkpoint, stores to        | A miss that finds no free way, or  | +test=rollback (8 KB column  |
|      |          | 0x0000, 0x2000, 0x4000 and 0x6000    | a store beyond the store share,    | walk with rollback, rty_fwd  |
|      |          | pin all four ways of set 0. A load   | rolls back at once. rty_fwd with   | and forward progress, full   |
|      |          | to 0x8000 then finds no victim and   | rty_done tells the core to         | store share, XI hold limit). |
|      |          | stops core_req, so the checkpoint    | checkpoint after every instruction | murphi/store_pipeline.m.     |
|      |          | that rty_ckpt_req asks for cannot    | until it passes the blocked        |                              |
|      |          | enter. A rollback at the hold limit  | access. The XI hold counter stops  |                              |
|      |          | repeats the same accesses without    | while rty_busy is high. An         |                              |
|      |          | end. A full store share fails the    | instruction that alone pins four   |                              |
|      |          | same way, and an XI hold could       | lines of a set must be             |                              |
|      |          | expire inside a replay.              | interruptible in the core.         |                              |
+------+----------+--------------------------------------+------------------------------------+------------------------------+
| R2   | serious  | Store S to line X hits EX and waits  | A way that holds a buffered store  | +test=xi (XI_INV and XI_RO   |
|      |          | in the buffer. An XI_INV to X, or a  | is never a victim. An XI to such a | to a buffered line, XI       |
|      |          | miss that chooses the way of X as    | line clears the EX mark of the     | between the read of a store  |
|      |          | its LRU victim, removes the line     | entry, a fill gives the entry its  | and its log write).          |
|      |          | before S drains. S then writes a     | new way, and the entry sends       | +test=misses (LRU way        |
|      |          | line that has left or been replaced, | FETCH_EX from the head before it   | holding a buffered store).   |
|      |          | or lands in an RO line.              | drains.                            | murphi/l2_messages.m and     |
|      |          |                                      |                                    | murphi/store_pipeline.m.     |
+------+----------+--------------------------------------+------------------------------------+------------------------------+
| R3   | serious  | LD X is accepted in cycle n and ST X | A miss replays all younger         | +test=misses (load miss to X |
|      |          | in cycle n+1. The load misses, the   | requests in flight, stores and     | followed by a store to X).   |
|      |          | store enters the buffer, and the     | checkpoints included. A store then |                              |
|      |          | replayed load takes the bytes of the | enters the buffer only after all   |                              |
|      |          | younger store. A younger store could | older loads have hit.              |                              |
|      |          | also land before an older load       |                                    |                              |
|      |          | completes.                           |                                    |                              |
+------+----------+--------------------------------------+------------------------------------+------------------------------+
| R4   | serious  | In the stream ST8, CKPT, ST9, ST9    | From the acceptance of a           | +test=recovery (ST, CKPT, ST |
|      |          | reads in t+2 and writes its log      | checkpoint until rty_ckpt_done, no | back to back, and CKPT       |
|      |          | entry and pin in t+3, and the        | younger store drains and           | followed by an update, each  |
|      |          | checkpoint clear in t+4 erases both. | core_upd_ready is low.             | followed by a retry).        |
|      |          | A register update accepted after the |                                    | murphi/store_pipeline.m.     |
|      |          | checkpoint request is erased the     |                                    |                              |
|      |          | same way, and a later retry cannot   |                                    |                              |
|      |          | undo ST9 or the update.              |                                    |                              |
+------+----------+--------------------------------------+------------------------------------+------------------------------+
| R5   | serious  | With the store buffer full, a CKPT   | The core presents a checkpoint     | +test=recovery (bench        |
|      |          | waits on core_req while core_upd     | only after all older updates have  | assertion on the interface   |
|      |          | accepts an update of the next        | been accepted, which is a rule of  | rule, checkpoint with a full |
|      |          | instruction, or an older update      | the interface. core_upd_ready      | store buffer).               |
|      |          | arrives after the CKPT. The two      | stays low until rty_ckpt_done      |                              |
|      |          | ports then place the checkpoint      | (R4).                              |                              |
|      |          | boundary differently.                |                                    |                              |
+------+----------+--------------------------------------+------------------------------------+------------------------------+
| R6   | serious  | After rst_n the core updates r1 to   | A 64-bit written mask is cleared   | +test=recovery (retry right  |
|      |          | r10 and raises rty_req before any    | by rst_n, and an update of an      | after reset, and after       |
|      |          | checkpoint. The log holds old values | unwritten register writes no log   | partial register writes).    |
|      |          | read from an unwritten macro, and    | entry. A retry before the first    | Four-state reset simulation  |
|      |          | the restore streams power-up         | checkpoint after all 64 registers  | (make fourstate).            |
|      |          | contents as if they were valid. A    | were written raises rty_fatal and  |                              |
|      |          | four-state simulation shows X on the | replays nothing.                   |                              |
|      |          | error outputs.                       |                                    |                              |
+------+----------+--------------------------------------+------------------------------------+------------------------------+
| R7   | serious  | rst_n alone arrives while an XI is   | A new output, l2_tx_reset, is high | +test=resets (rst_n during   |
|      |          | open, during a castout after beat 3, | during rst_n. The L2 then drops    | an XI, a castout and a fill, |
|      |          | or with a fill in flight. The L2     | the partial message, takes the     | AXI reads during rst_n, an   |
|      |          | then waits forever or misreads the   | open XI as XI_MISS and cancels the | access in the first cycle    |
|      |          | next message. A reset on the         | fill. The clk_axi_en register has  | after each reset).           |
|      |          | clk_axi_en register would stop       | no reset.                          |                              |
|      |          | axi_clk, and AXI transfers during a  |                                    |                              |
|      |          | core reset would be lost.            |                                    |                              |
+------+----------+--------------------------------------+------------------------------------+------------------------------+
| R8   | serious  | The head store waits on FETCH_EX     | core_req_ready falls when buffered | +test=stores (blocked head   |
|      |          | while stores arrive at one per       | and in-flight stores together      | and a burst of SB_DEPTH + 2  |
|      |          | cycle. Stores in RQ, AC and CMP are  | reach SB_DEPTH.                    | stores).                     |
|      |          | not counted, so two stores are       |                                    |                              |
|      |          | accepted that have no buffer entry.  |                                    |                              |
+------+----------+--------------------------------------+------------------------------------+------------------------------+
| R9   | serious  | A quadword store writes the log in   | Stores have priority on the log,   | +test=stores (FIGURE         |
|      |          | t+1 and t+2, and the next store      | and updates wait for a free log    | store_retire_cycles, and a   |
|      |          | starts in t+2, so the log port is    | cycle. The store rate is specified | mixed run that reports its   |
|      |          | busy in each cycle. Register updates | over 64 stores with no checkpoint  | rate).                       |
|      |          | and checkpoint clears bring a        | or update in the window, and the   |                              |
|      |          | realistic run to 2.14 cycles per     | specification states the cost of a |                              |
|      |          | store.                               | checkpoint.                        |                              |
+------+----------+--------------------------------------+------------------------------------+------------------------------+
| R10  | minor    | The cell estimate held a balancing   | The estimate is a range, the first | First-synthesis count in     |
|      |          | line and 11,000 hold buffers, where  | synthesis sets SB_DEPTH, and a     | runs/. Floorplan check       |
|      |          | about 2,500 are likely. The netlist  | planned size that stays off is     | script.                      |
|      |          | at floorplan is about 4,400 um2,     | corrected, never padded. The       |                              |
|      |          | which fills the planned core to 51%  | outline is set from the area of    |                              |
|      |          | instead of 56%.                      | the frozen netlist.                |                              |
+------+----------+--------------------------------------+------------------------------------+------------------------------+
| R11  | minor    | With a registered core_req_ready, a  | Six entries, counting the response | +test=workload (FIGURE       |
|      |          | response queue of five entries frees | register.                          | load_gbps).                  |
|      |          | a slot one cycle late and limits     |                                    |                              |
|      |          | loads to five in six cycles, or      |                                    |                              |
|      |          | 12.0 GB/s.                           |                                    |                              |
+------+----------+--------------------------------------+------------------------------------+------------------------------+

Later changes to the architecture are reviewed in the same way, and their findings are added to this table
as new rows.

===================
2 Items found sound
===================

The review found the timing budgets, the port delays, the load latency of five cycles, the restore time of
532 cycles, the log entry of 86 bits, the pin counts per edge and the width of the macro row sound on
their numbers. Static IR drop was judged plausible but was not computed, and it is left to the IR check of
sign-off.
