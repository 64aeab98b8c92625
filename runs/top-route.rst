Top clock tree and global route
===============================

These runs took the top through the clock tree to global routing on views of
the routed partition, tr1 with the RTL of f8cbee4 and the others with the
RTL of the 18-cycle latency and the shortened window grant stage (8149854)
on the ECO'd partition (pr6). None reached detailed routing: global routing
failed in every run that got there.

=====  ==========================================  ========  ==========  ===========  ==========================================
Run    Change                                      Placed    Mean clock  Hold after   Global route
                                                   WNS (ps)  at SS (ps)  tree (ps)
=====  ==========================================  ========  ==========  ===========  ==========================================
tr1    partition views balanced to their largest   -34.7     668         -214.5 SS    not reached
       insertion
tr2    views balanced to the partition's mean      -63.2     540         -140.1 SS,   2,031 nets across the foot of the channel
                                                                         -52.5 FF     between partitions 1 and 2, 1,058 tracks
tr3    stations 1 and 2 fenced into the channel    n/a       n/a         n/a          placement stopped: fence at 109%
       over the MAC, with their output inverters
tr4    wider station fences                        -68.6     572         -207.6 SS    4,783 nets across the strip over the MAC,
                                                                                      3,421 tracks, 14 times capacity at the
                                                                                      MAC's north-west corner
tr5    fences taken back (committed state)         -72.3     n/a         n/a          not run
tr6    station fences of 60 um, clear of the       n/a       n/a         n/a          6,524 nets across the strip from the
       MAC channel's ends (scratch copy)                                              MAC to partition 3, 5,828 tracks
=====  ==========================================  ========  ==========  ===========  ==========================================

Hold figures are after hold repair. From tr2 on, the receive words of ports 1
and 2 get no hold delay (their nets are held untouched), so the SS hold
figures are those paths' misses.

Clock insertion (tr1, tr2). The partition's view gave 349 ps as its largest
clock tree path at SS, from a few deep leaves, while its registers average
271 to 283 ps. The top's tree balanced its own registers against the
largest, which put them at 668 ps, over the 640 ps cap, and forced the MAC
pin 255 ps ahead of them. The views now carry the mean as their largest
path. The top's mean fell to 540 ps, the MAC clock lead to 150 to 190 ps,
and every register then stands within the cap (MAC flops at 580 ps).

Receive hold and congestion (tr2 to tr4). The MAC's outputs can change 90 ps
after its pin, which the tree reaches 150 ps or more before the stations, so
each receive bit needs about 100 ps of delay at SS. With the delay cells of
ports 1 and 2 in the design (2,600 cells in the first runs), they and the
station registers filled the 6 um of rows over the MAC and the foot of the
channel between partitions 1 and 2, whose narrow ends then had to carry the
nets. Leaving those delay cells out did not clear it: 785 output inverters of
the stations and 143 relay registers still stood in that channel foot
(tr2). Fencing the stations into the channel over the MAC moved the
crowding to the strip over the MAC (tr4).

Tried and taken back, each in a scratch copy:

- Stations 1 and 2 hung on the MAC's clock branch, about 150 ps early, with
  the partitions taking the hold delay on their receive inputs: one delay
  cell behind each receive input cost the partition 90 ps of placed setup,
  and hold repair against a 120 ps earlier input at both corners took the
  partition's setup to -136 ps after the tree.
- Stations hung on tree nets chosen for an early arrival: their clock pins
  spread from 505 to 754 ps, because one net fed groups up to 100 um away.

Open: the receive stations of ports 1 and 2 need a place and a clock that
meet hold on 1,064 bits without crowding the channel over the MAC. Timing at
the top is also open: placed WNS -72.3 ps (window bank address from the
victim pointer, and the partitions' window requests that now run straight
across the die to the window's port buffers).

Receive stations laid out bit by bit
------------------------------------

From tr7 on, ``stations.tcl`` places every station register with its output
inverter before global placement (Floorplan, section Receive stations), and
stations 1 and 2 get a clock tree of their own, hung on the top tree after
the MAC clock pin (Specification, section Clock tree). These runs use the
RTL of 8149854 and the partition of pr7 (41c0f43), at 8 threads.

=====  ==========================================  ========  =============  ============  ==========================================
Run    Change                                      Placed    Setup after    Hold after    Global route
                                                   WNS (ps)  tree (ps)      tree (ps)
=====  ==========================================  ========  =============  ============  ==========================================
tr7    stations 1 and 2 in 21 rows of the MAC      -211.9    -147.0         +13.1 SS,     1,462 nets across the channel between
       channel at a 2.052 um pitch; own clock                                0.0 FF        partitions 0 and 1, 1,074 tracks
       67 ps after the MAC pin
tr8    stations 0 and 3 under their partitions     -89.2     -108.9         -8.6 SS,      1,387 nets across the same channel
       (10 rows); partitions without a south                                -36.2 FF
       halo (25 rows in the MAC channel)
tr9    channels between partitions blocked to      -148.5    -157.1         +1.6 SS,      1,961 nets across x = 239.4 um (MAC
       cells; station clock 40 to 55 ps after                               0.0 FF        channel and band), 1,709 tracks; 4,773
       the MAC pin                                                                        gcell edges short
tr10   fabric leads measured per corner in the     n/a       -207.4         -82.9 SS,     stopped: the hold lead at FF came to
       SDC (scratch change)                                                 -130.8 FF     171 ps; the SDC change was taken back
tr11   pitch 1.836 um; stations 0 and 3 in 80      -97.6     -143.9         -0.3 SS,      1,897 nets across x = 273.6 um, 1,605
       rows; no hold delay on the MAC words;                                -46.4 FF      tracks; 596 gcell edges short, by 1.2
       smaller horizontal reserve in the MAC                                              tracks each, all in the MAC channel
       channel (M2 0.20, M4 and M6 0.05)
=====  ==========================================  ========  =============  ============  ==========================================

What each run showed:

- tr7. Stations 1 and 2 no longer spread, and the MAC channel's crowding
  fell, but the placer pulled the register port and the relays of
  partitions 1 and 2 up the channels between the partitions (register
  answer paths at -211.9 ps). The channel between partitions 0 and 1 then
  had the 532 feedthrough wires of port 0, the station 0 registers the
  placer stood in it, and those cells' wires. The station clock at 67 ps
  after the MAC pin left the MAC words 14 to 18 ps short of hold at SS once
  the OCV derates and the MAC view's 10% derate were counted, and about
  1,000 delay cells went into the MAC channel for them.
- tr8. Station 0 and 3 laid out under their partitions; 1,387 nets still
  crossed the channel between partitions 0 and 1, of them 512 feedthrough
  wires and the rest the cells that the placer stood in the channel.
- tr9. With the channels free of cells only the feedthrough wires cross
  them, and the congestion moved back to the MAC channel: 2,271 delay cells
  and 1,709 setup buffers stood in it beside the stations. Across x = 250
  um, 203 of 539 nets were station wires, from the registers' offset against
  their pins (a 2.052 um pitch spreads 37.7 um of pins over 53 um); the rest
  were wires between the corners (window requests and verdicts of all four
  ports, the window's register write data, the relays' answers, the scan
  chains of partitions 2 and 3).
- tr10. Measuring our mean arrival per corner in the SDC gave a hold lead of
  171 ps at FF and thousands more delay cells; the SDC of 01e1f0e stays.
- tr11. A pitch of 1.836 um cut the registers' offset; the MAC words, which
  meet hold by the clock's aim (worst +0.6 ps), get no delay cells; the
  words to the partitions take about 1,100 at FF. Stations 0 and 3 in 80 rows
  let the feedthrough wires turn into their columns over 22 um. Global
  routing fell to 596 short gcell edges, all in the MAC channel.

tr12: the first full pass
~~~~~~~~~~~~~~~~~~~~~~~~~

tr12 is tr11 with the MAC channel's horizontal reserve cut further (M2 0.10,
M4 and M6 none). Global routing still left 638 gcell edges short, by 1.3
tracks each, all in the MAC channel (up to 165% at x = 239.4 um, the west
end of station 1), and 1,897 nets across x = 273.6 um against 1,605 tracks.
For the first full pass the top routes on with that overflow
(``-allow_congestion``). On the global routes the top read -517.0 ps setup
at SS and -250.3 ps hold at SS, -209.9 ps at FF, far below its -143.9 ps and
-0.3 ps after the clock tree: the detours of the crowded channel reach the
clock and data nets alike. The repair on the global routes was stopped after
17 minutes without finishing its first pass over the 71,678 nets, so the top
goes from global to detailed routing without it, and finishes without the
ECO stage.

The detailed router started at 51,979 violations and fell to about 14,500
by its eighth iteration, then stayed between 13,700 and 16,900: it does not
converge in the MAC channel. It stopped itself after 36 minutes with 14,494
violations: 6,094 end-of-line keep-outs, 3,706 shorts, 2,374 end-of-line
spacings, 1,014 cut spacings and 900 metal spacings, mostly on M4 (6,129)
and M2 (4,159). About 9,000 of them lie in the MAC channel (x 200 to 360 um,
y 80 to 100 um), about 3,600 in the west corner around the window pair and
station 0 (x 120 to 160 um) and about 900 in the east corner.

What the MAC channel needs, from these runs: its horizontal demand is about
600 nets at any cut (station wires offset from their pins, and the wires
between the corners) against 664 tracks after the reserve, plus the local
wiring of 1,066 station registers, their inverters, about 1,100 delay cells
for the partitions' inputs at FF and about 1,700 setup buffers on the wires
between the corners. Next steps, in order: send the window requests and
verdicts and the register bus between the corners through the partitions or
the band rather than over the MAC; leave the channel to the stations (a
placement region that keeps other cells out); and give the words to the
partitions their FF hold inside the partitions' input stage, where there is
room.

tr13: rows out of the channels, repeaters on scan_mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

tr13 is tr12 with two mends from its sign-off and CI (scripts of e64bd9b,
same RTL and partition views). The early sign-off on the placed top had
failed its tap item: 10.57% of the rows lay over 30 um from a tap, all of
them the row segments, about 9.8 um wide, in the three channels between the
partitions, which hold no cells and so had lost their taps. The floorplan
now removes those 2,631 segments, and the early run on the placed top of
tr13 passes (placement 2 of 2, sdc 21 of 21, constrained 19 of 19,
exceptions 3 of 3). The sign-off had read 2.78 ns of slew at SS on the
partitions' ``scan_mode`` pins, which the port's net reached bare from the
west edge; placement now drives it through eight repeaters, at most 100 um
apart.

Figures, with tr12's in brackets: placed WNS -105.4 ps (-97.6); after the
clock tree and repair -188.3 ps setup and -1.3 ps hold at SS, +0.2 ps hold
at FF (-143.9, -0.3, -46.4); on the global routes -499.6 ps setup, -25.4
ps hold at SS and -29.0 ps at FF (-517.0, -250.3, -209.9). The global
router's congestion report lists 10,563 gcells over capacity (11,675), and
its summary of short gcell edges, printed for tr12 (638 edges), was not
printed for tr13, whose crowding stayed under the router's threshold for
it. The detailed router ran 40 minutes and stopped at 13,729 violations
(14,494): 9,226 in the MAC channel, 3,177 in the west corner, 1,223 in the
east corner and 80 elsewhere; its worst places are the top rows of the MAC
channel under partitions 1 and 2 (x = 249 to 326 um, y = 89 to 92 um).
Final, with the flow's extraction: setup -278.5 ps at SS, TNS -130.0 ns
(-317.0, -162.3); hold -24.6 ps at SS and -8.1 ps at FF (-58.9, -50.4);
60,706 cells (63,091).

The worst setup path runs from the east window pair's verdict register to
partition 1's ``win_rsp_tag`` input: its clock comes 634 ps after the root,
behind the verdict clock gate, and the 680 ps of data path end in a
196 ps OA222 that drives the wire across the MAC channel to the partition.

The MAC channel (x 200 to 360 um, y 80 to 92 um) holds 6,346 cells besides
fill in tr13: 1,066 station registers and 1,206 inverters, 1,746 hold delay
cells, 1,630 setup buffers and 259 slew buffers on the wires that cross it,
243 other registers (relays, window and register port), 133 other gates and
63 clock buffers. The delay cells and buffers, more than half of the cells,
are what the next runs take out of it (Top clock tree and global route,
section tr12).


tr14a: designed clock trunk and an exclusive channel, not kept
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

tr14a (scripts of 9c9fb61, RTL and partition views of tr13) tried the
channel plan of the specification's floorplan section: a placed clock trunk
from the west edge, delay cells beside the station registers, an exclusive
region over the MAC channel that keeps other cells out, and repeaters at the
channel's mouths for the 422 wires between the corners. It ran to the clock
tree and was not taken further. The flow went back to tr13's scripts in
62a6244.

Placement. The first try placed with the region in force during global
placement, and the placer stopped with an internal error, because every cell
of the region was fixed. A try without the mouth repeaters placed the wires'
buffers inside the band: evicting other cells from the exclusive region
moved them to y = 330 um, and the worst placed slack fell to -1,734 ps. With
the repeaters, placed WNS was -878.8 ps, on the window request from
partition 0 to the east copy, because timing-driven placement moved the
repeaters of the bare segment over the MAC. The 422 crossing wires took 749
mouth repeaters, which crowded the channel's ends. The stations' 1,062
delay cells (HB2xp67 at a pitch of 1.944 um) fitted in their rows.

Clock tree. The stock tree for the top's registers alone gave 762 to 810 ps
of insertion (24 to 28 stages), far over the budget. The trunk reached
partition 3's clock pin at 320 ps before padding, against the 263 to 272 ps
that the budget allows for A. After repair the legalizer moved trunk and tap
buffers out of the window banks' boxes (x 135 to 177 um and 383 to 425 um,
y 0 to 90 um, which behave as exclusive), into the band, and the partition
pins' arrivals spread over 463 to 1,468 ps.

========================================  ===============  ================
Figure                                    tr13             tr14a
========================================  ===============  ================
placed WNS at SS                          -105.4 ps        -878.8 ps
top registers' insertion at SS            509 to 682 ps    762 to 810 ps
partition clock pins at SS                73 ps apart      463 to 1,468 ps
========================================  ===============  ================

The causes, which the review of the plan confirmed (Design review, section
Review of the corner-crossing plan): too few usable tracks over the MAC for
the crossing wires (N1), no slack for a bare crossing from partition 3 to
the west copy (N2), and a trunk that cannot reach the partition pins within
the cap (N6). The RTL now registers every crossing at both ends (4187ee4),
which is the first part of the fix. No global or detailed route of tr14a
was run.

tr15: the new RTL with the channel over the MAC kept clear
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

tr15 is the first layout of the RTL that registers every corner crossing at
both ends (4187ee4), with partition views of a new build of pr8's scripts.
It ran to global routing in five steps (a to e), each judged there, and was
not routed in detail.

tr15a added hard placement blockages over the channel's rows beside the span
of stations 1 and 2 (x 195 to 235 um and 322.5 to 365 um, with their tap
cells removed), sent the scan chains of partitions 2 and 3 round through the
fabric band from repeaters at fixed waypoints, and gave the rails' via
stacks to M7 a cut pitch of 78 nm. Placed WNS was -156.0 ps, but global
routing left 24,681 gcell edges short, 1,570 congested gcells of them at the
channel's west mouth. A cut at x = 220 um showed why: 405 of the nets that
crossed it sideways were the MAC's receive words of port 0 into partition
1's feedthrough, whose pins stand straight above the MAC's. Timing-driven
placement had buffered them, and the blockage had moved those buffers to
x = 190 um, so each word ran from its pin to the corner and back.

=================================================  =====  =====  =====
Guides crossing x = 220 um at y 80 to 92           tr15b  tr15c  tr15d
=================================================  =====  =====  =====
MAC port 0 words into partition 1's feedthrough    405    307    not
                                                                 counted
all nets, M2, M4 and M6 added                      822    n/a    319
=================================================  =====  =====  =====

tr15b placed each pair's two window banks side by side instead of stacked at
the channel's mouths. The window regions then overflowed (1,948 congested
gcells in the west region against 1,049), and the banks went back. tr15c set
the MAC's receive nets dont_touch after global placement, which was too late.
tr15d sets them dont_touch before it (8d65ce7).

==============================================  =========  =========
Figure                                          tr15a      tr15d
==============================================  =========  =========
placed WNS at SS                                -156.0 ps  -7.0 ps
setup after the tree, SS                        -117.1 ps  -85.8 ps
hold after the tree, SS / FF                    -58.9 /    +3.1 /
                                                -19.1 ps   +2.0 ps
stations 1 and 2 clocked at SS                  473 to     473 to
                                                548 ps     485 ps
gcell edges short at global route               24,681     3
setup on global-route parasitics, SS            -1,449.9   -468.6 ps
                                                ps
==============================================  =========  =========

On the global routes of tr15d, scripts/path_classes.tcl groups the failing
endpoints by the hierarchy of their start and end points:

=========================================================  ==========  =========
Class at SS, global-route parasitics                       Endpoints   Worst
=========================================================  ==========  =========
window pair logic inside ``u_window.g_pair[].u_pair``      926         -468.6 ps
partitions' write data to ``u_merge_wd`` input slots       980         -257.4 ps
partitions' reads to ``u_merge_ra`` input slots            502         -163.8 ps
partitions' headers to ``u_merge_wh`` input slots          262         -201.2 ps
window requests, partitions to the far copy's buffers      172         -315.1 ps
copy arbiters into the pair logic                          111         -137.5 ps
hold, partition 2's feedthrough into station 3 (SS)        515         -156.9 ps
hold, station 2 into partition 2 (SS)                      401         -62.1 ps
=========================================================  ==========  =========

The window pair's logic already missed at synthesis (-145.9 ps at SS, 17
levels from a port buffer through the lookup and grant to the bank
address), so its fix is in the RTL. The other classes read far worse on the
global routes than after the tree (the merges' input slots passed there), as
in tr12, where setup improved by 200 ps from global-route to extracted
parasitics.

tr15e tried repair on the global routes with incremental global routing.
Its first pass of repair_design over the 65,854 nets had not ended after 13
minutes and was stopped, so the routed layout is to be repaired by the ECO
stage instead. No detailed route of tr15 was run.

tr16: the register path through the band and the window's shorter logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

tr16 lays out the RTL with the relay requests and east answers on three
register stages along the band (8c3b1b5), the window's grant and decide
logic shortened (946475f, 1f8235b) and a clock gate for every 32 bits of the
fabric output registers (8521737), with placement regions for the band
stages (15a67d9). The window's class fell from -468.6 to -207.5 ps on the
global routes, and the merges' input slots, which read up to -257.4 ps
there in tr15d, now miss by at most 85.1 ps.

=========================================  ===========  ===========
Figure                                     tr15d        tr16
=========================================  ===========  ===========
placed WNS at SS                           -7.0 ps      -5.4 ps
setup after the tree, SS                   -85.8 ps     -74.5 ps
hold after the tree, SS / FF               +3.1 /       -13.7 /
                                           +2.0 ps      -0.8 ps
gcell edges short at global route          3            623
setup on global-route parasitics, SS       -468.6 ps    -261.9 ps
hold on global-route parasitics, SS / FF   -156.9 /     -47.6 /
                                           -101.4 ps    -51.7 ps
router violations                          not routed   16,305
=========================================  ===========  ===========

The router stopped by itself after 17 minutes, when its count fell too
slowly (20,567 to 18,246 in 16 passes). It names its worst places at the
feet of the channels between the partitions, where the feedthrough words of
ports 0 and 3 come down and turn into stations 0 and 3::

    183 at ( 423.43 90.72 ) - ( 425.07 92.14 ): more nets than tracks
    123 at ( 131.22 90.78 ) - ( 132.43 91.93 ): more nets than tracks
    116 at ( 423.39 89.28 ) - ( 425.02 90.72 ): more nets than tracks

Those stations took 13 um beside each foot at the common column pitch,
with 532 words turning in, 532 rising to the receive pins and the station's
own inverters in one place. The next run spreads them across the width of
the receive pins (cae6013). The largest classes left on the global routes
are the window pair's logic (879 endpoints, -207.5 ps), the relays into
partitions 2 and 3 (12, -261.9 ps) and the copies' arbitration.

tr17: outer stations spread, partition pr9
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

tr17 (cae6013 on 1d18c61) lays stations 0 and 3 across the width of their
partitions' receive pins and takes the views of partition run pr9, whose
tree holds the port registers within -16.6 to +20.1 ps of their mean. The
router ran its 45 minutes and stopped at 8,094 violations, against 16,305 in
tr16 and 13,729 in tr13. Counted in bins of 40 x 20 um, 6,974 of them lie in
the two window regions (x 120 to 160 um and 400 to 440 um, y 0 to 100 um),
and the channel over the MAC holds about 200 a bin:

=====================================  ======  ======
Router violations                      tr16    tr17
=====================================  ======  ======
all                                    16,305  8,094
window regions, both corners           n/a     6,974
end-of-line keep-outs                  6,630   3,461
shorts                                 4,324   1,962
=====================================  ======  ======

Flow extraction after routing gives setup -231.1 ps at SS (+62.9 ps at FF)
and hold -65.4 ps at SS and -52.1 ps at FF, with the registers' mean clock
arrival at 543.2 ps at SS. The window pairs' logic, packed into boxes of 42
x 90 um beside its banks, is where the router fails, so the next run gives
each region the corner area below its outer station as well.

tr18: window regions into the corners
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

tr18 (5871a9e) gives each window region a second box under its outer
station, so that the pair's logic spreads over 77 x 68 um of the corner
below y = 68 um as well as its strip beside the banks. Global routing then
leaves no gcell edge over its free tracks (9,968 edges over the adjusted
capacity, all with free tracks), and the router stopped after 6 rounds at
2,932 violations, its count falling too slowly (2,264 to 2,245 in 16
passes). The worst places now lie along the partitions' south edges, where
their pins are reached::

    80 at ( 347.21 91.83 ) - ( 347.93 91.93 ): more nets than tracks
    74 at ( 88.01 91.83 ) - ( 88.77 91.93 ): more nets than tracks
    74 at ( 260.81 91.83 ) - ( 261.61 91.93 ): more nets than tracks

=========================================  ===========  ===========
Figure                                     tr17         tr18
=========================================  ===========  ===========
placed WNS at SS                           -83.2 ps     -1.1 ps
setup after the tree, SS                   -134.9 ps    -54.1 ps
gcell edges short of free tracks           667          0
setup on global-route parasitics, SS       -310.8 ps    -144.4 ps
router violations                          8,094        2,932
of them in the window regions' bins        6,974        1,152
final setup at SS / FF (flow extraction)   -231.1 /     -100.9 /
                                           +62.9 ps     +84.6 ps
final hold at SS / FF                      -65.4 /      -20.1 /
                                           -52.1 ps     -13.4 ps
registers' mean clock arrival at SS        543.2 ps     566.5 ps
=========================================  ===========  ===========

The tr18 layout was built in a work tree of its own from the scripts of
5871a9e (comments aside). No sign-off run has judged it: the last sign-off
timing of a routed top of this RTL is the --only slack, electrical and
clocks run on tr17 (section below, where it reports). DRC, LVS and IR with
the bumps were not run on tr15 to tr18.

Sign-off timing of tr17
~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/zofingen_txd.toml --only slack,electrical,clocks`` on
the routed tr17 with partition pr9 (cae6013) timed the top with its own
extraction. The clocks item had not reported when this was written.

================================================  ==========================================
Item                                              tr17
================================================  ==========================================
setup at SS, func                                 -221.7 ps on 568 of 38,162 endpoints
                                                  (window pair 1's ``slot_row`` into its
                                                  bank's ``ce_in``); tr13: -250.7 ps on 1,133
setup at TT, func                                 -27.0 ps on 19 (``fab_wd_ready`` into the
                                                  offer gates' enables)
hold at SS, TT, FF, both modes                    -51.6, -43.2, -40.6 ps on 2 to 20 endpoints
                                                  (``core_rst_n`` into the reset
                                                  synchronizer)
output hold at TT                                 -13.3 ps on 21 of 980 fabric outputs
slew                                              405 pins at SS, worst 0.615 ns at the scan
                                                  enables of ``u_merge_ra``'s pair registers
capacitance                                       962 pins, worst the MAC's receive outputs
                                                  at 30 fF against their 20 fF
slack items                                       27 of 36 pass
================================================  ==========================================

The capacitance misses at the MAC's outputs follow from leaving its receive
words bare since tr15d: each drives a station register or a partition pin
through some 12 um of wire and the pin's load. A buffer beside each MAC pin
within the stations' rows, or a smaller load, is the next step. The 20 fF
limit comes from the MAC's Liberty view.

tr19: pin access under the partitions, feedthrough buffers and the ECO stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

tr19 takes the RTL of tr18 and a new build of partition pr9's scripts (same
views as tr17 and tr18 by content). It was preceded by a rerun of the
scripts of tr18 on the same build, which gave every tr18 figure again
(placed WNS -1.1 ps, 2,932 router violations, final setup -100.9 ps at SS),
so the comparison below is on one machine and one partition build.

Router violations at the partitions' south edges. Of the 2,932 violations
that tr18 left, 2,046 lie within 1.5 um below the partitions' south edges
and 1,870 of those within 0.4 um of an M7 strap. The rails reach M7 through
stacked vias at every crossing, and the stacks were seven cuts wide, with
pads of 0.5 um on M3 to M6. The last row's rail stood at y = 91.8 um, 0.17
um below the partitions' M5 pins, which stand at three on every four tracks
over 68 um of each south edge. The pins on the tracks under a stack had to
leave them in that strip, which is where the router found more nets than
tracks, at x = 347, 88, 260 and 304 um (all on straps, 2 + 10.8 k um). The
fix has two parts: stacks two cuts wide (about 0.1 um on M3 to M6), which
left 879 violations, 674 still at the pins (tr19a), and a south halo of 0.5
um on the partitions, which cuts the last two rows and their rail out from
under them. The cause is not in the partition's pin plan: the MAC's north
edge, with pins as dense but a 5 um halo, had no violation within 5 um of
it. The halo costs stations 1 and 2 two rows (23 of 25, 24 columns, 235 to
323 um), and the stations now take only rows that reach their partition's
pins, since the first try laid them in rows that the halo had cut and the
legalizer moved those cells.

MAC outputs over their load. The partitions' feedthrough inputs carry 20 to
24 fF in their own view (the partition's wire to its output buffer at
``ft_out``), so the MAC outputs of ports 0 and 3 were over their 20 fF with
no top wire at all; ports 1 and 2, into the stations, were not. Placement
now lays 1,064 BUFx2, one a word, in ten rows under the feedthrough pins,
held by an exclusive region; the blockages beside the stations leave those
rows out, since fixed cells under a blockage count as out of their rows. The
global routes and the flow's extraction show no capacitance miss.

Scan enable slew. The stitch groups the loads in stripes before
timing-driven placement, and on tr18's global routes a leaf of u_merge_ra
spanned 126 um with 24 loads and reached 461 ps at its clock gates' SE. The
tree is now built anew after timing-driven placement: 772 leaves of at most
24 loads within 30 um, 70 branches, and 18 BUFx12f trunk repeaters along the
band and the strips at the die's west and east edges, with one drop down the
middle channel to the stations. On tr19's global routes 2 of the 17,832 pins
miss their slew (381 and 348 ps, clock gates in u_merge_wd).

Hold at SS. tr18's hold class at SS was the MAC's words into stations 1 and
2 (1,041 endpoints, -15.9 ps), whose registers were clocked 56 to 68 ps
after the MAC pin against an aim of 48 ps. The station root's candidates
were measured from their drivers, and the MAC pin's own feed, driven from 41
um away, fell beyond the reach. The root now taps the nearest pin of a net
and aims at 38 ps; the words hold with 19.2 ps after the tree. Two placement
faults of the clock step came to light on the way: the bank clock buffers
were legalized 43 um away, at the channel's foot, because they were placed
in the bank halo outside their window region (they now join it), and the MAC
pin's delay steps (17 ps) went to and fro in a 12 ps window.

Reset synchronizer and typical corner. The flow's extraction of tr18 and
tr19 has ``core_rst_n`` into ``u_core_reset_sync.meta`` at +27.8 and +142.4
ps of hold at SS, against tr17's -51.6 ps at sign-off; tr17's layout is
gone, so the cause of that figure was not found, and only this run's
sign-off (below) judges it. The fabric leads at the typical corner are the
largest (on tr19 77.9, 89.3 and 40.2 ps at SS, TT and FF, against the
constraints' 70 and 42 ps for the flow), and the flow had never timed TT.
The ECO now loads all three corners and measures the leads.

The ECO stage. The ECO reads the routed layout at SS, TT and FF with one
extraction, sets the fabric inputs at 340 ps plus the largest lead and the
outputs' hold at the fast corner's lead, and repairs with the router's
routed repair from the tool layer (``tools/eco_repair.tcl``), which takes
back rounds that make things worse. With a hold margin of 5 ps it mended
hold at every corner in the flow's extraction (+8.2, +8.8 and +0.5 ps at
SS, TT and FF), but the sign-off extraction read the scan hops out of the
early stations 15.5 ps worse (below), so the margin is 20 ps. That run left
setup as it was and two fabric ready inputs 1.1 ps short of hold at FF::

    eco: before, slow: setup WNS -101.1 TNS -15104.3, hold WNS -32.0 TNS -32.0
    eco: before, fast: setup WNS 50.9 TNS 0.0, hold WNS -18.8 TNS -20.6
    eco: 4 router violations, listed in build/zofingen_txd/5_eco_drc.rpt
    eco: after, slow: setup WNS -101.1 TNS -15182.0, hold WNS 11.5 TNS 0.0
    eco: after, typical: setup WNS -1.3 TNS -2.5, hold WNS 4.2 TNS 0.0
    eco: after, fast: setup WNS 51.0 TNS 0.0, hold WNS -1.1 TNS -1.9
    eco: typical, outputs held 89.3 ps: worst output hold 0.8 ps at fab_wd_data[328]

==============================================  ==============  ==============
Figure                                          tr18            tr19
==============================================  ==============  ==============
placed WNS at SS                                -1.1 ps         -11.1 ps
setup after the tree, SS                        -54.1 ps        -57.5 ps
hold after the tree, SS / FF                    -12.1 / +1.3    +14.9 / +3.3
                                                ps              ps
station words' hold after the tree, SS          -11.9 ps        +19.2 ps
gcell edges short of free tracks                0               0
setup on global-route parasitics, SS,           -144.4 ps       -117.8 ps
core_clk
router violations                               2,932           4
of them within 1.5 um of a south edge           2,046           0
slew misses on global routes at SS, scan        49, 9 of them  142, 2 of them
enable free                                     scan enables    scan enables
                                                (461 ps)        (381 ps)
load misses on global routes at SS              1,014 (MAC      none
                                                outputs)
final setup at SS / FF, flow extraction         -100.9 /        -101.1 /
                                                +84.6 ps        +75.6 ps
final TNS at SS                                 -30.2 ns        -14.2 ns
final hold at SS / FF                           -20.1 /         +11.5 /
                                                -13.4 ps        -1.1 ps
slew / capacitance misses at SS, final          not counted     229 / 0
cells besides fill and taps                     62,524          65,111
registers' mean clock arrival at SS             566.5 ps        562.1 ps
==============================================  ==============  ==============

tr19's final figures are after the ECO. Without it, the route gave hold
-32.0 ps at SS and -18.8 ps at FF on one scan input and two fabric ready
paths. On global routes the worst setup (-342.1 ps) was the 3 ns bound on
``scan_in[28]``'s way round through the band, where repair had strung 24
buffers; it does not show in the extraction.

The four router violations left are metal spacing and shorts on M4 at the
pins of the lower banks' top edges beside the upper banks (x = 178.34 and
381.76 um, y = 42.0 um), where the banks stand back to back with 1 um halos.
They are not mended.

Sign-off timing of tr19
^^^^^^^^^^^^^^^^^^^^^^^

``signoff run signoff/zofingen_txd.toml --only slack,electrical -j 2`` on
the ECO'd tr19 (scripts of 89a89e7) timed the top with its own extraction.
A first run, on the ECO with a 5 ps hold margin, lost a timing session to
the machine's memory, which other work held, and reported neither item;
the sessions that finished read hold -7.3 ps at SS on the scan hop from
``u_station2.port_data[73]`` into ``u_merge_ra``, against +8.2 ps in the
flow's extraction, which set the ECO's margin at 20 ps. The second run
reported::

    OPEN  electrical   7 of 13 items passed, 1904 s
            fail slew/func/SS: 102 pins over; worst rebuffer2909/A 0.4031 ns (at most 0.32), ...
            fail slew/func/TT: 4 pins over; worst _072755_/B2 0.353 ns (at most 0.32), ...
            fail slew/func/FF: 3 pins over; worst _072755_/B2 0.3426 ns (at most 0.32), ...
    OPEN  slack        33 of 36 items passed, 1905 s
            fail setup/func/SS: -0.093703 ns (at least 0), u_window.g_copy[0].g_port[2].g_far.first_row[2]$_DFF_P_/QN
                 to u_window.g_pair[0].u_pair.u_bank1.u_macro/addr_in[4]; 409 of 38162 endpoints miss, by 7.731 ns in all
            fail hold/func/FF: -7.5e-05 ns (at least 0), fab_ra_ready to u_merge_ra.skid_full$_DFF_P_/D; 1 of 38157 endpoints miss
            fail hold/shift/FF: -7.5e-05 ns (at least 0), the same endpoint

The shift-mode slew lines repeat the func ones.

================================================  ===================  ===================
Item                                              tr17                 tr19
================================================  ===================  ===================
slack items passed                                27 of 36             33 of 36
setup at SS, func                                 -221.7 ps on 568     -93.7 ps on 409
                                                  endpoints            endpoints (window
                                                                       copy into a bank)
setup at TT, func                                 -27.0 ps (fabric     met (+14.2 ps,
                                                  ready)               fab_ra_ready)
hold at SS / TT / FF                              -51.6 / -43.2 /      +13.5 / +5.2 /
                                                  -40.6 ps (reset      -0.1 ps (fab_ra_ready
                                                  synchronizer)        into skid_full)
output hold at TT                                 -13.3 ps on 21       met
electrical items passed                           1 of 13              7 of 13
slew at SS / TT / FF                              405 / 140 / 137      102 / 4 / 3 pins,
                                                  pins, worst 0.615    worst 0.403 ns; 2
                                                  ns (scan enable)     scan enable pins,
                                                                       0.332 ns
capacitance                                       962 to 965 pins      none over
                                                  (MAC outputs)
================================================  ===================  ===================

The hold figures at SS and TT, and the TT setup, are the worst paths of
the timing reports that the run wrote, which the items' lines do not
print. The MAC words into stations 1 and 2 are the worst hold at SS
(+13.5 ps), and ``core_rst_n`` into its synchronizer no longer appears
among the misses.

What failed or was not checked:

- The first ECO, with OpenROAD's repair_design on the extracted route,
  replanned 6,300 buffers in 4,500 nets, touched 50,419 nets and failed
  global routing (GRT-0232). The routed repair with slew and load repair
  on mended 60 of 225 slew misses but cost 22 ps of setup at SS, on the
  partitions' nets into the merges' input slots; it is off.
- Setup is not closed. The classes at SS after the ECO: the window copies
  and pairs (-101.1 ps on 49 and -86.8 ps on 398 endpoints, the RTL's),
  the fabric ready inputs into ``u_merge_wd`` and the offer gates (-70.4 and
  -66.7 ps), the merges' pair stages (-52.4 ps), the fabric outputs of
  ``u_merge_ra`` (-45.2 ps on 86). The LVT clock gates' gain at the ready
  inputs is not measured apart from the change of tree.
- The hold miss at FF sits on the fabric ready inputs, whose paths miss
  setup at SS by up to 70 ps. The routed repair with hold allowed to take
  setup slack (``-allow_setup_violations`` in its hold options) gave the
  same layout, so that option was not kept.
- 229 pins miss their slew at SS in the flow's extraction (225 before the
  ECO), most on scan hops between flops of the merges and on repair
  buffers' inputs in the band. On global routes tr19 has more slew misses
  than tr18 (142 against 49); their cause was not looked into.
- The plain ECO sequence, as committed without repair_design, has not run;
  the hook ran.
- The flow's hold figures count the station words and their partition
  inputs; a flat check across both levels was not run. IR drop with the
  narrower stacks was not run; each stack still feeds one rail crossing
  every 10.8 um.
- DRC, LVS and IR at sign-off were not run.
- Sign-off's timing reads its parasitics without the 160 repeaters of the
  scan detours round the band, whose names hold brackets
  (``scan_out[31]_detour_3``); the reader warns that it cannot find them,
  so those nets were timed without their wires. The names come from
  placement (tr15) and were not changed here.

tr21: the grid of tg3, the register port and the tr19 flow together
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

tr21 lays out the window RTL of tr18 with the register port changes of
e77ff67, the flow of tr19 with its ECO stage, the grid and bumps of tg3
(run record Top grid and static drop) and scan detours named without bus
brackets, at the pinned 10 threads. The layout is rebuilt by ``make final
B=zofingen_txd`` from the scripts of the commit that adds this record. The
flow reports::

    cts: after repair, slow: setup WNS -56.2 TNS -4894.5, hold WNS -4.6 TNS -746.9
    eco: 4 router violations, listed in build/zofingen_txd/5_eco_drc.rpt
    final: slow: setup WNS -73.4 TNS -15440.0, hold WNS -9.5 TNS -3760.6
    final: fast: setup WNS 78.6 TNS 0.0, hold WNS -1.7 TNS -41.1

``signoff run signoff/zofingen_txd.toml --only
slack,electrical,routing,parasitics,corners -j 3`` on tr21::

    OPEN  slack        29 of 36 items passed
            fail setup/func/SS: -0.063453 ns, u_window.g_pair[1].u_pair.decide_row[46] to itself; 589 of 38164 endpoints
            fail hold/func/SS: -0.006924 ns, u_mac/rx2_data[2] to u_station2.port_data[2]; 712 of 38159 endpoints
            fail hold/func/TT: -0.0051 ns, u_station1.port_data[96] to u_merge_wd...data_q[79]/SI; 1 endpoint
            fail hold/func/FF: -0.012612 ns, the same path; 7 endpoints
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 9 pins over; worst _069503_/A2 0.4011 ns (at most 0.32)
            fail slew/func/TT and FF: 1 pin over, the same pin
    OPEN  parasitics   0 of 3 items passed: the 32 SerDes nets at every corner
    OPEN  routing      4 of 6 items passed
            error rules: the rule deck's tile run was killed when the machine ran out of memory
            fail shorts: 1 short, VSS to _022948_ on M4 at (178.395, 42.060) um
    PASS  corners      11 of 11 items passed

The shift mode repeats the func lines. The project's own checks on the
sign-off's parasitics of tr21 and of the partition's run pr9:

=============================================  ====================  ====================
Own check                                      SS                    FF
=============================================  ====================  ====================
flat setup / hold WNS                          -65.9 / -7.0 ps       +77.4 / -25.2 ps
MAC outputs into the stations, hold            -7.0 ps, 714 of       +17.4 ps
                                               2,161 pins
window bank inputs, setup                      -45.9 ps, 105 pins    +244.4 ps
MAC register inputs, setup                     -6.4 ps, 2 of 47      +263.3 ps
drivers without parasitics                     721                   721
clock insertion, latest flop                   685.8 ps (limit 640)  415.5 ps
skew across partitions, top and MAC            222.2 ps (limit 120)  135.9 ps
=============================================  ====================  ====================

==========================================  ==============  ==============
Figure                                      tr19            tr21
==========================================  ==============  ==============
router violations                           4               4
final setup at SS / FF, flow extraction     -101.1 /        -73.4 /
                                            +75.6 ps        +78.6 ps
final TNS at SS                             -14.2 ns        -15.4 ns
final hold at SS / FF                       +11.5 / -1.1    -9.5 / -1.7
sign-off setup at SS                        -93.7 ps, 409   -63.5 ps, 589
sign-off hold at SS / FF                    met / -0.1 ps   -6.9 / -12.6 ps
sign-off slew misses at SS                  102             9
==========================================  ==============  ==============

The stations' receive words from the MAC get no delay cells by design, and
their hold rests on the stations' clock aim, 38 ps after the MAC pin. In
tr21 the nearest of the station root's four tree nets put the stations
40 to 53 ps after the MAC pin at SS, 14 ps past the aim, and the words
missed hold by 6.9 ps at sign-off (tr19: +19.2 ps in the flow). The
worst setup class is the window pairs' decide stage, then the merges'
pair stages and the fabric ready inputs.

A try, tr22, steered the station root onto the net above, which put the
stations 5 to 18 ps after the MAC pin and the words at +32.1 ps of hold.
The stations' words into the partitions then took hold cells of up to
248 ps at SS, and the flow's final setup at SS fell to -149.9 ps on
``u_station2.port_data[55]`` into partition 2. The step was not kept, and
tr21 stands as the top's layout.

Sign-off checks of tr21
^^^^^^^^^^^^^^^^^^^^^^^

``signoff run signoff/zofingen_txd.toml --only
grid,ir,drc,lvs,routing,clocks -j 5`` on tr21 had reported these items when
this record was written::

    PASS  grid         7 of 7 items passed, 974 s
    OPEN  lvs          6 of 7 items passed, 2012 s
            fail shorts: 1 shorts: VSS to _022948_
    OPEN  ir           0 of 2 items passed, 3357 s
            fail drop/VDD: 3.1637 % (at most 2), 22.1 mV at u_mac (280.064, 37.5)
            fail drop/VSS: 2.961 % (at most 2), 20.7 mV at u_mac (280.064, 42.5)
    PASS  clocks       16 of 16 items passed, 4226 s

The short is the router's, on M4 at the lower window bank's top pins
(178.395, 42.060 um). The drop is worst at the MAC, which both tools take
as one node, and the project's MAC check on the same results reads 3.16% on
VDD (limit 3%, fails) and 2.96% on VSS at its supply pins (tr13: 4.57% and
4.43% over the top, 3.52% and 3.90% at the MAC). The sign-off's clock item
passes, while the project's insertion and skew check above fails against
the specification's 640 ps and 120 ps. DRC and the routing rules had not
reported, and the full sign-off run was not made on tr21.
