Top placed timing and congestion
================================

The top was placed with the partition's views written from its placed
database (partition WNS -15.1 ps), with the func SDC's derates, ideal clocks
and placement parasitics, at SS. Overflow is counted in gcells over capacity
at global route, with the capacity cut by 0.25 on M2 to M7.

=====  ======  ========  =========  =============  =========================================================
Run    Cells   WNS (ps)  TNS (ns)   Overflow       Worst path
=====  ======  ========  =========  =============  =========================================================
t1     62,495  -332.5    -143.1     12,806 (band   window pair 1 location bit to bank 0 write enable
                                    10,120)
t2     66,701  -509.3    -105.0     12,049 (band   core reset synchronizer to a merge request slot
                                    2,330)
t3     67,677  -175.6    -21.8      13,919 (band   window request buffer to pair 1 bank 1 write enable
                                    3,829)
t10    66,824  -99.7     -4.8       12,383 (band   window copy 0 to pair 0 bank 1 address
                                    1,706)
=====  ======  ========  =========  =============  =========================================================

Runs t4 to t9 and t11 tried fences for the relays and stations (-1,160 ps),
whole-corner fences (-1,198 ps), a one-hot row lookup in the window (no gain,
about 190 more wires across the MAC channel) and padding of the merge cells
(worse on both counts). Each was taken back.

Cause and fix
-------------

In t1 the merges selected all four ports at the centre of the band, so the
inner band cuts carried about 1,800 wires against the 905 that the 40 um band
is sized for, and the placer put most of window pair 1's logic in the west
corner, far from its banks. For t2 ports 0 and 1, and 2 and 3, combine in a
register near their boundary, each partition got relay registers for its
reset, node ID, initialisation flag and register requests, and its window
requests enter a buffer beside it. The core reset then ran as one long net of
repeaters into the merges.

For t3 every unit but the merges takes its reset from a register of its own,
each window pair with its copy of the port buffers sits in a region beside its
banks, verdicts are registered beside each pair, and repair_timing runs after
repair_design. For t10 the repair runs again after legalisation, which had
undone about 130 ps of it.

Open
----

- The window's grant stage misses by 99.7 ps on 121 endpoints. It is logic
  depth (location lookup, select, eviction and bank address, about 17 cells),
  not placement. Closing it needs the location lookup a cycle earlier, with a
  bypass for the bit being written, which changes the pipeline model.
- Partition 3's ``csr_rdata`` to its relay misses by 90.7 ps, because the
  partition's view puts ``csr_rdata`` about 459 ps after its clock pin.
- The band still overflows in 1,706 gcells around the merge registers, and
  stations 1 and 2 spill from the MAC channel up the channel between
  partitions 1 and 2. The cuts at x = 200 um and x = 360 um carry 477 and 401
  nets on 747 tracks each, with no overflow within 12 um of them, now that
  ports 0 and 3 pass their whole receive bus through partitions 1 and 2.
- The three added stages cost three cycles of latency: a read takes 17 cycles
  and a 256-byte write 21, against the bound of 18.
