Constraints and budgets
=======================

Zofingen-TXD is timed in two modes at both levels, ``func`` and ``shift``.
Each level has one SDC file per mode in ``constraints/``, in ps and fF. The
same files serve synthesis, the layout flow and sign-off. Every port delay
counts from the mean clock arrival at the level's own registers, through the
sign-off helper ``at_mean_arrival``, so the budgets below hold before and
after the clock tree is built. When your flow sources an SDC again after the
tree, set ``::clock_tree_built`` to 1 first, and the file propagates the
clocks itself.

Modes and clocks
----------------

=====  ============  ============  ==========================  ===============
Mode   ``core_clk``  ``mgmt_clk``  ``scan_en``, ``scan_mode``  Files
=====  ============  ============  ==========================  ===============
func   680 ps        4000 ps       0 by case analysis          ``*.func.sdc``
shift  5000 ps       5000 ps       1 by case analysis          ``*.shift.sdc``
=====  ============  ============  ==========================  ===============

Every clock has 20 ps of setup and 8 ps of hold uncertainty. Cells and nets
are derated by 5% early and late. The SRAM macros have a typical view only,
so their cells are derated by 10% (``fakeregfile_128x64`` in the partition,
``fakeram_256x64`` at the top). Every input of the partition, ``core_clk``
included, is driven by ``BUFx4_ASAP7_75t_L``. The partition's timing views
are written from a copy of the SDC without the driving cell, because the
view writer would add the clock port's driver to every arc.

Planning figures
----------------

The budgets are derived from three figures of the slow corner, which
``constraints/planning_figures.tcl`` prints (run it with
``sta -no_init -exit`` from the project root). It times a flop that drives
four BUFx4 RVT repeaters, each loaded with 60 um of M4, into a second flop.

====================  ==========  ================
Figure                Run result  Used for budgets
====================  ==========  ================
flop clock to output  64.9 ps     65 ps
flop setup            31.5 ps     32 ps
repeated M4 wire      1.24 ps/um  1.3 ps/um
====================  ==========  ================

LVT repeaters are faster, so the wire figure is an upper bound for the flow.

Top-level budgets
-----------------

======================================  =========  =========  ==========  =======
Ports                                   Clock      Input max  Output max  Minimum
======================================  =========  =========  ==========  =======
``fab_*`` ready inputs                  core_clk   480 ps                 0 ps
``fab_*`` valid, data, port, last,      core_clk              340 ps      -140 ps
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

Inputs are driven by ``BUFx4_ASAP7_75t_L``. The fabric outputs carry 10 fF
and all other outputs 5 fF. Ports without a budget of their own get 40% of
their clock period. The SerDes lanes run from the die edge straight to the
MAC and carry no budget.

The fabric budget of 340 ps assumes that the fabric neighbours clock their
registers when ours are clocked. They are balanced to 640 ps at SS. Their
trees scale with the corner as the MAC's insertion does (200 ps at SS and
120 ps at FF), so they sit at 384 ps at FF and 512 ps at the typical corner.
The difference between their arrival and this block's mean register arrival
is the lead. A fabric input arrives 340 ps plus the lead after our mean
arrival, and a fabric output must be held until the lead has passed, which is
an output delay of minus the lead for hold. The lead would also relax the
input minimum and the output maximum, but the specification's bounds (input
minimum at most 0 ps, output maximum at least 340 ps) are kept there.

Sign-off times one corner in a session and names its role (slow, typical or
fast) in ``SIGNOFF_ROLE``, so the SDC takes the lead from the measured mean
arrival at that corner. The project's flat timing and clock insertion checks
name the role in the same way. The first routed top had its registers
at 591 ps at SS, a lead of 49 ps. Before the clock tree, and in the flow,
which loads both corners at once, the clock budget's mean arrival of 570 ps
at SS (342 ps at FF, specification, section Clock tree) stands in, which
gives a lead of 70 ps for setup (an input delay of 410 ps) and 42 ps for
hold.

Requirement 4 puts the fabric switch 340 ps from the pins, counted from
the neighbours' registers at 640 ps. Counted that way, an output would
have 340 ps less the lead outside, and an input could change no earlier
than the lead after our mean arrival. The specification's limits count
every port budget from our own mean arrival and bound it (output maximum
at least 340 ps, input minimum at most 0 ps), so the SDC keeps 340 ps on
the outputs and 0 ps on the input minimum. Both are the tighter reading, by
one lead, and the sign-off's SDC audit holds the SDC to them.

Partition budgets
-----------------

A partition is placed four times, and copies 2 and 3 are mirrored. Its
budgets are set for the farthest copy, so that one constraint set holds for
every placement. The top's share is the clock to output or setup of the
register at the top, plus the farthest wire at 1.3 ps/um. The partition
keeps the rest of the 680 ps cycle less 20 ps of uncertainty.

Two shares were moved after the first global route of the partition, where
the queue outputs missed by up to 73 ps and the window request outputs by
17 ps, mostly because their registers are clocked up to 70 ps after the mean.
The placed top had 148 ps to spare on the merge inputs and 300 ps on the
window inputs, so the merge outputs went from 340 to 280 ps at the top and
the window request outputs from 430 to 400 ps. The first sign-off run of the
partition then missed setup by 18 ps on ``csr_node_id``, which comes from the
relay register beside each partition, so it took the stations' 300 ps in
place of the register port's 460 ps.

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
``wh_*``, ``wd_*``, ``ra_*`` outputs    out   merge register at the band centre,   280 ps     380 ps
                                              200 um and two mux levels
``wh_ready``, ``wd_ready``,             in    merge grant register, 200 um         360 ps     300 ps
``ra_ready``
``core_rst_n``                          in    reset register at the top            480 ps     180 ps
``scan_in``, ``scan_out``               both  top port                             272 ps     388 ps
``ft_in`` to ``ft_out``                 thr   see below                                       250 ps
======================================  ====  ===================================  =========  =========

Every input minimum and output minimum is 0 ps. That assumes that the
register at the top is not clocked later than the partition's mean, and the
top's flat hold check covers the rest. In ``shift`` the chain ends have
2800 ps (2000 ps at the top port and up to 550 um of top wiring), and every
other port has 2000 ps.

The window and register paths cross most of the die. A request from copy 3
reaches the west window pair over about 300 um, which the shares above fit.
The register port sits in the west corner, about 500 um from copy 3, and the
top's synchronized reset starts there as well. Those two paths fit their
shares only if the top registers them again within 300 um of each partition.

The feedthrough carries ``rx0_data[511:256]`` (``rx3_data`` in a mirrored
copy) from the MAC pins through the partition above them to the station
register in the corner area. The MAC output is valid 230 ps after its clock
pin, which the tree reaches 150 ps before the mean arrival, so 80 ps after
it. The station takes it 680 - 20 - 32 = 628 ps after the mean, which leaves
548 ps. Inside the partition the path runs from the south edge to the west
edge, at most 150 um or 195 ps, and gets 250 ps. The top keeps 298 ps for
about 20 um into the partition and 150 um from its west edge to the station,
which take about 220 ps.

Exceptions
----------

======================================  ======  ==============================================
Exception                               Mode    Reason
======================================  ======  ==============================================
``set_case_analysis`` on ``scan_en``    both    selects the mode
and ``scan_mode``
``set_max_delay 3000`` from             func    With ``scan_en`` at 0 no register reads
``scan_in`` and to ``scan_out``                 ``scan_in``. The sign-off equivalence of the
                                                netlist with the RTL, which holds ``scan_en``
                                                at 0, proves it. The chains are bounded by the
                                                shift budget of 5000 - 2000 ps.
``set_max_delay`` from ``core_rst_n``   func    asynchronous resets, bounded to two cycles of
(1360 ps) and ``mgmt_rst_n``                    their clock from the pin, so that every
(8000 ps)                                       synchronizer of a domain sees an edge within
                                                a cycle
``set_max_delay 680`` between           func    register port handshakes, whose held data
``core_clk`` and ``mgmt_clk``                   must settle within one core cycle
``set_max_delay 5000`` for the resets   shift   the same bounds at the shift period
and the crossings
``set_false_path -hold`` between the    both    hold has no meaning between unrelated clocks
clocks
``set_max_delay 250`` and               both    partition share of the feedthrough cycle,
``set_min_delay 0`` from ``ft_in`` to           counted from the clock's source without its
``ft_out``, ``-ignore_clock_latency``           latency, because no partition register takes
                                                part. The top's flat timing checks setup and
                                                hold of the whole path from the MAC pins to
                                                the station register.
======================================  ======  ==============================================

No clock groups are used, so every crossing keeps its bound.

MAC views
---------

``views/rx_mac_quad_views.tcl`` writes the abstract, the pin table and the
three timing views. Run it with ``tclsh`` after any change of the pin plan,
and commit its outputs with it.

The abstract is 160 x 80 um, of class BLOCK, with obstructions on M1 to M7
over the whole macro and VDD and VSS as 1.6 um M8 stripes that alternate every
5 um. The receive, credit, ``cfg``, ``clk`` and ``rst_n`` pins sit on the
north edge, alternating between M5 and M7 on every second track. The 32
SerDes pins sit on the south edge on M5, one pair every 10 um.

==============  =============================================================
North x (um)    Pins
==============  =============================================================
0.5 to 5.5      ``cfg_*``
5.5 to 23.0     ``rx0_data[255:0]``, ``rx0_par``, ``rx0_valid``, ``rx0_sop``,
                ``rx0_eop``, ``rx0_mty``, ``rx0_status``, ``credit0``
23.0 to 39.5    ``rx0_data[511:256]``, taken by the partition above as its
                feedthrough
40.5 to 78.0    port 1, in the same order as port 0
79.0 and 81.0   ``clk`` (M7) and ``rst_n`` (M5)
82.0 to 119.5   port 2, the mirror image of port 1
120.5 to 154.5  port 3, the mirror image of port 0
==============  =============================================================

``views/rx_mac_quad_pins.txt`` lists every pin centre in macro coordinates
for the floorplan. The track grids are symmetric about x = 80 um, so each
pin of port 3 sits exactly at 160 um less the x of its port 0 twin. Place
the macro 0.052 um past a multiple of 0.192 um in x to put the M5 pins on
the platform's M5 tracks. The M7 pins then lie 4 nm off their tracks.

======================  =====  =====  =====
Liberty figure          SS     TT     FF
======================  =====  =====  =====
clock insertion         200    160    120
output valid, earliest  90     90     90
output valid, latest    230    230    230
input setup             70     70     70
input hold              25     25     25
======================  =====  =====  =====

All figures are in ps and count from the ``clk`` pin. The typical insertion
is the mean of the slow and fast figures, because the requirements give
none. Every output has both an earliest and a latest arc in every view, so
that hold at the stations is checked with 90 ps at every corner and setup
with 230 ps. OpenSTA keeps only the first of two unconditional arcs between
the same pins, so the two arcs are the two values of the mode
``output_valid``. The outputs hold their figures up to 20 fF of load, which
the views state as ``max_capacitance``.

The internal insertion is carried as ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs on ``clk``. With ideal clocks the timer takes
the pin to be clocked that much before the registers, which is the plan
before the tree is built. With propagated clocks the data arcs count from
the real pin arrival, and the insertion is added nowhere in timing. The
requirement on insertion and skew counts the MAC's internal flops, so the
project's insertion and skew check must add 200 ps (120 ps at FF) to the
arrival that flat timing gives at ``u_mac/clk``. Whether the router's tree
builder reads these arcs has not been checked.

``make mac_views`` runs ``views/check_mac_views.tcl`` in OpenSTA. It reads
the abstract for its outline of 160 x 80 um and class BLOCK, an obstruction
over the whole outline on each of M1 to M7 and none above, VDD and VSS as
stripes on M8 alone that cross the outline, and signal pins on the north and
south edges only. It compares the signal pins of the abstract with the ports
of each timing view and of the behavioural model (``tb/rx_mac_quad_model.sv``),
bit by bit. The supply current of 140 mA is carried by the power limit
``macro_mw.rx_mac_quad`` of 98 mW, which sign-off's power and IR runs use,
and the check divides it by the typical view's 0.70 V. No view carries the
current itself, because the Liberty has no static current and a leakage
figure there would be counted beside the limit. Last, it times the five
figures of each view on a two-register test netlist, one corner per session.

``make mac_views_case`` writes two copies of the views into the build
folder, one with the M7 obstruction cut to half the outline and one with the
hold of every input at FF set to 20 ps, and expects the check to fail on
each with the matching line. Both targets run in ``make signoff``. An earlier
form of the check also failed on a copy of the views without the mode
values, in which the latest output read 90 ps.

What is not checked
-------------------

The SDC files have been read by OpenSTA on an early synthesized netlist of
the partition and on port-only netlists of both levels, where ``check_setup``
reported no port without a delay other than the SerDes lanes. Synthesis read
all four files without an unrunnable line. No sign-off timing run has read
them yet, so the match of the exceptions with real paths and the port
budgets against a layout are open. In ``shift`` OpenSTA leaves the registers
behind clock gates untimed, because a clock gate with its test enable held
at 1 passes no rising edge in it.
