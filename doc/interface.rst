Slice interface
===============

The slice answers line reads and line writes from the mesh, fetches and writes back lines over the memory port, and takes occupancy targets over AHB-Lite. This document gives everything that can be seen at the pins of ``slc_slice`` and ``slc_bank``, and the outcome wherever two requests meet on one address or resource. A testbench and a reference model can be written from it alone.

Addresses
---------

A physical address (PA) has 52 bits. The ports carry line addresses, PA[51:6], as 46-bit fields named ``addr``.

===========  ============  ===========================================
Field        PA bits       Use
===========  ============  ===========================================
offset       [5:0]         byte in the line; never carried
bank         [7:6]         bank 0 to 3 (``addr[1:0]``)
set          [13:8]        set 0 to 63 (``addr[7:2]``)
tag          [51:14]       38 bits (``addr[45:8]``)
===========  ============  ===========================================

A line is 64 bytes, carried as two 256-bit beats. Beat 0 holds bytes 0 to 31 (data bit ``8*b+i`` is bit ``i`` of byte ``b``), beat 1 bytes 32 to 63. The line is stored as eight 64-bit words, word ``w`` being bits ``64*(w%4)+63 : 64*(w%4)`` of beat ``w/4``.

Clocks and resets
-----------------

==============  ======  =======  ===========================================================
Port            Dir     Width    Description
==============  ======  =======  ===========================================================
core_clk        in      1        core clock, 1.0 GHz
core_rst_n      in      1        core reset, active low, asynchronous assertion
fab_clk         in      1        fabric clock for AHB-Lite, 500 MHz
fab_rst_n       in      1        fabric reset, active low, asynchronous assertion
jtag_tck        in      1        test clock, 50 MHz
jtag_trst_n     in      1        TAP reset, active low, asynchronous assertion
==============  ======  =======  ===========================================================

The three clocks are mutually asynchronous. Each reset is released inside the slice through a two-flop synchronizer in its own domain, so its effect ends two or three cycles of its clock after the pin rises.

Reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~

**Core reset.** Every core register returns to its reset value. ``mesh_up`` and ``mem_up`` fall within three core cycles of the assertion. The SRAMs keep their contents, but the tag rows are rewritten as invalid by the initialization walk (see below), so the cache is empty afterwards and dirty lines are lost. Fill and writeback buffer entries are freed, and every occupancy count returns to 0. Targets return to 4096. ``mesh_up`` and ``mem_up`` rise once the walk has finished. AHB transfers to core registers during a core reset end with an ERROR response. The TAP and the fabric side are not affected.

**Fabric reset.** The AHB-Lite slave returns to idle and ``ahb_hreadyout`` is 1. A transfer in progress is abandoned, and a register write that had not yet reached the core domain is lost. A write that had reached it is carried out. Targets and every other core register keep their values. The mesh and memory ports are not affected.

**TAP reset.** The TAP enters Test-Logic-Reset, the instruction becomes IDCODE and the test control register clears, so ``test_mode`` and ``bist_mode`` fall. If BIST was running it stops at once, and the banks then run their initialization walk as after any BIST run. Functional traffic is not otherwise affected.

Initialization walk
~~~~~~~~~~~~~~~~~~~

After the core reset is released, and again when ``bist_mode`` falls, every bank writes all 64 tag rows as invalid with good parity and clears its pseudo-LRU bits, one row a cycle. The walk takes 64 core cycles, and the whole sequence from the rise of ``core_rst_n`` to the rise of ``mesh_up`` and ``mem_up`` takes at most 80 core cycles (synchronizer, walk and link logic). The occupancy counters clear at the same time.

Mesh port (north edge)
----------------------

Request channel, mesh to slice:

==================  ======  =====  ===========================================================
Port                Dir     Width  Description
==================  ======  =====  ===========================================================
mesh_req_valid      in      1      a flit is present this cycle
mesh_req_opcode     in      1      0 read line, 1 write line
mesh_req_addr       in      46     line address PA[51:6]
mesh_req_class      in      4      QoS class of the requester
mesh_req_txid       in      8      transaction ID, returned in the response
mesh_req_beat       in      1      beat of a write (0 then 1); 0 for a read
mesh_req_data       in      256    write data of this beat; ignored for a read
mesh_req_credit     out     1      one credit returned this cycle
==================  ======  =====  ===========================================================

Response channel, slice to mesh:

==================  ======  =====  ===========================================================
Port                Dir     Width  Description
==================  ======  =====  ===========================================================
mesh_rsp_valid      out     1      a flit is present this cycle
mesh_rsp_opcode     out     1      0 read data, 1 write completion
mesh_rsp_txid       out     8      the request's transaction ID
mesh_rsp_beat       out     1      beat of read data (0 then 1); 0 for a completion
mesh_rsp_error      out     1      the line is poisoned or holds an uncorrectable word
mesh_rsp_data       out     256    read data of this beat; 0 for a completion
mesh_rsp_credit     in      1      one credit returned this cycle
==================  ======  =====  ===========================================================

Link:

==============  ======  ===========================================================
Port            Dir     Description
==============  ======  ===========================================================
mesh_up         out     the slice's end of the mesh link is up
mesh_peer_up    in      the mesh stop's end is up
==============  ======  ===========================================================

A read line is one request flit and is answered by two read data flits, beat 0 first, with no other response flit between them (idle cycles may separate them while the slice waits for credits). A write line is two request flits with the same opcode, address, class and txid, beat 0 then beat 1, with no other request flit between them. It is answered by one completion flit once the line has been written into the cache, so a later read of that line returns the new data.

Transaction IDs are not interpreted. The mesh must not reuse an ID before its response has arrived, or the two responses cannot be told apart.

Flow control
~~~~~~~~~~~~

Each channel carries at most one flit a cycle, and a sender needs one credit for each flit. A credit is a one-cycle pulse on the ``credit`` wire, so credits return at most one a cycle. The slice's request receiver has 8 flit buffers, so the mesh stop holds at most 8 request credits. The slice counts the response credits that the mesh stop returns, up to 15.

Link up levels
~~~~~~~~~~~~~~

``mesh_up`` falls within three core cycles of the assertion of core reset, is 0 while ``test_mode`` or ``bist_mode`` is 1, and rises once the initialization walk has finished. While either ``mesh_up`` or ``mesh_peer_up`` is 0, the slice ignores ``mesh_req_valid``, so flits sent then are dropped, and holds no response credits. The slice sends nothing and returns no credits from the third cycle in which the peer's level is 0; what it sends in the first two reaches a peer that is down and is dropped.

When both are 1 again, the slice returns its whole count of 8 credits, one a cycle, and then one for each flit buffer that it frees. The mesh stop does the same for responses, and the slice starts counting response credits from zero.

Both ends run on the core clock and see each other's level through one register. So that no credit is lost when the link comes up, an end counts every credit that arrives while the other end's level is 1 at its input, and returns its first credit no earlier than the cycle after both levels are 1 at its pins. A level that falls stays low for at least 2 core cycles, so the other end always sees the fall.

What is lost when the link goes down:

- A write whose beat 1 had not arrived is dropped. Its first beat is discarded and nothing is written.
- Requests that the slice had accepted whole are carried out (writes update the cache), but their responses are discarded, including a read whose beat 0 had been sent.
- After the link comes up again, the slice returns its 8 credits only once every request accepted before the link went down has finished. So no response to an old request can follow the new credits.

Memory port (south edge)
------------------------

Read command channel, slice to memory:

==================  ======  =====  ===========================================================
Port                Dir     Width  Description
==================  ======  =====  ===========================================================
mem_rd_valid        out     1      a read command this cycle
mem_rd_addr         out     46     line address
mem_rd_id           out     5      fill buffer entry that will take the line
mem_rd_credit       in      1      one credit returned
==================  ======  =====  ===========================================================

Write channel, slice to memory:

==================  ======  =====  ===========================================================
Port                Dir     Width  Description
==================  ======  =====  ===========================================================
mem_wr_valid        out     1      a write flit this cycle
mem_wr_addr         out     46     line address
mem_wr_id           out     5      writeback buffer entry, returned in the acknowledge
mem_wr_beat         out     1      beat 0 then beat 1
mem_wr_poison       out     1      this beat holds a word that could not be corrected
mem_wr_data         out     256    corrected data of this beat
mem_wr_credit       in      1      one credit returned
==================  ======  =====  ===========================================================

Fill channel, memory to slice:

==================  ======  =====  ===========================================================
Port                Dir     Width  Description
==================  ======  =====  ===========================================================
mem_fill_valid      in      1      a fill flit this cycle
mem_fill_id         in      5      the fill buffer entry named by the read command
mem_fill_beat       in      1      beat 0 or 1, in either order
mem_fill_error      in      1      memory found an uncorrectable error in this beat
mem_fill_data       in      256    line data
mem_fill_credit     out     1      one credit returned
==================  ======  =====  ===========================================================

Write acknowledge channel, memory to slice:

==================  ======  =====  ===========================================================
Port                Dir     Width  Description
==================  ======  =====  ===========================================================
mem_ack_valid       in      1      an acknowledge this cycle
mem_ack_id          in      5      the writeback buffer entry written
mem_ack_credit      out     1      one credit returned
==================  ======  =====  ===========================================================

The link levels are ``mem_up`` (out) and ``mem_peer_up`` (in), and they follow the same rules as the mesh link. The fill and acknowledge receivers each have 4 flit buffers, so memory holds at most 4 credits on each. The slice counts up to 15 read command credits and 15 write credits.

Each read command is answered by two fill flits for its entry, and each write line (two write flits) by one acknowledge. Memory may answer in any order. The two beats of one write line go out with no other write flit between them.

Losing the memory link
~~~~~~~~~~~~~~~~~~~~~~

While either end is down the slice drops fill and acknowledge flits, and it sends nothing and returns no credits from the third cycle in which memory's level is 0, as on the mesh link. Memory, for its part, never answers a command that it accepted before the link went down once the link is up again. Every read command and writeback stays in its address table until it completes. When both ends are up again and credits have arrived, the slice sends again every read command whose fill had not fully arrived, and every writeback that had not been acknowledged, from its first beat. Fill beats of an entry received before the link went down are discarded. The slice sees the memory's level one cycle late, so a read whose last fill beat memory sent in the cycle before its level fell may also be sent again, and memory must answer it like any other read. The banks only see longer latency, and no mesh request is lost. A writeback may reach memory twice with the same data, which is harmless.

AHB-Lite slave (west edge)
--------------------------

==================  ======  =====  ============================================
Port                Dir     Width  Description
==================  ======  =====  ============================================
ahb_hsel            in      1      slave select
ahb_haddr           in      32     byte address
ahb_htrans          in      2      IDLE 0, BUSY 1, NONSEQ 2, SEQ 3
ahb_hwrite          in      1      1 write
ahb_hsize           in      3      only 2 (32 bits) is supported
ahb_hburst          in      3      ignored; each beat is a single transfer
ahb_hprot           in      4      ignored
ahb_hwdata          in      32     write data, in the data phase
ahb_hready          in      1      the previous transfer on the bus has ended
ahb_hreadyout       out     1      this slave's transfer ends this cycle
ahb_hrdata          out     32     read data
ahb_hresp           out     1      0 OKAY, 1 ERROR
==================  ======  =====  ============================================

A transfer is taken when ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans[1]`` are 1. IDLE and BUSY get a zero-wait OKAY. A transfer with ``ahb_hsize`` other than 2, a misaligned address, an address that holds no register, or any access to a core register while the core domain is in reset or ``test_mode`` is 1, ends with the two-cycle ERROR response (``ahb_hreadyout`` 0 then 1, with ``ahb_hresp`` 1 in both cycles). Registers in the core domain are reached through a request and acknowledge handshake, so those transfers take 4 or 5 fabric cycles of wait states, by the phase of the two clocks, and up to 7 when the address phase comes in the last cycle of another core-register transfer or in the cycle after it, or the transfer is the first after a fabric reset. ``ID`` answers with no wait state. The core registers answer in ``bist_mode``.

Registers
~~~~~~~~~

Offsets are in bytes from the slave's base, and only ``haddr[11:0]`` is decoded.

==========  ==============  ======  ===========  =====================================================
Offset      Name            Access  Reset        Contents
==========  ==============  ======  ===========  =====================================================
0x000       ID              RO      0x51C0_0100  block identifier and version
0x004       STATUS          RO      0            [0] walk done, [1] mesh_up, [2] mem_up, [3] test_mode (a read in test mode ends with ERROR, so it reads 1 only in the cycles in which test mode is being entered), [4] bist_mode
0x008       ERROR           RW1C    0            sticky: [0] corrected data word, [1] uncorrectable data word, [2] tag parity, [3] fill error from memory
0x100+4c    TARGET[c]       RW      4096         [12:0] occupancy target of class c (c = 0 to 15)
0x180+4c    COUNT[c]        RO      0            [12:0] lines now held by class c
0x1C0       OVER            RO      0            [15:0] bit c is 1 while COUNT[c] > TARGET[c]
==========  ==============  ======  ===========  =====================================================

A write to a read-only register ends with OKAY and changes nothing. Unused bits read as 0 and ignore writes. ERROR bits are set by the core when the event happens and cleared by writing 1. The ID register lives in the fabric domain, and every other register in the core domain.

A write to TARGET takes effect in the core within 10 core cycles of the end of its data phase. The OVER flags follow one cycle after a count or target changes, and victim choice in the banks sees them two cycles later. A lookup that meets a target write in that window may therefore choose either way, and the order is free. A read of COUNT returns the count at one cycle during the transfer.

Occupancy
~~~~~~~~~

Each line that is not invalid belongs to one class. Counts change in the cycle after the event that causes them:

==========================================  =====================================================
Event                                       Counts
==========================================  =====================================================
read or write miss allocates a way           +1 for the requester's class; -1 for the victim's class if the victim was not invalid
hit by a request of another class            -1 for the old class, +1 for the requester's (ownership moves to the requester)
hit by a request of the same class           none
==========================================  =====================================================

A way that is fill-pending or filled and waiting for replay counts for its new class from the allocation. The counters take every bank's event in every cycle, so at most four increments and four decrements reach one counter together, and none is lost or delayed. A count never passes 4096 (every line of the slice).

TAP (west edge)
---------------

IEEE 1149.1 TAP on ``jtag_tck``, ``jtag_tms``, ``jtag_tdi``, ``jtag_tdo`` and ``jtag_trst_n``. TDO changes on the falling edge of TCK and is driven 0 outside Shift-IR and Shift-DR. The instruction register has 4 bits and captures 0b0101. There is no boundary scan register.

===========  ===========  =======  ==================================================================
Instruction  Code         Length   Data register
===========  ===========  =======  ==================================================================
IDCODE       0001         32       0x1051_C001 (version 1, part 0x051C, bit 0 is 1); bits [11:1] are 0, since no JEP106 maker code is assigned; chip integration sets the maker's code; the instruction after reset
TEST_CTRL    0010         2        [0] test_mode, [1] bist_mode; captures its value, updates on the falling edge of TCK in Update-DR
BIST_CTRL    0011         1        [0] start; a rise from 0 to 1 at the falling edge of TCK in Update-DR starts BIST while bist_mode is 1
BIST_STATUS  0100         104      [0] done, [1] any fail, [103:2] fail flag of each macro; read only
BYPASS       1111         1        captures 0
others                    1        treated as BYPASS
===========  ===========  =======  ==================================================================

Data registers shift least significant bit first. ``test_mode`` and ``bist_mode`` must not both be 1. The test control bits are static during a test and reach the core through synchronizers, so a change takes effect within 4 core cycles of Update-DR.

Fail flag ``2+i`` belongs to macro ``i``: bank ``k`` holds ``23k`` to ``23k+22`` (its three tag macros, then data group 0 to 3, each with its four 256x128 macros and its 256x64), the fill buffer's five macros are 92 to 96, and the writeback buffer's 97 to 101. BIST_STATUS keeps its value until the next start or a TAP or core reset.

Memory BIST
~~~~~~~~~~~

With ``bist_mode`` 1, a start runs March C- on all 102 macros at once, at core speed: up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), up(r0), with data of all zeros or all ones. It takes about 2,600 core cycles for the 256-row macros, after which done is 1. A macro's fail flag is set on any read that differs from the expected data. Functional traffic is stopped while ``bist_mode`` is 1 (both links are down), the top's datapath is held in reset, and the macros' contents are lost. The core registers answer in bist_mode, and the targets keep their values; the counts clear with the walk. BIST must be entered with the slice idle, since requests still inside are dropped. When ``bist_mode`` falls, the banks run their initialization walk and the links come up again.

Scan (west edge)
----------------

==================  ======  =====  ===========================================================
Port                Dir     Width  Description
==================  ======  =====  ===========================================================
scan_en             in      1      shift when 1, capture when it falls, while test_mode is 1
scan_in             in      29     chain inputs
scan_out            out     29     chain outputs
scan_clk            out     1      shift phase 0 forwarded, so the tester can align its data
==================  ======  =====  ===========================================================

Chains 0 to 12 belong to the top and shift on phase 0, and chains ``13+4k`` to ``16+4k`` belong to bank ``k`` and shift on phase ``k``. For example, chain 2 of bank 1 is chain 19, on ``scan_in[19]`` and ``scan_out[19]``. In shift the four phases are core_clk pulses, one in every four cycles, in slot ``k`` for bank ``k``, so each group shifts at 250 MHz and phase ``k`` rises ``k`` ns after phase 0. The tester launches ``scan_in`` and samples ``scan_out`` against ``scan_clk``, which pulses with phase 0. Each bank chain enters and leaves the bank through a register of the top on phase 0, so a bank chain is two registers longer than the bank's part of it. The slice acts on a change of ``scan_en`` only at the end of a four-slot frame, so all groups always get the same number of shift pulses. It reads ``scan_en`` at the frame's end, three core cycles after the frame's ``scan_clk`` pulse, so a change launched 0 to 1.6 ns after a pulse acts at the end of that pulse's frame: after a fall no further shift pulse comes, and every group gets two core_clk pulses at full speed (capture). Frames go on every four core cycles after capture, with no ``scan_clk`` pulse, and a rise launched 0 to 1.6 ns after the start of a frame's slot 0 (a multiple of four core cycles after the last pulse) gives the first shift pulse eight core cycles after that slot's start. The first rise after ``test_mode`` is set has no pulse to be timed against, so shifting may start one frame later than that. Outside shift ``scan_clk`` is 0. Outside test mode ``scan_out`` follows the last register of each chain and carries no meaning, but it is never unknown after reset, since every chain ends on a register with a reset.

Every chain, the banks' included, ends on a register of the top, so each ``scan_out`` bit changes just after a ``scan_clk`` pulse (slot 0). On a chain of ``L`` registers a bit taken from ``scan_in`` at pulse ``n`` reaches the last register at pulse ``n+L-1`` and is sampled before pulse ``n+L``. Chains of banks 1 to 3 take one frame less, because their bank shifts in slot ``k`` of the same frame in which the top's input register took the bit. Bank 0 shifts at the same edge as the top, so its chains take the full ``L`` frames.

=====================================  =====================  ==================  =====================
Chains                                 Registers              ``scan_out`` slot   Frames through chain
=====================================  =====================  ==================  =====================
0 to 12 (top)                          ``L``                  0                   ``L``
13 to 16 (bank 0)                      ``L``, two in the top  0                   ``L``
``13+4k`` to ``16+4k``, k = 1, 2, 3    ``L``, two in the top  0                   ``L-1``
=====================================  =====================  ==================  =====================

For example, chain 17 (chain 0 of bank 1) has 1,825 registers in the routed slice (1,823 in bank 1). A bit that the tester drives onto ``scan_in[17]`` before pulse 1 shows at ``scan_out[17]`` from pulse 1,824 on, and is read before pulse 1,825. The chain description of the routed slice gives every chain's length.

After a test in scan mode the core state is arbitrary, so ``test_mode`` must be cleared and core reset applied before functional use.

Ordering and hazards
--------------------

Requests that meet on one line are carried out in arrival order, whatever makes the earlier one wait (a fill in progress, a full buffer or a writeback not yet acknowledged). A read returns the data of the last write to that line that arrived before it. A write that arrives after another write to the same line is never overtaken by it. Requests to different lines may finish in any order, also within one bank and one set.

==============================================================  ===========================================================
Case                                                            Outcome
==============================================================  ===========================================================
read of a line being filled                                     waits, then hits on the filled line after the fill
second read of a line with a read miss waiting                  waits behind it, in arrival order
write to a line with an older request waiting                   waits behind it, in arrival order
read or write of a line whose writeback is not acknowledged     waits until memory acknowledges it, then misses and fetches
miss in a set where every way is pending or waiting             waits until a way can be chosen
miss with a dirty victim and the bank's writeback entries full  allocates nothing, waits, and is retried once an entry frees; misses to different lines may take the freed entries in any order
read miss with the bank's fill entries full                     allocates nothing, waits, and is retried once an entry frees; misses to different lines may take the freed entries in any order
mesh write with the write part of the fill buffer full          the flit stays in the request buffer, holding its credit
two banks answering in the same cycle                           the crossbar takes them in turn; order is free
occupancy events of four banks in one cycle                     all counted in that cycle
AHB target write while lookups run                              see Occupancy; order free within the stated window
==============================================================  ===========================================================

A line whose fill has been written stays out of victim choice until every request that waited for it has been retried (it is "filled, waiting for replay"), so a retried miss always hits.

Victim choice
~~~~~~~~~~~~~

A miss picks a way of its set in this order:

#. the lowest-numbered invalid way;
#. otherwise, the ways whose class is over target (OVER bit 1), never a fill-pending or waiting way;
#. otherwise, all ways that are not fill-pending or waiting.

Among the candidates of step 2 or 3, a 16-way tree pseudo-LRU chooses. Its 15 bits form a binary tree, node 0 at the root and node ``n`` having children ``2n+1`` on the left and ``2n+2`` on the right, and way ``w`` is the ``w``-th leaf from the left, so node 0 divides ways 0 to 7 from ways 8 to 15. At each node the walk goes to the right subtree when the bit is 1 and to the left when it is 0, unless that subtree holds no candidate, in which case it goes to the other. Every hit and every allocation sets the bits on the way's path to point away from it. If no way can be chosen the request waits. A bank built with fewer ways (``WAYS`` from 12 to 15) keeps the same 15 bits, and the ways it lacks are never candidates.

Errors
~~~~~~

Every line is stored with a SEC-DED code on each 64-bit word. Data bit j takes as its column the j-th byte value of weight 3 in increasing order for j = 0 to 55, and 0x1F rotated left by j-56 for j = 56 to 63; check bit k is the even parity of the data bits whose column has bit k set. A single-bit error is corrected on a read and sets ERROR[0], but the stored line is not rewritten. A word with an uncorrectable error sets ERROR[1] and makes the read's ``mesh_rsp_error`` 1 on both beats. A fill flit with ``mem_fill_error`` 1 sets ERROR[3] and stores the line as poisoned, so every read of it answers with error 1 until a mesh write replaces it. A poisoned line from a fill is clean and is never written back. A dirty line that holds an uncorrectable word is written back with ``mem_wr_poison`` 1 on the beat that holds that word. A tag entry whose parity fails is treated as invalid and sets ERROR[2]. A line lost this way is not reported on the mesh, and its class count is not decremented, because its class is unknown. A pseudo-LRU parity failure also sets ERROR[2], and the bits are rewritten with good parity. Errors corrected or found on the way from the writeback buffer to memory set ERROR[0] and ERROR[1] too.

Bank partition (``slc_bank``)
-----------------------------

The bank's ports face the spine and are registered within a few microns of the pin. All are on ``clk``. Widths below are for ``WAYS`` = 16. With fewer ways, ``bist_fail`` has one bit for each of the bank's 3 + 5 x ceil(WAYS/4) macros.

============================  ======  =====  ==================================================================
Port                          Dir     Width  Description
============================  ======  =====  ==================================================================
clk                           in      1      core clock, or shift phase k in shift mode
rst_n                         in      1      synchronous reset, already synchronized, active low
scan_en                       in      1      this group's scan enable
scan_in, scan_out             in/out  4      the bank's chains
bist_mode                     in      1      the collar drives the macros
bist_op_valid                 in      1      BIST operation this cycle
bist_op_write                 in      1      1 write, 0 read and compare
bist_op_addr                  in      8      row; macros with 64 rows ignore ops with addr[7:6] not 0
bist_op_data                  in      1      data background (every bit equal to it)
bist_fail                     out     23     sticky fail flag of each macro, cleared by bist_op_clear
bist_op_clear                 in      1      clears bist_fail
walk_done                     out     1      the initialization walk has finished
req_valid                     in      1      request from the bank's queue
req_write                     in      1      1 write line
req_addr                      in      44     tag and set (PA[51:14] and PA[13:8]), {tag, set}, the set in bits 5:0
req_class                     in      4      requester's class
req_txid                      in      8      transaction ID
req_fb_id                     in      4      write: fill buffer write entry holding the data (0 to 11)
req_credit                    out     1      a request buffer has been freed (4 buffers); the top starts with 4 credits
rsp_valid                     out     1      response flit
rsp_write                     out     1      1 completion, 0 read data
rsp_txid                      out     8      transaction ID
rsp_beat                      out     1      beat
rsp_error                     out     1      poisoned line or uncorrectable word
rsp_data                      out     256    corrected data
rsp_credit                    in      1      the hub freed one response entry; the bank starts with 6 entries
miss_valid                    out     1      read miss: fetch this line
miss_id                       out     3      the bank's fill entry, 0 to 4 (fill buffer entry 12+5k+id)
miss_addr                     out     44     tag and set, {tag, set}, the set in bits 5:0
fill_done_valid               in      1      a fill has fully arrived in the fill buffer
fill_done_id                  in      3      the bank's fill entry
fill_done_error               in      1      memory reported an error on a beat of it
pull_valid                    out     1      request for the line held in fill buffer entry pull_id
pull_id                       out     5      fill buffer entry; for its own fill entry the bank sends 16+id; beat 0 may come from the next cycle on
line_valid                    in      1      a beat of the pulled line
line_beat                     in      1      beat
line_data                     in      288    word w of the beat in bits 64w+63:64w, its check byte in bits 256+8w+7:256+8w
line_poison                   in      1      the entry's error flag
evict_valid                   out     1      the evict register holds a dirty victim
evict_id                      out     3      the bank's writeback entry (writeback buffer entry 8k+id)
evict_addr                    out     44     tag and set of the victim, {tag, set}, the set in bits 5:0
evict_grant                   in      1      send the two beats in the next two cycles
evict_beat_valid              out     1      a beat of the victim
evict_beat                    out     1      beat
evict_data                    out     288    raw stored data, word w in bits 64w+63:64w, its check byte in bits 256+8w+7:256+8w
wb_ack_valid                  in      1      memory acknowledged one of the bank's writebacks
wb_ack_id                     in      3      the bank's writeback entry
occ_inc_valid, occ_inc_class  out     1, 4   one increment this cycle
occ_dec_valid, occ_dec_class  out     1, 4   one decrement this cycle
over_target                   in      16     OVER flags
err_corrected                 out     1      one pulse for each read with a corrected word
err_uncorrectable             out     1      one pulse for each read with an uncorrectable word
err_parity                    out     1      pulse on a tag parity error
============================  ======  =====  ==================================================================

The bank owns fill buffer entries ``12+5k`` to ``16+5k`` for its read misses (it names them ``16+id`` and the top turns that into ``12+5k+id``) and writeback buffer entries ``8k`` to ``8k+7``, and tracks which are free. Fill buffer entries 0 to 11 hold mesh write data and are allocated by the top in arrival order. Write and read entries are never shared, so a read miss never waits for a mesh write. A pulled write entry is freed by the top after its second beat, and a bank's fill entry is free again once both beats of its pull have reached the bank, so the bank may name the entry in a new ``miss`` while the pulled line still waits to be written into its data array. The bank has at most one pull outstanding, and the top returns both beats of it on consecutive cycles. The bank sends its next pull two cycles after the first beat of the last one is on line_valid, at the earliest. The top answers ``evict_grant`` only to a bank whose ``evict_valid`` is 1, and the bank may raise ``evict_valid`` for its next victim from the cycle after the second beat. The top clears the bank's writeback entry with ``wb_ack_valid`` once memory has acknowledged it.
