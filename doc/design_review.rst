Design review
=============

The plan was reviewed against the requirements before design work, and again
later on the cases in the second table. Each row is a failing case that the
review showed, with its fix and the test or run that covers it. Bench runs are
named by their ``+test`` plusarg.

Plan review
-----------

====  ========  =====================================================  ==============================================  ==========================
ID    Severity  Failing case                                           Fix                                             Covered by
====  ========  =====================================================  ==============================================  ==========================
R1    high      Back-to-back one-word frames from one source ran at    Write-back cache of 8 rows per bank pair; a     ``window_rate``; pipeline
                half rate, because a single-port bank needs two        hit is decided in the cache in one cycle.       model of the window
                cycles for a read and its write-back.
R2    high      A core reset in the middle of a write burst left the   ``fab_wd_last`` on every burst and              ``core_reset``
                fabric pairing the next header with old data.          ``fab_flush`` through the reset.
R3    high      Entries reset to base 0 rejected a running source for  Entries come up disabled; software enables      ``core_reset``,
                ever and could accept a replay of an executed frame.   them; the first rejected number is recorded.    ``window``
R4    medium    A later frame's commit moved the pointers past an      Frame FIFO per port; verdicts carry the frame   ``frame_order``
                earlier frame that still waited at the window.         tag; records retire strictly in order.
R5    medium    Register accesses lost or wrongly acknowledged around  Table accesses go through the check pipeline    ``registers``,
                resets, the post-reset sweep and racing checks.        and wait for the sweep; sticky core-reset       ``mgmt_reset``,
                                                                       flag; no new request until the core is idle.    ``core_reset``
R6    high      Four ports at line rate need 1.71 data beats and 1.37  None in the merges, which the requirements      ``workload`` (four-port
                read or atomic transfers per cycle from streams that   fix as three 4:1 merges. The capacity is        window: no loss, no
                move one.                                              stated and credits are the backpressure.        deadlock)
R7    high      Separate arbitration of headers and data could send    The data merge grants bursts in the header      ``backpressure``
                headers A, B, C with data A, C, B.                     merge's grant order.
R8    medium    Three lanes gave 0.984 and two lanes 0.886 words per   Start buffer of four words between the offset   ``workload``
                cycle when sized by cells alone.                       loop and the lanes.
R9    medium    The throughput mix made oversize frames that were      The generator closes a frame before 2,048       ``workload``
                dropped but counted.                                   bytes and the run fails on any drop.
R10   high      A 40 um receive band put partitions 1 and 2 45 um      Partitions 1 and 2 within 12 um of the MAC;     Floorplan check in CI;
                from the MAC, against a 12 um channel limit.           stations and window banks in the corners.       first global route
R11   high      A 30 um fabric band had about 820 tracks for about     Band of about 40 um.                            First top global route
                905 wires at each cut.
R12   high      Bumps 50 um apart per rail gave an estimated 6 to 13%  Bumps on a 25 um grid per rail over the MAC,    Top ``ir`` check and the
      (est.)    drop at the MAC's pins.                                M9 straps over every MAC M8 stripe.             MAC pin drop script
R13   medium    The MAC clock lead shrinks at FF, and the 90 ps        Delay cells on the receive bus, sized at SS     Flat timing at SS and FF
      (est.)    clock-to-output then misses station hold.              and FF (see S5).                                on every MAC path
R14   medium    The latency bound cannot hold for a frame with many    Latency measured on the frame's last request    ``latency``
                requests of one stream.                                with no earlier request of its stream waiting.
====  ========  =====================================================  ==============================================  ==========================

Second review
-------------

====  ========  ======================================================  ==============================================  ==========================
ID    Severity  Failing case                                            Fix                                             Covered by
====  ========  ======================================================  ==============================================  ==========================
S1    high      Fabric ports timed on our own clock arrival (about      Fabric budgets count the neighbours' 640 ps     ``sdc`` and ``slack``
                500 ps) while the neighbours sit at 640 ps: a ready     arrival: inputs get the lead added, outputs     checks at the top; the
                path that uses 280 ps passes and fails in silicon.      lose it on hold.                                constraints description
S2    high      All 532 receive wires of port 0 (and port 3) must       Half of an outer port's receive data passes     Top global route across
                cross the 12 um channel above the MAC, which has        through partition 1 (2) as a buffered           the channel; floorplan
                about 432 tracks on M4 and M6.                          feedthrough, south edge to the outer side.      check
S3    high      16 sources of one bank cycled from one port all miss    Two sources a row, bank pairs, a location bit   ``window_rate``; pipeline
                an 8-row cache, every eviction is dirty, and a          per row; evictions go to the bank not being     model of the window
                single-port bank decides 0.5 checks per cycle.          read. The map is 15 bits.
S4    high      After a core reset, software enables a source with      The recorded number is diagnostic; software     Interface description,
                the recorded first rejected number as base, and a       must settle outstanding frames with the source  section Resets;
                replay of an executed atomic runs twice.                and agree a new base.                           ``core_reset``
S5    medium    The slow MAC view had only the 230 ps clock-to-output,  Every MAC output has a 90 ps minimum and a      Flat timing at SS and FF
                so station hold at SS was not checked against 90 ps.    230 ps maximum arc at every corner.             on every MAC path
====  ========  ======================================================  ==============================================  ==========================

Findings during implementation
------------------------------

====  ========  =====================================================  ==============================================  ==========================
ID    Severity  Failing case                                           Fix                                             Covered by
====  ========  =====================================================  ==============================================  ==========================
I1    medium    A frame of 29 eight-byte writes and an atomic took     The bound covers the frames that a partition    ``latency`` (judged on
                34 cycles: more starts in a word than ``LANES``, or    takes at one word per cycle. Denser frames are  those frames, with the
                more write-data rows than words, are throttled         reported apart and not judged.                  dense figure printed)
                inside the partition by design.
I2    high      The retimed top put a 256-byte write's last beat at    The window's verdict output register and the    ``latency``, and
                cycle 21, above the 18-cycle bound.                    top's window request buffer are gone, and a     ``backpressure`` for beats
                                                                       write's first beat leaves with its header,      ahead of their header
                                                                       which pairs headers and bursts by order
                                                                       alone: 18 cycles.
I3    high      Stations 1 and 2 clocked at the mean need about        Stations 1 and 2 are laid out bit by bit and    Top clock tree report
                100 ps of hold delay on each of 1,064 receive bits,    clocked on a tree of their own about 45 ps      (worst MAC word hold
                and the delay cells crowd the channel over the MAC     after the MAC pin: their MAC words meet hold    +0.6 ps); flat timing
                until global routing fails there.                      without delay cells; their words to the         at SS and FF
                                                                       partitions take about 1,100 at FF. The channel
                                                                       still overflows (about 640 gcell edges), so
                                                                       the top routes with violations: open, see
                                                                       signoff/pending.
====  ========  =====================================================  ==============================================  ==========================
