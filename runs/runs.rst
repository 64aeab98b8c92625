Runs
====

One row per run that decided something. WNS and TNS are setup at SS with the
SDC's derates; hold is the worst hold slack at SS and FF; overflow is in
gcells at global route (from tr9 on, gcell edges short of tracks); DRC is
the router's violation count. A run on RTL
that was later changed names the commit whose RTL it led to. The records
beside this table give the paths, causes and fixes.

======  =========  =======  ==========  ========  ==========  =============  ========  ======  ===========================================
Run     Level      Stage    Cells       WNS (ps)  TNS (ns)    Hold (ps)      Overflow  DRC     Record, RTL
======  =========  =======  ==========  ========  ==========  =============  ========  ======  ===========================================
s1      partition  synth    102,226     -41       n/a         n/a            n/a       n/a     four lanes; LANES set to 2 in d022a19
s2      partition  synth    81,213      -39       n/a         n/a            n/a       n/a     two lanes, d022a19
p0      partition  place    81,027      -239.0    -41.1       not run        not run   n/a     partition-placed-timing, d022a19
p4      partition  place    83,391      -19.3     -0.033      not run        not run   n/a     partition-placed-timing, c03c889
c1      partition  route    older RTL   -288      -754        +8.6 / +2.9    0         1,977   clock-tree-and-route
t1      top        place    62,495      -332.5    -143.1      not run        12,806    n/a     top-placed-timing, 2bf3ec6
t10     top        place    66,824      -99.7     -4.8        not run        12,383    n/a     top-placed-timing, f8cbee4
c2      top        cts      older RTL   -308      n/a         -69 / -104     29,746    n/a     clock-tree-and-route
tr2     top        cts      41,911      -94.9     -103.2      -140 / -52     failed    n/a     top-route, 8149854
tr4     top        cts      41,911      -163.5    -67.5       -208 / -116    failed    n/a     top-route, 8149854
tr5     top        place    41,911      -72.3     -13.1       not run        not run   n/a     top-route, 01e1f0e
pr1     partition  cts      83,452      -178.1    n/a         not run        n/a       n/a     partition-route, 0d40fdc
pr2     partition  route    83,452      -60.2     -2.4        +19.8 / -5.3   0         n/a     partition-route, 0d40fdc
pr4     partition  route    83,452      -23.2     -0.23       +15.8 / +2.5   0         1,630   partition-route, 0d40fdc
pr5     partition  final    83,452      -20.4     -0.02       +18.0 / +6.2   0         0       partition-route, 866fdb4
pr6     partition  final    83,452      -17.7     -0.09       +19.4 / +1.7   0         0       partition-route, ports buffered, ECO
pr7     partition  final    83,452      -1.3      -0.001      +10.9 / +3.5   0         0       partition-route, 41c0f43
pr8     partition  final    see text    +4.6      0.0         +7.0 / -10.7   0         0       partition-route, 68ec01a
pr9     partition  final    see text    +1.3      0.0         +21.0 / 0.0    0         0       partition-route, f585d96
pr10    partition  place    see text    +13.9     0.0         not run        not run   n/a     partition-route, stopped after the tree, not kept
tr7     top        cts      41,911      -147.0    n/a         +13.1 / 0.0    failed    n/a     top-route, 8149854
tr8     top        cts      41,911      -108.9    n/a         -8.6 / -36.2   failed    n/a     top-route, 8149854
tr9     top        cts      41,911      -157.1    -148.3      +1.6 / 0.0     4,773     n/a     top-route, 8149854
tr11    top        cts      41,911      -143.9    -141.9      -0.3 / -46.4   596       n/a     top-route, 8149854
tr12    top        route    41,911      -517.0    -391.3      -250 / -210    638       14,494  top-route, global-route parasitics, 8149854
tr12    top        final    63,091      -317.0    -162.3      -58.9 / -50.4  638       14,494  top-route, flow extraction, 1887bfa
tr13    top        final    60,706      -278.5    -130.0      -24.6 / -8.1   see text  13,729  top-route, flow extraction, e64bd9b
tr14a   top        place    tr13 RTL    -878.8    n/a         not run        not run   n/a     top-route, trunk and region, not kept, 9c9fb61
tr15a   top        route    4187ee4     -1,449.9  -1,330.7    -386 / -364    24,681    n/a     top-route, global-route parasitics, keep-out and band scan
tr15d   top        cts      4187ee4     -85.8     -10.5       +3.1 / +2.0    3         n/a     top-route, bare MAC words, 8d65ce7
tr15d   top        route    4187ee4     -468.6    -310.4      -157 / -101    3         n/a     top-route, global-route parasitics, 8d65ce7
tr16    top        cts      cab6285     -74.5     -22.6       -13.7 / -0.8   623       n/a     top-route, band stages and window RTL, 15a67d9
tr16    top        route    cab6285     -261.9    -56.9       -48 / -52      623       16,305  top-route, global-route parasitics, 15a67d9
tr16    top        final    63,447      -222.3    -31.2       -18.9 / -7.2   623       16,305  model-check, flow extraction, 15a67d9
tr17    top        cts      1d18c61     -134.9    -14.7       +3.9 / +2.1    667       n/a     top-route, stations 0 and 3 spread, pr9 views, cae6013
tr17    top        final    1d18c61     -231.1    -26.0       -65.4 / -52.1  667       8,094   top-route, flow extraction, cae6013
tr18    top        cts      1d18c61     -54.1     -6.8        -12.1 / +1.3   0         n/a     top-route, window regions into the corners, 5871a9e
tr18    top        route    1d18c61     -144.4    -73.8       -25.8 / -17.3  0         n/a     top-route, global-route parasitics, 5871a9e
tr18    top        final    62,515      -100.9    -30.2       -20.1 / -13.4  0         2,932   top-route, flow extraction, 5871a9e
tr19    top        cts      1d18c61     -57.5     -3.9        +14.9 / +3.3   0         n/a     top-route, pin access, feedthrough buffers, scan enable tree
tr19    top        route    1d18c61     -117.8    n/a         -25.1 / -21.0  0         4       top-route, global-route parasitics, core_clk group
tr19    top        final    65,111      -101.1    -14.2       +11.5 / -1.1   0         4       top-route, flow extraction after the ECO, 89a89e7
tr20    top        final    02075d1     -125.3    -26.3       -30.0 / -28.1  not read  124     register-band, bank command laid out, not kept, 0edb47f
tr21    top        cts      e77ff67     -56.2     -4.9        -4.6 / +0.5    0         n/a     top-route, grid of tg3 with the tr19 flow
tr21    top        final    e77ff67     -73.4     -15.4       -9.5 / -1.7    0         4       top-route, flow extraction after the ECO
tr22    top        final    e77ff67     -149.9    -13.7       +0.2 / -26.5   not read  5       top-route, station root steered, not kept
s3      top        synth    42,861      -38       n/a         n/a            n/a       n/a     register-band, before the band path, df5f7f3
s4      top        synth    43,053      -25       n/a         n/a            n/a       n/a     register-band, 8c3b1b5
s5      top        synth    44,924      -22       n/a         n/a            n/a       n/a     register-band, register-port-misses, before, 2d045d8
s6      top        synth    45,632      -27       n/a         n/a            n/a       n/a     register-band, bank command registers, 02075d1
s7      top        synth    44,945      -36       n/a         n/a            n/a       n/a     register-port-misses, d040949
tg1     top        place    65,860      -1.1      -0.001      not run        not run   n/a     top-grid, 4 threads, grid of 2d045d8
tg2     top        place    66,483      -9.1      -0.009      not run        not run   n/a     top-grid, 4 threads, grid of 0c6193b
tg3     top        final    64,195      -108.8    -21.1       -6.8 / +1.0    0         2,008   top-grid, 4 threads, flow extraction, 0c6193b
pr11    partition  final    83,540      +2.5      0.0         +16.1 / +2.0   0         0       reset-flag-and-rejects, channel strap pairs, df27dad
pr12    partition  final    df27dad     -2.8      -0.003      +16.4 / +4.4   0         0       reset-flag-and-rejects, port nets kept, not kept
tr23    top        final    df27dad     -87.7     -8.2        -4.1 / -9.0    0         4       reset-flag-and-rejects, flow extraction after the ECO, pr11 views
pr13a   partition  route    83,598      -83.2     -3.239      +27.3 / +10.4  0         n/a     rejected-ring-runs, stopped at global route, not kept, d0f2309
pr13b   partition  route    83,598      -67.7     -2.081      +27.8 / +12.0  0         n/a     rejected-ring-runs, SRAM feeds measured, stopped at global route
pr13    partition  final    83,598      -5.4      -0.012      +30.2 / +11.6  0         0       rejected-ring-runs, launch registers pulled, 739b027
tr24    top        final    44,928      -108.5    -28.077     -19.3 / -5.4   0         34      rejected-ring-runs, flow extraction after the ECO, pr13 views, not kept
tr25    top        final    44,928      -110.3    -24.260     +12.3 / +0.4   0         4       rejected-ring-runs, flow extraction after the ECO, pr13 views, 8725a50
tr26    top        route    44,928      -135.8    -28.887     +11.8 / +3.2   0         4       rejected-ring-runs, setup and hold repair on the global routes, before the ECO, not kept
======  =========  =======  ==========  ========  ==========  =============  ========  ======  ===========================================

Synthesis figures are the synthesis tool's estimates at 680 ps. Placed
figures use placement parasitics and ideal clocks, route figures global-route
parasitics, and final figures the layout's extracted parasitics. Sign-off
figures are in signoff-partition and signoff-top.
