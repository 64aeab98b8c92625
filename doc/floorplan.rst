Floorplan
=========

``zofingen_txd`` is one row of four ``txd_port`` partitions standing over the
receive MAC, ``rx_mac_quad``, which sits centred on the south edge with its
SerDes pins on the die edge. The corner areas beside the MAC hold the outer
stations, the window banks and the register port. A fabric band along the
north edge holds the merges and the fabric pins. Partitions 1 and 2 stand over
the MAC, so ports 1 and 2 reach their partitions straight up through the
channel between the MAC and the partitions. The receive words of ports 0 and
3 (all 532 bits) run through partitions 1 and 2 as a feedthrough (``ft_in``
on the south edge, over the MAC's pins, to ``ft_out`` on the edge that faces
the outer partition), down the channel between the partitions and into the
corner area, where their stations stand under the outer partitions' receive
pins. No receive word crosses the channel over the MAC sideways.

The layout scripts are in ``flow/txd_port/`` and ``flow/zofingen_txd/``. Each
level has ``setup.tcl`` with its settings, then ``floorplan.tcl``,
``pdn.tcl`` and ``place.tcl``, run in that order by ``make place B=LEVEL``.
The top also has ``congestion.tcl``, a global route of the placed top with
the wire counts across the MAC channel, and ``bumps.tcl``, which writes the
supply bumps. You run these two after placement, in the same environment as
the stage scripts. ``scripts/floorplan_check.tcl`` holds the placed design to the
targets below, and ``scripts/picture.tcl`` draws it.

Unless a figure says otherwise, it comes from the first placement of both
levels with these scripts, on the first synthesized netlists: ``txd_port``
with ``LANES`` = 4 (85,979 cells, 22,320 registers) and ``zofingen_txd``
(31,423 cells).

Top level
---------

=============  ==================  ===================  ===========  =============
Instance       Master              Origin (um)          Orientation  Size (um)
=============  ==================  ===================  ===========  =============
``u_mac``      ``rx_mac_quad``     200.064, 0           R0           160 x 80
``u_port0``    ``txd_port``        10.032, 91.968       R0           126.144 x H
``u_port1``    ``txd_port``        148.032, 91.968      R0           126.144 x H
``u_port2``    ``txd_port``        286.000, 91.968      MY           126.144 x H
``u_port3``    ``txd_port``        424.000, 91.968      MY           126.144 x H
window banks   ``fakeram_256x64``  178.344, 0 and 42    R0           16.72 x 42
window banks   ``fakeram_256x64``  365.064, 0 and 42    MY           16.72 x 42
=============  ==================  ===================  ===========  =============

H is the partition height, derived below. The die is 560 um wide: four
partitions of 126.144 um, three channels of 11.82 to 11.86 um and margins of
about 10 um at the west and east edges. The die height is the MAC (80 um),
the MAC channel (11.968 um), the partition height and the fabric band (40 um).
With the present netlist that is 369.028 um, where the plan had about 302 um
for partitions of 170 um.

Copies 0 and 1 are R0 and copies 2 and 3 are MY. Each partition's receive
pins, near the east end of its south edge, therefore face its part of the MAC
pin row, and its queue outputs face the centre of the band. The window banks
stand against the MAC halo, one on the other, with their pins on the side
away from the MAC. Banks 0 and 1 (pair 0) are in the west and banks 2 and 3
(pair 1) in the east.

Blocks are placed on the routing tracks (placement status FIRM). The MAC view
puts its pins on M5 tracks at 0.008 + 0.048k um and M7 tracks at
0.032 + 0.064k um from its origin, a grid symmetric about its centre. The MAC
origin is a multiple of 0.192 um, and both levels move their M5 tracks (and
the top its M7 tracks) to the MAC's offsets, which the scripts read from the
MAC view. A mirrored copy then has its pins on track when its origin is
0.016 um above a multiple of 0.048 um, which is why copies 2 and 3 stand at
286.000 and 424.000 um.

Partition size
--------------

The partition width is fixed by the row of four copies. Its height follows
from a starting utilization of 63%, counted as standard-cell area (after the
scan swap, taps left out) over the core less the SRAMs:

=================================  ============
Quantity                           Value
=================================  ============
cells after the scan swap          15,473 um2
18 ``fakeregfile_128x64``          5,056 um2
core width                         125.928 um
core height at 63%                 235.44 um (872 rows)
die                                126.144 x 235.980 um
=================================  ============

``floorplan.tcl`` computes this on every run, so the partition and with it the
top follow the netlist. The plan's 126 x 170 um held 70,000 cells. The
present netlist has 83,598 cells and 23,843 registers at ``LANES`` = 2 (run
pr13), and at 170 um it would start at about 96%. A change of ``LANES`` changes the
height without any change to the scripts.

Channels
--------

Every channel between blocks is at most 12 um wide, halos included:

=============================  ============
Channel                        Width (um)
=============================  ============
MAC to partitions 1 and 2      11.968
partition 0 to 1               11.856
partition 1 to 2               11.824
partition 2 to 3               11.856
window bank to partition 1     7.968
=============================  ============

The MAC channel carries the stations of ports 1 and 2, between the MAC halo
(up to y = 85 um) and the partitions' south halo of 0.5 um: 23 rows. The
halo keeps the last rail and its stacked vias to M7 out from under the
partitions' south-edge pins, which the router cannot otherwise enter (run
record Top clock tree and global route, section tr19). Under the
feedthrough pins of partitions 1 and 2 the channel's lower ten rows hold
one buffer for each MAC output of ports 0 and 3. Its horizontal capacity at
the cuts x = 200.064 and 360.064 um (the MAC's west and east edges, y 80 to 91.968 um)
is 311 M2, 249 M4 and 187 M6 tracks. The channels between the partitions
hold no cells: a placement blockage covers each from the partitions' south
to their north edges, tap cells included. The outer two carry the 532
feedthrough wires of port 0 or 3 each down to the corner, through 11.8 um
(about 750 vertical tracks on M3, M5 and M7).

Receive stations
----------------

``stations.tcl`` lays out the four stations bit by bit before global
placement, and they stay fixed through it. For each register it finds, by
connectivity, the MAC pin that feeds it and the partition pin that its
output inverter drives. The bits of a station are sorted by the mean
position of those pins and placed in columns, one bit a row, each register
with its inverter beside it, at a column pitch of 1.836 um (82% of the row),
which leaves room for the clock leaves and the hold cells.

- Stations 1 and 2 fill the 25 rows of the MAC channel, starting 0.55 um on
  either side of the MAC's clock pin (x = 279.07 um) and running west and
  east: 22 columns, about 40 um, against a pin row of 37.7 um. Each wire runs
  nearly straight up from its MAC pin to its register and on to the
  partition.
- Stations 0 and 3 stand in the corner areas under their partitions'
  receive pins, from the inner end of the pin row outwards, in 80 rows
  (y 70 to 91.968 um) and 7 columns. The feedthrough words come down the
  channels beside partitions 1 and 2 and turn into the columns over 22 um of
  height.

Left to the placer, the 1,066 registers and inverters of stations 1 and 2
spread into the channel between partitions 1 and 2, whose foot then had to
carry 2,031 nets against 1,058 tracks (run tr2); fences in the MAC channel
moved the crowding to the strip over the MAC (tr4, tr6). The run record Top
clock tree and global route has the runs with this layout.

Fabric band
-----------

Each partition has 903 queue outputs on its north edge (``wh`` 130, ``wd``
515, ``ra`` 258). Where the merges combine neighbouring ports first and the
halves at the centre, about 905 wires cross each cut of the band between
partitions. M4 and M6 give 20.8 and 15.6 horizontal tracks per micron, 36.5
together, or 27.3 with the global router's 25% reserve, so 905 wires need
33 um. The band is 40 um high, which leaves room for the merges' own wiring
and the 910 fabric pins.

The present merge RTL selects all four ports into one output register at the
centre, so the inner cuts carry up to twice the 905 wires. The global route
finds 9,946 band gcells over capacity (8,504 horizontal). Either the merges
combine ports pairwise, as the plan has it, or the band must grow to about
70 um. This is open below.

Pins
----

Partition pins (partition coordinates, microns along the edge):

=====================================  ======  ===========  =====  ================
Ports                                  Edge    Span         Layer  Placement
=====================================  ======  ===========  =====  ================
``core_clk``, ``core_rst_n``,          south   2 to 20      M5     by the placer
``scan_*``
``win_*``, ``csr_*``                   south   20 to 50     M5     by the placer
``ft_in[531:0]``                       south   57 to 92     M5     over the MAC
``rx_*``, ``credit``                   south   92 to 126    M5     over the MAC
``wh_*``, ``wd_*``, ``ra_*``           north   30 to 125    M5     in bus order
``ft_out[531:0]``                      west    1 to 52      M4     in bus order
``VDD``, ``VSS``                       M6      every strap  M6     by the grid
=====================================  ======  ===========  =====  ================

``ft_in`` stands over the MAC's port 0 row as seen by copy 1, bit by bit, and
by the MAC's symmetry over its port 3 row for copy 2 (master x 57.6 to
91.5 um). ``rx_*`` follows the MAC's port 1 row, but that row is 37.4 um
wide and the partition's span 34 um, so the pins keep the MAC's order and are
spread evenly over the span (scale 0.909, at most 3.85 um from the MAC pin).
The station registers stand between the two rows, so the offset costs only a
short jog. Other pins keep 0.096 um (two tracks) between them.

Top pins:

===================================================  ======  ===========  =====
Ports                                                Edge    Span         Layer
===================================================  ======  ===========  =====
``fab_*``                                            north   230 to 330   M5
``core_clk``, ``mgmt_clk``, resets, ``scan_*``,      west    4 to 88      M4
``reg_*``
``serdes_rx_p``, ``serdes_rx_n``                     south   under the    M5
                                                             MAC pins
===================================================  ======  ===========  =====

Each SerDes port is placed on the MAC pin that it feeds, on the die edge. The
top has no supply pins, because it is fed from its bumps.

Memories
--------

The 18 ``fakeregfile_128x64`` (8.36 x 33.6 um, pins on the west edge on M4)
stand in two rows below a 24 um band along the partition's north edge. The
band holds the queue output registers and their multiplexers beside the
fabric pins. With the rows flush with the core instead, the 903 queue outputs
left the macros southwards and climbed back over both rows to the pins, and
the router left 1,630 violations on M5 and M6 at the macro edges. With the
band it left none. Each pair is a R0 macro with its pins to the west beside a MY macro
with its pins to the east, back to back, so every pin edge faces a channel.
Five pairs fill the upper row, and the channels between them and at both ends
are (126.144 - 5 x 16.72) / 6 = 7.09 um wide, 6.09 um of rows inside the
0.5 um halo. Four pairs in the lower row stand under the four eastern pairs,
and the free place at the west end of that row takes logic. The macros are
assigned to places in the order of their instance names, which keeps each
queue together: read and atomic queue first, then write data, then write
headers.

Halos, rows and taps
--------------------

======================  ===================================
Macro                   Halo, west, south, east, north (um)
======================  ===================================
``rx_mac_quad``         5, 0, 5, 5
``txd_port``            1, 0.5, 1, 1 (at the top)
``fakeram_256x64``      1, 1, 1, 1
``fakeregfile_128x64``  0.5, 0.5, 0.5, 0.5
======================  ===================================

Rows are cut around each macro by its halo, so no cell can stand in it. The
top sets the halos on the instances, and the partition gives its one halo to
the tap insertion. ``TAPCELL_ASAP7_75t_R`` is both the tap, every 25 um, and
the end cap of every row piece, so each row piece has a tap at both ends and
no cell lies more than 25 um from one. This holds for the short rows beside
macros too: the 6 um rows in the SRAM channels and the 10 um rows between
partitions keep their taps.

Power grid
----------

The partition grid runs from the rails to M6, with its pins on the M6 straps:

==========  ========  ==========  ========================================
Layer       Width     Pitch       Use
==========  ========  ==========  ========================================
M1, M2      0.018     0.54        rails along the rows
M5          0.12      5.4         straps over the logic
M5          0.12      2.4         straps over each SRAM, to its M4 bars
M6          0.288     5.4         straps and supply pins (44 a net)
==========  ========  ==========  ========================================

The core stops 0.108 um inside the die at the west and east edges and 0.27 um
at the south and north edges, so that the rails make no supply pins on M1 and
M2 and the M5 straps end clear of the M5 signal pins. The SRAM grids keep a
halo of 0.2 um at their south and north sides, against 0.5 um for the rows,
so every rail below a macro still meets a strap.

The top grid runs from the rails to M9. The rails reach M7 through stacked
vias, which leaves M3 to M6 to the signals:

==========  ============  ==========  =========================================
Layer       Width         Pitch       Use
==========  ============  ==========  =========================================
M1, M2      0.018         0.54        rails along the rows
M7          0.288         7.2         straps, joined to the partitions' M6 pins
M8          2.0           10          straps, cut over the MAC
M9          2.0           6.25        straps over everything
M5, M6      0.12, 0.288   2.4, 5.4    straps over each window bank
==========  ============  ==========  =========================================

Vias from M6 to M7 use a cut pitch of 0.34 by 0.08 um and from M7 to M8 one
of 0.078 um, to keep the V6 and V7 spacing of the design rules. Vias from M8
to M9 use 0.114 um. The MAC's supply pins are M8 stripes across its full
width, and every M9 strap over the MAC (25 for each rail) crosses each
of them. The widths and pitches are derived in the Zofingen-TXD
specification, section Power grid and IR drop.

Over the logic the bumps stand in rows 40 um apart, VDD and VSS alternating
every 20 um along a row and each row starting with the other rail. Over the
MAC each rail has a square 25 um grid, the two interleaved by half a pitch.
No bump is nearer than 20 um to the die edge or, over the logic, to the MAC. A bump is a 10 um pad, so it feeds
every M9 strap of its net that passes under it. ``bumps.tcl`` writes the
points as ``[power]`` sources for sign-off (``build/zofingen_txd/bumps.toml``)
and as source files for the flow's own drop analysis (``bumps_VDD.vsrc`` and
``bumps_VSS.vsrc``), which ``scripts/grid_drop.tcl`` reads. The present die
has 130 VDD and 129 VSS bumps.

Placement
---------

``place.tcl`` does the same steps at both levels: a first global placement
for wire length, the scan stitch by location, a timing-driven global
placement from those places, ``repair_design``, detailed placement and its
improvement, and a report of setup at the slow corner with the constraints'
derates (5%) and uncertainty (20 ps). It saves ``3_place.odb`` and
``3_place.def``. ``scripts/picture.tcl`` draws the DEF with OpenROAD
(``QT_QPA_PLATFORM=offscreen``) as ``3_place.png`` beside it.

=================  ==============  ===================  ==========  ==========
Level              Instances       Utilization          Worst       Total
                   placed          (free core)          slack (ps)  (ns)
=================  ==============  ===================  ==========  ==========
``txd_port``       101,856         63.0% start, 66.4%   -358        -530
``zofingen_txd``   58,008          11.8%                -440        -363
=================  ==============  ===================  ==========  ==========

Instances include taps, end caps and macros. The partition's growth from 63%
is mostly 1,187 buffers behind tie cells, 1,005 buffers of ``scan_en`` and
the repair of the timing-driven placement.

The partition's worst path runs from ``wh_ready`` (input budget 360 ps)
through an adder chain in the write-header queue. The top's runs from the
registers of window pair 1 to bank 2 in the east corner, because the placer
put most of the window logic in the west corner. The partition routes
globally without overflow (no gcell edge short of free tracks). Its most
crowded place is at the mouths of the SRAM channels, up to 136% of the
adjusted capacity.

Floorplan check
---------------

``scripts/floorplan_check.tcl`` reads the placed DEF of a level and prints a
line for each check. It exits with 1 if any check fails.

=====================  ==========================================================
Check                  Rule
=====================  ==========================================================
``utilization``        cells over the free core within 58 to 72% (partition),
                       at most 70% (top)
``keepouts``           no standard cell in a macro grown by its halo
``pin_sides``          every signal port on its edge and within its span
``macro_orientation``  SRAMs R0 or MY, blocks R0 west of the die centre and MY
                       east of it, the MAC R0
``channel_widths``     every memory pin edge faces at least 5.5 um, and no
                       channel between blocks is over 12 um
``routing_layers``     signal layers end at the limits' top layer, no signal
                       pin above it, and partition supply pins only on M6
``scan_chains``        8 chains (partition) or 39 (top) from ``scan_in`` to
                       ``scan_out``, traced through buffers and partitions
=====================  ==========================================================

The band of 58 to 72% lets repair and the clock tree add their cells to the
63% start, and fails a netlist that has grown or shrunk enough for the size
to be derived again. ``tests/cases/floorplan_faults.tcl`` writes a copy of a
placed DEF with three faults: an SRAM turned to R180, a cell moved beside it
into its halo, and ``core_clk`` moved to the north edge. The check fails that
copy on ``keepouts``, ``pin_sides`` and ``macro_orientation``  and passes the
original.

Open items
----------

- The MAC channel overflows at both cuts at global route (table above). The
  traffic that crosses it beside the receive half-ports (``cfg``, ``csr``
  and the window requests to the far pair) has to leave the channel, or the
  repair buffers must be kept out of it. The relay requests of partitions 2
  and 3 and the east answers now run through the band in the RTL
  (Zofingen-TXD specification, section Floorplan), but no placement script
  holds their stages ``g_band_stage[0]`` to ``[2]`` in the band yet.
- The fabric band overflows with the present merge RTL, which selects all
  four ports at the centre.
- Nothing holds each window pair's logic by its banks yet. Fence regions for
  the outer stations, the register port and the pairs were tried once and
  dropped, because the placer left their cells outside the corners.
- The partition is 235 um high at ``LANES`` = 4, against the plan's 170 um.
- The top's grid was sized with the flow's own drop analysis of a placed
  top (run record Top grid and static drop). The sign-off's drop check has
  judged only VDD of a 4-thread routed top with it, at 3.30% at the MAC's
  pins.
- Clock tree, detailed routing and ECO scripts are not written yet.
