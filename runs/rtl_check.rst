Sign-off's rtl check: registers reported as differing
=====================================================

Sign-off's rtl check compares the final netlist with the RTL register by register.
It passed on run r28's final database and failed on r30's, with 850 of 8,808 registers reported as differing after 37 registers of the RTL and 27 of the netlist found no partner, and ``u_req.u_macro/A_DIN[31]``.
It fails the same way on r32's synthesized netlist of this commit's RTL (850 of 8,816).
This record finds that the netlist does not differ from the RTL, and that the check's answer follows the structure of the netlist it is given, not its function.

The netlist against the RTL
---------------------------

``make lockstep`` builds one bench that holds the RTL and a synthesized netlist side by side, with zero-delay cell models written from the kit's Liberty functions and the kit's SRAM models.
Both get the same inputs from ``tb/dpi_tb.sv``, and the RTL's outputs drive the bench.
Half a cycle after every falling core clock edge, outside reset, the bench compares every output and every named flip-flop of the netlist with the RTL bit of the same name.
Power-up edges are on in the simulator, so that flip-flops behind clock gates see the reset as in silicon.

On r32's synthesized netlist (commit 47c81d0, the RTL of this commit), 8,785 flip-flops are paired by name. The four flip-flops inside the configuration port's two synchronizers are left out, and so are 22 that synthesis leaves unnamed.
In every run the bench passes on the RTL and no output ever differs.

``make lockstep XCHECK_NETLIST=<r32>/1_2_yosys.v`` (1,061 s with its build at one job)::

  lockstep: 8785 registers paired by name, 4 left out (u_cfg.u_sync_ack.q, u_cfg.u_sync_ack.stage1, u_cfg.u_sync_req.q, u_cfg.u_sync_req.stage1)
  lockstep: test=s7: BENCH PASS | LOCKSTEP 37898 compares, 8785 registers, 131 always inverted, 18 differed, 12 differed after agreeing, 0 output misses
  lockstep: test=opcua: BENCH PASS | LOCKSTEP 67790 compares, 8785 registers, 131 always inverted, 20 differed, 14 differed after agreeing, 0 output misses
  lockstep: test=opaque: BENCH PASS | LOCKSTEP 13223 compares, 8785 registers, 123 always inverted, 29 differed, 15 differed after agreeing, 0 output misses
  lockstep: test=tracker: BENCH PASS | LOCKSTEP 55400 compares, 8785 registers, 123 always inverted, 24 differed, 10 differed after agreeing, 0 output misses
  lockstep: test=order: BENCH PASS | LOCKSTEP 21513 compares, 8785 registers, 123 always inverted, 30 differed, 16 differed after agreeing, 0 output misses
  lockstep: test=rules: BENCH PASS | LOCKSTEP 34953 compares, 8785 registers, 123 always inverted, 27 differed, 13 differed after agreeing, 0 output misses
  lockstep: test=opcua,vd_stall=50,ev_stall=80,gaps=20,ev_hold=10000: BENCH PASS | LOCKSTEP 77764 compares, 8785 registers, 123 always inverted, 28 differed, 14 differed after agreeing, 0 output misses
  lockstep: test=reset_core: BENCH PASS | LOCKSTEP 185992 compares, 8785 registers, 123 always inverted, 29 differed, 15 differed after agreeing, 0 output misses
  lockstep: test=reset_cfg: BENCH PASS | LOCKSTEP 2280 compares, 8785 registers, 123 always inverted, 21 differed, 7 differed after agreeing, 0 output misses
  lockstep: test=race: BENCH PASS | LOCKSTEP 144634 compares, 8785 registers, 123 always inverted, 26 differed, 12 differed after agreeing, 0 output misses
  lockstep: test=workload,spacing=2,saturate_from=800: BENCH PASS | LOCKSTEP 71669 compares, 8785 registers, 131 always inverted, 21 differed, 16 differed after agreeing, 0 output misses
  lockstep: test=random,seed=1: BENCH PASS | LOCKSTEP 119635 compares, 8785 registers, 123 always inverted, 30 differed, 16 differed after agreeing, 0 output misses
  lockstep: PASS, 12 runs, outputs equal, every register named as in the RTL equal to it once both are set

The registers counted as differing after they first agreed are the recoded state machines and ``head_first``, which ``scripts/lockstep/exempt.txt`` lists with their reasons.
Every register that differs by name falls into one of these classes, and none of them reaches an output:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Registers
     - Why the netlist bit is not the RTL bit of that name
   * - 123 to 131, among them ``u_decoder.crc``, ``u_aligner.hist_n0``, ``u_cfg.seed0`` and ``seed1``
     - reset to 1 in the RTL and kept inverted in a flip-flop that resets to 0, so the netlist bit is always the complement
   * - ``u_cfg.port_state``, ``u_policy.rule_state``, ``u_framer.fr_event``, ``u_intake.op_wait``
     - state machines recoded one-hot by synthesis
   * - ``u_intake.record_valid``, ``record_known``
     - arrays of single bits with a reset, numbered from the other end in the netlist (its ``[0]`` is element 4)
   * - ``u_cfg.read_hold``, the word slots' ``first_q``, ``u_intake.head_first``
     - no reset, so they start apart and agree from their first load; ``head_first`` copies an empty slot's mark once

Every register the check names as differing, ``u_aligner.last``, ``live`` and ``p0``, ``u_tracker.out_base`` and ``out_committed``, and the stored verdict and event words among them, equals its RTL register on every compared cycle (``u_aligner.last[255]`` and ``live[255]`` as its complement, being kept inverted).
``make lockstep-fault`` runs the same bench on a copy of the netlist in which ``u_verdict.seg_denied`` holds its reset value. Eight of the twelve runs fail, with outputs and registers apart (932 s)::

  lockstep: FAIL 8 of 12 runs
  lockstep-fault: PASS, the lockstep bench reports u_verdict.seg_denied

Same input, same answer
-----------------------

Each check below is ``make rtl-placed PLACED_ODB=... THREADS=2`` with the RTL of the database's commit, except the rows marked as full sign-off runs.
r28's databases were copied into a second worktree at commit ef61b40. The renamed databases got the output net names of r28's final database for 4 and for all 171 flip-flops whose output net the final database had renamed (``openroad``, ``dbNet rename``).

=======================================  ===============  ===========================================================  ========
Database                                 RTL              Result                                                       Time
=======================================  ===============  ===========================================================  ========
r28 ``6_final.odb``, full sign-off       ef61b40          PASS, 7 of 7 items                                           2,474 s
r28 ``6_final.odb``                      ef61b40          PASS, 7 of 7 items                                           1,242 s
r28 ``3_place.odb``                      ef61b40          FAIL, 852 of 8,808, ``A_DIN[31]``; 37 and 27 without         776 s
                                                          partner
r28 ``1_synth.odb``                      ef61b40          FAIL, 851 of 8,808 registers, ``A_DIN[31]``;                 930 s
                                                          37 and 27 without partner
r28 ``1_synth.odb``, 4 nets renamed      ef61b40          FAIL, 851 of 8,808                                           864 s
r28 ``1_synth.odb``, 171 nets renamed    ef61b40          FAIL, 851 of 8,808                                           891 s
r30 ``6_final.odb``, full sign-off       47bd48e          FAIL, 850 of 8,808, ``A_DIN[31]``; 37 and 27 without         5,106 s
                                                          partner
r32 ``1_synth.odb``                      47c81d0          FAIL, 850 of 8,816, ``A_DIN[31]``; 41 and 31 without         824 s
                                                          partner
r32 ``placed.odb``                       47c81d0          FAIL, 862 of 8,820, ``A_DIN[31]``                            896 s
Flip-flops named before mapping          47c81d0          FAIL, 839 of 8,813, ``A_DIN[31]`` and ``A_DIN[63]``;         771 s
                                                          41 and 31 without partner
Synthesis with ``-nofsm``                47c81d0          FAIL, 863 of 8,828, ``A_DIN[31]``; 33 and 23 without         536 s
                                                          partner
=======================================  ===============  ===========================================================  ========

The check repeats its answer on the same database: r28's final database passed again. Its synthesized database failed with 851 registers, and with the same 851 after its flip-flop output nets were renamed.
The two r28 databases hold the same RTL, the same 8,801 flip-flops under the same names, and equiv proves the final netlist equal to the synthesized one (8,801 of 8,801 registers, run r28).
The final database differs from the synthesized one in scan flip-flops, buffers and sizes, and in 171 flip-flop output nets that slew and port buffers renamed.
Those 171 names, given to the synthesized database, leave the result at 851, so the answer follows the netlist's structure.

Why r28 passed and r30 did not
------------------------------

r28 passed on its final database only. Its synthesized database fails like r30's final one: the 37 registers of the RTL and 27 of the netlist without a partner are the same names, and 848 registers are reported in both (851 and 850 in all).
The eight lines that commit 47bd48e changed in ``rtl/dpi_intake.sv`` are not the cause, because r28's RTL fails on r28's own synthesized netlist.
The register names of the r28 and r30 netlists are the same, both synthesized and final.

The registers without a partner are where synthesis gives a flip-flop a name that is not the RTL register's:

- merged bits: the aligner's reason codes are 0, 7 and 8 only, so bits 0 to 2 of ``al_reason`` are equal and share one flip-flop, named ``u_aligner.al_reason[2]`` and driving the net ``al_reason[0]``; the copies down the record path (``rec``, ``chk_rec``, ``u_verdict.in_rec`` bits 30 to 32) merge the same way, and so do bits of ``u_policy.stage1``, ``u_policy.g_queue[*].stored``, ``u_tracker.last_word`` and ``pending_word``,
- copies: the flip-flop of ``live.rem_eq`` is named ``u_aligner.rem_eq[k]`` after its combinational copy and drives ``u_aligner.live[247 + k]``, the phase bits are named ``p0``, and the seven ``vt_kind`` flip-flops of the netlist stand against seven bits of ``vstart_reg``, a function of ``vt_kind`` that the check takes as registers of the RTL,
- recoded state machines: 12 unnamed flip-flops of the framer,
- ``u_verdict.seg_reason[0]`` to ``[3]``, which appear under the same names on both sides and still find no partner; they are fed by the merged reason bits.

The registers reported as differing are those fed by these: the aligner's ``last``, ``live`` and ``p0``, the tracker's ``out_base`` and ``out_committed`` beside ``last_hits`` and ``pending_hits``, and bits 24 and 25 (the low reason bits) of every stored verdict word, with bits 60 and 61 of every event word.
In r28's final database the same registers found partners.

Synthesis settings tried
------------------------

Sign-off's help suggests naming flip-flops after their outputs with ``splitnets`` and ``rename -wire`` before ``dfflibmap``.
ORFS names them after coarse synthesis, before the last purge of aliases, which is why an instance name and its output net can name different RTL bits (2,050 such flip-flops on r32's netlist, most of them a unit's output and the top-level wire it drives).
A copy of ORFS's ``synth.tcl`` (``SYNTH_SCRIPT``) moved the naming to just before flip-flop mapping, after ``splitnets`` and ``opt_clean -purge``.
Instance and output net then agree on all but one flip-flop, with 99,490 cells and 2,512,204 um2 against 99,407 cells and 2,508,486 um2 (r32's ``synth_stat.txt``), 0.08% and 0.15% more.
The check still failed (839 of 8,813), now with the eight bits of ``al_walker`` against ``u_aligner.last[172]`` to ``[179]`` among the registers without a partner, so the change was not kept.
About 2,000 flip-flops took a top-level net's name and lost their unit in it, which ``make unit-image`` would also have felt.

Synthesis with ``SYNTH_ARGS = -nofsm`` keeps the RTL's state encodings (99,050 cells and 2,502,868 um2, 0.36% and 0.22% fewer than r32).
The check failed on it as well (863 of 8,828), with 33 registers of the RTL and 23 of the netlist without a partner, so that setting was not kept either.

Outcome
-------

The netlist matches the RTL: outputs on every cycle of the twelve bench runs, and every register of the same name once both are set, apart from the classes above.
The check's failure is the tool's. It gives opposite answers on two netlists that equiv proves equal, and it reports as differing registers that the lockstep bench shows equal on every cycle.
Neither synthesis setting tried made it pass, so the flow is unchanged, and ``make lockstep`` stands in for the check on the synthesized netlist.

What was not checked
--------------------

- The lockstep bench runs on r32's synthesized netlist only; r30's final netlist, with scan, was not simulated beside its RTL.
- It compares registers by name. The 22 unnamed flip-flops, the four synchronizer flip-flops and the recoded state machines are compared only through the outputs.
- Its cell models are zero-delay functions of the Liberty file, not the kit's Verilog models.
- ``u_req.u_macro/A_DIN[31]`` was not traced; the lockstep bench sees the SRAMs only through the outputs.
- No change to the RTL was tried, and ``make function`` was not run, since nothing in the RTL changed.
