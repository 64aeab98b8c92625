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

Window bank command (s5, s6)
----------------------------

After routing, the top's largest setup class is the window pairs' own logic
into their banks: -100.9 ps at SS in the flow's extraction of tr18, on the
path from ``victim_pointer`` through the busy test and the victim's data to
``u_bank1`` ``wd_in``, and -221.7 ps in the sign-off timing of tr17, from
``slot_row`` to a bank's ``ce_in``. The banks' clock pins stand about 95 ps
ahead of the launching flops, so every path into a bank loses that much.

The grant stage now ends in command registers, which alone drive the bank
pins, and the banks sample them on the falling clock edge, half way through
the read stage. Their data pass one select into a register at the end of
that stage, so the round trip keeps its three cycles and the latency stays
at 18. The half cycle before the falling edge is the slack that the read
stage had to spare, because the bank's data leave 218 ps after its clock
edge (its Liberty view) and pass only a select before the decide register.
Further changes take load off the grant and decide stages:

- The decide stage registers its new row once, and the slot takes it a cycle
  later (write-back), so the window rule drives one register and not all
  eight slots. The victim therefore skips three stages instead of two.
- The victim is chosen a cycle ahead with its row and dirty bit, and a
  second choice stands in when the first has just entered the read stage.
- The decide stage takes its entry from the previous result, the bank or
  the cache through one select held in registers, and the result has a copy
  of its own for that select.
- The location bits are written from the evicted row decoded in halves and
  from a decoded sweep row that the pair keeps for itself.
- The fill of a miss has a register of its own.

Runs s5 and s6 synthesize the top before (a1fd3c2, RTL of 2d045d8) and
after the change (02075d1) with ``make synth B=zofingen_txd THREADS=2``,
with ideal clocks and no wires. The window's figures count the endpoints
under ``u_window`` in the synthesis's endpoint list::

    u_window.g_pair[0].u_pair.u_bank1.u_macro/addr_in[4], slack -42.0349, from ...location_row[5]   (s5)
    u_window.g_pair[0].u_pair.u_bank1.u_macro/addr_in[...], slack 144.1441, from ...command_addr[15] (s6)

=============================================  =================  =================
Figure at SS                                   s5                 s6
=============================================  =================  =================
cells, registers                               44,924, 17,727     45,632, 18,593
worst slack of the top, ideal wires            -112.2 ps          -78.4 ps
total negative slack of the top                -26.9 ns           -11.1 ns
estimate with layout                           22 ps short        27 ps short
window endpoints under +80 ps                  2,594 of 4,010     1,055 of 4,876
window's worst slack                           -44.2 ps           -78.4 ps
bank enable, write enable and address pins     -42.0 ps           +144.1 ps
bank write data pins                           -6.3 ps            +108.3 ps
bank read data into the decide registers       not taken          +13.3 ps
grant stage into the read stage and commands   -44.2 ps           -78.4 ps
decide stage into the cache or its result      -39.0 ps           -44.0 ps
decide stage into the verdict registers        +16.9 ps           -15.2 ps
location bits                                  -29.5 ps           +89.0 ps
=============================================  =================  =================

The bank pins now start at a register and have half a cycle, which layout
can spend on the banks' early clocks. The grant stage still misses: its
worst paths run from a requester's row through the cache lookup, or from the
arbiter through the one-hot grant, into the bank write enable and the
location update (``command_we``, ``location_bank``, ``location_value``),
``command_addr`` and ``read_slot``. The decide stage's loop through the
window rule misses by 44.0 ps, and its verdict by 15.2 ps, where s5 had
16.9 ps to spare. Neither stage reaches the +80 ps that wires and skew take
after layout. The bank data reach the decide stage's register
13.3 ps before the edge at synthesis, because only half a cycle is left
after the falling edge, and layout's 95 ps early bank clocks add to that.

The synthesis figures moved by up to 80 ps between runs after edits
elsewhere in the window (the victim's data moved from -31 to -112 ps and
back to -40 ps), so a difference of a few tens of picoseconds between two
runs shows little.

With the change the testbench passes its 12 runs, and the four probes fail
with their listed messages. The latency is 18 cycles (dense frames 34), the
workload 14,549 cycles and 995 words per 1,000 cycles, and the window-rate
run 1,000 and 1,775.

``signoff run signoff/zofingen_txd.toml --only
lock,design,bench,mutants,coverage -j 2`` on 02075d1 passes all five items
(SIGNOFF PARTIAL, since the other checks were left out):

====================  ==================================  ==================
Item                  02075d1                             734e7b6
====================  ==================================  ==================
bench                 16 of 16                            pass
coverage              lines 99.7%, branches 99.4%         99.7%, 99.4%
mutants, all          26 of 30                            27 of 30
mutants, control      17 of 20                            16 of 20
====================  ==================================  ==================

Four survivors were there before (11, 17, 90 and 95, run record Bench
meetings and mutants). The three new ones lie in the window pair. None was
proved equivalent by the sign-off, whose proofs did not decide, and the
reasons below come from reading the RTL:

=========  =====================================  ===================================================
Mutant     Change                                 Why no test catches it
=========  =====================================  ===================================================
25         ``read_bypass`` without ``read_hit``   A miss's slot is the victim, which never holds the
           (pair 1)                               decide stage's slot, so the term is redundant.
28         ``slot_dirty`` set on every slot but   Every valid slot becomes dirty, and evictions
           the one written back (pair 1)          write unchanged rows with the data that their bank
                                                  holds already. No output differs.
106        ``victim_pointer`` never moves         A miss then takes one of the four slots after a
           (pair 0)                               fixed place, still skipping the busy ones. A hit
                                                  and a miss take the same cycles, so only the
                                                  choice of slot changes.
=========  =====================================  ===================================================

Two hand-mutated copies of 02075d1, outside the repository, show that the
bench sees the new cache hazards. A read stage that takes the slot's row
without the pending write-back fails 10 of the 12 runs (``window``: a
``fab_ra`` request of tag 708 where 707 was due). A victim without the
second choice, which can evict the slot that has just entered the read
stage, fails ``window`` and ``window_rate`` (a request of tag 1030 where
1029 was due).

Not checked: any layout of this RTL, in particular clock tree synthesis with
the inverted bank clock and the half-cycle paths into and out of the banks,
gate-level simulation, equivalence (the pipeline changed) and the Murphi
pipeline model, which follows the pipeline as it was before this change.

Layout of the bank command (tr20)
---------------------------------

tr20 lays out the RTL of 02075d1 together with the register port changes of
e77ff67, with the top flow of tr19 before its ECO stage (24da24d) and a
clock tree step that gives each falling-edge bank an inverter of its own,
aimed 100 ps ahead of the registers' mean at its input. The banks' pins
then stood 37 to 48 ps ahead of the mean at SS. The router stopped at 124
violations. The flow's extraction gives::

    final: slow: setup WNS -125.3 TNS -26292.5, hold WNS -30.0 TNS -92.7
    final: fast: setup WNS 0.3 TNS 0.0, hold WNS -28.1 TNS -473.3

Failing setup endpoints by class at SS (906 in all):

=====================================================  ========  =========
Class                                                  Worst     Endpoints
=====================================================  ========  =========
window copy's arbiter into its port's second clock      -125.3    14
gate
window pair's own logic (decide stage into the result)  -96.1     621
window pair into its verdict registers                  -86.6     10
fabric ready inputs into the merges and offer gates     -78.2     35
=====================================================  ========  =========

Half a cycle was not enough on either side of the banks: the command from
``command_wdata`` to ``wd_in`` misses by 44.2 ps and the read data from
``rd_out`` into ``decide_bank_row`` by 42.2 ps, so no placement of the bank
clock closes both. The decide stage, from ``decide_bank_row`` through the
window rule into ``result_row``, misses by 96.1 ps.

==========================================  =============  =============
Figure at SS, flow extraction               tr18, 2d045d8  tr20, 02075d1
==========================================  =============  =============
setup WNS                                   -100.9 ps      -125.3 ps
setup TNS                                   -30.2 ns       -26.3 ns
hold WNS at SS / FF                         -20.1 / -13.4  -30.0 / -28.1
router violations                           2,932          124
==========================================  =============  =============

The router's gain comes from the flow of tr19, not from the RTL. The RTL of
the window went back to 2d045d8, with the register port changes kept, and
the inverter step of the clock tree went with it. The grant stage's lookup
and the decide stage's loop through the window rule remain the limits.
