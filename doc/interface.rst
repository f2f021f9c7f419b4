Lengthwise-BHS interfaces
=========================

The scanner ``bhs_top`` takes soft data on an AXI4-Stream slave, sends block reports on
an AXI4-Stream master and is controlled over AXI4-Lite on a clock it forwards itself.
Inside, four ``bhs_dec`` partitions take codewords, code-table writes and report
credits from the top over short registered ports. This document gives everything
seen at those ports and in the register map, so that a testbench can be written from
it. How the design works is in *Lengthwise-BHS specification*.


Top-level ports
---------------

.. list-table:: ``bhs_top`` ports
   :header-rows: 1
   :widths: 26 7 7 14 46

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.111 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ctl_rst_n``
     - in
     - 1
     - async
     - control reset, active low
   * - ``s_axis_soft_tvalid``
     - in
     - 1
     - ``clk``
     - soft-data beat valid
   * - ``s_axis_soft_tready``
     - out
     - 1
     - ``clk``
     - soft-data beat taken (registered)
   * - ``s_axis_soft_tdata``
     - in
     - 128
     - ``clk``
     - 40 samples of 3 bits, sample j in [3j + 2 : 3j], [127:120] ignored
   * - ``s_axis_soft_tuser``
     - in
     - 16
     - ``clk``
     - [7:0] wordline, [10:8] read-retry offset, [14:11] codeword index in the
       read, [15] ignored. Sampled on the first beat, it becomes the codeword tag
   * - ``s_axis_soft_tlast``
     - in
     - 1
     - ``clk``
     - on the 232nd beat of a codeword, checked against the beat count
   * - ``m_axis_rpt_tvalid``
     - out
     - 1
     - ``clk``
     - block-report word valid
   * - ``m_axis_rpt_tready``
     - in
     - 1
     - ``clk``
     - block-report word taken
   * - ``m_axis_rpt_tdata``
     - out
     - 64
     - ``clk``
     - block-report word
   * - ``m_axis_rpt_tlast``
     - out
     - 1
     - ``clk``
     - on the second word of a block report
   * - ``s_axil_aclk``
     - out
     - 1
     -
     - ``ctl_clk`` (2.222 ns) forwarded, the AXI4-Lite clock
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1, 1
     - ``s_axil_aclk``
     - write address handshake
   * - ``s_axil_awaddr``
     - in
     - 16
     - ``s_axil_aclk``
     - write byte address
   * - ``s_axil_awprot``
     - in
     - 3
     - ``s_axil_aclk``
     - ignored
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1, 1
     - ``s_axil_aclk``
     - write data handshake
   * - ``s_axil_wdata``
     - in
     - 32
     - ``s_axil_aclk``
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - ``s_axil_aclk``
     - 1111 on every write. Any other value is answered with SLVERR and writes
       nothing
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1, 1
     - ``s_axil_aclk``
     - write response handshake
   * - ``s_axil_bresp``
     - out
     - 2
     - ``s_axil_aclk``
     - OKAY (00) or SLVERR (10)
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1, 1
     - ``s_axil_aclk``
     - read address handshake
   * - ``s_axil_araddr``
     - in
     - 16
     - ``s_axil_aclk``
     - read byte address
   * - ``s_axil_arprot``
     - in
     - 3
     - ``s_axil_aclk``
     - ignored
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1, 1
     - ``s_axil_aclk``
     - read data handshake
   * - ``s_axil_rdata``
     - out
     - 32
     - ``s_axil_aclk``
     - read data
   * - ``s_axil_rresp``
     - out
     - 2
     - ``s_axil_aclk``
     - OKAY (00) or SLVERR (10)
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     -
     - scan shift enable and scan mode, both 0 in function
   * - ``scan_in``, ``scan_out``
     - in, out
     - 184
     - ``clk`` in shift
     - chains. [42i + 41 : 42i] are partition i's, [183:168] the top's own 16

Every output other than ``s_axil_aclk`` comes from a register. The two streams have a
register slice of two entries at their pins, so that no stream input reaches the
distributor's or the ranker's logic.
``s_axis_soft_tdata``, ``tuser`` and ``tlast`` reach a register through at most one
cell, ``s_axis_soft_tvalid`` through at most three, and ``m_axis_rpt_tready`` only
reaches the report slice's own registers and clock-gate enables. The AXI4-Lite valid
and ready inputs, and ``wstrb``, pass the slave's handshake logic before a register.


Soft-data stream
----------------

``s_axis_soft_`` follows the AXI4-Stream rules. A beat is taken in a cycle where
``tvalid`` and ``tready`` are both 1. Once ``tvalid`` is raised, it and the beat's
``tdata``, ``tuser`` and ``tlast`` must stay until the beat is taken, and ``tvalid``
must not wait for ``tready``.

A codeword is exactly 232 beats, with ``tlast`` on the 232nd and on no other. Beat b
carries half-column b: bits 40(b & 1) to 40(b & 1) + 39 of block column b >> 1, sample
j in ``tdata[3j + 2 : 3j]`` for bit 40(b & 1) + j. ``tuser`` is sampled on the first
beat only and is returned in every report of the codeword as its tag.

The port has a register slice of two entries in front of the distributor, and
``tready`` at the port is the distributor's ready of the cycle before. The port also
counts the beats it takes. After a beat with ``tlast``, and after the 232nd beat of a
codeword, it takes nothing more until the slice has passed every beat on and the
distributor is ready for the next codeword, so the port's codeword boundary is the
distributor's. A beat that passes the slice at once reaches the distributor one cycle
after the port.

Between codewords the distributor is ready only while stream enable (CTRL[0]) is set,
a decoder holds a credit, no code-table or MAX_ITER write is held, the core domain is
out of reset and no new block waits for the previous one to be scored (see *Blocks*).
Once it has taken the first beat of a codeword, it stays ready until it has taken the
last beat, unless the core is reset.

So a codeword that has started is taken whole, and clearing stream enable or holding a
code-table write stops the stream at the next codeword boundary. At the port
``tready`` rises a cycle after the distributor is ready at a boundary, and two
codewords that follow each other at once leave the port idle for two cycles between
them. Should one of the conditions above end in the cycle after the port opened, the
codeword's first beat waits in the slice, and the rest of it at the port, until the
distributor can start it. Within a codeword one beat a cycle is taken while ``tvalid``
is 1. Because the port closes a cycle ahead of the 232nd beat, a sender that pauses
just before that beat can see ``tready`` at 0 for a cycle. Each sample becomes the
6-bit LLR ``LLR[o][sample]`` of the codeword's offset o (register map below), looked up
on the beat's way to the decoder. A beat that passes the slice at once reaches the
decoder four cycles after it was taken at the port, one cycle in the slice and three in
the distributor.

Framing errors
~~~~~~~~~~~~~~

The distributor compares ``tlast`` with its beat count. A codeword whose ``tlast``
is misplaced is still decoded from 232 beats, and the stream is back in step after
the next ``tlast``.

.. list-table:: Misplaced ``tlast``
   :header-rows: 1
   :widths: 18 41 41

   * - case
     - the codeword
     - after it
   * - short, ``tlast`` on beat k (k = 1 to 231)
     - Beat k is the codeword's last data beat. The distributor completes the
       codeword with 232 - k erasure beats, one a cycle, while its ready stays 0.
       An erasure carries LLR 0 in all 40 samples and is not looked up in the LLR
       table.
     - The next beat taken is the first beat of a new codeword. The port sees
       ``tlast`` only once it has taken beat k, so it may take that first beat in
       the next cycle before it closes. The beat then waits in the slice until the
       erasures are done and the distributor can start the codeword, and
       ``tready`` stays 0 meanwhile.
   * - long, no ``tlast`` on beat 232
     - The codeword is cut after 232 beats as usual and decoded from them.
     - ``tready`` is 1, whatever stream enable and the decoders' credits say, and
       every beat up to and including the next beat with ``tlast`` is taken and
       dropped. ``tready`` is 0 for one cycle after beat 232, and again after every
       further 232 beats of the drop, because the port's beat count, dropped beats
       included, closes the port a cycle ahead of every 232nd beat. The beat after
       the dropped ``tlast`` is the first beat of a new codeword, which waits for the
       usual conditions above. As after a short codeword, the port may take it in
       the cycle after the ``tlast``, and it then waits in the slice.

The broken codeword is decoded, reported and counted like any other. It keeps its
tag (``tuser`` of its first beat) and its place in the read, wordline and block, and
its result enters the statistics as usual. Either case sets STATUS[8] (framing
error). It stays 1 until the statistics are cleared (CTRL[8]) or the core or control
domain is reset, and further errors leave it at 1. A core reset during the erasures
or the drop ends them, and the next beat taken after the reset is a first beat.

So a lost or an extra beat spoils at most the codeword it falls in. For example, a
codeword that lost beat 100 on the way arrives with ``tlast`` on its 231st beat.
Every beat after the lost one reaches the decoder one place early, the 232nd is an
erasure, and the codeword most likely fails. The codeword after it decodes normally.


Block-report stream
-------------------

``m_axis_rpt_`` follows the AXI4-Stream rules. A word is sent in a cycle where
``tvalid`` and ``tready`` are both 1. Once ``tvalid`` is raised, it and ``tdata`` and
``tlast`` stay until the word is taken. A block report is two words, and ``tlast`` is
1 on the second. ``tready`` may stay low for any time, and nothing is lost.

The port has a register slice of two entries behind the ranker, which holds one whole
block report. A word reaches the port one cycle after the ranker sends it. The ranker
counts a block in BLOCKS_DONE and goes on with the next block as soon as both words of
its report are in the slice, so one report can wait at the port while the next block
is scored. When that block's report is ready and the slice is still full, the ranker
takes no further fitted wordlines, and the fitter, the collector and in the end the
decoders and the soft stream stop one after the other until the port takes the
waiting report.

.. list-table:: Block report, word 0
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [63:48]
     - block number (BLOCK_NUMBER as sampled at the block's first beat)
   * - [47:16]
     - score, sum of e[o*] over the block's wordlines, saturating at 2\ :sup:`32` - 1
   * - [15:11]
     - position in the ranked list after the update (0 = worst), 31 when not ranked
   * - [10:9]
     - action: 0 keep, 1 refresh, 2 retire
   * - [8:0]
     - 0

.. list-table:: Block report, word 1
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [63:56]
     - worst wordline, the one with the largest e[o*] (the first fitted among
       equals)
   * - [55:50]
     - that wordline's fitted shift
   * - [49:41]
     - wordlines fitted (1 to 256)
   * - [40:25]
     - failed codewords in the block, over all offsets
   * - [24:0]
     - 0

The action is retire when a codeword of the block failed at its wordline's fitted
offset (failed[o*] not 0 for some wordline), else refresh when the score is at least
REFRESH_THRESHOLD, else keep. Scores, e[o*] and the ranked list are defined in
*Lengthwise-BHS specification*, section *Statistics, fit and ranking*.


Blocks
------

CW_PER_READ, WL_PER_BLOCK, BLOCK_NUMBER and REFRESH_THRESHOLD are the block settings.
The core samples all four when it takes the first beat of a block, and the block's
fits, score, report and ranked entry use the sampled values. A block's first beat is
the first beat of a codeword taken after a write to any of the four registers, or
after a core reset. Reads of the registers return the value last written, not the
sampled one.

The first beat of a new block is not taken before the previous block has been
scored, that is, before every codeword taken earlier has been counted, every wordline
they completed has been fitted and the previous block's report has reached the report
slice of ``m_axis_rpt_`` (see *Block-report stream*). Until then
``s_axis_soft_tready`` stays 0 at the codeword boundary. STATUS[7] is 1 from the
request (a settings write or a core reset) until the previous block has been scored,
whether or not a beat is offered.

Firmware follows these rules:

* It writes a block's settings after the last beat of the previous block has been
  taken and waits for the write responses before it offers the block's first beat.
  It need not wait for the previous block's report.
* It does not write the block settings while a block is being streamed. The block's
  remaining codewords would wait for a block that cannot finish, or be counted under
  the new settings.
* It streams every codeword of a block. A block left with some wordlines fitted but
  fewer than its WL_PER_BLOCK holds the next block back until firmware clears the
  statistics, which drops the unfinished block without a report.

Blocks that follow one another without a settings write share the settings. They are
not separated in the stream, and the ranker closes each after WL_PER_BLOCK fitted
wordlines.


AXI4-Lite
---------

The slave runs on ``s_axil_aclk`` and follows the AXI4-Lite rules. It handles one write
and one read at a time. A write needs both its address and its data, which may come in
either order or together. ``awready``, ``wready`` and ``arready`` are 1 while the
slave has room. Each falls once its address or data has been taken, and rises again
in the cycle after the response has been taken. A response holds until ``bready`` or
``rready``. ``awprot`` and ``arprot`` are ignored.

Every register and window word is written whole, so a write must have all four
``wstrb`` bits set (1111). A write with any other ``wstrb`` is answered with SLVERR at
once, never held, and changes nothing: no register, LLR entry, window or memory is
written, and it has no side effect (no clear, no held code-table or MAX_ITER write, no
new block). Reads do not look at ``wstrb``.

The response is SLVERR, with read data 0, for:

* a write whose ``wstrb`` is not 1111, to any address,
* an address with no register or window (including EDGE slices 6 and 7),
* a read of the EDGE or SPARE window,
* any access to a window (0x4000 and up), and a read of RANK_BLOCK or RANK_SCORE
  (0x0100 to 0x017C), while the core domain is in reset.

Every other access gets OKAY. The other registers stay accessible while the core
domain is in reset. Bits that a register does not define read 0 and ignore writes,
and writes to read-only registers are ignored.

A write to EDGE or SPARE, or one that changes MAX_ITER, is held without ``bvalid``
until all four decoders are idle. While a write is held the distributor starts no new
codeword, so the wait is bounded by the codewords already in flight (about 2,300
``clk`` cycles each at four iterations). The write then goes to all four decoders at
once, and ``bvalid`` follows.

Histogram, fitted-shift and trajectory window accesses wait for the update under way
on that memory, as set out in *Shared resources and order*. A read of HIST, FIT, TRAJ,
RANK_BLOCK or RANK_SCORE waits while a code-table or MAX_ITER write is held and is
answered after it, 2,000 to 3,000 ``clk`` cycles later with four decoders busy. Reads
of the other registers are answered at once, but the slave takes no further read
while one waits.


Register map
------------

Byte addresses, 32-bit registers, ``ctl_clk`` domain. Address bits [1:0] are ignored,
so an unaligned address such as 0x0001 or 0x8002 is answered as the word that holds
the byte.

.. list-table:: Registers
   :header-rows: 1
   :widths: 16 18 8 14 44

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x0000
     - ID
     - RO
     - 0x42485301
     - identification
   * - 0x0004
     - CTRL
     - RW
     - 0
     - [0] stream enable. [8] clear statistics, started by writing 1, reads 1
       until the clear has finished. The write that starts a clear also clears
       STATUS[8]. Every CTRL write also writes bit 0, so 0x101 clears the
       statistics while the stream stays enabled
   * - 0x0008
     - STATUS
     - RO
     -
     - [3:0] decoder i idle, [4] core domain in reset, [5] code-table or MAX_ITER
       write held, or MAX_ITER being sent again after a reset, [6] clear in
       progress, [7] a new block waits for the previous one to be scored (see
       *Blocks*), [8] framing error on the soft-data stream, sticky (see *Soft-data
       stream*)
   * - 0x000C
     - CW_PER_READ
     - RW
     - 1
     - [3:0] codewords per read, 1 to 15
   * - 0x0010
     - WL_PER_BLOCK
     - RW
     - 256
     - [8:0] wordlines per block, 1 to 256
   * - 0x0014
     - BLOCK_NUMBER
     - RW
     - 0
     - [15:0] block being scanned. This register, CW_PER_READ, WL_PER_BLOCK and
       REFRESH_THRESHOLD are sampled at a block's first beat (see *Blocks*)
   * - 0x0018
     - MAX_ITER
     - RW
     - 4
     - [2:0] maximum iterations, 1 to 7, forwarded to the decoders like a
       code-table write
   * - 0x001C
     - REFRESH_THRESHOLD
     - RW
     - 0x00010000
     - [31:0] score at or above which a block is flagged for refresh
   * - 0x0020
     - CODEWORDS_DONE
     - RO
     - 0
     - final reports taken since reset or clear, not counting those of codewords
       taken before the clear
   * - 0x0024
     - BLOCKS_DONE
     - RO
     - 0
     - block reports sent since reset or clear, each counted once its two words
       are in the report slice of ``m_axis_rpt_``
   * - 0x0100 + 8k
     - RANK_BLOCK[k]
     - RO
     - 0
     - ranked entry k (0 = worst, k = 0 to 15): [15:0] block, [31] valid
   * - 0x0104 + 8k
     - RANK_SCORE[k]
     - RO
     - 0
     - its score
   * - 0x0200 + 4(8o + s)
     - LLR[o][s]
     - RW
     - see below
     - [5:0] LLR for offset o and sample s, two's complement

Values outside the stated ranges of CW_PER_READ, WL_PER_BLOCK and MAX_ITER must not be
written. A written LLR is stored saturated to -11 to +11, the range the decoders use,
so it reads back as the value that decodes. For example, +15 (0x0F) is stored as +11
(0x0B) and -32 (0x20) as -11 (0x35). The reset LLR table is the same for every offset.

.. list-table:: Reset LLR table
   :header-rows: 1

   * - sample
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - LLR
     - +11
     - +8
     - +5
     - +2
     - -2
     - -5
     - -8
     - -11

Clear statistics zeroes the histogram, fitted-shift and trajectory memories, the
outstanding-codeword counts, the ranked list, CODEWORDS_DONE and BLOCKS_DONE, and
drops a fit under way. It takes about 260 ``clk`` cycles. The collector, fitter and
ranker each take the clear on and finish it, and STATUS[6] and CTRL[8] read 1 until
every part is done. A clear cut by a core reset runs again once the core leaves reset,
and CTRL[8] falls about 275 ``clk`` cycles later. A write of CTRL[8] while a clear runs
is ignored. STATUS[8] is cleared by the write that starts the clear, so a framing
error during the clear sets it again. The outstanding count of a wordline is the
codewords-done fields of its histogram word while the word belongs to the current
block (see *Lengthwise-BHS specification*, section *Statistics, fit and ranking*). A
HIST write makes the word the block's own, so it changes the count and later reports
build on the written values. A HIST write made after a block setting and before that
block's first beat belongs to the new block.

.. list-table:: Windows
   :header-rows: 1
   :widths: 20 14 8 58

   * - address
     - name
     - access
     - contents
   * - 0x4000 + 32w + 4j
     - EDGE[w][j]
     - WO
     - bits [32j + 31 : 32j] of edge-table word w (j = 0 to 5), broadcast to every
       decoder
   * - 0x6000 + 16w + 4j
     - SPARE[w][j]
     - WO
     - bits [32j + 31 : 32j] of minima-memory word w (j = 0 to 3), broadcast
   * - 0x8000 + 32w + 4o
     - HIST[w][o]
     - RW
     - histogram record of wordline w, offset o, for the block that used the wordline last
   * - 0xA000 + 8w + 4h
     - FIT[w][h]
     - RW
     - fitted-shift word of wordline w, bits [32h + 31 : 32h]. A reused wordline keeps
       its previous fit until the new use's fit is stored
   * - 0xB000 + 8w + 4h
     - TRAJ[w][h]
     - RW
     - trajectory word of wordline w, bits [32h + 31 : 32h], with the entries of the
       newest codeword 0 at offset 0

The word formats of the code table and of the three statistics memories are given in
*Lengthwise-BHS specification*, section *Memories*. An EDGE or SPARE word is taken
into the decoders when its last slice (5 or 3) is written, with the other slices as
last written, so firmware writes slices in increasing order, last slice last. A write
to HIST, FIT or TRAJ replaces that 32-bit part of the word and leaves the rest. Bits
given as 0 in these formats must be written 0. A 1 written there is stored and reads
back until the hardware next writes that part of the word.


Partition ports
---------------

.. list-table:: ``bhs_dec`` ports (parameter ``LANES`` = 80)
   :header-rows: 1
   :widths: 16 7 7 70

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low, from the top's synchronized core reset
   * - ``llr_valid``
     - in
     - 1
     - one half-column beat
   * - ``llr_data``
     - in
     - 240
     - 40 LLRs of 6 bits, LLR j in [6j + 5 : 6j], two's complement, -32 to +31,
       saturated to -11 to +11 at load
   * - ``llr_last``
     - in
     - 1
     - with the 232nd beat of a codeword
   * - ``llr_tag``
     - in
     - 16
     - codeword tag, sampled with the first beat, returned in every report
   * - ``llr_credit``
     - out
     - 1
     - one-cycle pulse for each whole codeword the decoder can take
   * - ``cfg_valid``
     - in
     - 1
     - write strobe
   * - ``cfg_addr``
     - in
     - 13
     - {region [12:11], word [10:3], lane [2:0]}
   * - ``cfg_data``
     - in
     - 32
     - write data
   * - ``cfg_ready``
     - out
     - 1
     - 1 while the decoder is idle (no codeword loaded, loading or decoding)
   * - ``rpt_valid``
     - out
     - 1
     - one 16-bit report beat
   * - ``rpt_data``
     - out
     - 16
     - the beat
   * - ``rpt_last``
     - out
     - 1
     - with the fourth beat of each report word
   * - ``rpt_credit``
     - in
     - 1
     - one-cycle pulse for each further beat the decoder may send
   * - ``scan_en``, ``scan_mode``
     - in
     - 1, 1
     - scan
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40
     - chains. ``scan_out`` is tied to 0 in the RTL and stitched by the flow

Every input and output is registered inside the partition next to its pin. No path
runs from an input to an output without a register, and no ready is combinational,
so the handshakes use credits.

Codeword transfer
~~~~~~~~~~~~~~~~~

``llr_credit`` pulses once after reset and once after each codeword's final report has
been queued. A pulse entitles the top to send one whole codeword: 232 beats with
``llr_valid``, at most one a cycle, with any gaps. Beat b carries half-column b (bits
40(b & 1) + j of block column b >> 1 in LLR j), ``llr_last`` is 1 with beat 231, and
``llr_tag`` is sampled with beat 0. Beats without a credit are not allowed. The
distributor keeps a credit flag for each decoder and sends a codeword to the
lowest-numbered decoder that holds one.

Configuration writes
~~~~~~~~~~~~~~~~~~~~

A write is one cycle of ``cfg_valid``. It takes effect when ``cfg_ready`` is 1 in
that cycle and is ignored otherwise. ``cfg_ready`` is registered, and it falls within
two cycles of a codeword's first beat, so the top never relies on it alone. It issues a
write only while the distributor is stopped and all four decoders show
``cfg_ready``.

.. list-table:: Configuration regions
   :header-rows: 1
   :widths: 10 90

   * - region
     - meaning
   * - 0
     - edge table. Word = edge-table address 0 to 255, lanes 0 to 5 = 32-bit slices of
       the 192-bit word, lane 0 the lowest. Lanes 0 to 4 are staged, and writing lane
       5 writes the word.
   * - 1
     - minima-memory spare rows. Word = minima-memory address 0 to 255, lanes 0 to 3,
       and writing lane 3 writes the word. Words 0 to 131 hold the hardware's minima
       and are overwritten by decoding.
   * - 2
     - parameters. Word 0, lane 0, bits [2:0] = maximum iterations 1 to 7 (4 after
       reset), used from the next codeword. Other words are ignored.
   * - 3
     - ignored

The AXI4-Lite windows map straight onto these: EDGE[w][j] is region 0, word w, lane
j, SPARE[w][j] is region 1, and MAX_ITER is region 2, word 0, lane 0.

Report beats
~~~~~~~~~~~~

The decoder keeps a beat credit counter, 0 after reset. Each ``rpt_credit`` pulse adds
one, and each beat sent with ``rpt_valid`` takes one, so the decoder never sends a
beat without a credit. A 64-bit report word goes as four beats, bits [15:0] first,
with ``rpt_last`` on the fourth. Beats of one word may be spread over any number of
cycles. When credits run out the decoder's report queue fills, and the decoder then
holds its decoding until there is room, so reports are never lost.

The collector buffers two report words for each decoder. It gives 8 credits a few
cycles after reset, and 4 more each time it takes a word from a decoder's buffer, so
a decoder never holds more than 8. It takes whole words from the four decoders in
round-robin order.


Report words
------------

Each decoder sends, for each codeword, one pass report after every layer pass in
order, then one final report. A codeword that succeeds at iteration 0 sends only the
final report. After a table error the decoder finishes and reports the layers it had
completely read before the bad one, and then sends the final report.

.. list-table:: Pass report
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [63:62]
     - 01
   * - [61:46]
     - tag
   * - [45:43]
     - iteration, 1 to 7
   * - [42:39]
     - layer, 0 to 11
   * - [38:25]
     - corrected-bit count
   * - [24:15]
     - unsatisfied-check count
   * - [14:0]
     - 0

.. list-table:: Final report
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [63:62]
     - 10
   * - [61:46]
     - tag
   * - [45:44]
     - status: 0 success, 1 failure, 2 table error
   * - [43:41]
     - iterations, 0 to 7
   * - [40:27]
     - corrected-bit count
   * - [26:17]
     - unsatisfied-check count
   * - [16:0]
     - 0

The counts are defined in *Lengthwise-BHS specification*, section *Decoding
arithmetic*. Report words stay inside the top. The collector uses them for the
statistics, and CODEWORDS_DONE counts the final reports that reach the histogram.


Shared resources and order
--------------------------

.. list-table:: Where requests meet
   :header-rows: 1
   :widths: 28 72

   * - requests
     - outcome
   * - dispatch
     - A codeword goes whole to the lowest-numbered decoder that holds a credit.
       Codewords finish in any order, and a decoder's reports keep their own order.
   * - final reports of two decoders for one histogram word
     - The collector serves one read-modify-write of a memory at a time, so both land.
       The order between them is free, and the result is the same either way.
   * - decoder reports, fitter and AXI4-Lite on the histogram, fitted-shift or
       trajectory memory
     - An update under way finishes first. A waiting window access is then served
       before the next update, so a window never sees half an update. The collector
       hands a wordline's records to the fitter with the update that completes them,
       so a fit sees every report of its wordline.
   * - window write while statistics run
     - The write lands between two updates, and later updates build on it. Whether an
       update of the same word comes before or after the write is free, so firmware
       writes these windows only while the stream is stopped.
   * - clear statistics
     - Updates, fits and window accesses wait until the clear has finished. A clear
       that meets a block report still in the ranker waits until the report has
       reached the report slice. A report already in the slice is kept and sent
       after the clear. The clear drops an unfinished block and the reports of
       every codeword taken before it, so a new block that waits behind it starts
       once the clear has finished and every codeword taken earlier has been
       counted.
   * - code-table or MAX_ITER write while decoding
     - The write is held until all four decoders are idle. Running codewords finish
       on the old table, and the next codeword uses the new one.
   * - two code-table writes
     - Served one at a time in AXI4-Lite order.
   * - AXI4-Lite read and write of one register together
     - The order is free. The read returns the old or the new value.

Every codeword belongs to the block in which its first beat was taken. A report of a
codeword whose wordline has already been fitted in its block (more codewords than
CW_PER_READ at one offset) still updates the histogram but does not start a second
fit, also when it lands after its block has been reported. The first final report of
the wordline in a later block starts its histogram word again. Reports of codewords
taken before a statistics clear are dropped when they land, and change neither the
memories nor CODEWORDS_DONE (*Lengthwise-BHS specification*, section *Statistics, fit
and ranking*).


Resets
------

No port accepts a transfer while the logic behind it is in reset. Each reset is
synchronized before use, so the ports stop within 10 ``clk`` cycles of the pin
falling and resume within 10 ``clk`` cycles of it rising. With MAX_ITER other than 4,
the soft-data port takes a first beat offered from before the release 11 ``clk`` cycles
after ``rst_n`` rises (9 with MAX_ITER 4), because MAX_ITER is sent to the decoders
first. At a partition port it is one cycle, because the top drives the partition's
``rst_n`` from its synchronized core reset.

.. list-table:: Ports while a reset is asserted
   :header-rows: 1
   :widths: 22 26 52

   * - reset
     - port
     - behaviour
   * - ``rst_n``
     - ``s_axis_soft_``
     - ``tready`` is 0. A codeword that was under way is lost, and so are the
       beats in the slice and erasures or a drop under way. The first beat taken
       after the reset starts a codeword.
   * - ``rst_n``
     - ``m_axis_rpt_``
     - ``tvalid`` is 0. A block report not yet sent is lost, in the ranker or in
       the slice.
   * - ``rst_n``
     - ``s_axil_``
     - Keeps working. Registers answer as usual, except that reads of RANK_BLOCK and
       RANK_SCORE get SLVERR with data 0. Window accesses get SLVERR, a held
       code-table write is answered with SLVERR and not performed, STATUS[4] is 1
       and STATUS[8] is 0.
   * - ``ctl_rst_n``
     - ``s_axil_``
     - ``awready``, ``wready`` and ``arready`` are 0 and ``bvalid`` and ``rvalid`` are
       0. A transaction under way is dropped without a response. A register write
       whose address and data were both taken has taken effect, so a block-settings
       write can still start a new block. A held code-table or MAX_ITER write is not
       performed, and no table word is written. A HIST, TRAJ or FIT write is
       performed whole at its own address with its own data, or not at all. A
       statistics clear whose write has been answered is carried out whole, with
       CTRL[8] and STATUS[6] at 1 until it is done.
   * - ``ctl_rst_n``
     - ``s_axis_soft_``, ``m_axis_rpt_``
     - Keep working. Stream enable is 0, so ``tready`` falls at the next codeword
       boundary.
   * - partition ``rst_n``
     - ``llr_``, ``cfg_``, ``rpt_``
     - ``llr_credit``, ``cfg_ready`` and ``rpt_valid`` are 0, and ``llr_valid``,
       ``cfg_valid`` and ``rpt_credit`` are ignored.

After a core reset each decoder is idle and sends one ``llr_credit``, its report queue
is empty, its beat credit counter is 0 and its maximum iterations is 4. The code table
and the statistics memories keep their contents, while CODEWORDS_DONE, BLOCKS_DONE,
the wordlines-fitted count, the ranked list and STATUS[8] are cleared. A
read-modify-write cut by the reset leaves its word either as it was or fully updated.
No histogram word belongs to the new block, so the next final report of each wordline
starts its word again. The control registers and the LLR table keep their values, and the next beat
taken starts a new block with them.

After a control reset the registers and the LLR table hold their reset values, so
stream enable is 0, MAX_ITER reads 4 and STATUS[8] is 0. Beats taken after the reset
use the reset LLR table, even in the middle of a codeword. CODEWORDS_DONE, BLOCKS_DONE
and the ranked list belong to the core and keep their values. The reset is not a write
of the block settings, so a block in flight keeps the values it sampled.

The decoders always follow MAX_ITER. Whenever the register differs from the value
last sent to them (after a write, after a core reset that set the decoders back to 4,
or after a control reset that set the register back to 4) the distributor starts no
new codeword until all four decoders are idle, and then sends the register's value.

A transfer offered in the first cycle in which a port is out of reset is handled
normally: the first beat when ``tready`` is 1, the first AXI4-Lite address when
``awready`` or ``arready`` is 1, a ``cfg_`` write when ``cfg_ready`` is 1, a codeword
after the first ``llr_credit``, and a ``rpt_credit`` in the first cycle after the
partition's reset.

Each reset is asserted for at least 16 ``clk`` cycles. At power-up both are asserted
together, and they may be released in either order or together. ``ctl_clk`` runs
through every reset, so the AXI4-Lite port has taken its reset (every VALID and READY
low) within 14 ``clk`` cycles of a joint assertion. The divider restarts as a joint
reset ends, which gives ``ctl_clk`` a known phase, and the core logic stays in reset
until the control domain has been through its own reset, 12 ``clk`` cycles after a
release together. Stream enable is 0 until firmware sets it, so no port
accepts a transfer before then.
