Register port misses
====================

Four probe runs of the bench failed on the RTL of 2d045d8. Three were faults
of ``reg_port`` and are fixed in 05da328, c18c25b and d040949. The fourth,
and the overlap rule behind one of the three, were faults of the
specification, whose rules are changed in 8994a2e and 16815a3 with their
reasons. The probes now check the new rules, and all four pass.

Back-to-back accesses
---------------------

``probe_back_to_back`` raises each ``ID`` read in the cycle in which the
previous ``reg_ack`` falls, from a two-cycle core reset on. The front end
asked for the core-reset flag to be cleared only from an idle edge, and left
its clear state as soon as ``reg_req`` rose, so the flag never cleared::

    MISMATCH back-to-back accesses after a core reset: 84 of 84 end with reg_err,
    the last 1007 cycles after the reset ended

The front end now asks for the clear in every cycle in which the flag is seen
and no access of its own is in the core domain, also while it refuses
accesses. The probe fails on any ``reg_err`` of an access that starts 12
``mgmt_clk`` cycles or more after ``core_rst_n`` rises::

    back-to-back accesses after a core reset: 2 of 30 end with reg_err, the latest
    starting 4.61 mgmt cycles after core_rst_n rose

Write held through a management reset
-------------------------------------

The reset dropped ``front_req``, the core side finished the cut write, and
the request, still high, was taken again as a new access::

    MISMATCH WINDOW[984] write held through a management reset at mgmt cycle 1 is
    made twice: it returns 9eec9ed5, its own value, not the entry 8000364a from
    before it

A request held high through the reset is the cut access, since its fields
must stay stable until ``reg_ack``. ``front_req`` and a new mark of an
answered access now keep their values through the reset while ``reg_req``
stays high, and the front end completes the access once after its settling
cycles. In seed 14 the reset cuts the access at offsets 1 to 4, and each
returns the entry from before it. A temporary print in a scratch copy of the
RTL showed that offsets 3 and 4 take the path that raises the answer again,
which no sign-off run reached, so the sign-off's coverage listed it
(``rtl/reg_port.sv:147``). The ``mgmt_reset`` run now starts a reset as the
``reg_ack`` of a held ``WINDOW`` write rises and checks the answer given
again after it. On a scratch copy with the ``reg_port`` of 05da328, before
the fix, that case fails as it should::

    MISMATCH WINDOW write answered as a management reset started returns
    9807778f, reg_err 0, the entry before it was 00000000

Overlap with a core reset
-------------------------

The specification required ``reg_err`` for every access that a core reset
overlaps. The flag needs up to 4 ``mgmt_clk`` cycles to cross, so no design
reflects a reset that falls just before ``reg_ack`` rises::

    MISMATCH ID read overlapping a core reset ends without reg_err, returning
    5a540001: core_rst_n fell 3.9 core cycles before reg_ack rose

Reading the RTL showed a second fault behind the short window. Right after
its reset, the core side answered a request that met its flag, rewriting
``core_rdata`` and ``core_err``, while the front end could still see the done
of the access from before the reset and take them unsynchronized. A read
could then return a mix of old bits and zero, as the interface document
said. The core side now leaves a flagged request untouched, and the front
end ends the access with ``reg_err`` once the flag has crossed, so the
result registers change only within an access.

The rule now holds for resets that fall 4 ``mgmt_clk`` cycles or more before
``reg_ack`` rises, derived in the specification (11.4 ns at worst against
16 ns). A closer one can end as made before the reset, with its own result.
The window without ``reg_err`` grew from about 4 core cycles to 2.5
``mgmt_clk`` cycles (14.7 core cycles), the price of never taking a result
that is changing. ``probe_overlap`` adds requests raised 0 to 39 cycles into a
40-cycle reset, because with the flag ending an access, every access that a
short reset overlaps is answered within the crossing time::

    34 of 37 accesses overlapped a core reset, 5 of them from 4 mgmt cycles or
    more before reg_ack; 16 ended without reg_err

Flush rule
----------

The specification let the fabric keep a write of which it held all the data
and no header. Bursts run ahead of their headers while ``fab_wh_ready`` is
low by design (review finding I2), and the merges pair afresh from the end of
the reset, so a kept burst would be paired with the first header after it.
The rule now drops every write that the fabric does not hold whole, as the
interface document already said. The RTL is unchanged. The probe fails if
no whole burst stands ahead at the reset (seed 16 holds one and 7 beats) and
checks the pairing of writes sent after it with ``fab_wh`` held at times.

Results
-------

``tb/run.sh`` with Verilator, all sixteen runs in 20.0 s at e77ff67:

=======================  ===============================  ==========================
Run                      2d045d8                          e77ff67
=======================  ===============================  ==========================
twelve sign-off runs     pass                             pass
``probe_back_to_back``   fail, 84 of 84 with ``reg_err``  pass, 2 of 30
``probe_held_write``     fail, made twice                 pass, made once
``probe_overlap``        fail at 3.9 core cycles          pass against the bound
``probe_flush_rule``     fail, whole burst kept           pass
=======================  ===============================  ==========================

The workload's words per 1,000 cycles moved from 995 to 993 and the shared
window rate from 1,775 to 1,741, because register accesses after the first
reset now end at other times and every later random draw moves with them.

Top synthesis at 680 ps (``make synth B=zofingen_txd THREADS=1``, runs s5 and
s7), with the paths sorted by where they start and end:

============================================  ===============  ===============
Figure at SS, ideal clocks and wires          s5, 2d045d8      s7, d040949
============================================  ===============  ===============
cells, registers                              44,924, 17,727   44,945, 17,728
worst slack, whole top                        -112.2 ps        -112.4 ps
total negative slack                          -26.9 ns         -44.2 ns
estimate with layout                          22 ps short      36 ps short
register port, core side                      -31.2 ps         +16.4 ps
register port, crossings into ``mgmt_clk``    +361.5 ps        +230.2 ps
register port to the MAC, table and relays    +207.2 ps        +207.2 ps
``reg_*`` outputs                             +2,249.0 ps      +2,243.4 ps
============================================  ===============  ===============

The core side's worst path was ``core_state`` into ``core_rdata`` and is now
``core_addr`` into ``node_id``::

    u_regs.node_id[0]$_DFFE_PP_/D   630.1 required   613.7 actual   16.4 (MET)

The crossing figure is the slack of ``core_err`` into ``reg_err`` against the
680 ps maximum delay of the constraints, and the held answer adds a term to
``reg_err``. The worst slack and the total lie in the window pairs and the
merges, whose RTL did not change: the worst path of s5 ends in
``u_merge_wd`` and that of s7 in ``u_window``, both from a reset register,
and they move with the synthesis of the whole top, as in runs s3 and s4.
The same synthesis of the two intermediate register port commits (05da328,
c18c25b) shows the spread. Leaving out paths from reset registers, the
window's worst slack is -42.0, -64.1, -88.9 and -82.6 ps on the four RTL
states in order, and the total negative slack is -26.9, -18.5, -23.8 and
-44.2 ns, with the window's RTL the same in all four.

Mutants
-------

``signoff run signoff/zofingen_txd.toml --only
lock,design,bench,mutants,coverage -j 1`` ran on 16815a3's bench and RTL,
and again on e77ff67 with the new ``mgmt_reset`` case. Both draws are the
same, and the three drawn in ``reg_port`` are caught by ``frame_order``::

    PASS  mutants      2 of 2 items passed, 2993 s     (e77ff67)

==================  ==============  ==============  ==============  ======
Draw                734e7b6         16815a3         e77ff67         Bar
==================  ==============  ==============  ==============  ======
all modules         27 of 30        27 of 30        27 of 30        26
control logic       16 of 20        17 of 20        17 of 20        14
lines, branches     99.7%, 99.4%    99.5%, 99.2%    99.7%, 99.5%    90%
==================  ==============  ==============  ==============  ======

The survivors lie outside the register port: 11 (start scan), 17 (credit
control), 25 and 106 (window pairs), 90 and 96 (frame commit). 11, 17, 90
and 96 match survivors listed in the run record Bench meetings and mutants.
25 and 106 are new in the draw, in the window pairs whose RTL is being
restructured, and no better test was written for them here. The sign-off
could not try the survivors for equivalence, because its proof was ended
by the system (exit -9) in both runs.

What was run and what was not
-----------------------------

The bench ran in Verilator on the final RTL, not on the two intermediate
register port commits, which were only linted and synthesized. The
project's four-state check after reset (``make xprop``) passes on d040949.
Gate-level simulation, the crossing check, equivalence and layout were not
run.

One weakness remains, found by reasoning and not by a run. A core reset
that falls and ends within about one ``mgmt_clk`` cycle after the front end
has seen the flag of an earlier reset clear can itself be cleared by the
clear request still on its way, and an access that it overlaps is then made
after it without ``reg_err``. It needs two resets a few ``mgmt_clk`` cycles
apart and was already possible before.
