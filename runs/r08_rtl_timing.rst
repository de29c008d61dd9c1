r08: RTL changes for placed timing
==================================

Two rounds of RTL changes went in after r04, each measured with the flow of r04 (placement without setup repair) on its own branch, against the same base commit 88b7066.

The parser round (merged at 026dfcb) selects the end-of-word counts and the item, argument and element counters by one AND-OR level instead of priority chains, decodes the byte classes that steer the walk in the framer (``fr_class``) together with a one-hot byte count (``fr_size``), loads the saved state into the aligner a cycle before the first word, and drops the lane mask from the walk.
The decoder's ripple count of hashed bytes became one-hot selects.
New stimulus in the ``reset_core`` run sends S7comm acknowledgements cut after their data length, OPN messages with 32 and 64 KiB certificates starting in each lane, and a Write of a 512 KiB ByteString cut after its length.

The round outside the parser (merged at the commit after it) moves the policy's output register into the verdict unit, which now registers the record itself and asks the intake for the blocked bit of the record's session-direction a cycle ahead (``look_sd``, ``look_blocked``).
The intake decodes its session look-up and index as they load and registers the slot's state select and cancel from the next cycle's terms.
The verdict and event queues compute counts and pointers for both outcomes of the late ready inputs.
The policy steers its issue flags from the queue count, finds page spans without a carry chain and reads its queue head through a one-hot copy of the read pointer.
The tracker compares the tag with every forwarded word in parallel, and each 32-bit counter of the register port increments in two halves with a registered carry.
The ``race`` run now writes SEQ while a segment waits in the intake's fetch slot.

Placed slack at the slow corner, no setup repair, one placement each:

=========================  ==============  ==============
Path                       88b7066         after the round
=========================  ==============  ==============
framer to aligner          -34.74          -13.32
intake to framer           -21.44          -15.07
aligner to decoder         -8.89           -7.67
intake to aligner          -3.12           -9.23 and -3.70
policy to verdict          -5.59 (109)     met
policy to tracker          -5.35 (32)      -2.76 (3)
policy to tracker SRAM     -5.26 (69)      -1.03 (3)
intake to intake           -4.11 (372)     -0.12 (4)
decoder to policy          -2.26 (19)      -0.52 (14)
register port              -1.26           met
asynchronous (recovery)    +0.28           -1.33 (945)
=========================  ==============  ==============

The parser round alone took clk_core from -34.74 to -15.07 ns; the round outside it alone to -29.07 ns.
Placements of the same RTL differ by 1 to 2 ns on a path, so single steps of that size are not resolved.
Both rounds pass the bench, 12 of 12, with the latency at 12 cycles, no decoder stall and a gap of 2.
The mutant check caught 26 of 30 and 20 of 20 after the parser round, and 27 of 30 and 19 of 20 after the other.

Left open by the rounds:

- The walk still steps through the four byte lanes in series, which alone is deeper than 8 ns.
- Loading the saved state a cycle early moved the restore's select, with about 400 loads, onto the path from the intake to the aligner.
- The reset tree from the core's reset synchronizer is a chain of small buffers, and recovery failed by 1.33 ns at 945 flops after the second round.
- Nothing asserts the walk's assumptions that one phase is open at a time apart from failures, and that at most one item and one length field end per word.
- The counters' upper halves are not reached by any run (65,536 increments), and fields of 1 MiB or more are needed to reach the top bits of the count adders.
