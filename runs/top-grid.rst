Top grid and static drop
========================

The top's grid and bumps were sized on placed layouts, because the
sign-off's drop check extracts the layout's parasitics first and stops on a
placed one::

    OPEN  ir           0 of 1 items passed, 278 s
            error run: extraction found no routed net

The flow's own drop analysis (``scripts/grid_drop.tcl``, run in the layout
tool like the stage scripts) stands in for it here. It solves each rail from
the bump points of ``bumps.tcl`` at the typical corner, with the MAC at
98 mW, each window bank at 1.5 mW, each partition at 95 mW and the top's
cells at an input activity of 0.1, 553 mW in all. M8 and M9 are taken at
1.0 ohm a square (Zofingen-TXD specification, section Power grid and IR
drop, gives the reasons for both figures). Its figures are therefore the
analysis's, not the sign-off's.

Runs
----

The placements were made by ``make place B=zofingen_txd`` and tg3 by the
make targets after it, all at 4 layout threads, so none of them is the
pinned 10-thread layout.

=====  ======================================  ==================================
Run    Layout                                  Grid and bumps
=====  ======================================  ==================================
tg1    placed top, scripts of 2d045d8          M7 0.544 um at 10.8 um, M8 1.6 um
                                               at 20 um, M9 1.6 um at 12.5 um,
                                               each rail's bumps on its own 40 um
                                               grid
tg2    placed top, scripts of 0c6193b          M7 0.288 um at 7.2 um, M8 2.0 um
                                               at 10 um, M9 2.0 um at 6.25 um,
                                               both rails in every bump row
tg3    tg2 taken on through the clock tree,    as tg2
       routing and final stage
=====  ======================================  ==================================

Where the drop builds up
------------------------

The drop maps are drawn by ``scripts/drop_map.py`` from the analysis's
voltages of every cell and block pin, the worst in each square micron, blue
at 0 and red at 50 mV, with the blocks outlined:

.. image:: pictures/zofingen_txd_drop_vdd_tg1.png
.. image:: pictures/zofingen_txd_drop_vss_tg1.png

On tg1 (VDD above, VSS below) the map has three kinds of hot spot. The
MAC's pins read 25.5 mV on VDD and 35.8 mV on VSS. The cells along the north
edge of the fabric band reach 43.5 mV on VSS, because the separate square
grids left VSS without its top row of bumps and the edge 49 um from the
nearest VSS bump. The densest cells, a group of repair buffers at the foot
of partition 1 (0.71 mW in 33 um2 at x 150 to 172 um, y 90 um) and the
merges in the band, reach 46.8 mV on VDD.

Each part of the path was then taken in turn at a thousandth of its
resistance (``DROP_IDEAL``) on tg1:

=========================  ===========  ===========  ============  ============
Taken as ideal             Worst VDD    Worst VSS    MAC VDD       MAC VSS
                           (mV)         (mV)         (mV)          (mV)
=========================  ===========  ===========  ============  ============
nothing                    46.8         43.5         25.5          35.8
M1 and M2 rails            25.4         35.7         25.4          35.7
=========================  ===========  ===========  ============  ============

With ideal rails the worst cell of the west corner falls from 46.8 to
12.7 mV, so there the drop is in the rails between the M7 straps' via
stacks. The MAC keeps its drop, which lies in M8 and M9: with the new M7 to
M9 widths and the old bumps, M8, M9 and V8 taken as ideal bring the MAC's
VSS pins from 22.8 to 0.02 mV, M9 alone to 3.3 mV and M8 alone to 9.4 mV,
while the M8 to M9 vias alone take 0.8 mV off.

Fix
---

The bumps over the logic now stand in rows 40 um apart with the two rails
alternating every 20 um, so that every row, the band's top row included,
has bumps of both rails. M8 and M9 carry no signals and are drawn at the
deck's widest wire of 2.0 um, M8 at 10 um and M9 at 6.25 um. The M7 straps
are 0.288 um at 7.2 um, which gives each rail a via stack every 7.2 um and
blocks 21.8 of every 168.75 M7 tracks per 10.8 um (22.5 before). The MAC's
bumps stay on their 25 um grid, which is the densest that keeps opposite
rails 17.7 um apart.

Each step was tried on tg1's placed database with the grid script run again
on it (a scratch copy, not committed):

=========================================  =========  =========  =======  =======
Grid on tg1's placement                    VDD (mV)   VSS (mV)   MAC VDD  MAC VSS
=========================================  =========  =========  =======  =======
as in 2d045d8                              46.8       43.5       25.5     35.8
bumps in shared rows                       45.2       35.6       25.5     35.6
and M8 2.0 um at 10 um, M9 at 6.25 um      35.4       21.2       10.3     15.8
and M7 0.288 um at 7.2 um (the fix)        21.2       15.8       10.3     15.8
M7 at 5.4 um instead (not taken)           18.7       15.8       10.3     15.8
=========================================  =========  =========  =======  =======

M7 at 5.4 um would take 29 tracks per 10.8 um for about 3 mV, which the
router's tight M7 does not justify.

Before and after
----------------

The maps of tg2, VDD and VSS, on the same scale:

.. image:: pictures/zofingen_txd_drop_vdd_tg2.png
.. image:: pictures/zofingen_txd_drop_vss_tg2.png

Worst drop in each region, tg1 against tg2 (a new placement with the new
grid), in mV:

===================  =========  =========  =========  =========
Region               VDD tg1    VDD tg2    VSS tg1    VSS tg2
===================  =========  =========  =========  =========
MAC pins             25.5       10.3       35.8       15.8
partition pins       20.0       5.7        23.0       5.2
window bank pins     22.4       7.6        18.1       6.4
channel over MAC     16.5       6.6        24.8       8.4
west corner          46.8       17.9       29.3       17.2
east corner          41.6       20.2       25.3       11.8
fabric band          32.7       20.5       43.5       15.5
die, worst           46.8       20.5       43.5       17.2
die, worst (%)       6.68       2.93       6.21       2.46
===================  =========  =========  =========  =========

The analysis's report on tg2::

    Net              : VDD
    Total power      : 5.53e-01 W
    Worstcase IR drop: 2.05e-02 V
    Net              : VSS
    Worstcase IR drop: 1.72e-02 V

The project's MAC check (``scripts/mac_ir.tcl``, with ``IR_DIR`` set to the
analysis's output, since ``make mac_ir`` reads the sign-off's) on tg1 and
tg2::

    mac_ir: VDD at u_mac, 1 rows: 25.50 mV, 3.64% of the supply, limit 3.0%
    mac_ir: VSS at u_mac, 1 rows: 35.78 mV, 5.11% of the supply, limit 3.0%
    mac_ir: FAIL at the MAC supply pins on VDD and VSS

    mac_ir: VDD at u_mac, 1 rows: 10.31 mV, 1.47% of the supply, limit 3.0%
    mac_ir: VSS at u_mac, 1 rows: 15.80 mV, 2.26% of the supply, limit 3.0%
    mac_ir: PASS

In the analysis the MAC's pins pass their 3% but not the top's 2% on VSS,
and the die's worst cells miss the 2% share on both rails, in the band's
merges and at the repair buffers of both corners, where the rails carry the
most current. The sign-off does not confirm the gain at the MAC (section
Routed layout):

==========================  ====================================  ==========================
Sign-off figure             tr13 (older layout and grid)          tg3 (this grid)
==========================  ====================================  ==========================
drop/VDD                    4.57%, 32 mV at window bank pair 1    3.30%, 23.1 mV at the MAC
drop/VSS                    4.43%, 31 mV in the MAC channel       not solved (exit -9)
MAC check, VDD and VSS      3.52% and 3.90%                       3.30%, VSS missing
==========================  ====================================  ==========================

Routed layout
-------------

tg3 is tg2 taken on through the clock tree, routing and final stage at 4
threads: 2,008 router violations, setup -108.8 ps and hold -6.8 ps at SS,
hold +1.0 ps at FF in the flow's extraction. The sign-off's drop check,
``signoff run signoff/zofingen_txd.toml --only grid,ir -j 2``, passed the
grid and stopped before it solved::

    PASS  grid         7 of 7 items passed, 780 s
    OPEN  ir           0 of 1 items passed, 1259 s
            error run: the parasitics do not fit the layout (instance
            scan_in\[16\]_detour_0:A not found)

The 29 detour buffers of the scan ports that ``place.tcl`` adds, and their
nets, take their names from the port (``scan_in[16]_detour_0``), and those
names came back from the extraction in a form that matches no instance. The
check was run again on a scratch copy of the routed DEF in which only those
names were changed (``scan_in_16_detour_0``), through a copy of the
configuration that points at it::

    PASS  grid         7 of 7 items passed, 541 s
    FAIL  ir           0 of 2 items passed, 1297 s
            fail drop/VDD: 3.2967 % (at most 2), 23.1 mV at u_mac (280.064, 37.5)
            error drop/VSS: openroad exited with -9: no output
            note: static, with ideal supplies: VDD at the 240 points of power.sources

The VSS solve was stopped by the machine (exit -9) while it was short of
memory beside other runs, so VSS has no sign-off figure. The project's MAC
check on that output::

    mac_ir: VDD at u_mac, 1 rows: 23.08 mV, 3.30% of the supply, limit 3.0%
    mac_ir: build/signoff/ir_tg3_names/ir/VSS.voltage.csv is missing
    mac_ir: FAIL, the check could not run

Worst VDD drop by region, the sign-off on tg3 against the own analysis on
tg3 and the sign-off of tr13 (older layout and grid), in mV:

===================  ==============  ==============  ==============
Region               sign-off tg3    analysis tg3    sign-off tr13
===================  ==============  ==============  ==============
MAC pins             23.1            10.3            24.6
window bank pins     13.1            7.6             32 (pair 1)
channel over MAC     12.4            9.5             not recorded
fabric band          10.8            23.2            not recorded
east corner          7.7             14.8            not recorded
west corner          5.7             14.5            not recorded
partition pins       0.1             5.7             not recorded
===================  ==============  ==============  ==============

In the sign-off only the MAC's pins stay over the top's 14 mV, at 3.30%
against 3.52% in tr13, and they miss the MAC's own 3% as well. The own
analysis put them at 10.3 mV, so its M8 and M9 resistance, matched on the
old grid, does not carry over to the new one, and its gain at the MAC is
not confirmed. Its cell drops are higher than the sign-off's, since its
activity of 0.1 is above the workload's. The sign-off drew almost no current
through the partitions' pins (0.1 mV), where the analysis takes 95 mW each,
so the top's figure of that run leaves the partitions' load out.

Not checked
-----------

- The sign-off's drop check judged VDD of tg3 only on a renamed copy of its
  DEF, and VSS not at all. The top's IR row in ``signoff/pending`` stands
  until the pinned layout is judged whole.
- The analysis's M8 and M9 resistance, the partitions' 95 mW and the top's
  activity of 0.1 are assumptions, and the first of them does not hold on
  the new grid (10.3 against the sign-off's 23.1 mV at the MAC). Both write
  one voltage for the MAC (at 280.064, 37.5 um), so neither shows the drop
  along its stripes.
- The scan detour names that stop the sign-off's drop check come from
  ``place.tcl``, which the grid changes leave as it is. Until they change, the
  sign-off's drop check, whose power step stopped on them, cannot read the
  flow's routed top.
- DRC of the new grid (V6 and V7 spacing on the 0.288 um straps, the 2.0 um
  M8 and M9 wires) and the router's use of M7 beside the closer straps have
  not been run. The track counts above are computed from the spacing rule.
- The placed top leaves 1,472 supply pins of late cells (the ``scan_en``
  buffers) unconnected until the clock tree stage joins them, so the
  sign-off's grid check fails on a placed layout. The analysis joins them
  itself before it solves.
- tg2's placement reads -9.1 ps of setup at SS against tg1's -1.1 ps, with
  623 more instances. The placer's routing estimate counts the straps, and
  its first estimate put the top 5% of gcells at 1.085 of their vertical
  target against 1.090 in tg1, so the placements part from there. The
  difference was not traced further.
