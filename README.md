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

**The design is not signed off at either level.** The partition `txd_port`
passes 25 of the 28 checks of its complete sign-off on run pr11. It misses
hold by 1.0 ps at FF on one input-port path, and one port meets logic
without a buffer. The top `zofingen_txd` routes with 4 router violations
on run tr23 and misses setup by 91.5 ps and hold by 21.3 ps at SS at
sign-off. Its static drop and its clock insertion and skew exceed their
limits. Release 1.0 has not been made. The open items are listed below
and, with their figures, in `signoff/pending`.

## Targets and results

Figures name the run that gave them (table Runs) and the commit of
their RTL and scripts. Partition figures are for one `txd_port`; the top's
for `zofingen_txd` with its partitions as views. The RTL was frozen at
8149854 and has changed since for the reasons given in section RTL freeze.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| MAC views from requirement 1 | 160 x 80 um, M1 to M7 blocked, M8 supply stripes, 140 mA, 200 ps (120 ps at FF) inside, outputs 90 to 230 ps, inputs 70 ps setup and 25 ps hold | `make mac_views` passes on the abstract, the ports of the views and the model, the current and the timing at SS, TT and FF; `make mac_views_case` fails as it should | own check, b92f868 |
| Hand-off views of both levels | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at SS and FF, SDC of each mode, from `make handoff` | all built: partition from pr11, top from tr23 (4 router violations) | pr11, tr23 |
| Timing models against flat timing | every port group within 5 ps at SS and FF | partition: every group within 3.3 ps at SS and 2.3 ps at FF (`wd_last`). Top, both modes: FF within 5 ps; SS within 1.5 ps but for the scan chains, 6.3 ps pessimistic at `scan_out[21]` | own check on pr11 and tr23 |
| Partition setup at SS, hold at SS and FF | 680 ps, no miss | sign-off: setup +3.9 ps at SS, hold +12.0 ps at SS and +4.7 ps at TT, hold -1.0 ps at FF on 1 of 49,095 endpoints (`win_req_ready` into `u_commit.skid_valid`), 34 of 36 slack items; 0 router violations | pr11, complete sign-off run at df27dad |
| Top setup at SS, hold at SS and FF | 680 ps, no miss | sign-off of tr23: setup -91.5 ps at SS on 303 of 38,172 endpoints (fabric ready inputs into the merges' offer gates), met at TT and FF; hold -21.3 ps at SS, -15.9 ps at TT and -15.1 ps at FF (the scan hop from station 1 into the write-data merge); 29 of 36 slack items; 4 router violations | tr23, complete sign-off run at df27dad |
| Insertion delay, every flop and the MAC's | at most 640 ps | 662.0 ps at SS, 416.1 ps at FF (a leaf of partition 0) | own check on tr23 with pr11 |
| Skew across partitions, top and MAC | at most 120 ps | 208.6 ps at SS, 134.2 ps at FF (station 1 to partition 0) | own check on tr23 with pr11 |
| Fabric and register port budgets | 340 ps, 1.6 ns | early run on the placed top and routed top: sdc 21 of 21, constrained and exceptions pass; the fabric outputs miss setup by 89.7 ps at SS on 303 of 980 | tr13, e64bd9b |
| Partition budgets, one constraint set | all four placements | 12 port groups in `signoff/txd_port.toml`; timing audit of the routed partition: sdc 20 of 20, constrained 19 of 19, exceptions 3 of 3, port skew 30.6 ps at SS (limit 34 ps), 0 of 6,740 port registers over | pr11 complete sign-off |
| Starting utilization, channels, layers | 63%, at most 12 um, M1 to M6 and M1 to M7 | floorplan check 7 of 7 at both levels: top channels 11.82 to 11.97 um | pr6, tr13 |
| SLVT share | at most 32% | 0.0% at both levels (top: 60,706 cells) | pr6, tr13 |
| Static IR drop | at most 3% a rail, with the MAC's pins (partition share 1%, top 2%) | partition 0.52% on VDD and 0.53% on VSS; top 4.64% on VDD and 4.90% on VSS at partition 3 (share 2%, fails); at the MAC's pins 3.17% on VDD against 3% | pr11 and tr23 sign-off; own MAC check on tr23 |
| Latency | at most 18 cycles | 18 cycles on a lone 256-byte write (dense frames 34) | partition sign-off bench, df27dad |
| Throughput | one word per cycle (goal 990 per 1,000) | 990 on the throughput mix; 999, 999 and 994 with rejected duplicates (`probe_reject_rate`) | partition sign-off bench and `tb/run.sh`, df27dad |
| Flat timing across both levels | SS and FF, every MAC path | each corner with its own fabric lead: SS setup -94.9 ps, hold -21.1 ps; FF setup +108.5 ps, hold -15.1 ps; the worst hold at both corners is the scan hop from station 1 into the write-data merge; MAC paths met (outputs hold +12.7 ps at SS); window bank inputs setup -40.6 ps on 67 pins; 726 drivers without parasitics | own check on tr23 with pr11 |
| Bench, coverage, mutants | pass; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 12 of 12 sign-off runs and the seven probe runs of `tb/runs.txt` pass; partition lines 99.9%, branches 99.75%, 27 of 30 and 19 of 20 caught; top lines 99.7%, branches 99.5%, 27 of 30 and 17 of 20 caught; every survivor listed with its reason | complete sign-off runs on pr11 and tr23 at df27dad, `tb/run.sh` (run record Bench meetings and mutants) |
| Cells | about 70,000 a partition, 30,000 at the top | 83,540 at `LANES` = 2 (102,226 at 4); top 44,945 at synthesis | s1, pr11 sign-off, s7 |

## Open items

- **The top routes, but not clean.** Run tr23 lays out the current RTL with
  the grid and bumps of tg3 and the flow of tr19, whose rails' via stacks
  are two cuts wide and whose partitions' last two rows are taken out from
  under their south-edge pins. The router leaves 4 violations, at the lower
  window banks' top pins beside the upper banks, and the sign-off's LVS
  finds one short there (run records Top clock tree and global route and
  Core-reset flag and rejected frames). The window's register access (44
  wires) still crosses the MAC.
- **Register port.** The seven probe runs of `tb/runs.txt` pass (run
  records Register port misses and Core-reset flag and rejected frames).
  Because the core-reset flag waits through a management reset, the first
  access after a long management reset meets the flag of a core reset that
  ended early in it, and the interface's 12-cycle bound counts from the
  later of the two resets' ends.
- **Top timing.** The complete sign-off run on tr23 gives setup -91.5 ps
  at SS on 303 endpoints: the fabric ready inputs into the merges' offer
  gates, then the window pairs' decide stage and the merges' pair stages.
  Hold misses by 21.3 ps at SS and 15.1 ps at FF on the scan hop from the
  early station 1 into the write-data merge. Slew misses on 4 pins at SS.
  The 32 SerDes nets have no parasitics, because their die pins meet the
  MAC's pins without a wire. A try that moved the stations' clock earlier
  (tr22) cost the partitions' receive paths 150 ps of setup through their
  hold cells and was not kept.
- **Clock insertion and skew.** `scripts/clock_insertion.tcl` on tr23 with
  pr11 gives 662.0 ps at SS against the 640 ps cap, at a leaf of partition
  0, and 208.6 ps of skew against 120 ps, from the early station 1 to
  partition 0 (134.2 ps at FF). The flow clocks the stations about 135 ps
  ahead of the top registers' mean so that they hold the MAC's words
  without delay cells. Both checks now time the fabric ports with the lead
  of the corner that they time.
- **Top sign-off.** The complete run with `--record` on tr23 (run record
  Core-reset flag and rejected frames) passes the bench, mutants,
  equivalence, gate-level simulation, grid, crossings, macros, corners and
  DRC on the 415 windows that it draws. It ends SIGNOFF FAIL, with slack,
  electrical, parasitics, routing and LVS (the router's 4 violations and
  one short), IR and levels (the partition's own FAIL) open. IR reads 4.64% on VDD
  and 4.90% on VSS at partition 3, against the top's 2%. The analysis takes
  each partition as one node at its centre and now draws each one's
  194.6 mW from its complete run, where tr21's drew almost none. At the
  MAC's pins the drop is 3.17% on VDD against 3%.
- **Window timing.** The window pairs' own logic is the top's largest
  setup class after layout. One attempt drove the bank pins from command
  registers, with the banks on the falling clock edge and the victim chosen
  a cycle ahead (02075d1). It met the bank pins at synthesis but routed
  worse (tr20: setup -125.3 ps at SS, the bank command and read data both
  short of their half cycle by 42 to 44 ps, the decide stage by 96 ps), so
  the RTL stayed at the pipeline of 2d045d8. Run record Register path
  through the band, sections Window bank command and Layout of the bank
  command. The grant stage's cache lookup and the decide stage's loop
  through the window rule are the limits on either RTL.
- **Hand-off.** `make handoff` builds every view of both levels from pr11
  and tr23. The partition's model is within 3.3 ps of flat timing in every
  port group. The top's model gives the scan chains through the partitions
  6.3 ps less setup slack than flat timing at SS (tolerance 5 ps), on the
  pessimistic side. Zofingen-TXD integration, section Timing model, has the
  earlier figures.
- **Latency run's stage table.** The latency run checks that each frame
  under the bound ends in the cycle that the specification's stage table
  gives. On other seeds than the run's own, that check fails: on ed37632,
  21 of seeds 1 to 40 had such a frame end 1 or 2 cycles later than the
  table, and none above the 18-cycle bound. The table describes lone
  requests. The likely cause, not confirmed, is that a frame whose first
  word completes no data row is packed one cycle later. Seed 2, which the
  bench runs, passes.
- **Partition, run pr11 (df27dad).** The complete sign-off run with
  `--record` passes 25 checks and fails three. IR failed only on its pending
  row, which no longer covered a miss and is removed. Hold misses
  by 1.0 ps at FF on one input-port path (`win_req_ready` into
  `u_commit.skid_valid`), where the flow's hold repair stopped 10 ps short
  of its margin. `wd_ready` meets a NOR gate without a port buffer, because
  setup repair rebuilt the logic behind the buffer. A run that kept every
  port net untouched from placement on (pr12) kept the buffers but read
  setup -2.8 ps at SS in the flow, and was not kept. The grid's strap pairs
  at the SRAM channels' edges (c95a554) take the VDD drop from 1.00% on
  pr9 to 0.52%. The port registers lie within 30.6 ps of their mean at SS
  (limit 34 ps). The write packer's FIFO never holds more than 4 of its 8
  entries under legal input, so entries 4 to 7 carry no function (run
  record Bench meetings and mutants).
## RTL freeze

The RTL was frozen at 8149854. A later RTL change needs a reason from a
report, a review finding or a failing test, written in its commit, as the
corner crossings (4187ee4), the register path through the band (8c3b1b5,
review finding N1), the fabric output gates, the window's timing steps, the
core-reset flag's clear handshake (6494b2a, d72ab1b, probes
`probe_second_reset` and `probe_settle_reset`), the queues' skip of
rejected frames (d90a5fb, probe `probe_reject_rate`) and their skip of
rejected runs that fill whole rings (d0f2309, run `window` and probe
`probe_reject_lap`, run record Rejected runs of a whole queue ring) give
theirs. The top's setup misses (Open items) now come mostly from the
window pairs' own logic, which misses at synthesis already; a change to
its cache lookup, grant or decide stage would be such a change.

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

CI runs every stage and check of both levels. A step that fails counts as
a listed miss only when `signoff/pending` has a row for it whose reason
begins with a bound in brackets, and the step's figures stay within that
bound. Any other failure fails CI, and so does every step that a failed
stage keeps from running. The bound takes these terms:

| Step | Terms | Within the bound |
|---|---|---|
| `B-route-drc` | `violations 4`, then one or more boxes such as `M4 177.3 41.0 179.3 43.0` (layer, lower left and upper right corners in um) | at most that many router violations, each inside one of the boxes |
| `B-route-nets` | `unrouted 32`, `nets serdes_rx_p* serdes_rx_n*` | at most that many signal nets without a wire, each matching a pattern, and every supply connected |
| `B-slack` | `setup SS -73.4`, `hold FF -1.7` and so on, in ps | worst slack of the final stage at least the figure, and at least 0 where no term names the kind and corner |

A row without a readable bound, a row for a step without such figures and
a figure that cannot be read are failures. `make listed_miss_case` shows
the comparison on constructed reports and logs, and CI runs it.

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
