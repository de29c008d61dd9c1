Design review
=============

The plan was reviewed against the requirements before design work started, with concrete cases worked through it.
A second reading of the plan added the cases S1 to S6, and the Murphi models added M1 to M3.
Each row gives the failing case, its severity, the fix now in the design or the reason for none, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 40 8 26 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Held-over bytes passed through the framer twice. A 31-byte S7comm read job split 24 + 7 closed the TPKT early and took item bytes as the next header.
     - high
     - The framer and decoder save and restore their whole state, so no byte is ever replayed.
     - Bench runs ``s7`` and ``opcua``: every split offset of an S7comm job and of an OPC UA MSG chunk.
   * - R2
     - The 32-bit parse word and 32 carry bytes could not resume a long String NodeId or value, so about one segment end in four of a batch write was denied.
     - high
     - A resume record (running hash, bytes left, items left) in the carry area resumes String and ByteString fields at any length. The units that still cannot resume are listed in the interface specification.
     - Bench run ``opcua``: 40- and 67-byte string NodeIds and a long ByteString value cut at every offset.
   * - R3
     - All ranges of one data block hashed to one two-way set, and one hash over 512 sets fitted 200 random rules about 2% of the time.
     - high
     - Two independent seeded hashes, one per way; the key includes the 1 KiB page; software may move rules; ``STATUS.no_fit`` reports a rule that fits nowhere.
     - ``model/capacity.py``; bench runs ``s7`` (three ranges of one DB, a page-crossing item) and ``rules``.
   * - R4
     - A one-way request table spilled about 15 requests with 128 sessions each holding one, overflowing a 16-entry store 28% of the time.
     - high
     - The set index is the session and two reference bits, with two entries per set, so each session has eight entries before it spills. A request that finds set and store full is denied.
     - Bench run ``tracker``; the message model.
   * - R5
     - The framer's register sat inside the one-cycle field loop, so every field boundary off a multiple of four cost two stall cycles.
     - high
     - The order is intake, framer, aligner, decoder, and the aligner's multiplexers load the decoder's view register directly.
     - Bench run ``workload`` (``decoder_stall_cycles`` 0, run r28's sign-off). After routing the walk misses the 8 ns period by 0.998 ns at the slow corner over 584 endpoints on the RTL of commit 2664c13 (run r36, sign-off's slack), and by 0.721 ns over 226 on the RTL of release 1.0 (run r33; r30: 1.197 ns over 859). The present RTL placed at -1.026 ns at sign-off's capacitance (run r41), worst in the framer's walk, and its aligner at -0.797 ns, against the placement target of -0.40 ns (release 1.0's: -0.486 ns), so this finding is open.
   * - R6
     - Carry replay was left out of the latency count, so a one-beat segment after a 32-byte carry took 18 to 19 cycles.
     - high
     - The saved state is fetched on a segment's first beat, 16 bytes a cycle, and restored instead of replayed; 11 cycles.
     - Every bench run fails when a segment with nothing queued takes more than 12 cycles, and prints the figure. The workload adds one-beat segments after a full carry, a page-crossing item ending a segment at every cut, and long jobs ending in that item right behind a one-word tail, which took 13 cycles until the intake kept its last queue entry free (all runs 11 or 12 cycles since).
   * - R7
     - In a stall, a register read or the aging sweep could read the macro whose read data a stalled stage still held.
     - high
     - The pipeline stalls only at the intake's issue point, so no stage holds SRAM read data across a stall.
     - Bench run ``opcua`` with verdict backpressure; the pipeline model.
   * - R8
     - The ECO revision had no locked limits, so its budgets and its 5% instance limit were checked nowhere.
     - high
     - The ECO configuration carries its own limits file with the revision's budgets, and the project's own script counts added and moved instances.
     - Not run yet: the ECO revision follows the routed base.
   * - R9
     - After a register-port reset during a held access, the next access took the old acknowledge.
     - medium
     - After its own reset the register-port side raises no request until the synchronized acknowledge is low, and the core drops a held access when the request falls.
     - Bench run ``reset_cfg``.
   * - R10
     - The carry macros' read path keeps about 0.5 ns, so a tree that clocks a carry macro late fails setup.
     - medium
     - Every SRAM clock pin arrives at least 0.2 ns before its read flops, and the signed difference is reported for each macro after the tree.
     - Own clock check on the routed database (``make check-clock``, run r36): at the slow corner all nine SRAMs lead by 0.326 to 0.451 ns, ``u_req`` at 0.432 ns, which led by only 0.078 ns in run r33. Every read flop lies within 100 um of its pin (run r36, ``make check-final``).
   * - R11
     - No goal held the insertion delay near 2.7 ns or the skew to 0.6 ns.
     - medium
     - The project's own clock script measures both over every sink, SRAMs included.
     - Own clock check on the routed database (``make check-clock``, run r36): clk_cfg's mean insertion is 2.752 ns and its skew 0.054 ns at the slow corner, and clk_core's mean insertion is 2.730 ns. Open: clk_core's skew is 0.794 ns at the slow corner, from ``u_carry3``'s clock pin to the register-port register ``u_cfg.rule_hi[2]``, and meets 0.6 ns at the typical and fast corners (0.564 and 0.414 ns; r33: 0.858, 0.566 and 0.400 ns; r30: 0.945, 0.702 and 0.533 ns).
   * - R12
     - Nine chains balanced within 10% capped the core at about 800 flops, because ``clk_cfg`` has only about 90.
     - medium
     - Eight ``clk_core`` chains balanced within 10%, and one ``clk_cfg`` chain.
     - Own floorplan and scan check in CI (eight chains of 1,066 or 1,067 flops and one of 90, run r03). The scan shift simulation shifts a pattern through every chain of the placed database in CI (``make scan-shift``) and of the routed one (``make scan-shift-final``, run r13: chains of 1,085 and 1,086 flops and 90).
   * - S1
     - An item that spans three 1 KiB pages was allowed with one page never checked.
     - high
     - An item that touches more than two pages is denied with reason ``PAGES``.
     - Bench run ``s7``: a 1,100-byte read from byte 1,000 of DB1.
   * - S2
     - A segment in flight wrote back its old state over a session that software had just reassigned.
     - high
     - A ``SEQ`` write cancels the pending write-backs of that session-direction.
     - Bench run ``race``; the pipeline model.
   * - S3
     - A core reset in mid-segment could shift every later verdict by one segment if the classifier resumed mid-segment.
     - high
     - The classifier must be reset with this block and the packet buffer. Stated in the interface specification and the integration notes.
     - Bench run ``reset_core``.
   * - S4
     - Rule updates under traffic could expose half-written rules, and a seed change misplaced every rule until the reload ended.
     - high
     - Rules are staged and written 64 bits in one memory cycle; ``CONTROL.pause`` stops the intake at a segment boundary and ``STATUS.drained`` reports an empty pipeline for reloads.
     - Bench runs ``rules`` and ``race``.
   * - S5
     - The register-port clock had no insertion-delay target, so its outputs would fail hold at a neighbour balanced to 2.7 ns.
     - medium
     - ``clk_cfg`` gets the same 2.7 ns mean insertion and 0.6 ns skew as ``clk_core``.
     - Own clock check on the routed database (``make check-clock``, run r36): clk_cfg's mean insertion is 2.752 ns against 2.7 +/- 0.15 ns and its skew 0.054 ns at the slow corner. Sign-off's port skew item put its port registers within 0.033 ns of their mean of 2.752 ns, and hold passes in every mode and corner (run r36).
   * - S6
     - A reset of one domain could corrupt the address, data or read data that the other domain was using.
     - medium
     - The crossing's address, write enable, write data and read data sit in flops that no reset clears and that load only when an access starts or its result is ready.
     - Bench runs ``reset_cfg`` and ``reset_core``.
   * - M1
     - A and B of one session-direction are in flight and A is denied; software clears the blocked bit before B's verdict, so B passes and completes A's PDU.
     - medium
     - A ``SESSION`` write that sets or clears a blocked bit is held until every segment accepted before it has its verdict (at most 21), and a first beat that meets a held set is classified blocked, so the verdict unit can act on the bit's value. Only the unblock bits [6:5] clear a blocked bit, so a write from a value read before a denial keeps the block. The write waits from the cycle in which ``cfg_req`` rises, and it reaches the core up to 19 cycles later, or later still behind an access that a register-port reset dropped. The register port therefore passes each access's session to the core on a synchronized level of its own within 12 cycles, the intake matches it against a 14-cycle history of denials then, and it gathers every later denial of that session until the write is made.
     - Message model (run ``messages_current_bit`` shows the case). Bench run ``race``: C1 and C2 (``meet_blocked_in_flight``), a clear while the rest of a denied PDU streams in, in S7comm and OPC UA (``meet_block_behind``), a clear while four segments accepted before the denial wait behind a full verdict queue (``meet_block_behind_queue``), a write from a value read before a denial (``meet_block_rewrite``), a denial while an unblock write waits (``meet_denial_under_unblock``), a denial while an unblock write crosses to the core, from an idle port over 87 offsets, behind another access and as the first access after a register-port reset (``meet_denial_while_crossing``), an unblock that must clear its session's old denial whatever other session-directions were denied just before it, in 32 rounds of 3 to 12 other denials (``meet_denial_overflow``), a denial while an unblock write waits behind a held write that a register-port reset dropped (``meet_denial_after_port_reset``), and a segment that arrives while a set waits (``meet_set_under_traffic``). Run ``epoch`` (``make bench-epoch``) checks C1 and C2 alone against the model's rule.
   * - M2
     - A ``SEQ`` write arrives while a segment of that session-direction is accepted but still waits in the intake; the segment is then parsed from the written state, is usually malformed, and blocks the new connection.
     - high
     - The write is held without acknowledge until no segment of that session-direction waits in the intake, as the pipeline model checks. The intake compares the write's session-direction with the registered session-direction of each record, of the slot and of a first beat, and registers the result. The segment is parsed from its old state, and the write then cancels its write-back.
     - Bench run ``race``: the write requested while the segment waits in the slot and in each record entry, C5 itself with a one-word segment chained to one still in the parser and queued 0 to 23 cycles after the write starts to cross, and a fresh segment queued 0 to 15 cycles after the write starts to cross, each for two session-directions that differ in every bit. The pipeline model (run ``pipeline_planned_write_order`` shows the case).
   * - M3
     - On the one-port request memory, a write three cycles after a lookup meets the read of a younger lookup, and forwarding from the last stage alone loses a request when two lookups are two cycles apart.
     - high
     - The policy holds a request or response one cycle when it would issue exactly three cycles after another, a blocked aging write waits in a pending register, and every earlier result is forwarded to younger lookups. The intake leaves one idle cycle after a one-word inspected segment.
     - Pipeline model (runs ``pipeline_planned_tracker`` and ``pipeline_no_gap`` show the cases); bench run ``tracker``, with C6 to C8 as one-word tails back to back; bench run ``race``, in which a response and a request into the store meet the aging step of their set at every cycle around it.
