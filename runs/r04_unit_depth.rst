r04: shallower logic outside the parser
=======================================

The worst paths of r03 outside the parser were read one by one and fixed in the RTL at commit 4f1b0ce.
The intake's saved-state mark now clears the state registers when they load instead of masking ``seg_state`` behind them, its session lookup takes two registered steps, and several issue terms are registered a cycle ahead.
The policy splits its linear hash into seed, lookup and rule parts and registers its queue-head flags, the tracker registers both update candidates, and the register port decodes the address when it captures an access.
Commit 1a2b2c4 then set ``COLLISION_DEPTH`` to 8, because the design is about twice its planned size.

The run is the CI's own, on a clean checkout of commit 1a2b2c4: 12 min 11 s for all eight steps, of which 5 min 36 s are synthesis and placement.

::

  clk_core setup: WNS -34.739 ns, TNS -16043.2 ns, 1884 of 17469 endpoints failing
  clk_cfg setup: WNS 9.318 ns, TNS 0.0 ns, 0 of 212 endpoints failing
  asynchronous setup: WNS 0.280 ns, TNS 0.0 ns, 0 of 2702 endpoints failing

======================  =========  =========  ==========
Path                    r03 WNS    r04 WNS    r04 count
======================  =========  =========  ==========
framer to aligner       -34.70     -34.74     488
intake to framer        -20.50     -21.44     223
aligner to decoder      -7.30      -8.89      125
policy to verdict       -5.35      -5.59      109
policy to tracker       -5.95      -5.35      32
intake to intake        -10.14     -4.11      372
intake to SRAM enables  -5.18      met
policy to policy        -4.07      -0.78      9
======================  =========  =========  ==========

TNS fell by a quarter and the failing endpoints by almost half, but the parser paths are untouched and still set the worst slack.
The paths from the policy into the verdict unit and the tracker run through the verdict's 256-to-1 lookup of ``blocked[sd]``, which arrives 7 to 8 ns into the cycle; the fix needs the policy to pass the next record's session-direction a cycle early, which is a change of the contract between units.

A restructuring of the framer and aligner in the same round (one-hot selections as AND-OR, the restore moved behind the walk) brought framer to aligner to -25.9 ns, but the mutant check then caught only 23 of 30, so it was left out of this commit until its tests catch up.

Synthesis gave 118,134 cells, 61,800 of them ABC buffers.
The placed database holds 73,045 instances: 8,834 buffers, 7,885 tie cells, 8,708 scan flops and the nine SRAMs, so about 56,300 logic cells without buffers and ties.
The hierarchical count (``make synth-units``) is aligner 20,229, framer 8,002, decoder 5,862, intake 9,570, policy 5,155, tracker 3,930, verdict 5,757 and register port 3,101.

The floorplan check passed with utilization at 51.8%, eight clk_core chains of 1,047 to 1,048 flops and one clk_cfg chain of 90.
The scan shift simulation passed on all nine chains and the four-state check found no unknown output.
