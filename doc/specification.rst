Zofingen-TXD specification
==========================

Zofingen-TXD is the receive transaction decoder of the accelerator's Ethernet
endpoint. It takes 512-bit words from the quad-port receive MAC, finds the
read, atomic and write requests packed behind each frame's compact header,
holds them in per-type SRAM queues until the frame is known to be good and in
sequence, and merges the four ports onto the fabric's three request streams.

The block is built on ASAP7 at 1.47 GHz (680 ps) as one top level,
``zofingen_txd``, with one hardened partition, ``txd_port``, placed four times,
and the MAC as a black box, ``rx_mac_quad``. The plan has about 310,000 cells
and 76 SRAMs: 70,000 cells and 18 SRAMs per partition, 30,000 cells and
4 SRAMs at the top.

Levels and units
----------------

=====  ===============================================  ==================  ==========================================================
Level  Instance                                         Module              Function
=====  ===============================================  ==================  ==========================================================
top    ``u_mac``                                        ``rx_mac_quad``     receive MAC, black box of 160 x 80 um
top    ``u_station0`` to ``u_station3``                 ``rx_station``      one register stage for a port's 532 receive bits and credit
top    ``u_window``                                     ``window_table``    source-window table with write-back entry caches
top    ``u_merge_wh``, ``u_merge_wd``, ``u_merge_ra``   ``merge_arbiter``   4:1 merges onto the fabric streams
top    ``u_regs``                                       ``reg_port``        request/acknowledge register port on ``mgmt_clk``
top    ``u_port0`` to ``u_port3``                       ``txd_port``        hardened partition, one port each
port                                                    ``port_input``      input register, parity, input FIFO, frame tracking, header
port                                                    ``slot_decode``     per-slot length decode for all eight start offsets
port                                                    ``start_scan``      offset loop and start buffer
port                                                    ``request_lane``    selects one request's first slots and checks them
port                                                    ``write_packer``    packs write data into 512-bit queue rows
port                                                    ``req_queue``       speculative queue over 1R1W SRAMs with commit
port                                                    ``frame_commit``    per-frame verdicts, window requests and in-order retirement
port                                                    ``credit_ctrl``     word credits to the MAC
=====  ===============================================  ==================  ==========================================================

SRAMs, clock gates and synchronizers are reached only through the wrappers
``sram_1r1w_128x64``, ``sram_1p_256x64``, ``clock_gate`` and ``sync_cell``.
The number of request lanes, ``LANES``, is the sizing parameter of
``txd_port`` (2 to 4).

Words, slots and bytes
----------------------

A word is 512 bits on ``rxN_data``. It holds eight slots of 8 bytes. Slot
``k`` is ``data[64*k+63:64*k]``, and byte 0 of a slot is its bits ``[7:0]``.
Requests start on slot boundaries. Within a frame, slots are numbered from
0, the header, in word order and slot order.

Frame format
------------

A frame is one or more words from a word with ``sop`` to a word with ``eop``
(both on a one-word frame). Slot 0 of the first word is the compact header.

==========  ======  =======================================================
Bits        Field   Rule
==========  ======  =======================================================
``[9:0]``   src     source ID, 0 to 1023
``[19:10]`` dst     must equal ``NODE_ID``
``[23:20]`` vc      virtual channel, carried for the link and not used here
``[39:24]`` seq     sequence number of the frame in its source's stream
``[63:40]`` rsvd    must be zero
==========  ======  =======================================================

Requests follow from slot 1 without gaps. The first slot of a request is its
command slot:

==========  =======  ====================================================
Bits        Field    Rule
==========  =======  ====================================================
``[3:0]``   opcode   see the opcode table
``[8:4]``   dlen     write data length in slots minus one; zero otherwise
``[15:9]``  rsvd     must be zero
``[63:16]`` attr     passed to the fabric unchanged
==========  =======  ====================================================

=======  ==============  =========================  ======================
Opcode   Request         Length in slots            Queue
=======  ==============  =========================  ======================
``0x1``  read            2 (command, address)       reads and atomics
``0x2``  fetch-and-add   3 (24 bytes)               reads and atomics
``0x3``  swap            3 (24 bytes)               reads and atomics
``0x4``  compare-swap    4 (32 bytes)               reads and atomics
``0x8``  write           2 + dlen + 1 (3 to 34)     write headers and write data
=======  ==============  =========================  ======================

The second slot of every request is its address. A write's data starts at its
third slot. Every other opcode is unknown.

The last word of a frame has ``8 - mty/8`` valid slots. The last request must
end exactly on the last valid slot.

Frame rules
-----------

A frame that breaks a rule is dropped whole, counted, and none of its requests
leaves the block. The rules and their drop causes, in priority order:

=====  ==========  ==============================================================
Code   Cause       Condition
=====  ==========  ==============================================================
1      mac         ``status`` is not zero on the ``eop`` word
2      parity      ``par[k]`` differs from the XOR of slot ``k`` in any word
3      framing     ``mty`` is not a multiple of 8, or a ``sop`` arrives inside a
                   frame (the open frame is dropped with this cause)
4      oversize    the frame has more than 32 words
5      header      ``dst`` differs from ``NODE_ID`` or ``rsvd`` is not zero
6      request     unknown opcode, nonzero ``rsvd`` in a command slot, or
                   nonzero ``dlen`` on a request other than a write
7      length      a request runs past the frame's last valid slot, a frame
                   ends between requests' slots, or a frame has no request
=====  ==========  ==============================================================

A word with ``valid`` and no ``sop`` outside a frame is discarded and counted
as a stray word. It has no frame and no verdict.

A frame that passes every rule and that the MAC marked good is checked by the
source window. A frame that the window rejects is also dropped whole.

Requests at the fabric
----------------------

Each stream is a valid/ready interface. A transfer happens in a cycle in which
``valid`` and ``ready`` are both high. Once ``valid`` is high, it stays high
and the data stays stable until the transfer, except at a core reset.

==========  ==================================================================
Stream      Payload
==========  ==================================================================
``fab_ra``  ``fab_ra_data[255:0]`` holds a read or atomic request, slot ``k``
            in bits ``[64*k+63:64*k]``, unused slots zero; ``fab_ra_port``
``fab_wh``  ``fab_wh_data[127:0]`` holds a write's command and address slots;
            ``fab_wh_port``
``fab_wd``  ``fab_wd_data[511:0]`` holds data slots ``8*b`` to ``8*b+7`` of
            beat ``b``, slots past the data length zero; ``fab_wd_last`` marks
            the last beat; ``fab_wd_port``
==========  ==================================================================

A write of ``n`` data slots has ``ceil(n/8)`` beats, sent as one burst with no
other port's beat in between. The ``k``-th header on ``fab_wh`` and the
``k``-th burst on ``fab_wd`` belong to the same write, for every ``k``. A
burst's first beat is sent at the earliest in the cycle after its header.

Order:

- Within one port and one stream, requests leave in frame order and, within a
  frame, in the order in which they stand in the frame.
- Between ``fab_ra`` and ``fab_wh`` of one port, the order is free.
- Between ports, ``fab_ra`` and ``fab_wh`` each grant in round robin, one
  transfer per grant. ``fab_wd`` grants whole bursts in the order of the
  ``fab_wh`` grants.

Each stream moves one transfer per cycle. Together the four ports can offer
more than that, and the queues then fill. A full queue stalls its partition's
input FIFO, the credits stop, and the MAC holds the words.

Partition pipeline
------------------

A partition accepts at most one word per cycle from its input FIFO. The stage
of a frame's last word, counted from the cycle in which it is valid on the MAC
pins, is:

=======  ===================================================================
Cycle    Stage
=======  ===================================================================
1        station register at the top
2        partition input register, parity and status decoded
3        slot decode for all eight offsets
4        offset loop, start buffer, lane assignment
5        lane select and rotate
6        lane check, local verdict, window request registered
7 to 8   window cache or bank read, verdict, update
9        verdict at the partition, commit
10       queue read register
11       merge register
12       fabric output register
13 to 15 remaining beats of a 256-byte write
16 to 18 margin
=======  ===================================================================

The input FIFO is bypassed when it is empty, so an idle partition adds no
cycle for it.

Slot decode computes, for each slot, the length of a request that would start
there. For each of the eight offsets at which the word's first request could
start, it follows the chain of starts through the word and gives the start
mask and the number of slots that the last request carries into later words.
The offset loop holds only the remaining slot count of the running request:
if it is 8 or more, the word has no start and the count drops by 8;
otherwise the word's first start is at that offset, and the next count is the
precomputed carry for it. A frame's first word starts with a count of 1,
past the header.

The starts of each word enter a start buffer that holds four words. Each
start goes to a lane in frame order. A lane takes the first four slots of its
request from the word in which it starts and the next word, rotates them to
slot 0 and checks the command slot. ``LANES`` lanes take up to ``LANES``
starts per cycle, so a word with more starts than lanes takes more than one
cycle, and the start buffer absorbs that while light words pass.

The write packer takes each write's data slots from the word stream, rotated
so that data slot 0 is at slot 0 of a 512-bit row, and writes one row per
cycle.

Queues and commit
-----------------

=================  ================================  =====  =================================
Queue              Macro                             Count  Organisation
=================  ================================  =====  =================================
write data         ``fakeregfile_128x64``            8      128 rows of 512 bits; macro ``k``
                                                             holds slot ``k`` of every row
write headers      ``fakeregfile_128x64``            4      512 slots in a ring; slot ``i``
                                                             in macro ``i mod 4``; 2 per header
reads and atomics  ``fakeregfile_128x64``            6      768 slots in a ring; slot ``i``
                                                             in macro ``i mod 6``; 2 to 4 per
                                                             request
=================  ================================  =====  =================================

The queues take 8, 4 and 6 slots per cycle. A staging buffer ahead of each
queue holds a word's worth of requests, and the input FIFO stalls while any
staging buffer is too full to take another word.

Queue writes are speculative. Each queue has a write pointer and a committed
pointer. When a frame's last request has been written, the partition stores a
record of the three write pointers in its frame FIFO, which holds 16 frames.
A frame that broke a local rule is decided at once. Any other frame sends a
request with its source ID, sequence number and 4-bit frame tag to the window
unit, whose verdict returns with the same tag. Records retire strictly in
frame order: only the oldest record, once decided, moves the committed
pointers to its ends (accepted) or marks its entries for the read side to
skip (rejected). A later frame can be written behind a rejected one. A frame
with no request of a type leaves that queue's pointer unchanged.

Source window
-------------

The table has one entry for each of the 1,024 source IDs. An entry holds an
enable bit, the lowest sequence number not yet received (``base``), and a
15-bit map of the sequence numbers ``base+1`` to ``base+15`` already received.

For a frame from an enabled entry, let ``d = seq - base`` modulo 2^16.

- ``d = 0`` is accepted, and ``base`` advances past the received run: it
  becomes ``base + 1 + t``, where ``t`` is the number of consecutive set map
  bits from bit 0, and the map shifts right by ``1 + t``.
- ``1 <= d <= 15`` is accepted if map bit ``d - 1`` is clear, and sets it.
- Everything else is rejected: a duplicate, or a number beyond the window.

Only accepted frames change an enabled entry, so a dropped frame never uses up
a sequence number. A disabled entry rejects every frame, and the first
rejected sequence number after the entry was disabled is recorded in its
``base`` field with the ``seen`` bit.

The recorded number is diagnostic. It must never be used as the new ``base``:
after a core reset, a frame with that number may already have executed (its
replay would execute it twice) or may have been lost with the queues. Before
it enables an entry, software must stop the source, settle the source's
outstanding frames with it at the link layer, and agree a new starting
sequence number, which it writes as ``base`` with the map cleared.

Storage. Two sources share a 64-bit row (source ``s`` is in pair
``s[0]``, row ``s[9:2]``, half ``s[1]``). Banks 0 and 1 serve pair 0, banks 2
and 3 serve pair 1. Each row of a pair lives in one of its two banks, and a
location bit for each row, held in flops, says which. Each pair has a
write-back cache of 8 rows in flops. A check that hits the cache is decided
and updated in the cache. A miss reads its row from the bank that holds it,
and the dirty row that it evicts is written in the same cycle to the other
bank of the pair, whose location bit then moves. Each pair therefore decides
one check per cycle whatever the sources, two per cycle for the block.

Order and collisions:

- Each port's verdicts return in the order of its requests.
- Checks of one source, from one or several ports, are decided one at a time
  in the order in which the pair's arbiter grants them. Of two frames with
  the same sequence number, the first granted is accepted and the second is
  a duplicate. Which port is granted first is free (round robin).
- A register access to an entry goes through the same pipeline as a check
  and is ordered with checks by its grant. A read returns the entry as left
  by every check granted before it. A write replaces the entry for every
  check granted after it.
- After a core reset, the unit writes every row of the banks to zero
  (disabled) and clears the location bits, which takes 256 cycles. Checks and
  register accesses to the table wait until this has ended.

Credits
-------

Credits are in words. The MAC holds no credit after its reset. Each partition
sends one credit a cycle, as a one-cycle pulse on ``credit``, until it has
returned its input FIFO's depth (8 words), starting once its reset has ended
and the window table is initialised. After that it returns one credit for each
word that leaves its input FIFO. The MAC sends a word only against a credit.
The FIFO depth covers the credit round trip of 6 cycles (partition credit
register, station, MAC, station, partition input register, FIFO write), so one
word per cycle is sustained.

Registers
---------

Registers are 32 bits wide, at word addresses on ``reg_addr[15:0]``.

===================  ==============  ====  =========================================================
Address              Name            Kind  Content
===================  ==============  ====  =========================================================
``0x0000``           ``ID``          RO    ``0x5A54_0001``
``0x0001``           ``NODE_ID``     RW    ``[9:0]`` this node's destination ID, reset 0
``0x0002``           ``STATUS``      RO    ``[0]`` window table initialised
``0x0100 + 16p + n`` ``PORTp_CNTn``  RO    counters of port ``p``, see below
``0x0200`` to        ``MAC_CFG``     RW    MAC configuration register ``reg_addr[7:0]`` on its
``0x02FF``                                 ``cfg`` pins
``0x1000 + s``       ``WINDOW[s]``   RW    window entry of source ``s``: ``[15:0]`` base,
                                           ``[30:16]`` map, ``[31]`` enable; while disabled,
                                           ``[16]`` is ``seen``
===================  ==============  ====  =========================================================

Port counters, 32 bits, wrapping, cleared by a core reset:

===  ==========================================================
n    Counter
===  ==========================================================
0    frames accepted
1    frames dropped by a local rule
2    frames rejected by the window
3    words received
4    stray words
5    cause code of the last locally dropped frame (bits [2:0])
===  ==========================================================

Any other address completes with ``reg_err``, as does a write to a read-only
register.

Register port protocol. ``reg_port`` uses a four-phase handshake on
``mgmt_clk``. The master raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
``reg_wdata`` stable, and holds them until ``reg_ack`` rises. ``reg_rdata``
and ``reg_err`` are valid while ``reg_ack`` is high. The master then lowers
``reg_req``, and the port lowers ``reg_ack``. The next request may start once
``reg_ack`` is low.

Clocks, resets and modes
------------------------

===========  ======  ===========================================================
Clock        Period  Domain
===========  ======  ===========================================================
``core_clk`` 680 ps  everything but the register port's front end, the MAC too
``mgmt_clk`` 4.0 ns  register port front end, asynchronous to ``core_clk``
===========  ======  ===========================================================

``core_rst_n`` and ``mgmt_rst_n`` are asynchronous and active low at the pins.
Each is synchronized by two flops into its own domain and the logic resets
synchronously. A reset pulse must last at least two cycles of its clock. A
reset takes effect two cycles of its clock after the pin falls and ends two
cycles after it rises.

Core reset alone. The partitions, stations, window unit, merges, the register
port's core side and the MAC reset. The fabric outputs drop ``valid`` in the
first reset cycle. ``fab_flush`` is high from the first reset cycle until the
cycle after the reset ends, and the fabric discards any write of which it holds
only the header or part of the data. Queued requests are lost. The window
table initialises as described above, and the partitions return their credits
afterwards. The core reset reaches the management side as a sticky flag, so a
pulse of any width is seen there: a register access that overlaps a core reset
completes with ``reg_err`` and changes nothing.

Management reset alone. The register port's management side returns to idle
and ``reg_ack`` falls. A core-side access already started completes and its
result is discarded. The port takes no new ``reg_req`` until the core side
reports idle.

No port accepts a transfer while the logic behind it is in reset: fabric
``ready`` inputs are ignored, ``reg_req`` is not taken, and no credit is sent.

Modes are ``func`` and ``shift``. In ``shift`` both clocks run at 5.0 ns,
``scan_en`` and ``scan_mode`` are 1, and every chain shifts. Scan is full scan
with ``SDFH`` flops, inserted after the floorplan and stitched by location.
Chains never mix clock domains. Each partition has 8 chains on
``scan_in[7:0]`` and ``scan_out[7:0]``. The top has 39 chains: chain ``8p+c``
is chain ``c`` of partition ``p``, chains 32 to 37 are the top's own
``core_clk`` chains and chain 38 its ``mgmt_clk`` chain. Clock gates are
``ICG`` cells behind ``clock_gate``, with the test enable on ``scan_en``.

Latency and throughput
----------------------

Latency is counted from the cycle in which a frame's last word is valid on the
MAC pins to the cycle in which the last transfer of the frame's last request is
accepted at a fabric output, with every ready high and no other traffic. It is
measured on the frame's last request where no earlier request of the same
stream is still waiting. The bound is 18 cycles.

Throughput is one word per cycle per partition for any request mix, as long as
the queues drain.
