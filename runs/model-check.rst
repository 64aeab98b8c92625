Timing models against flat timing
=================================

``scripts/model_check.tcl`` compares a level's timing model with flat timing
of its routed layout. Both sessions read the level's SDC with the port delays
counted from the clock source and without the drivers. The first runs used the
SDC whole and showed that the bounds set with ``-ignore_clock_latency``
cannot be compared: on ``scan_in[0]`` in ``func`` the flat slack was 2,498 ps
and the model's 2,754 ps, because the model folds the partition's 256 ps of
clock latency into its setup arc and the bound then starts at the clock pin.
With those bounds left out of both sessions the two agree to 0.01 ps there, so
the check leaves them out and the integration guide names them as a limit of
the model.

Partition, pr8
--------------

The views and the layout are those of pr8 (68ec01a). Each session took about
6 seconds at four threads. The figures are the largest difference in each
group, model slack less flat slack, in ps::

    model_check: group               ports  timed   setup ps    hold ps  worst ports
    model_check: queue outputs         900    900       -6.9       -0.4  wd_last, ra_data[120]
    model_check: clock core_clk, 23983 registers: largest insertion 285.1 ps against
      the flat mean 285.1 ps, smallest 215.6 ps against the flat earliest 215.6 ps
      without derates
    model_check: FAIL, txd_port in func at SS: 1 failed, over 5 ps or unmatched

==========================  ===========  ===========
Figure                      SS           FF
==========================  ===========  ===========
worst group but one         0.8 ps       0.9 ps
``wd_last`` setup           -6.9 ps      -0.9 ps
clock insertion             0.0 ps       0.0 ps
verdict                     FAIL         PASS
==========================  ===========  ===========

The model reads ``wd_last`` 6.9 ps later than flat timing at SS. Its path
runs from one flop through a buffer into two inputs of the same gates, and
flat timing reads it 5.4 ps faster when such inputs are timed one by one
(-214.4 ps against -219.8 ps), so the model's arc likely takes another
choice there. The model marks ``wd_last`` as behind such inputs, but it marks
923 other outputs so too, which agree within 1 ps. The model is pessimistic
on this pin, and the cause is not settled. The smallest clock tree
path is written without derates (215.6 ps against 204.8 ps with them), and
the check compares it so.

A trial with the SDC's ``BUFx4_ASAP7_75t_L`` driver kept on every input in
both sessions, which is not part of the check, read every group within 2.7 ps
but two: ``wd_last`` at 8.7 ps at SS and the feedthrough at 15.4 ps for setup
and 12.4 ps for hold at SS (8.4 and 7.2 ps at FF). The feedthrough's 150 um of
wire inside the partition is a lumped pin load in the model, so a driver is
timed into it with less resistance than it sees in the layout.

The case, one late arc of ``credit`` made 20 ps slower, failed as it should::

    model_check: credit setup differs by -21.6 ps at credit

Top, tr16
---------

The top is the route of tr16 (scripts of 15a67d9), finished by the final
stage in the hand-off build: setup -222.3 ps at SS and hold -18.9 ps at SS
and -7.2 ps at FF in the flow's extraction, with the router's 16,305
violations left in. Its extraction leaves 684 drivers without parasitics,
among them the 32 SerDes lanes, and the model was
written from the same extraction, so both sessions see the same nets bare.
Each view took about 30 seconds, and each check about 80 seconds, most of it
the flat session of 488,520 cells::

    model_check: group               ports  timed   setup ps    hold ps  worst ports
    model_check: fabric readies          3      3        0.0       -0.1  fab_wd_ready, fab_ra_ready
    model_check: fabric outputs        907    907       -1.4       -0.7  fab_ra_data[253], fab_ra_data[214]
    model_check: register port          84     84       -0.5       -0.1  reg_rdata[11], reg_rdata[25]
    model_check: resets                  2      2        0.0        0.0  core_rst_n, mgmt_rst_n
    model_check: scan                   80     78       -5.7        3.1  scan_out[15], scan_out[8]
    model_check: clock core_clk, 17633 registers: largest insertion 566.6 ps against
      the flat mean 566.6 ps, smallest 454.0 ps against the flat earliest 454.0 ps
      without derates
    model_check: FAIL, zofingen_txd in func at SS: 1 failed, over 5 ps or unmatched

==========================  ===========  ===========  ===========  ===========
Group                       func SS      func FF      shift SS     shift FF
==========================  ===========  ===========  ===========  ===========
fabric readies              0.0 / -0.1   0.0 / -0.0   0.0 / -0.0   0.0 / -0.0
fabric outputs              -1.4 / -0.7  -0.9 / -0.4  -1.4 / -0.7  -0.8 / -0.4
register port               -0.5 / -0.1  -0.3 / -0.1  -0.5 / -0.1  -0.3 / -0.1
resets                      0.0 / 0.0    0.0 / 0.0    0.0 / 0.0    0.0 / 0.0
scan                        -5.7 / 3.1   -3.3 / -1.8  -5.7 / 3.1   -3.3 / -1.8
clocks                      0.0          0.0          0.0          0.0
verdict                     FAIL         PASS         FAIL         PASS
==========================  ===========  ===========  ===========  ===========

Setup and hold, in ps, model slack less flat slack. The scan chains are the
only group whose paths run through a partition. There the top's model takes
the partition's view at the slews and loads that the top's wires give its
pins, and flat timing takes the partition's netlist, so the view's own error
at those slews adds to the model's: 5.7 ps late at ``scan_out[15]`` at SS. At
FF it is 3.3 ps. The model's ``core_clk`` insertion is 566.6 ps at SS and
344.8 ps at FF, the mean of the top's own 17,633 registers; ``mgmt_clk``'s is
67.6 ps and 42.1 ps.

The case, one late arc of ``reg_ack`` made 20 ps slower, failed as it
should::

    model_check: register port setup differs by -21.4 ps at reg_ack

A trial before tr16 was routed, on an earlier clock-tree stage of the top
with the top's wires left ideal in both sessions, had read the scan chains 12.1 ps apart and every other group within
0.4 ps.
