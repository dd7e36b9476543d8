Marabou-LSE interface
=====================

Marabou-LSE takes one frame stream from the parser, rewrites the MPLS label stack of each frame as the incoming-label table says, and passes the frame on to the queue manager with its egress port and traffic class. Software loads the tables and reads the counters over AXI4-Lite. This document gives what is seen at the ports and registers, fully enough to verify the block from. The plan and its floorplan are in the Marabou-LSE specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 28 8 12 52

   * - port
     - dir
     - clock
     - function
   * - ``clk``
     - in
     -
     - core clock, 117.5 MHz
   * - ``rst_n``
     - in
     - async
     - core reset, active low
   * - ``s_axil_aclk``
     - in
     -
     - register clock, ``clk`` divided by two outside the block, rising edges aligned with every other ``clk`` rising edge
   * - ``s_axil_aresetn``
     - in
     - async
     - register interface reset, active low
   * - ``s_axis_tdata[127:0]``, ``s_axis_tkeep[15:0]``, ``s_axis_tlast``, ``s_axis_tvalid``
     - in
     - ``clk``
     - ingress stream from the parser
   * - ``s_axis_tready``
     - out
     - ``clk``
     - ingress ready, driven from a register
   * - ``m_axis_tdata[127:0]``, ``m_axis_tkeep[15:0]``, ``m_axis_tlast``, ``m_axis_tvalid``
     - out
     - ``clk``
     - egress stream to the queue manager
   * - ``m_axis_tdest[3:0]``
     - out
     - ``clk``
     - egress port of the frame
   * - ``m_axis_tuser[3:0]``
     - out
     - ``clk``
     - bit 3 abort, bits 2:0 traffic class
   * - ``m_axis_tready``
     - in
     - ``clk``
     - egress ready
   * - ``s_axil_awaddr[15:0]``, ``s_axil_awvalid``, ``s_axil_awready``
     - in, in, out
     - ``s_axil_aclk``
     - write address
   * - ``s_axil_wdata[31:0]``, ``s_axil_wstrb[3:0]``, ``s_axil_wvalid``, ``s_axil_wready``
     - in, in, in, out
     - ``s_axil_aclk``
     - write data
   * - ``s_axil_bresp[1:0]``, ``s_axil_bvalid``, ``s_axil_bready``
     - out, out, in
     - ``s_axil_aclk``
     - write response
   * - ``s_axil_araddr[15:0]``, ``s_axil_arvalid``, ``s_axil_arready``
     - in, in, out
     - ``s_axil_aclk``
     - read address
   * - ``s_axil_rdata[31:0]``, ``s_axil_rresp[1:0]``, ``s_axil_rvalid``, ``s_axil_rready``
     - out, out, out, in
     - ``s_axil_aclk``
     - read data
   * - ``test_mode``
     - in
     - static
     - 1 in every test mode: reset synchronizers pass the resets through
   * - ``scan_en``
     - in
     - ``clk``, ``s_axil_aclk``
     - scan shift enable, also the clock gates' test enable
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - ``clk``, ``s_axil_aclk``
     - scan chains; ``scan_out`` is low until the chains are stitched

In functional operation ``test_mode`` and ``scan_en`` are 0 and ``scan_in`` is ignored.

Streams
-------

Both streams follow AXI4-Stream. A beat transfers on a rising edge of ``clk`` at which TVALID and TREADY are both high. Byte *i* of a beat is ``tdata[8i+7:8i]`` and is qualified by ``tkeep[i]``. Byte 0 of a frame is byte 0 of its first beat, so a frame of *n* bytes takes ceil(*n*/16) beats. Every beat but the last has all sixteen TKEEP bits set. The last beat has TLAST set and TKEEP set on bytes 0 to *k*-1 only (1 <= *k* <= 16). The frames carry no frame check sequence. Multi-byte fields are in network order, with the most significant byte first.

The parser must keep to these rules and to AXI4-Stream stability. A frame of any length from one byte up is accepted. The block never changes ``s_axis_tready`` in response to ``s_axis_tvalid`` in the same cycle. It holds every output signal stable while ``m_axis_tvalid`` is high and ``m_axis_tready`` is low. The output may have idle cycles inside a frame when the input had them, because frames are cut through.

``m_axis_tdest`` and ``m_axis_tuser[2:0]`` are constant on every beat of a frame. ``m_axis_tuser[3]`` (abort) is valid only on the TLAST beat and must be sampled there. It is 1 only on the closing beat that ends a frame cut by a core reset (see Resets). Frames leave in the order in which they arrived. A dropped frame does not leave at all.

Frame processing
----------------

Classification
~~~~~~~~~~~~~~

The Ethertype is in bytes 12 and 13. If it is 0x8100, the frame carries one VLAN tag, the Ethertype proper is in bytes 16 and 17, and the header length *H* is 18. Otherwise *H* is 14. Only one tag is recognised: an inner 0x8100 is an Ethertype like any other. A frame whose Ethertype (after the tag, if any) is 0x8847 is MPLS. Its label stack entries *L1*, *L2*, ... follow at bytes *H*, *H*\+4, and so on. An entry holds the label in bits 31:12, the traffic class TC in bits 11:9, the bottom-of-stack bit S in bit 8 and the TTL in bits 7:0, with bit 31 the most significant bit of the first byte. At most the first four entries are read.

Each frame has exactly one outcome, decided in this order:

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - outcome
     - condition
     - what leaves
   * - short
     - the frame is shorter than *H* bytes, or ends before a byte that the steps below read
     - nothing (dropped)
   * - non-MPLS
     - the Ethertype is not 0x8847
     - the frame unchanged, to the exception port
   * - label range, TTL expired, miss, not IPv4
     - see the lookup chain below
     - the frame unchanged, to the exception port
   * - stack error
     - see the lookup chain below
     - nothing (dropped), or with CONTROL.STACK_EXC set the frame unchanged, to the exception port
   * - forwarded
     - the chain ends in swap, swap and push, or penultimate-hop pop
     - the rewritten frame, to the entry's port

A frame sent unchanged to the exception port leaves with ``m_axis_tdest`` equal to CONTROL.EXC_PORT and traffic class (``m_axis_tuser[2:0]``) equal to CONTROL.EXC_TC, both read when the frame's outcome is decided. CONTROL.STACK_EXC is read at the same moment, so the CONTROL value in force in the cycle in which a stack error is decided settles both whether the frame leaves and with which port and class. A later write to CONTROL does not change a frame whose outcome is already decided.

Lookup chain
~~~~~~~~~~~~

The chain starts at *k* = 1 with the working TTL *w* equal to the TTL of *L1*. TTL_PIPE is the CONTROL bit of that name. It is read at each step that uses it, so a frame in the block while it changes can take either value at each step. For each *k*:

1. If the frame is shorter than *H* + 4\ *k* bytes, so that *Lk* is not whole, the outcome is short.
2. If the label of *Lk* is 4,096 or more, the outcome is label range. No table is read.
3. If *w* is 0 or 1, the outcome is TTL expired. No table is read.
4. The incoming-label table entry *E* at index label(*Lk*) is read. If its valid bit is 0, the outcome is miss.
5. By the entry's operation:

   - pop: if S(*Lk*) is 1 or *k* is 4, the outcome is stack error. Otherwise *k* becomes *k*\+1, and with TTL_PIPE set *w* becomes the TTL of the new *Lk* (with TTL_PIPE clear *w* is kept). The chain goes on at step 1.
   - swap: *Lk* is replaced by (E.LABEL, TC(*Lk*), S(*Lk*), *w*-1). The entries above *Lk* are removed and those below it are unchanged.
   - swap and push: the tunnel-table entry *T* at index E.TUNNEL is read. If its valid bit is 0, the outcome is miss. Otherwise *Lk* is replaced as for swap, and the entry (T.LABEL, T.TC, 0, TTL) is pushed above it, where TTL is T.TTL with TTL_PIPE set and *w*-1 with it clear. The entries above the old *Lk* are removed.
   - penultimate-hop pop: *Lk* and the entries above it are removed. If S(*Lk*) is 0, the next entry is exposed, and with TTL_PIPE clear its TTL becomes *w*-1. If the frame ends inside that entry, it is forwarded with the entry's bytes unchanged. If S(*Lk*) is 1, the payload at byte *P* = *H* + 4\ *k* must be IPv4: if the frame is shorter than *P*\+12 bytes the outcome is short, and if the upper four bits of byte *P* are not 4 the outcome is not IPv4. Otherwise the Ethertype becomes 0x0800, and with TTL_PIPE clear the IPv4 TTL (byte *P*\+8) becomes *w*-1 and the header checksum (bytes *P*\+10 and *P*\+11) is updated as RFC 1624 gives in its equation 3, HC' = ~(~HC + ~m + m'), in 16-bit one's-complement arithmetic, where m and m' are the old and new 16-bit words formed by the TTL and protocol bytes. With TTL_PIPE set the IPv4 header is unchanged.

A forwarded frame leaves with ``m_axis_tdest`` equal to E.PORT (T.PORT after a push) and a traffic class equal to TC(*Lk*) (T.TC after a push). Every byte that the rules above do not change keeps its value, and the bytes after the label stack move with it, so the frame grows by four bytes for each entry pushed and shrinks by four for each removed.

The first lookup of a frame is issued only when the block holds the frame's first 48 bytes, or the whole frame if it is shorter. Every byte that the chain reads then lies within that window.

Tables
------

The incoming-label table has 4,096 entries of 64 bits, indexed by label. The tunnel table has 1,024 entries of 64 bits. Neither table is initialised: after power-up and after a BIST run their contents are undefined, and software must load every entry that traffic can reach before it sets CONTROL.FWD_EN. Bits not listed are reserved: software writes them as 0, and the block ignores them.

.. list-table:: Incoming-label table entry
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - meaning
   * - 63
     - VALID
     - 1 for an entry in use
   * - 62:61
     - OP
     - 0 swap, 1 swap and push, 2 pop, 3 penultimate-hop pop
   * - 60:57
     - PORT
     - egress port (swap and penultimate-hop pop)
   * - 41:32
     - TUNNEL
     - tunnel-table index (swap and push)
   * - 19:0
     - LABEL
     - outgoing label (swap and swap and push)

.. list-table:: Tunnel table entry
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - meaning
   * - 63
     - VALID
     - 1 for an entry in use
   * - 51:48
     - PORT
     - egress port
   * - 42:40
     - TC
     - traffic class of the pushed entry and of the frame
   * - 39:32
     - TTL
     - TTL of the pushed entry with TTL_PIPE set
   * - 19:0
     - LABEL
     - pushed label

Registers
---------

The register interface is AXI4-Lite with a 16-bit byte address and 32-bit data. Address bits 1:0 are ignored. Write strobes are ignored, so every write writes a whole register. The block takes one access at a time: it raises AWREADY and WREADY together once both AWVALID and WVALID are high, and answers on B before it takes another access. If a write and a read are presented together, the write is taken first. Unlisted addresses, reserved bits and BIST_CTRL read as 0, and writes to unlisted or read-only addresses are ignored. Both are answered with OKAY. The only other response is SLVERR, described under Resets.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - address
     - register
     - access
     - fields
   * - 0x0000
     - ID
     - RO
     - 0x4C534501
   * - 0x0004
     - CONTROL
     - RW
     - bit 0 FWD_EN, bit 1 TTL_PIPE, bit 2 STACK_EXC, bits 7:4 EXC_PORT, bits 10:8 EXC_TC; reset value 0
   * - 0x0008
     - STATUS
     - RO
     - bit 0 BUSY (a frame is in the block), bit 1 TABLE_BUSY, bit 2 BIST_PENDING, bit 3 BIST_RUNNING, bit 4 BIST_DONE, bit 5 BIST_FAIL
   * - 0x000C
     - BIST_CTRL
     - WO
     - bit 0 START: writing 1 requests a BIST run
   * - 0x0010
     - BIST_RESULT
     - RO
     - bits 13:0, one per SRAM, set when it failed in the last run: bits 7:0 incoming-label banks 0 to 7, bits 9:8 tunnel banks 0 and 1, bits 13:10 frame FIFO slices 0 to 3
   * - 0x0020
     - TABLE_CMD
     - RW
     - bits 11:0 INDEX, bit 16 TABLE (0 incoming-label, 1 tunnel), bit 17 WRITE, bit 31 BUSY (read only); a write starts a command; reset value 0
   * - 0x0024
     - TABLE_DATA_LO
     - RW
     - entry bits 31:0; reset value 0
   * - 0x0028
     - TABLE_DATA_HI
     - RW
     - entry bits 63:32; reset value 0
   * - 0x0040
     - FRAMES_IN
     - RO
     - frames whose first beat was accepted
   * - 0x0044
     - FRAMES_OUT
     - RO
     - frames that left whole (TLAST beat transferred without abort)
   * - 0x0048
     - FORWARDED
     - RO
     - frames forwarded by the tables
   * - 0x004C
     - MISS
     - RO
     - outcome miss
   * - 0x0050
     - TTL_EXPIRED
     - RO
     - outcome TTL expired
   * - 0x0054
     - LABEL_RANGE
     - RO
     - outcome label range
   * - 0x0058
     - NON_MPLS
     - RO
     - outcome non-MPLS
   * - 0x005C
     - NOT_IPV4
     - RO
     - outcome not IPv4
   * - 0x0060
     - SHORT
     - RO
     - outcome short
   * - 0x0064
     - STACK_ERROR
     - RO
     - outcome stack error
   * - 0x0068
     - ABORTED
     - RO
     - output frames closed with abort
   * - 0x006C
     - LOOKUPS
     - RO
     - incoming-label table reads made by lookup chains

STACK_EXC is present from release 2.1. A stack error that it sends to the exception port keeps its outcome and is counted in STACK_ERROR. Revision 2.0 reads bit 2 of CONTROL as 0 and always drops stack errors.

Counters are 32 bits wide, wrap at 2\ :sup:`32`, and are cleared only by ``rst_n``. A frame is counted in its outcome counter when its first beat is taken for output in frame order, or is discarded if the frame is dropped. That is at or after the moment its outcome is decided, and can be well after it while the output is stalled. It is counted in FRAMES_OUT when its TLAST beat transfers, so a read during traffic can find a frame counted in one and not yet in the other.

Table commands
~~~~~~~~~~~~~~

A write to TABLE_CMD starts a command on the entry that TABLE and INDEX select. For the tunnel table only INDEX bits 9:0 are used. A write command writes TABLE_DATA_HI and TABLE_DATA_LO into the entry. A read command loads the entry into TABLE_DATA_HI and TABLE_DATA_LO. BUSY (in TABLE_CMD, and TABLE_BUSY in STATUS) is 1 from the write that starts the command until the command is done, and a read's data is valid once BUSY is 0. While BUSY is 1, or while a BIST run is pending or running, writes to TABLE_CMD, TABLE_DATA_LO and TABLE_DATA_HI are ignored. A returning chain keeps its lookup slot, and a command waits for a free one. A free slot goes to the first lookup of a new frame before a command, but a command that a frame has passed over once takes the next free slot, so a command can delay a frame, and the frames behind it, to the following free slot.

Requests on one resource
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - requests
     - outcome
   * - table write and a lookup of the same entry
     - Each reads or writes the entry at its own slot, so a lookup sees the entry as it was at that slot. A frame whose first beat is accepted after the write's B response uses the new entry. A frame whose last beat left before the write's AW transfer used the old one. A frame in between may see either, label by label, and never a mixture of the two within one entry.
   * - table command and lookup chains
     - A returning chain is never delayed by a command, and a new frame is delayed as given under Table commands.
   * - tunnel-table command and tunnel reads by chains
     - They never meet: a command that takes free slot *s* uses its tunnel bank at *s*\+3, and no chain reads that bank then.
   * - two commands
     - They cannot meet: a command is ignored while another is busy.
   * - BIST and traffic
     - A START write sets BIST_PENDING and clears FWD_EN, and leaves the other CONTROL fields as they are. The input stops taking frames after the TLAST of a frame in progress. BIST starts once every frame has left and no command is busy, and BIST_PENDING then becomes BIST_RUNNING. A run does not wait for the discard that follows a core reset, which goes on during the run. While a run is pending or running, writes that set FWD_EN are ignored, and a START write has no further effect. At the end BIST_RUNNING clears, BIST_DONE is set, and BIST_FAIL and BIST_RESULT give the result. BIST_DONE is cleared by the next START. The tables must be reloaded before FWD_EN is set again.
   * - a write and a read on AXI4-Lite
     - The write is taken first.

Forwarding enable
~~~~~~~~~~~~~~~~~

``s_axis_tready`` is low while CONTROL.FWD_EN is 0, outside the discard that follows a core reset (see Resets). FWD_EN is 0 after ``rst_n`` and is cleared by a BIST request, so no frame is looked up in tables that were not loaded. Clearing FWD_EN by a register write stops the input after the TLAST of a frame in progress, and frames already inside the block still leave.

Resets
------

Each reset can be asserted asynchronously, in either order, and is released synchronously inside the block. Both resets together take effect at once. ``rst_n`` alone is sampled by ``clk`` and takes effect at its edges, and ``s_axil_aresetn`` alone is sampled by ``s_axil_aclk`` and takes effect at its edges. Below, the edges of a core reset are the rising edges of ``clk`` counted from the first edge at which ``rst_n`` is sampled low, and the edges of its release from the first edge at which it is sampled high. A change of ``rst_n`` within the setup and hold window of an edge can be sampled at that edge or at the next one. The core is cleared after the fourth edge and is in reset from the fifth, and no port takes a transfer while it is in reset. It leaves reset after the fourth edge of the release and runs from the fifth. ``clk`` must run while ``rst_n`` is low, and ``rst_n`` must stay low for at least two ``s_axil_aclk`` cycles. The edges of a register interface reset are the rising edges of ``s_axil_aclk``, counted in the same way from the first edge at which ``s_axil_aresetn`` is sampled low or high, with the same latitude. ``s_axil_aresetn`` alone must stay low for at least two ``s_axil_aclk`` cycles. At power-up both resets must be low together while ``clk`` and ``s_axil_aclk`` run, because only both together reset the stream port stages and the access handshake.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - reset
     - effect
   * - ``rst_n`` alone
     - Resets the core: frames inside the block, lookup chains, configuration (CONTROL), counters, table command state and BIST state. Table contents are kept, but FWD_EN is 0 afterwards.

       ``s_axis_tready`` falls at the third edge, so no input beat transfers at the fourth edge or later, and rises again no earlier than the fourth edge of the release, so that the first beat can transfer at the fifth. An input frame that was cut is discarded after the release: the input takes and drops its remaining beats, up to and including its TLAST beat, whatever FWD_EN is.

       The output register takes the beats of the frame in progress as usual up to the third edge. A frame still in progress is then closed with one more beat that has TLAST and ``m_axis_tuser[3]`` set, TKEEP 0x0001 and undefined data, loaded at the fourth edge or, under back-pressure, at the first later edge at which the output register is free. The frame is closed once. It is counted in ABORTED once, at the fifth edge of the release or, if the closing beat transfers later, at the edge after that transfer. If ``rst_n`` is sampled low again at the second edge of the release, the count waits for the next release, and a count made before a later core reset clears the counters is lost with them. A TLAST beat already held on the port under back-pressure stays there, and its frame leaves whole without an abort. It is counted in FRAMES_OUT only if it transfers while the core runs, at the fifth edge of the release or later.

       The AXI4-Lite stage stops at the first rising edge of ``s_axil_aclk`` at or after the third edge. It takes no access at a later register edge, and answers SLVERR (read data 0) at the next register edge to an access that it has taken and not answered by then. It starts again at the first rising edge of ``s_axil_aclk`` at or after the third edge of the release, and an access then transfers at the second register edge after that at the earliest. An access that the core carries out before it is cleared keeps its effect even when it is answered SLVERR, and a table command that is busy when the core is cleared either writes or reads its entry whole or is dropped. TABLE_CMD reads 0 after the release in either case, so software repeats a command that a core reset may have cut.
   * - ``s_axil_aresetn`` alone
     - Resets the AXI4-Lite protocol stage only. Traffic goes on with the configuration, counters and tables that it had.

       The stage stops at the second edge, so no access transfers at the third edge or later, and BVALID and RVALID fall at the third edge. An access that transferred at the second edge or earlier is carried out by the core whole and keeps its effect, and a response to it that has not been taken by the third edge is dropped. The stage is cleared after the fourth edge. An access that the stage had not yet transferred is dropped.

       From the first ``clk`` edge after the third edge to the first ``clk`` edge after the third edge of the release, the core ignores the access handshake. The stage leaves reset after the fourth edge of the release, and an access then transfers at the sixth edge of the release at the earliest and is carried out exactly once.
   * - both
     - Resets everything but the table contents, which are kept, the stream port stages included. A frame in progress on either stream is cut without a closing beat, so the parser and the queue manager must be reset with the block.

The request and acknowledge toggles that pass accesses between the two clocks are cleared on the ``s_axil_aclk`` side after the fourth edge of a register interface reset, and held at zero on the ``clk`` side while the core ignores the handshake, so both sides are at zero when it ends. In a core reset alone the core side keeps its toggles, and the AXI4-Lite stage takes their values from the register edge after it stops to the one at which it starts again, so the two sides are in step after every release, whatever the number of earlier accesses.

Memory BIST
-----------

BIST runs March C- at speed on all fourteen SRAMs at once, with a data background of alternating pairs of bits. It destroys the contents of both tables. March C- takes ten operations at each of the 512 addresses, so BIST_RUNNING stays set for 5,124 ``clk`` cycles: 5,120 operations and four cycles of entry, flush and exit. Software requests it through BIST_CTRL and polls STATUS.
