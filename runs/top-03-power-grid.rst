top-03: the top's power grid against bumps
==========================================

The first grid of the top had 1.6 um M9 straps every 21.6 um for each rail, M8 straps over the
lanes' M6 straps, and M7 landing straps joining the two every 21.6 um, placed from the lane's own
origin. Fed over the whole M9 grid, as sign-off does without sources, it showed almost no drop.
Fed instead from bumps 43.2 um apart for each rail, each taken as a strap section of 12 um, an
estimate on the routed top read 4.0% on VDD and 4.7% on VSS, with every lane at the 24 mW of its
own sign-off run and the top's cells at an activity of 0.2 (29 mW). The drop is the M9 straps',
which are thin in this kit, and lay over the lanes:

=============================  ==============  ==============
worst drop (mV, 0.7 V)         VDD             VSS
=============================  ==============  ==============
first grid                     27.7            32.6
4 um M9, landing under M9      16.7            19.5
8 um M9                        15.2            17.0
rows from 1.08 um up           12.1            11.1
=============================  ==============  ==============

With 8 um straps the rest of the drop sat in the first row of cells, whose rails at the die's
south edge had no via to an M5 strap: the straps stop short of the pins there. The rows now start
four rows up from the south edge, which also leaves the pins free tracks.

A first try of 1.6 um M8 straps in the band raised global-route overflow from about 100 to 1,800:
their via stacks to the M5 straps put 1.6 um tall pads on M6 every 5.4 um, closing most of the
band's M6 tracks. The band's M8 straps stay 0.288 um wide.

These figures are the layout tool's own estimate with an assumed activity; sign-off's IR check,
on the workload's power, has not run yet, because the testbench does not yet pass.
