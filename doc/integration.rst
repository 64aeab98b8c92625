Zofingen-TXD integration
========================

``zofingen_txd`` is a hard block of 560 x 369 um on ASAP7, which you place four
times on the chip. It contains four copies of the hardened partition
``txd_port`` (copies 2 and 3 mirrored) and the receive MAC ``rx_mac_quad`` as a
black box centred on its south edge. You place it with the MAC's SerDes pins on
the die edge, feed its grid from bumps on its M9 straps, bring ``core_clk`` to
its west edge balanced with the fabric neighbours, and start it through the
register port. The ports and registers are described in Zofingen-TXD
interface, and the function, floorplan, clocks and power grid in the
Zofingen-TXD specification. Everything you need to place and time the block
is in the views below and in this guide.

Hand-off views
--------------

``make handoff`` builds every view of both levels from a clean checkout and
the committed scripts. Each view lands under ``build/LEVEL/``, and the target
lists them and writes their checksums to ``build/handoff.sha256``. You can
also build one kind of view with the target in the table and ``B`` set to the
level.

==================================  =========  ==========================================  =================
View                                Level      File under ``build/LEVEL/``                 Target
==================================  =========  ==========================================  =================
GDS                                 both       ``6_final.gds``                             ``make gds``
abstract (LEF)                      both       ``views/LEVEL.lef``                         ``make views``
timing model, SS, TT, FF            block      ``views/zofingen_txd_MODE_CORNER.lib``      ``make views``
                                               (``MODE`` is ``func`` or ``shift``)
timing view, SS, TT, FF             partition  ``views/txd_port_CORNER.lib``               ``make views``
netlist (Verilog)                   both       ``6_final.v``                               ``make netlist``
SPEF, SS and FF                     both       ``6_final_ss.spef``, ``6_final_ff.spef``    ``make spef``
SDC of each mode                    both       ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``     ``make sdc``
MAC abstract, timing, model         MAC        ``views/rx_mac_quad*`` and                  committed
                                               ``tb/rx_mac_quad_model.sv``
==================================  =========  ==========================================  =================

The block's GDS has the partitions' layouts merged in by
``scripts/gds_merge.py`` and leaves the MAC as an empty cell named
``rx_mac_quad``. You merge the MAC's own layout into that cell. The SPEF is the
final stage's extraction, from which the views and the timing models are
written. The kit has one set of extraction rules, so the SS and FF files hold
the same parasitics. The SDC files are the constraints of ``constraints/``. They
source the sign-off command's helper ``at_mean_arrival``, which puts each port
delay at the mean clock arrival of the level's registers, so outside this
repository you use the block's timing model and the budgets below.

The views in this guide were built from the partition of run pr13 and the
top of run tr25 (runs/runs.rst). The top of tr25 is not clean: the router
left 4 violations, and at sign-off setup misses by 92.3 ps at SS and hold
by 0.9 ps at FF. Its views are therefore fit for planning the chip, not for its
sign-off.

Placing the block
-----------------

Place the block in R0 with its south edge on the die edge, so that the SerDes
lanes reach the MAC pins directly. The block is built for R0 only. Put its
origin on a multiple of 8.64 um in x and y, the common multiple of the site,
row and track pitches, so that its pins stay on your tracks.

The abstract is 560 x 369.028 um, of class BLOCK, and blocks M1 to M9 over the
whole block. Inside, the top routes its signals on M2 to M7, M7 being its top
signal layer, and the partitions use M2 to M6. M8 and M9 carry only the
block's grid, so you route no signal across the block. The signal pins are
on M4 and M5 at the edges below, and the supply pins are the M9 straps.

=====  ======================================================  ====  ===================  =====
Edge   Ports                                                   Pins  Span (um)            Layer
=====  ======================================================  ====  ===================  =====
west   ``core_clk``, ``mgmt_clk``, ``core_rst_n``,             168   y 71.96 to 88.00     M4
       ``mgmt_rst_n``, ``scan_en``, ``scan_mode``,
       ``scan_in[38:0]``, ``scan_out[38:0]``, ``reg_*``
north  ``fab_wh_*``, ``fab_wd_*``, ``fab_ra_*``,               910   x 237.80 to 329.96   M5
       ``fab_flush``
south  ``serdes_rx_p[15:0]``, ``serdes_rx_n[15:0]``            32    x 205.06 to 355.54   M5
=====  ======================================================  ====  ===================  =====

The fabric handshakes (``valid``, ``ready``, ``last`` and ``fab_flush``) stand
together at x 280 um. The read and atomic requests and the write headers lie
to their west, and the write data to their east. The
abstract gives every pin's shape. The east edge has no pins.

MAC abutment and SerDes pins
----------------------------

The MAC's origin is at (200.064, 0) in the block. Its 32 SerDes pins are on
its south edge on M5, one differential pair every 10 um, and the block's
``serdes_rx_p`` and ``serdes_rx_n`` pins abut them on the die edge, so the
lanes have no wire inside the block. The lanes carry no timing budget of the
block and are left untimed in both modes. Its receive, credit, register, clock
and reset pins face the block's logic on its north edge.

The MAC's views carry the figures below, and ``make mac_views`` checks them
(Constraints and budgets, section MAC views). The block is timed and its
clock tree built for these figures, so if the delivered MAC differs from
them, the block must be timed and closed again.

=================================  ==================================================
Figure                             Value
=================================  ==================================================
outline                            160 x 80 um, class BLOCK
obstruction                        M1 to M7 over the whole outline
supply                             VDD and VSS as 1.6 um M8 stripes every 5 um, 140 mA
halo in the block                  5 um free of cells on the west, east and north
clock insertion behind ``clk``     200 ps at SS, 160 ps at TT, 120 ps at FF
outputs valid after ``clk``        90 ps at the earliest, 230 ps at the latest
inputs                             70 ps of setup and 25 ps of hold
=================================  ==================================================

Power
-----

The block has no supply pins on its edges. Its grid rises from the rails
through M7 straps (7.2 um pitch) and M8 straps (10 um pitch) to M9 straps of
2.0 um at a 6.25 um pitch, which cross every M8 stripe of the MAC. Your bumps
land on the M9 straps, which the abstract gives as the VDD and VSS pins.
``flow/zofingen_txd/bumps.tcl`` lays them out, and
``signoff/zofingen_txd.bumps.toml`` holds the points at which sign-off feeds
the grid.

=======================  ==============================================
Figure                   Value
=======================  ==============================================
supply                   0.70 V typical, 0.63 V at SS, 0.77 V at FF
bump pad                 10 x 10 um, landing on the M9 straps
bump grid over logic     rows 40 um apart, VDD and VSS alternating
                         every 20 um along a row, each row starting
                         with the other rail
bump grid over the MAC   25 um, to carry the MAC's 140 mA
bumps                    130 VDD and 129 VSS, of which 18 of each over
                         the MAC
power                    157.1 mW at TT in sign-off of tr13, the MAC's
                         98 mW included
=======================  ==============================================

Use this pattern, or run the IR analysis again with yours. Static IR
drop is at most 3% a rail, counted from the bumps: 2% for the top and 1% for
each partition. Your package and bump drop comes on top of the 3%. The last
full analysis read 4.58% on VDD and 4.38% on VSS for the top (tr13) and
1.72% on VDD for the partition (pr8). The present grid reads 2.93% on VDD and
2.46% on VSS in the flow's own drop analysis of a placed top (run tg2), and
3.30% on VDD at the MAC's pins in the sign-off of a routed top at 4 layout
threads (run tg3, VSS not solved), so the top still misses its share.

Clocking
--------

``core_clk`` enters on the west edge. Bring it to the block's pin at the same
arrival as the clock pins of the fabric neighbours. The neighbours clock
their registers 640 ps after their pins at SS, and their trees scale with the
corner as the MAC's does (384 ps at FF). The fabric budgets below count from
this block's own mean register arrival and add the difference, the lead, to
the inputs and hold it on the outputs, so they hold as long as the pins are
balanced and the block's mean arrival stays at or below 640 ps.

=========================================  ===============  ===============
Figure                                     SS               FF
=========================================  ===============  ===============
mean arrival at the top's own registers    534.5 ps         334.2 ps
behind ``core_clk`` (tr25)
earliest arrival there, without derates    403.9 ps         260.6 ps
(tr25)
the mean in the clock budget               570 ps           342 ps
(specification, section Clock tree)
fabric neighbours' registers               640 ps           384 ps
=========================================  ===============  ===============

The figures of tr25 come from the model check, which reads them in flat
timing of the routed top with the flow's extraction. The partitions'
registers are not in them, as the top's SDC counts the port budgets from the
top's own registers. At 534.5 ps the lead of the neighbours is 105.5 ps at SS.

The timing model's largest clock tree path on ``core_clk`` and ``mgmt_clk``
is set to the mean register arrival, and its smallest to the earliest. A
tree builder that balances the block by its model therefore clocks the
block's registers, on average, with the neighbours' registers, which keeps
every fabric budget.
Inside the block the insertion to every flop, the MAC's included, is limited
to 640 ps at SS and the skew across partitions, top and MAC to 120 ps, in
both modes. Neither is met yet (README, Open items).

``mgmt_clk`` is the register port's 250 MHz clock, asynchronous to
``core_clk``, and needs no balancing. In ``shift`` both clocks run at
200 MHz.

Port budgets
------------

Every input and output delay counts from the mean clock arrival at the
block's registers. The fabric neighbours' registers are taken 340 ps from the
pins, and their lead is added as described under Clocking.

======================================  =========  =========  ==========  =======
Ports                                   Clock      Input max  Output max  Minimum
======================================  =========  =========  ==========  =======
``fab_*_ready``                         core_clk   340 ps                 0 ps
                                                   + lead
``fab_*`` valid, data, port, last,      core_clk              340 ps      -lead
``fab_flush``
``reg_*``                               mgmt_clk   1600 ps    1600 ps     0 ps
``scan_en``, ``scan_mode``,             core_clk   272 ps     272 ps      0 ps
``scan_in[37:0]``, ``scan_out[37:0]``
``scan_in[38]``, ``scan_out[38]``       mgmt_clk   1600 ps    1600 ps     0 ps
``core_rst_n``                          core_clk   272 ps                 0 ps
``mgmt_rst_n``                          mgmt_clk   1600 ps                0 ps
every port in ``shift``                 own clock  2000 ps    2000 ps     0 ps
``serdes_rx_p``, ``serdes_rx_n``        none
======================================  =========  =========  ==========  =======

The resets are asynchronous and bounded to two cycles of their clock from
the pin (1360 ps and 8000 ps). The block's SDC drives every input with
``BUFx4_ASAP7_75t_L`` and loads the fabric outputs with 10 fF and the others
with 5 fF. The timing model is written without the drivers, so your own
drivers and loads apply.

Partition budgets
-----------------

Each ``txd_port`` copy is timed by one constraint set, which holds for all
four placements. Each budget is set for the copy whose far end at the top is
farthest, and the mirrored copies have the same ports. The top's share of a
cycle is the clock to output (65 ps) or setup (32 ps) of the register at the
top, plus the farthest wire at 1.3 ps/um, rounded up. The partition keeps the
rest of the 680 ps cycle less the 20 ps of uncertainty. The figures come from
``constraints/planning_figures.tcl`` and are derived in Constraints and
budgets, section Partition budgets, with the two shares that were moved after
the first global route.

======================================  ====  ===================================  =========  =========
Ports                                   Dir   Far end at the top                   Top share  Partition
======================================  ====  ===================================  =========  =========
``rx_*``                                in    station register, up to 180 um       300 ps     360 ps
``credit``                              out   station register, up to 180 um       300 ps     360 ps
``win_req_valid``, ``_src``, ``_seq``,  out   window input register, up to 300 um  400 ps     260 ps
``_tag``
``win_req_ready``, ``win_rsp_*``        in    window unit register, up to 300 um   460 ps     200 ps
``csr_req``, ``csr_addr``               in    register at the top, up to 300 um    460 ps     200 ps
``csr_node_id``                         in    relay register beside the partition  300 ps     360 ps
``csr_ack``, ``csr_rdata``              out   register at the top, up to 300 um    430 ps     230 ps
``wh_*``, ``wd_*``, ``ra_*`` outputs    out   merge register at the band centre    280 ps     380 ps
``wh_ready``, ``wd_ready``,             in    merge grant register, 200 um         360 ps     300 ps
``ra_ready``
``core_rst_n``                          in    reset register at the top            480 ps     180 ps
``scan_in``, ``scan_out``               both  top port                             272 ps     388 ps
``ft_in`` to ``ft_out``                 thr   MAC pin to station register                     250 ps
======================================  ====  ===================================  =========  =========

Every minimum is 0 ps. In ``shift`` the chain ends have 2800 ps and every
other port 2000 ps. The partition's timing views are written in ``func``
only, and the top reads them in both modes.

Timing model
------------

``flow/zofingen_txd/views.tcl`` writes the block's model from the routed top
with its extracted parasitics, one mode and corner in a session of its own,
from the mode's SDC without its ``set_driving_cell`` lines. The partitions are
read by their own timing views, as the top is timed, and the MAC by its
views. The model's arcs carry no derate: apply your 5% early and late derates
to the block as to your cells, as the block's own SDC does. Two kinds of
exception do not pass into the model, and you must restate them at the chip
if you need them:

- Bounds that ignore clock latency (``set_max_delay -ignore_clock_latency``
  on the resets and, in ``func``, on the scan ports). The model folds the
  block's clock latency into its arcs, so such a bound is read from the clock
  pin and is optimistic by about that latency.
- Exceptions with ``-through`` or ``-to``, which the model writer leaves
  out. Where they relax a path, the model is tighter than the block.

``scripts/model_check.tcl`` holds each level's model to flat timing of its
routed layout (``make model_check B=LEVEL MODE=MODE CORNER=CORNER``), and
``make signoff`` runs it at SS and FF. Both sessions read the level's SDC
with the port delays taken from the clock source, without the drivers and
without the bounds above. The flat session reads the netlists of both levels
and the flow's SPEF of each, the partition's once for each copy. For every
port it compares the model's setup and hold slack with the flat slack, and
for each clock the model's largest and smallest insertion with the flat mean
and earliest register arrival. Every figure must lie within 5 ps. A model
with one late arc made 20 ps slower fails the check (``make
model_check_case``).

The table gives the largest difference in each group, model slack less flat
slack, so a negative figure is a pessimistic model.

=====================  ==========  ==========  ==========  ==========
Partition port group   SS setup    SS hold     FF setup    FF hold
=====================  ==========  ==========  ==========  ==========
receive words          -0.7        0.0         -0.4        0.0
credit                 -0.8        -0.1        -0.5        -0.1
window requests        -0.9        -0.3        -0.5        -0.2
window answers         0.0         -0.0        -0.0        -0.0
register requests      0.0         -0.0        0.0         0.0
node ID                -0.0        -0.0        -0.0        -0.0
register answers       -0.8        -0.4        -0.3        -0.2
queue readies          0.0         -0.0        -0.0        0.0
queue outputs          -1.1        -0.4        -0.6        -0.3
reset                  0.0         0.0         -0.0        0.0
scan                   -0.8        -0.2        -0.5        -0.2
feedthrough            -0.1        -0.1        -0.1        -0.1
clock insertion        0.0         0.0         0.0         0.0
=====================  ==========  ==========  ==========  ==========

All figures are in ps, from the model check on the layout and views of pr13,
in mode func. Mode shift gives the same figures. The partition's model lies
within 5 ps of flat timing at both corners. Its largest error is on the
queue outputs, whose setup slack it gives 1.1 ps smaller than flat timing at
SS (``wh_data[77]``) and 0.6 ps smaller at FF (``ra_data[64]``). The error
is pessimistic and passes the check. The check feeds
every input without a driver. With the SDC's BUFx4 drivers in both sessions,
a trial read the feedthrough 15.4 ps apart at SS, because its wire inside the
partition is a lumped pin load in the model. The top's own timing of the
feedthrough, which reads the partition's view, can therefore be that far from
flat timing. At SS the clock's largest insertion is 287.2 ps, the registers'
mean, and its smallest 196.6 ps.

================  ============  ============  ============  ============
Block port group  func SS       func FF       shift SS      shift FF
================  ============  ============  ============  ============
fabric readies    0.0 / 0.0     0.0 / -0.0    0.0 / 0.0     0.0 / -0.0
fabric outputs    -1.4 / -0.7   -0.8 / -0.4   -1.4 / -0.7   -0.7 / -0.4
register port     -0.4 / -0.1   -0.2 / -0.1   -0.4 / -0.1   -0.2 / -0.1
resets            0.0 / 0.0     0.0 / 0.0     0.0 / 0.0     0.0 / 0.0
scan              **-7.0** /    -3.3 / -2.0   **-7.0** /    -3.3 / -2.0
                  3.7                         3.7
clock insertion   0.0           0.0           0.0           0.0
================  ============  ============  ============  ============

Setup and hold in ps, from the model check on tr25 with the partition of
pr13. The block's model lies within 1.4 ps of flat timing on the fabric,
register and reset ports in both modes and at both corners. It fails at SS on
the scan chains, the only group whose paths run through a partition, where
``scan_out[18]`` reads 7.0 ps late: the top's model takes the partition's view
at the slews of the top's wires, and that view's own error adds to it. The
SerDes lanes are untimed in both. The setup error is pessimistic and is
open. On hold the scan chains read 3.7 ps optimistic at SS (``scan_out[14]``),
within the 5 ps, so keep that much hold margin on ``scan_in`` and
``scan_out`` at the chip.

What you must check on the chip
-------------------------------

=====================  =========================================================
Check                  What the block assumes
=====================  =========================================================
port skew              ``core_clk`` reaches the block's pin at the fabric
                       neighbours' pin arrival, within the uncertainty of
                       20 ps for setup and 8 ps for hold, at every corner.
                       A later pin at the block costs the fabric inputs setup,
                       an earlier one the fabric outputs hold.
IR share               Drop from your supply to the bumps comes on top of the
                       block's 3%. Run your IR analysis with the block's
                       current (157.1 mW at 0.70 V in tr13) drawn at its
                       bumps, 18 of each rail's over the MAC.
density                The block's GDS has filler cells but no metal fill.
                       Fill M1 to M9 over the block to the kit's density
                       rules in your chip's fill step, and check density with
                       the MAC's layout merged in.
SerDes abutment        The ``serdes_rx`` pins lie on the die edge, under the
                       MAC's pins, with no wire between.
MAC figures            The delivered MAC meets the figures under MAC abutment
                       and SerDes pins, as ``make mac_views`` checks on its
                       views.
=====================  =========================================================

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

The block is not signed off. The README's table of targets against measured
results gives the status of each figure, and ``signoff/pending`` lists what is
open. The figures that rest on the MAC's views or on the SRAMs' typical-only
models are estimates.
