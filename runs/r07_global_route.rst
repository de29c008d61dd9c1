r07: global route overflow
==========================

The first global route of the full design ended with 35 overflows (GRT-0116), all at the mouth of the context channel, where the two context SRAMs end and every intake input and their read data turn east:

::

  Metal2          280522        132243           47.14%             0 /  2 /  5
  Metal3          523407        259605           49.60%             1 /  0 /  7
  Metal4          681430        187993           27.59%             0 /  2 /  8
  Metal5          855854        233366           27.27%             2 /  0 / 15
  violation type: Horizontal congestion
          comment: capacity:5 usage:7 overflow:2
          bbox = (684.0000, 828.0000) - (691.2000, 835.2000) on Layer -

The channel between the context SRAMs went from 100 to 140 um, and the Metal2 and Metal3 derates from 0.65 and 0.5 to 0.55 and 0.45.
That left 18 overflows at the SRAMs' east corners on Metal5, where the clock nets (kept on Metal4 and Metal5 for the tree's wire estimate) meet the SRAMs' Metal5 straps.
With the derate of Metal4 and Metal5 at 0.05 instead of 0.15 the route had no overflow, at 20% use of those layers:

::

  Metal2          345056        149494           43.32%             0 /  0 /  0
  Metal3          572457        252729           44.15%             0 /  0 /  0
  Metal4          793289        161208           20.32%             0 /  0 /  0
  Metal5          976502        190237           19.48%             0 /  0 /  0

Letting the clocks use Metal3 as well, at 0.15, also routed without overflow; it was not taken, because the tree is estimated on Metal4.
