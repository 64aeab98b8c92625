Rejected runs of a whole queue ring
===================================

A run of rejected frames with no accepted frame between them forms one skip
region in each queue that it has entries in. The read side drops the
region's entries one a cycle while later rejects extend its end, so the
region can grow past the ring (768 read slots, 512 header slots or 128 data
rows). When its length was a whole number of rings, its end equalled its
start, and in the cycle in which the read side reached the end the start
compare still held. The entry behind the region was dropped as well. An
accepted request was then lost, and where that entry was not yet committed,
later requests left before their frame's verdict. The mend (d0f2309)
compares the start only until the read side has entered the region.

Bench
-----

The window run (seed 4) now ends with 20 cases on port 3. Each sends a run
of frames once and drains, then replays it, so that the window rejects every
copy as a duplicate, and sends eight new frames behind it. Runs fill one
ring of a queue, are one frame shorter or longer, or fill two rings:

========  ==========================================  ======================  ===========
Cases     Frames of the run                           Lead frame              Stream held
========  ==========================================  ======================  ===========
0 to 3    one word, three reads (128 a ring)          none                    none
4 to 7    one word, one read (384 a ring)             eight reads             ``fab_ra``
8 to 11   one word, one 8-byte write (256 a ring)     eight 128-byte writes   ``fab_wh``
12 to 15  one word, one 8-byte write (128 a ring)     eight 128-byte writes   ``fab_wd``
16 to 19  two words, one 72-byte write (64 a ring)    eight 128-byte writes   ``fab_wd``
========  ==========================================  ======================  ===========

The held stream is released 30 cycles after the lead frame's first offer,
which keeps the queue's read side behind the run while it grows. The lead
must carry more than the top holds between a partition's queue and the
pins. On af7bdee, case 5 passed with a lead of three reads and failed with
four, case 9 passed with five 8-byte writes and failed with six, and case 13
passed with one 128-byte write (the lead of the fault's report at the
partition's pins), one 256-byte write or five 8-byte writes, and failed with
three 128-byte writes. Eight requests leave a margin. ``+ring_case=N`` runs
case N alone.

The new probe run ``probe_reject_lap`` (seed 20) runs the same 20 cases,
then 72 phases of 2,000 to 20,000 cycles. Each phase draws one to four
ports, a frame shape for each port (the bench's feeds, the one-word frames
above, or a new shape for every frame), 0 to 100% duplicates of the port's
earlier frames, and for 0 or 1 to 8% of the frames one of the malformed
run's 28 cases (malformed and erroring frames, stray words and the largest
legal frame). It also draws a ready share of 40 to 100% for each stream and
holds of 20 to 60 cycles, and each phase ends with a drain.
``+phases_only`` leaves out the 20 cases.

Results
-------

``tb/run.sh`` on af7bdee with this bench, then with the branch rebased on
main, whose RTL differs from af7bdee only by the mend of d0f2309:

::

    FAIL test=window,seed=4              897 ms  [8934.18 ns] MISMATCH fab_ra port 3: got tag
         1728 request 1 opcode 1 (command 6506c0018ed40001 ...), expected tag 1728 request 0
    FAIL test=probe_reject_lap,seed=20    187 ms  [1646.62 ns] MISMATCH fab_ra port 3: got tag
         264 request 1 ..., expected tag 264 request 0 ...
    18 passed, 2 failed

    PASS test=window,seed=4             2148 ms
    PASS test=probe_reject_lap,seed=20  62323 ms
    all runs: 90035 ms
    20 passed, 0 failed

Every case run alone with ``+ring_case`` (window run, seed 4):

=====  ==========================================  ==================================================  =======
Case   Run                                         af7bdee, first mismatch                             d0f2309
=====  ==========================================  ==================================================  =======
0      127 three-read frames                       pass                                                pass
1      128 three-read frames                       ``fab_ra``: request 1 of the first new frame in     pass
                                                   place of request 0
2      129 three-read frames                       pass                                                pass
3      256 three-read frames                       as case 1                                           pass
4      383 one-read frames                         pass                                                pass
5      384 one-read frames                         ``fab_ra``: the second new frame's read in place    pass
                                                   of the first's
6      385 one-read frames                         pass                                                pass
7      768 one-read frames                         as case 5                                           pass
8      255 one-write frames, ``fab_wh`` held       pass                                                pass
9      256 one-write frames, ``fab_wh`` held       ``fab_wh``: the second new frame's header in        pass
                                                   place of the first's
10     257 one-write frames, ``fab_wh`` held       pass                                                pass
11     512 one-write frames, ``fab_wh`` held       as case 9                                           pass
12     127 one-write frames, ``fab_wd`` held       pass                                                pass
13     128 one-write frames, ``fab_wd`` held       ``fab_wd``: data of beat 0 of the first new         pass
                                                   frame differs
14     129 one-write frames, ``fab_wd`` held       pass                                                pass
15     256 one-write frames, ``fab_wd`` held       as case 9 (the header ring fails first)             pass
16     63 two-row write frames                     pass                                                pass
17     64 two-row write frames                     as case 13                                          pass
18     65 two-row write frames                     pass                                                pass
19     128 two-row write frames                    as case 13                                          pass
=====  ==========================================  ==================================================  =======

The random phases alone (``+phases_only``) on af7bdee stopped at a fault on
every seed tried. On d0f2309 the whole probe passed on each:

====  ===============================================================  ============================
Seed  af7bdee, phases only                                             d0f2309, whole probe
====  ===============================================================  ============================
20    phase 16, port 0 takes no word, 53 words waiting at the MAC      803,702 cycles, 62 s
21    phase 6, cycle 69,109, ``fab_wd`` port 1 beat 0 differs          859,802 cycles, 67 s
22    phase 22, cycle 232,855, ``fab_wd`` port 3 beat 0 differs        842,102 cycles, 66 s
23    phase 31, cycle 300,423, ``fab_wd`` port 1 beat 0 differs        790,802 cycles, 61 s
24    not run                                                          866,149 cycles, 67 s
====  ===============================================================  ============================

Seed 20's run moved 1,015,466 words. Of its 72 phases, 22 used one port, 13
two, 22 three and 15 four, and 16 sent only duplicates. Over the whole run,
the window rejected 256,076 frames and the local rules dropped 9,992. The
times of the twelve sign-off runs add up to 15.4 s (window 2.1 s, against
1.0 s before these cases).

Layout of both levels
---------------------

The mend changes only ``req_queue``, inside the partition, but the partition
is resynthesized (83,598 cells against 83,540 on pr11), its height follows the
netlist (235.98 um against 235.71 um) and its pins move, so both levels were
laid out again. No ECO script or metal patch of an earlier layout was
needed for this, so none is carried.

The first partition run (pr13a) stopped at global route with setup at
-83.2 ps at SS. The log showed two causes in the clock tree:

- Each SRAM clock pin took the feed net that measured best for it in one of
  four trials, but pins that picked the same net in different trials loaded
  it together. The mix came out at -57.9 to +90.7 ps from the registers'
  mean, later than any single trial, and hold repair then put 561 delay
  cells on the write-data SRAM inputs and gave back the setup just gained.
  The mix is now measured and its farthest pin moved to whichever of its
  nets measures best with the others in place (pr13b, -85.1 to +62.1 ps).
  That run still stopped, at -67.7 ps.
- The worst paths ran from the write-data queue's fetch position, 95 ps
  late on the tree, into the enables of the slot-buffer clock gates, which
  sit about 110 ps ahead of the leaves. Late registers in those enable cones
  now move to a tree net near the mean (78 of 217). After the tree's repair
  setup read +2.1 ps at SS (pr13a: -27.2 ps).

::

    cts: 217 launch registers of the slot-buffer gates, -39.2 to +77.7 ps from the mean at SS
    cts: pulled 78 of them, now -44.6 to +72.0 ps from the mean at SS
    eco: after, slow: setup WNS -5.4 TNS -12.2, hold WNS 30.2 TNS 0.0
    final: fast: setup WNS 86.7 TNS 0.0, hold WNS 11.6 TNS 0.0

The top took the views of pr13. Its first run (tr24) routed with 34 router
violations after its ECO and missed hold by 19.3 ps at SS. Its worst setup
path ran from a window location register 59 ps late into a bank address pin,
so registers in the fan-in of the bank inputs that lag the mean by more than
20 ps now move a level up the tree. Only 7 of 2,724 lagged that far at the
tree, so the lag builds up later and the step moves little. The run with it
(tr25) routes with the 4 violations of tr23, at the lower window banks' top
pins, and meets hold in the flow.

======================================  ========  ========  ========  ========
Flow figure (SS unless named)           pr11      pr13      tr23      tr25
======================================  ========  ========  ========  ========
setup WNS (ps)                          +2.5      -5.4      -87.7     -110.3
setup TNS (ns)                          0.0       -0.012    -8.2      -24.3
hold WNS at SS / FF (ps)                +16.1 /   +30.2 /   -4.1 /    +12.3 /
                                        +2.0      +11.6     -9.0      +0.4
router violations                       0         0         4         4
======================================  ========  ========  ========  ========

The partition's worst setup path is now ``rx_valid`` into an input-entry
clock gate, at the receive budget. The top's is the window pair's decide
stage (``read_hit`` to ``decide_row``), whose routed repair gained nothing
in three rounds ("the wires are crowded"). A further run (tr26) repaired
setup and hold on the global routes, which the flow leaves out by default,
with slew and load repair left out because it had not ended after 10
minutes. It took setup on the global routes from -167.9 to -123.3 ps, but
read -135.8 ps after detailed routing (tr25: -109.6 ps at the same point),
so it was stopped before its ECO and not kept.

Sign-off
--------

The top's complete run with ``--record`` on tr25 (f45ba77, 6,586 s) ends
SIGNOFF OPEN with 22 checks passed, among them bench (16 of 16 items),
mutants (27 of 30 and 17 of 20 caught, the survivors of tr23), coverage,
equivalence, gate-level simulation, DRC and the timing audit (sdc 21 of
21, clocks 16 of 16, constrained, exceptions):

::

    OPEN  slack        32 of 36 items passed
          fail setup/func/SS: -0.09226 ns, u_window.g_pair[0].u_pair.read_hit to
               u_window.g_pair[0].u_pair.decide_row[11]; 499 of 38172 endpoints miss
          fail min_period/func/SS: -0.002956 ns, u_port0/core_clk
          fail hold/func/FF: -0.000916 ns, u_station1.port_data[421] to u_port1/rx_data[421]
    OPEN  electrical   7 of 13 items passed   (slew on 20 pins at SS, 2 at TT and FF)
    OPEN  ir           drop/VDD 3.1644 %, drop/VSS 2.9616 % at u_mac (at most 2)
    OPEN  routing, lvs (the 4 router violations and 1 short of tr23), parasitics (32 SerDes nets)
    OPEN  levels       txd_port: no run of its own has judged this GDS
    SIGNOFF OPEN zofingen_txd (not signed off): 22 passed

The partition's complete run with ``--record`` on pr13 was started first,
and the top's run was started beside it after 60 minutes. The top's
mutant proofs took 18.6 GB at once, and the machine's memory ran out: the
partition's run was killed after 68 minutes, with 24 checks reported and
only its timing audit still running. It left no report, so the top's run
counted no partition current in its power and IR (160.2 mW in all, against
938.9 mW on tr23) and could not judge the levels. The partition's checks
that had reported:

::

    PASS  bench 15 of 15, coverage, mutants (28 of 30 and 20 of 20 caught),
          gatesim 24 of 24, equiv, rtl, lvs, drc, routing, ir, grid, power, corners ...
    FAIL  electrical   fail pending/*: nothing fails under the pending row txd_port:electrical
    OPEN  slack        fail setup/func/SS: -0.001 ns, u_wd_queue.fetch_row_up[0] to
                       u_wd_queue.g_buffer_row[1].g_buffer_slot[5].u_gate.u_icg/ENA

Its timing audit, run alone afterwards (``--only sdc,clocks,constrained,exceptions``):

::

    PASS  exceptions 3 of 3, constrained 19 of 19, sdc 20 of 20
    FAIL  clocks       6 of 10 items passed
          fail port_skew/func/SS/core_clk: 0.040276 ns (at most 0.034), u_wh_queue.skid_shown
          fail slew/func/TT: 79.935 ps (at most 60), u_wd_queue.flight_row[0]; 4 of 23843 pins over

The partition's complete run was then repeated alone with ``--record``
(b77384b, 3,515 s) and gave the same figures:

::

    OPEN  slack        35 of 36 items passed   (setup/func/SS -0.001 ns, as above)
    OPEN  clocks       6 of 10 items passed    (port skew and clock slew, as above)
    SIGNOFF OPEN txd_port (not signed off): 26 passed; open: slack, clocks

With that report in place, the top's levels check run alone (``--only
levels``) reads the partition's OPEN.

The project's own checks on tr25 with pr13:

==========================  ==============================================================
Check                       Result
==========================  ==============================================================
flat timing, SS             setup -97.2 ps, hold +7.9 ps, window bank inputs -71.0 ps on 62
                            pins, MAC paths met
flat timing, FF             setup +123.0 ps, hold -0.9 ps (station 1 into partition 1)
clock insertion             682.3 ps at SS, 433.2 ps at FF (limit 640 ps)
skew                        238.1 ps at SS, 152.0 ps at FF (limit 120 ps)
MAC IR                      3.16% on VDD, 2.96% on VSS (no partition current, see above)
model check, partition      within 1.1 ps at SS and 0.6 ps at FF, both modes
model check, top            scan chains 7.0 ps pessimistic at SS, the rest within 1.4 ps
==========================  ==============================================================

Not checked
-----------

That a queue's read side falls behind the run is not seen at the pins. The
hold cases depend on the lead outgrowing the top's buffering, so a deeper
merge at the top would let them pass without reaching the fault, and the
lead would have to grow with it. Case 15 fails at the header queue first,
because its 256 frames also fill the header ring, so cases 16 to 19 check
the data queue alone. On af7bdee, seed 20's phases end with a port that
takes no word and a drain that times out after 60,000 cycles, which names
no queue. Duplicates in the phases replay frames of their own
port, so no run crosses ports. The partition was not simulated at its own
pins. The top's complete run came before the partition's report
existed, so its IR drop counts no partition current.
