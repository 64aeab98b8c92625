First clock trees and routes
============================

These runs took the netlists of an earlier RTL, which still missed timing by
about 300 ps, through the clock tree and routing, to prove the scripts at full
size. Their slack figures say little about the design; their clock, hold and
routing figures do.

=========================  ==================  ===================================
Figure                     Partition (c1)      Top (c2)
=========================  ==================  ===================================
Tree run time              175 s               129 s
Register arrival at SS     251 to 315 ps       539 to 606 ps (mean 591 ps)
Register arrival at FF     150 to 197 ps       not measured
Partition clock pins       n/a                 297 to 302 ps at SS
Insertion at SS, largest   315 ps              about 636 ps (MAC pin 436 ps + 200)
Hold SS / FF               +8.6 / +2.9 ps      -69 / -104 ps (fabric outputs)
Global route               no overflow         29,746 gcell edges short; failed
Router violations          1,977, 1,856 after  not reached
                           the ECO stage
=========================  ==================  ===================================

Partition. 1,702 of the 1,837 listed violations lie within 1 um of the register
files' pin edges, 1,524 of them on M4, many against the macros' own M4 supply
bars. This points at pin access beside the macros or at the partition grid
there, not at the router's settings.

Top. The tree builder balances against the largest insertion in the
partition's view (324 to 349 ps), so the top's registers sat at 591 ps, above
the 500 ps that the fabric budgets assumed. The fabric outputs then failed hold
against a fixed -140 ps output minimum. The SDC now takes the neighbours' lead
from the measured arrival at each corner, which gives 49 ps at SS for this
tree (commit f6d8471). Global route failed across the centre strip, where
4,629 nets met 3,383 tracks; the top's retiming of t10 addresses that.

Hold repair freed the HB delay cells, which the platform bars: with buffers
alone the partition took 9,314 hold cells instead of 4,064, and the top's
stations stayed 110 ps short at SS.
