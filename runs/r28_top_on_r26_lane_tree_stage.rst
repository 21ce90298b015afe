=====================================================================
r28  Top rebuilt on the lane of r26: the tree stage misses insertion
=====================================================================

The top was rebuilt from synthesis on the lane views of r26 (branch
``lanetree``, commit 7a217f3, own build folder), since the lane's Liberty
views now carry an 80 ps transition limit on every data input. The run was
stopped during detailed routing, once the global route's figures had been
read: the tree could not meet the insertion limit, and the cause was in
the tree stage.

========================================  ==========  ==========  ==========
Figure at SS, the flow's own estimate     r24         r28         r28
                                          GR          tree stage  GR
========================================  ==========  ==========  ==========
top's core_clk registers, earliest        480.6 ps    551.0 ps    551.5 ps
top's core_clk registers, latest          579.2 ps    686.2 ps    716.0 ps
top's core_clk registers, mean            539.3 ps    602.2 ps    603.0 ps
lanes (clock pin plus lane insertion)     504.9 ps    576.5 ps    575.8 ps
worst setup slack                         -52.7 ps    -           -163.1 ps
========================================  ==========  ==========  ==========

The figures come from the logs ``5_1_cts.log`` and
``6_1_1_global_route.log`` of each run. The clock paths of the tree stage's
database were read with ``report_checks -format full_clock_expanded`` to
the latest registers and to the clock gates' enables. Three causes stood
out, all in the tree stage.

* The ingest's two clock gates sat at the east end of their 130 um row of
  registers, where global placement put them beside their enable logic.
  The tree builder fed them from a leaf of the tree that it builds for the
  clock gates, 175 um to the west (with a repair buffer on the way), and
  started each gated tree at the middle of its registers, 130 um back to
  the west. These two branches were the longest of core_clk, and the
  builder's latency balance padded every other branch to them with chains
  of up to ten delay buffers (50 in all). Twenty-one of the top's 27
  clock gates lay more than 20 um from the middle of their registers, up
  to 136 um.
* The root balance then found the top's register mean 45 ps after the
  lanes' and delayed the lanes' trunk by two buffers, which moved the
  target of every later step up by 37 ps.
* The leaf delays put three delay buffers ahead of a branch buffer of the
  register tree that drove three registers directly beside eleven leaf
  buffers; the eleven leaves below it arrived 65 ps later, at up to 698 ps.

Run r29 takes the three fixes: the clock gates move to the middle of their
registers before the trees are built, the top's registers get no delay at
their root, and the leaf delays split a branch net's registers off onto a
buffer of their own and put the delay that all leaves of a gate need ahead
of the gate once.
