Zofingen-TXD interface
======================

This page gives what you see at the ports and registers of ``zofingen_txd``
and of its partition ``txd_port``. Frame and request formats, drop causes and
the source window's rules are in the specification, sections Frame format,
Frame rules and Source window. All times are at the pins.

Top-level ports
---------------

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

==================  ===  =====  =====  ====================================================
Port                Dir  Width  Edge   Function
==================  ===  =====  =====  ====================================================
``core_clk``        in   1      west   core clock, 680 ps; 5.0 ns in ``shift``
``mgmt_clk``        in   1      west   register-port clock, 4.0 ns; 5.0 ns in ``shift``
``core_rst_n``      in   1      west   core reset, asynchronous, active low, at least
                                       two ``core_clk`` cycles
``mgmt_rst_n``      in   1      west   management reset, asynchronous, active low, at
                                       least two ``mgmt_clk`` cycles
``scan_en``         in   1      west   scan shift enable, 0 in ``func``
``scan_mode``       in   1      west   test mode, 0 in ``func``
``scan_in``         in   39     west   chain inputs: ``8p+c`` is chain ``c`` of port ``p``,
                                       32 to 37 the top's ``core_clk`` chains, 38 its
                                       ``mgmt_clk`` chain
``scan_out``        out  39     west   chain outputs, numbered as ``scan_in``
``serdes_rx_p/n``   in   16     south  SerDes lanes, straight to the MAC, no budget
==================  ===  =====  =====  ====================================================

Fabric streams
~~~~~~~~~~~~~~

All fabric ports are on ``core_clk`` on the north edge.

==================  ===  =====  =======================================================
Port                Dir  Width  Function
==================  ===  =====  =======================================================
``fab_ra_valid``    out  1      a read or atomic request is offered
``fab_ra_ready``    in   1      the fabric takes it in this cycle
``fab_ra_data``     out  256    request slots 0 to 3, unused slots zero
``fab_ra_port``     out  2      receiving port of the request
``fab_wh_valid``    out  1      a write header is offered
``fab_wh_ready``    in   1      the fabric takes it in this cycle
``fab_wh_data``     out  128    command and address slots of the write
``fab_wh_port``     out  2      receiving port of the write
``fab_wd_valid``    out  1      a write data beat is offered
``fab_wd_ready``    in   1      the fabric takes it in this cycle
``fab_wd_data``     out  512    data slots ``8b`` to ``8b+7`` of beat ``b``, slots past
                                the data length zero
``fab_wd_last``     out  1      last beat of the write
``fab_wd_port``     out  2      receiving port of the write
``fab_flush``       out  1      a core reset is in progress or ended in the previous
                                cycle: discard partly received writes
==================  ===  =====  =======================================================

Register port
~~~~~~~~~~~~~

All register ports are on ``mgmt_clk`` on the west edge.

==================  ===  =====  ======================================================
Port                Dir  Width  Function
==================  ===  =====  ======================================================
``reg_req``         in   1      access request, held until ``reg_ack`` rises
``reg_we``          in   1      1 for a write, stable while ``reg_req`` is high
``reg_addr``        in   16     word address, stable while ``reg_req`` is high
``reg_wdata``       in   32     write data, stable while ``reg_req`` is high
``reg_ack``         out  1      access done; held until ``reg_req`` falls
``reg_rdata``       out  32     read data, valid while ``reg_ack`` is high
``reg_err``         out  1      the access failed and changed nothing, valid while
                                ``reg_ack`` is high
==================  ===  =====  ======================================================

An access runs as follows:

1. You raise ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` set.
2. The port raises ``reg_ack``, with ``reg_rdata`` and ``reg_err`` valid.
3. You lower ``reg_req``.
4. The port lowers ``reg_ack``. You may start the next access in the next
   cycle.

An access crosses into the core domain and back, so it takes a few
``mgmt_clk`` cycles. A window-table access also waits for the table's
initialisation after a core reset.

Registers
---------

The register map is in the specification, section Registers. Reading a
counter has no side effect. A write to ``WINDOW[s]`` replaces the whole entry:
write ``base`` with the map cleared and the enable bit set to start a source,
and zero to stop it.

Fabric transfers
----------------

Each stream follows the usual valid/ready rules: a transfer happens in a cycle
in which ``valid`` and ``ready`` are both high, and an offered transfer stays
offered, with stable data, until it is taken. A core reset is the only
exception: the ``valid`` outputs drop in the first reset cycle.

Every ``fab_*`` output except ``valid`` and ``fab_flush`` comes straight from
a register. ``fab_wd_last`` has a meaning only while ``fab_wd_valid`` is high.
It is low while nothing is offered, except in the first reset cycle.

A write is sent as its header on ``fab_wh`` and its data as one burst of
``ceil(n/8)`` beats on ``fab_wd``, the last with ``fab_wd_last``. No other
burst is interleaved. Headers and bursts pair by order alone: the ``k``-th
burst belongs to the ``k``-th header. A burst's first beat is usually
transferred in the same cycle as its header. While ``fab_wh_ready`` is low,
beats of the burst can be transferred before the header, so you must not
wait for a header to take its data.

Where requests meet
-------------------

=====================================  =======================================================
Case                                   Outcome
=====================================  =======================================================
Requests of one port on one stream     Leave in frame order, and in the order in which they
                                       stand in the frame.
Reads or atomics and writes of one     The order between ``fab_ra`` and the write streams is
port                                   free. If you need it, order them in the fabric.
Several ports offering on one stream   Round robin among the ports with a request, one
                                       transfer per grant, on ``fab_ra`` and ``fab_wh``.
Write headers and data                 The ``k``-th header on ``fab_wh`` and the ``k``-th
                                       burst on ``fab_wd`` always belong to the same write,
                                       whatever the ports.
The same source on several ports       Its checks are decided one at a time in grant order.
                                       Which port wins the first grant is free. Each frame is
                                       accepted or rejected as if the frames had arrived in
                                       that order on one port.
The same sequence number twice         The first frame granted at the window is accepted, and
                                       the other is a duplicate and is dropped, on the same
                                       or another port.
A register access to an entry racing   Ordered by the window's grant. A read returns the entry
a check of the same source             after every check granted before it. A write replaces
                                       the entry for every check granted after it, and a
                                       check granted before it is lost from the written value.
A frame that waits at the window and   The later frame is decided but waits. Frames retire in
a later frame of the same port         order, so its requests never pass the earlier frame's.
A dropped frame between good ones      Skipped. The frames behind it are unaffected, and its
                                       sequence number is not used up.
=====================================  =======================================================

Resets
------

=====================================  ======================================================
Event                                  Outcome
=====================================  ======================================================
Core reset alone                       Two cycles after ``core_rst_n`` falls, the fabric
                                       ``valid`` outputs drop and ``fab_flush`` rises. Queued
                                       requests, partly sent writes and counters are lost.
                                       ``fab_flush`` falls one cycle after the reset ends.
                                       The window table is then cleared to disabled (256
                                       cycles) and the credits go back to the MAC. Every
                                       source rejects until software enables it again.
Core reset during a register access    The access completes with ``reg_err`` and changes
                                       nothing, however short the reset pulse was.
Register access in the first cycle     Accepted. An access to the window table waits until
after a core reset ends                the initialisation has ended.
Management reset alone                 ``reg_ack`` falls, the port returns to idle, and a
                                       core-side access already started completes and is
                                       discarded. ``reg_req`` is not taken until the core
                                       side is idle. Traffic is not affected.
Register access in the first cycle     Taken once the core side is idle, as after any
after a management reset ends          access.
=====================================  ======================================================

Restarting a source after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After a core reset you cannot tell from the block which frames of a source
were executed before the reset. The sequence number that a disabled entry
records is the first one rejected after the reset, and it is diagnostic only:
a frame with that number may have executed before the reset, so enabling the
entry with it as ``base`` would execute the frame a second time. Before you
enable the entry, stop the source, settle its outstanding frames with it at
the link layer, and write the new starting sequence number that both sides
agreed as ``base``.

Partition ports
---------------

``txd_port`` is hardened once and placed four times, copies 2 and 3 mirrored.
Its budgets are in the constraints description.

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
