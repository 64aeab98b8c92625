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
(run pr13) misses setup by 1.0 ps at SS on one clock-gate enable at
sign-off, and port skew and clock slew on 4 pins each. The top
`zofingen_txd` (run tr25) routes with 4 router violations and misses setup
by 92.3 ps at SS and hold by 0.9 ps at FF at sign-off. Its static drop and
its clock insertion and skew exceed their limits. Release 1.0 has not been
made. The open items are listed below and, with their figures, in
`signoff/pending`.

## Targets and results

Figures name the run that gave them (table Runs) and the commit of
their RTL and scripts. Partition figures are for one `txd_port`; the top's
for `zofingen_txd` with its partitions as views. The RTL was frozen at
8149854 and has changed since for the reasons given in section RTL freeze.

| Target | Requirement | Measured | Run, commit |
|---|---|---|---|
| MAC views from requirement 1 | 160 x 80 um, M1 to M7 blocked, M8 supply stripes, 140 mA, 200 ps (120 ps at FF) inside, outputs 90 to 230 ps, inputs 70 ps setup and 25 ps hold | `make mac_views` passes on the abstract, the ports of the views and the model, the current and the timing at SS, TT and FF; `make mac_views_case` fails as it should | own check, b92f868 |
| Hand-off views of both levels | GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at SS and FF, SDC of each mode, from `make handoff` | all built: partition from pr13, top from tr25 (4 router violations) | pr13, tr25 |
| Timing models against flat timing | every port group within 5 ps at SS and FF | partition: every group within 1.1 ps at SS and 0.6 ps at FF (queue outputs). Top, both modes: FF within 5 ps; SS within 1.4 ps but for the scan chains, 7.0 ps pessimistic at `scan_out[18]` | own check on pr13 and tr25 |
| Partition setup at SS, hold at SS and FF | 680 ps, no miss | sign-off: setup -1.0 ps at SS on 1 of 49,095 endpoints (`u_wd_queue.fetch_row_up[0]` into a slot-buffer clock gate's enable), met at TT and FF; hold +17.0 ps at SS, +9.4 ps at TT and +3.5 ps at FF; 35 of 36 slack items; 0 router violations | pr13, complete sign-off run at b77384b |
| Top setup at SS, hold at SS and FF | 680 ps, no miss | sign-off of tr25: setup -92.3 ps at SS on 499 of 38,172 endpoints (window pair 0's decide stage), met at TT and FF; the partitions' own minimum period 3.0 ps short at SS; hold +14.5 ps at SS and +7.2 ps at TT, -0.9 ps at FF on 2 endpoints (a receive word from station 1 into partition 1); 32 of 36 slack items; 4 router violations | tr25, complete sign-off run at f45ba77 |
| Insertion delay, every flop and the MAC's | at most 640 ps | 682.3 ps at SS, 433.2 ps at FF (a leaf of partitions 2 and 3) | own check on tr25 with pr13 |
| Skew across partitions, top and MAC | at most 120 ps | 238.1 ps at SS, 152.0 ps at FF (station 1 to partitions 2 and 3) | own check on tr25 with pr13 |
| Fabric and register port budgets | 340 ps, 1.6 ns | early run on the placed top and routed top: sdc 21 of 21, constrained and exceptions pass; the fabric outputs miss setup by 89.7 ps at SS on 303 of 980 | tr13, e64bd9b |
| Partition budgets, one constraint set | all four placements | 12 port groups in `signoff/txd_port.toml`; timing audit of the routed partition: sdc 20 of 20, constrained 19 of 19, exceptions 3 of 3; clocks 6 of 10, port skew 40.3 ps at SS (limit 34 ps) on 4 of 6,740 port registers and clock slew 79.9 ps at TT on 4 pins | pr13, complete sign-off run at b77384b |
| Starting utilization, channels, layers | 63%, at most 12 um, M1 to M6 and M1 to M7 | floorplan check 7 of 7 at both levels: top channels 11.82 to 11.97 um | pr6, tr13 |
| SLVT share | at most 32% | 0.0% at both levels (top: 60,706 cells) | pr6, tr13 |
| Static IR drop | at most 3% a rail, with the MAC's pins (partition share 1%, top 2%) | partition passes (0.59% on VDD and 0.52% on VSS, read from its voltage map); top 3.16% on VDD and 2.96% on VSS at the MAC (share 2%, fails) in a run that drew no partition current, so understated (tr23 with it: 4.64% and 4.90% at partition 3); at the MAC's pins 3.16% on VDD against 3% | pr13 and tr25 sign-off; own MAC check on tr25 |
| Latency | at most 18 cycles | 18 cycles on a lone 256-byte write (dense frames 34) | sign-off bench of both levels, f45ba77 |
| Throughput | one word per cycle (goal 990 per 1,000) | 990 on the throughput mix; 999, 999 and 994 with rejected duplicates (`probe_reject_rate`) | sign-off bench and `tb/run.sh`, d0f2309 |
| Flat timing across both levels | SS and FF, every MAC path | each corner with its own fabric lead: SS setup -97.2 ps, hold +7.9 ps; FF setup +123.0 ps, hold -0.9 ps (a receive word from station 1 into partition 1); MAC paths met (outputs hold +7.9 ps at SS); window bank inputs setup -71.0 ps on 62 pins; 770 drivers without full parasitics | own check on tr25 with pr13 |
| Bench, coverage, mutants | pass; 90% lines and branches; 26 of 30 and 14 of 20 mutants | 12 of 12 sign-off runs and the eight probe runs of `tb/runs.txt` pass; coverage passes at both levels; partition 28 of 30 and 20 of 20 caught; top 27 of 30 and 17 of 20 caught; every survivor listed with its reason | sign-off runs on pr13 and tr25 at f45ba77, `tb/run.sh` (run records Bench meetings and mutants, Rejected runs of a whole queue ring) |
| Cells | about 70,000 a partition, 30,000 at the top | 83,598 at `LANES` = 2 (102,226 at 4); top 44,928 at synthesis | s1, pr13, tr25 |

## Open items

- **The top routes, but not clean.** Run tr25 lays out the current RTL with
  the grid and bumps of tg3 and the flow of tr19, whose rails' via stacks
  are two cuts wide and whose partitions' last two rows are taken out from
  under their south-edge pins. The router leaves 4 violations, at the lower
  window banks' top pins beside the upper banks, and the sign-off's LVS
  finds one short there (run records Top clock tree and global route and
  Rejected runs of a whole queue ring). The window's register access (44
  wires) still crosses the MAC.
- **Register port.** The probe runs of `tb/runs.txt` pass (run
  records Register port misses and Core-reset flag and rejected frames).
  Because the core-reset flag waits through a management reset, the first
  access after a long management reset meets the flag of a core reset that
  ended early in it, and the interface's 12-cycle bound counts from the
  later of the two resets' ends.
- **Top timing.** The complete sign-off run on tr25 gives setup -92.3 ps
  at SS on 499 endpoints, led by window pair 0's decide stage (`read_hit`
  into `decide_row`), then the merges' pair stages and the fabric ready
  inputs. The partitions' views give their own minimum period 3.0 ps short
  at SS. Hold is met at SS and TT and misses by 0.9 ps at FF on 2
  receive words from station 1 into partition 1. Slew misses on 20 pins at
  SS and 2 at TT and FF. The 32 SerDes nets have no parasitics, because
  their die pins meet the MAC's pins without a wire. tr23, on the partition
  before the queue mend, read setup -91.5 ps and hold -21.3 ps at SS; the
  layout of tr25 is a new run of the top's scripts, with one small
  clock-tree step added (8725a50), on the new partition, and its routed
  repair gained nothing on the decide stage.
- **Clock insertion and skew.** `scripts/clock_insertion.tcl` on tr25 with
  pr13 gives 682.3 ps at SS against the 640 ps cap, at the write-header
  queue's `fetch_row_up` registers of partition 2, and 238.1 ps of skew
  against 120 ps, from the early station 1 (152.0 ps at FF). The flow
  clocks the stations about 135 ps ahead of the top registers' mean so
  that they hold the MAC's words without delay cells.
- **Top sign-off.** The complete run with `--record` on tr25 (run record
  Rejected runs of a whole queue ring) passes the bench, mutants,
  equivalence, gate-level simulation, grid, crossings, macros, corners,
  power and DRC on the windows that it draws. It ends SIGNOFF OPEN: 22
  checks pass, and slack, electrical, parasitics, routing and LVS (the router's 4 violations and
  one short), IR and levels are open. IR reads 3.16% on VDD and 2.96% on
  VSS at the MAC against the top's 2%, but this run drew no partition
  current, because the partition's own first complete run had been
  stopped (item below) and left no report. With each partition's 194.6 mW,
  tr23 read 4.64% and 4.90% at partition 3. Levels could not judge for the
  same reason. Run alone after the partition's second complete run
  (`--only levels`), it reads the partition's SIGNOFF OPEN.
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
- **Hand-off.** `make handoff` builds every view of both levels from pr13
  and tr25. The partition's model is within 1.1 ps of flat timing in every
  port group. The top's model gives the scan chains through the partitions
  7.0 ps less setup slack than flat timing at SS (tolerance 5 ps), on the
  pessimistic side. Zofingen-TXD integration, section Timing model, has the
  figures.
- **Latency run's stage table.** The latency run checks that each frame
  under the bound ends in the cycle that the specification's stage table
  gives. On other seeds than the run's own, that check fails: on ed37632,
  21 of seeds 1 to 40 had such a frame end 1 or 2 cycles later than the
  table, and none above the 18-cycle bound. The table describes lone
  requests. The likely cause, not confirmed, is that a frame whose first
  word completes no data row is packed one cycle later. Seed 2, which the
  bench runs, passes.
- **Partition, run pr13 (d0f2309, flow of 739b027).** The queue mend
  changed the netlist, and with it the partition's height (235.98 um) and
  pins, so both levels were laid out again. Neither level carried an ECO
  script or metal patch of its own, so none is left behind. The first runs stopped at
  global route. Two clock-tree steps let the third through: the SRAM clock
  feeds are chosen on a measurement of all of them together, and late
  registers in the enable cones of the queues' slot-buffer clock gates
  move to tree nets near the mean. The flow reads setup -5.4 ps at SS
  (`rx_valid` into an input-entry clock gate) and 0 router violations.
  Sign-off reads setup -1.0 ps at SS on one slot-buffer gate enable, and
  the port buffer of `wd_ready` is back, so electrical passes but for its
  pending row, which is removed. Its first complete sign-off run was
  stopped by the machine running out of memory when the top's run was
  started beside it. The second, run alone with `--record`, ends SIGNOFF
  OPEN with 26 checks passed, among them bench, coverage, mutants (28 of
  30 and 20 of 20 caught), gate-level simulation, equivalence, electrical,
  LVS, DRC, routing and IR. Slack is open on the 1.0 ps, and clocks on port
  skew, 40.3 ps at SS on 4 of 6,740 port registers (limit 34 ps), and clock
  slew, 79.9 ps at TT on 4 pins (limit 60 ps). The write packer's FIFO never
  holds more than 4 of its 8 entries under legal input, so entries 4 to 7
  carry no function (run record Bench meetings and mutants).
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
