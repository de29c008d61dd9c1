Timing closure and RTL changes since freeze
===========================================

This page follows the design from the frozen RTL to run r28, the last pass to GDS with hand-off views and the whole sign-off (commit ef61b40).
The table of runs and the record of each run are in ``runs/runs.rst``.

Placed timing from r16 to r28
-----------------------------

Since r16, new placement settings in the flow and four RTL changes in the intake, framer and aligner moved placed clk_core slack from -6.31 ns to -0.39 ns, within the target of -0.40 ns.
On the RTL and flow of commit ef61b40 it is -0.387 ns, with TNS -2.7 ns and 29 of 18,135 endpoints failing, all in the aligner (run r28), and CI's clean placement of the same commit gave the same figures.

The flow maps with ABC's delay script, places timing-driven, and repairs without the smallest buffer (``r17_placement_repair_chains.rst``).
After each round of setup repair it removes the chains of ``sg13g2_buf_2`` that the repair strings in series, which took r24's RTL from -1.48 to -0.83 ns (``r25_repair_chains_removed.rst``).
Setup repair may now also remove buffers on the long paths, with the port buffers held.
Of the 203 buffers it took out of r28's placement, 169 had been put in by timing-driven global placement, and r26's RTL went from -0.81 to -0.39 ns (``r28_buffer_removal.rst``).
The aligner's walk now forms the flags of its array counts and S7comm length sums without the shift or the sum, which took TNS from -239 to -17 ns (``r26_count_flags.rst``), and ``make prove-flags`` proves the two new functions equal to the expressions they replace.

Routing at the policy channel
-----------------------------

The new placements overflowed global route by a track or two at the west mouth of the policy channel (95 overflows in r18, 17 in r23 with a lighter Metal3 derate).
A soft placement blockage over that mouth removed them.
Run r24 passed global route without overflow, and its detailed routing ended with no violation (``r24_channel_mouth.rst``).
Runs r25 and r26 routed without overflow or router violation as well.

Routed timing in r28
--------------------

In r28, setup missed the 8.0 ns clock by 1.30 ns at the slow corner, in the aligner's four-lane walk (r26: 1.61 ns).
Data slew missed 0.75 ns at 90 pins at the slow corner, one SRAM read output drove 0.23 fF over its limit, clk_core's port registers were 0.505 ns apart against 0.5, and the own clock check found skew, mean insertion delay and two SRAM clock leads off target.
Sign-off's checks of hold, recovery and removal passed in every mode, and so did DRC, LVS, antenna, routing, IR drop, power and the rtl check, which in r26 had failed on the final database and is met with signoff 1.6d.

RTL changes since freeze
------------------------

RTL freeze was declared on the RTL of commit ff6d8e6 (runs r12 and r13).
Ten changes have been made since, each for a reason from a check:

- The aligner's and framer's walks index constant tables instead of calling functions, which removes the false combinational loops that the sign-off rtl check found. Each changed module was proved equal to its frozen version by Yosys's equivalence checker.
- The intake holds a ``SEQ`` write while a segment of its session-direction waits there, which closes finding M2 of the protocol models. Bench run ``race`` covers it, and it fails on the earlier RTL.
- For placed timing, three registers now hold what the walk decoded in every cycle: the intake's start-state select (``seg_restore``), the Variant type's element size and first phase beside the type, and three length flags per byte, from the framer's byte classes and beside the aligner's history bytes (runs r18 to r20). These changes add state, so they were not proved equal to the earlier RTL. The bench passes unchanged on each, and CI's bench, coverage and mutants pass on the last.
- Also for placed timing, the aligner forms the flags of shifted counts and of three length sums from the counts' own flags and the addends' low nibbles (run r26). ``make prove-flags`` proves both functions equal to the expressions they replace, for all inputs. A check of the whole aligner against its earlier version could not prove it, since the new flags read the framer's byte flags, which the aligner alone cannot relate to the bytes.
- For the verdict latency, the intake's ``in_tready`` keeps the last entry of its word queue free while beats stream in (commit 47bd48e). A long segment that streamed in right behind a one-word segment and ended in a page-crossing item took 13 cycles to its verdict with nothing queued (bench runs ``workload`` and ``random``). The change moves the cycles in which ``in_tready`` falls, so it was not proved equal to the earlier RTL. Every bench run passes on it with the latency at 12 cycles or less, and the decoder's stall and gap figures are unchanged.
- The intake holds a ``SESSION`` write that sets or clears a blocked bit until every segment accepted before it has its verdict, and only the new unblock bits of ``SESSION`` clear a blocked bit, which closes finding M1 of the protocol models. Bench runs ``race`` and ``epoch`` cover it, and their new cases fail on the earlier RTL. It adds 13 flops and 185 cells to the intake in the per-unit mapping of the flow's synthesis (``make synth-units``).
- The aligner denies with ``MALFORMED`` every inspected segment that starts in the malformed phase, so an unblock without a ``SEQ`` write no longer lets a failed stream pass uninspected. The term is registered beside the denial, off the walk. Bench run ``race`` covers S7comm and OPC UA under both default actions and the framer's failed phase, and its new cases fail on the earlier RTL.
- The aligner keeps a no-end flag beside each count of items, call arguments and array elements, and its open field's count is 28 bits wide, so exactly 2^24 - 1 of a count ends normally and an array of a fixed-size type of 2^24 bytes or more is skipped whole. ``make bench-counts`` covers both outside the twelve runs and fails on the earlier RTL, and ``make prove-flags`` proves the count flags against the full 28-bit products. The aligner alone maps to 17,934 cells against 17,678, with its worst path at 5.213 ns against 5.229 (``make unit-timing``).
