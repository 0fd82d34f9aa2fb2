top-05: crosstalk cures in the repair on global routes
======================================================

After global routing, the top's repair inserted 16,575 buffers in 15,468 nets, although it found
only 6 slew, 1 capacitance and 1,221 wire-length violations. The layout tool reported 15,496 nets
into or over the lanes that it cured for sharper edges (its messages are quoted in the tools' log
excerpts).

The layout tool cures nets that run into or over hardened blocks against switching neighbours,
whether or not any limit asks for it, and at the top almost every net runs into a lane or over one.
The cell count of the top rose from 25,700 after synthesis to 55,100, most of them BUFx2 chains.

The top's stage now calls a hook ahead of that repair, in which the tool's own setting turns these
cures off; the hook itself belongs with the other tool hooks. A trial with the cures off, from the
same clock-tree database:

==========================  ==============  ==============
                            cures on        cures off
==========================  ==============  ==============
buffers from the repair     16,575          10
top cell area               6,990 um2       5,869 um2
setup WNS after finish      +14.1 ps        +29.5 ps
hold WNS after finish       +11.7 ps        +12.2 ps
power of the top's cells    29.2 mW         26.8 mW
global-route overflow       108             108
==========================  ==============  ==============

The power is the layout tool's estimate at an activity of 0.2. No limit of sign-off asks for the
cures; crosstalk is not judged there.

The hook that turns the cures off was not committed with this record. The top's stage called it,
found no file and went on, so the layouts of top-06 to top-08 were built with the cures on; the
signed-off netlist of top-08 holds 19,581 BUFx2. The hook landed later, and a missing hook now stops
the stage.
