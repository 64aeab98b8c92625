Zofingen-TXD specification
==========================

Zofingen-TXD is the receive transaction decoder of the accelerator's Ethernet
endpoint. It takes 512-bit words from the quad-port receive MAC and finds the
read, atomic and write requests packed behind each frame's compact header. It
holds them in per-type SRAM queues until the frame is known to be good and in
sequence, and then merges the four ports onto the fabric's three request
streams.

The block is built on ASAP7 at 1.47 GHz as one top level, ``zofingen_txd``,
with one hardened partition, ``txd_port``, placed four times, and the MAC as a
black box, ``rx_mac_quad``. The plan has about 310,000 cells and 76 SRAMs:
70,000 cells and 18 SRAMs per partition, 30,000 cells and 4 SRAMs at the top.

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

===========  ======  =======================================================
Bits         Field   Rule
===========  ======  =======================================================
``[9:0]``    src     source ID, 0 to 1023
``[19:10]``  dst     must equal ``NODE_ID``
``[23:20]``  vc      virtual channel, carried for the link and not used here
``[39:24]``  seq     sequence number of the frame in its source's stream
``[63:40]``  rsvd    must be zero
===========  ======  =======================================================

Requests follow from slot 1 without gaps. The first slot of a request is its
command slot.

===========  =======  ====================================================
Bits         Field    Rule
===========  =======  ====================================================
``[3:0]``    opcode   see the opcode table
``[8:4]``    dlen     write data length in slots minus one, zero otherwise
``[15:9]``   rsvd     must be zero
``[63:16]``  attr     passed to the fabric unchanged
===========  =======  ====================================================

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

A frame that breaks a rule is dropped whole and counted, and none of its
requests leaves the block. The rules and their drop causes, in priority order,
are these:

=====  ==========  ==============================================================
Code   Cause       Condition
=====  ==========  ==============================================================
1      mac         ``status`` is not zero on the ``eop`` word
2      parity      ``par[k]`` differs from the XOR of slot ``k`` in any word
3      framing     ``mty`` is not a multiple of 8, or a ``sop`` arrives inside a
                   frame, which drops the open frame with this cause unless a
                   cause of higher priority applies (a cut frame with a parity
                   error gives 2)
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
            in bits ``[64*k+63:64*k]``, unused slots zero, and
            ``fab_ra_port`` gives the port
``fab_wh``  ``fab_wh_data[127:0]`` holds a write's command and address slots,
            and ``fab_wh_port`` gives the port
``fab_wd``  ``fab_wd_data[511:0]`` holds data slots ``8*b`` to ``8*b+7`` of
            beat ``b``, slots past the data length zero, ``fab_wd_last``
            marks the last beat, and ``fab_wd_port`` gives the port
==========  ==================================================================

A write of ``n`` data slots has ``ceil(n/8)`` beats, sent as one burst with no
other port's beat in between. The ``k``-th header on ``fab_wh`` and the
``k``-th burst on ``fab_wd`` belong to the same write, for every ``k``. A
burst's first beat is loaded into the fabric output register with its header,
so it leaves in the same cycle as the header, or before it while
``fab_wh_ready`` is low.

The order of requests follows these rules:

- Within one port and one stream, requests leave in frame order and, within a
  frame, in the order in which they stand in the frame.
- Between ``fab_ra`` and ``fab_wh`` of one port, the order is free.
- Between ports, ``fab_ra`` and ``fab_wh`` each grant in round robin, one
  transfer per grant. ``fab_wd`` grants whole bursts in the order of the
  ``fab_wh`` grants, which it keeps in a FIFO of 16 port numbers. While that
  FIFO is full, ``fab_wh`` grants nothing.

Each stream moves one transfer per cycle. Together the four ports can offer
more than that (see section Capacity), and the queues then fill. A full queue
stalls its partition's input FIFO, the credits stop, and the MAC holds the
words.

Partition pipeline
------------------

A partition accepts at most one word per cycle from its input FIFO. The table
gives the cycle in which each stage holds a frame's last word or its last
request, counted from cycle 1, in which the word is valid on the MAC pins. It
was traced on a read and on a 256-byte write of port 0 in the latency run
(``test=latency,seed=2``), each alone on an idle block with every ready high.

========  ====================================================================
Cycle     Stage
========  ====================================================================
1         last word on the MAC pins
2         station register at the top
3         partition input register, parity and status decoded
4         slot decode for all eight offsets
5         offset loop, start buffer and lane select, frame end
6         lane check and local verdict, window request registered at the
          partition pins, frame close
7         window grant
8         window bank or cache read
9         window decide and update
10        verdict registers beside the bank pair, one for each port
11        verdict registered at the partition pins, commit
12        queue output register
13        merge register
14        merge pair register
15        fabric output register, read or write header transferred, with
          the first beat of a write
16 to 18  remaining beats of a 256-byte write
========  ====================================================================

The write packer writes a write's data rows from cycle 3 on, so they wait in
the write-data queue before the commit.

The input FIFO is bypassed when it is empty, so an idle partition adds no
cycle for it.

Slot decode computes, for each slot, the length of a request that would start
there. For each of the eight offsets at which the word's first request could
start, it follows the chain of starts through the word and gives the start
mask and the number of slots that the last request carries into later words.
The offset loop holds only the remaining slot count of the running request. If
the count is 8 or more, the word has no start and the count drops by 8.
Otherwise the word's first start is at that offset, and the next count is the
precomputed carry for it. A frame's first word starts with a count of 1, past
the header.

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
write data         ``fakeregfile_128x64``            8      128 rows of 512 bits, macro ``k``
                                                            holds slot ``k`` of every row
write headers      ``fakeregfile_128x64``            4      512 slots in a ring, slot ``i``
                                                            in macro ``i mod 4``, 2 per header
reads and atomics  ``fakeregfile_128x64``            6      768 slots in a ring, slot ``i``
                                                            in macro ``i mod 6``, 2 to 4 per
                                                            request
=================  ================================  =====  =================================

The queues take 8, 4 and 6 slots per cycle. A staging FIFO ahead of each
queue takes a word's entries, and the input FIFO stalls while any staging FIFO
cannot take another word. A queue position is a row and a macro number, which
is 10 bits for the reads and atomics and 9 bits for the write headers. The
write-data queue holds whole rows, and its position is the row alone.

=================  =========================  ===================================
Queue              Staging FIFO               Reason
=================  =========================  ===================================
reads and atomics  ``3 * LANES`` entries      up to four arrive in a word and one
                                              or two drain per cycle
write headers      ``2 * LANES`` entries      one cycle of input beside the one
                                              draining
write data         2 rows                     the packer writes one row per cycle
=================  =========================  ===================================

Queue writes are speculative. Each queue has a write pointer and a committed
pointer. When a frame's last request has been written, the partition stores a
record of the three write pointers in its frame FIFO, which holds 16 frames.
A frame that broke a local rule is decided at once. Any other frame sends a
request with its source ID, sequence number and 4-bit frame tag to the window
unit, whose verdict returns with the same tag. Records retire strictly in
frame order. Only the oldest record, once decided, moves the committed
pointers to its ends (accepted) or marks its entries for the read side to
skip (rejected). A later frame can be written behind a rejected one. A frame
with no request of a type leaves that queue's pointer unchanged. The read side
passes over a rejected frame's entries one a cycle, as it reads accepted ones,
and without waiting for its output register to empty, so rejected frames do
not hold up the commits behind them or the input. Rejected frames with no
accepted frame between them are passed over as one run. The run can hold
more entries than the queue's ring, because the read side frees them while
later frames are written, and the entry that follows it is read as its own
frame's verdict says, whatever the run's length.

A queue's write pointer includes the entries that it took up to two cycles
before, so a record takes the three pointers two cycles after its frame
closes and cannot retire earlier. Each queue keeps the commits that its read
side cannot apply at once in a FIFO of 32. Commits keep arriving after a
queue stops taking entries, one for each frame that already has entries in
it: the 16 records, the open frame, one behind the registered stall and one
held at the frame FIFO's input. A queue therefore stops taking entries while
fewer than 20 places of its commit FIFO are free.

Source window
-------------

The table has one entry for each of the 1,024 source IDs. An entry holds an
enable bit, the lowest sequence number not yet received (``base``), and a
15-bit map of the sequence numbers ``base+1`` to ``base+15`` already received.

For a frame from an enabled entry, let ``d = seq - base`` modulo 2^16.

- ``d = 0`` is accepted, and ``base`` advances past the received run. It
  becomes ``base + 1 + t``, where ``t`` is the number of consecutive set map
  bits from bit 0, and the map shifts right by ``1 + t``.
- ``1 <= d <= 15`` is accepted if map bit ``d - 1`` is clear, and sets it.
- Everything else is rejected, which covers a duplicate and a number beyond
  the window.

Only accepted frames change an enabled entry, so a dropped frame never uses up
a sequence number. A disabled entry rejects every frame, and the first
rejected sequence number after the entry was disabled is recorded in its
``base`` field with the ``seen`` bit.

The recorded number is diagnostic. It must never be used as the new ``base``,
because after a core reset a frame with that number may already have executed
(its replay would execute it twice) or may have been lost with the queues.
Before it enables an entry, software must stop the source, settle the source's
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

Order and collisions follow these rules:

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

Each pair decides in three stages: grant, bank read and decide. The grant
stage takes the register access ahead of the ports and the ports in round
robin. Each requester's cache hit, location bit and bank pins are formed from
registers as if it were granted, and the one-hot grant selects one set just
before the banks. Only one register access is in flight at a time, so a port loses at
most one grant to each. A verdict leaves the unit three cycles after
its grant, for a hit and a miss alike, which keeps each port's verdicts in
request order across the two pairs. A register write returns the entry as it
was before the write on ``reg_rdata``.

Copies and crossings. Each pair has a copy of the port buffers, the arbiters
of both pairs, the held register access and the sweep (``g_copy[0]`` beside
pair 0 in the west, ``g_copy[1]`` beside pair 1 in the east), so that its
grant stage reads only registers beside its banks. Both copies take every
request and drop every grant in the same cycle, so they always agree. Every
wire that runs between the west and the east corner leaves a register and
reaches a register, with the following rules:

- A port buffer holds two requests. It loads whenever a slot is open, takes
  the valid bit with the request, and counts the request once it is
  registered. A request from the far side therefore passes only the select of
  the buffer's head before its register. Its row is decoded for the location
  read after that register, from a second register of the row that serves
  that read alone, where a near copy keeps it decoded. Every buffer also
  holds the row once more for the cache lookups, as does the held register
  access.
- The copy on a port's side drives the port's ready, so ready never crosses.
  Ready is low in the first cycle after the reset.
- Each pair registers its verdict once for each port, zero unless the
  verdict is that port's. A port ORs the registers of the two pairs. A port
  has at most one verdict in a cycle, because its buffer's head is granted by
  one pair at a time.
- A register access to the table is registered as it arrives in each copy,
  one cycle before it can be granted. Each pair returns its answer on a bus
  of its own, zero while idle.
- Each pair and each copy loads a reset register of its own from the
  synchronizer, all in the same cycle.

The cache follows these rules:

- A miss takes the slot under a rotating victim pointer, which skips the
  slots held by the read and decide stages. The cache therefore needs at
  least 3 slots, and its 8 leave room. The pointer and the slots of the
  stages are held one-hot.
- The row, valid bit and pointer of a miss's slot are written in the read
  stage, a cycle after the grant. A lookup in that cycle compares the
  slot's row with the read stage's row instead.
- A dirty victim is written in the miss's cycle to the bank of the pair that
  the miss does not read. Its location bit is written a cycle later, and a
  lookup in that cycle takes the bit from the pending update.
- A hit on the slot that the decide stage is updating takes the row from the
  decide stage, because the cache is written only at the end of the cycle.

Models of the window
~~~~~~~~~~~~~~~~~~~~

Two Murphi models check the window. You run them with ``make model``, which
is not part of CI and needs Rumur (Debian package ``rumur``). Each verifier is
compiled with ``-O2 -mcx16`` and passes only if it reports no error and its
state count within 300 seconds. A time-out or a crash fails. Their sizes and
the mutations that each must catch are given in full in Source-window models.

The message model follows frames, window requests, verdicts and register
writes between two partitions and the window. It has two sources of two
frames each, a sequence space of 8 that wraps, two map bits, two frame
records per port, two replays, one locally dropped frame and one core reset
with its sweep. It checks that no frame executes twice, that no frame from
before the latest enable executes, that a verdict comes only for a waiting
tag and in request order, and that, once everything has drained, every
enabled entry describes exactly the frames executed since its enable. A
state with work left and no step possible is a deadlock. It leaves out the
map bits past the first two, runs of more than one received number, a third
frame per source, register reads, writes to an enabled entry, a second core
reset and the bank pairs. Because it decides each check in one step, the
order of verdicts across the two pairs rests on their equal latency, which no
test checks on its own.

The pipeline model follows one bank pair cycle by cycle, with its arbiter,
cache, location bits, banks, read-stage bypass and sweep, against a reference
table that is updated in grant order. Two ports and the register path meet on
one tracked row. It checks that every check and register access sees the
reference value at its grant, that every row outside the pipeline holds its
reference value in its cache slot or in the bank that its location bit
names, and that a pair with a request waiting grants in that cycle. Dead data
are undefined, so that a design that read a dirty row's bank copy, a copy
that the location bit does not name, a slot before its fill or the read data
of an idle bank stops the verifier. It leaves out the two further ports,
register accesses to other rows, the values of other sources, the window
rule itself and a bound on a port's wait for its grant. It has 3 of the 8
cache slots and 4 of the 256 rows.

The figures come from ``bash model/run.sh --threads 2 --mutants`` with the
models of commit f2849be, on a shared 15-core machine.

=====================  ==========  ======================  ======
Model                  States      Time at 2 threads       Result
=====================  ==========  ======================  ======
message model          11,280,791  169 s                   pass
pipeline model         521,813     76 s                    pass
=====================  ==========  ======================  ======

Every mutation was caught in 6 s or less. The pipeline model had 2,197,613
states and reached the 300 s limit at 2 threads before the copies in bank 1
were left undefined after the sweep. Those copies are dead, because every
location bit then names bank 0, and the design never reads a copy that its
location bit does not name. The cut therefore leaves out nothing that the
design does.

Credits
-------

Credits are in words. The MAC holds no credit after its reset. Each partition
sends one credit a cycle, as a one-cycle pulse on ``credit``, until it has
returned its input FIFO's depth (8 words). It starts once its reset has ended
and the window table is initialised. After that it returns one credit for
each word that leaves its input FIFO. The MAC sends a word only against a
credit.

Registers
---------

Registers are 32 bits wide, at word addresses on ``reg_addr[15:0]``.

====================  ==============  ====  =========================================================
Address               Name            Kind  Content
====================  ==============  ====  =========================================================
``0x0000``            ``ID``          RO    ``0x5A54_0001``
``0x0001``            ``NODE_ID``     RW    ``[9:0]`` this node's destination ID, reset 0
``0x0002``            ``STATUS``      RO    ``[0]`` window table initialised
``0x0100 + 16p + n``  ``PORTp_CNTn``  RO    counters of port ``p``, see below
``0x0200`` to         ``MAC_CFG``     RW    MAC configuration register ``reg_addr[7:0]`` on its
``0x02FF``                                  ``cfg`` pins
``0x1000 + s``        ``WINDOW[s]``   RW    window entry of source ``s``, with ``[15:0]`` base,
                                            ``[30:16]`` map and ``[31]`` enable, and while
                                            disabled ``[16]`` is ``seen``
====================  ==============  ====  =========================================================

The port counters are 32 bits wide, wrap, and are cleared by a core reset.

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

MAC configuration. An access to ``MAC_CFG`` drives ``cfg_req`` high for one
``core_clk`` cycle, with ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` valid in
that cycle. The MAC answers with ``cfg_ack`` high for one cycle and
``cfg_rdata`` valid in it, and the port raises no new ``cfg_req`` before that
answer.

Clocks, resets and modes
------------------------

============  ======  ===========================================================
Clock         Period  Domain
============  ======  ===========================================================
``core_clk``  680 ps  everything but the register port's front end, the MAC too
``mgmt_clk``  4.0 ns  register port front end, asynchronous to ``core_clk``
============  ======  ===========================================================

``core_rst_n`` and ``mgmt_rst_n`` are asynchronous and active low at the pins.
Each is synchronized by two flops into its own domain, and the logic resets
synchronously. A reset pulse must last at least two cycles of its clock. A
reset takes effect two cycles of its clock after the pin falls and ends two
cycles after it rises.

Core reset alone. The partitions, stations, window unit, merges, the register
port's core side and the MAC reset. The merges take the reset at the time
given above. The MAC, the stations, the window unit and the register port's
core side take it a cycle later, and the partitions a cycle after that, each
through registers of its own. In the window unit, each bank pair and each copy
has its own reset register. The fabric outputs drop ``valid`` in the first
reset cycle. ``fab_flush`` is high in every reset cycle and in the first cycle
after the reset ends, and low from the second. The fabric discards every
write that it does not hold whole: a header without all of its beats, and
beats without their header, a whole burst among them. A burst can be whole
before its header leaves while ``fab_wh_ready`` is low, and the block starts
pairing headers and bursts afresh at the end of the reset, so a whole burst
kept from before the reset would be paired with the first header after it.
Queued requests are lost. The window table initialises as described above,
and the partitions return their credits afterwards. The stations and the MAC
enter reset in the same cycle, so the MAC can see a credit in its first reset
cycle, which a partition returned before the reset reached it. The MAC's reset discards it,
and ``credit`` is low in every later reset cycle.

The core reset reaches the management side as a sticky flag, so a pulse of
any width is seen there. The flag takes up to 4 ``mgmt_clk`` cycles from the
start of the reset to cross. While it is set, every access completes with
``reg_err``. A register access that overlaps a core reset completes with
``reg_err`` and changes nothing if ``core_rst_n`` falls 4 ``mgmt_clk`` cycles
or more before ``reg_ack`` rises. A reset that falls later can still be on its
way across when the result is taken, and no design can close that margin. Such
an access can complete without ``reg_err``. It then returns its own result as
made before the reset, and the reset sets the register afterwards, as if the
access had ended just ahead of it. An access that a core reset overlaps is
never made after the reset, so the core side starts no access while its flag
is set.

The port asks for the flag to be cleared whenever it has no access in the
core domain, and the core side clears it once its reset has ended. An access
that starts 12 ``mgmt_clk`` cycles or more after ``core_rst_n`` rises never
meets the flag, however closely the accesses follow each other, and neither
does one that starts 2 ``mgmt_clk`` cycles or more after an idle cycle that
follows the end of the reset and the crossing. The port is idle in a cycle in
which ``reg_req`` and ``reg_ack`` are low, and not before the fifth cycle after
a management reset ends. You retry an access that met the flag.

Both bounds follow from the crossings. The reset reaches the flag within 5
``core_clk`` cycles of the pin (a late sample, two synchronizer stages, the
register port's reset register and the flag), and the flag's synchronizer
takes 2 ``mgmt_clk`` cycles more, 11.4 ns in all against the 16 ns of the
first bound. For the second, the flag of a short reset crosses within 4
``mgmt_clk`` cycles, the clear request takes one more and 4 ``core_clk``
cycles, and the flag's fall takes up to 3.5 ``mgmt_clk`` cycles to cross and
reach a waiting request, 36.7 ns against 48 ns.

Management reset alone. The register port's management side returns to idle
and ``reg_ack`` falls. An access cut by the reset is made in the core domain at
most once. If ``reg_req`` is low during the reset, a core-side access already
started completes, its result is discarded, and the port takes no new
``reg_req`` until the core side reports idle. A request held high through the
reset is the access that the reset cut, because its fields must stay stable
until ``reg_ack``. After four settling cycles the port completes it: it raises
``reg_ack`` again with the same result if the answer had already been given,
waits for the core side's answer if the access had been sent there, and makes
the access otherwise.

No port accepts a transfer while the logic behind it is in reset. The fabric
``ready`` inputs are ignored, ``reg_req`` is not taken, and no credit is sent.

The block has two modes, ``func`` for operation and ``shift`` for loading and
unloading the scan chains.

=========  ============  ============  ===========  =============
Mode       ``core_clk``  ``mgmt_clk``  ``scan_en``  ``scan_mode``
=========  ============  ============  ===========  =============
``func``   680 ps        4.0 ns        0            0
``shift``  5.0 ns        5.0 ns        1            1
=========  ============  ============  ===========  =============

Scan and test
-------------

The block has full scan. Every flop outside the SRAMs and the MAC becomes an
``SDFH`` scan flop after the floorplan, and the chains are stitched by
location after global placement. A chain never mixes clock domains.

=========  ======  ============  =========================================
Level      Chains  Clock         Ports
=========  ======  ============  =========================================
partition  8       ``core_clk``  ``scan_in[7:0]``, ``scan_out[7:0]``
top        32      ``core_clk``  ``scan_in[8p+c]`` is chain ``c`` of
                                 partition ``p``, passed through
top        6       ``core_clk``  ``scan_in[37:32]``, the top's own
top        1       ``mgmt_clk``  ``scan_in[38]``, the top's own
=========  ======  ============  =========================================

``scan_out`` is numbered as ``scan_in``.

``scan_en`` selects the scan input of every scan flop and opens every clock
gate. The clock gates are ``ICG`` cells behind ``clock_gate`` with their test
enable on ``scan_en``, so every register takes the shift clock whatever its
functional enable. In a capture cycle, with ``scan_en`` at 0, each gate
follows its functional enable.

``scan_mode`` is 1 for the whole of a test and 0 in operation. The block needs
no other test control, because every reset is synchronous and its synchronizer
flops are on the chains, and the clock gates open on ``scan_en``. ``scan_mode``
therefore reaches each partition and drives no logic. At the top it runs from
the west edge to the four partitions' pins through a chain of repeaters, one
under each pin and more between pins that lie over 100 um apart, because
repair passes by a port that is held constant and the partitions' views give
its pins no timing arcs.

The SRAMs and the MAC have no scan. Their outputs are unknown to a test
pattern (the SRAMs' until the pattern writes them), so the registers that
capture them, such as the stations and the queue read registers, see unknown
values in a capture cycle.

Latency and throughput
----------------------

Latency is counted in cycles from the cycle in which a frame's last word is
valid on the MAC pins, which is cycle 1, to the cycle in which the last
transfer of the frame's last request is accepted at a fabric output, with every
ready high and no other traffic. The bound is 18 cycles. It covers every frame
that the partition takes at one word per cycle, which is a frame in which:

- no word holds more than ``LANES`` request starts,
- no word holds the starts of more than two reads and atomics, of reads and
  atomics of more than 6 slots together, or of more than two writes, and
- the write data needs no more 512-bit rows than the frame has words, where a
  write of ``n`` data slots takes ``ceil(n/8)`` rows.

The bound is measured on the frame's last request with no earlier request of
its stream waiting. That request is therefore the only read or atomic of the
frame, or its only write. ``txd_port`` is built with ``LANES`` of 2, and the
testbench classifies frames with that value.

Denser frames are throttled inside the partition by design. The lanes take
``LANES`` starts per cycle, and the starts of a word with more wait in the
start buffer. The read-and-atomic queue takes two requests in a cycle only if
they need at most 6 slots together, and the header queue takes two headers, so
a run of words with more fills the staging FIFOs and stalls the input. The
write packer writes one row per cycle, and a frame whose writes need more rows
than the frame has words is held at the write-data queue. The requests of one
frame that share a stream also leave one per cycle, behind each other. Such
frames are not held to the bound.

The latency run sends single frames of many shapes on an idle block. Among
them are each request type alone and last, a lone 256-byte write, a write that
ends the frame, frames that end with a full word and frames at the limits
above. It prints the largest latency of the frames under the bound as
``FIGURE latency_cycles`` and fails if it exceeds 18. The largest latency of
the dense frames is printed as ``FIGURE latency_dense_cycles`` and is not
judged. The stage table in section Partition pipeline puts the last transfer
of a read at cycle 15 and the last beat of a 256-byte write at cycle 18, which
meets the bound. A write's header and its first beat load the fabric output
registers in the same cycle, because the write-data merge takes the header
merge's grant as it is made.

A partition takes one word per cycle for any request mix, as long as the
queues drain. You measure this with the throughput mix, which has the
following properties:

- Frames of 4 to 30 requests follow back to back, and a frame is closed
  early when its next request would take it past 2,048 bytes.
- Reads, atomics and writes are equally likely, and an atomic is equally
  likely to be a fetch-and-add, a swap or a compare-swap.
- Write data lengths are uniform over 8 to 256 bytes in 8-byte steps.

The mix averages about 7.9 slots per request and 0.97 starts per word. Offered
one word per cycle on one port, with the other ports idle and every fabric
ready high, each port must take at least 990 words per 1,000 cycles and drop
no frame.

Frames that the window rejects do not lower this. Bench run
``probe_reject_rate`` offers one port one-word write frames with every tenth
frame sent twice, then with 3% sent twice, and the throughput mix with every
frame sent twice. The window rejects each copy, and the port must take at
least 990 words per 1,000 cycles in each case.

Capacity
--------

Each merged stream moves one transfer per cycle, which is one request or one
64-byte data beat. For the four ports together that is 753 Gb/s of write data
on ``fab_wd`` and 1.47 G requests per second on each of ``fab_ra`` and
``fab_wh``.

A port at its 400 Gb/s line rate delivers 0.531 words per cycle, so four ports
deliver 2.12. With the throughput mix that is 2.06 requests per cycle. Two
thirds of them are reads or atomics, which need 1.37 transfers per cycle on
``fab_ra``. A third are writes of 2.5 data beats on average, which need 1.71
beats per cycle on ``fab_wd``. Both streams are oversubscribed, so the queues
fill and the credits throttle the MAC to about 58% of line rate on every
port. This is the designed backpressure, and no request is lost.

Each bank pair of the window decides one check per cycle, so the window
decides two per cycle while the sources spread over both pairs. Four ports of
64-byte frames at line rate need 2.12 checks per cycle. From random sources
each pair receives 1.06 checks per cycle, so such traffic is throttled by
about 6%. One source striped over all four ports uses one pair and is held to
one frame per cycle in total, which is the peak of one partition.

The window-rate run measures the window with one-word frames, every port that
it uses offering one word per cycle and every ready high. It counts the words
taken at the MAC pins after the queues settle. Each frame of the four-port case
carries a single read or a single write, so that neither fabric stream limits
it, and every frame of the other cases carries one write.

==========================================  =====================  ======================
Case                                        Rate                   Testbench limit
==========================================  =====================  ======================
one source striped over four ports          1 check per cycle      995 in 1,000 cycles
random sources on one port                  1 word per cycle       995 in 1,000 cycles
sources 0, 4, 8 to 60 in turn on one port   1 word per cycle       995 in 1,000 cycles
random sources on four ports                1.75 checks per cycle  3,400 in 2,000 cycles
==========================================  =====================  ======================

The first three limits allow 5 words per 1,000 cycles for the edges of the
counting window. In the third case every check misses the cache and every
eviction is dirty. In the four-port case, half of each port's sources fall in
each pair. Each port's checks wait in order, and a port whose next check is
for a busy pair waits for it. That gives 1.75 checks per cycle on average, and
the limit of 1.70 lies seven standard deviations of a 2,000-cycle count below
it.

Buffer sizes
------------

Input FIFO, 8 words. A credit that the partition returns comes back as a word
6 cycles later (partition credit register, station, MAC, station, partition
input register, FIFO write). The partition must therefore keep 6 credits out
to take a word every cycle. The FIFO covers them with 2 words to spare.

Start buffer, 4 words. A word holds at most four starts, because the shortest
request is two slots. At the smallest ``LANES`` of 2, a word with four starts
takes two cycles, and a run of such words grows the backlog by half a word a
cycle. Four words absorb a run of about eight dense words before the input
stalls, and light words drain the backlog. The throughput mix, at 0.97 starts
per word, stays far below any ``LANES``.

Staging FIFOs. The worst word carries 8 read slots or 3 write headers
(6 slots), more than the read and header queues write in a cycle. Its surplus
waits in the staging FIFO while the next word's entries join it behind, and the
input stalls only on a run of dense words. The sizes are in section Queues and
commit.

Frame FIFO, 16 frames. A record waits from the write of its frame's last
request until it retires. With one-word frames back to back, the window round
trip from cycle 6 to cycle 11 of the stage table keeps 5 to 6 records waiting.
The FIFO holds as many records as the 4-bit tag can number, which leaves 10 for
waits at a bank pair shared with the other ports. While the FIFO is full, the
partition takes no word.

Queues, 128 rows each. Each queue is as deep as its macros, which gives 8 KiB
of write data (32 writes of 256 bytes), 256 write headers, and 768 read and
atomic slots (384 reads or 192 compare-swaps). A queue stops taking requests
while fewer than three cycles of its input remain free, to cover its
registered stall. A queue full of uncommitted requests cannot deadlock,
because verdicts never wait for queue space.

Floorplan
---------

The die is 560 x 369 um. The MAC sits centred on the south edge in R0, with
its SerDes pins on the die edge and a 5 um cell-free halo on its west, east
and north sides. Its receive, credit, register and clock pins are on its north
side on M5 and M7, in port order from west to east, with ports 0 and 3 at the
outer ends. The four partitions stand in one row, port 0 westmost, 12 um above
the MAC's edge (halo included). Copies 0 and 1 are R0, and copies 2 and 3 are
MY, so that each partition's receive pins, near the east end of its south
edge, face its part of the MAC's pin row. Its fabric outputs take most of its
north edge, from the same end, which faces the die's centre line.

========================  ===================  ===========================================
Region                    Size (um)            Contents
========================  ===================  ===========================================
partition                 126 x 237            one port, 18 SRAMs in two rows below a
                                               24 um band of queue outputs at the north
channel above the MAC     160 x 12             stations 1 and 2
channels between blocks   12 wide at most      wiring, and the feedthrough of ports 0 and 3
corner areas              195 x 92 each        stations 0 and 3, window banks and check
                                               logic, and in the west the register port
fabric band               560 x 40             the three merges
========================  ===================  ===========================================

The channels between the partitions hold no rows, so no cell, tap or rail
stands in them: they carry wires only, among them the feedthrough words of
ports 0 and 3, 532 wires in each outer channel.

Die size. The width is four partitions of 126 um, three channels of 12 um and
10 um at each side (4 x 126 + 3 x 12 + 2 x 10 = 560). The height is 80 um of
MAC, 12 um to the partitions, 170 um of partition and 40 um of fabric band.
The corner areas are (560 - 160 - 2 x 5) / 2 = 195 um wide beside the MAC halo
and 92 um tall up to the partitions.

Partition size. Each pair of back-to-back SRAMs is 16.7 um wide, and the upper
row of five pairs with six channels of about 7 um for pin access and hold
buffers sets the width of 126 um. The 18 macros of 8.36 x 33.6 um take
5,060 um2. The estimated 70,000 cells at about 0.15 um2 each take 10,500 um2,
which at the starting utilization of 63% need 16,700 um2 of free rows. The
total of 21,700 um2 is 172 um tall at 126 um, and the plan takes 170 um, where
the estimate reaches 64%. The cell count of the first synthesis recorded under
``runs/`` replaces this estimate. The lanes, packer and input stage fill the
south side, below the SRAM rows, and the queue output stage fills a 24 um band
above them, along the fabric pins.

Fabric band. The top routes sideways only on M2, M4 and M6, because M7 is
vertical and the partitions block M1 to M6. Every east-west wire at the
partitions' height therefore runs in the band. M4 and M6 give about 36
horizontal tracks per um. About 905 wires cross each cut of the band between
neighbouring partitions, which is one port's three streams with their
handshakes, or a merged pair's. With about three quarters of the tracks usable
beside the merge cells and power straps, 40 um give about 1,090 tracks, 20%
above the need. A 30 um band gives only about 820. The first top global route
confirms the band.

Corner areas. Ports 0 and 3 leave the outer ends of the MAC's pin row into
the corner areas, where their stations sit. The window banks stand against the
MAC halo, banks 0 and 1 in the west and 2 and 3 in the east, with their check
logic beside them. The register port and its pins, with the clocks, resets and
scan, are in the west corner on the west edge. The longest window request
path, from copy 3 to the west pair, is about 300 um. At the planning figures
of Constraints and budgets, section Planning figures, that path takes about
390 ps of repeated wire and fits one cycle between registers with about
170 ps to spare.

Feedthrough. The whole receive word of ports 0 and 3 (532 bits each) passes
through partition 1 or 2 as a buffered feedthrough, from ``ft_in`` over the
MAC's pins on the south edge to ``ft_out`` on the edge that faces the outer
partition, and then down the channel between them to the station, which
stands in the corner area under the outer partition's receive pins. The
feedthrough's timing budget is in Constraints and budgets, section Partition
budgets. No receive word crosses the channel over the MAC sideways.

Channel over the MAC. The channel between the MAC and partitions 1 and 2
(x 200 to 360 um, y 80 to 92 um) holds stations 1 and 2 and nothing else:
their registers, output inverters, the one delay cell that each word from
the MAC takes (section Clock tree) and their clock leaf buffers. A placement
region keeps every other cell out of it, repair buffers included. Its lower
5 um is the MAC's halo and holds no rows.

As built (run tr19), hard placement blockages cover the channel's rows on
both sides of the span of stations 1 and 2, and the words from the MAC into
the stations stay bare, without the delay cell: the stations are clocked
19 to 32 ps after the MAC pin instead, and a buffer placed by repair on
those words had pulled 532 wires a side sideways through the channel's
mouths. The words of ports 0 and 3 into the feedthrough each take one
buffer, laid out under the feedthrough pins, since the feedthrough input's
own load reaches the MAC's 20 fF. Stations 0 and 3 are laid out
across the width of their partitions' receive pins, and each window pair's
placement region takes the corner area below its outer station as well as
the strip beside its banks (x 100 to 177 um and 383 to 460 um below
y = 68 um). The run records of tr15 to tr18 give the figures.

Wires between the corners. The top routes sideways only on M2, M4 and M6,
and the partitions block those layers, so every wire between the west and
east corners passes either over the MAC or through the fabric band, about
1,000 um round. The window's round trip must close in one cycle, so it
passes over the MAC, on tracks that the stations leave free: the 5 um halo
strip, which has no cells and so no pins or vias of theirs, and M6 above the
station rows. The stations' own wires run up on M5 and M7 and turn on M2 and
M4 within their rows. Each group over the MAC leaves a register in one
corner and reaches a register, or a multiplexer whose select is a local
register, in the other, and its repeaters stand at the channel's ends in the
corners, so that the 160 um over the MAC run bare on M4 or M6 (about 60 to
90 ps from a BUFx4 driver at SS).

The channel has only 207 to 233 usable horizontal tracks (Design review,
section Review of the corner-crossing plan, N1). M2 cannot carry a bare run
of 170 um within the slew limit, the rails' via stacks to M7 take much of M6
above the station rows, and the halo strip has 129 M2 tracks. The relay
requests and the register answers of the east corner, which can take extra
cycles, and the scan chains of partitions 2 and 3 therefore go round
through the fabric band.

==========================================  ========  ============  ====================================
Group                                       Over the  Through the   Between
                                            MAC       band
==========================================  ========  ============  ====================================
window requests to the far bank pair        124       0             partitions 0 and 1 to the east pair,
                                                                    2 and 3 to the west pair
window request readies                      0         0             driven by the copy on the port's
                                                                    side
window verdicts, one register a port        24        0             each pair to the far partitions
window register access, east pair           44        0             register port to the east pair
register relays to partitions 2 and 3       0         15            register port to the east relays
register answers, east side combined        0         33            east relays and pair to the west
scan chains of partitions 2 and 3           0         32            west edge pins to the east corner
scan enable, scan mode, resets              4         0             west edge to the east corner
clock trunk                                 1         0             root to the east corner (NDR)
total                                       197       80
==========================================  ========  ============  ====================================

The counts follow the RTL: each crossing wire is counted once, however many
loads it has in the far corner. The plan put all 283 wires over the MAC,
counting 4 readies, which the copy on each port's side now drives, and 17
relay wires, where the RTL has 15. At 197 wires the channel is 85 to 95% full, which leaves 10 to
36 tracks for the router. The next global route of the top must confirm the
counts and show no overflow in the channel.

The window's register access (44 wires) and its reset still pass over the
MAC. Both window copies take them from one port of ``window_table``, and
they must see them in the same cycle, because each copy runs the arbiters of
both pairs and a register access holds them off for one cycle. A path
through the band needs a register access port for each copy, with copy 0's
access delayed by three registers in the west corner to match copy 1's. The
channel would then carry 153 wires (66 to 74%).

Register path through the band. The relay requests of partitions 2 and 3
(``csr_req[3:2]``, ``csr_addr`` and ``node_id``) and the east answer bus
(``east_ack`` and ``east_rdata``) pass three stages in each direction,
``g_band_stage[0]`` to ``g_band_stage[2]``. Each stage is a plain register on
``core_clk`` with no logic, and a strobe travels in the same stages as its
data. The stages have no reset, because their sources are idle during a
reset and empty them within three cycles. The register port has one access
in flight and waits for its acknowledge, so the stages add six cycles to a
counter read of partitions 2 and 3 and to an access to an odd ``WINDOW``
entry, and change nothing else. Partitions 2 and 3 take a new ``NODE_ID``
three cycles after partitions 0 and 1.

A hop between two registers is at most 330 um. At the planning figures
(Constraints and budgets, section Planning figures), 330 um of repeated wire
take 429 ps. With the clock-to-output of 65 ps, the setup of 32 ps, the 5%
derate and the 20 ps uncertainty, the hop takes 572 ps, and the remaining
108 ps cover the 105 ps spread of the top's registers (section Clock tree).
The stages stand in the band's lower half (y about 335 um), and the legs run
vertically on M7 over partitions 0 and 3, which leave M7 free except for the
top's straps.

=========================================  ====================  ===========
Hop                                        Ends, x (um)          Length (um)
=========================================  ====================  ===========
register port to stage 0                   30, 40                300
stage 0 to stage 1, stage 1 to stage 2     40, 245, 450          205 each
stage 2 to relay 2 and to relay 3          450, 377 and 515      320 and 310
east answer register to stage 2            420, 450              290
stage 0 to the register port               40, 30                300
=========================================  ====================  ===========

The band's cuts between the partitions then carry about 985 wires (905 of
the merges and up to 80 round the corners), which need 36 um of the 40 um band at
27.3 tracks per um (Floorplan, section Fabric band).

Two other paths were set aside. A feedthrough inside partitions 1 and 2
would need inputs on a partition's east or west edge, where the
partitions take none, or would return to the channel over the MAC between
them. The window's requests and verdicts cannot take the band, because the
path is about 1,000 um and their round trip has no cycle to spare under the
18-cycle bound.

Corner crossings. The wires that run between the west corner (x < 200 um) and
the east corner (x > 360 um) cross 160 to 350 um over the MAC, and each of
them leaves a register and reaches a register, except the scan chains, which
only shift in test. The table counts them from the RTL in each direction
together.

==================================================  =====  =====  =========================================
Group                                               Wires  Route  Registers at the two ends
==================================================  =====  =====  =========================================
window requests of every port to the far copy       124    MAC    partition request register, far copy's
                                                                  port buffer (31 a port)
window readies                                      0             driven by the copy on the port's side
verdicts to the ports on the far side               24     MAC    far pair's verdict register of the port
                                                                  (6 a port), partition pin register
window register access, to the east copy            44     MAC    register port, east copy's arrival
                                                                  register
window register read data                           0             in the east return bus
relay requests to partitions 2 and 3                15     band   register port, ``g_band_stage[0]`` to
                                                                  ``[2]``, relay
register answers of the east corner                 33     band   east return bus, ``g_band_stage[2]`` to
                                                                  ``[0]``, the register port's arrival
                                                                  register
resets and ``init_done``                            1      MAC    reset synchronizer, reset registers of
                                                                  relays 2 and 3, copy 1 and pair 1
scan chains of partitions 2 and 3                   32     band   top port, partition
==================================================  =====  =====  =========================================

Over the MAC that leaves 193 register crossings of the 273 that the table
counted with every group there. The reset of relays 2 and 3 stays with the
window's, which must reach both copies and both pairs in the same cycle.

The registers of the crossings must be placed as follows:

=====================================================  =============================================
Registers                                              Place
=====================================================  =============================================
``u_window.g_copy[k].*``: reset, port buffers, ready,  copy ``k``'s corner beside pair ``k`` (k = 0
register access arrival                                west, 1 east)
``u_window.g_pair[k].reset_n``,                        beside pair ``k``
``u_window.g_pair[k].g_verdict[p].*``,
``u_window.g_pair[k].answer_*``
``east_ack``, ``east_rdata``                           east corner, between pair 1 and the ``csr``
                                                       pins of partitions 2 and 3 (x about 420 um)
``g_band_stage[0].*``                                  fabric band, west end, above partition 0
                                                       (x about 40 um)
``g_band_stage[1].*``                                  fabric band, above partition 1 (x about
                                                       245 um)
``g_band_stage[2].*``                                  fabric band, above the inner end of
                                                       partition 3 (x about 450 um)
``u_regs.east_ack_q``, ``u_regs.east_rdata_q``         west corner, in the register port
``g_relay[p].*``                                       beside the ``win`` and ``csr`` pins of
                                                       partition ``p``
``u_merge_*.offer_*``, ``u_merge_*.skid_*``            fabric band, by the stream's pins, with
                                                       ``offer_full``, ``skid_full``, ``offer_last``
                                                       and the ``g_offer[i].u_offer_gate`` at its
                                                       ``ready`` pin
=====================================================  =============================================

The OR of the two pairs' verdicts for port ``p`` is placed at partition
``p``'s ``win_rsp`` pins. The output register of a merge has one clock gate
for every 32 bits (``g_offer[i].u_offer_gate``), all on the same enable, and
each is placed one level above its own registers in the clock tree. The
fabric's ``ready`` then reaches a gate whose clock pin is not far up the tree.

========  ====================  =====================================
Level     Signal layers         Supply
========  ====================  =====================================
txd_port  M2 to M6              M1 and M2 rails, M5 and M6 straps,
                                supply pins on M6
top       M2 to M7              M7, M8 and M9 straps
========  ====================  =====================================

M1 is left to the cells' own pins at both levels. Clock nets route on M4 and
above. The MAC blocks M1 to M7 over its outline, and M8 and M9 carry only
power.

Clock tree
----------

Insertion from ``core_clk`` to every flop, the MAC's internal flops included,
is at most 640 ps at SS, and skew across partitions, top and MAC is at most
120 ps, in both modes. The MAC adds 200 ps behind its clock pin at SS and
120 ps at FF, so at SS its flops bound the window: every other flop must be
clocked no earlier than 80 ps after the MAC clock pin. The tree is built to
the budget below, and ``scripts/clock_insertion.tcl`` measures it on the
routed layout.

Budget at SS. Write A for the arrival at the partitions' clock pins and X
for the MAC clock pin. Each partition's own tree clocks its flops between
A + 260 and A + 335 ps, its port registers within 30 ps of their mean
(A + 285 ps). The stations of every port take their words from the MAC, whose
outputs change 90 to 230 ps after X, and pass them a clock-to-output
(about 40 ps) later to the partitions' receive registers, which are clocked
by A + 300 ps at the latest. Hold at the partitions' receive registers
without delay cells therefore needs the stations at A + 278 ps or later,
and the window then needs the MAC flops at A + 380 ps or earlier. With the
MAC pin at X = A + 177 ps, the stations are clocked about 100 ps after it,
10 ps past the MAC's earliest output, so each word from the MAC takes one
delay cell of about 30 ps (with the 8 ps hold uncertainty and the 5%
derates), placed beside its station register. The latest flop is the
MAC's, at A + 377 ps, under the 640 ps cap for A up to 263 ps.

==========================================  ===========  ==========  ==========
Clock pin or flop                           From A (ps)  SS (ps)     FF (ps)
==========================================  ===========  ==========  ==========
partition clock pins, all four              0            250         155
MAC clock pin                               177          427         265
partition flops                             260 to 335   510 to 585  316 to 363
stations, all four ports                    278          528         327
top registers                               265 to 370   515 to 620  319 to 385
MAC internal flops                          377          627         385
window of all flops                                      510 to 627  316 to 385
==========================================  ===========  ==========  ==========

The FF column scales the tree's buffer delays by 0.62 and takes the MAC's
120 ps. At FF the MAC's earliest output (90 ps after its pin, at every
corner) comes 28 ps after the stations' clock, so the words from the MAC
meet hold there without their delay cells, and the stations' words reach
the partitions about 10 ps after the latest receive register is clocked, a
few picoseconds short of hold with its uncertainty. What the receive words
still miss at either corner is repaired in the partition's input stage,
which has room for delay cells, and never in the channel over the MAC.

Structure. The root buffer stands at the ``core_clk`` pin on the west edge.
A trunk of placed buffers runs east through the west corner, over the MAC
channel on M6 with a double-width, double-spacing rule, and through the east
corner. It has four taps under the partitions' clock pins (x about 20, 160,
400 and 540 um at the partitions' south edges), each padded with delay
buffers so that all four reach one arrival A within 5 ps. A branch from the
trunk's middle feeds the MAC clock pin through a chain of delay buffers set
to A + 177 ps, and the station leaf buffers hang after it at A + 278 ps.
The top's own registers (window, register port, relays and merges) hang on
a tree built by the tree builder below further taps, bounded by a
maximum skew so that they fall between A + 265 and A + 370 ps. The
fabric neighbours are balanced to 640 ps from their clock pins, and the
fabric budgets count the block's mean register arrival of about 570 ps
(Constraints and budgets, section Top-level budgets).

Two figures of this budget are open (Design review, section Review of the
corner-crossing plan, N5 and N6). The partition's tree clocks its flops
between A + 251 and A + 349 ps today (run pr7), wider than the A + 260 to
A + 335 ps assumed above, so it needs a spread target of its own. A trunk
with realistic wires reaches the partition pins at 260 to 300 ps, and the
attempt tr14a measured 320 ps to partition 3 before padding, above the
263 ps that the 640 ps cap allows. The trunk must reach about 250 ps, or the
MAC's lead in the budget must change.

Power grid and IR drop
----------------------

Each partition has M1 and M2 rails along its rows and M5 and M6 straps, with
its supply pins on M6. Each SRAM gets M5 straps of its own down to its supply
bars on M4. The top has M7 straps, which join the partitions' M6 pins, and M8
and M9 straps above them. The top's M9 straps cross every one of the MAC's M8
supply stripes, and the window banks get M5 and M6 straps down to their supply
bars. The die has no supply pins. Bumps of 10 x 10 um land on the M9 straps.

=====  ==========  ==========  ========================================================
Layer  Width (um)  Pitch (um)  Purpose
=====  ==========  ==========  ========================================================
M1/M2  0.018       0.54        rails along the rows, to M7 by stacked vias
M7     0.288       7.2         joins the rails' via stacks and the partitions' M6 pins
M8     2.0         10          horizontal, over everything but the MAC
M9     2.0         6.25        vertical, over the whole die and the MAC's M8 stripes
=====  ==========  ==========  ========================================================

Pitches are for each rail, and VDD and VSS alternate. Over the logic the
bumps stand in rows 40 um apart, with VDD and VSS alternating every 20 um
along a row and each row starting with the other rail, so that every rail has
one bump per 40 x 40 um and both rails reach every edge row. Over the MAC each
rail has its own 25 um grid, the two offset by half a pitch, and no logic bump
stands within 20 um of the MAC. No bump stands within 20 um of the die edge,
and the closest two are 17.7 um apart, over the MAC.

Static IR drop is at most 3% per rail, measured from the bumps, and the levels
share it because their drops add.

==========================================  =====  ===============
Share                                       Limit  At 0.70 V
==========================================  =====  ===============
top, from the bumps to the partition, MAC   2.0%   14 mV
and top cell pins
partition, from its pins to its cells       1.0%   7 mV
==========================================  =====  ===============

IR runs use the following loads, with the logic's power taken from the
activity of the workload run.

======================  ==============  =====  =========
Load                    Each            Count  Total
======================  ==============  =====  =========
``fakeregfile_128x64``  1.2 mW          72     86.4 mW
``fakeram_256x64``      1.5 mW          4      6.0 mW
``rx_mac_quad``         98 mW           1      98 mW
======================  ==============  =====  =========

The MAC's 98 mW is its 140 mA at the typical 0.70 V. Over its 160 x 80 um that
is 7.7 W/mm2, where the SRAMs of a partition add about 1.0 W/mm2, so the MAC
pins decide the bump pitch. Its 18 bumps of each rail carry 7.8 mA each. A
25 um grid is the densest whose bumps of opposite rails stay 17.7 um apart,
because two interleaved rails whose bumps are s apart give each rail one bump
per 2s² of area. The drop over the MAC is therefore set by how the current
spreads from a bump into its 625 um2 share. It spreads along M9 to the MAC's
own M8 stripes (1.6 um every 10 um, 16% of each rail's area). From a contact
of radius a to a share of radius b = 14 um, a mesh of sheet resistance R_s
adds R = R_s ln(b/a) / 2π. At 1.0 ohm a square for M8 and M9 (see below), the
MAC's stripes give 6.3 ohm/sq and the M9 straps 3.1 ohm/sq at 32% cover,
4.4 ohm/sq together. With a = 1 um that is 1.8 ohm and 14 mV at 7.8 mA,
against 3.2 ohm and 25 mV with the former M9 straps of 1.6 um at 12.5 um
(13% cover, 7.0 ohm/sq together, a = 0.8 um). The drop analysis reads
10.3 mV at the MAC's VDD pins and 15.8 mV at its VSS pins (run tg2, from
25.5 and 35.8 mV in tg1). VSS is higher because the MAC's lowest VSS stripe
lies 17.5 um below the lowest row of VSS bumps, and the lowest VDD stripe
10 um below its row. The sign-off, however, reads 23.1 mV at the MAC's VDD
pins of the routed tg3, against 24.6 mV in tr13, so neither this estimate
nor the analysis describes the sign-off's drop at the MAC, and the MAC's
pins still miss both the top's share and their own 3%.

Outside the MAC the four partitions (about 95 mW each), the window banks and
the top's cells draw about 0.45 W, or 0.65 A a rail over 112 bumps, 5.8 mA a
bump. M8 and M9 carry no signals, so they are drawn at the deck's widest wire
of 2.0 um and cover 40% and 64% of the die. The rest of the drop to a cell is
in the M1 and M2 rails between via stacks. It grows with the square of the
distance between stacks, and where repair buffers stand closely (21 W/mm2 at
the foot of partition 1 in tg1) it is the largest part. The M7 straps of
0.288 um at 7.2 um give each rail a stack every 7.2 um instead of 10.8 um,
which takes that part to (7.2 / 10.8)² = 44%. Each strap blocks the M7
tracks within 0.088 um of its edges (the 0.072 um spacing of wide wires and
half a track), 7.25 of the 0.064 um tracks, so the straps take 21.8 of the
168.75 tracks in every 10.8 um, where the former 0.544 um straps took 22.5.
A pitch of 5.4 um would take 29 tracks for about 3 mV less at the worst
cells.

The flow's drop analysis (``scripts/grid_drop.tcl``) solves both rails of a
placed top from the bumps that ``flow/zofingen_txd/bumps.tcl`` writes, with
the loads above and the top's cells at an input activity of 0.1. The kit
gives M8 and M9 no resistance, so the analysis takes them at 1.0 ohm a
square, at which the former grid (tg1) reads 25.5 mV at the MAC's VDD pins,
where the sign-off read 24.6 mV in tr13 with the same M8, M9 and bumps. The partitions have no power figure of their own
run, so each is taken at its register files' 21.6 mW and its 83,452 cells at
the top's power per cell in the sign-off of tr13 (157.1 mW less the MAC's
98 mW and the banks' 6 mW, for 60,706 cells), about 95 mW in all. The run
record Top grid and static drop has its figures for each region.
