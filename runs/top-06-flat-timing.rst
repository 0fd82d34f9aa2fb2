top-06: flat timing across both levels
======================================

The project's flat timing links the top's routed netlist with every lane's, reads each level's
extracted parasitics and times the three modes at the slow and fast corners with the modes' own
constraints. Its first run on the top that had passed sign-off alone failed twice.

In func_a at the slow corner, the last flop of scan chain 34 drove ``scan_out[34]`` over seven
repeaters and missed the 375 ps output budget by 1.2 ps: both eastern chains ended at the west side
of their bands, some 80 um from their pins. They now run west and back east.

Every mode then failed hold at the fast corner by 10 ps on the stream outputs::

  Startpoint: u_output_bank.tdata_n[263]$_DFF_P_
  Endpoint: m_axis_tdata[263] (output port clocked by clk_a)
     1.83  234.44 ^ u_output_bank.tdata_n[263]$_DFF_P_/CLK
     0.71  281.32 ^ u_lane0/u_farrow_yi_even.offsets[0][0]$_DFFE_PP_/CLK
    20.00  297.58   output external delay
          -10.00   slack (VIOLATED)

Flat, the ports count from the register nearest the mean arrival of both levels, a lane register,
whose late clock lies past the early clock of the top's output registers by the derates on two
branches that part at the test mux. Alone, the top counts from one of its own registers and had
11 ps of hold. The layout's constraints now repair output hold against 45 ps instead of the
specification's 20; the sign-off constraints keep 20.

=======================  ==============  ==============  ==============
flat, worst (ps)         first           chains turned   output hold 45
=======================  ==============  ==============  ==============
func_a SS setup          -1.2            5.5             22.8
func_a FF hold           0.2             -10.0           10.7
func_b FF hold           0.2             -10.0           10.7
shift FF hold            0.2             -10.0           10.7
hold buffers             4,067           4,067           5,071
=======================  ==============  ==============  ==============

The project's clock check on the same runs reads 494 ps of insertion from clk_a to the latest
register (limit 600), at most 33 ps of skew on the lane-to-top paths (limit 100) and 14 ps inside a
lane (limit 80).
