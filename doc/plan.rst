System cache slice
==================

The slice is one of 128 in a 32 MB system cache. It holds 256 KB in four banks, each a 16-way set-associative array of 64 sets of 64-byte lines. Requests arrive from the mesh on the north edge, misses and writebacks leave for memory on the south edge, and software sets per-class occupancy targets over AHB-Lite on the west edge. The bank is one partition (``slc_bank``), hardened once and placed four times. The top (``slc_slice``) holds everything the banks share. We sign off in ASAP7 at 1.0 GHz, with setup and hold closed in every mode at the SS (0.63 V, 100 C) and FF corners and 5% OCV.

What is seen at the pins, the registers and the ordering rules are in the slice interface document. This document covers how the slice is built.

Arrays
------

=====  ================================================  ===============  ==============================================================================
Array  Macros per bank                                   Row              Contents
=====  ================================================  ===============  ==============================================================================
tag    3 x ``fakeram7_64x256``                           one set          16 ways x 47 bits, then 15 pseudo-LRU bits and their parity
data   16 x ``fakeram_256x128``, 4 x ``fakeram_256x64``  {set, way[1:0]}  group way[3:2]: 4 x 256x128 for words 0 to 7, 1 x 256x64 for their check bytes
=====  ================================================  ===============  ==============================================================================

A way's tag entry is ``{parity[1:0], state[2:0], class[3:0], tag[37:0]}``, way ``w`` at bits ``47w+46 : 47w`` of the 768-bit row, with the pseudo-LRU bits at [766:752] and their parity at [767]. Parity is even: ``parity[0]`` covers the tag and ``parity[1]`` covers class and state, so an all-zero entry is a good invalid one.

====  ===============  ==================================================
Code  State            Meaning
====  ===============  ==================================================
0     invalid          holds nothing
1     clean            same as memory
2     dirty            newer than memory
3     fill-pending     allocated by a read miss, waiting for its fill
4     filled           filled, waiting for the requests that waited on it
5     poisoned         clean, but memory reported an error for it
6     filled-poisoned  as 4, for a fill with an error
7     (unused)         treated as a parity error
====  ===============  ==================================================

Data macro ``m`` (0 to 3) of a group holds words ``2m`` and ``2m+1``, and the 256x64 holds the eight check bytes, word ``w`` at bits ``8w+7 : 8w``. The code is a (72,64) Hsiao SEC-DED code, whose matrix the interface gives (Errors). Only the group of the way being read is enabled, so a read costs five macro accesses.

The fill and writeback buffers each hold 32 lines in 5 x ``fakeregfile_64x64``. Row ``2e+b`` holds beat ``b`` of entry ``e``: 256 data bits, 32 check bits and 32 spare bits, of which bit 288 is the entry's error flag. Both clocks of these macros are on core_clk. Fill buffer entries 0 to 11 hold mesh write data and entries ``12+5k`` to ``16+5k`` hold bank ``k``'s read misses. The two pools never share an entry, so a read miss never waits for a mesh write.

``WAYS`` (12 to 16) sets the number of data groups, ceil(WAYS/4), and the number of used tag bits.

Bank
----

The bank runs at most one tag operation every two cycles. An operation issued at edge 0 reads the set's tag row at edge 0, computes hit, victim and the new row during the next cycle, and writes the row at edge 3. Its data read takes edge 2 and its data write edge 3. An operation may issue at any edge at which none issued one or three edges before, so reads and writes never meet on a macro and an idle bank starts a request at once. A next operation issued at edge 2 reads before the write at edge 3, so a one-deep bypass hands it the registered new row when it names the same set.

====  =====================  ===========================================================================================
Edge  Stage                  Work
====  =====================  ===========================================================================================
0     tag read               issue mux picks an operation; tag macros latch the set
1     compare                parity, 16 tag compares, victim choice and new row, from macro output or bypass; registered
2     data read              group of the hit or dirty victim latches {set, way[1:0]}
3     tag write, data write  new row written; line register written into the data array
3     group mux              selected group's 576 bits registered
4     correction             eight words corrected, their syndromes registered
5     output                 beat 0 in the output register, beat 1 one cycle later
====  =====================  ===========================================================================================

Operations, in the issue mux's priority order:

#. initialization walk: writes a row every cycle after reset and after BIST, with no reads;
#. fill complete: after a pulled fill line is in the line register, turns fill-pending into filled (or filled-poisoned) and writes the line;
#. replay: the oldest armed entry of the replay queue;
#. new request: the head of the request buffer (4 entries, whose credits go to the top).

A write needs its data before it can issue, so a write at the head of the request buffer first pulls its fill buffer entry into the write register. The bank has three line registers, two for fills and one for mesh writes. A write that waits can then never hold up the fill it waits for, and one fill can be pulled while the other waits for its operation. Fills are pulled first. The top holds one pull per bank and clears it at its grant, three cycles before the bank sees the first beat, so the bank sends its next pull in the cycle in which the last one's first beat arrives. A line register is ready for its operation from its first beat, because the second beat arrives in the next cycle and the operation writes the line three edges after its issue. Fill register 0 issues first. A fill line register can be pulled again once its operation has issued. The new beats come back through six registers, later than that operation's data write, so they never meet (an assertion in the line registers checks this, for each register).

An operation that must wait (see the ordering rules of the interface) enters the replay queue (8 entries), which never holds two requests for one line. A new request whose line matches a queued entry stays at the head of the request buffer until that entry has left, so requests to one line keep their arrival order. Each entry records what its last try waited for, and only a change of that kind arms it:

=================================================  ===========================================================================
Waits for                                          Armed by
=================================================  ===========================================================================
its own fill (a read miss that took a fill entry)  the fill operation of that entry
a free fill entry                                  the issue of a fill operation, which frees its entry
a writeback entry or the evict register            an acknowledge or the evict register's grant
anything else                                      any change (one of the above, a request left the queue, a fill operation)
=================================================  ===========================================================================

A change in the two cycles between an entry's issue and its decision arms it at once, since its try may have missed it. The oldest armed entry of the previous cycle is retried, so a miss that waits for a writeback entry never holds back another whose fill has arrived. A miss waiting for its fill is never retried before the fill has been written, because such a retry finds the way still pending and spends a tag slot for nothing. With every entry armed by any change, more than half of a bank's tag slots went to retries that had to wait again in the workload run (275 of 500 per 1,000 cycles, counted at the bank's issue choice), and they capped the fill rate at 293 lines per 1,000 cycles. When the queue is full, the request buffer stops issuing. A filled line becomes clean (or poisoned) on the try of its queued request, and until then victim choice skips it. A write that hits a filled line makes it dirty.

A miss with a dirty victim takes a free writeback entry and the evict register (576 bits plus check bits), reads the victim's line at edge 2, and records the victim's address in the bank's copy of its writeback entries. Later lookups compare their line against these eight entries and wait on a match until ``wb_ack`` clears it. A read miss takes a free fill entry, marks the way fill-pending with the new tag and class, and sends ``miss`` to the top. The fill entry is free again when the fill's operation issues, because by then the line is in the line register and the operation carries the line's address and class. The evict register is free again at its grant. The next victim is loaded two cycles after its decision, so at the earliest one edge after the top has taken the second beat of the previous one (an assertion in the data path checks this). Without the entries it needs, an operation allocates nothing and waits.

The bank reserves a response entry at the hub for every operation that can answer, and frees the reservation if the operation waits. It emits at most one occupancy increment and one decrement per operation.

BIST collar: in ``bist_mode`` the BIST operation, registered twice so that copies of the background sit next to the macros, drives all 23 macros through a mux ahead of every macro input. Read data is compared one cycle later against the background, and a mismatch sets that macro's sticky fail flag.

Top
---

==================  =========================================================================================================================================================
Unit                Job
==================  =========================================================================================================================================================
ingress             request buffer (8 flits), SEC-DED encoding of write data, write entry allocation, credits and link state
bank queues         4 entries per bank, with a bypass so an empty queue adds one cycle
fill buffer         fill data from memory encoded on entry, mesh write data, error flags; one write port shared by fills and mesh writes, one read port serving pulls in turn
fill address table  line address of each read entry, for commands and reissue after a memory link loss
writeback buffer    victims from the evict registers, in turn; correction toward memory with poison per beat
writeback table     line address and state of each writeback entry
memory arbitration  read commands from four bank queues in turn; writebacks in the order their data arrived
crossbar            4-entry response queue per bank, line-granular round robin, output register at the north edge
occupancy counters  sixteen 13-bit counters, each adding up to four increments and four decrements a cycle
AHB-Lite block      decode in the fabric domain, request and acknowledge handshake to the core registers
TAP                 IEEE 1149.1 controller and its data registers on jtag_tck
BIST controller     March C- sequencer, registered operation buses to the four bank collars and the two buffer collars
clock generator     one clock gate per group, slot counter, per-group scan enables, capture pulses, forwarded scan_clk
==================  =========================================================================================================================================================

Read hit latency
~~~~~~~~~~~~~~~~

A read hit without contention takes 11 cycles, counted from the one in which the request is on the pins to the one in which the first beat is, against the specification's 12. The table's 11 registers, ingress to output register, are 10 edges apart:

==  =================================
1   ingress register
2   bank queue register (bank select)
3   bank input register
4   tag read
5   compare
6   data read
7   group mux
8   correction
9   bank output register
10  crossbar register at the hub
11  output register at the north edge
==  =================================

Throughput
~~~~~~~~~~

One bank alone accepts a lookup every two cycles, which is the slice's rate of one hit every two cycles and also the response channel's limit (two beats a line). The memory port carries a fill line and a writeback line every two cycles each, since read commands and acknowledges have their own narrow channels. The fill buffer's single write port takes one beat a cycle, shared between memory fills and mesh writes.

With rates in lines per 1,000 cycles, read hits ``H``, read misses ``F`` (each one a fill), mesh writes ``W`` and writebacks ``B``, the ports allow at once:

========================  ================  =========================================
Port                      Carries           Limit
========================  ================  =========================================
mesh request              one flit a cycle  ``H + F + 2W <= 1000``
mesh response             one beat a cycle  ``2(H + F) + W <= 1000``
fill buffer write port    one beat a cycle  ``2F + 2W <= 1000``
fill buffer read port     one beat a cycle  ``2F + 2W <= 1000``
memory fill channel       one beat a cycle  ``F <= 500``
memory write channel      one beat a cycle  ``B <= 500``
========================  ================  =========================================

A writeback needs a dirty line, and only a mesh write makes one, so over a long run ``B <= W``, and the fill buffer's write port then bounds the memory traffic to ``F + B <= 500``. The memory port can run at full rate both ways only while the victims are lines that were written earlier. We take that case as the peak functional workload: every request is a read miss with a dirty victim, and fills and writebacks each run at 500. The response port is then full of miss data, so no hits fit beside it.

=====================  ===  ===  ===  ===  ========  ===========  ======================
Workload               H    F    W    B    Response  Fill write   Memory (fill, write)
=====================  ===  ===  ===  ===  ========  ===========  ======================
peak functional        0    500  0    500  100%      100%         100%, 100%
sustained, mixed       125  250  250  250  100%      100%         50%, 50%
hits alone             500  0    0    0    100%      0            0, 0
=====================  ===  ===  ===  ===  ========  ===========  ======================

At the peak each bank takes 125 misses per 1,000 cycles. Each costs three tag operations (lookup, fill and the replayed hit), 375 of the bank's 500 slots, so futile retries must stay well below one per miss. Each of the bank's five fill entries is held from the miss's decision to its fill operation's issue. An entry freed at a fill's issue is taken again by a lookup that decides four cycles later at the earliest, so each use of an entry costs its hold plus four cycles. At 125 misses a bank per 1,000 cycles a use may take 40 cycles, and the entries carry the peak if the hold takes at most 36 cycles on average. With four entries a bank the limit was 28 cycles (design review R4-1). The fill buffer's read port and the crossbar also run at one beat a cycle at the peak.

A bank alone can pull one fill every six cycles, and the fill buffer's read port grants one pull every other cycle to the four banks and the mesh write pulls, so the pulls carry 500 fills per 1,000 cycles for the slice, exactly the peak's need. Each fill line register is ready seven cycles after its pull and can be pulled again after its operation issues, so two registers do not limit the path. With one fill line register the next pull waited for the last fill's operation, 9 or 10 cycles after its own pull, and the slice could take at most 444 fills per 1,000 cycles (design review R3-1). In the workload run, traced in a copy of the fill table that is not kept, an entry is held 28.8 cycles on average from the miss's decision to its fill operation's issue (35.0 with one register), and 18.7 of those cycles are the way to memory and back through the top. With four entries a bank that was just over the 28 cycles that the peak allowed, and the 16 read entries capped the slice at 16,000 / (29.6 + 4) = 476 fills per 1,000 cycles, with the hold of 29.6 cycles that the misses-alone window shows. The buffer's 32 entries are fixed, so the top now gives 12 of them to mesh writes instead of 16, and five to each bank instead of four. The cap becomes 20,000 / 33.6 = 595.

The workload run (``+test=workload``, seed 1) measures a window of 1,500 requests: read misses with dirty victims, and a hit whenever every set that it uses has a request in flight. It then sends misses alone, with clean victims and no hits:

==========================================  ===================  ==========================  =======================  ========================
Per 1,000 cycles                            Armed by any change  Armed by what it waits for  Two fill line registers  Five fill entries a bank
==========================================  ===================  ==========================  =======================  ========================
fill lines (``fill_lines_per_kcycle``)      293                  357                         392                      390
writeback lines                             179                  265                         266                      264
misses alone, clean victims                 316                  401                         465                      499
==========================================  ===================  ==========================  =======================  ========================

With two fill line registers the window holds 1,210 misses and 289 hits in 3,083 cycles, so the response port carries 486 lines per 1,000 cycles of its 500, and in this window the response port bounds the fills, not the bank. With one register it held 1,127 misses and 364 hits in 3,150 cycles (473 lines). The writeback figure is lower than the fill figure because the 1,024 dirty lines that the run writes beforehand run out within the window. While they last, writebacks go at the fill rate. With misses alone, 13.9 of the slice's 16 fill entries were busy on average, so the fill entries bounded that part. With five fill entries a bank the window holds 1,217 misses and 285 hits in 3,120 cycles (481 lines), still bounded by the response port, and misses alone reach 499 fills against the memory port's 500.

The peak run (``+test=peak``, seed 1) measures the peak itself. It first makes all 16 ways of 32 sets dirty in every bank, then sends 200 read misses to settle and measures a window of 1,500, each of which evicts a dirty line, with no hits. The run fails if a hit falls in the window or a miss evicts a clean line:

=====================================================  ==================  =======================  ========================
Per 1,000 cycles                                       One fill register   Two fill line registers  Five fill entries a bank
=====================================================  ==================  =======================  ========================
fill lines (``peak_fill_lines_per_kcycle``)            400                 458                      472
writeback lines (``peak_writeback_lines_per_kcycle``)  400                 458                      471
=====================================================  ==================  =======================  ========================

A probe in a copy of the bench, not kept in the project, counted 13.1 of the 16 fill entries busy on average in the peak window while the bench always had requests waiting, so the fill entries bound it. With five entries a bank the same probe counts 13.9 of 20 busy, and all five of a bank are busy in only 5 to 7% of the cycles. The peak now stops at 472 for another reason. Each bank uses all but at most 19 of its 1,604 tag slots in the window, at 4.2 tag operations a miss where the budget above counts three. Most of the extra tries are misses whose dirty victim finds the bank's evict register taken. The register is busy in about 72% of the cycles, about 6.2 cycles from the decision to the writeback buffer's grant, and each grant arms every miss that waits for it although only one can take it. In the window a bank's misses now wait about 400 times for the evict register (150 with four fill entries) and about 60 times for a fill entry (350). More margin needs fewer of these tries or a second evict register, and both change the bank.

We also tried 8 write entries and six a bank. Over seeds 1 to 3 the peak came out the same (473 to 476 fills), but the workload's mixed window fell to 380 to 383 fills from 387 to 392, so the top keeps 12 and five. Twelve write entries do not slow the bench's mesh writes. The peak run's 2,048 warm-up writes take 5,649 cycles with 12 or with 16, although all 16 were often taken there, because the banks bound that stream.

Clocks, resets and modes
------------------------

===============  ===========  ======  ==========================================================
Clock            Source       Period  Domain
===============  ===========  ======  ==========================================================
core_clk         pin          1.0 ns  banks, request and response paths, counters, buffers, BIST
fab_clk          pin          2.0 ns  AHB-Lite slave
jtag_tck         pin          20 ns   TAP and its data registers
shift_clk0 to 3  clock gates  4.0 ns  shift mode; bank k on phase k, the top on phase 0
===============  ===========  ======  ==========================================================

The clock generator runs on core_clk directly and gates one clock for each group (the top and the four banks). In ``func`` and ``bist`` every gate is open. In ``shift`` a two-bit slot counter opens gate ``k`` in slot ``k`` only, and the top's gate in slot 0, so each group sees one pulse in four. In ``capture`` every gate passes two consecutive pulses. These gates take no test enable, because their enables already encode the mode. Functional clock gates inside the units take the group's scan enable as their test enable.

``scan_en`` is read only at the end of each frame of four slots, three core cycles after the ``scan_clk`` pulse, and the value read there is kept for the next frame. ``scan_clk`` reaches the pin about 1 ns after the core clock edge that makes it, and the tester may change ``scan_en`` up to 1.6 ns after ``scan_clk`` at the pin, so the pin settles some 2.6 ns after that edge, too late for a sample at the end of slot 2. A group's scan enable changes only in a slot in which its clock is stopped. ``scan_clk`` forwards the top's shift pulses to the west edge and stays 0 in capture.

Each reset asserts asynchronously and is released through a two-flop synchronizer in its own domain. Because ASAP7's scan flop has no asynchronous reset, the logic resets synchronously from the synchronized level. Crossings use two-flop synchronizers behind a wrapper (``slc_sync``). The AHB path to the core registers is a request and acknowledge handshake whose address and data are held in a register without reset, so a fabric reset can withdraw the request but never changes the bus while the request is high.

Modes for timing:

=======  ========================================  ===================================
Mode     Clocks at the banks                       Case analysis
=======  ========================================  ===================================
func     core_clk                                  test_mode 0, scan_en 0, bist_mode 0
shift    shift_clk k at bank k, shift_clk0 at top  test_mode 1, scan_en 1
capture  core_clk, two pulses                      test_mode 1, scan_en 0
bist     core_clk                                  bist_mode 1
=======  ========================================  ===================================

Clock trees
~~~~~~~~~~~

Each level has one tree for core_clk, built of LVT buffers. The bank's tree starts at its clock pin on the spine edge and reaches about 6,600 registers and the 23 SRAMs. It is hardened with the bank, and its registers sit 265 ps after the pin at SS on average, within 40 ps of each other (bank-19). The bank's views carry that mean (``slc_bank_tree_ss.txt``, written with the SS timing model). In the top the clock enters at the north pin and must pass the clock generator in the middle of the spine, since every group's clock comes from one of its five gates. The tree builder makes the top's tree, and three steps of the tree stage follow it:

#. The top's gate moves to the net of the four bank gates, so that the gated trees of the top and the banks start together. The generator's 22 ungated registers hang on a chain of buffers that delays them to the gated trees' latency, and the tree builder may hang the top's gate on that chain, two buffers down (slice-26: 85 ps more on every register of the top). Buffers come off the chain while the ungated registers stand 20 ps or more after the top's mean.
#. A pad goes ahead of every leaf of the top's tree whose registers take the clock more than 30 ps before the top's mean, in rounds, measured at SS on global routes. The tree builder may hang a few small leaves high in the tree: in slice-31 sixteen bits of the register block's read data stood 49 ps early and alone set the top's skew.
#. Pads ahead of each bank's clock pin bring the bank's registers, taken as the pin's arrival plus the bank's mean latency from its views, to 10 ps before the mean of the top's registers, measured at SS on global routes. The tree builder balances the pins, not the registers behind them, and left the banks' registers up to 55 ps early. A pad adds 31 to 42 ps, so a bank takes one only when it stands more than half a pad before its target. With a pad at 6 ps short the banks landed 4 to 15 ps after the top's mean (slice-32), and flat timing, which counts the port budgets from the whole slice's mean, lost that much on the mesh inputs.
#. The top's scan chains are stitched again in the order of the tree's leaves, so that a link joins two registers of one leaf wherever it can. A link between leaves took 1.6 hold buffers on average, a link within one leaf none.

============================================  ===========  ===================================
Latency at SS, midway between early and late  Aim          slice-35, timed flat
============================================  ===========  ===================================
bank's own tree, pin to registers             as built     265 ps (bank-19, its views)
top's registers                               as built     600 to 655 ps (mean 623 ps)
banks' registers                              top - 10 ps  598 to 646 ps (means 619 to 627 ps)
============================================  ===========  ===================================

The latency matters most on the port paths. Their budgets count from the mean clock arrival, and the sign-off derates both that reference and the capturing clock by 5%, so a port path loses about a tenth of the latency: 65 ps at 650 ps, against 92 ps at 920 ps with RVT buffers (slice-18). The skew limits are 80 ps within a partition and 100 ps across the slice, for core_clk and for each shift phase, as measured by the skew script (``make slc_slice-skew``). They are shared out at SS as 60 to 75 ps for the top's own tree, 40 ps for a bank's, and 10 to 20 ps for the banks against the top. Slice-28 read 54.1 ps in the top and 64.8 ps across at SS (38.6 and 47.0 ps at FF). Slice-31 read 83.9 ps in the top, over its limit, from the register block's early leaves at 567 ps to the ingress's request buffer at 651 ps. Slice-33 reads 53.4 ps in the top and 54.5 ps across at SS (38.3 and 41.4 ps at FF). Slice-35 has the same tree, timed on parasitics from the sign-off's extractor, and reads 55.5 and 57.5 ps at SS (49.5 and 49.5 ps at FF). Its banks' registers stand 3 ps before to 4 ps after the top's mean, not 10 ps before it, because the pads come in steps of 31 to 42 ps. The top aims at 70 ps of slew at its registers, which takes a third fewer buffers than the default.

Cell counts
~~~~~~~~~~~

Synthesis of each level at 1.0 GHz (SS, RVT and LVT cells, registers kept by name) gives these counts. ``WAYS`` stays at 16, since that bank comes nearest to its estimate.

=========  ========  ===========  =======================================================================================================================================================
Level      Estimate  Synthesized  Registers and main contributors
=========  ========  ===========  =======================================================================================================================================================
slc_bank   26,000    27,883       7,291 registers; tag pipeline, eight decoders, line and evict registers
slc_slice  17,000    50,468       23,853 registers; crossbar with its response queues 22,400 cells (six responses of two 256-bit beats per bank), writeback buffer 7,800, fill buffer 5,500, ingress 4,800
=========  ========  ===========  =======================================================================================================================================================

The top is about three times its estimate, because its response queues hold six whole responses per bank: a bank reserves one hub entry for every operation that can answer, up to six at once, and each read answers with two 256-bit beats. The specification's limits allow a synthesized top 51,000 cells (1.5 times twice the estimate). The synthesis draws its cells anew with every change of the text, by some 2% either way, so the top is synthesized with the area goal, which builds the netlist both ways and keeps the smaller. No function was cut to reach the bound.

Floorplan
---------

The slice is about 560 x 550 um. The four banks take the quadrants, NW and SW at R0, NE and SE mirrored about the vertical axis, so every bank's pins face the spine. The spine of top logic, about 70 um wide, runs from the north edge to the south edge between the west and east banks and carries every north-south bus of the top on its own tracks. The gaps between north and south banks are plain channels of 9.936 um that carry only wires and their repeaters. The die is 549.936 um high, the largest height that keeps the north banks on a multiple of the M4 and M6 pitches with a channel of at most 10 um.

================  ====================================================================================================
Place             Contents
================  ====================================================================================================
spine, north end  mesh ingress and output registers at the pins, bank queues, response output
spine, middle     fill buffer, occupancy counters, crossbar hub, AHB-Lite block, TAP, BIST controller, clock generator
spine, south end  writeback buffer, memory command and fill registers at the pins
banks             quadrants; pins on the spine edge, centred on the middle band
================  ====================================================================================================

The table gives where the units end up, not fences. The clock generator is fenced in the middle of the spine, so that its gates lie as far from the north banks' clock pins as from the south ones. The 320 registers that capture the mesh inputs stand in a band about 130 um south of the north pins, where their setup at SS and hold at FF come out even (the second pass in runs/). With the shorter LVT tree each of their windows is open (at least 27.7 ps in slice-24), and the ECO takes a hold buffer off a path that is short of setup where its hold has room (the third pass). The other units are placed by their nets, and the mesh and memory pins pull them to the ends of the spine. The west channel has rows in two 12 um stretches, at its mouth for the buffers of the AHB, TAP and scan pins and half-way for their repeaters. With every unit fenced in a band, each net between two units crossed a band edge, and the detailed router could not close the spine (run slice-13 in runs/).

Bank size
~~~~~~~~~

==============================  ============
Item                            Area (um2)
==============================  ============
16 x 256x128 (16.72 x 84.0 um)  22,472
4 x 256x64 (16.72 x 42.0 um)    2,809
3 x 64x256 (33.25 x 46.8 um)    4,668
macros                          29,949
standard cells, about 26,000    about 4,000
total                           about 34,000
outline 240 x 270 um            64,800
utilization                     about 53%
==============================  ============

The data groups stand in two rows of macros along the bank's north and south edges, with macro pairs mirrored so their pin edges face a shared channel. The three tag macros and the bank logic lie in the middle band between the rows. Banks route on M1 to M6 and the top on M1 to M7. M8 and M9 carry only power.

Boundary budget
~~~~~~~~~~~~~~~

Every bank port is registered within a few microns of its pin. Of the 1.0 ns period, a path across the boundary gets 300 ps inside the bank and 600 ps in the top (its wires and far register), and 100 ps is held back for clock skew across the slice. So the bank's SDC places 700 ps of outside delay on each of its data ports.

The mesh port leaves 350 ps inside the slice on each side (1.0 ns less the specification's 650 ps), which is why the ingress and output registers sit at the north pins.

Spare cells
~~~~~~~~~~~

Both levels carry spare gates and flops for metal-only changes. They stand in clusters of eleven cells side by side in one row, 5.18 um long and 1.40 um2 in area:

=============================================  ===========================
Cells                                          Inputs tied to
=============================================  ===========================
``NAND2x1``, ``AOI22x1``, ``AO22x1``           the cluster's ``TIEHIx1``
``NOR2x1``, ``OAI22x1``, ``INVx2``, ``BUFx2``  the cluster's ``TIELOx1``
two ``DFFHQNx1``                               ``TIELOx1``, clock and data
=============================================  ===========================

The kit has no 2:1 mux, so ``AO22x1`` with the spare inverter stands in for one. Outputs are left open. Every cluster thus offers both constants to a later change. The flops take no clock from the tree and are not scan flops, so they are in no chain.

=========  ===================  =====  ==========  ======================  =========  =================================
Level      Grid                 Cells  Area (um2)  Placed cell area (um2)  Share      Region
=========  ===================  =====  ==========  ======================  =========  =================================
slc_bank   3 rows x 6 columns   198    25.2        5,099                   0.49%      middle band between the data rows
slc_slice  13 rows x 3 columns  429    54.6        11,039                  0.49%      spine between the banks
=========  ===================  =====  ==========  ======================  =========  =================================

The place stage puts them in from ``flow/<level>/spare.tcl``, after the scan swap and before global placement. Each cluster goes to the free stretch of row nearest its grid point, outside every macro's keep-out, and a cluster that a macro pushes aside keeps half a grid pitch from the others. In the bank the middle grid row meets the tag macros, so three of its clusters stand 18 to 25 um from their points, in the channel between the first two tag macros, east of the third and above the second. The cells are fixed in place and marked dont_touch with their tie nets, so that placement works around them and repair, the tree builder and the scan stitch leave them alone. They are named ``spare_<row>_<column>_<cell>`` (``spare_1_3_nand2``, ``spare_0_5_flop1``).

Power
-----

Bumps stand on a 50 um pitch over the whole slice, with the supplies in turn along each row and column, and the first column at x = 30 um, so that each bank's middle lies 5 um from a column. Under every bump column stand two 2 um M9 straps of each supply, and M8, which carries no signal, is filled with 2 um straps of both supplies in turn. M7 straps 544 nm wide every 1.6 um reach down to the banks' M6 pins, and every 5.4 um for each supply in the spine. The buffer regfiles' M4 pins are crossed by M5 straps every 0.96 um. The sign-off's analysis takes a bank's current along a line down its middle, and a regfile's in the middle of each supply pin, so the grid must bring both supplies close to those lines: with columns of one supply the far supply's column stood 50 um from a bank's middle and dropped 22 mV there. A bank has M1 and M2 rails, M5 straps every 1.8 um and M6 straps every 5.4 um, and M5 straps over its macros, whose supply pins are on M4. The bank's drop lies in the rails between M5 straps under its densest cells, so their pitch sets it (0.32% at 2.7 um with the spare cells in, 0.23% at 1.8 um, at placement). The specification's 3% static drop at 1.25 times the workload power is shared out as 2.625% for the top and 0.375% for the bank, which is 2.1% and 0.3% at the workload's own power.

Test
----

Scan flops are mux-D. Each bank's four chains stay in the bank, and the top's thirteen stay in the top (phase 0, with bank 0). Chains are balanced within 10% inside each phase group. The top has about 23,400 scan flops, and a chain of bank 0 is about 1,825 flops long (1,823 in the bank and the two phase-0 registers at its ends), so phase group 0 within 10% asks between 1,660 and 2,000 flops of each top chain. Thirteen top chains of about 1,800 keep it within 2% and leave a bank's chain the longest, and with the banks' sixteen they take the 29 bits of the scan ports. The tester's shift time follows the longest chain, a bank's. No chain needs a lockup latch. A bank chain meets the top's phase only at the phase-0 registers at its ends: bank ``k`` shifts in slot ``k``, a whole nanosecond or more after them, and bank 0 shifts on the same edge, where the paths to and from those registers are timed in shift mode. Flops of the clock generator, the synchronizers' first stages, the TAP and the fabric domain are not scanned, and neither are the top's registered reset level (``u_control.core_rst_n``) and the 32 phase-0 registers at the ends of the bank chains. The phase-0 registers take their reset from that level, which must therefore hold still while the chains shift.

Outside test mode ``scan_out`` follows the last register of each chain, and the four-state reset check wants every output known after reset. Every chain therefore ends on a register with a synchronous reset, the one nearest its ``scan_out`` pin (flow/common/scan_tail.tcl), both when the chains are first stitched and when the top's are stitched again in leaf order. In the bank these are BIST collar and mode registers 10 to 61 um from the pins, and in the top BIST stage, credit, counter and register block registers of the spine. A level lists the reset registers that may not end a chain (``SCAN_TAIL_EXCLUDE``): the top lists the BIST controller's summary flag, which ORs all 102 fail flags and stayed unknown for three cycles after the reset in the four-state run of slice-32's netlist.

RTL freeze
----------

The RTL is frozen at commit 9aded25, after the first pass of both levels through layout and a whole sign-off run. The changes that pass called for were to assertions alone: they wait for a unit's reset and stop at a scan shift. A later RTL change must give its reason (a report, a review finding or a failing test) in its commit message.
