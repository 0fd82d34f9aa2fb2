lane-04: SRAM clock pins and setup margin
=========================================

Two margins were thin on the routed lane. The SRAM's clock pins load 25 fF each, and the buffer
that drove each of them, a copy of the nearest leaf buffer, was a BUFx4. They arrived about 20 ps
after their registers' mean at SS, which costs the SRAM's read path that much setup and asks more
hold buffers on its write inputs. And as the lane RTL changed, the finished lane kept only 6 ps of
setup slack at SS in the layout's own timing, since the repairs aimed at zero.

The SRAM clock buffers are now BUFx12f, placed beside the pins, and the repairs behind the clock
tree and after global routing aim at 10 ps of setup margin.

=============================  ==========  ==========
SS, layout timing              before      after
=============================  ==========  ==========
wclk after clk_lane's mean     20 ps       9 ps
rclk after clk_core's mean     20 ps       11 ps
setup WNS at finish            +6.0 ps     +25.2 ps
hold WNS at finish             +11.7 ps    +11.6 ps
cell area with taps            4398 um2    4459 um2
=============================  ==========  ==========

The lane RTL changed between the two columns of the last three rows, so the area figure mixes the
margin's cost (about 1.4%) with the RTL's own change.
