Zofingen-TXD integration
========================

``zofingen_txd`` is a hard block of 560 x 369 um on ASAP7. It contains the
four ``txd_port`` partitions and the receive MAC, ``rx_mac_quad``, as a black
box centred on its south edge. You place it with the SerDes pins of the MAC on
the die edge, feed its grid from bumps, bring ``core_clk`` to its west edge
balanced with the fabric neighbours, and start it through the register port.
The ports and registers are described in Zofingen-TXD interface, and the
function, floorplan, clocks and power grid in the Zofingen-TXD specification.

Hand-off views
--------------

Every view is built from this repository by ``make`` with ``B`` set to the
level, ``txd_port`` or ``zofingen_txd``, and lands under ``build/B/``.
``make handoff`` builds all of them for both levels.

=======================  ==================  ======================================
View                     Level               Source
=======================  ==================  ======================================
GDS                      block, partition    ``make final``
netlist (Verilog)        block, partition    ``make final``
DEF                      block, partition    ``make final``
SPEF at SS, TT, FF       block, partition    ``make spef``
LEF                      partition           ``make views B=txd_port``
Liberty at SS, TT, FF    partition           ``make views B=txd_port``
SDC for ``func`` and     block, partition    ``constraints/B.func.sdc`` and
``shift``                                    ``constraints/B.shift.sdc``
partition budgets        partition           Constraints and budgets, section
                                             Partition budgets
LEF, Liberty at SS,      MAC                 ``views/rx_mac_quad*``, written by
TT, FF                                       ``tclsh views/rx_mac_quad_views.tcl``
behavioural model        MAC                 ``tb/rx_mac_quad_model.sv``
=======================  ==================  ======================================

The block's GDS leaves the MAC's outline empty. The MAC's own layout is the
Ethernet team's, and you merge it into the block at the MAC's place.

The block's GDS has the partitions' layouts merged in. The Makefile does not
build the block's own LEF and Liberty (its timing model), so these views are
not part of the hand-off. No view of the block exists yet in any case,
because the block does not route yet (run record Top clock tree and global
route).

MAC black box
-------------

The MAC's views are written from the following figures. The Liberty views
carry them at all three corners, and Constraints and budgets, section MAC
views, describes how they are checked.

=================================  ==================================================
Figure                             Value
=================================  ==================================================
outline                            160 x 80 um, class BLOCK, placed R0 at the centre
                                   of the block's south edge
obstruction                        M1 to M7 over the whole outline
halo                               5 um free of cells on the west, east and north
supply                             VDD and VSS as M8 stripes, 140 mA
receive, credit, ``cfg``, ``clk``  north edge on M5 and M7
and ``rst_n`` pins
SerDes pins                        south edge on M5, abutting the block's
                                   ``serdes_rx_p`` and ``serdes_rx_n`` pins
clock insertion behind ``clk``     200 ps at SS, 120 ps at FF
outputs valid after ``clk``        90 ps at the earliest, 230 ps at the latest
inputs                             70 ps of setup and 25 ps of hold
=================================  ==================================================

The clock tree and the hold fixes on the receive bus are built for the
internal insertion of the MAC. If the delivered MAC differs from these
figures, the top level must be timed and closed again.

Placing the block
-----------------

Place the block in R0 with its south edge on the die edge, so that the SerDes
lanes reach the MAC pins directly. The block is built for R0 only. Put its
origin on a multiple of 8.64 um in x and y, the common multiple of the site,
row and track pitches, so that its pins stay on your tracks.

===========  =======================================================  ==============================
Edge         Ports                                                    Where
===========  =======================================================  ==============================
north        ``fab_*``                                                near the centre
west         ``core_clk``, ``mgmt_clk``, ``core_rst_n``,              the lower part, beside the
             ``mgmt_rst_n``, ``scan_*``, ``reg_*``                    register port
south        ``serdes_rx_p``, ``serdes_rx_n``                         under the MAC's SerDes pins
===========  =======================================================  ==============================

The LEF gives every pin's position. The fabric streams and their ready inputs
have 340 ps of input and output delay and the register port 1.6 ns
(Constraints and budgets, section Top-level budgets), so the fabric switch's
registers must be placed and clocked to match.

The block has no supply pins on its edges. Its grid rises to M9, and your
bumps land on its M9 straps at the pitches given in the Zofingen-TXD
specification, section Power grid and IR drop. The bumps over the MAC are
closer, because the MAC draws several times the current density of the logic.
M8 and M9 over the block carry only its grid, so route none of your signals
across it on those layers. The 3% IR limit counts from the bumps, so the drop
in your package and bumps comes on top of it.

Clocking
--------

``core_clk`` enters on the west edge. Bring it to the block's pin at the same
arrival as the clock pins of the fabric neighbours. Inside the block, the
insertion from that pin to every flop, the MAC's included, is at most 640 ps at
SS, and the skew across partitions, top and MAC is at most 120 ps, in both
modes. The neighbours are balanced to 640 ps, and the block's fabric budgets
assume that its mean register arrival stays at or below 500 ps at SS. The
block's tree reaches the MAC clock pin 150 ps before that mean arrival to
give the late MAC outputs time to reach the stations. This lead is inside
the block and asks nothing of your tree.

``mgmt_clk`` is the register port's 250 MHz clock, asynchronous to
``core_clk``, and needs no balancing. In ``shift`` both clocks run at 200 MHz.

Reset and bring-up
------------------

Both resets are asynchronous and active low at the pins, and each must stay
low for at least two cycles of its running clock. Start the block as follows:

1. Start ``core_clk`` and ``mgmt_clk`` and hold ``core_rst_n`` and
   ``mgmt_rst_n`` low.
2. Release both resets. Each domain leaves reset two cycles of its clock after
   its pin rises.
3. Read ``STATUS`` until bit 0 is 1. The window table is cleared after the
   core reset, which takes 256 cycles, and the partitions return their credits
   to the MAC once it has ended.
4. Read ``ID`` and check that it is ``0x5A54_0001``.
5. Write this node's destination ID to ``NODE_ID``. Until you do, it is 0, and
   frames addressed to this node are dropped by the header rule.
6. Configure the MAC through ``MAC_CFG`` as its own documentation requires.
7. For each source, stop it, agree a starting sequence number with it at the
   link layer, and write ``WINDOW[s]`` with that number as ``base``, the map
   clear and bit 31 set. Frames of a source that is not enabled are rejected
   and counted.

A core reset alone clears ``NODE_ID``, the counters and every window entry,
so after one you start again from step 3. Never enable a source with the
sequence number that its disabled entry recorded, because a frame with that
number may have executed before the reset. A management reset alone only
returns the register port to idle, so you repeat the access that it cut
short.

Your fabric must discard any write of which it holds only the header or part
of the data while ``fab_flush`` is high, because a core reset drops the
block's ``valid`` outputs in the middle of a burst.

Test
----

The block has 39 scan chains on ``scan_in[38:0]`` and ``scan_out[38:0]``, of
which chain 38 is on ``mgmt_clk`` and the others on ``core_clk``. Shift them
with ``scan_en`` and ``scan_mode`` at 1 and both clocks at 200 MHz. The chain
lengths come from the stitched layout. The SRAMs and the MAC are not on the
chains, so your test patterns see their outputs as unknown.

Status
------

The block is not signed off. Its timing, insertion delay, skew, IR drop,
utilization and area come from the runs listed under ``runs/``, and the
README's table of targets against measured results is the status of each.
Figures that rest on the MAC's views or on the SRAMs' typical-only models are
estimates.
