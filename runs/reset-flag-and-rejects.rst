Core-reset flag and rejected frames
===================================

Three faults of the RTL broke rules of the specification and the interface
on legal input. Two were in the register port's core-reset flag, one in the
request queues. Each has a probe run in ``tb/runs.txt`` that fails on the RTL
before its mend and passes after it, and both levels were laid out again
with the mends (pr11 and tr23).

Second close core reset
-----------------------

The front end held its clear request until it saw the flag fall, so the
core side still saw the request for several cycles after it had cleared the
flag. A second core reset in that window set the flag, and the old request
cleared it as soon as the reset ended. The clear is now a four-phase
handshake (6494b2a): the core side clears the flag once a request and
acknowledges it through a new synchronizer, ``u_cleared_sync``, and keeps
the acknowledge through a core reset until the request falls. The front end
raises no new request until the acknowledge has fallen. The new crossing is
declared in ``signoff/zofingen_txd.toml``. ``probe_second_reset`` before and
after::

    MISMATCH second core reset: 43 of 612 writes broke a rule, first reg_err, yet
    NODE_ID reads 254 (write 4.08 ns from the fall of a 2.04 ns reset 15.64 ns
    after the first)
    PASS test=probe_second_reset,seed=17  second_reset_writes 612
      second_reset_overlapped 117 second_reset_faults 0

Core reset in the settling cycles
---------------------------------

After a management reset the front end asked for the clear in its four
settling cycles without looking at ``reg_req``, so a core reset's flag that
crossed then was cleared before the waiting request reached the idle state.
No clear is asked for while settling (6494b2a). A request held through a
management reset could still miss the flag, because the reset withdrew a
clear request that the core side had not yet seen fall and acted on at the
end of its own reset. The front end now records whether such a held request
met the flag and refuses it then (d72ab1b). Three mends on the core side
were measured and dropped, because each missed the case or the 2-cycle bound
after an idle edge (commit message of d72ab1b). ``probe_settle_reset``
before and after::

    MISMATCH core reset in mgmt settling: 117 of 420 writes broke a rule, first no
    reg_err, though core_rst_n fell 9.75 mgmt cycles before reg_ack
    PASS test=probe_settle_reset,seed=18  settle_reset_writes 420
      settle_reset_overlapped 174 settle_reset_faults 0

A harness outside the repository (reg_port behind the top's reset
synchronizers) gave:

==========================================================  ============  ============
Case                                                        ed37632       d72ab1b
==========================================================  ============  ============
second reset 1 to 60 ns after the first, 15,879 writes      283 / 85      0 / 0
core reset around a management reset's end, 16,170 writes   5,453         0
request held through a management reset, 95,435 overlapped  62,828        0
latest access after the later reset end that met the flag   4 cycles      7 cycles
latest back-to-back read that met the flag                  4.3 cycles    6.3 cycles
==========================================================  ============  ============

The first row counts writes that ended with ``reg_err`` but changed
``NODE_ID``, and writes made after the reset that overlapped them. The
others count accesses made after the core reset without ``reg_err``. The
flag now waits through a management reset, so the interface's 12-cycle bound
counts from the later of the two resets' ends.

Rejected frames
---------------

A queue's read side skipped a rejected frame only once it had sent every
entry before it and its output register was empty, then dropped the frame
one row segment every two cycles while it loaded nothing. The commits behind
it waited, the commit FIFO or the occupancy passed its limit, and the input
stalled. Each entry now gets an accepted or rejected flag as it loads into
the output register, a rejected one is freed the next cycle while the next
entry loads, and the accepts behind a reject retire at once (d90a5fb). The
change is the same in all three queues. ``probe_reject_rate`` on port 0,
words per 1,000 cycles:

=========================================  =======  =======
Case                                       ed37632  df27dad
=========================================  =======  =======
every tenth one-word write frame twice     646      999
3% of one-word write frames twice          871      999
throughput mix, every frame twice          735      994
=========================================  =======  =======

At the partition's pins, with the window answering 5 cycles after each
request, a harness outside the repository gave 645 and 1,000 with 10% of
one-word write frames rejected, and 770 and 994 for the throughput mix with
half its frames rejected.

Layouts
-------

Both levels were laid out again from df27dad with the flow of tr21, the
partition's grid now with a VDD and VSS strap pair beside each edge of the
SRAM channels (c95a554). Flow figures after the ECO (flow extraction):

======  ===============  ===============  ===============  ===========  ========
Run     Setup SS (ps)    Hold SS (ps)     Hold FF (ps)     Router DRC   Kept
======  ===============  ===============  ===============  ===========  ========
pr9     +1.3             +21.0            0.0              0            before
pr11    +2.5             +16.1            +2.0             0            yes
pr12    -2.8             +16.4            +4.4             0            no
tr21    -73.4            -9.5             -1.7             4            before
tr23    -87.7            -4.1             -9.0             4            yes
======  ===============  ===============  ===============  ===========  ========

pr12 marked every port net between a pin and its port buffer as not to be
touched after placement, because setup repair had rebuilt the logic behind
``wd_ready``'s buffer in pr11, and added a delay cell in front of each
endpoint that hold repair left inside its margin. It kept the buffers, but
the three endpoints left had only 14 to 23 ps of setup, so no cell went in,
and setup read -2.8 ps at SS at a write-data queue clock gate. It was not
kept. tr23 takes pr11's views, and its four router violations stand at the
lower window banks' top pins as on tr21.

Sign-off
--------

``signoff run signoff/txd_port.toml --record`` on pr11 ran every check in
4,832 s and ended SIGNOFF FAIL::

    PASS  lock, size, design, structure, grid, placement, crossings, equiv,
          lvs, coverage, macros, bench (15 of 15), parasitics, corners, rtl,
          power, routing, gatesim (24 of 24), drc, exceptions, constrained,
          clocks, sdc, mutants (27 of 30, 19 of 20), goals
    FAIL  ir           drop/VDD 0.516%, drop/VSS 0.531% (limit 1%); failed
                       only on the pending row of pr9, now removed
    FAIL  slack        34 of 36: hold/func/FF and hold/shift/FF -1.0 ps,
                       win_req_ready to u_commit.skid_valid, 1 of 49,095
    FAIL  electrical   12 of 13: port_buffers, wd_ready meets logic with no
                       buffer

The VDD drop fell from 1.0000% on pr9 to 0.52%, with its worst point now
at an SRAM's supply pin rather than at an open rail end. Setup is +3.9 ps
at SS, and the port registers lie within 30.6 ps of their mean at SS (limit
34 ps). The two misses are listed in ``signoff/pending``.

``signoff run signoff/zofingen_txd.toml --record`` on tr23, with the
partition's views and GDS of pr11, ran every check in 6,020 s and
ended SIGNOFF FAIL::

    PASS  lock, size, structure, design, bench (16 of 16), equiv, rtl,
          coverage, gatesim (24 of 24), grid, placement, mutants (27 of 30,
          17 of 20), crossings, macros, power, corners, exceptions,
          constrained, clocks, sdc, goals
    OPEN  slack        29 of 36: setup/func/SS -91.5 ps, fab_wh_ready to
                       u_merge_wh.g_offer[0].u_offer_gate, 303 of 38,172;
                       hold -21.3 ps at SS, -15.9 ps at TT, -15.1 ps at FF,
                       u_station1.port_data[509] to the SI pin of
                       u_merge_wd.gen_input[1].gen_slot[0].data_q[35]
    OPEN  electrical   11 of 13: slew on 4 pins at SS, worst 0.3385 ns
    OPEN  parasitics   0 of 3: the 32 SerDes lanes
    OPEN  lvs          6 of 7: 1 short, VSS to _022952_ on M4
    OPEN  ir           drop/VDD 4.64%, drop/VSS 4.90% at u_port3 (limit 2%)
    FAIL  drc          3 of 4: the deck's rules pass on 415 of 2,072
                       windows; failed only on the pending row of tr13,
                       now removed
    OPEN  routing      4 of 7: the router's 4 violations on M4 at the
                       lower window banks' top pins, one a short
    OPEN  levels       txd_port's complete run ends SIGNOFF FAIL

Against tr21 (``--only`` runs), setup at SS moves from -63.5 to -91.5 ps and
hold at SS from -6.9 to -21.3 ps. The MAC's receive words into the
stations now hold, and the worst hold is one scan hop from station 1 into
the write-data merge, which the early station clock makes short. The IR
figure differs in kind: this run draws each partition's 194.6 mW, taken
from its complete run, at one node at the partition's centre, and tr21's
drew almost no partition current. At the MAC's pins the drop is 3.17% on
VDD, as on tr21.

Not run or not closed
---------------------

The top's timing, drop, clock insertion and skew were not closed in this
round, which laid out the mends without other changes to the flow. The
partition's two small misses were tried once more (pr12), without a run
that met every check. The latency run's stage-table check was seen to fail
on other seeds than its own, before these mends as after (README, open
items).
