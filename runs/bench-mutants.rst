Bench meetings and mutants
==========================

The run ``meetings`` (seed 12) was added to the bench as its twelfth sign-off
run, and four probe runs were added to the bench's own list. The sign-off's
mutants were then drawn at both levels with ``--only mutants -j 4``, first on
the bench of 9ca7072 and again on that of 8ef1976. The RTL is unchanged
throughout (8149854).

======================  ==============  ==============  ===========================
Level and draw          9ca7072         8ef1976         Bar
======================  ==============  ==============  ===========================
top, all modules        26 of 30        27 of 30        26 of 30
top, control logic      18 of 20        18 of 20        14 of 20
partition, all modules  27 of 30        27 of 30        26 of 30
partition, control      19 of 20        19 of 20        14 of 20
======================  ==============  ==============  ===========================

A hung run counts as caught. At 9ca7072 one partition mutant was caught by a
hang; at 8ef1976 a run fails on it. Both levels pass the item in the
sign-off's words::

    PASS  mutants      2 of 2 items passed, 1608 s     (top, 8ef1976)
    PASS  mutants      2 of 2 items passed, 819 s      (partition, 8ef1976)

Cause and fix
-------------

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

Survivors left
--------------

None of these was proved equivalent. The top's proof had not finished after
its time-out, and the reasons below come from reading the RTL and from
temporary monitors in a scratch copy of it, which are not part of the
repository.

=========  =====================================  ===================================================
Mutant     Change                                 Why no test catches it
=========  =====================================  ===================================================
top 3      ``window_rule`` ``changed`` set for    Marks rows dirty that did not change. An evicted
           every check of an enabled entry        row is then written back with the same data, so no
           (pair 0, half 0)                       output differs.
top 11     start-scan ``upstream_hold`` ignores   ``packer_room`` never fell while a word was
           ``packer_room`` (port 0)               offered, in ``meetings`` or ``backpressure``. The
                                                  packer's FIFO never held more than 4 of its 8
                                                  entries, as many as the start buffer's words.
top 17     ``started`` of ``credit_ctrl`` not     The second cycle of any legal reset loads the low
           reset (port 1)                         ``init_done``, so only a one-cycle reset shows it.
top 90     ``request_valid`` reset removed        As above, cleared in the second reset cycle.
           (port 2)
top 95     ``response_now`` ignores the tag       Verdicts return in request order, so a verdict
           (port 1)                               that arrives while the head waits is the head's.
part. 5    bit 0 of the packer's FIFO entry 3     Entry 3 takes a new word only while the FIFO
           set on a load                          holds 4 and a word arrives, which no run reached.
                                                  With 4 entries the start buffer is full.
part. 22   packer FIFO entry 6 never takes the    The FIFO never held more than 4 entries in the
           arriving word                          ``meetings``, ``backpressure``, ``mixed`` and
                                                  ``latency`` runs.
part. 24   start-scan ``block_first`` with bit 2  Not reached, also not by the new dense frames at
           of ``left_first`` inverted             40% of line rate. Open.
part. 98   read queue holds an event that it      The repeated accept has the end that was already
           also applied at once                   applied, so it changes no output.
=========  =====================================  ===================================================

The writes of 16 and 8 bytes, the dense frames at 40% of line rate and the
rotated feeds of the linked-ready cases were added for top 11 and partition
5, 22 and 24, and caught none of them.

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

The bench's sixteen runs were run in Verilator by ``make bench`` and in the
simulator: the twelve sign-off runs pass, and the four probe runs fail with
the messages listed in ``tb/runs.txt``. Each new case of ``meetings`` was
seen to fail once on a hand-mutated copy of the RTL (commits 9ca7072 and
8ef1976). The sign-off's ``bench`` and ``coverage`` items ran on the top
after these changes (section Sign-off function check below). Gate-level
simulation of the new run was not made.

Sign-off function check
-----------------------

``signoff run signoff/zofingen_txd.toml --only design,bench,coverage -j 4``
on 8ef1976 passes all three items:

====================  ============================================
Item                  Result
====================  ============================================
design                14 of 14
bench                 16 of 16, the twelve runs in 16.3 s together
coverage              3 of 3, lines 99.7%, branches 99.4%
====================  ============================================

The partition's ``design`` and ``bench`` items were not run on their own;
its mutant runs above pass only with every run passing unmutated.
