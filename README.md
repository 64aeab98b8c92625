# Zofingen-TXD

Zofingen-TXD is the receive transaction decoder of an accelerator's Ethernet
endpoint. It takes 512-bit words from a quad-port receive MAC, finds the
reads, atomics and writes packed behind each frame's compact header, holds
them in per-type SRAM queues until the frame is known to be good and in
sequence, and merges the four ports onto the fabric's three request streams.
It is built on ASAP7 at 1.47 GHz (680 ps at SS) as one top, `zofingen_txd`,
with the MAC as a black box and one hardened partition, `txd_port`, placed
four times.

![zofingen_txd routed](runs/pictures/zofingen_txd_6_final.png)

**The design is not signed off.** The open items are listed under Open items
below and, with their figures, in `signoff/pending`.

## Targets and results

Figures name the run that gave them (table Runs) and the commit of
their RTL and scripts. Partition figures are for one `txd_port`; the top's
for `zofingen_txd` with its partitions as views. The RTL is frozen at
8149854 (section RTL freeze).

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| MAC views from requirement 1 | 160 x 80 um, M1 to M7 blocked, M8 supply stripes, 140 mA, 200 ps (120 ps at FF) inside, outputs 90 to 230 ps, inputs 70 ps setup and 25 ps hold | `make mac_views` passes on the abstract, the ports of the views and the model, the current and the timing at SS, TT and FF; `make mac_views_case` fails as it should | own check, b92f868 |
| Hand-off views of both levels | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at SS and FF, SDC of each mode, from `make handoff` | all built: partition from pr8, top from tr16 (route with 16,305 router violations, final stage in the hand-off build) | pr8, tr16 |
| Timing models against flat timing | every port group within 5 ps at SS and FF | partition: FF within 0.9 ps; SS within 0.8 ps but for `wd_last`, 6.9 ps pessimistic. Top, both modes: FF within 3.3 ps; SS within 1.4 ps but for the scan chains, 5.7 ps pessimistic at `scan_out[15]` | own check on pr8 and tr16 |
| Partition setup at SS, hold at SS and FF | 680 ps, no miss | sign-off: setup +0.5 ps at SS (`csr_req` into `u_commit.read_req`), hold +2.2 ps at FF and +11.4 ps at TT (`core_rst_n` into `rst_n`), 36 of 36 slack items; 0 router violations | pr9 sign-off, f585d96 |
| Top setup at SS, hold at SS and FF | 680 ps, no miss | routed with 13,729 router violations: sign-off setup -250.7 ps at SS on 1,133 endpoints, hold -21.4 ps at SS (MAC words into station 2) and -0.1 ps at FF; flow extraction -278.5, -24.6 and -8.1 ps | tr13, e64bd9b |
| Insertion delay, every flop and the MAC's | at most 640 ps | 692.8 ps at SS (partition 2), 435.5 ps at FF; MAC flops 649.7 ps at SS | own check on the tr13 and pr7 sign-off layouts, e64bd9b |
| Skew across partitions, top and MAC | at most 120 ps | 196.0 ps at SS, 137.8 ps at FF, in both modes | own check on the tr13 and pr7 sign-off layouts, e64bd9b |
| Fabric and register port budgets | 340 ps, 1.6 ns | early run on the placed top and routed top: sdc 21 of 21, constrained and exceptions pass; the fabric outputs miss setup by 89.7 ps at SS on 303 of 980 | tr13, e64bd9b |
| Partition budgets, one constraint set | all four placements | 12 port groups in `signoff/txd_port.toml`; timing audit of the routed partition: constrained 19 of 19 and exceptions pass, port skew 60.5 ps at SS on 6 of 6,740 port registers (limit 34 ps), `core_clk` without a driving cell | audit run on the pr7 layout, 0b85745 |
| Starting utilization, channels, layers | 63%, at most 12 um, M1 to M6 and M1 to M7 | floorplan check 7 of 7 at both levels: top channels 11.82 to 11.97 um | pr6, tr13 |
| SLVT share | at most 32% | 0.0% at both levels (top: 60,706 cells) | pr6, tr13 |
| Static IR drop | at most 3% a rail, with the MAC's pins (partition share 1%) | partition 1.00% on VDD and 0.94% on VSS; top 4.58% on VDD and 4.38% on VSS (share 2%); at the MAC pins 3.52% and 3.90% | pr9 sign-off, f585d96; tr13, e64bd9b |
| Latency | at most 18 cycles | 18 cycles on a lone 256-byte write, reads 15 | bench, 8149854 |
| Throughput | one word per cycle (goal 990 per 1,000) | 993 | bench, 8149854 |
| Flat timing across both levels | SS and FF, every MAC path | SS: setup -274.9 ps, hold -21.2 ps, MAC output hold -21.2 ps on 897 pins, MAC inputs met; FF: setup -174.0 ps, hold -0.1 ps, every MAC path met | own check on the tr13 and pr7 sign-off layouts, e64bd9b |
| Bench, coverage, mutants | pass; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 12 of 12 sign-off runs (four probe runs fail, Open items); lines 99.7%, branches 99.4%; top 27 of 30 and 18 of 20 caught, partition 27 of 30 and 19 of 20 | function runs, 8ef1976 (run record Bench meetings and mutants) |
| Cells | about 70,000 a partition, 30,000 at the top | 83,452 at `LANES` = 2 (102,226 at 4); top 41,911 | s1, s2, 8149854 |

## Open items

- **The top routes, but not clean.** Run tr13 reached GDS with 13,729
  router violations, 9,226 of them in the channel over the MAC and 3,177 in
  the west corner; sign-off counts 3,353 shorts and no open net. The
  channel carries the stations of ports 1 and 2 and, beside them, 1,746
  hold delay cells, 1,630 setup buffers and the wires between the corner
  areas (window requests and verdicts, register bus, scan chains of
  partitions 2 and 3). Next: route those wires through the partitions or
  the band, and keep the channel to the stations (run record Top clock tree
  and global route).
- **Register path through the band (8c3b1b5), not yet laid out.** The relay
  requests of partitions 2 and 3 and the east answers pass three register
  stages along the fabric band, which leaves 197 wires over the MAC against
  207 to 233 usable tracks (specification, section Floorplan). The window's
  register access (44 wires) still crosses the MAC, because both window
  copies take it from one port of the table and must see it in the same
  cycle. No layout script yet keeps the band stages at their places or
  sends the scan chains of partitions 2 and 3 through the band.
- **Top timing.** Sign-off setup -250.7 ps at SS (the east window's verdicts
  into partition 1, across the MAC channel), fabric outputs -89.7 ps; hold
  -21.4 ps at SS on the MAC words of port 2 into station 2 and -0.1 ps at
  FF. Flat timing across both levels agrees (SS -274.9 ps setup, -21.2 ps
  hold; FF hold -0.1 ps).
- **Bench misses.** Four probe runs fail on the present RTL and are listed
  with their messages in `tb/runs.txt` and in the interface document,
  section Where requests meet. Back-to-back register accesses after a core
  reset all end with `reg_err`. A `WINDOW` write whose `reg_req` is held
  through a management reset is made twice. An access that a core reset
  overlaps by less than about five core cycles ends without `reg_err`, and
  no design can close that window entirely, so the specification's rule
  needs a bound.
  Whole bursts can stand ahead of their headers at a core reset, and the
  specification's flush rule does not drop them. `make bench` runs the
  probes, and the sign-off's run list holds the twelve runs that pass.
- **Clock insertion and skew.** The partitions' registers average 591 to
  632 ps at SS, so partition 2's latest flops stand at 692.8 ps (limit 640
  ps), and skew from station 1 to partition 2 is 196.0 ps (limit 120 ps).
- **Top sign-off.** Its full run on tr13 passes function, equivalence,
  structure, placement, grid, power, crossings, corners, the SDC audit and
  the macros; LVS traces every connection on the GDS merged whole and finds
  the router's 655 shorts; DRC, routing, electrical (the scan_en tree, up to 0.90
  ns of slew), IR (4.58%), parasitics (the SerDes lanes), levels and slack
  are listed (run record Top sign-off and `signoff/pending`). The power
  grid's M2 to M7 vias break V6 spacing all over the die (63,114 markers);
  a cut pitch of 0.078 um on that connection gives 46 nm spacing on the
  tr13 floorplan, and waits for the next layout.
- **Top RTL not yet laid out.** Since 4187ee4 every window and register
  crossing between the corners runs register to register, and every fabric
  output leaves a register (bench: all tests pass, latency 18 cycles). The
  tr13 figures above come from the earlier RTL (e64bd9b). The review of the
  corner-crossing plan (Design review, N1 to N11) found too few tracks over
  the MAC and a clock trunk that cannot reach the partition pins within the
  cap; the attempt tr14a was not kept (run record Top clock tree and global
  route, section tr14a).
- **Window timing at synthesis.** Top synthesis puts the window's worst
  slack at -40.6 ps at SS (from -145.9 ps at df5f7f3), and 2,331 of its 4,048
  endpoints have less than the 80 ps that wires and clock skew take after
  layout. The limits are the cache lookup and slot select of the grant
  stage and the decide stage's loop through the window rule. The split
  clock gates of the fabric output registers have not been laid out yet, so
  their gain at the ready inputs is not measured.
- **Hand-off.** `make handoff` builds every view of both levels, from
  pr8 and from the route of tr16, which is not clean. The models miss the
  5 ps of the model check at SS in two places, both pessimistic: the
  partition's `wd_last` (6.9 ps) and the top's scan chains through the
  partitions (5.7 ps). Zofingen-TXD integration, section Timing model, has
  the figures.
- **Partition, run pr9 (f585d96).** The tree has leaves of 16 registers,
  and a rebalancing step feeds late leaves from earlier tree nets, so the
  port registers lie -16.6 to +20.1 ps from the mean at SS and -7.4 to
  +14.1 ps at FF in the flow's extraction (pr8: -9.5 to +47.9 and -7.6 to
  +40.0 ps). Sign-off slack and IR pass (run record Partition clock tree
  and routing, section pr9). Three margins are thin: setup +0.5 ps at SS on
  the commit stage's register-port inputs, hold +2.2 ps at FF on the reset
  register, which stands 70 um from its pin, and IR at 1.00% on VDD, now at
  clock trunk buffers at the open end of a channel's rows beside an SRAM.
  The rebalancing did not hold on another placement (pr10). All flops span
  241 to 336 ps at SS, wider than the 75 ps that the clock budget assumes.
- **Partition sign-off.** The complete run on pr9 with `--record` passed
  every check that reported (lock to slack, RTL, coverage, bench and
  power), but was ended before its timing audit (sdc, clocks, constrained,
  exceptions), gate-level simulation, mutants, DRC and IR reported, so no run has
  yet recorded the whole partition and the top's levels check stays open
  (run record Partition sign-off, section Sign-off of pr9).

## RTL freeze

The RTL was frozen at 8149854. A later RTL change needs a reason from a
report, a review finding or a failing test, written in its commit, as the
corner crossings (4187ee4), the register path through the band (8c3b1b5,
review finding N1), the fabric output gates and the window's timing steps
give theirs. The top's setup misses (Open items) come from the
window's request handshake across the die, the fabric outputs gated in the
band and the register answers; a change for them would be such a change.

## Using the repository

The sign-off command `signoff` is required: it is the project's sign-off, and
`make test` and `make signoff` run it. The synthesis, layout, simulation and
equivalence tools are named only in `tools/`, whose `README.rst` gives their
versions and the step that each one runs. OpenROAD draws the pictures,
KLayout merges the GDS, Verilator runs the testbench, and Rumur (Debian
package `rumur`) runs the window models.

| Command | What it does |
|---|---|
| `make test` | the test command: `signoff run --only lock,design,bench,mutants,coverage` at both levels |
| `make place B=txd_port` | synthesis, floorplan, power grid, scan and placement of a level (`B=zofingen_txd` for the top) |
| `make final B=txd_port` | clock tree, routing, fill, netlist and GDS of a level |
| `make views B=txd_port` | the partition's LEF and its Liberty at SS, TT and FF (`B=zofingen_txd`: the top's LEF and a timing model for each mode and corner) |
| `make handoff` | the hand-off views of both levels: GDS, LEF, Liberty, netlist, SPEF, SDC (Zofingen-TXD integration) |
| `make model_check B=zofingen_txd MODE=func CORNER=ss` | a level's timing model against flat timing of its routed layout, by port group |
| `make mac_views` | the MAC's views against requirement 1's figures |
| `make signoff` | rebuilds both levels, then runs `signoff` and the project's own checks |
| `make model` | the Murphi models of the source window (outside CI) |
| `make ci` | what `.ci/run` runs |

Generated files land in `build/`, which you may make a link to a folder
outside the checkout. A stage is redone when the content of its inputs
changes, not their dates. Thread counts are pinned by `THREADS` (default 4),
because a layout run repeats exactly only at a fixed count.

## Documents

The documents are in `doc/` and the run records in `runs/`:

- Zofingen-TXD specification: function, pipeline, window, clocks and
  resets, floorplan, power grid and the derived sizes.
- Zofingen-TXD interface: ports, registers, resets and the outcome where
  requests meet, with the bench run that exercises each meeting.
- Source-window models (`model/`): what the two Murphi models check and
  leave out, their run times and mutations.
- Zofingen-TXD integration: hand-off views and how to place the block.
- Floorplan, and Constraints and budgets.
- Design review: the review findings, their fixes and the tests that cover
  them.
- Runs: the table of runs and a record of each run that decided something.
