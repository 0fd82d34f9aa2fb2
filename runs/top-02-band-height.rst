top-02: the south band's height
===============================

The first layout with the lane's routed views (75.168 x 96.12 um) had the die at 1.4:1 from the
lanes' width, 346.68 x 247.86 um, which left a south band of 38.6 um. Global routing overflowed by
10,510 gcell tracks, all of it horizontal and in the middle third of the band, where the top's
units meet the wires to all eight lanes::

  M2   5022
  M4   2952
  M6   2363

The router put the tightest area at (179.0, 37.6) to (181.3, 39.9) um, at 127% of what detailed
routing can fill, with 1.3% of the die above 100% (its message is quoted in the tools' log excerpts).

The placer had also packed the logic into the middle 220 um of the band at 70 to 80% density,
leaving both ends empty, and its long control wires to the stream banks at the two ends missed
setup by 86 ps at global route.

A placement density of 0.5 spread the logic over the whole band and met setup, but left the
overflow. The band's height is therefore set by routing, not by the top's area: the script now
takes the larger of the height that 1.4:1 gives and a band of 50 um, and widens the die to keep the
ratio; the extra width goes to the margins west and east of the lanes, since no channel may pass
12 um.

=====================  ==========  ==========  ==========  ==========
South band             38.6 um     38.6 um     45.1 um     50.2 um
placement density      0.65        0.5         0.5         0.5
die (um)               346.7x247.9 346.7x247.9 356.0x254.3 363.0x259.5
global-route overflow  10,510      9,487       1,971       199
setup WNS, global      -86.5 ps    +11.1 ps    +29.6 ps    +12.6 ps
=====================  ==========  ==========  ==========  ==========

The 50 um band then routed in detail with 157 violations, 140 of them shorts at the lane pins: the
band's M5 straps ran up to the lanes' south edge, under pins on the same tracks, and the router
reached those pins from M6, inside the lanes' obstruction. The M5 straps now stop at the lanes'
1 um halo, and the next route ended with no violation.
