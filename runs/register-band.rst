Register path through the band
==============================

Review finding N1 counts 207 to 233 usable horizontal tracks in the channel
over the MAC for 283 crossing wires. Commit 8c3b1b5 takes the relay requests
of partitions 2 and 3 (15 wires) and the east answer bus (33 wires) out of
the channel. They now pass ``g_band_stage[0]`` to ``g_band_stage[2]`` along
the fabric band, three plain registers each way, placed as the
specification's Floorplan section gives. The window's register access stays
over the MAC, because both window copies take it from one port of the table
in the same cycle.

Runs s3 and s4 synthesize the top before (df5f7f3) and after (8c3b1b5) the
change with ``make synth B=zofingen_txd THREADS=4``, with ideal clocks and
no wires. The worst paths of both runs lie inside window pair 0, whose RTL
did not change, and their slack moves with the synthesis of that logic
alone.

==========================================  ===============  ===============
Figure at SS                                s3               s4
==========================================  ===============  ===============
cells, registers                            42,861, 17,213   43,053, 17,357
worst slack, ideal wires                    -145.9 ps        -71.9 ps
total negative slack, ideal wires           -34.8 ns         -48.2 ns
estimate with layout                        38 ps short      25 ps short
paths into the band stages, setup           none             +481.7 ps
paths out of the band stages, setup         none             +536.4 ps
between band stages, setup                  none             +545.3 ps
band stages, hold                           none             +50.8 ps
==========================================  ===============  ===============

The worst path into a stage runs from ``u_regs.core_addr[2]`` through its
fan-out inverter to ``g_band_stage[0].addr_q[2]``::

    g_band_stage[0].addr_q[2]$_DFF_P_/D   625.4 required   143.7 actual   481.7 (MET)
    u_regs.east_ack_q$_DFF_P_/D            630.1 required    93.7 actual   536.4 (MET)

The stage figures come from static timing of the s4 netlist with the top's
SDC and the SS libraries. They leave out the wires, so each hop still has
to meet its budget of 330 um (specification, section Floorplan) in a layout.

With the change the testbench passes all 11 runs, with the latency at 18
cycles and the workload 59 cycles longer (14,549 against 14,490), because
its counter reads of ports 2 and 3 wait six cycles more. Sign-off's design,
bench and coverage checks pass (lines 99.7%, branches 99.4%), and so do its
mutants, with 26 of 30 and 17 of 20 caught. The seven survivors lie in the
window rule, the partitions and the header merge, none in the band path,
and sign-off could not try them for equivalence because its proof ran out
of memory.

Not checked: gate-level simulation, equivalence and any layout. No
placement script holds the band stages in the band yet.
