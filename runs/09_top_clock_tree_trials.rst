==================================
Run 09: clock tree trials on the top
==================================

The top was placed by ``make top-place`` on the placed lane's views, and its
clock tree step was then run on copies of that placement while the step was
rewritten. None of these databases was routed. Figures are late arrivals at
SS from the clock pin.

Trials, in order::

    ICGx1, tree builder's own balancing        top registers 600-900 ps; an ICGx1 took 200 ps into the wire to its subtree
    ICGx4 in place of ICGx1                    most registers 500-650 ps; gates 100 to 185 ps early on their registers
    SRAMs left on the tree                     free registers at 823 ps, the gate tree and its balancing delayed them
    gates split at 40 um, builder's balancing  86 delay buffers ahead of the registers, free registers at 878 ps
    gates split, no_insertion_delay            free registers about 410 ps, gated registers about 570 ps
    units balanced to their median             units 625 to 740 ps; 3,776 hold endpoints, hold repair stopped (RSZ-0060)
    gates split at 20 um                       units 400 to 723 ps before balancing, half the gated units 30 to 90 ps late

Diagnosis. The top's registers sit in thin strips around the four lanes, so
the gated groups spread over up to 300 um. A gate drove one subtree over its
whole group, which set the tree's latency, and the tree builder's balancing of
its gate tree against the register tree then delayed everything else to match.
Its estimate of a gate's subtree was far longer than the subtree it built.

Fix, now in ``flow/cts.tcl``:

* every clock gate is an ICGx4 and is split into one gate for each 20 um of
  its registers' spread, placed among them;
* the tree is built with ``-no_insertion_delay``, and the step balances it by
  measurement: each gate's group and each branch with registers and no gate
  is a unit, and every unit more than 10 ps early on the 90th percentile
  unit is delayed by clock buffers ahead of its root;
* registers on a net above a gate get a buffer of their own, so that they
  form a unit;
* each SRAM clock pin gets a buffer beside it, fed from a tree net 40 to
  150 ps early, and is then delayed to the target;
* the lanes hang on a branch of their own from the clock pin, delayed until
  their registers (the pin plus the lane's own insertion from its timing
  view) reach the top's registers or 575 ps, whichever is later.

Not yet met: the top's tree still reaches 650 to 740 ps at SS, over the
specification's 600 ps, and the top has not been routed with this step.
