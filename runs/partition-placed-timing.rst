Partition placed timing at two lanes
====================================

The partition was first placed with the RTL as written, at ``LANES`` = 2,
with the port budgets of the constraints description, the SDC's 5% derates,
10% on the register files and 20 ps of setup uncertainty, at SS. Placement
ran repair_design but no repair_timing, so each figure is what the RTL and the
floorplan give.

=====  ===========  ================  ========  ==========  ============================================================
Run    Synth cells  Placed instances  WNS (ps)  TNS (ps)    Worst path
=====  ===========  ================  ========  ==========  ============================================================
p0     81,027       94,929            -239.0    -41,057.2   ``win_rsp_tag[3]`` to ``u_commit.frame_ready``
p1     83,181       97,823            -39.7     -1,065.1    ``u_ra_queue.skid_valid`` to ``ra_data[130]``
p2     83,419       97,616            -33.2     -91.8       ``u_wd_queue.fetch_pos[1]`` to an SRAM ``wen_in``
p3     83,611       97,494            +3.6      0.0         ``u_ra_queue.next_hot[21]`` to ``u_ra_queue.queue_data[75]``
p4     83,391       97,745            -19.3     -33.3       ``u_ra_queue.queue_data[45]`` to ``ra_data[45]``
=====  ===========  ================  ========  ==========  ============================================================

Cause and fix
-------------

In p0 the window verdict arrives 460 ps into the cycle and fanned out to all
three queues' commit logic. The fabric-side ready inputs, which arrive
360 ps into the cycle, ran through the queues' output selection, and a slot's
64-bit parity was computed in one stage. For p1 each queue got a two-entry
skid buffer at its output, so that a ready input loads only one register,
the verdict, the window request and the counter reads were registered at the
pins, the parity was split over two stages and the occupancy sum was split
in two parts.

In p1 the output mux select and the staging room computation were left. For
p2 the room was precomputed for each number of accepted entries and the skid
select was copied per slot.

In p2 one path remained, from the bypass decision to the SRAM write enables.
For p3 the register files are written also when a row bypasses them, so the
decision no longer reaches the macros. This costs write power while the queue
is nearly empty.

p3 met timing, but registering the verdict had cost one cycle of latency on
every frame (the 256-byte write went from 18 to 19 cycles in the testbench).
For p4 command slots are checked in slot decode, one stage earlier, and the
window request is registered in cycle 5. The two output-port paths left in
p4 were at +7.8 ps in p3, so they move by about 25 ps between placements.

Not run here: the clock tree, routing, hold, equivalence and sign-off.
