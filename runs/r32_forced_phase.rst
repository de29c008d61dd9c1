r32: the aligner's walk without its end-of-word selects
=====================================================

What set the depth
------------------

The aligner was synthesized by itself with the flow's settings and timed at the slow corner without wires (``make unit-timing``, ``scripts/unit/``).
On the RTL of commit ad56547 its worst register-to-register path arrives at 5.636 ns through 32 cells, 14 of them buffers, from a history byte flag (``hist_nz_all[1]``) to the call argument flags (``args_eq0[4]``).
Along that path the positive-length test of lane 0 is ready at 1.05 ns, the walk leaves lanes 0 to 3 at 1.85, 2.85, 4.00 and 4.58 ns, and the last 1.0 ns is an end-of-word select.
There are three such selects, each behind the last lane:

- the argument and element flags wait for a count of the word's decrements, then a four-way select,
- a failure or message end overrides all 138 phase bits, through a select whose enable fans out to every bit,
- the remaining-count flags choose among 73 candidates.

Changes
-------

============  ===========================================================================================
Commit        Change
============  ===========================================================================================
f9f0a09       A count of 2^24 or more carries its own no-end flag, so 0xFFFFFF is again the count 2^24 - 1
3f63665       The argument and element flags are shifted lane by lane, with no count of the decrements
e27923b       A failure or message end is registered as a forced phase beside the phase vector, and clears
              the remaining-count flags, so no select follows the last lane into the phase bits
============  ===========================================================================================

Commit f9f0a09 mends the listed miss ``bench-limit``: ``make bench-limit`` now allows a ByteString of 2^24 - 1 bytes sent whole and denies one of 2^24 bytes as malformed at its end (8,389,855 cycles).
``make function`` passes on each of the three commits: bench 16 of 16 items, coverage 99.2% of lines and 98.1 to 98.2% of branches, mutants 30 of 30 and 20 of 20, verdict latency 12 cycles, no decoder stall.
``make prove-flags`` passes, and ``make prove-flags-fault`` still fails.

The unit figures, each from ``make unit-timing`` with ``UNIT_RTL`` set to the RTL of the commit (means are of the worst endpoints' slack at 8 ns):

============  ==============  =====================  ====================  ====================
RTL           Worst arrival   Cells (buffers)        Mean slack, worst     Mean slack, worst
                                                     100                   500
============  ==============  =====================  ====================  ====================
ad56547       5.636 ns        32 (14)                2.333 ns              2.706 ns
f9f0a09       5.602 ns        34 (16)                2.195 ns              2.752 ns
3f63665       5.284 ns        32 (14)                2.649 ns              2.980 ns
e27923b       5.229 ns        29 (12)                2.894 ns              3.860 ns
============  ==============  =====================  ====================  ====================

The worst path now runs from a phase bit through the four lanes into the remaining-count flags (``rem_gt[3]``).
The same logic written out in three places instead of as a function synthesized 0.25 ns faster, so single paths vary by about that much between equal forms, and the means are the steadier figure.

Placement
---------

``make synth floorplan place`` ran on commit 47c81d0 (the three RTL commits and their documents, with the flow of commit ad56547) at eight threads:

=============================================  =====================  =====================
Figure, slow corner at sign-off's capacitance  r30 (RTL of ad56547)   r32 (RTL of e27923b)
=============================================  =====================  =====================
Worst slack before setup repair                -1.59 ns, 932 ep       -1.27 ns, 586 ep
clk_core setup after placement                 -1.034 ns              -0.486 ns
TNS and failing endpoints                      -294.6 ns, 579         -11.7 ns, 80 of 18,155
Setup repair                                   40 minutes             22 minutes
Utilization                                    53.7%                  53.4%
Synthesized cells                              98,655                 99,407
=============================================  =====================  =====================

::

  worst slack max -1.27      (before setup repair)
  place_repair: 251 buffers removed from chains
  worst slack max -0.49      (after the first round)
  worst slack max -0.49      (after the round without buffering)
  clk_core setup: WNS -0.486 ns, TNS -11.7 ns, 80 of 18155 endpoints failing
  check: OPEN utilization: 53.4% (cells 1175601 um2, SRAMs 1245441 um2), 52% +- 1 wanted (listed in signoff/pending)
  check: 102 passed, 0 failed, 1 open

Placed setup is 0.55 ns better and within 0.09 ns of the -0.40 ns target, and the failing endpoints fell from 579 to 80.
``doc/placed_units.png`` is now this placement (``make unit-image``).

Clock tree and routing
----------------------

``make signoff THREADS=12 SIGNOFF_ARGS=--record`` then went on from this placement at twelve threads.
Setup repair after the tree started at -0.668 ns and ended at -0.840 ns, and repair at global route took the worst path from -1.322 to -0.949 ns (r30: -1.84 to -1.50 ns).
Detailed routing took 72 minutes. The routed database before the ECO, timed by ``scripts/slack_dump.tcl`` on the flow's extraction at sign-off's slow capacitance with the clocks propagated:

=============================================  =====================  =====================
Figure, routed before the ECO                  r30                    r32
=============================================  =====================  =====================
clk_core setup WNS, slow corner                -1.497 ns              -0.834 ns
TNS and failing endpoints                      -556.1 ns, 884         -66.9 ns, 237
Failing endpoints in the aligner / framer      429 / 387              161 / 72
=============================================  =====================  =====================

The worst endpoints are the aligner's failure flags (``al_deny``, ``al_reason``) and its forced phase (``live[255]``).
The routed ECO then started on commit 246747b, whose SRAM lead step passes over clock nets that would cross an SRAM.
Its design step moved four SRAM clock pins up the tree and added or resized 144 cells. As that step judged the leads after the moves and before its pads, ``u_rule0`` led by 0.799 ns and ``u_rule1`` by 0.290 ns, while ``u_carry0`` (0.170 ns), ``u_carry1`` (0.159 ns) and ``u_req`` (0.196 ns) stayed short, two of them because every earlier net either crossed an SRAM or lay more than 1.2 ns earlier.
Its slew step's setup repair took the worst extracted path from -0.872 to -0.548 ns, and the endpoint TNS from -69.3 to -30.7 ns, as the repair judged them before routing the touched nets again::

       0* | ... |   -0.872 |      -74.8 |      -69.3 |    243 | u_aligner.al_deny$_DFF_PN0_/D
    final | ... |   -0.548 |      -50.1 |      -30.7 |    116 | u_aligner.items0\[22\]$_DFFE_PN0P_/D

The routed ECO was stopped during the slew step's routing.
Its slew and hold steps were then run again from the design step's database by the same commands at ten threads, and ``make signoff THREADS=6 FLOW_THREADS=8 SIGNOFF_ARGS=--record`` went on from there on commit 5ccdf58, whose flow scripts are those of commit 246747b.
So this run is not a clean-checkout run of any one commit: its tree was built before commit 246747b changed the SRAM lead step, which that step reran in the ECO.

The slew step buffered 201 cells and the hold step 874, with hold at -0.091 ns before its repair::

  eco: slew step, 201 cells added or resized, 440 nets to route again
  eco: hold step, 874 cells added or resized, 1743 nets to route again

Sign-off of the base::

  FAIL  electrical   25 of 28 items passed, 1068 s
  OPEN  slack        56 of 57 items passed, 1079 s
  OPEN  rtl          4 of 6 items passed, 4306 s
  SIGNOFF FAIL dpi (not signed off): 26 passed; failed: electrical; open: rtl, slack; not applicable: lock, frozen, rebuilt, levels, record

=============================================  =====================  =====================
Figure, final database                         r30                    r32
=============================================  =====================  =====================
Setup, slow corner (sign-off)                  -1.197 ns, 859 ep      -0.721 ns, 224 ep
Setup TNS                                      -491 ns                -70.2 ns
Hold, worst corner                             +0.026 ns              +0.021 ns (fast)
Data slew over 0.75 ns, slow corner            none                   11 pins, worst 0.861 ns
Port-register skew, clk_core                   met                    0.168 ns (0.5 allowed)
Mean insertion, clk_core, slow corner          2.575 ns               2.747 ns
Skew, slow / typical / fast (make check-clock)  0.945 / 0.702 / 0.533  0.845 / 0.560 / 0.398 ns
Shortest SRAM lead, slow corner                u_rule1, -0.266 ns     u_req, 0.080 ns
Power, sustained workload                      62.5 mW                62.1 mW
Routed utilization                             57.3%                  56.9%
=============================================  =====================  =====================

The worst path runs from a history byte flag through the four byte lanes into the item count (``u_aligner.hist_nz_all[1]`` to ``items0[22]``).
The routed ECO's setup repair had judged -0.548 ns before it routed the touched nets again, and routing them cost 0.17 ns.

The 11 slew misses are nets that the slew step's own routing left over the limit.
That step judged them on the wires before its routing, and the hold step repairs hold only.
The hold step now buffers such nets first, with the slew step's repair on its extraction (``flow/eco.tcl``).
On a copy of this run's database after the slew step, it buffered 14 nets, and after routing them no pin of the copy was over the slew or capacitance limit at the slow or fast corner, on wires extracted and scaled as the ECO reads them, with hold at +0.09 ns and setup at -0.72 ns.

The rule memories now lead their read flops by 0.337 and 0.359 ns, as the SRAM lead step of commit 246747b passed over nets that would cross an SRAM.
``u_req`` lost its lead instead (0.080 ns at the slow corner), because every net early enough for it would cross an SRAM.
The skew of 0.845 ns runs from ``u_ctx_seq``'s clock pin (2.195 ns), which leads its read flops by 0.514 ns, to a policy queue register (``u_policy.g_queue[3].stored[145]``, 3.039 ns).
``make check-clock`` now names the earliest and the latest sink of each clock.

In the second revision's ECO, hold repair on the event, verdict and intake ports added 20 buffers on the verdict outputs, whose hold was 0.039 ns against the ECO's margin of 0.1, and took their setup from 0.107 to -0.515 ns.
The repair had been allowed to break setup. ``eco/eco.tcl`` no longer allows it, and on the same base it then left the verdict ports at +0.136 ns of setup and +0.100 ns of hold at the fast corner, with the same 32 cells added.

Sign-off of the second revision::

  SIGNOFF FAIL dpi_eco (not signed off): 27 passed; failed: electrical; open: rtl, slack; not applicable: lock, rebuilt, levels, record

It reads setup at -0.721 ns over 242 endpoints (TNS -76.3 ns), hold at +0.020 ns and the base's 11 slew pins. The frozen check passes with no change to the clock tree, logic, outline or pins but ``ev_*``, and sign-off counts 0.126% of cells changed (32 added, 1 resized, 66 moved). ``make check-eco`` counts 109 of 77,033 cells (0.14%), 3,912 clock cells at their sites and 8,811 flops in both.

Run r31, ``make signoff`` at twelve threads from a clean checkout of commit ad56547, was started as the release run of that RTL and stopped in detailed routing once this placement had read 0.55 ns better, so that r32 could use the cores.

Sign-off's rtl check
--------------------

The rtl check failed on r30's final database (row ``dpi:rtl:registers``), so it was run on this run's databases too, with ``make rtl-placed`` and the database path changed:

==============================  ==================================================  ==========
Database                        Registers reported as differing                     Time
==============================  ==================================================  ==========
``placed.odb``                  862 of 8,820, and ``u_req.u_macro/A_DIN[31]``       896 s
``1_synth.odb``                 850 of 8,816, and ``u_req.u_macro/A_DIN[31]``       824 s
==============================  ==================================================  ==========

It fails the same way on the synthesized netlist as on the placed and final ones, so the cause lies between the RTL and synthesis, not in the layout.
r28, whose aligner RTL was that of r30, passed it. What changed the register matching was not found.

What was not checked
--------------------

- No equivalence check compares the new walk with the old one. The bench, the mutants and ``make bench-limit`` cover it.
- Only ``make bench-limit``, which runs outside CI, reaches the no-end flag with a count of 2^24 or more, so no mutant there can be caught in CI.
- The item, argument and element counts still saturate at 0xFFFFFF, and an array of 2^24 bytes or more is skipped as a field without end. Neither has a bench run, since each needs a message of 16 MB or more.
