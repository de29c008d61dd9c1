r06: timing repair after placement
==================================

The placed paths of r04 ran through fanout trees of ``sg13g2_buf_1`` with slews of 1.1 to 1.6 ns, because placement repaired only slew and capacitance.
A path from the framer shows it:

::

  u_framer.fr_data[5]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)    0.440
  fanout14914/X (sg13g2_buf_1)   slew 1.643            1.150
  fanout14913/X (sg13g2_buf_1)   slew 1.212            1.205
  fanout14912/X (sg13g2_buf_1)   slew 1.087            1.135

Three passes of setup repair on the tree of r05, tried alone, took 182 s and brought clk_core from -34.93 to -15.80 ns (TNS -16,405 to -5,050 ns), with 1,608 cells sized up and 776 buffers added.
The flow now repairs setup for five passes after detailed placement (``flow/place_repair.tcl``) and two after the tree, without removing buffers, since the scan nets run through some of them.

On the RTL of commit 8673247 (flow mode, scan paths free, 4,956 failing endpoints before repair):

::

  worst slack max -34.74   (before repair)
  worst slack max -15.17   (after five passes)
  tns max -4772.72

The rest of the slack has to come from the RTL, above all the parser's field walk.
