Zofingen-TXD interface
======================

``zofingen_txd`` takes the receive words of four Ethernet ports from its MAC
and hands the requests in them to the fabric on three valid/ready streams. You
configure it and read its counters through a request/acknowledge register
port on ``mgmt_clk``. Frame and request formats, drop
causes and the window rule are in the Zofingen-TXD specification, sections
Frame format, Frame rules and Source window. Timing budgets are in
Constraints and budgets.

Cycles are ``core_clk`` cycles unless they name ``mgmt_clk``. Bench runs are
named by their ``+test`` plusarg, and a case within a run by the comment
above it in the testbench.

Ports
-----

Clocks, resets, test and SerDes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==================  ===  =====  =====  ======================================================
Port                Dir  Width  Edge   Function
==================  ===  =====  =====  ======================================================
``core_clk``        in   1      west   core clock, 680 ps in ``func``, 5.0 ns in ``shift``
``mgmt_clk``        in   1      west   register-port clock, 4.0 ns in ``func``, 5.0 ns in
                                       ``shift``, asynchronous to ``core_clk``
``core_rst_n``      in   1      west   core reset, asynchronous, active low, at least two
                                       ``core_clk`` cycles
``mgmt_rst_n``      in   1      west   management reset, asynchronous, active low, at least
                                       two ``mgmt_clk`` cycles
``scan_en``         in   1      west   1 selects the scan input of every scan flop and opens
                                       every clock gate, 0 in ``func``
``scan_mode``       in   1      west   1 for the whole of a test, 0 in ``func``, drives no
                                       logic
``scan_in``         in   39     west   chain inputs, bit ``8p+c`` is chain ``c`` of partition
                                       ``p``, bits 32 to 37 the top's ``core_clk`` chains and
                                       bit 38 its ``mgmt_clk`` chain
``scan_out``        out  39     west   chain outputs, numbered as ``scan_in``
``serdes_rx_p``     in   16     south  SerDes receive lanes, positive, straight to the MAC
``serdes_rx_n``     in   16     south  SerDes receive lanes, negative, straight to the MAC
==================  ===  =====  =====  ======================================================

The chains are stitched after the floorplan, so the RTL drives ``scan_out`` to
zero and only the netlist carries them. Scan is described in the
specification, section Scan and test. The SerDes lanes end at the MAC and have
no timing budget in this block.

Fabric streams
~~~~~~~~~~~~~~

Every fabric port is on ``core_clk`` on the north edge.

==================  ===  =====  =========================================================
Port                Dir  Width  Function
==================  ===  =====  =========================================================
``fab_ra_valid``    out  1      a read or atomic request is offered
``fab_ra_ready``    in   1      the fabric takes the offered request in this cycle
``fab_ra_data``     out  256    request slots 0 to 3, slot ``k`` in bits
                                ``[64k+63:64k]``, unused slots zero
``fab_ra_port``     out  2      receiving port of the request
``fab_wh_valid``    out  1      a write header is offered
``fab_wh_ready``    in   1      the fabric takes the offered header in this cycle
``fab_wh_data``     out  128    command slot in ``[63:0]``, address slot in ``[127:64]``
``fab_wh_port``     out  2      receiving port of the write
``fab_wd_valid``    out  1      a write data beat is offered
``fab_wd_ready``    in   1      the fabric takes the offered beat in this cycle
``fab_wd_data``     out  512    data slots ``8b`` to ``8b+7`` of beat ``b``, slot
                                ``8b+j`` in bits ``[64j+63:64j]``, slots past the data
                                length zero
``fab_wd_last``     out  1      last beat of the write, low while ``fab_wd_valid`` is low
``fab_wd_port``     out  2      receiving port of the write
``fab_flush``       out  1      the fabric streams are in reset or left it in the
                                previous cycle, see section Resets
==================  ===  =====  =========================================================

While a ``valid`` output is low, the data and port outputs of its stream hold
no meaning and can change.

Register port
~~~~~~~~~~~~~

Every register-port signal is on ``mgmt_clk`` on the west edge.

==================  ===  =====  ======================================================
Port                Dir  Width  Function
==================  ===  =====  ======================================================
``reg_req``         in   1      access request, held until ``reg_ack`` rises
``reg_we``          in   1      1 for a write, stable while ``reg_req`` is high
``reg_addr``        in   16     word address, stable while ``reg_req`` is high
``reg_wdata``       in   32     write data, stable while ``reg_req`` is high
``reg_ack``         out  1      access done, held until ``reg_req`` falls
``reg_rdata``       out  32     result, valid while ``reg_ack`` is high
``reg_err``         out  1      the access failed, valid while ``reg_ack`` is high
==================  ===  =====  ======================================================

Fabric transfers
----------------

A transfer happens in a cycle in which ``valid`` and ``ready`` of a stream are
both high, and each stream moves at most one transfer a cycle. Once ``valid``
is high, it stays high, with data, port and ``fab_wd_last`` unchanged, until
the transfer. A core reset is the only exception. ``valid`` never waits for
``ready``, so your ``ready`` may depend on ``valid`` in the same cycle.

Every ``fab_*`` output except ``valid`` and ``fab_flush`` comes straight from
a register. ``fab_wd_last`` has a meaning only while ``fab_wd_valid`` is high;
it is low while nothing is offered, except in the first reset cycle, where it
still holds its value from before the reset.

A write of ``n`` data slots is sent as its header on ``fab_wh`` and one burst
of ``ceil(n/8)`` beats on ``fab_wd``, the last beat with ``fab_wd_last``. No
beat of another burst comes between the beats of a burst. Headers and bursts
pair by order alone. Counted from the end of the last core reset, the ``k``-th
burst on ``fab_wd`` belongs to the ``k``-th header on ``fab_wh``, and its
``fab_wd_port`` equals that header's ``fab_wh_port``. With every ``ready``
high and no earlier burst waiting, a burst's first beat is transferred in the
same cycle as its header.

Requests leave in this order:

- Within one port and one stream, in frame order and, within a frame, in the
  order in which they stand in the frame.
- Between ``fab_ra`` and the write streams of one port, in any order. If you
  need an order between a read and a write, keep it in the fabric.
- Between ports, ``fab_ra`` and ``fab_wh`` each grant in round robin, one
  transfer per grant, starting after the port granted last. ``fab_wd`` sends
  whole bursts in the order of the ``fab_wh`` grants.

The two write streams run on their own. While ``fab_wh_ready`` is low, whole
bursts can be transferred on ``fab_wd`` before their headers. While
``fab_wd_ready`` is low, headers run ahead of their data, and the block stops
granting headers while 16 of them wait for their bursts (specification,
section Requests at the fabric). The last beats of 3 more bursts can wait in
the write-data merge's pair, skid and output registers, so up to 19 headers
can be transferred at the pins ahead of the last beats of their bursts. A
fabric that buffers headers ahead of their bursts needs room for 19. Your
fabric may make the
``ready`` of one write stream wait for a transfer on the other, for example
hold ``fab_wd_ready`` until the header of the next burst has been taken, or
hold ``fab_wh_ready`` until the previous burst's last beat has been taken. No
deadlock follows, because the block grants header ``k`` no later than it
loads the first beat of burst ``k``, and it never holds a burst back for a
later header. Do not make one stream's ``ready`` wait
for the other stream's ``valid``. When no header is left to send, such a
fabric never takes the last burst.

Each stream moves one transfer per cycle, and the four ports together can
offer more (specification, section Capacity). The queues then fill, the
block takes fewer words from the MAC, and no request is lost.

Register accesses
-----------------

An access runs as follows:

1. You raise ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` set.
2. The port raises ``reg_ack``, with ``reg_rdata`` and ``reg_err`` valid.
3. You lower ``reg_req``.
4. The port lowers ``reg_ack`` at the first ``mgmt_clk`` edge that samples
   ``reg_req`` low.

You can raise ``reg_req`` for the next access as soon as ``reg_ack`` is low,
in the cycle in which it falls.

An access crosses into the core domain and back, so it takes a few
``mgmt_clk`` cycles. A read of ``PORT2_CNTn`` or ``PORT3_CNTn`` and an
access to ``WINDOW[s]`` with ``s`` odd take six ``core_clk`` cycles more,
because their request or answer runs through register stages in the fabric
band. An access to ``WINDOW[s]`` also waits until the window table is
initialised after a core reset, and an access to ``MAC_CFG`` waits for the
MAC's answer. The port has no time-out. Only one access is in flight at a
time.

============================================  =======  ==============================
Access                                        reg_err  reg_rdata
============================================  =======  ==============================
read of a mapped register                     0        its value
write to ``NODE_ID``                          0        the new value, bits ``[9:0]``
write to ``WINDOW[s]``                        0        the entry before the write
read or write of ``MAC_CFG``                  0        the MAC's ``cfg_rdata``
write to ``ID``, ``STATUS`` or a counter      1        0
read or write of an unmapped address          1        0
access that meets the core-reset flag         1        0
============================================  =======  ==============================

An access that ends with ``reg_err`` changes no register.

Registers
---------

Registers are 32 bits wide, at word addresses. Bits that a field does not name
read as zero and are ignored on a write, except in ``WINDOW[s]``, which stores
all 32 bits. The registers are kept in the core domain, so a core reset sets
them to their reset values and a management reset leaves them unchanged. The
``MAC_CFG`` registers are the MAC's own and follow its reset.

===========================  ===============  ======  ===============  ===================================
Address                      Name             Access  Reset            Content
===========================  ===============  ======  ===============  ===================================
``0x0000``                   ``ID``           RO      ``0x5A54_0001``  block identifier
``0x0001``                   ``NODE_ID``      RW      0                ``[9:0]`` destination ID of this
                                                                       node
``0x0002``                   ``STATUS``       RO      0                ``[0]`` window table initialised
``0x0100 + 16p + n``         ``PORTp_CNTn``   RO      0                counter ``n`` (0 to 5) of port
                                                                       ``p``
``0x0200`` to ``0x02FF``     ``MAC_CFG``      RW      the MAC's        MAC configuration register
                                                                       ``reg_addr[7:0]``
``0x1000 + s``               ``WINDOW[s]``    RW      0                window entry of source ``s``
===========================  ===============  ======  ===============  ===================================

Every other address, including ``0x0100 + 16p + n`` for ``n`` of 6 to 15 and
``0x0140`` to ``0x01FF``, is unmapped.

Side effects. ``NODE_ID`` is compared with the ``dst`` field of every frame
header as the partition takes the header from its 8-word input FIFO, through
its input register, into decoding. While the partition stalls, that can be
many cycles after the frame reached the MAC pins. A frame on its way when you
write ``NODE_ID`` is checked against the old or the new value. An access to
``MAC_CFG`` makes one request on the MAC's configuration port and returns its
answer, and what the MAC register does is the MAC's. Reading a counter or an
entry has no side effect.

Counters
~~~~~~~~

The counters are 32 bits wide, wrap, and are cleared by a core reset. A read
returns the value of one cycle during the access.

===  ==========================================================
n    Counter
===  ==========================================================
0    frames accepted
1    frames dropped by a local rule
2    frames rejected by the window
3    words received, stray words and words of dropped frames
     included
4    stray words
5    cause code of the last frame dropped by a local rule,
     ``[2:0]``, 0 before the first
===  ==========================================================

Window entries
~~~~~~~~~~~~~~

===========  ==========  ==============================  ==================================
Bits         Field       Enabled entry (``[31]`` = 1)    Disabled entry (``[31]`` = 0)
===========  ==========  ==============================  ==================================
``[31]``     enable      1                               0
``[30:17]``  map         bit ``i`` set: ``base+1+i``     stored, no effect
                         has been received
``[16]``     map, seen   bit 0 of the map                1: a rejected number is recorded
``[15:0]``   base        lowest number not yet received  the recorded number while ``[16]``
                                                         is 1
===========  ==========  ==============================  ==================================

A write replaces the whole entry, and the rule of the specification, section
Source window, then works on the value as written. To start a source, write
``base`` with the map cleared and ``[31]`` set. To stop it, write zero, and
the next rejected number is recorded. A disabled entry written with ``[16]``
set records nothing. After a core reset every entry reads zero.

Resets
------

Core reset alone
~~~~~~~~~~~~~~~~

A core reset empties the block. Queued requests, partly sent writes and the
counters are lost, ``NODE_ID`` returns to 0, and the window table is written
to disabled entries, which takes 256 cycles from the end of the reset. The MAC
is reset with the block, and it sends the block no word until the partitions
return their credits, which they do once the table is initialised. Every
frame after the reset is therefore checked against the new table, and every
source rejects until you enable it again.

With the present RTL, the fabric streams are in reset from the second
``core_clk`` edge that samples ``core_rst_n`` low to the second edge that
samples it high.

=========================  ==================================  ==========================================
Port                       During the reset                    After the reset
=========================  ==================================  ==========================================
``fab_*_valid``            low from the first reset cycle      low until a request of a frame received
                                                               after the table was initialised is ready
``fab_*_ready``            ignored                             used as usual
``fab_*_data``, ``_port``  no meaning                          no meaning until ``valid`` rises
``fab_wd_last``            low from the second reset cycle     low until ``fab_wd_valid`` rises
``fab_flush``              high in every reset cycle           high in the first cycle after the reset,
                                                               low from the second
``reg_*``                  an access ends with ``reg_err``     as during the reset until the core-reset
                           and reaches no register             flag is cleared, then as usual
``serdes_rx_*``            the MAC is in reset, as the MAC     the MAC sends the block no word until the
                           defines                             table is initialised
``scan_out``               unaffected                          unaffected
=========================  ==================================  ==========================================

``fab_flush`` tells the fabric to drop every write that it does not hold
whole. Because bursts can run ahead of their headers, this covers a header
without all of its beats and beats without their header, even a whole burst.
Such a burst must be dropped, because the block pairs headers and bursts
afresh from the end of the reset, and a kept burst would be paired with the
first header after it. Requests transferred whole before the reset stand.

The core-reset flag. Every core reset, however short, sets a flag that
reaches the register port within 4 ``mgmt_clk`` cycles of the start of the
reset. While the flag is set, every access ends with ``reg_err``. The port
asks for the flag to be cleared whenever no access of its own is in the core
domain, so it clears soon after the reset ends even when you never leave the
port idle. It does not ask during a management reset and its four settling
cycles, so the first access after a management reset meets the flag of a
core reset during it. The flag never meets an access that starts 12
``mgmt_clk`` cycles or more after both ``core_rst_n`` and ``mgmt_rst_n`` have
risen, nor one that starts 2 ``mgmt_clk`` cycles or more after an idle edge
(``reg_req`` and ``reg_ack`` low) that follows the end of the reset and the
crossing. You retry an access that met the flag, and
you read ``STATUS`` until bit 0 is set before you rely on the table.

An access that a core reset overlaps ends with ``reg_err`` and ``reg_rdata``
0 if ``core_rst_n`` falls 4 ``mgmt_clk`` cycles or more before ``reg_ack``
rises. The result is taken in the management domain at the edge at which
``reg_ack`` rises, and a reset that falls shortly before that edge cannot have
crossed yet, whatever the design. Such an access either ends with ``reg_err``
or ends as if it had been made just before the reset. It then returns its own
result (the ``ID``, or the new ``NODE_ID`` of a write), and the reset sets the
register afterwards, so a write reported done is undone. The result never
mixes old and new bits, and the core side never makes an access after the
reset that it overlaps. This holds also for a request held through a
management reset. In bench run
``probe_overlap`` (seed 15), accesses ended without ``reg_err`` for resets
that fell up to 2.5 ``mgmt_clk`` cycles before ``reg_ack`` rose.

Management reset alone
~~~~~~~~~~~~~~~~~~~~~~

A management reset returns the register port's management side to idle. It
changes no register, and traffic on the fabric streams goes on.

===============  ==========================================  ==========================================
Port             During the reset                            After the reset
===============  ==========================================  ==========================================
``reg_ack``      can rise with the cut access's answer at    low until the cut access or the next
                 the first two ``mgmt_clk`` edges that       access ends
                 sample ``mgmt_rst_n`` low, even after you
                 lower ``reg_req``, and is low from the
                 third
``reg_err``      low, or kept for a held request that had    valid with ``reg_ack``
                 its answer
``reg_rdata``    can take the cut access's answer up to the  valid with ``reg_ack``
                 third edge that samples ``mgmt_rst_n``
                 low, and keeps its value from then on
``reg_req``      not taken                                   a held request completes the cut
                                                             access, a new one is taken after four
                                                             settling cycles once the core side of
                                                             the cut access has finished
``fab_*``        unaffected                                  unaffected
===============  ==========================================  ==========================================

An access cut by a management reset is made in the core domain once at
most, so a cut write is made whole or not at all. If you lower ``reg_req``
during the reset, the cut access gives no answer, and the port takes your next
request once the core side has finished it. If you hold ``reg_req`` high
through the reset, with ``reg_we``, ``reg_addr`` and ``reg_wdata`` unchanged,
the port completes the cut access after its four settling cycles. It raises
``reg_ack`` again with the same result if the answer had already been given,
takes the core side's answer if the access had reached the core domain, and
makes the access otherwise. A held ``WINDOW[s]`` write therefore returns the
entry from before it and is never made twice.

No transfer in reset
~~~~~~~~~~~~~~~~~~~~

No port accepts a transfer while the logic behind it is in reset. The fabric
``ready`` inputs are ignored and every ``valid`` is low during a core reset.
An access during a core reset ends with ``reg_err`` and reaches no register,
and ``reg_req`` is not taken during a management reset.

Restarting a source after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a core reset you cannot tell from the block which frames of a source
were executed before the reset. The number that a disabled entry records is
the first one rejected after the reset, and it is diagnostic only. A frame
with that number may have executed before the reset, so enabling the entry
with it as ``base`` would execute the frame a second time. Before you enable
the entry, stop the source, settle its outstanding frames with it at the link
layer, and write the starting number that both sides agreed as ``base``.

Where requests meet
-------------------

The first table gives the outcome where two requests meet on one address or
resource, and the bench run and case that exercises it. The bench checks the
outcome in every run named. A forced meeting is one that the run makes happen
and then confirms from the pins. Where the table says that a meeting is not
forced, the run makes it likely but does not check that it happened.

The runs whose names begin with ``probe_`` check the outcomes of the last
four rows, of the overlap row and of the management reset row, and
``probe_reject_lap`` that of rejected runs in the second table. They are
listed with the bench runs but not among the sign-off's runs, which hold
twelve runs at most. Each stops at its first failed check, but
``probe_second_reset`` and ``probe_settle_reset`` run their whole sweep and
then report every broken write at once.

.. list-table::
   :header-rows: 1
   :widths: 24 44 32

   * - Meeting
     - Outcome
     - Test
   * - Frames of two ports on one window entry in one cycle
     - Decided one at a time in the grant order of the entry's bank pair,
       round robin from the port after the one granted last. Which frame goes
       first is free. Each frame is accepted or rejected as if both had
       arrived on one port in that order. Of two frames with one sequence
       number, the first granted is accepted and the other is rejected as a
       duplicate.
     - ``window``, one source striped over four ports, and both sources of a
       row from all four ports at once. ``window_rate``, one source striped.
       Not forced.
   * - Register write to an entry in the cycle that a frame's check updates it
     - The write and the check are ordered by their grant at the bank pair,
       and a waiting register access is granted ahead of the ports. A check
       granted before the write is decided and its verdict stands, but its
       update is overwritten. The write returns the entry with that update. A
       check granted after the write is decided on the written value.
     - ``meetings``, a write meeting checks: four ports check one entry
       through its pair during the whole access, and they offer four checks
       a cycle to a pair that decides one, so a check waits at the pair in
       every cycle of the write (forced by load, on three entries). The bench
       confirms that every port has frames waiting at the MAC throughout the
       access, not the grant itself. The write must return the entry that
       the accepted frames leave, and every later frame must be rejected on
       the written value. ``registers``, a write racing checks.
   * - Register read of an entry racing checks of it
     - Returns the entry as left by every check granted before the read.
     - ``registers``, a read racing checks, and reads racing checks from
       every port. ``mixed``. Not forced.
   * - Register access in the first cycle after a core reset ends
     - Ends with ``reg_err``, because the core-reset flag has not been
       cleared yet. An access that starts after the bounds of section Core
       reset alone is done as usual, and a ``WINDOW`` access then waits until
       the table is initialised.
     - ``core_reset``, access in the first cycle after the reset (an ``ID``
       read, which ends with ``reg_err``). ``meetings``, a ``WINDOW`` write
       and a ``WINDOW`` read in the first cycle after a reset, each of which
       must end with ``reg_err`` and leave the entry at zero. ``registers``,
       accesses while the table is still being swept, 60 cycles after the
       reset. Forced by timing in each run.
   * - Register access in the first cycle after a management reset ends
     - Waits for the four settling cycles and for the core side to be idle,
       then is done as usual.
     - ``mgmt_reset``, access in the first cycle after the reset. Forced by
       timing. ``probe_settle_reset``, ``NODE_ID`` writes raised at the first
       edge after management resets of 2 to 4 cycles, with core resets of 2
       to 40 cycles falling from 4 cycles before the management reset ends
       to 0.75 cycles after it. Every write must end with ``reg_err`` and 0
       and leave ``NODE_ID`` at 0.
   * - Register access overlapping a core reset
     - Ends with ``reg_err`` and a ``reg_rdata`` of 0, and changes no register
       that the reset does not set anyway, if ``core_rst_n`` falls 4
       ``mgmt_clk`` cycles or more before ``reg_ack`` rises. Closer to
       ``reg_ack``, it can instead end without ``reg_err`` and with its own
       result, as made before the reset (section Core reset alone).
     - ``core_reset``, an access that overlaps a core reset (a ``NODE_ID``
       write in a 40-cycle reset), and a request already waiting when a
       two-cycle pulse arrives (a ``WINDOW`` read), both forced by timing.
       ``meetings``, a reset
       after the core side has finished: writes to ``NODE_ID``, ``WINDOW`` and
       ``MAC_CFG`` with ``core_rst_n`` falling 1 to 16 cycles before the
       measured ``reg_ack``, after which no write may survive or be repeated
       (forced by timing). This case checks the registers, not ``reg_err``.
       ``probe_overlap``, ``ID`` reads and ``NODE_ID`` writes with
       three-cycle resets from 0 cycles after ``reg_req`` rises to 2 cycles
       past the measured ``reg_ack``, and requests raised 0 to 39 cycles into
       a 40-cycle reset. Every overlapping access past the bound must end
       with ``reg_err`` and 0, one closer must end so or with its own
       result, and ``NODE_ID`` must read 0 after every reset. The run fails
       if no access meets a reset past the bound (forced by timing).
       ``probe_second_reset``, ``NODE_ID`` writes around a second core reset
       of 2 or 3 cycles that falls 12.9 to 20.4 ns after a first one ends,
       with the same rules.
   * - A full queue
     - The partition takes no word from the MAC until room returns, and the
       MAC holds the port's words. No request is lost, the order at the fabric
       is unchanged, and window verdicts never wait for room.
     - ``meetings``, a full read queue: ``fab_ra`` is held until no port has
       taken a word for 100 cycles while words wait at the MAC (forced), then
       released and held once more. ``meetings``, writes of 16 and 8 bytes
       back to back on every port, which offer ``fab_wh`` up to eight headers
       a cycle, so that the header queues fill (not confirmed from the pins).
       ``workload``, four ports at line rate, and ``backpressure``, not
       forced.
   * - Frame received while the table initialises after a core reset
     - No frame reaches the window before the table is initialised, because
       the MAC sends the block no word until then. The frame is then checked
       against the disabled entry and rejected.
     - ``core_reset``, a new frame and the replay of an accepted one waiting
       at the MAC from the first cycle after the reset (forced, and the bench
       checks that the frame's last word came 256 cycles or more after the
       reset). ``meetings``, a reset
       while every port has checks of one entry waiting at its pair (forced:
       frames wait at the MAC on every port), after which the entry must
       still read zero, so that no check from before the reset reached the
       new table.
   * - ``fab_wh`` and ``fab_wd`` under backpressure
     - Header ``k`` and burst ``k`` pair by order for every ``k``, whichever
       stream is held. Either stream can run ahead of the other.
     - ``backpressure``, random ready, headers held with data ready, and data
       held with headers ready. ``core_reset``, in the middle of a burst.
       These are forced by the bench's own ``ready``. ``meetings``, a fabric whose ``fab_wd_ready`` waits until the header of
       the next burst has been taken, and one whose ``fab_wh_ready`` waits
       until the previous burst's last beat has been taken, each with random
       ``ready`` on top. Pairing is checked for every write, and a deadlock is
       called after 64 cycles in which writes are outstanding and none moves.
       The longest wait in ``meetings`` (seed 12) was 14 cycles.
   * - Core reset during a burst
     - ``fab_flush`` marks the reset, and the fabric drops every write that it
       does not hold whole, a whole burst without its header included.
     - ``core_reset``, in the middle of a burst on ``fab_wd``, with data
       held (forced: the reset follows the first beat of a burst of four or
       more). ``meetings``, a reset while ``fab_wh`` is held and beats stand
       ahead of their headers (forced, and checked at the reset, where seed
       12 holds 7 and 9 beats), then writes paired from the end of the reset
       on. ``probe_flush_rule``, a reset with whole bursts ahead of their
       headers (forced, seed 16 holds one), then writes with ``fab_wh``
       held at times, paired from the end of the reset on.
   * - Register request held high through a management reset
     - The held request is the cut access, which is made in the core domain
       once and answered after the reset (section Management reset alone).
     - ``probe_held_write``, a ``WINDOW`` write whose ``reg_req`` stays high
       through a three-cycle reset that starts 1 to 6 ``mgmt_clk`` cycles
       into the access. It must return the entry from before it. Forced by
       timing for the offsets at which the access is not yet answered (1 to
       4 in seed 14). ``mgmt_reset``, an ``ID`` read held through a reset,
       and a ``WINDOW`` write held through a reset that starts as its
       ``reg_ack`` rises, which must be answered again with the entry from
       before it (forced).
   * - Access started in the cycle in which ``reg_ack`` falls, after a core
       reset
     - Allowed by the handshake. Accesses that meet the core-reset flag end
       with ``reg_err``, and the flag clears without an idle edge, so no
       access that starts 12 ``mgmt_clk`` cycles or more after ``core_rst_n``
       rises meets it.
     - ``probe_back_to_back``, back-to-back ``ID`` reads from a core reset
       on, for 1,000 cycles after it ends. Every access past the bound must
       end without ``reg_err`` and return the ``ID``. Forced.

The next table gives the order between requests that do not meet on one entry
or register.

.. list-table::
   :header-rows: 1
   :widths: 24 44 32

   * - Case
     - Outcome
     - Test
   * - Requests of one port on one stream
     - In frame order, and in the order in which they stand in the frame.
     - Every run, at the fabric.
   * - Reads or atomics and writes of one port
     - Free.
     - None needed.
   * - Several ports on one stream
     - Round robin, one transfer per grant, on ``fab_ra`` and ``fab_wh``.
       Whole bursts in header order on ``fab_wd``.
     - ``backpressure``, stalls with a few frames waiting on some ports.
   * - A frame waiting at the window and a later frame of its port
     - The later frame is decided but waits. Frames retire in order, so its
       requests never pass the earlier frame's.
     - ``frame_order``.
   * - A dropped frame between good ones
     - Skipped. The frames behind it are unaffected, and its sequence number
       is not used up.
     - ``window``, a frame dropped by a local rule. ``malformed``.
   * - Rejected frames, with no accepted frame between them, whose entries
       fill one or more whole rings of a queue
     - Skipped whole, like a single rejected frame. The accepted frames
       before and after the run leave in frame order, and their headers and
       bursts pair.
     - ``window``, on port 3, replays of accepted frames that fill one ring,
       each followed by eight new frames: 128 one-word frames of three reads
       with every ``ready`` high, 384 of one read behind a frame of eight
       reads with ``fab_ra`` held, 256 of one 8-byte write behind eight
       128-byte writes with ``fab_wh`` held, and 128 of one 8-byte write or
       64 of one 72-byte write behind eight 128-byte writes with
       ``fab_wd`` held. Each hold lasts 30 cycles from the lead frame's first
       offer. Every run is also sent one frame shorter, one frame longer and
       two rings long. The lengths are forced, but that the queue's read side
       falls behind the run is not confirmed from the pins.
       ``probe_reject_lap``, the same runs, then 72 phases of random frames
       on one to four ports with malformed and erroring frames and 0 to 100%
       duplicates (not forced).
   * - ``NODE_ID`` write while frames arrive
     - Each frame on its way is checked against the old or the new value.
     - ``meetings``, ``NODE_ID`` written to its complement while every port
       receives one-word frames addressed to the old value, the new value and
       a mix of their bits. On each port the frames checked against the old
       value must come first, those before the write must see the old value
       and those after ``reg_ack`` the new one, and mixed ones are always
       dropped. Forced: frame headers arrive on every port during the write.

Partition ports
---------------

``txd_port`` is hardened once and placed four times, copies 2 and 3 mirrored.
Its budgets are in Constraints and budgets.

=======================  ===  =====  =====  ===================================================
Port                     Dir  Width  Edge   Function
=======================  ===  =====  =====  ===================================================
``core_clk``             in   1      south  core clock
``core_rst_n``           in   1      south  core reset, synchronous to ``core_clk``
``scan_en``              in   1      south  scan shift enable
``scan_mode``            in   1      south  test mode
``scan_in``              in   8      south  chain inputs
``scan_out``             out  8      south  chain outputs
``rx_data``              in   512    south  receive word from the station
``rx_par``               in   8      south  even parity of each slot
``rx_valid``             in   1      south  word valid
``rx_sop``, ``rx_eop``   in   1      south  first and last word of a frame
``rx_mty``               in   6      south  empty bytes of the last word
``rx_status``            in   3      south  MAC status on the last word, 0 good
``credit``               out  1      south  one word credit per cycle high
``win_req_valid``        out  1      south  window check request
``win_req_ready``        in   1      south  the window takes the request
``win_req_src``          out  10     south  source ID
``win_req_seq``          out  16     south  sequence number
``win_req_tag``          out  4      south  frame tag
``win_rsp_valid``        in   1      south  verdict, in request order
``win_rsp_accept``       in   1      south  1 accepted, 0 rejected
``win_rsp_tag``          in   4      south  tag of the request
``win_rsp_init_done``    in   1      south  the window table is initialised
``csr_req``              in   1      south  counter read, one-cycle pulse
``csr_addr``             in   3      south  counter number
``csr_ack``              out  1      south  one-cycle pulse with the data
``csr_rdata``            out  32     south  counter value
``csr_node_id``          in   10     south  ``NODE_ID`` register
``wh_valid/ready/data``  io   128    north  write headers
``wd_valid/ready/data``  io   512    north  write data beats, with ``wd_last``
``ra_valid/ready/data``  io   256    north  reads and atomics
``ft_in``                in   532    south  receive word of the outer port, passed through
``ft_out``               out  532    west   ``ft_in`` buffered, towards the outer station
=======================  ===  =====  =====  ===================================================

The ``ra``, ``wh``, ``wd`` and ``win_req`` streams follow the valid/ready rules
of section Fabric transfers. A word can follow its credit, and a verdict its
request, from the next cycle on, and verdicts can come in consecutive cycles.
While ``rx_valid`` is low, the other ``rx_*`` inputs are ignored. With
``wh_ready`` and ``wd_ready`` high, a write's header and its first beat are
offered in the same cycle unless earlier bursts still have beats to send, in
which case the header comes first. The top relies on this to send a header
and its first beat in the same cycle.
