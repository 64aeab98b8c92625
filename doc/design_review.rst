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
I4    medium    A master that raises ``reg_req`` in the cycle in       The front end asks for the clear whenever it    ``probe_back_to_back``
                which ``reg_ack`` falls never left the register port   has no access in the core domain. No access
                idle after a core reset, so the flag never cleared     that starts 12 ``mgmt_clk`` cycles or more
                and every access ended with ``reg_err`` (84 of 84      after the reset ends meets the flag.
                over 1,007 cycles).
I5    medium    A ``WINDOW`` write held through a management reset     A held request is the cut access. Its marks     ``probe_held_write``,
                was taken again after it and made twice, which put     survive the reset, and it completes once, with  ``mgmt_reset``
                back its base and undid the frames accepted in         its answer raised again if it was given.
                between.
I6    medium    After a core reset the core side rewrote its result    The core side leaves a flagged request to the   ``probe_overlap``,
                while the front end could still take it on a stale     front end. The rule holds for resets 4          ``meetings``
                done, so a read could mix old bits with zero. No       ``mgmt_clk`` cycles or more before
                design reflects a reset that falls just before         ``reg_ack``, and a closer one ends as made
                ``reg_ack``.                                           before the reset.
I7    low       The flush rule let the fabric keep a whole burst that  The fabric drops every write that it does not   ``probe_flush_rule``
                stood ahead of its header at a core reset, and pair    hold whole, a whole burst without its header
                it with the first header after the reset.              too.
====  ========  =====================================================  ==============================================  ==========================

Review of the corner-crossing plan
----------------------------------

The plan of the wires between the corners and the clock budget was reviewed
on worked cases: wire counts per cut against the tracks, the timing of each
crossing at SS with OCV, the window round trip against the 18-cycle bound and
the hold of the MAC words. The findings follow, with ``A`` the clock's arrival
at the partition pins.

====  ========  =====================================================  ==============================================  ==========================
ID    Severity  Failing case                                           Fix                                             Covered by
====  ========  =====================================================  ==============================================  ==========================
N1    high      The channel over the MAC has 207 to 233 usable         Move 50 to 76 wires (scan chains, register      Partly: scan chains and
                horizontal tracks for 283 crossing wires. M2 cannot    groups) into the fabric band, or leave the      register relays and
                carry a bare run of 170 um (slew 314 to 340 ps at      rail via stacks out of the station rows. The    answers go round the band
                SS), M6 is taken by the rails' via stacks to M7 and    register-to-register crossings bring the count  (8d65ce7, 8c3b1b5), 197
                M7 by the MAC's pin drops, and the halo has 129 M2     to 273 (specification, floorplan section).      wires over the MAC; the
                tracks, not 138.                                                                                       channel's cuts route
                                                                                                                       globally without overflow
                                                                                                                       (tr15d to tr17). Not yet
                                                                                                                       routed clean.
N2    high      The window request from partition 3 to the west copy   The port buffers load whenever a slot is open,  ``latency`` (18 cycles on
                runs 330 um or more, 170 um of it bare: -59 ps at the  so the request meets no enable, and the far     the new RTL); timing open
                clock gate's enable and -13 ps at D, at SS with OCV.   copy decodes the row after its register. Cut    until a layout.
                The 18-cycle bound leaves no cycle for another         the partition's share of the request to about
                register.                                              120 ps, and place the far copy's port buffers
                                                                       at the channel end.
N3    high      The verdict from the east pair to partition 0 misses   Each pair registers its verdict once a port     ``latency``; timing open
                by 12 to 28 ps at SS with OCV.                         with no logic after it, and the port ORs the    until a layout.
                                                                       two pairs. Clock the verdict registers early
                                                                       and cut the partition's share of ``win_rsp``.
N4    medium    MAC words into a station clocked 101 ps after the MAC  Two delay cells a bit in the station rows,      Open. The words stay bare
                pin need about 50 ps of hold delay, because the MAC    counted in the channel's cell budget.           and stations 1 and 2 are
                view's 10% derate brings the earliest output to 81                                                     clocked 39 to 52 ps after
                ps.                                                                                                    the MAC pin (tr17): hold
                                                                                                                       -7.9 ps on the global
                                                                                                                       routes.
N5    medium    The skew window needs every partition flop at A + 257  Give the partition's tree a spread target from  Open: pr9's tree holds the
                ps or later. The partition's flops span A + 251 to A   the clock budget.                               port registers within -16.6
                + 349 ps, 126 ps in all (pr7).                                                                         to +20.1 ps of the mean at
                                                                                                                       SS, but all flops span 241
                                                                                                                       to 336 ps (flow extraction),
                                                                                                                       95 ps against 75.
N6    medium    The insertion cap needs the trunk's arrival A at 263   Specify a trunk that reaches 250 ps, with wide  Open (tr14a trunk report).
                ps or less, and a realistic trunk gives 260 to 300 ps  wires and large buffers, or move the MAC's
                (tr14a: 320 ps to partition 3's pin before padding).   lead in the budget.
N7    medium    Wires of the halo strip meet the upper window banks    Keep the strip's wires in the band at the       Open. The banks side by

                (y 42 to 84 um) at the channel ends, where 96% of the  channel ends, or move the upper banks' pins.    side (tr15b) crowded the
                via tracks are taken.                                                                                  window regions instead.
N8    medium    The channel rule (stations and their clock leaves      Admit those buffers to the region by name,      Open.
                only) leaves no room for the stations' scan-enable     with their count in the floorplan section.
                buffers (about 561 fF a station) or the MAC's clock
                chain.
N9    low       About 360 crossings at x = 200 um are not counted:     Add them to the floorplan section's table of    Open.
                the MAC configuration (75 wires), station 1's reset    cuts.
                and scan, the MAC reset and the east scan chains.
N10   low       A bare wire of 172 um takes 82 to 118 ps with a slew   Budget 110 to 150 ps for each bare crossing.    Open.
                of 121 to 192 ps, more than the plan allows.
N11   low       The feedthrough budget is stale: it shows -11 ps,      Derive it again from pr2's paths.               Open.
                while pr2 left 110 ps spare.
====  ========  =====================================================  ==============================================  ==========================

The review found these parts of the plan sound: the relays and answers
(40 ps to spare), the MAC words into the stations at setup (over 400 ps),
hold at FF on flop-to-flop crossings (+26 ps), the FF column of the clock
budget, the fabric neighbours' stand-ins and scan shift.
