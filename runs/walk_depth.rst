The walk's worst chains after r32
=================================

What sets the routed paths
--------------------------

Run r32's routed database before the ECO (commit 47c81d0) misses setup at the slow corner by 0.834 ns, over 237 endpoints, 161 of them in the aligner and 72 in the framer.
Its worst paths were read cell by cell with OpenROAD on ``r32_pre_eco.odb`` and the slow-corner SPEF, with the clocks propagated.
The netlist keeps no RTL net names, so each cell was placed in the RTL by the registers in its fan-in cone (which lanes' bytes, which phases, which counters) and the endpoints in its fan-out cone.
The clock reaches the launching flops at about 2.9 ns, so a data path has about 7.5 ns.

=============================  ========  ==========================================================================
Endpoint                       Slack     Chain
=============================  ========  ==========================================================================
``al_deny``                    -0.834    A history byte (``hist0[22]``) and ``fr_pair`` form the sum flags of the
                                         userdata lengths (``cflags[SRC_UD]``, ready at 5.90 ns), which end
                                         ``U_D`` in ``E_NONE``; the phase reaches ``p_end`` (8.21 ns), the check of
                                         a PDU end against ``E_REQ``, ``E_RSP`` and ``E_NONE`` (9.25 ns), the
                                         word's failure from all four lanes (9.57 ns) and the denial's priority
                                         (10.47 ns)
``live[255]`` (``rem_raw[0]``)  -0.708    The service compare of lane 0 (``T_ID1``, ``T_ID2``, 6.13 ns) leads to
                                         ``DONE``, which the lanes carry to the end of the word (8.28 ns); then the
                                         count select over 73 candidates with its default for no candidate
                                         (10.41 ns) and the restore select
``al_reason[2]``               -0.667    The positive-length test of lane 0 (``hist_nz_all``, ``fr_class``, 4.56 ns)
                                         starts the DataValue walk; the failure phase ``D_MAL`` gathers through the
                                         lanes (8.41 ns), then the word's failure and the reason's priority
``rem_eq[1]``                  -0.643    As ``rem_raw[0]``, ending in the flag select and the restore select
``items0[22]``                 -0.635    The sign of lane 0's length (``fr_word_n[7]``) and the positive test open
                                         the Variant element ends; the cascade of empty ends runs through the
                                         lanes (8.44 ns), and the item end of lane 3 feeds the priority select of
                                         the lane that loads or counts the items (9.1 to 10.7 ns)
``last[194]`` (``items[22]``)   -0.606    The same chain into the write-back copy
``args_eq0[1]``                -0.503    A phase (``V_SB``) and the element-end cascade (7.6 ns) reach the argument
                                         decrement of lane 3 (8.8 ns), the shift of the flags and the restore
                                         select
``fr_reference[22]``           -0.213    ``seg_restore`` drives 887 loads (1.3 ns of buffers) into the framer's
                                         start-state select; its walk then selects the request id of the last
                                         lane that ends a header
=============================  ========  ==========================================================================

Every chain runs through the four lanes of the walk and then through a select at the end of the word that waits for lane 3.
The aligner alone (``make unit-timing``) shows the same order: the walk leaves lane 3 at about 3.6 ns, and the count select, the item select and the denial add 1.0 to 1.6 ns after it.
On main the worst 100 endpoints of the aligner alone were the item count (48 endpoints with the write-back copy), the open field's count (32) and its flags, the forced phase and the argument count's correction.

Changes
-------

============  ================================================================================================
Commit        Change
============  ================================================================================================
e5f38d3       An item end sets a pending decrement (``items_less``) beside the item count, which the next word
              applies from its registers. A list or job header loads the count without priority, because every
              item is longer than a word, so a word holds at most one load or item end. One flop in each of
              ``live`` and ``last``.
bcd62f8       The lanes' denial and its kind, the word's failure, the malformed message end, ``fr_opaque``, the
              default action and ``inspect`` are registered apart, and ``al_deny`` and ``al_reason`` are two gate
              levels on these flops, in the decoder's cycle as before. Seven flops in place of five.
============  ================================================================================================

Both keep one word per cycle and every latency, because no value moves to another cycle at the aligner's ports.

Neither commit is in the RTL of the main line, since the placement below shows no gain.
Their change to ``rtl/`` is kept in ``runs/walk_depth.patch``, written by ``git diff 5ccdf58 bcd62f8 -- rtl``, and applies with ``git apply runs/walk_depth.patch``.

The unit figures, each from ``make unit-timing`` on the worktree's RTL (slack at 8 ns, no wires):

===================================================  ==============  ===========  ==============  ==============
RTL                                                  Worst arrival   Cells        Mean slack,     Mean slack,
                                                                     (buffers)    worst 100       worst 500
===================================================  ==============  ===========  ==============  ==============
main, 5ccdf58                                        5.229 ns        29 (12)      2.894 ns        3.860 ns
e5f38d3, pending item decrement                      4.861 ns        29 (13)      3.100 ns        4.003 ns
bcd62f8, denial in parts                             4.881 ns        29 (14)      3.104 ns        3.987 ns
bcd62f8 with the operands of ``any_fail`` reordered  5.162 ns        31 (14)      2.904 ns        3.987 ns
===================================================  ==============  ===========  ==============  ==============

The item count leaves the worst 100 endpoints with e5f38d3.
With bcd62f8 the denial's worst flop has 3.302 ns of slack against 3.003 ns for ``al_deny`` on e5f38d3, and the join after the flops lies in the decoder's paths, which the aligner alone does not time.
The last row has the same function as bcd62f8 and differs only in the order of four operands of one OR. Its worst path is 0.28 ns longer and its mean over the worst 100 endpoints 0.20 ns lower, so single figures of the aligner alone spread by that much between equal forms, and the gain of bcd62f8 lies inside that spread.

Tried and not kept
------------------

Each was measured on top of bcd62f8 and reverted.

================================================================================  =============  ==============
Trial                                                                             Worst arrival  Mean slack,
                                                                                                 worst 100
================================================================================  =============  ==============
The count's restart condition from ``any_fail`` in place of ``p_end``'s failure    5.170 ns       2.965 ns
phases (the same function)
A field that starts after lane 3 selected on its own into 34 registers, read by   5.210 ns       2.953 ns
the next word through a select at the head of the walk
The same with the equal flags kept in the full select                             5.172 ns       2.895 ns
The history's part of the positive-length test in two registers of its own        5.429 ns       2.652 ns
Argument and element decrements kept as lane masks, counted in the next word      5.197 ns       2.866 ns
================================================================================  =============  ==============

The split of the last lane's count select did not shorten it: its own flops (``first_gt``, ``first_raw``) arrived at 5.1 ns, as late as the full select, and the select at the head slowed the walk.

Placement
---------

``make place FLOW_THREADS=3`` on commit d61b392 (the RTL of bcd62f8) and ``make placed-timing``, against r32 on commit 47c81d0 at eight threads:

=============================================  =====================  =====================
Figure, slow corner at sign-off's capacitance  r32                    this RTL
=============================================  =====================  =====================
Worst slack before setup repair                -1.27 ns               -1.30 ns
clk_core setup after placement                 -0.486 ns              -0.416 ns
TNS and failing endpoints                      -11.7 ns, 80           -24.8 ns, 195 of 18,167
Setup repair                                   22 minutes             25 minutes
=============================================  =====================  =====================

::

  worst slack max -1.30      (before setup repair)
  place_repair: 263 buffers removed from chains
  worst slack max -0.43
  place_repair: 56 buffers removed from chains
  worst slack max -0.58
  worst slack max -0.42      (after the round without buffering)
  clk_core setup: WNS -0.416 ns, TNS -24.8 ns, 195 of 18167 endpoints failing

The worst slack is 0.07 ns better, but TNS and the failing endpoints are worse, and the repair's first endpoint was ``live[256]`` (the open field's count).
The run used three threads against r32's eight, and the repair's rounds do not improve steadily, so the placement does not confirm a gain of these commits.

Function
--------

``make bench-local`` passed 12 of 12 runs on each commit and on every trial.
``make function THREADS=3`` on bcd62f8 passed in 644 s: bench 16 of 16 items, coverage 99.2% of lines and 98.2% of branches, mutants 30 of 30 and 20 of 20, verdict latency 12 cycles at most, no decoder stall.
``make prove-flags`` passed, since the flag functions did not change.

::

  PASS  design       14 of 14 items passed, 4 s
  PASS  bench        16 of 16 items passed, 213 s
  PASS  coverage     3 of 3 items passed, 231 s
  PASS  mutants      2 of 2 items passed, 642 s
  figures: bench_verdict_latency_cycles=12 bench_decoder_stall_cycles=0 bench_decoder_gap_cycles=2
  prove-flags: PASS, all 5 assertions hold for all inputs

What was not checked
--------------------

- No routing of this RTL, and one placement only. The routed gain is not shown: the aligner alone spreads by about 0.3 ns between equal forms, and the placement gains 0.07 ns of worst slack while losing TNS.
- The join of the denial's flops is timed only in the full design, and the decoder's paths from ``al_deny`` and ``al_reason`` were not measured.
- No equivalence check compares the new item count and denial with main's. The bench covers them, but none of the 50 drawn mutants falls in ``items_less`` or the denial's new flops and join.
- The framer's chain (``fr_reference``, ``rid``) was not changed: the aligner alone does not time the framer, and its worst path starts at the intake's ``seg_restore``.
