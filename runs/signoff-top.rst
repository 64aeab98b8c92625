Top sign-off
============

The top has no routed layout (run record Top clock tree and global route), so
its sign-off ran in full but could judge only what needs no layout. The
checks that need the final DEF or GDS ended in an error, and each is listed
in signoff/pending. The run was stopped after gatesim, because with the
partition's run beside it the machine ran out of memory; levels, goals,
faults and record did not run. Two further runs judged the function and the
placed design.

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
