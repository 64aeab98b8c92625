Bench meetings and mutants
==========================

The run ``meetings`` (seed 12) was added to the bench as its twelfth sign-off
run, and four probe runs were added to the bench's own list. The sign-off's
mutants were then drawn at both levels with ``--only mutants -j 4``, first on
the bench of 9ca7072 and again on that of 8ef1976, with the RTL of 8149854.
The window's RTL has changed since, which moves the top's draw. The top's
mutants were drawn again on 734e7b6, and both levels on the bench of 7757cd2
with ``signoff run signoff/LEVEL.toml --only
lock,design,bench,mutants,coverage -j 2``, each run alone (output folders
``build/signoff/mut_top`` and ``build/signoff/mut_part``).

======================  ===========  ===========  ===========  ===========  =====
Level and draw          9ca7072      8ef1976      734e7b6      7757cd2      Bar
======================  ===========  ===========  ===========  ===========  =====
top, all modules        26 of 30     27 of 30     27 of 30     27 of 30     26
top, control logic      18 of 20     18 of 20     16 of 20     16 of 20     14
partition, all modules  27 of 30     27 of 30     not drawn    27 of 30     26
partition, control      19 of 20     19 of 20     not drawn    19 of 20     14
======================  ===========  ===========  ===========  ===========  =====

A hung run counts as caught. At 9ca7072 one partition mutant was caught by a
hang; at 8ef1976 a run fails on it. Both levels pass the item in the
sign-off's words::

    PASS  mutants      2 of 2 items passed, 1608 s     (top, 8ef1976)
    PASS  mutants      2 of 2 items passed, 819 s      (partition, 8ef1976)
    PASS  mutants      2 of 2 items passed, 1626 s     (top, 7757cd2, -j 2)
    PASS  mutants      2 of 2 items passed, 1311 s     (partition, 7757cd2, -j 2)

The bench of 7757cd2 gives the same figures as the bench before it. Its new
case reaches the one state in which partition mutant 24 changes its
signal, and the rest of this record gives the reason why each survivor
cannot be caught by a legal input.

Cause and fix at 8ef1976
------------------------

Mutant numbers in this section are those of the draw on the RTL of
8149854. The window changes renumbered the top's draw, so top mutant 25
below names another mutant than top mutant 25 further on.

The bench wrote the frame tag alone into the command's attr field, bits 40
to 63, so bits 57 to 63 never rose and a stuck bit of the ``fab_wh`` output
register survived (top mutant 25). The top byte of attr now carries the
tag's low byte, inverted in part, and the mutant is caught.

A window request of port 2 that is not reset survived (top mutant 90). The
``meetings`` run now resets while every port has checks of one entry waiting
at its pair and then requires the disabled entry to read zero. A hand copy in
which ``request_valid`` keeps its value through the reset fails there
(``WINDOW[970]`` reads ``00017494``). The drawn mutant still survives,
because it only removes the reset assignment: ``request_valid`` then clears
in the second reset cycle through ``request_ready``, and only a one-cycle
reset, below the specification's minimum of two, would show it.

Survivors on the current RTL
----------------------------

The partition's rows come from its complete sign-off run on layout pr11,
with the RTL of df27dad, in which no item was left unrun. Its mutants item
passes with 27 of 30 caught in the draw of all modules (2 set aside) and 19
of 20 in the control draw, where the sign-off proved mutant 107 equivalent.
The run as a whole fails on the ``ir``, ``slack`` and ``electrical`` items,
which this record does not cover. The change of the earlier survivor 98
(``!direct`` stuck at 1 in ``event_held``) is mutant 99 of this draw and is
caught by ``frame_order``. The top's rows come from its complete sign-off
run on layout tr23 with the same RTL. Its mutants item passes with 27 of 30
caught in the draw of all modules, where the sign-off proved mutant 9
equivalent, and 17 of 20 in the control draw. Its survivors are 11, 17, 26,
90, 95 and 105. Mutant 26 is the change that was 25 in the earlier draw,
and 109 is now caught by ``core_reset``. Each change is given as the
sign-off describes it.

The sign-off proved none of the survivors equivalent. At the top its proof
was killed (``yosys exited with -9``) while other sign-off runs shared the
machine's memory. The reasons come from the specification, from reading the
RTL and from the counts in section Reach of the survivors. Partition mutant
106 was also proved equivalent at the RTL by a scratch formal check outside
the repository, described in section Partition mutant 106.

=========  ==========================================  =====================================================
Mutant     Change                                      Why no legal input shows it
=========  ==========================================  =====================================================
top 11     ``start_scan.sv:224``, ``~packer_room``     ``packer_room`` is low only in the first cycle after
           stuck at 0 in ``full | ~packer_room``       a reset, when no word can be offered. The packer's
           (port 0)                                    FIFO never holds more than 4 of its 8 entries.
top 17     ``credit_ctrl.sv:21``, reset of             The second cycle of a legal reset loads the low
           ``started`` removed (port 1)                ``init_done``.
top 26     ``window_pair.sv:397``, ``read_hit`` stuck  The bypass then also serves a miss whose slot is the
           at 1 in ``read_bypass`` (pair 1)            decide stage's. A miss takes a victim that skips the
                                                       slots of the read and decide stages, so that slot is
                                                       never the decide stage's.
top 90     ``frame_commit.sv:228``, reset of           Cleared in the second reset cycle through
           ``request_valid`` removed (port 2)          ``request_ready``.
top 95     ``frame_commit.sv:298``, ``rsp_tag ==       Verdicts return in request order at the partition
           head_index`` stuck at 1 (port 1)            pins, and a waiting head sent its request before any
                                                       later record, so a verdict that arrives while the
                                                       head waits is the head's.
top 105    ``window_pair.sv:348``, ``fill != '0``      The victim pointer stays on its reset slot, so a
           stuck at 0 in ``victim_pointer`` (pair 0)   pair's cache uses 3 of its 8 slots. Three is the
                                                       least that the cache needs, and a hit and a miss
                                                       take the same three cycles, so no output differs.
part. 5    ``write_packer.sv:82``, bit 0 of the        See section Partition mutant 5.
           load of FIFO entry 3 during a pop stuck
           at 1
part. 22   ``write_packer.sv:82``, ``push`` stuck at   Entry 7 takes the arriving word during a pop only
           0 in the load of FIFO entry 7 during a      with all 8 entries held, and the FIFO never holds
           pop                                         more than 4.
part. 24   ``start_scan.sv:290``, bit 2 of             The inverted bit changes ``left_first != 0`` only at
           ``left_first`` inverted in                  0 and 4. At 4, two lanes take two starts either way.
           ``block_first``                             At 0 with a crossing last start, the word lies past
                                                       word 32 of an oversize frame, and the extra starts
                                                       that the mutant dispatches belong to a frame that is
                                                       dropped whole.
part. 106  ``req_queue.sv:826``, ``head_pos !=         An entry is loaded unflagged only at ``limit``, and
           limit`` stuck at 0 in ``queue_valid_next``  ``limit`` moves only with ``direct``,
           while an entry waits in the output          ``pop_accept`` or ``reject_apply``. The first two
           register (reads and atomics)                flag the entry in the same cycle and the third
                                                       drops it, so a waiting entry always sits at
                                                       ``limit`` and the term is 0 wherever it is read.
=========  ==========================================  =====================================================

The packer's FIFO has one entry for each accepted word that starts writes.
An entry leaves when the packer has emitted the rows of all its writes, and
the start buffer keeps a word until the packer no longer needs it. Every
entry but the oldest therefore stands for a different word of the four-word
start buffer. The oldest outlives its own word only while its last write
still has data in a later word. If that word starts writes of its own, the
write ends in it and emits its last row in the cycle in which the old word
retires, one cycle before a fifth word could be accepted. The FIFO therefore
holds at most 4 entries. Backpressure does not deepen it, because a held
queue stops the start buffer and the packer together.

Partition mutant 5
------------------

A copy of ``write_packer`` made by hand for this record, in which bit 0 of
entry 3 is set on every load, fails ``meetings`` (``fab_wd port 1: data of beat 0 of tag 129
request 16 differs``) and ``backpressure`` (``fab_wd port 2 ... tag 581
request 12``). The drawn mutant sits on the other side of the load. Entry 3
loads in two places: without a pop it takes the arriving word when 3
entries are held, and during a pop it takes either the arriving word, when 4
entries are held, or entry 4. The draw sets bit 0 of the value loaded
during a pop only (``{value[40:1], value[0] | mutant}`` on the pop branch of
the flattened netlist). The first place is reached 882 times in ``meetings`` and
238 times in ``backpressure``. The second needs a pop with 4 entries and
a word arriving, or 5 entries held, and neither happens, for the reason
given above. The hand copy is caught and the drawn mutant is not, because
they change different loads.

Partition mutant 106
--------------------

The output register of the read queue holds one entry. ``queue_valid``
offers it to the merge and ``queue_drop`` drops it. An entry that has
neither flag waits for its frame's commit. A load away from ``limit`` is
accepted or rejected at once, so a waiting entry was loaded at ``limit``,
and ``head_pos`` keeps that position until the entry retires. ``limit``
moves only on a commit. ``direct`` and ``pop_accept`` set ``queue_valid``
in the same cycle through their own terms, and ``reject_apply`` at
``head_pos == limit`` sets ``queue_drop``. The mutated term is therefore 0
in every cycle in which it decides ``queue_valid``, and the mutant changes
no register.

The claim was proved on a scratch copy of ``req_queue`` with the read
queue's parameters (6 macros, 2 lanes, entries of up to 4 slots) and the
assertions below, by k-induction in SymbiYosys with Yices. The copy computes
the mutated ``queue_valid_next`` beside the real one. After one reset
cycle every input is free, reset included, so the proof does not depend on
legal input. ``present`` and ``next_length``, which come from the slot
buffer, were made free inputs, and the macros and clock gates were cut out.
The model therefore allows more than the queue can do, and every register
left in the fan-in of the assertions is clocked by ``clk``.

=================  ==========================================================
Assertion          Holds in every reachable state
=================  ==========================================================
``valid_loaded``   ``queue_valid`` only with ``out_loaded``
``drop_loaded``    ``queue_drop`` only with ``out_loaded``
``empty_at_next``  ``head_pos == next_pos`` while the register is empty
``wait_at_limit``  ``head_pos == limit`` while a loaded entry has no flag
``same_next``      the mutated ``queue_valid_next`` equals the real one
=================  ==========================================================

::

    summary: engine_0 (smtbmc yices) returned pass for basecase
    summary: engine_0 (smtbmc yices) returned pass for induction
    summary: successful proof by k-induction.

The base case ran to 24 cycles and the induction closed in one step, in 2 s.
A control copy that drops ``direct`` from the same line fails ``same_next``
at cycle 2, and covers of a waiting entry that meets ``direct``,
``pop_accept`` or ``reject_apply`` are reached by cycle 5.

A hand copy of the RTL with the term stuck at 0 in the read queues, and
with a monitor in every queue, passes all 19 runs of ``tb/run.sh`` (the
twelve sign-off runs and the seven probes), and so does the real RTL. The
monitor counts the cycles in which a loaded entry waits unflagged and those
in which a stuck term would also change ``queue_valid``.

=================================  ====================  ====================
Queue, over the 12 sign-off runs   Cycles waiting        Cycles changed
and four ports                     unflagged
=================================  ====================  ====================
reads and atomics                  66,880                0
headers                            38,275                0
data                               30,314                0
=================================  ====================  ====================

The proof covers the RTL as the formal frontend reads it, not the
sign-off's mutated netlist, and that netlist of mutant 106 was not run by
hand. The proof's scripts are not part of the repository.

Reach of the survivors
----------------------

The counts come from a scratch copy of the RTL, outside the repository,
with monitors added to ``write_packer``, ``start_scan``, ``frame_commit``,
``window_pair`` and ``req_queue``, on the bench of 7757cd2. They are summed
over the four ports or pairs and the twelve sign-off runs.

=========  ====================================================  ==========
Mutant     State in which the mutant changes its signal          Cycles
=========  ====================================================  ==========
top 11     a word offered while ``packer_room`` is low           0
top 26     a miss in the read stage on the decide stage's slot   0 (hits:
                                                                 8,450)
top 95     a verdict for another record while the head waits     0
part. 5    a pop of the packer's FIFO with 4 entries and a       0
           word arriving, or with 5 entries or more
part. 22   the packer's FIFO with more than 4 entries            0 (most 4)
part. 24   ``left_first`` = 0 with a crossing last start, the    8
           next word missing and the word not the last
part. 24   ``left_first`` = 4 with the same conditions           144
=========  ====================================================  ==========

All eight cycles of partition mutant 24 at 0 come from the new case of the
``malformed`` run. The sign-off's mutated netlist of the
partition was also built with the bench of 7757cd2 and run by hand. Mutant
5 passes ``meetings`` and ``backpressure`` there, and mutant 24 passes
``malformed``.

The overlap probe
-----------------

``probe_overlap`` first swept resets from 0 to 27 core cycles after
``reg_req``. A hand copy of ``reg_port`` that raises ``reg_ack`` only after
the core side's answer has stood for three ``mgmt_clk`` cycles passed that
sweep, because its accesses had grown past 27 cycles. The sweep now runs
from 0 to 2 cycles past the measured ``reg_ack``, and the same copy fails.
The counts come from the simulator, which goes on after a failed check,
where Verilator stops at the first.

==================  ==========================  ================================
RTL                 Overlapping, without        First message
                    ``reg_err``
==================  ==========================  ================================
present             21 of 23, 4                 ID read ... fell 3.9 core cycles
                                                before reg_ack rose
hand copy           39 of 41, 5                 NODE_ID write ... fell 4.4 core
                                                cycles before reg_ack rose
==================  ==========================  ================================

The core-reset flag takes up to 4 ``mgmt_clk`` cycles to cross, so a reset
that falls shortly before ``reg_ack`` rises cannot show in that ``reg_ack``
with any design. This was found by reasoning and by the hand copy, not
proved. The specification's rule that every overlapping access ends with
``reg_err`` needs a bound on that margin before the probe can pass. The
bound was set later, in the run record Register port misses.

What was run and what was not
-----------------------------

At 7757cd2 the bench's sixteen runs were run by ``tb/run.sh`` in Verilator
with one build thread. The twelve sign-off runs pass, in 17.6 s together
(``meetings`` the longest at 4.1 s), and the four probe runs fail with the
messages listed in ``tb/runs.txt``, unchanged::

    12 passed, 4 failed

The new case's check of the reference model was seen to fail once, on a
scratch copy of the bench whose frame has 32 words and so is legal
(``reference model disagrees on the slow oversize frame of port 0``). The
mutants of both levels were drawn as given above, one level at a time. The
counts in section Reach of the survivors come from monitors that are not
part of the repository. Gate-level simulation of the new case was not
made, and neither level's survivors were proved equivalent, so their
reasons are argued and counted, not proved.

Sign-off function check
-----------------------

The mutant runs of 7757cd2 also ran the ``design``, ``bench`` and
``coverage`` items, and all pass.

=========  ============  ================  =============================  ==============================
Level      design        bench             lines                          branches
=========  ============  ================  =============================  ==============================
top        14 of 14      16 of 16          99.685%, 1580 of 1585          99.376%, 637 of 641
partition  14 of 14      15 of 15          99.897%, 973 of 974            99.760%, 415 of 416
=========  ============  ================  =============================  ==============================

The partition is judged where it stands, as ``txd_tb.dut.u_port0`` to
``u_port3`` of the top's bench.

Draw on the register port changes
---------------------------------

``make test`` in CI on a clean checkout of b89058c, whose RTL carries the
register port changes of e77ff67, caught 27 of 30 and 17 of 20 at the top
and 28 of 30 and 19 of 20 in the partition. The register port's new lines
moved the top's numbering: survivors 11, 17, 25 and 90 are the mutants of
the same names above, 96 is the tag compare of ``response_now`` (95 above)
and 106 the victim pointer that never moves (105 above). The partition's
survivors are 5, 24 and 98, each described above. The top's proof of its
survivors ran out of memory again, so none is proved equivalent.
