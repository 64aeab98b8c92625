Partition sign-off
==================

Two full sign-off runs judged the partition: one on the layout of pr5
(866fdb4) and one on the layout of pr7 (41c0f43). The second also had the
testbench that judges nothing before reset has acted.

=============  =========================================  ===========================================
Check          pr5                                        pr7
=============  =========================================  ===========================================
bench          13 of 14 (latency 21 cycles)               14 of 14
coverage       error (latency run fails)                  3 of 3
gatesim        0 of 22 (MAC model judged before reset)    22 of 22
mutants        error (latency run fails)                  25 of 30, needs 26; with the testbench of
                                                          ded0d8c 27 of 30 and 19 of 20
                                                          (``--only mutants``)
rtl            pass                                       error, the RTL read ran out of memory
                                                          beside another sign-off run; 6 of 6 when
                                                          run alone (``--only rtl``)
slack          setup -0.4 ps at SS, hold -4.2 ps at FF    setup met; hold -2.2 ps at FF, 4 endpoints
               (``csr_node_id`` to ``u_decode``)          (``csr_addr`` to ``u_commit.read_addr``)
electrical     63 scan inputs over the slew limit, 21     13 of 13
               inputs without a buffer
lvs, drc       pass                                       pass
ir             pass                                       VDD 0.87%, VSS 0.89% (limit 1%)
sdc, clocks,   not reached (run stopped)                  error: the timing audit had not finished
constrained,                                              after its 60-minute time-out
exceptions
=============  =========================================  ===========================================

pr7 in the sign-off's words::

    PASS  placement    4 of 4 items passed
    PASS  structure    7 of 7 items passed
    PASS  bench        14 of 14 items passed
    PASS  coverage     3 of 3 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  electrical   13 of 13 items passed
    FAIL  slack        34 of 36 items passed
            fail hold/func/FF: -0.002201 ns (at least 0), csr_addr[1] to
              u_commit.read_addr[1]$_DFF_P_/D; 4 of 49343 endpoints miss
    PASS  gatesim      22 of 22 items passed
    PASS  drc          3 of 3 items passed
    FAIL  mutants      1 of 2 items passed
            fail all: 83.333 % (at least 85), 25 of 30 caught
    PASS  ir           2 of 2 items passed

The fixes between the two runs are in the record Partition clock tree and
routing (pr6 and pr7). An ECO pass with a 12 ps hold margin, tried after pr7,
added 3,560 hold cells and left the failing register-port path at +3.5 ps in
the flow's own timing, because a longer input path there costs the setup
that the port budget leaves. It was taken back.

Timing audit of the routed partition
------------------------------------

``signoff run signoff/txd_port.toml --only sdc,clocks,constrained,exceptions``
on the pr7 layout as rebuilt by the scripts of 0b85745 (same flow figures as
pr7), in a run of its own with the time-out tripled (``patience = 3``). It
finished in 5,680 s::

    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
            note: timed by set_max_delay alone, with no port budget:
              ft_in[0], ft_in[100] and 1062 more
    OPEN  clocks       8 of 10 items passed
            fail port_skew/func/SS/core_clk: 0.060509 ns (at most 0.034),
              u_wd_queue.skid_shown$_SDFF_PP0_/CLK at 0.3463, mean 0.2858;
              6 of 6740 port registers over
            fail port_skew/func/TT/core_clk: 0.043395 ns (at most 0.034)
    OPEN  sdc          18 of 20 items passed
            fail driver/func: core_clk: no set_driving_cell for both edges
            fail driver/shift: the same
    figures: timed_endpoints=1.017e+05 exceptions=8 excepted_endpoints=2144

The two rows that had held exceptions and constrained open are removed.
The clock paths of the six late port registers are not yet examined. The SDC
leaves ``core_clk`` without a driving cell, which the timing views once
needed and no longer do. Both wait for the partition's next layout, which
the top's views then follow.

Sign-off of pr9
---------------

The layout of pr9 was rebuilt from the scripts of 2d045d8 (``make final
B=txd_port`` at 4 threads) and came out as before: the flow's extraction
gives setup +1.3 ps at SS and hold +21.0 ps at SS and 0.0 ps at FF, as in
pr9. ``signoff run signoff/txd_port.toml -j 4 --record --out
build/signoff/txd_port`` then ran to its end in 5,286 s and wrote the
partition's figures to ``runs/signoff.csv``. Two earlier tries ended
early: one had no GDS, because ``make views`` builds the views without it,
and one was killed by the kernel when other runs' equivalence proofs took
the machine's memory.

=============  ==============  ===================================================
Check          Result          Figures and notes
=============  ==============  ===================================================
lock           2 of 2
design         14 of 14
size           2 of 2
structure      7 of 7          one unread input listed (``scan_mode``)
placement      4 of 4
crossings      2 of 2          shift mode only shifts the chains, not searched
grid           7 of 7
lvs            7 of 7          no device extraction on ASAP7; SRAMs as LEF pins
equiv          6 of 6          with ``scan_en`` at 0
macros         7 of 7
parasitics     3 of 3
electrical     13 of 13
corners        11 of 11
slack          36 of 36        setup +0.5 ps at SS (``csr_req`` into
                               ``u_commit.read_req``), hold +2.2 ps at FF and
                               +11.4 ps at TT (``core_rst_n`` into ``rst_n``)
rtl            6 of 6          with ``scan_en`` at 0
ir             2 of 2          VDD 1.00% (7.0 mV), VSS 0.94% (6.6 mV), limit 1%
drc            3 of 3          63 of 312 windows drawn by the deck; 40,736
                               markers in 12 rules that stock blocks break too,
                               not judged
gatesim        24 of 24
routing        6 of 6
coverage       3 of 3
bench          15 of 15        tested through the top's bench, all four copies
power          3 of 3          195.3 mW, without glitch power
exceptions     3 of 3
constrained    19 of 19        1,064 feedthrough inputs timed by
                               ``set_max_delay`` alone
clocks         10 of 11        port skew 19.2 ps at SS, 15.9 ps at TT, 13.9 ps
                               at FF (limit 34 ps), 0 of 6,740 port registers
                               over; the 11th item is the pending row, under
                               which nothing fails
sdc            20 of 21        ``core_clk``'s driving cell holds; the 21st item
                               is the pending row, under which nothing fails
mutants        2 of 2          27 of 30 and 19 of 20 caught; survivors 5, 22,
                               24 and 98 (run record Bench meetings and mutants)
record         0 of 1          the pending row, under which nothing fails;
                               21 figures written
=============  ==============  ===================================================

The verdict was SIGNOFF FAIL on clocks, sdc and record alone, each on a
pending row that no longer covered a miss. The rows were removed.

Second run of pr9
-----------------

``signoff run signoff/txd_port.toml -j 4 --record --out
build/signoff/txd_port_pass`` on the same layout, with the register port
changes of e77ff67 and the testbench of 7757cd2, which the partition's
bench runs through the top, ended in 4,108 s::

    FAIL  ir           1 of 2 items passed
            fail drop/VDD: 1 % (at most 1), 7 mV at clkbuf_2_0__f_core_clk (53.136, 150.12)
    PASS  clocks       10 of 10 items passed
    PASS  sdc          20 of 20 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF FAIL txd_port (not signed off): 27 passed; failed: ir

Every other check passed as in the first run, and mutants caught 28 of 30
(3 set aside by rule) and 19 of 20. The workload's activity moved with the
register port's timing after reset (993 words per 1,000 cycles, power
window 7,271 to 8,631 ns), and the VDD drop at the clock trunk buffer
beside the SRAM at the open end of a channel's rows went from 6.997 to
7.000 mV, exactly the 1% limit, which the check does not pass. The
partition's layout did not change, so the margin there was already zero.
The cause is the one in the run record Partition clock tree and routing,
section pr9: the trunk buffers stand at the open end of the rails in the
channel between the lower row's first two SRAM pairs, where no strap pair
ends the channel. No layout change was made, because the top's four
placements take pr9's views.
