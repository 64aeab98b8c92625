Top sign-off
============

Full run on tr13
----------------

``signoff run signoff/zofingen_txd.toml --record`` on the routed top of run
tr13 (scripts of e64bd9b, RTL of 8149854), with the bump points as power
sources and the partition's views and GDS of pr7 as rebuilt. It ran every
check in both modes in 8,426 s and ended SIGNOFF FAIL, on the clocks row of
tr12 alone, which nothing fails under any more (the row is removed). Its
figures are in runs/signoff.csv::

    PASS  lock, size, structure, design, bench (15 of 15), coverage, equiv
          (6 of 6), rtl (6 of 6), placement (4 of 4), gatesim (22 of 22),
          mutants (27 of 30, 18 of 20), power, grid (7 of 7), corners (11
          of 11), crossings (8 of 8), macros (15 of 15), exceptions,
          constrained (19 of 19), sdc (21 of 21), goals; clocks 16 of 17
          (only the stale row failed)
    OPEN  slack        29 of 36:
            setup/func/SS -250.7 ps, u_window.verdict_tag[5] to
              u_port1/win_rsp_tag[1]; 1,133 of 37,474 endpoints
            output_setup/func/SS -89.7 ps, fab_wd_data[49]; 303 of 980
            setup/func/TT -25.0 ps, fab_wd_ready into the write-data
              merge; 16 endpoints
            hold/func/SS -21.4 ps, u_mac/rx2_data[66] to station 2; 883
              endpoints
            hold/func/FF -0.1 ps on 1 endpoint; the same in shift
    OPEN  electrical   7 of 13: slew up to 0.90 ns at SS on 129 pins, the
                       scan_en tree's second level and the scan enables of
                       the west window copy
    OPEN  ir           drop/VDD 4.58% (limit 2%) at window bank pair 1,
                       drop/VSS 4.38% in the MAC channel
    OPEN  parasitics   0 of 3: the 32 SerDes lanes, which meet the MAC pins
                       by abutment
    OPEN  routing      4 of 45: 0 of 69,293 nets open; 3,353 shorts and the
                       router's rule violations
    OPEN  lvs          1 of 3: txd_port is not drawn as in its library, so
                       the connections were not traced
    OPEN  drc          2 of 15 (415 of 2,072 windows): txd_port's GDS cell,
                       and 12 rules: M4 widths (12,636), bends (5,389) and
                       spacings (5,778 and 1,741) at partition 1's west
                       edge and in the west corner, V6 spacing (63,114, at
                       the power grid's stacked vias all over the die), M5
                       (442), M6 (262), V4 (201) and V5 (133) spacings, a
                       few M2, M3 and M7 spacings
    OPEN  levels       0 of 1: no complete run of the partition has judged
                       its GDS

Against tr12: hold at SS from -55.7 to -21.4 ps, at FF from -51.2 to -0.1
ps; setup at SS from -306.3 to -250.7 ps; the open net and the clock slew
miss are gone, and the slew misses fall from 2.78 ns on 163 pins to 0.90 ns
on 129. The fabric outputs miss by more (-89.7 ps against -75.2) on fewer
endpoints (303 against 895).

LVS and DRC again on the GDS merged by ``scripts/gds_merge.py`` (a6c3de5),
which draws txd_port as its own GDS does, in a run of their own
(``--only lvs,drc``). LVS now traces every connection::

    OPEN  lvs          6 of 7 items passed
            fail shorts: 655 shorts: fab_ra_data[159] to fab_ra_data[160]
              to fab_ra_data[161], ... and 650 more
            pass gds/wires, gds/cells, wells, devices, ports (0 of 1110
              without their label), opens (0 of 69295 nets open)

The 655 shorts are the router's: its 3,407 short markers join them, most
in the MAC channel, a few on the fabric pins at the north edge.

DRC on the same GDS, on the same 415 windows::

    OPEN  drc          3 of 12 items passed
            pass gds/wires, gds/cells, deck
            fail rule/V6.S.1-2-3: 63114, the grid's M2 to M7 vias
            fail rule/M4.S.2: 1740; M5.S.2: 442; M6.S.2: 262;
              V4.S.1-2-3: 201; V5.S.1-2-3: 133, most in the west corner
              (x 130 to 136 um)
            fail rule/M2.S.6: 4; M3.S.6: 1; M7.S.2: 4

The M4 width, bend and vertical spacing markers of the full run (12,636,
5,389 and 5,778 at partition 1's west edge) are gone: they came from the
top's drawing of the partition's via.

The V6 spacing markers sit on the vias that join the M2 rails to the M7
straps: the grid's connection from M2 to M7 is made without a cut pitch, and
its V6 cuts stand closer than the deck's 45 nm. The fix, a cut pitch on that
connection as the M6 to M7 connections over the partitions and the banks
have, needs a new top layout. Tried on the tr13 floorplan alone (a scratch
copy of the grid script, not committed), a cut pitch of 0.078 um gives V6
arrays of 7 cuts at 46 nm spacing, against 8 at 34 nm in tr13; the pads on
M2 to M6 keep their sizes, and the stacks below V6 get fewer cuts (V2 7
against 15), whose effect on the IR drop is not yet measured.

Full run on the first full pass (tr12)
--------------------------------------

``signoff run signoff/zofingen_txd.toml --record`` on the routed top of run
tr12 (scripts of 1887bfa, RTL of 8149854), with the partition's views and
GDS of pr7 as rebuilt by those scripts. It ran every check in both modes
in 7,613 s and ended SIGNOFF FAIL; its figures are in runs/signoff.csv::

    PASS  lock, size, design, bench (15 of 15), coverage, mutants,
          equiv (6 of 6), rtl (6 of 6), structure (6 of 6), gatesim
          (22 of 22), placement (4 of 4), power (4 of 4), corners
          (11 of 11), exceptions (3 of 3), constrained (19 of 19), sdc
          (21 of 21), macros (15 of 15); antenna has no rules in the kit
    OPEN  grid         5 of 7: VDD and VSS have no block pin and no
                       power.sources
    OPEN  crossings    6 of 8: 32 scan inputs into the partitions' chains
                       without a [[crossing]] entry; the shift-mode entry
                       matches nothing, since shift is not searched
    OPEN  lvs          1 of 3: txd_port is not drawn as in its library, so
                       the connections were not traced
    OPEN  ir           0 of 2: VDD and VSS have no block pin and no
                       power.sources
    OPEN  electrical   7 of 13: slew up to 2.78 ns at SS on 163 pins, worst
                       the scan_mode inputs of partitions 3 and 2
    OPEN  parasitics   0 of 3: 33 of 70,612 loaded nets without
                       parasitics, the 32 SerDes lanes among them
    OPEN  clocks       14 of 16: clock slew 64.0 ps at TT on one pin
                       (limit 60 ps), in both modes
    OPEN  drc          2 of 15: txd_port's GDS cell differs from its
                       library view; M4 widths (12,339), spacings (5,535
                       and 1,877) and bends (5,166), most at partition 1's
                       west edge, where the feedthrough pins leave, and in
                       the MAC channel; M5, M6, V4 and V5 spacings in the
                       west corner; a few M2, M3 and M7 corner spacings
                       (415 of the die's 2,072 windows checked)
    OPEN  routing      3 of 42: one open net (a repair buffer's input on
                       M1 in the MAC channel) and the router's rule
                       violations, most in the MAC channel
    OPEN  levels       0 of 1: no run of the partition's own has judged the
                       partition GDS merged here
    PASS  goals        2 of 2
    N/A   faults, record (figures written, not compared)
    OPEN  slack        27 of 36:
            setup/func/SS -306.3 ps, window pair 0's slot rows; 1,153 of
              37,474 endpoints
            output_setup/func/SS -75.2 ps, fabric write data; 895 of 980
            setup/func/TT -7.0 ps on 1 endpoint
            hold/func -55.7 ps at SS, -52.2 ps at TT, -51.2 ps at FF, from
              partition 1's register answer into its relay; 800, 118 and
              344 endpoints; the same in shift

The checks marked FAIL in the run's log for structure, equiv, antenna, rtl,
gatesim, placement, power, corners, exceptions, constrained, sdc and macros
failed only on the item that holds
their pending rows, written when the top had no layout; their other items
all pass and the rows are gone. Five mutants survive (27 of 30 and 18 of 20 caught); the run tried no
proof of them, because the prover had not finished after 15 minutes.

The grid and IR drop had no feed points, because the top has no supply pins
and is fed from its bumps. ``signoff/zofingen_txd.bumps.toml``, generated by
``flow/zofingen_txd/bumps.tcl``, now gives the 246 bump points as power
sources, and the crossing entries are mended. A second run,
``--only grid,ir,crossings`` with that configuration, passes grid (7 of 7)
and crossings (8 of 8). Its IR drop, static with the bumps as ideal
supplies::

    OPEN  ir    drop/VDD 4.57% (limit 2%), 32 mV at window bank pair 1
                drop/VSS 4.43%, 31 mV in the MAC channel

The project's MAC IR check on those results gives 3.52% on VDD and 3.90% on
VSS at the MAC's supply pins (limit 3%).

Earlier runs
------------

Function, with the RTL and testbench of 01e1f0e::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        15 of 15 items passed
    PASS  mutants      2 of 2 items passed
    figures: bench_port_words_per_kcycle=993 bench_latency_cycles=18
      bench_latency_dense_cycles=34 bench_window_striped_per_kcycle=1000
      bench_window_shared_per_kcycle=1754
    lines 99.7%, branches 99.4%; mutants 27 of 30 (at least 26) and
      17 of 20 in control logic (at least 14)

Six mutants survived. The testbench now catches one of them (the relayed
initialisation flag of partition 2 held at 1, by the MAC model's check that
no credit comes before the window table's sweep ends): a second run on the
testbench of 5005c16 caught 27 of 30 and 18 of 20. The other five were
argued to change no output under the specification's reset rules (a dirty
bit on a rejected check, a packer hold that the start buffer never reaches,
two resets that the next reset cycle clears, and a verdict tag match that
per-port order makes constant). The sign-off tried no proof of them, because
its prover ran out of memory, so they stand as survivors and not as proved.

Early run on the placed top (tr5)::

    PASS  lock         2 of 2 items passed
    PASS  placement    2 of 2 items passed
    PASS  sdc          21 of 21 items passed
    figures: timed_endpoints=76908 exceptions=15 excepted_endpoints=430

Full run, without a layout::

    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  coverage     3 of 3 items passed
    PASS  bench        15 of 15 items passed
    ERROR gatesim      11 of 12 items passed
            error final/build: files.def: there is no file build/zofingen_txd/6_final.def
    OPEN  placement, routing, drc, lvs (listed)
    ERROR rtl, structure, macros, grid, antenna, ir, crossings, power,
          parasitics, slack, clocks, electrical, sdc, exceptions,
          constrained, corners, equiv: no file build/zofingen_txd/6_final.def

The gatesim items that passed are the 11 runs on the synthesized netlist
from three random starts and from all ones.
