Design review
=============

The plan was reviewed against the requirements by working concrete cases through it and recomputing its budgets. Each finding below was fixed in the plan before the RTL was written. The last column names the bench run (``+test=...``), model or flow run that exercises the failing case.

Serious
-------

.. list-table::
   :header-rows: 1
   :widths: 5 30 30 20

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - R1
     - The core resets alone while the mesh stop holds 5 of 8 credits. After reset the slice returns its whole count, so the mesh stop holds 13 credits for 8 buffers. A counter reset to 0 on the other side waits forever.
     - Each link end drives an up level (``mesh_up``, ``mem_up``, and the peers'). While either end is down both hold zero credits and drop flits. When both are up each receiver returns its whole count.
     - ``+test=resets`` (core, mesh peer and memory peer reset in mid-traffic, credit counts checked every cycle, a request in the first cycle after each reset); message model
   * - R2
     - Tag macros keep random rows through a reset, so the first lookup finds random valid, dirty or fill-pending ways, and an eviction of a class whose counter was cleared wraps it to 8191.
     - After every core reset and on leaving BIST each bank writes all 64 rows invalid with good parity while the counters clear. The links rise only after the walk.
     - gate-level runs from random start states; ``+test=resets``; ``+test=bist``
   * - R3
     - With the writeback buffer full, a read miss re-tags dirty way w (line B) for line A. B cannot enter the buffer, so a read of B misses everywhere and fetches stale data, and A's fill overwrites B's only copy.
     - A lookup that takes a dirty victim reserves one of its bank's writeback entries and records B's address in the bank's copy before the next lookup. With no entry free it allocates nothing and waits. A miss on a recorded address waits for the acknowledge.
     - ``+test=buffers`` (write credits withheld until the buffer is full, then reads of the evicted lines); message and pipeline models
   * - R4
     - A dirty line with a double-bit error is evicted as good data, and a fill that arrives with an error is stored with fresh check bits and later read back with error 0.
     - Poison bit per memory write beat, error flag in the fill buffer's spare bit, poisoned line states, and the mesh response error bit.
     - ``+test=errors``
   * - R5
     - Fill data from memory has no check bits and the only encoder was at mesh ingress, so a read miss decodes garbage. Data for memory was never corrected.
     - SEC-DED encoder on the memory fill path before the fill buffer, and correction between the writeback buffer and the memory write channel.
     - ``+test=errors`` (single-bit errors injected in each buffer); every run with read misses

Minor
-----

.. list-table::
   :header-rows: 1
   :widths: 5 30 30 20

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - R6
     - The core clock entered on the west edge, about 500 um of trunk away from the mesh port registers.
     - core_clk enters on the north edge at the spine.
     - clock latency and skew of the first full layout pass
   * - R7
     - The plan checked setup only at SS and hold only at FF.
     - Both checks at both corners in every mode.
     - every sign-off run
   * - R8
     - A 300/700 ps boundary split leaves nothing for the 100 ps of skew across the slice, so each level passes and flat timing fails.
     - Bank 300 ps, top 600 ps, 100 ps held back.
     - flat timing across the hierarchy
   * - R9
     - About 2,000 top nets cross under the north banks' pins, 63% of the spine's vertical tracks at 50 um width, and M7 over a bank reaches only the slice edge.
     - Spine of about 70 um that carries every north-south bus on its own tracks.
     - global route congestion of the top
   * - R10
     - Read commands and acknowledges shared the 256-bit channels, so misses with dirty victims needed 1.5 flits a cycle each way.
     - Narrow read command and acknowledge channels beside the data channels.
     - ``+test=workload`` (fill and writeback rates)
   * - R11
     - Between a fill's write and the replay of its waiting request, an over-target class picks the just-filled way, so the replay misses again, repeatedly.
     - A filled line stays out of victim choice until its waiting requests have replayed.
     - pipeline model; ``+test=hazards``
   * - R12
     - A test enable on every clock gate also opens the clock generator's gates, so all groups shift together at 1 GHz.
     - Only functional clock gates take the test enable.
     - scan shift simulation on the netlist; ``+test=shift``
   * - R13
     - A fabric reset between request and load clears the held data inside the core's setup window.
     - The data-holding register has no reset.
     - ``+test=resets`` (fabric reset in mid AHB write)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 30 20

   * - Id
     - Failing case
     - Fix
     - Covered by
   * - S1
     - The memory side resets alone with 32 reads outstanding. Their fill entries never get data, their ways stay fill-pending, the mesh requests behind them hang, and unacknowledged writebacks are never freed.
     - Every read command and writeback stays in its address table until it completes, and is sent again from its first beat when the memory link comes back up.
     - ``+test=resets`` (memory peer reset with reads and writebacks outstanding); message model
   * - S2
     - Mesh writes take fill buffer entries on arrival while read misses take theirs at lookup, so 32 queued writes can hold every entry behind four reads that cannot allocate.
     - Entries 0 to 11 hold mesh write data only, and each bank owns five entries for its read misses (four, with entries 0 to 15 for writes, until the fill entry split), so a read miss never waits for a later write.
     - ``+test=buffers`` (writes queued behind read misses)
   * - S3
     - The shift phase is made inside the slice from a synchronized test_mode, so the tester cannot know which core cycle is slot 0, and a fall of scan_en in mid-frame gives the groups different pulse counts.
     - ``scan_clk`` forwards phase 0 beside the scan pins, which are timed against it, and scan_en acts only at a frame boundary.
     - ``+test=shift``; scan shift simulation on the netlist
   * - S4
     - A newer write to a line overtakes an older write that waits (full writeback buffer, or a line filled and waiting for replay), and is then overwritten by it.
     - Every request to a line with an older waiting request queues behind it, whatever the reason for the wait, and the queue is retried in arrival order.
     - ``+test=hazards``; pipeline model

Review of the replay and entry release change
---------------------------------------------

The bank's replay entries were changed to be armed only by the kind of change they wait for, with fill entries freed at the fill's issue and the evict register at its grant (the bench's fill rate of 293 per 1,000 cycles). The change was reviewed in the same way, from the requirements, the plan and the change alone. No entry was found that can sleep forever, no request to one line is lost or reordered, and the reused fill entry, fill line register and evict register were each traced safe at their new release points. The bench and the pipeline model were run again (all 11 runs at seed 1, every model run with its expected outcome).

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 30 20

   * - Id
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - R3-1
     - The plan's port table leaves out the bank's pull path. A bank has one fill line register and one pull at a time, and pulls the next fill only when the last fill's operation has issued, 9 or 10 cycles after its own pull. So a bank takes at most 111 fills per 1,000 cycles and the slice 444, below the memory port's 500. In the workload run 396 of bank 0's 478 pulls came 10 cycles after the one before, and the misses-alone figure of 401 is 4 x 1000 / 10.
     - high
     - A bank now has two fill line registers and sends its next pull at the last one's first beat (review of the two fill line registers, below). The pull path no longer bounds the fills. The fill entries did (R4-1), and the peak run measured 458 fills and 458 writebacks per 1,000 cycles, 400 and 400 with one register. With five fill entries a bank it measures 472 and 471, bounded by the bank's evict register (plan). Open, in the pending list with its figure.
     - ``+test=peak``; ``+test=workload`` (``fill_lines_per_kcycle``)
   * - R3-2
     - The memory link falls between the two beats of a fill (seed 2: beat 0 taken at cycle 14825, link down at 14826). The slice sends the read again when the link returns, as the interface requires, but the bench's memory model had freed the read when it sent the last beat, and reports a read of a line that it holds.
     - medium
     - The RTL and the interface are right. The bench's memory model now allows a read whose last beat went out in the two cycles before the link fell to be sent once more.
     - ``+test=resets``, seeds 1 to 30
   * - R3-3
     - The pipeline model retries only the head of the replay queue and puts a waiting operation back at the tail, where the RTL retries the oldest armed entry and keeps its age. With arming by kind, a miss waiting for its own fill at the head blocks every other entry in the model, so the model does not check that a miss waiting for a writeback entry never holds back one whose fill has arrived.
     - low
     - The pipeline model's replay queue now keeps its entries in age order, as the RTL does. A try takes the oldest armed entry, and an entry that must wait again keeps its place. An assertion checks that an armed entry gives its issue slot only to a fill or to an older armed entry, and it fails when only the head may be tried (``pipeline-head-only``). The runs reach armed entries passing an older miss that waits for its fill or for a writeback entry. No run up to four lines and four requests reaches a miss whose fill has been written passing one that waits for a writeback entry, so that pair is checked only through the assertion.
     - pipeline model (``pipeline-small``, ``pipeline-four-lines``, ``pipeline-large``, ``pipeline-head-only``); ``+test=hazards``
   * - R3-4
     - A queued miss waiting for a free fill entry is armed three cycles after the entry is freed. A new miss issued in between takes the entry, and the queued miss waits for the next fill, so a stream of new misses can keep overtaking it.
     - low
     - Such entries are now armed at the fill's issue, when the entry is freed, together with the two fill line registers. The arming window at push covers the two cycles to the decision as before.
     - ``+test=buffers`` and ``+test=workload``

Review of the two fill line registers
-------------------------------------

The bank was given two fill line registers, with the next pull sent in the cycle in which the last pull's first beat arrives, so that the pull path no longer bounds the fills (R3-1). A miss that waits for a free fill entry is armed at the fill's issue (R3-4). The change was reviewed from the requirements, the plan and the change alone. No fault was found in the RTL. Two pulls are never outstanding at the top, beats of a fill pull and a write pull never go to the wrong register, a register is never pulled again before its operation's data write, and no wake-up is lost. The reviewer's bench runs (seed 1, and workload, random, hazards, buffers, errors, resets and bist at seeds 2 to 11) passed, with scratch assertions and counters bound into a copy of the bench that are not part of the project. The findings are all in the plan's throughput figures and in logic that a case never reaches.

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 30 20

   * - Id
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - R4-1
     - The plan's budget of 32 cycles for a fill entry's hold leaves out the time that an entry sits free. A fill issues at edge x and frees its entry, and the first lookup that can take it issues at x+2 and decides at x+4, so each use of an entry costs its hold and at least four cycles. At the peak of 125 misses a bank per 1,000 cycles the hold must be at most 28 cycles. The workload run holds an entry 28.8 cycles on average and 29.6 in its misses-alone window, which caps the fills at 16,000 / (29.6 + 4) = 476 per 1,000 cycles.
     - medium
     - The plan now gives 28 cycles with this reason. The top now gives five entries to each bank and twelve to mesh write data, where it gave four and sixteen, which moves the cap to 20,000 / 33.6 = 595 (review of the fill entry split, below). The peak run then reaches 472 fills, and the target stays open with its figure (R3-1).
     - ``+test=peak``; ``+test=workload``
   * - R4-2
     - A bank's pull loop of six cycles would carry 167 lines per 1,000 cycles a bank, but the top's read port grants one pull every other cycle to all four banks and to mesh write pulls, so the slice's pulls are bounded at 500, exactly the peak's need.
     - low
     - The plan's port table now lists the fill buffer's read port (``2F + 2W <= 1000``), which the peak fills exactly.
     - reading of the fill buffer's read port
   * - R4-3
     - The line registers carry a fill operation's register and entry down a pipeline so that two fill operations can issue two edges apart, and the operation takes the second beat's poison flag from the input register when it issues in that beat's cycle. Neither case occurs. A bank's pulls are at least six cycles apart and a ready fill issues within two, so fill operations are at least four edges apart, and the entry's error flag already holds the poison of both beats.
     - low
     - None needed, the logic is correct as written and costs a few registers. The plan does not rely on two fill operations two edges apart. A later probe showed that the second case does occur: with its tag slot free, a fill issues in the cycle of its second beat and takes that beat's flag from the input register, and the fill entry's error flag, which the tag pipeline adds in, holds it as well. The line bus is shared by the four banks, so the input register also holds other banks' beats. The errors run now has clean fills that issue while a poisoned fill of another bank passes the input register, and it fails when the register's choice of flag is inverted (tests/cases/mutant_bank_fill_poison_inverted.patch), as the sign-off's mutant draw had found.
     - scratch cover counters in the reviewer's copy of the bench (none reached); ``+test=errors``

Review of the fill entry split
------------------------------

The top's fill buffer was split again, with entries 0 to 11 for mesh write data and entries ``12+5k`` to ``16+5k`` for bank ``k``'s read misses, where it gave 16 to writes and four to each bank, so that the fill entries no longer bound the peak (R4-1). ``miss_id`` and ``fill_done_id`` grew to 3 bits, and the memory link now takes the read address's bank bits from ``command_bank``. The change was reviewed from the requirements, the plan and the change alone. No fault was found in the RTL. Fill ids decode to the right bank and entry, a bank's pull of ``16+id`` reaches its own entry, the ingress hands out and frees only entries 0 to 11, the two pools stay apart as S2 requires, no wake-up is lost, indices 5 to 7 of a bank's entries are never used, and the new state is reset where it needs to be. A fill that names an entry from 0 to 11 is dropped and its credit returned, as one naming 0 to 15 was before, but no run sends one. The bench passed all 12 runs at seeds 1, 2 and 3 (peak 472, 477 and 470 fills per 1,000 cycles). The 12 runs at seed 1 were also made with scratch checks and counters bound into a copy of the bench that are not part of the project, and no check fired. Every bank took fills into entry ``16+5k``, the hazards and buffers runs held all five read entries of every bank outstanding at once (1,000 to 2,450 cycles a bank), and all 12 write entries were taken for 3,529 cycles of the peak run and 1,990 of the buffers run. A scratch run that sends mesh writes as fast as the slice takes them beside the workload's mixed window took 7,262 cycles, against 7,240 with the parent commit's split. The plan's figures were recomputed and hold: 20,000 / 33.6 = 595, 5 x 1,000 / 125 - 4 = 36 cycles, and a peak window of 3,209 cycles, which is 1,604 tag slots a bank, where 4.2 operations a miss allow about 4 x 500 / 4.2 = 476 fills per 1,000 cycles. The waits for the evict register were not counted again. No synthesis was run, so the new selects (the 5:1 read of the bank's fill table ahead of the issue mux, the 20 compares on the top's fill and command paths, and the add on the pull id) were read but not timed. The layouts of the change (bank-19 and slice-30) later met setup and hold in the flow at SS and FF. The findings are in the records and in the bench.

.. list-table::
   :header-rows: 1
   :widths: 5 30 10 30 20

   * - Id
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - R5-1
     - The pending list's ``bench-miss-rate`` row still gives the peak as 458 fills and 458 writebacks, with the four fill entries a bank (about 476) as its cause. At this change the peak run gives 472 and 471 (seed 1), and the plan now names the tag slots taken by misses that retry for the evict register.
     - low
     - The row now gives 472 and 471 at this change, the new cause, and five fill entries a bank as the third attempt (peak 458 to 472).
     - ``+test=peak``
   * - R5-2
     - The fix of S2 above still reads entries 0 to 15 for mesh writes and four a bank. The separation holds with the new ranges, but a reader who checks the pools against that row gets the old numbers.
     - low
     - S2's fix now gives entries 0 to 11 and five a bank, as the interface's bank ports section does.
     - ``+test=buffers``
   * - R5-3
     - A write entry handed out inside the read pool is caught only by chance. A copy of the ingress that still scans 16 entries takes entries 12 to 15, which belong to bank 0's read misses, whenever 0 to 11 are busy. At seed 1 it did so in 8 of the 12 runs, and only the resets run failed, with one data mismatch at cycle 6608. The peak, buffers and hazards runs passed with four such writes each. In the peak run banks 0 to 3 pulled their writes out of entries 12 to 15.
     - low
     - The fill buffer now asserts that every mesh write beat and every write pull names an entry below 12, and every fill pull ``16+0`` to ``16+4`` (``mesh_write_in_pool``, ``pull_in_pool``). With that ingress in a copy of the project, the assertion fails 8 of the 12 runs at seed 1, the peak run among them.
     - the fill buffer's assertions, in every bench run
