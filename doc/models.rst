Protocol models
===============

Two Murphi models check the block's ordering rules before the RTL that carries them is written.
The message model follows segments, requests and responses through the intake, the verdict unit and the tracker, one message at a time.
The pipeline model follows the intake, the parser and the tracker cycle by cycle, with the context memory, the tracker memory and every forwarding path.
Both are in ``model/murphi`` and are checked with rumur, which explores every reachable state.

Running the models
------------------

Install rumur with ``apt-get install rumur`` and run ``make model``.
The target builds each verifier (``cc -O2 -mcx16``), runs it on four threads and prints one line per run.
It first runs the three checks that must pass, then six runs in which one rule is broken, or kept as the design plan first stated it, and each of those must fail with the check named under Counterexamples.
The target fails when rumur is missing, a verifier does not build, a check fails, or a broken run passes.
Verifiers, logs and counterexample traces are written to ``build/murphi``.
The target runs outside CI and takes about four minutes.

.. list-table:: Checked runs, four threads
   :header-rows: 1
   :widths: 25 45 15 15

   * - Run
     - Scope
     - States
     - Time
   * - ``messages``
     - Message model
     - 3,694,740
     - 74 s
   * - ``pipeline_context``
     - Pipeline model, intake and parser context
     - 634,734
     - 91 s
   * - ``pipeline_tracker``
     - Pipeline model, tracker
     - 2,497,500
     - 38 s

Every model had to be cut to stay under five minutes, and the sections below say what each one leaves out.

Message model
-------------

The model has two sessions with both directions, requests in direction 0 and responses in direction 1.
Each session has one tracker set of two entries, the sessions share one store entry, and references come from two values, so any two requests of a session share a set and a third spills.
Up to two inspected segments are between the intake and the verdict unit.
Sessions and references are symmetric, and rumur reduces the state space over them.

The messages are a segment accepted for inspection, a verdict (on a segment without a PDU end, on an unparsable segment, on a request that the policy allows or denies, on a response), a sweep visit of any valid entry, and a ``SESSION`` write with any value of open and of both blocked bits.
Every allowed request is inserted, duplicates included, and a response removes the first matching entry, as the interface specification states under Request tracking.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Holds when
   * - Ownership
     - Each outstanding request of a session and reference is held in exactly one entry, set or store, and no entry holds anything else.
   * - Data
     - A response matches only an entry that an allowed request of its session and reference put there.
   * - Order
     - An inspected segment is dropped as blocked exactly when a denial of its session-direction was made after its first beat was accepted.
   * - Deadlock
     - Every state has a successor that changes it.

Verdicts leave the model's queue in arrival order by construction, so the order check is about blocking.
The epoch of finding 4 is modelled as a flag that each denial sets on the segments of its session-direction in flight. The passing run shows that the tracker and the ``SESSION`` bits agree with that rule, and the faulty run shows that the bit's current value is not enough.
The model leaves out sequence numbers, because out-of-order, overlapping and retransmitted segments, and segments of closed sessions or blocked session-directions, are dropped by the intake and change no state.
It also leaves out the parser and ``SEQ`` writes (see the pipeline model), events, the policy's rule lookup (its outcome is a free choice), more than one request per segment, and the sweep's timing (any entry can be visited at any time).

Pipeline model
--------------

The model has two session-directions, segments of one to three words, a verdict queue of four, and a parser state that is a counter each segment advances by one.
The tracker has two sets of two entries and a store of one, and three references, two on set 0 and one on set 1.
The timing is that of the design plan (Pipeline), counted from the cycle i in which a segment's first word leaves the intake:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Cycle
   * - Context read, on the first beat's acceptance a
     - a, data usable from a + 2
   * - Word k leaves the intake, is decoded
     - i + k, i + k + 3
   * - Write-back of the end state
     - i + len + 3, seen by reads from i + len + 4
   * - Verdict
     - i + len + 6
   * - Tracker read, data, decision and write (stages 1, 3 and 4)
     - t, t + 2, t + 3

The model checks these rules, which are the design's, with the changes that the findings below made:

#. A segment whose preceding issued segment has the same session-direction carries the chain flag and starts from the parser's live state.
#. Otherwise, while an older segment of its session-direction still has a write-back to land, the intake holds it and takes the write-back data into its held state. That data replaces read data still on its way from the memory. A cancelled write-back neither holds nor feeds a segment.
#. A ``SEQ`` write waits while the intake holds an accepted, unissued segment of its session-direction, and meanwhile the intake accepts no first beat of that session-direction. When the write is made it cancels the write-backs of every issued segment of that session-direction and clears the chain flag's candidate.
#. A first beat accepted in the cycle of a write to its context address takes the write data and does not read, so the context memory is never read and written at one address in one cycle.
#. The tracker memory serves a stage-1 read first. A write that meets a read waits in a one-entry buffer and goes out in the next cycle without a read.
#. Every stage-4 result is passed to each younger lookup of the same set at stages 1, 2 and 3, and a read of a set whose write is in the buffer takes the buffer's data.
#. The sweep reads a set in a cycle with no lookup read or write, and writes it three or more cycles later in another such cycle. It drops its result when a lookup writes that set in between, and its write is passed to lookups in flight like a lookup's.
#. The intake leaves at least one idle cycle between segments, so requests and responses reach the tracker at least two cycles apart.
#. The intake starts a segment only when the verdict queue has room for every segment in flight, and no other stage stalls.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Holds when
   * - Start state
     - Each segment starts from the end state of the previous accepted segment of its session-direction, or from the value software wrote if the write came before its first beat was accepted.
   * - Cancel
     - No write-back of a segment accepted before a ``SEQ`` write lands.
   * - Context
     - With no segment of a session-direction open, its context word equals the reference.
   * - Same address
     - The context memory is never read and written at one address in one cycle.
   * - Tracker
     - After every cycle the tracker's sets, with the buffered write applied, and the store equal a reference tracker that applies each operation at once in stream order. The write buffer never overflows.
   * - Stall
     - The verdict queue never overflows, so no stage after the intake's issue point ever waits.
   * - Deadlock
     - A held segment always waits for an event that will come, and from every state the intake can drain (a liveness property).

The context and the tracker share only the issue timing, so they are checked in two runs of the same model.
The context run has no tracker operations.
The tracker run has no segments, and a request or response can reach stage 0 in any cycle at least two cycles after the previous one, which covers every timing that rule 8 allows.
The context rules also hold without the idle cycle of rule 8, which only the tracker needs.
The model leaves out the sequence memory, the carry memories (their reads and write-backs follow the context word, so the same rules apply to all eight carry words), register reads, the rule memories, blocking, events, the store-full denial (see the message model), and the store's aging, which is done in flops.
The model reads the context in the cycle of acceptance, while the design plan reads it one cycle later and the second half of the carry in the cycle after that. The rules do not change, but the write data must replace both carry halves.

Findings
--------

These results go into the specification.

#. The design plan's ``SEQ`` write both cancels the write-back of a segment that is accepted but not yet issued and replaces that segment's held state with the written value. The segment is then on both sides of the write, and the next segment, chained to it, starts from the wrong state. Rule 3 orders the write against first-beat acceptance, which matches the interface specification (Where requests meet). Note that a ``SEQ`` write's acknowledge can then wait for verdict backpressure.
#. A one-port tracker memory cannot take a stage-1 read and a stage-4 write in one cycle, and two lookups three cycles apart meet exactly there. A sweep placed in every cycle that no lookup enters makes it worse. Rules 5, 7 and 8 resolve this, and without rule 8 the write buffer overflows.
#. Forwarding only from stage 4 to stage 3 misses a lookup that read two cycles after an older one of the same set, even with a two-port memory. That lookup then inserts into the entry the older one filled, and a request is lost. The model fails when forwarding reaches stage 3 only, or stages 2 and 3 only, so rule 6 needs all three.
#. Segments already in flight when their session-direction is denied must be dropped by the verdict unit, and software clearing the blocked bit must not release them. The verdict unit therefore cannot decide on the bit's current value while software can clear it at any time. Each segment can carry its session-direction's denial epoch (one bit) from acceptance, the verdict unit toggles the epoch at each denial, and a segment whose epoch is out of date is dropped. One bit is enough, because no second denial of a session-direction can be made while a segment accepted before the first one is in flight.
#. Closing a session leaves its entries, as the interface specification states. A response in a new connection on the same session can therefore match a request of the old one until it ages out, within the lifetime that the interface specification gives under Request tracking.

Counterexamples
---------------

Each run of ``make model-faults`` breaks one rule and must fail with the check shown.
The scenarios are the shortest ones found, and each is a case the testbench must cover at the ports.

.. list-table::
   :header-rows: 1
   :widths: 24 26 22 28

   * - Run
     - Rule changed
     - Check that fails
     - Scenario
   * - ``messages_current_bit``
     - The verdict unit drops on the blocked bit's current value.
     - Order
     - C1, C2
   * - ``pipeline_no_forward``
     - Rule 2 without taking the write-back data.
     - Start state
     - C3
   * - ``pipeline_no_cancel``
     - Rule 3 without the cancel.
     - Cancel
     - C4
   * - ``pipeline_planned_write_order``
     - Rule 3 as first planned.
     - Start state
     - C5
   * - ``pipeline_planned_tracker``
     - Rules 5 to 7 as first planned.
     - Same-cycle read and write of the tracker memory
     - C6, C7
   * - ``pipeline_no_gap``
     - Rule 8 dropped.
     - Write buffer overflow
     - C8

C1. Segment A of session-direction S is accepted while S is not blocked, and software then sets S's blocked bit before A's verdict. A must be inspected, because it was accepted before the write.

C2. Segments A and B of S are accepted, and A is denied (for example malformed). Software clears S's blocked bit before B's verdict is made. B must be dropped with reason ``BLOCKED``. To open the window, hold ``vd_ready`` low so that B waits in the intake, request the ``SESSION`` write, then raise ``vd_ready``.

C3. A of S (two words), then X of another session-direction (one word), then B of S (one word), with B's first beat accepted one cycle before A's write-back lands. B must start from A's end state. Let A end inside a TPKT header and B carry the rest, so that a stale state makes B a malformed denial. Repeat with zero to three idle cycles between the segments to move B across the write-back.

C4. A of S (one word) is issued, and a ``SEQ`` write of S is made before A's write-back. The next segment of S accepted after the write's acknowledge must start from the reset parser state, even though A ended inside a PDU.

C5. A of S is accepted, a ``SEQ`` write of S is requested before A leaves the intake, and B of S follows A directly. A must be parsed from its old state, and B, accepted after the acknowledge, from the reset state. Hold ``vd_ready`` low to keep A in the intake while the write is requested.

C6. Two requests of one session whose references share a set reach the tracker three cycles apart, and the first is inserted. Both must be outstanding afterwards, and both responses must match.

C7. The same with the requests two cycles apart. The second one must take a free entry, not the first one's.

C8. One-word segments back to back, each ending a request (the tail of a PDU cut by the previous segment). The verdicts and the tracker contents must follow stream order, and ``in_tready`` may fall to make the idle cycles.

Where the RTL differs
---------------------

The RTL follows rules 1 to 9, with three differences in form.
The policy holds a request or response one cycle when it would reach the tracker exactly three cycles after another, and the intake leaves the idle cycle of rule 8 only after a one-word inspected segment.
While a ``SEQ`` write waits under rule 3, the intake does not refuse a first beat of its session-direction. It takes that segment as one before the write, and the write waits for it as well.
The RTL keeps the order check of the message model without the epoch of finding 4, which would take a flop for each of the 256 session-directions.
The verdict unit decides on the blocked bit's value when the verdict is made, and a ``SESSION`` write that sets or clears a blocked bit is made only once every segment accepted before it has its verdict, at most 21 segments.
A first beat that meets such a write waiting to set its bit is classified blocked, and a denial of the written session-direction while the write waits cancels its clear.
The bit therefore changes under an inspected segment only by a denial made after its first beat, which is the model's rule (M1 in the design review).

Bench cases
-----------

Every counterexample has a bench case that follows its order of events at the ports.
Run ``epoch`` checks C1 and C2 alone against the model's rule, outside the sign-off's twelve runs and CI, and you start it with ``make bench-epoch``.

.. list-table::
   :header-rows: 1
   :widths: 8 30 44 18

   * - Case
     - Bench case
     - Outcome checked
     - Result
   * - C1
     - Run ``race`` (``meet_blocked_in_flight``, ``meet_set_under_traffic``) and run ``epoch``
     - A waits at the issue point behind a full verdict queue while the blocked bit is set. The write waits for A's verdict, and A is allowed. The next segment is dropped with ``BLOCKED``. In ``meet_set_under_traffic`` a segment that arrives while the write waits is either dropped with ``BLOCKED`` or inspected, never partly.
     - passes
   * - C2
     - Run ``race`` (``meet_blocked_in_flight``, ``meet_block_behind``) and run ``epoch``
     - A is denied with ``NO_RULE`` while B waits at the issue point, and the bit is then cleared. The write waits for B's verdict, and B is dropped with ``BLOCKED``. In ``meet_block_behind`` B is the rest of A's PDU, 600 bytes streaming in behind A in S7comm and in OPC UA, and the bit is cleared as soon as A's verdict leaves.
     - passes
   * - C3
     - Case ``order`` (A1, one-beat B, A2)
     - B starts from A's end state at every spacing.
     - passes
   * - C4
     - Run ``race``, ``SEQ`` writes 0 to 60 cycles into a segment
     - The next segment after the acknowledge starts from a message start.
     - passes
   * - C5
     - Run ``race`` (``meet_seq_chained``)
     - A (two words) and B (one word, chained to A) are queued one cycle later in each of 24 rounds after the ``SEQ`` write starts to cross. A and B are both allowed or both dropped with ``SEQUENCE`` after the write, never malformed, and C at the written position is allowed from a message start.
     - passes
   * - C6, C7
     - Case ``tracker``
     - One-word tails of a request and a response of one session that share a set, back to back (two cycles apart at the tracker) and with the second tail two words long (three cycles, which the policy's hold makes four), in both orders. The response removes the older request, and the new one is matched later.
     - passes
   * - C8
     - Case ``tracker``
     - One-word tails of eight sessions back to back, each ending a request, then each ending a response. Verdicts and counters follow the reference model.
     - passes

Two requests of one session-direction cannot reach the tracker closer than four cycles apart, because a request PDU has at least 17 bytes.
C6 and C7 therefore take a request and a response of one session, which share the tracker set just as two requests do.
The earlier C5 case in run ``race`` (``meet_seq_held``) held its segment behind a full verdict queue and sent B after the acknowledge, so its segment did not chain to one still in the parser. It stays in, as it covers each record entry of the intake.
