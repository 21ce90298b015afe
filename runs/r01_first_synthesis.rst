=====================================================
r01  First synthesis and the expect-delay depth
=====================================================

The lane was synthesized flat with Yosys and mapped to the ASAP7 RVT cells at
the SS corner, before scan replacement and buffering, at three values of
``EXPECT_DEPTH``. The count moves by about 200 cells per stage of the delay
line, each stage holding 65 flops (valid, expect and mask bits).

The counts per depth are listed below.

==============  ========  ===========  ======
EXPECT_DEPTH    Cells     Scan flops   ICGs
==============  ========  ===========  ======
8               9,355     3,700        17
16              10,893    4,229        17
24              12,512    4,757        17
==============  ========  ===========  ======

Every accepted depth leaves the lane at about half of its planned 24,000
cells, so the default was set to 24, the value nearest the plan. It is also the
longest board round trip that can be compared (24 lane_clk_free cycles). The
lane was not padded. After scan replacement, clock gating and port buffering
the lane placed 13,869 cells (run r02).

Not checked here: timing, which was judged at placement.
