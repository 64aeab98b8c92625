Top clock tree and global route
===============================

These runs took the top through the clock tree to global routing on views of
the routed partition, tr1 with the RTL of f8cbee4 and the others with the
RTL of the 18-cycle latency and the shortened window grant stage (8149854)
on the ECO'd partition (pr6). None reached detailed routing: global routing
failed in every run that got there.

=====  ==========================================  ========  ==========  ===========  ==========================================
Run    Change                                      Placed    Mean clock  Hold after   Global route
                                                   WNS (ps)  at SS (ps)  tree (ps)
=====  ==========================================  ========  ==========  ===========  ==========================================
tr1    partition views balanced to their largest   -34.7     668         -214.5 SS    not reached
       insertion
tr2    views balanced to the partition's mean      -63.2     540         -140.1 SS,   2,031 nets across the foot of the channel
                                                                         -52.5 FF     between partitions 1 and 2, 1,058 tracks
tr3    stations 1 and 2 fenced into the channel    n/a       n/a         n/a          placement stopped: fence at 109%
       over the MAC, with their output inverters
tr4    wider station fences                        -68.6     572         -207.6 SS    4,783 nets across the strip over the MAC,
                                                                                      3,421 tracks, 14 times capacity at the
                                                                                      MAC's north-west corner
tr5    fences taken back (committed state)         -72.3     n/a         n/a          not run
tr6    station fences of 60 um, clear of the       n/a       n/a         n/a          6,524 nets across the strip from the
       MAC channel's ends (scratch copy)                                              MAC to partition 3, 5,828 tracks
=====  ==========================================  ========  ==========  ===========  ==========================================

Hold figures are after hold repair. From tr2 on, the receive words of ports 1
and 2 get no hold delay (their nets are held untouched), so the SS hold
figures are those paths' misses.

Clock insertion (tr1, tr2). The partition's view gave 349 ps as its largest
clock tree path at SS, from a few deep leaves, while its registers average
271 to 283 ps. The top's tree balanced its own registers against the
largest, which put them at 668 ps, over the 640 ps cap, and forced the MAC
pin 255 ps ahead of them. The views now carry the mean as their largest
path. The top's mean fell to 540 ps, the MAC clock lead to 150 to 190 ps,
and every register then stands within the cap (MAC flops at 580 ps).

Receive hold and congestion (tr2 to tr4). The MAC's outputs can change 90 ps
after its pin, which the tree reaches 150 ps or more before the stations, so
each receive bit needs about 100 ps of delay at SS. With the delay cells of
ports 1 and 2 in the design (2,600 cells in the first runs), they and the
station registers filled the 6 um of rows over the MAC and the foot of the
channel between partitions 1 and 2, whose narrow ends then had to carry the
nets. Leaving those delay cells out did not clear it: 785 output inverters of
the stations and 143 relay registers still stood in that channel foot
(tr2). Fencing the stations into the channel over the MAC moved the
crowding to the strip over the MAC (tr4).

Tried and taken back, each in a scratch copy:

- Stations 1 and 2 hung on the MAC's clock branch, about 150 ps early, with
  the partitions taking the hold delay on their receive inputs: one delay
  cell behind each receive input cost the partition 90 ps of placed setup,
  and hold repair against a 120 ps earlier input at both corners took the
  partition's setup to -136 ps after the tree.
- Stations hung on tree nets chosen for an early arrival: their clock pins
  spread from 505 to 754 ps, because one net fed groups up to 100 um away.

Open: the receive stations of ports 1 and 2 need a place and a clock that
meet hold on 1,064 bits without crowding the channel over the MAC. Timing at
the top is also open: placed WNS -72.3 ps (window bank address from the
victim pointer, and the partitions' window requests that now run straight
across the die to the window's port buffers).
