r11: the framer's walk per start field, not adopted
===================================================

The placed slow-corner path that sets clk_core's slack runs from the intake's ``seg_first`` register through the framer's restore select and its lane-by-lane walk into ``u_framer.rem``, ``rid`` and ``phase``.
With the placement repair's rebuffer chains removed (``remove_buffers`` on every ``rebuffer*`` cell of the placed database of commit 7097b52), it is 17.15 ns of logic, about 60 levels:

::

  u_intake.seg_first$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)   0.470
  _102384_/Y (sg13g2_nand2_2)                          1.184
  ...
  _185673_/Y (sg13g2_nor2_2)                          17.154
  u_framer.rem[1]$_DFFE_PN0P_/D                       slack -9.735

The same database with its 840 rebuffer cells in place reads -9.32 ns, with 110 ``sg13g2_buf_1`` in series on the worst path (13.5 ns of it).
So the chains don't make the worst path, the walk does, and the repair strings buffers along side branches of it.
Size-only repair after removing the chains gave -8.72 ns and a worse TNS (-5,212 against -4,577 ns), and the flow was left as it is.

A branch then restructured the framer in two steps, each measured by one placement of the flow of 7097b52:

- Packet ends and URI failures were taken from the start state, and failures kept out of the lane walk. The unit alone went from 7.26 ns over 60 levels to 5.42 ns over 40, and placement gained nothing (-9.36 ns, TNS -5,779 ns).
- The word's walk was worked out for each start phase and each lane where the start field ends (111 cases), with the start state only selecting among them.

=========================  ==============  ================
Placed clk_core            7097b52         both steps
=========================  ==============  ================
WNS (ns)                   -9.32           -7.74
TNS (ns)                   -4,577          -3,718
Failing endpoints          1,618           1,591
Worst framer path          17.15 ns        13.83 ns
Worst aligner path         -8.13 ns        -9.34 ns
Policy to ``u_rule1``      -1.06 ns        -3.88 ns
Bench check (4 threads)    24 s            128 s
Mutants, all               25 of 30        24 of 30
=========================  ==============  ================

The change was not adopted.
Its gain is about the spread between placements of the same RTL, the aligner and the policy got worse, the mutant check fell to 80% with a new survivor in the new code, and a bounded equivalence check against the old framer (8 cycles from reset) was only completed on an earlier version of it.
The 111 cases share the lane decodes of ``seg_keep`` and the data flags, so about 6 ns of the remaining framer path is fanout before any logic.
A walk that meets 8 ns needs fewer start cases with shared lane decodes, or an architecture that takes the saved state a cycle earlier; it stays open.
