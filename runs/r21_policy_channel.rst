r21: a wider policy channel, and Metal3's global-route derate
==============================================================

Global route of r18's placement overflowed by one track in a few tiles at both ends of the policy channel (95 overflows, record r18).
Two wider channels were placed on the RTL of commit ed1e9b4 (that of r20), with ``set policy_channel`` in ``flow/floorplan.tcl`` changed in the run's checkout only:

=======================================  ==============  ==============  ==============
Figure                                   r20, 120 um     r21, 160 um     r22, 200 um
=======================================  ==============  ==============  ==============
Placed clk_core WNS                      -0.88 ns        -1.37 ns        -1.96 ns
Placed clk_core TNS                      -321 ns         -390 ns         -717 ns
Global route overflow, Metal3 at 0.45    not run         10              not run
=======================================  ==============  ==============  ==============

r21 ran ``make route``, which built the clock tree and stopped at global route: 10 overflows, 6 on Metal5 and 4 on Metal4, all five congested regions at the channel's west mouth (x = 1,692 to 1,699 um).
r22 was stopped after placement.
The wider channels cost placed slack, and the 160 um one still overflowed, so the channel stays at 120 um.

Global route was then run in a scratch OpenROAD session on the tree databases of r18 and r21, with the flow's layer settings except Metal3's adjustment, 30 congestion iterations, and ``-allow_congestion`` so that the overflow could be read.
The session ran ``global_route`` alone, without the flow's pin-access step and its other options, so its figures are not the flow's:

=======================================  ==============  ==============
Metal3 adjustment                        r18 (120 um)    r21 (160 um)
=======================================  ==============  ==============
0.45 (the flow until now)                95              10
0.35                                     0               0
=======================================  ==============  ==============

``flow/fastroute.tcl`` now derates Metal3 by 0.35.
The flow itself, on the placement that this setting gives, still overflowed by 17 on Metal5 (record r23).
Detailed routing has not run with this setting.
