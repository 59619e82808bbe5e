.. ------------------------------------------------------------------
.. design_review.rst   Design review findings and their coverage
.. ------------------------------------------------------------------

##########################
Flounder-L1D design review
##########################

========
1 Review
========

The plan of Flounder-L1D was reviewed against its requirements before design work began. The review worked concrete cases through the plan step by step, recomputed its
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
| R12  | serious  | Line X is RO in way 1 of set 5. ST X | An open upgrade is the one         | +test=misses (ST X to an RO  |
|      |          | enters the buffer and, from the      | outstanding miss. A miss found     | line, then LD X before       |
|      |          | head, sends FETCH_EX X and gives up  | while any FETCH is open waits for  | FILL_EX: one FETCH_EX X, no  |
|      |          | the RO copy. LD X then misses. Only  | that fill and then replays from    | FETCH_RO X, and the load     |
|      |          | misses count toward the one          | CMP. LD X then hits the filled     | returns the stored bytes).   |
|      |          | outstanding miss, and an upgrade is  | line and takes the store's bytes   |                              |
|      |          | not one, so the load's miss goes     | by forwarding.                     |                              |
|      |          | ahead, takes way 0 (way 1 is named   |                                    |                              |
|      |          | by ST X) and sends FETCH_RO X while  |                                    |                              |
|      |          | FETCH_EX X is open. Both fills       |                                    |                              |
|      |          | install X, in ways 0 and 1, and a    |                                    |                              |
|      |          | later lookup matches two ways.       |                                    |                              |
+------+----------+--------------------------------------+------------------------------------+------------------------------+
| R13  | serious  | X is RO in way 1 of set 5, and ST X  | As R12, and the way of an open     | +test=recovery (this         |
|      |          | has sent FETCH_EX X when rty_req     | FETCH is reserved until its fill   | sequence with the bench L2   |
|      |          | arrives. The retry discards ST X,    | has installed the line. It is not  | holding FILL_EX X past       |
|      |          | which leaves way 1 empty and named   | taken as an empty way, also when a | rty_done: loads of W and X   |
|      |          | by no store. The L2 answers only     | retry has discarded the store that | each return their own data). |
|      |          | after rty_done, because its XI of X  | named it.                          |                              |
|      |          | is held at another cache. The core   |                                    |                              |
|      |          | then loads W of set 5, which misses, |                                    |                              |
|      |          | takes the empty way 1 and is filled  |                                    |                              |
|      |          | first. FILL_EX X then overwrites way |                                    |                              |
|      |          | 1 under the tag of W, and a load of  |                                    |                              |
|      |          | W returns data of X.                 |                                    |                              |
+------+----------+--------------------------------------+------------------------------------+------------------------------+
| R14  | serious  | X is EX and clean. XI_RO X is        | An XI answer also clears the EX    | +test=xi (the M5 and M9 sweep|
|      |          | answered in CMP in cycle a while ST  | mark of a store to its line that   | of k from 0 to 8 repeated    |
|      |          | X is in AC and reads the tag macro.  | is in AC or CMP, so that no store  | with XI_RO).                 |
|      |          | The macro has one port, and nothing  | enters the buffer on a tag read    | murphi/store_pipeline.m      |
|      |          | orders the XI's write of RO before   | older than the XI's state write.   | extended with XI_RO and the  |
|      |          | that read, so ST X can see EX. It    |                                    | EX bit read in AC.           |
|      |          | then enters the buffer in cycle a+1  |                                    |                              |
|      |          | with its EX mark set, which M5 does  |                                    |                              |
|      |          | not clear, and lands in a line that  |                                    |                              |
|      |          | the L2 has just given to another     |                                    |                              |
|      |          | cache as RO. The store-pipeline      |                                    |                              |
|      |          | model has no RO lines and no XI_RO.  |                                    |                              |
+------+----------+--------------------------------------+------------------------------------+------------------------------+
| R15  | serious  | The core presents CKPT1 and CKPT2    | The core presents a checkpoint     | +test=recovery (CKPT, CKPT,  |
|      |          | back to back and then an update of   | only after rty_ckpt_done of the    | an update of r5 and rty_req: |
|      |          | r5 from A to B. CKPT2 is replayed    | one before, as the model assumes,  | core_rest returns r5 = A).   |
|      |          | after rty_ckpt_done of CKPT1, and    | and the bench core asserts it. If  | murphi/store_pipeline.m.     |
|      |          | core_upd_ready rises with that       | the block must accept a second one |                              |
|      |          | pulse. The update is therefore       | instead, core_upd_ready stays low  |                              |
|      |          | logged and written before CKPT2 is   | until the last accepted checkpoint |                              |
|      |          | established, the clear of CKPT2      | is established, and the model is   |                              |
|      |          | erases its entry, and a later retry  | extended to two.                   |                              |
|      |          | streams r5 = B instead of A. The     |                                    |                              |
|      |          | store-pipeline model allows only one |                                    |                              |
|      |          | outstanding checkpoint.              |                                    |                              |
+------+----------+--------------------------------------+------------------------------------+------------------------------+
| R16  | minor    | A checkpoint is established at the   | Give the model the rule of the     | murphi/store_pipeline.m.     |
|      |          | edge at which rty_req starts a       | interface and run it again. Worked | +test=recovery (rty_req at   |
|      |          | retry. The interface pulses          | by hand, the rule is safe, because | the edge that establishes a  |
|      |          | rty_ckpt_done in the first cycle of  | the clear at that edge leaves an   | checkpoint).                 |
|      |          | rty_busy and returns to that         | empty log, no younger store has    |                              |
|      |          | checkpoint. The store-pipeline model | started and a held update is       |                              |
|      |          | drops the checkpoint in this case    | dropped.                           |                              |
|      |          | and returns to the one before, so    |                                    |                              |
|      |          | the block's rule has not been        |                                    |                              |
|      |          | model-checked.                       |                                    |                              |
+------+----------+--------------------------------------+------------------------------------+------------------------------+
| R17  | minor    | S1 and S2 are back-to-back stores to | A store takes no bypass from a     | +test=errors (ERR_INJECT     |
|      |          | one quadword, and the read of S1 has | store whose read found an          | TARGET 1, MODE 2 on the      |
|      |          | an uncorrectable error. The error is | uncorrectable error, and uses its  | first of two back-to-back    |
|      |          | known only at the end of cycle t+2   | own read of the array instead. The | stores to one quadword, then |
|      |          | of S1, in which S2 reads. S2 takes   | finding is minor because rty_fatal | a load of it).               |
|      |          | the merged data of S1 by bypass and  | is already high.                   |                              |
|      |          | writes it with fresh check bits. The |                                    |                              |
|      |          | array does not keep its old data, as |                                    |                              |
|      |          | the interface states, and a later    |                                    |                              |
|      |          | load of the quadword returns damaged |                                    |                              |
|      |          | data without core_rsp_err.           |                                    |                              |
+------+----------+--------------------------------------+------------------------------------+------------------------------+
| R18  | minor    | With ERR_INJECT TARGET 1 and MODE 1, | Apply a store-read injection to    | +test=errors (injected       |
|      |          | a store's read gets bit 0 of         | the data entering the correction   | correctable error on a       |
|      |          | doubleword 0 flipped. The log takes  | in t+2, after the tap to the log,  | store's read, rty_req, then  |
|      |          | that doubleword as read in t+1, with | so that the log keeps the stored   | a load of the quadword:      |
|      |          | the flipped bit and the stored check | codeword.                          | CE_COUNT stays at 1).        |
|      |          | bits. A retry writes it back, which  |                                    |                              |
|      |          | leaves a single-bit error in the     |                                    |                              |
|      |          | array, and a load after the retry    |                                    |                              |
|      |          | pulses rty_err_ce again. The         |                                    |                              |
|      |          | interface states that injection      |                                    |                              |
|      |          | leaves the arrays unchanged.         |                                    |                              |
+------+----------+--------------------------------------+------------------------------------+------------------------------+
| R19  | minor    | In forward mode the core splits an   | State M8 per instruction. The      | +test=rollback (forward mode |
|      |          | unaligned store into two requests of | first request of an instruction    | with an instruction of two   |
|      |          | one instruction. M8 lets the second  | waits for rty_ckpt_done of the     | requests).                   |
|      |          | go only after rty_ckpt_done of a     | checkpoint after the instruction   |                              |
|      |          | checkpoint that follows the first. A | before it, and the requests of one |                              |
|      |          | checkpoint can follow only the whole | instruction follow back to back.   |                              |
|      |          | instruction, so the core stalls or   | An instruction that alone pins a   |                              |
|      |          | breaks the order that the bench core | whole set must already be          |                              |
|      |          | asserts.                             | interruptible.                     |                              |
+------+----------+--------------------------------------+------------------------------------+------------------------------+
| R20  | minor    | After a checkpoint, landed stores    | A way named only by stores to the  | +test=misses (this sequence: |
|      |          | pin three ways of set 0. ST 0x0000   | line being fetched qualifies for   | no rollback, and a load      |
|      |          | waits in the buffer, naming the      | that fetch and is taken first, as  | after the fill returns the   |
|      |          | fourth way, when XI_INV 0x0000 takes | an upgrade refills its own way.    | stored bytes).               |
|      |          | the line. Its FETCH_EX from the head |                                    |                              |
|      |          | finds no way, because its own way    |                                    |                              |
|      |          | counts as named, and the block rolls |                                    |                              |
|      |          | back although that way is empty and  |                                    |                              |
|      |          | held for this line.                  |                                    |                              |
+------+----------+--------------------------------------+------------------------------------+------------------------------+
| R21  | serious  | Line X is EX, clean and unpinned,    | Already handled. An XI is looked   | +test=xi (XI_INV and XI_RO   |
|      |          | and store S to X is at the head of   | up only once no store is between   | swept over offsets -6 to 12  |
|      |          | the buffer. S is granted its read in | its read and its write, and no     | around the store's           |
|      |          | cycle t, and its first log entry     | store read is granted from then    | acceptance, then a retry or  |
|      |          | pins X only from t+2. An XI_INV of X | until the answer, so S lands and   | checkpoint). Model rule M9   |
|      |          | in CMP in t+1 sees no pin, is        | pins X before the lookup, which    | in murphi/store_pipeline.m.  |
|      |          | answered XI_CLEAN and invalidates X. | then holds the XI. The             |                              |
|      |          | S still writes in t+3 into an        | specification now states the rule. |                              |
|      |          | invalid line, and its log entry      |                                    |                              |
|      |          | names a way that can be refilled.    |                                    |                              |
+------+----------+--------------------------------------+------------------------------------+------------------------------+
| R22  | serious  | R5 is 100. The core presents a       | The core presents no register      | +test=recovery (an update    |
|      |          | checkpoint in cycle 10,              | update from the cycle in which it  | ready while the checkpoint   |
|      |          | core_req_ready is low until cycle    | presents a checkpoint until        | waits, with and without a    |
|      |          | 12, and the update of R5 to 108 of   | rty_ckpt_done (specification       | later retry, r5 restored).   |
|      |          | the next instruction is accepted in  | section 5.2, interface). The block | The bench's core driver      |
|      |          | cycle 11. The block counts it as     | cannot tell an update's age while  | asserts the rule.            |
|      |          | older than the checkpoint, so a      | the checkpoint waits, so the rule  |                              |
|      |          | retry restores 108 and the repeated  | is the core's. An update at the    |                              |
|      |          | add gives 116.                       | checkpoint's own edge stays held   |                              |
|      |          |                                      | as in M4.                          |                              |
+------+----------+--------------------------------------+------------------------------------+------------------------------+
| R23  | serious  | Cores A and B store to line X. A     | An XI to a line just filled is     | +test=xi (XI_INV behind      |
|      |          | gets FILL_EX, and the L2 sends       | held before its lookup until the   | every fill, plain and with a |
|      |          | XI_INV of X to A behind the last     | request behind the fill has hit on | same-bank load stream).      |
|      |          | beat for B's FETCH_EX. If A's store  | its replay, or until the head      | Model rule M10 in            |
|      |          | is not granted in the one idle cycle | store that fetched the line has    | murphi/l2_messages.m.        |
|      |          | after the fill, for example because  | been granted its read, or until a  |                              |
|      |          | a load owns its bank, the XI is      | retry discards the request.        |                              |
|      |          | answered first, and A fetches again. |                                    |                              |
|      |          | B then loses X to A in the same way, |                                    |                              |
|      |          | and neither store lands.             |                                    |                              |
+------+----------+--------------------------------------+------------------------------------+------------------------------+
| R24  | serious  | The chip's AXI clock rises at core   | The specification, the interface   | Every bench run drives its   |
|      |          | edges 0, 2 and 4, and clk_axi_en is  | and the integration notes give the | AXI master from a separate   |
|      |          | driven high in the cycles that end   | phase: clk_axi_en is 1 in the core | chip-side AXI clock with     |
|      |          | at those edges. The block then       | cycle that ends one edge before    | this phase, and counts       |
|      |          | clocks its AXI registers at edges 1, | each rising edge of the chip's AXI | handshakes on both clocks.   |
|      |          | 3 and 5, so a master sees awready    | clock. The block is unchanged.     | +test=axi. The bench fault   |
|      |          | one cycle late and the block takes   |                                    | axi_enable_late (the usual   |
|      |          | one write twice. Static timing       |                                    | phase) fails.                |
|      |          | against axi_clk does not show it.    |                                    |                              |
+------+----------+--------------------------------------+------------------------------------+------------------------------+
| R25  | serious  | Core 0 stores flag F in bank 0 and   | A store or fill access refused for | +test=stores (a checkpoint   |
|      |          | then polls G, also in bank 0, with   | load priority in 8 consecutive     | behind a store under a same- |
|      |          | one load hit per cycle. A load owns  | cycles (LOAD_YIELD) takes          | bank load stream,            |
|      |          | its bank in AC, so the store is      | core_req_ready low for one cycle,  | established within 100       |
|      |          | refused its read and its write in    | so that the next AC cycle holds no | cycles, at most one lost     |
|      |          | every cycle, F never lands, and a    | load. A full-rate load stream      | cycle in nine). Failed on    |
|      |          | checkpoint behind it never           | loses at most one cycle in nine.   | the RTL before the fix (307  |
|      |          | completes. A fill under the same     |                                    | cycles).                     |
|      |          | load stream is refused in the same   |                                    |                              |
|      |          | way.                                 |                                    |                              |
+------+----------+--------------------------------------+------------------------------------+------------------------------+
| R26  | serious  | A clean line holds two flipped bits  | A load's uncorrectable error in a  | +test=errors (injected       |
|      |          | in one doubleword, and the L2 holds  | valid, unchanged line records the  | error, retry, refetch, and a |
|      |          | a good copy. A load returns          | line, and the next retry           | changed line kept).          |
|      |          | core_rsp_err, and the core retries.  | invalidates it before rty_done     | +test=array (two bits        |
|      |          | Nothing rewrites the line, so the    | unless it was refilled,            | flipped in the data macro).  |
|      |          | repeated load fails again after      | invalidated or stored to since.    | Both failed on the RTL       |
|      |          | every retry.                         | The repeated load then fetches a   | before the fix.              |
|      |          |                                      | good copy. A changed line keeps    |                              |
|      |          |                                      | returning the error.               |                              |
+------+----------+--------------------------------------+------------------------------------+------------------------------+
| R27  | serious  | An XI to a pinned line X is held,    | Found by reasoning after the       | +test=xi (stores to X every  |
|      |          | and the checkpoint that rty_ckpt_req | freeze and shown by a bench case   | 1 to 8 cycles against one    |
|      |          | asks for releases it. A store to X   | that failed at 12 of 15 store      | XI_INV, answer bound 1,112   |
|      |          | granted in the cycle before the XI   | spacings. Store reads now stay off | cycles). Answered in 33 to   |
|      |          | starts its wait pins X again, so the | from the release of a held XI      | 79 cycles since the fix.     |
|      |          | XI is held again and its hold        | until it starts its wait, by one   |                              |
|      |          | counter starts from zero. A core     | flop into the store-issue enable.  |                              |
|      |          | that keeps storing to X, with a      | Changed after the freeze for this  |                              |
|      |          | checkpoint between stores, holds the | failing test.                      |                              |
|      |          | XI without end.                      |                                    |                              |
+------+----------+--------------------------------------+------------------------------------+------------------------------+
| R28  | serious  | A fallback for a path-dependent      | No margin fallback. The cause of   | runs/repeat_1.rst: 64 runs   |
|      |          | legalizer asked for twice the 41.3   | the swing is found and removed. It | of the old stage at one path |
|      |          | ps swing (82.6 ps) of setup at       | was no path: optimize_mirroring    | (41 and 23 of the two        |
|      |          | global route, where route-5 reached  | orders its work by net address,    | results), then one checksum  |
|      |          | -16.5 ps and then lost 91.9 ps to    | which varies from run to run in    | at checkouts of 31 to 65     |
|      |          | extracted wires, so margin at global | the session that made the nets. It | characters (place-12).       |
|      |          | route protects nothing.              | now runs in a session of its own.  |                              |
+------+----------+--------------------------------------+------------------------------------+------------------------------+
| R29  | serious  | A cap of 2,000 hold buffers lay      | Route-5's hold buffers are counted | make hold-report on grt-4    |
|      |          | below the plan's own estimate for    | by the pin they serve first. Scan  | (route-5) and on the global  |
|      |          | macro inputs (2,500 to 11,000), and  | input buffers fall to a quarter at | route of release 1.1's flow  |
|      |          | 50,570 other cells plus 2,500        | most, the others do not grow, and  | (runs/release_1_1.rst).      |
|      |          | already exceed 53,000.               | the cells fall by at least the     |                              |
|      |          |                                      | buffers removed.                   |                              |
+------+----------+--------------------------------------+------------------------------------+------------------------------+
| R30  | serious  | Gated branches are late at SS and    | The spread is bounded at both      | Spread at SS and FF after    |
|      |          | about 50 ps early at FF. A scan      | corners (35 ps at SS, 25 ps at     | the tree (cts runs) and on   |
|      |          | order by SS arrival steps from a     | FF), and the chain order uses FF   | the final extracted database |
|      |          | gated flop to an ungated one, which  | arrivals, where hold is checked.   | (make clock-report);         |
|      |          | at FF launches about 50 ps before    |                                    | shift-mode hold at FF at     |
|      |          | capture and needs the hold buffers   |                                    | sign-off.                    |
|      |          | it was meant to remove.              |                                    |                              |
+------+----------+--------------------------------------+------------------------------------+------------------------------+
| R31  | medium   | The flow's timer passes no clock     | Hold repair after the tree and at  | Fast-corner hold of          |
|      |          | through a gate whose test enable is  | global route times the AXI inputs  | grt_hold.tcl on release      |
|      |          | 1, so shift mode's hold on 17 AXI    | as shift mode budgets them (0 from | 1.1's global route against   |
|      |          | inputs (-22.2 ps at sign-off in      | core_clk's reference register), in | sign-off's shift-mode hold   |
|      |          | route-5) is invisible at global      | a session with the fast corner     | on the AXI inputs.           |
|      |          | route and forces a second ECO round. | alone, where axi_clk has its own   |                              |
|      |          |                                      | latency.                           |                              |
+------+----------+--------------------------------------+------------------------------------+------------------------------+
| R32  | medium   | The 70 ps spread covered only        | The spread covers every register   | make clock-report on the     |
|      |          | core_clk's registers on placement    | clock pin, the AXI registers       | final extracted database     |
|      |          | estimates. The same build shipped    | traced as core_clk through their   | of release 1.1, against      |
|      |          | u_axi_regs.axi_rdata[11] 109.9 ps    | gate, after the tree and on the    | route-5's (159.9 ps at SS,   |
|      |          | from its clock's mean after an ECO   | final extracted database. No ECO   | 135.4 ps at FF).             |
|      |          | repeater on the clock branch, so a   | cell may land on a clock net.      |                              |
|      |          | 35 ps figure could stand beside an   |                                    |                              |
|      |          | AXI register 100 ps off.             |                                    |                              |
+------+----------+--------------------------------------+------------------------------------+------------------------------+

Rows R28 to R32 come from the review of release 1.1's plan, which changes the clock tree, the scan order,
hold repair and the build, and no RTL. The findings work cases through the plan and release 1.0's run
records. R28's premise, that the result followed the checkout's path, did not hold once it was probed.

Release run release-b3 (runs/release_1_1.rst, section 9) covers the rows as follows. R28: its stages to
global route gave grt-13's figures exactly at another checkout path and build folder, and ``make signoff``
took no variable. R29: ``make hold-report`` on its global route counted 448 hold buffers on scan inputs and
1,275 on other pins against route-5's 6,692 and 1,324, with 52,527 standard cells, 247 over the target. R30:
after the tree the spread was 69.7 ps at SS and 61.6 ps at FF, and on the final extracted database 111.0 and
99.5 ps (``make clock-report``), both over the targets of 35 and 25 ps; shift-mode hold at FF at sign-off was
+4.6 ps. R31: the fast session of global route read hold +5.5 ps with the AXI inputs timed from core_clk's
reference register, and sign-off's shift-mode hold on the final database was +4.6 ps at FF. R32: the final
report covers every register clock pin, the AXI registers through their gate (29.2 ps among themselves at
SS), no ECO cell landed on a clock net (the ECO stage's clock-net check), and sign-off found one core_clk port
register over its 5% limit (67.2 ps against 55.6), which the project's report, counting 1,634 port registers
against sign-off's 1,641, did not list.

Release 1.1's run, release-b4 (runs/release_1_1.rst, section 11; ``make signoff`` with no variables from a
clean clone of 540ea4a, SIGNOFF PASS), covers the rows as follows. R28: its stages up to the clock balance gave
release-b3's figures exactly at another checkout path and build folder, and ``make signoff`` took no variable.
R29: ``make hold-report`` on its global route counted 443 hold buffers on scan inputs (at most 1,673 allowed)
and 1,153 on data, macro and other logic inputs (1,324 allowed), with 52,350 standard cells against 52,145, 205
over (listed in tb/pending). R30: ``make clock-report`` gave a spread of 49.5 ps at SS and 40.5 ps at FF
after the tree and 116.6 and 80.4 ps on the final extracted database, over the targets of 35 and 25 ps (listed
in tb/pending); sign-off's shift-mode hold at FF was +5.1 ps. R31: the fast session of global route read hold
+2.6 ps with the AXI inputs timed as shift mode budgets them, and sign-off's shift-mode hold on the final
database was +5.1 ps at FF. R32: the final report covers every register clock pin and the AXI registers
through their gate (42.5 ps among themselves at SS), no ECO cell landed on a clock net (the ECO stage's
clock-net check, 1,676 clock nets unchanged in both rounds), and its port registers now include the flops
that a scan input port reaches on SI: 1,640 core_clk and 68 axi_clk port registers at +41.1 and -30.9 ps at
SS, the same registers, counts and figures as sign-off's.

Release 1.2's run, release-c3 (runs/release_1_2.rst, section 5; ``make signoff`` with no variables from a
clean clone on an empty build folder, resumed at the ECO stage after commit ec79055, SIGNOFF PASS), covers the
rows as follows. R28: ``make signoff`` took no variable, and its resumption reran only the stage whose inputs
had changed. R29: ``make hold-report`` on its global route counted 430 hold buffers on scan inputs (at most
1,673 allowed) and 1,244 on data, macro and other logic inputs (1,324 allowed), with 50,871 standard cells
against 52,224 (58,240 less its 6,016 fewer hold buffers). R30: ``make clock-report`` gave a spread of 51.7 ps
at SS and 43.9 ps at FF after the tree and 91.1 and 60.4 ps on the final extracted database, over the targets
of 35 and 25 ps (listed in tb/pending); sign-off's shift-mode hold at FF was +4.9 ps. R31: the fast session of
global route read hold +7.4 ps with the AXI inputs timed as shift mode budgets them, and sign-off's
shift-mode hold on the final database was +4.9 ps at FF. R32: the final report covers every register clock
pin and the AXI registers through their gate (16.3 ps among themselves at SS), no ECO cell landed on a clock
net (1,589 clock nets unchanged), and its 1,638 core_clk and 69 axi_clk port registers at -33.5 and -11.6 ps
at SS are the registers and counts of sign-off's port check.

Later changes to the architecture are reviewed in the same way, and their findings are added to this table
as new rows. Rows R12 to R20 come from the review of the changes made since then, which are the store drain
schedule, the RO-to-EX upgrade, the model rules M1 to M8, the victim order and the retry's treatment of a
miss. Their fixes are now in the specification and the RTL, and the runs named for them pass.

Rows R21 to R27 come from a second reading of the plan against the requirements, in which nothing was run.
Each case was then given the bench case or model named in the table and run on the design as it stood. R21
passed there, so the design was left as it was and only the specification was made explicit. R22 and R24
are rules for the core and the chip. R23, R25 and R26 failed and were fixed in the RTL, and their cases
pass since. R27 is a weakness found while fixing them. Its bench case failed on the frozen RTL, and the
RTL was changed after the freeze to fix it.

===================
2 Items found sound
===================

The review found the timing budgets, the port delays, the load latency of five cycles, the restore time of
532 cycles, the log entry of 86 bits, the pin counts per edge and the width of the macro row sound on
their numbers. Static IR drop was judged plausible but was not computed, and it is left to the IR check of
sign-off.

The review of the later changes worked from the specification, the interface and the description of the
protocol models, and no model or bench case was run for it. It found the following sound:

* The store drain. Reads and writes of a store stream fall in alternate cycles, and only the store directly
  ahead can still be pending at a read. Its merged quadword and check row are registered at the end of its
  cycle t+2 and are taken by the next store in that store's cycle t+1, in time for its log entry and its
  merge. Both log entries of a store are written before its write in t+3.
* A real single-bit error in the old data, which goes to the log as stored and comes back with a replay as
  it was, to be corrected again by later reads.
* The budgets that the drain touches. A stream still retires one store per two cycles with the log port
  busy in every cycle, and loads keep their bank in AC and their latency of five cycles. A replay entry,
  taken as a read and a write from the macro output with the logged doubleword merged, needs neither the
  correction of t+2 nor a bypass. A full log then restores in 532 cycles, or in about 560 with a castout,
  an XI_DATA answer and a fill during the retry, within the 600 required.
* The upgrade as seen by the L2. An XI that crosses FETCH_EX is answered with XI_MISS, and the FILL_EX
  brings the latest data. An XI looked up just before FETCH_EX leaves still finds the copy and answers
  XI_CLEAN, which at worst leaves the L2 listing a copy that is gone, as the silent drop of a clean victim
  does.
* The L2 rules M1 to M3. After l2_tx_reset no fill reaches the block for a request it no longer holds, no
  beat is taken twice, and no fill of a line arrives while the block has an XI of that line open. The
  waits that M3 can add between two caches end at the hold limit.
* M4, also with a retry before or after rty_ckpt_done, because the held update is younger than the
  checkpoint that the retry restores.
* M5 to M7 for XI_INV. The window of M6, from the read in t to the write in t+3, is the same under the new
  drain schedule. M6 and M7 have since been replaced by M9, which states the rule as the RTL implements it.
* M8 for instructions of one request, where it ends the repeated rollback of its counterexample.
* The victim order for misses found in CMP. A way emptied by an XI under a buffered store stays excluded,
  and no fill lands under a store that still names it. The retry's rule for a miss at its start edge holds
  once an open FETCH keeps its way until its fill (R13).
