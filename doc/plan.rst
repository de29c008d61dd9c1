Design plan
===========

``dpi`` is the deep-inspection engine of a two-port Gigabit Ethernet firewall for industrial control networks.
It sits between the flow classifier and the packet buffer, which holds every segment until its verdict.
The block follows S7comm over TPKT/COTP and OPC UA binary sessions, checks every read, write and call item against a rule table, matches responses to the requests that were allowed, and returns one verdict per segment in arrival order.
It is one flat level, ``dpi``, built in IHP SG13G2 at a 125 MHz core clock with about 46,500 logic cells and nine SRAM macros.
The behaviour at its ports and registers is in the interface specification, and this page covers how the block is built and why its sizes and margins are what they are.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 20 15 20 45

   * - Name
     - Kind
     - Value
     - Notes
   * - ``clk_core``
     - clock
     - 8.0 ns
     - Everything but the register port's own side. Pin at the south-west corner.
   * - ``clk_cfg``
     - clock
     - 20.0 ns
     - Register port only, asynchronous to ``clk_core``. Pin on the south edge.
   * - ``rst_core_n``, ``rst_cfg_n``
     - reset
     - active low
     - Asynchronous assertion, release through a reset synchronizer in each domain.
   * - ``func``
     - mode
     - ``test_mode`` 0, ``scan_en`` 0
     - Both clocks at their own periods.
   * - ``shift``
     - mode
     - ``test_mode`` 1, ``scan_en`` 1
     - Both clocks at 40 ns from their pins.
   * - ``capture``
     - mode
     - ``test_mode`` 1, ``scan_en`` 0
     - Both clocks at 40 ns.

There are no divided or generated clocks.
The tracker's aging uses a cycle count as an enable.
In the test modes ``test_mode`` takes each reset straight from its pin, past its synchronizer.

The only crossing is the register port's four-phase handshake.
Its request and acknowledge levels pass through two-flop synchronizers, and the address, data and read data that go with them are held steady in flops that no reset clears.
A third level, raised in the cycle after an access is presented and cleared with its acknowledge, passes the session number of the access ahead of the request in the same way, because the request can wait for the port's flush after a register-port reset.
The crossing paths are bounded with ``set_max_delay -ignore_clock_latency`` of one ``clk_core`` period and ``set_false_path -hold``, never with clock groups.

Pipeline
--------

.. list-table::
   :header-rows: 1
   :widths: 18 52 18 12

   * - Unit
     - Job
     - Memories
     - Cycles
   * - ``dpi_intake``
     - Skid buffer, sequence check, drop of out-of-order and overlapping segments, 4-word queue, fetch of the saved parser state on a segment's first beat, issue control.
     - ``u_ctx_seq``, ``u_ctx_parse``, ``u_carry0..3``
     - 4
   * - ``dpi_framer``
     - TPKT/COTP and OPC UA chunk headers, stripped and replaced by per-byte valid marks; message boundaries; encrypted channels.
     -
     - 1
   * - ``dpi_aligner``
     - Restores the held-over bytes and resume record, and presents the payload bytes to the decoder at its field position.
     -
     - 1
   * - ``dpi_decoder``
     - S7comm read and write items, OPC UA Write and Call requests, every NodeId encoding, the Variant walk, object keys.
     -
     - 1
   * - ``dpi_policy``
     - Hashes each item's key and page for both ways, reads both, checks access, offset and length.
     - ``u_rule0``, ``u_rule1``
     - 3
   * - ``dpi_tracker``
     - Inserts allowed requests, matches responses, spills to the collision store, ages entries. Runs beside the policy.
     - ``u_req``
     - (3)
   * - ``dpi_verdict``
     - One verdict per segment, event records, output queues, counter strobes.
     -
     - 1
   * - ``dpi_cfg``
     - Register port, crossing, registers, rule and session commands, counters.
     -
     -

The cycles count the last word of a segment from its acceptance on the intake to ``vd_valid``: 4 + 1 + 1 + 1 + 3 + 1 = 11, one under the limit of 12.
A one-beat segment after idle needs its saved state first: the intake reads the context word and the first four carry words in the cycle after acceptance and the other four in the next, so the state is complete two cycles later and the segment still leaves the intake in its fourth cycle.
The policy shows each record to the verdict a cycle ahead of its rule result, and the verdict registers the record beside the result with its class and flags decoded.
In that cycle the verdict also sends the record's session-direction to the intake, which registers its blocked bit, so the verdict only adds a block made by its previous record.
Longer segments and back-to-back traffic hide the fetch behind the previous segment.
A page-crossing item in a segment's last record takes a second rule lookup, which makes 12.
While beats stream in, the intake keeps the last entry of its word queue free, so a segment whose first word waited (for the idle cycle after a one-word segment, or for its state) reaches its last word with at most two words queued. With the last entry in use, such a segment ending in a page-crossing item took 13 cycles.
The policy's hold of a request or response for the tracker's three-cycle rule needs another one three cycles ahead, which a request PDU of at least 17 bytes puts in an earlier segment whose verdict is still to come. The hold therefore never falls on a segment with nothing queued. Behind a one-word tail, a page-crossing item in a held record takes 14 cycles (case ``workload``).

Line rate
~~~~~~~~~

Two ports at 1 Gb/s in both directions are four streams of 125 Mbyte/s, which is 125 Mword/s, exactly one 4-byte word per cycle at 125 MHz.
Every Ethernet frame also brings at least 78 bytes that the block never sees (preamble, header, FCS, gap, and the IP and TCP headers), which is at least 19 word times.
The decoder takes one word in every cycle within a segment and idles at most two cycles between segments, so it keeps up with room to spare.

The field loop
~~~~~~~~~~~~~~

A field's length is often read in the same word that holds the next field, so the decoder must place the next field in the same cycle.
This loop, from the decoder's view register through length extraction, the position adder and the aligner's byte multiplexers back to the view register, holds exactly one register.
It is the design's critical path.
Field ends are computed for all four start offsets in parallel and only selected in series, and the aligner and decoder are placed as one cluster.

The walk lives in the aligner's stage, as a one-hot phase register with 138 phases (28 in the framer).
For each byte lane, the fields that can end there are found in parallel for every start lane.
A fixed field of s bytes that starts at lane j ends at lane j + s - 1, which is only wiring.
A counted field (a string, a ByteString, a skip or an array) ends where small-value flags of its count say, and these flags are computed ahead for each count source and start lane.
A field already open at the start of the word ends where the registered remaining-count flags say.
The next phase is one AND-OR level over the fields that end at each lane, and chains of empty fields (element end, array end, Variant end, item end) are folded into those targets, so each lane costs about four gate levels.
The loop register holds the one-hot phase, the remaining-count flags for the next word and the counts themselves as a raw value plus a correction, so no subtractor sits inside the loop.
A failure or message end is not applied to the phase vector at the end of the word, where its select would follow the last lane into all 138 phase bits.
It is registered as a forced phase beside the vector and clears the remaining-count flags, so the phases left in the vector end no field, and the next word takes the forced phase through the failure phases and its first lane.
Field values are positional: a field of up to 4 bytes is the last bytes of a three-byte history joined to the word, so bytes are never realigned inside the loop.
Checks that do not steer the walk, such as P = 2 + 12N, stay outside it and fail the state at the end of the word.
Whatever the walk would otherwise decode from a register in every cycle is decoded when that register is loaded and kept beside it: each byte's length flags (not zero, bits 7:3, bits 6:0) come with the framer's byte classes and sit in registers beside the three history bytes, the Variant type's element size and first phase sit beside the type, and the intake gives the start-state select (a segment's first beat that does not chain) as a register of its own.
The key CRC is computed one stage later, in the decoder, from the bytes that the walk marks.

Resuming a session-direction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Held-over bytes are never replayed through the decoder.
At a segment's end the framer and decoder save their whole state, 288 bits: the context word in ``u_ctx_parse`` and eight carry words in ``u_carry0..3``.
The state holds the bytes of a fixed field that the cut split, and, for a field that is resumed instead of held whole, a resume record: the running key hash, the bytes left in the field, and the items left.
A String or ByteString identifier or value therefore resumes at any length.
The units that cannot resume are listed in the interface specification and denied as malformed.

A segment reads its saved state on its first beat and writes it back after its last word is decoded.
A later segment of the same session-direction can arrive before that write lands.
When it directly follows, the parser keeps its own live state (the chain flag).
When another segment lies between, the intake holds it until the write-back appears and takes the state from the write-back bus.
The two-port SRAMs are therefore never read and written at one address in one cycle.
A ``SEQ`` write from software cancels the pending write-backs of that session-direction, so its value survives segments in flight.

Stalls
~~~~~~

The pipeline stalls only at the intake's issue point.
The intake starts a new segment only when the verdict queue has room for every segment in flight, so verdict backpressure stops the intake at a segment boundary and, through its queue, ``in_tready``.
No stage ever holds SRAM read data across a stall, so a register access or aging step can never overwrite data that a stalled stage still needs.
Events never stall anything: a full event queue drops the record and counts it.

Memories
--------

All SRAM ports run on ``clk_core``.
Each sits behind a wrapper (``sram_2p_256x32``, ``sram_2p_512x32``, ``sram_1p_512x64``) that ties the ``*_DLY`` pins to 1 and the BIST inputs off, and registers the read data.
Register-port accesses wait for a memory cycle that no lookup needs.

.. list-table::
   :header-rows: 1
   :widths: 18 35 47

   * - Instance
     - Kit macro
     - Content
   * - ``u_ctx_seq``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - Expected sequence number of each session-direction.
   * - ``u_ctx_parse``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - Context word of the saved parser state.
   * - ``u_carry0..3``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - Eight carry words per session-direction, word i in macro i mod 4.
   * - ``u_req``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - Outstanding requests, 512 sets of two 32-bit entries.
   * - ``u_rule0``, ``u_rule1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 1,024 rules, one way in each macro.

Read margin
~~~~~~~~~~~

The kit's slow-corner clock-to-output is 5.26 to 5.39 ns on the 256x32 macros, 6.56 to 6.70 ns on the 512x32 macros and 6.42 to 6.56 ns on the 512x64 macros.
With the 5% late derate the carry macros reach 7.03 ns.
Of the 8.0 ns period the setup uncertainty takes 0.24 ns and a flop's setup about 0.1 ns, which leaves about 0.6 ns, and 0.2 ns more when the macro's clock arrives 0.2 ns ahead of its read flops.
So every read data bit goes straight into a flop beside the macro's pin edge, with no logic between, and every SRAM clock pin is placed at least 0.2 ns ahead of its read flops on the tree.
After global placement each read flop is moved in front of its DOUT pin, just outside the SRAM's 10 um halo (``flow/read_flops.tcl``).

The floorplan check allows at most 100 um from a DOUT pin to every flop that captures it, counted as x plus y from pin to pin.
The flow estimates signal wires at 0.173 fF/um, so 100 um of wire adds about 17 fF to the pin's load.
Between 5 and 34 fF of load the 512x32 macro's slow-corner clock-to-output grows by 2.3 ps/fF, so the wire costs about 40 ps, under a tenth of the 0.6 ns left to the read flop.
The load stays far below the pin's limit of 64 fF, and 100 um is more than twice the distance of a flop placed in front of its pin (at most 46 um in run r28), so the limit passes every flop in its place and fails one that was left elsewhere.
The early clock also eases the macros' input hold of up to 1.0 ns.
The macros' input setup is negative, so their address and control pins have several nanoseconds to spare.

Rule capacity
~~~~~~~~~~~~~

Each rule has one candidate set in each way, chosen by two independently seeded hashes of its key and page.
``model/capacity.py`` places random rule sets with random seeds, 500 sets of each size, once with the insert command alone and once with software moving blocking rules to their other set (at most 500 moves a rule).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Rules
     - Fit by insert alone
     - Fit with moves
   * - 200
     - 35%
     - 100%
   * - 300
     - 0.6%
     - 100%
   * - 400
     - 0%
     - 100%
   * - 500
     - 0%
     - 89%
   * - 600
     - 0%
     - 22%
   * - 800
     - 0%
     - 0%

So you can count on 400 rules with moves, about 40% of the 1,024 entries.
Where a rule set does not fit, change the seeds and reload.

Floorplan
---------

Utilization counts all standard cells and the SRAMs over the core area, as OpenROAD's floorplan and the sign-off's placement figure count it.
The nine SRAMs cover 1.245 mm2.
The plan assumed about 0.72 mm2 of standard cells after scan and the clock tree, for which 52% gives a core of about 3.8 mm2, 2,380 by 1,590 um at 3:2.
The trial netlist places 1.10 mm2 of cells before the clock tree (run r04), so the core is now 2,606.4 by 1,738.8 um (5,430 sites by 460 rows).
The outline is fixed at RTL freeze from the measured area.
The context pair sits flush against the west edge and the carry macros abut each other, because a sliver of rows between them would carry rails that no TopMetal1 strap crosses.

The SRAMs' pins all lie on one long edge, so every macro faces a logic channel of at least 100 um, and data flows west to east.

.. list-table::
   :header-rows: 1
   :widths: 22 15 33 30

   * - Macro
     - Orientation
     - Place
     - Pins face
   * - ``u_carry0``, ``u_carry1``
     - R0
     - North edge, west two thirds
     - South
   * - ``u_carry2``, ``u_carry3``
     - MX
     - South edge, from x = 180 um
     - North
   * - ``u_ctx_seq`` over ``u_ctx_parse``
     - R0 over MX
     - West centre, across a 140 um channel
     - Each other
   * - ``u_rule0`` over ``u_rule1``
     - R0 over MX
     - East column, across a 120 um channel for the policy logic
     - Each other
   * - ``u_req``
     - R0
     - East column, back to back under ``u_rule1``
     - South, to the tracker

The east column leaves a 150 um strip on the east edge for the verdict registers.
The north-east corner stays free of macros for the event queue, which lies within 300 um of the event pins of both revisions.
The south-west corner holds the clock root.
The intake pins sit on the west edge beside the context channel, and the framer, aligner and decoder fill the centre between the context pair and the east column.
Global placement is kept out of the pockets north and south of the context pair, from the west edge to 20 um past the SRAMs.
A cell there that talks to the channel can only reach it round the SRAMs' east ends, because no vertical routing layer crosses an SRAM.
It is also kept out of the first 40 um of the policy channel from its west end, where the nets from the centre enter the channel and the timing-driven placements overflowed global route by a track or two.

.. list-table:: Pins
   :header-rows: 1
   :widths: 30 20 50

   * - Interface
     - Edge
     - Notes
   * - intake ``in_*``
     - west
     - Beside the context channel.
   * - verdict ``vd_*``
     - east
     - Beside the verdict strip.
   * - event ``ev_*``
     - north, east end
     - The second revision moves them to the north third of the east edge, from y = 1,493.10 to 1,711.50 um (``eco/pins.tcl``).
   * - register port ``cfg_*``
     - south
     -
   * - test ports
     - south
     - East of the register port.
   * - ``clk_core``
     - south-west corner
     - Far from the east edge.

Power grid
~~~~~~~~~~

The grid has Metal1 follow-pins, Metal5 horizontal straps across the core and over every SRAM, crossing the macros' Metal4 supply pins, and TopMetal1 vertical straps that are the block's supply pins.
TopMetal2 belongs to the chip, and signals use Metal1 to Metal5.
The chip feeds the block where its TopMetal2 straps cross the block's TopMetal1 straps.
The static drop limit of 3% per rail is the block's own share, because the chip's grid above adds its drop to it.

Clock tree
~~~~~~~~~~

The ``clk_core`` tree starts at a root buffer by its pin, runs a trunk to the sink centroid, and adds root delay so that the mean insertion delay is 2.7 ns at the slow corner, with at most 0.6 ns of skew over all flop and SRAM clock pins at every corner.
The ``clk_cfg`` tree gets the same mean insertion delay and skew, because the register port's neighbours are balanced to 2.7 ns too, and a short tree would fail hold at the neighbour on every ``cfg_*`` output.
The project's own clock script measures both over every sink, SRAMs included, because the sign-off figures count registers only.

The tree builder makes clusters of at most 8 sinks, because of the kit's fanout limit, and places trunk buffers 400 um apart with clock wires estimated on Metal4, where global routing keeps them.
Its macro tree holds the SRAMs and the clock gates in clusters of 8 within 200 um.
The tree builder matches each gated bank to the ungated registers only coarsely, so after the tree every early branch is padded with delay cells until its latest register meets the clock's latest register, as the timer measures it at the slow corner.
Registers more than 250 um from their clock driver get a local buffer first, and a clock gate's overloaded output is split by clones placed beside their driver.
Each SRAM clock pin is driven from its own buffer on an ancestor net of the tree, chosen so that it arrives about 0.35 ns before the SRAM's read flops, because the carry macros' read path cannot give up a late clock, and the buffer is then padded so that the lead is near 0.3 ns.
A strong buffer behind each clock pin drives the root, and delay cells ahead of it bring the mean to 2.7 ns.
Clock wires are estimated at each corner's Metal4 figures, with the slow corner's capacitance at sign-off's 1.12 times nominal.
Clock gates are ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper, with the test enable on ``scan_en``, on register banks that load rarely: the session table, the collision store, the queues, the counters and the fields that the intake sets once a segment.
The verdict and event data registers are gated as well, so that the late ``vd_ready`` and ``ev_ready`` drive one enable each.

Scan
~~~~

Scan replaces every flop.
There are eight chains on ``clk_core``, balanced within 10%, and one chain on ``clk_cfg`` that holds that domain's flops.
Chains are ordered by placement, and none mixes clocks or ends on a synchronizer's first stage.

Size
----

The planned size is about 46,500 logic cells, without buffers and ties, with ``COLLISION_DEPTH`` at 8.
That is the measured count: the final netlist of run r26 holds 46,474 (sign-off's size check), and run r28 has the same RTL.
The first plan put the block at 31,000 cells, estimated per unit before the RTL was written, and the table keeps that estimate beside the synthesized counts.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - First estimate
     - Synthesized cells, r04
     - Synthesized cells, r28
   * - intake
     - 2,500
     - 9,570
     - 9,393
   * - framer
     - 2,500
     - 8,002
     - 7,559
   * - aligner
     - 3,000
     - 20,229
     - 16,940
   * - decoder
     - 9,000
     - 5,862
     - 5,657
   * - policy
     - 3,000
     - 5,155
     - 4,891
   * - tracker, 16 collision entries
     - 4,500
     - 3,930 (8 entries)
     - 4,395 (8 entries)
   * - verdict and events
     - 2,500
     - 5,757
     - 5,219
   * - register port and counters
     - 4,000
     - 3,101
     - 3,187
   * - total
     - 31,000
     - 61,606
     - 57,241

The synthesized counts come from the flow's hierarchical mapping (``make synth-units``), which counts the buffers that ABC inserts and the flat flow later removes: the r04 column on the RTL of run r04, the r28 column on the RTL of runs r26 to r28 (commit 12ab388). The totals add the eight units; in r28 the SRAM wrappers, the reset synchronizers and the top's own cells add 433 more.
The flat placed netlist of r04 held about 56,300 logic cells without buffers and ties; the final netlist of r26 holds 46,474 (sign-off's size check).

The aligner makes up most of the difference.
In the r28 column the eight units exceed the first estimate by 26,241 cells, and 13,940 of those are the aligner's (16,940 against 3,000).
The estimate gave the aligner only its byte multiplexers and the decoder the protocol decoding (9,000).
The walk that finds the field ends was then built in the aligner's stage, to keep the field loop to one register (see The field loop), and it is worked out for all four start lanes at once, with the small-value flags of every count source formed ahead for each start lane.
So the aligner holds several copies of the walk, and the decoder came in under its estimate.
The intake, the framer and the verdict exceed their estimates by 6,893, 5,059 and 2,719 cells.

``COLLISION_DEPTH`` (accepted 8 to 32, planned 16) is the sizing parameter.
Each entry costs about 140 cells, and lookups search all entries in one cycle, so throughput does not depend on it.
The first synthesis came to about twice the first estimate, mostly in the aligner, so the parameter is set to 8, its smallest accepted value.
Each session still has eight entries of its own before it spills to the store.

Verification
------------

The interface specification and a Python reference model (``model/dpi_model.py``) come first.
The self-checking testbench is written from the specification and compares verdicts, events and register reads, in order and in every cycle, with the model's expectations for the cases in ``tests/cases``.
Its sustained workload prints the stall, gap and latency figures and gives the activity for power.
Two Murphi models, run by ``make model``, check the message protocol and the pipeline's memories, forwarding and stalls cycle by cycle.

Mutants that change no output
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

One mutant of the sign-off draw changes no output under any input, and the sign-off counts it as a survivor only because its proof does not finish in time.
The numbers are those of the sign-off's draw.

Mutant 30 holds bit 2 of the Variant type at 0 in the aligner's compare with type 14 (Guid), so ``vstart_reg`` loses ``V_FIX`` for a Guid.
The compare then also holds for type 10, which the same case list already sends to ``V_FIX``, so no other type changes.
``vstart_reg`` is taken after an array length only when ``scalar_shift`` of the type is 7, and it is 4 for a Guid.
It is otherwise the first phase of the next element of an array that is walked element by element.
An array of a fixed-size type such as Guid is never walked by element, because its length leads straight to one skip of the whole array, and no element phase of a scalar Guid sees the array flag set, so the changed value is never used.

Mutants 21 and 32 of the same draw do change the outputs, and the ``s7`` case catches both.
Mutant 21 holds at 1 the flag that the data skip of a job without parameters (``SK_JD``) has more than 2 bytes left, for a data length that ends in lane 2.
With 2 data bytes, the data length at lane 2 of a full word and the last data byte alone in the next word, the skip stays open beside ``E_REQ``, the phase after the PDU's last byte.
The write-back encodes the phase as the OR of the open phases' numbers, so a segment that ends before the closing TPDU's EOT saves a phase that the next segment restores as an OPC UA phase, and the request becomes malformed.
Mutant 32 sets a constant bit of the zero test that decides the borrow into bit 14 of ``l_left`` when the TPKT length ends in lane 0, so that borrow is never taken.
A packet of 16 KiB then seems 16 KiB longer, so the job after it is skipped and its response is unsolicited.

A fault outside the draw
~~~~~~~~~~~~~~~~~~~~~~~~

The framer's field walk sets the failed state ``DEAD`` in the lane after the one where a field fails or the session-direction becomes opaque.
A lane in ``DEAD`` holds no other field and ends no packet or chunk, so the rest of the word is not parsed.
A fault that sets ``DEAD`` in the failing lane itself (``st[i+0][DEAD]`` for ``st[i+1][DEAD]``) loses it for the rest of the word, and a packet or chunk end in a later lane of that word is then taken as an illegal end, that is malformed.
After a malformed lane this changes no output, since the word is malformed already.
After an opaque point it does, since the aligner takes a malformed word before an opaque one: the segment is denied with ``MALFORMED`` where it should be denied with ``DEFAULT`` or allowed.
By the same reasoning, which is not a proof, leaving ``mal[i]`` out of that line changes no output, since a word with a malformed lane is malformed already, and the bench passes all twelve runs with it; leaving ``opq[i]`` out fails bench run ``opaque``.

The ``opaque`` case covers this with ``OPN`` chunks that end one to three bytes after the last byte of a policy URI other than None: Basic256Sha256, the None URI with its last byte changed, and a null string, where the length's last byte is the opaque point.
A ``HEL`` chunk of 8 to 11 bytes ahead of each puts that byte in each of the four lanes, and each of the 36 streams is sent under the default action deny and under allow, 72 segments.
By the interface specification the bytes after the opaque point are not parsed, so each segment is denied with ``DEFAULT`` or allowed.
``make bench-dead-fault`` builds the bench on the framer with that fault and sees bench run ``opaque`` fail at the first of these segments, verdict 13, with reason ``MALFORMED`` where ``DEFAULT`` is expected.
