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

Top
---

The current top RTL has no routed layout yet. A trial on the clock-tree stage
of its first layout attempt, with the top's wires left ideal in the model and
in the flat session alike, ran the top's path through the check in 24 seconds:
every group within 0.4 ps but the scan chains, 12.1 ps for setup at
``scan_out[23]`` and 9.7 ps for hold at ``scan_in[18]``. Both paths run
through a partition, whose view the top's model reads at the slews that the
top's wires give its pins, and through a clock gate at its input stage. The
top's figures on a routed layout are open.
