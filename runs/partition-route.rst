Partition clock tree and routing
================================

These runs took the present partition netlist (83,452 cells at synthesis,
``LANES`` = 2) from placement through the clock tree and global and detailed
routing. Each row changed one cause. Setup is at SS with the SDC's derates,
on placement parasitics up to the tree and on global-route parasitics after.

=====  =====================================  =========  =========  ============  ===========  ==========
Run    Change                                 Placed     After      Global route  Global       Router
                                              WNS (ps)   tree (ps)  (ps)          route after  violations
                                                                                  repair (ps)
=====  =====================================  =========  =========  ============  ===========  ==========
pr1    first run                              +1.9       -178.1     stopped       n/a          n/a
pr2    feedthrough counted from the source    +1.9       +0.4       -60.6         -60.2        n/a
pr3    setup margins, output buffers,         +20.6      -1.3       -92.1         -72.0        n/a
       reset budget
pr4    merge and window output budgets        +20.6      -1.3       -59.0         -23.2        1,630
pr5    band of queue outputs above the        +28.6      +0.1       -35.8         -27.6        0
       SRAM rows
pr6    every port buffered, scan enable       +36.5      -4.3       n/a           -51.2        0
       repaired for slew, ECO stage
pr7    node ID budget, scan enable repaired   +38.4      -15.3      -50.6         -27.1        0
       at every stage
=====  =====================================  =========  =========  ============  ===========  ==========

Extracted at the final stage, pr5 gave setup -20.4 ps at SS and hold +18.0 ps
at SS and +6.2 ps at FF. pr6 gave -39.3 ps before its ECO stage and -17.7 ps
after it, with hold +19.4 ps and +1.7 ps, and no router violation after
either route. pr7 gave -15.3 ps before its ECO stage and -1.3 ps after it
(one endpoint), with hold +10.9 ps at SS and +3.5 ps at FF.

Feedthrough (pr1). The ``ft_in`` to ``ft_out`` crossing had its input and
output delays at the mean register arrival, so once the tree was built the
input carried 320 ps of clock latency into a 250 ps ``set_max_delay``. All 532
bits failed by 178 ps, and repair upsized 4,175 cells on them. The delays now
count from the clock's source with ``-ignore_clock_latency`` on both bounds,
since no register of the partition takes part. The crossing then has 110 ps
to spare. The tree figure of pr1 is after repair.

Placement parasitics (pr2, pr3). The worst paths after the tree were the queue
outputs, the reset and the write-data queue's drain pointer, which met at
placement and missed by 40 to 60 ps at global route, where the long nets
detour. Placement now repairs setup with a 40 ps margin and buffers every
output at its pin, the tree repair keeps 30 ps, and the reset keeps 180 ps of
the cycle in place of 100 (the top's share drops from 560 to 480 ps).

Budgets (pr4). At global route 579 of the 622 failing endpoints were the
``wh``, ``wd`` and ``ra`` outputs, and most of the rest the window request
outputs. Their registers sit on the deeper branches of the tree, up to 70 ps
after the mean, against budgets counted from the mean::

    u_ra_queue.skid_select[2]$_DFF_P_/CLK   339.6  (launch clock)
    u_decode.out_data[101]$_DFF_P_/CLK      268.0  (reference register, mean)
    ra_data[175] (out)                      -73.1  slack (VIOLATED)

The placed top had 148 ps to spare on the merge inputs and 300 ps on the
window inputs, so the top's shares went from 340 to 280 ps and from 430 to
400 ps (Constraints and budgets, section Partition budgets).

Router violations (pr4, pr5). The 1,630 violations of pr4 lay on M5, M6 and
V5 at the edges of the SRAM rows, 745 of them along the lower row's south
edge. The rows stood flush with the north edge, so the 903 queue outputs left
the macros southwards to their output registers and climbed back over both
rows to the pins. A 24 um band between the rows and the north edge now holds
the output stage, and the router finished pr5 with no violation in 66 s.

Ports and scan enable (pr6). The sign-off run of pr5 found 21 inputs that met
logic with no buffer, the ``csr_node_id`` bits among them, which also gave
its only setup miss (-0.4 ps) and hold misses (-4.2 ps at FF), and 63 scan
inputs over the slew limit, because the SDC holds ``scan_en`` constant and
repair passes constant nets by. Every port now gets a buffer at its pin, and
placement repairs the scan enable once with its case analysis lifted. The
ECO stage repairs the remaining misses on the extracted route and routes only
the touched nets again.

pr8: clock port driving cell and a hold margin of 12 ps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

pr8 is pr7 rebuilt from synthesis at 68ec01a on a new machine, with two
changes: ``core_clk`` now has the BUFx4 driving cell of the other inputs, for
the sign-off's SDC audit, and hold repair keeps 12 ps in place of 6 ps,
because pr7's sign-off read input-port hold 8 ps worse at FF than the flow.
The flow took 8 minutes from synthesis to the views at 8 threads.

==========================================  ===============  ===============
Final, flow extraction                      pr7              pr8
==========================================  ===============  ===============
setup WNS at SS                             -1.3 ps          +4.6 ps
hold WNS at SS                              +10.9 ps         +7.0 ps
hold WNS at FF                              +3.5 ps          -10.7 ps
router violations after the ECO             0                0
==========================================  ===============  ===============

Hold at FF is worse, not better. The worst path is ``core_rst_n`` to
``rst_n``, whose flop is clocked at 203.6 ps, 20 ps after the registers' mean
of 183.1 ps at FF, while the port's budget is placed at the mean. The driver
on ``core_clk`` now delays every clock path by 5 to 14 ps as well. Hold
repair stops on 10 endpoints whose hold would take setup slack (the repair
reports this), so the cause is the spread of the port registers' clocks, the
same as the port skew miss, and a larger margin cannot mend it. The fix is a
spread target for the partition's tree (Design review, N5). The sign-off of
pr8, started with ``--record``, read the same misses at its slack check
(31 of 36 items): hold -9.8 ps at FF on 8 endpoints and -2.5 ps at TT, both
on ``core_rst_n`` into ``rst_n``, and setup -2.3 ps at SS on ``win_rsp_valid``
into ``u_commit.rsp_valid``. Its lock, size, placement, structure, design,
grid, coverage, equivalence, crossings, macros, LVS, bench, parasitics,
electrical, corners and RTL checks passed. Gate-level simulation, DRC, power and
mutants passed too. IR failed: 1.72% on VDD and 1.69% on VSS (limit 1%,
pr7 0.87% and 0.89%), worst at ``clkbuf_sram_18`` (120.0, 211.1 um), an SRAM
clock buffer that the tree script places 1.5 um beside its SRAM near the
partition's east edge. The cause is not yet traced. The timing audit had not
reported when this record was written.

pr9: a spread target for the tree and SRAM clock buffers on the straps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

pr9 is pr8 with two changes in the clock tree script (f585d96). Synthesis,
floorplan and placement were rebuilt and are the same as in pr8. The run took
20 minutes from the clock tree to the views at 4 threads.

Spread of the port registers. With pr8's tree the timer put the 6,740
registers on port paths -7.8 to +40.4 ps from the mean register arrival at SS
after the tree, and routing made it -9.5 to +47.9 ps. The late ones were
always the same few: the skid registers of the three queue outputs
(``skid_select``, ``skid_valid``, ``skid_shown``), which sit in the north band
or between the SRAM rows behind leaf buffers fed by overloaded BUFx6f nets (up
to 50 fF and 115 ps of slew). The tree builder balances its own estimate, and
its report (latency 317 to 339 ps) did not show them. A set of trial trees on
the pr8 placement, judged by the timer after the tree, gave these port
register ranges at SS:

===============================================  ===================  =============
Tree builder options, all with ``-max_skew 40``  Port registers (ps)  Clock buffers
===============================================  ===================  =============
as pr8                                           -7.8 to +40.4        1,211
``-max_slew 25``                                 -5.7 to +38.9        n/a
``-sink_clustering_size 24``                     -8.3 to +13.4        1,474
``-sink_clustering_size 16``                     -7.4 to +27.6        2,220
``-sink_clustering_size 12``                     -9.8 to +24.7        2,529
``-sink_clustering_size 16``, BUFx12f only       -8.2 to +36.0        1,981
===============================================  ===================  =============

The tree now has leaves of 16 registers, which also brings the mean 10 ps
earlier. After the tree and the SRAM buffers, a rebalancing step measures
every port register. A leaf buffer whose port registers lie more than 12 ps
from the mean is fed from the tree net of its own clock domain, within 30 um,
that brings them nearest the mean, and a register still off it then moves to
such a net itself. Only buffers' nets are taken. A clock gate's output was
tried once and slowed its branch to 378 ps of slew. In pr9 one leaf was fed
afresh (``u_wd_queue.skid_valid``, +27.5 to -14.2 ps).

SRAM clock buffers. The worst IR drop of pr8 sat at ``clkbuf_sram_18``, beside
the east pins of the last SRAM in the upper row. The rows east of that SRAM
run from its halo (119.45 um) to the core edge (126.04 um), and their M1 and
M2 rails meet the grid only at the one M5 strap pair in that strip, at 124.55
to 124.86 um. The buffer stood at about 120 um, the open end of the rail
segment, so the current of two BUFx12f drivers flowed 4 um along 18 nm rails.
Each SRAM clock buffer now stands on the strap pair of its channel that is
nearest its pin, at most 6 um from the pin.

==========================================  ==================  ==================
Result                                      pr8                 pr9
==========================================  ==================  ==================
flow: setup WNS at SS                       +4.6 ps             +1.3 ps
flow: hold WNS at SS / FF                   +7.0 / -10.7 ps     +21.0 / 0.0 ps
flow: port registers from the mean, SS      -9.5 to +47.9 ps    -16.6 to +20.1 ps
flow: port registers from the mean, FF      -7.6 to +40.0 ps    -7.4 to +14.1 ps
flow: all registers at SS                   241.9 to 387.4 ps   241.0 to 335.5 ps
flow: mean register arrival, SS / FF        306.9 / 183.1 ps    295.8 / 173.9 ps
router violations after the ECO             0                   0
sign-off: setup at SS                       -2.3 ps             +0.5 ps
sign-off: hold at TT / FF                   -2.5 / -9.8 ps      +11.4 / +2.2 ps
sign-off: IR drop VDD / VSS                 1.72% / 1.69%       1.00% / 0.94%
==========================================  ==================  ==================

The flow figures are the final stage's extraction, the pr8 column from the pr8
layout as rebuilt at 68ec01a. The sign-off figures of pr9 come from ``signoff
run signoff/txd_port.toml --only slack,clocks,ir``: slack passed in both modes
(its only failure was the pending row that no longer held), and IR passed.
That run was stopped in its clocks check, 60 minutes after it started, so that
the complete run could start. The worst remaining paths in sign-off are input
ports into the commit stage at SS (``csr_req`` into ``u_commit.read_req``,
+0.5 ps, behind a hold buffer and a delay cell) and ``core_rst_n`` into
``rst_n`` at FF (+2.2 ps).

Two margins are thin. IR on VDD stands at the limit, and its worst point has
moved to the clock trunk: ``clkbuf_2_0__f_core_clk`` and
``clkbuf_5_0_0_core_clk`` at (53.1, 150.1 um) and ``clkbuf_2_1__f_core_clk``
for VSS, at the east end of the rows in the channel between the lower row's
first two SRAM pairs. That is the same open rail end as the SRAM buffer had,
now taken by the tree builder's trunk buffers. Every channel beside an SRAM
has this weakness, and a grid that puts a strap pair at each channel end would
remove it. The reset register is the second: it stands 70 um from
``core_rst_n`` among its loads, so the path from the pin has 9.2 ps of setup
at SS and hold repair stops at 0.0 ps at FF.

pr10: the reset register at its pin (stopped)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

pr10 placed ``rst_n`` 2 um from ``core_rst_n`` after the timing-driven
placement, so that its input path is short at both corners. Placement gave
+13.9 ps at SS and kept the register at the pin. The new placement gave the
tree builder another tree, and the skid registers stood up to +69.2 ps after
it. The rebalancing step found no fitting buffer net within 30 um of them in
the north band, where the other registers hang behind clock gates, and moved
one, ``u_wd_queue.skid_shown``, to -52.9 ps. The run was stopped at global
routing. The rebalancing therefore holds only where the tree gives it a net
near the mean, and the placement change was not kept.
