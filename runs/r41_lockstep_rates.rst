==========================================================
r41  Lockstep rate of each stream shape
==========================================================

r41 builds no layout. It measures the lockstep rate of the released decoder
for stream shapes other than the two of the ``workload`` run, on the RTL that
is frozen at commit 52cd439. The bench's throughput figure had been taken on
LITERAL 1 + REPEAT 5 and LITERAL 1 + ALTERNATE 5 alone, which both reach one
row per core_clk cycle, while most other shapes at 4:1 or better do not.

1. Cause
========

The decoder holds one running command, one literal row being assembled and
one completed literal row waiting to be emitted. A running REPEAT, ALTERNATE
or FLUSH goes first, so a literal row that completes meanwhile waits, and the
first beat of the next row is refused until the waiting row is emitted
(``data_go`` needs ``pending_free``). A REPEAT, ALTERNATE or FLUSH header is
taken only in the cycle in which the running command emits its last row and
the waiting row, if any, is emitted (``header_go`` needs ``command_free`` and
``pending_free``). In LITERAL 2 + REPEAT 8 the first literal row waits from
cycle 5 to cycle 8 behind the REPEAT, the second row's beats are taken in
cycles 8 to 11, and no row is emitted in cycles 9 to 11, so ten rows take 13
cycles.

These rules are now stated in the Dahlonega-VSE Specification, section 2.4,
and the reference model follows them cycle by cycle. Closing the target for
every shape needs a second waiting row and a queued command header in the
decoder, which changes the RTL and the top's layout; it is listed as a miss.

2. Results
==========

Run ``lockstep_rates`` of the top bench (``signoff run signoff/dvse_top.toml
--only design,bench --out build/so_rates``, at commit c777750) plays LITERAL
600 alone and then each group below from a datapath reset, in lockstep with
``s_axis_tvalid`` high in every cycle. The figure counts rows at the pins over
1,000 core_clk cycles after 100 rows. The model's range covers every window
start, and the steady rate is the group's rows over its cycles.

=======================================  ===========  ============  ========
Group                                    Steady rate  Model range   Measured
=======================================  ===========  ============  ========
LITERAL 1 + REPEAT 5                     1,000        1000 to 1000  1000
LITERAL 1 + REPEAT 2 + ALTERNATE 5       1,000        1000 to 1000  1000
REPEAT 1 chain                           1,000        1000 to 1000  1000
REPEAT 5 chain                           1,000        1000 to 1000  1000
ALTERNATE 1 chain                        1,000        1000 to 1000  1000
LITERAL 2 + REPEAT 8                     769          769 to 770    769
LITERAL 1 + REPEAT 2 + ALTERNATE 4       875          875 to 875    875
LITERAL 1 + REPEAT 3 + ALTERNATE 3       778          777 to 778    778
LITERAL 1 + REPEAT 4 + ALTERNATE 2       700          700 to 700    700
LITERAL 1 + ALTERNATE 1 + LITERAL 1      750          748 to 752    752
+ ALTERNATE 9
LITERAL 2 + REPEAT 12                    824          823 to 826    823
LITERAL 2 + REPEAT 40                    933          931 to 934    934
LITERAL 3 + REPEAT 40                    878          874 to 880    880
=======================================  ===========  ============  ========

LITERAL 600 alone gave 250 (model 249 to 250), and the other bench runs gave
their figures as before (``workload`` 1000, ``freerun_throughput`` 1000). The
bench check passed 18 of 18 items in 38 s, and the design check 14 of 14.

The lines of the run's log for the group above read as follows::

    FIGURE shape_rows_per_1000_cycles_literal2_repeat8 769
    [39928.101 ns] 769 rows in 1000 lane cycles, model 769 to 770

3. Checks
=========

The model's own tests (``python3 -m unittest discover -s model -p
'test_*.py'``) pass 24 of 24, among them the example above with the rows of
LITERAL 2 + REPEAT 8 at cycles 0, 4 and 5 to 12 and the next group at 13.
``model/make_cases.py --check`` finds every committed case equal to the
generator's output. With the model's new timing every earlier case was
generated again, and no expected row, pin, record, count or log line changed.

The run was seen to fail on a bad input. In a scratch copy of the commit,
the LITERAL 2 + REPEAT 8 case was given the range 1000 to 1000, which the
specification claimed before this change, and the bench failed::

    FAIL  bench        17 of 18 items passed, 47 s
    CHECK FAILED (lockstep_rates) case shape_literal2_repeat8:
    shape_rows_per_1000_cycles_literal2_repeat8 is 769, the model gives 1000 to 1000

An earlier form of the run, with the model's acceptance rules replaced by the
old timing that takes every beat at once, failed on the 8 slower groups and
passed the 5 at 1,000.

The bench can hold twelve runs, so the groups join the LITERAL 600 case in
one run, which replaces ``literal_only_rate``.

4. Not Covered
==============

* The rules do not say when the decoder takes a header with an unknown
  opcode or a data beat where a header is expected; the model takes both at
  once, and no case depends on it.
* The model counts an idle stream line as a cycle without a beat at the
  decoder, although the ingest buffer could take it during a decoder stall.
* A range covers every window start and is up to 6 rows wide, so an error of
  that size in one group would pass.
* The ``workload`` and LITERAL 600 ranges are the fixed ones of earlier runs
  (1000, and 249 to 250), not computed from the new timing.
* The gate-level runs of the bench come with the next whole sign-off run.
  The top's coverage (3 of 3 items) and mutants (29 of 30 and 18 of 20
  caught, the same survivors 18, 100 and 103 as before) pass after the
  change (``--only coverage,mutants``, 305 s for the mutants).
