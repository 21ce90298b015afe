==========================================================
r46  Top stuck-at faults with a 900 s SAT limit
==========================================================

r46 repeats the top level of r39 with the SAT limit raised from 60 s to
900 s, to settle the faults that r39 left aborted. It reads the same
netlists (the top's hand-off netlist of the r43 build, byte for byte
r36's, with the lane netlist inside) and ran at commit 6be7d84::

    scripts/stuck_at.sh --levels "case top" --jobs 6 --sat-timeout 900 --out DIR

The limit is wall-clock. The machine ran the top's and the lane's release
sign-off runs of r45 (6 and 3 threads) beside it for most of its 4,740 s.

1. Results
==========

The self-test on the small netlist passed. At the top, every class but two
came out as in r39, uncollapsed and, in parentheses, collapsed:

=====================================================  ====================  ====================
Class                                                  r39 (60 s)            r46 (900 s)
=====================================================  ====================  ====================
Blocked by left-out flops (X)                          15,004 (5,251)        15,018 (5,258)
Aborted (SAT time-out)                                 24 (11)               10 (4)
Fault coverage, detected / total                       66.13% (60.68%)       66.13% (60.68%)
Engine time, 6 threads                                 682 s                 4,715 s
=====================================================  ====================  ====================

The 14 faults (7 classes) that the longer limit settled are all blocked by
the left-out flops, so the coverage does not change. The 10 faults left
aborted are:

* stuck-at 0 on the input and stuck-at 1 on the output of the scan
  inverters of the core_clk and pin_clk test clock muxes
  (``u_core_test_clock_mux.u_scan_inverter``,
  ``u_pin_test_clock_mux.u_scan_inverter``);
* stuck-at 0 on the input and output of the wide-net buffers
  ``max_length3177``, ``wire3173`` and ``wire3176``.

The run therefore still fails the rule that no fault may be left undecided,
and its verdict stands as ``stuck_at: FAIL``::

    report: FAIL, 10 faults undecided
    stuck_at: FAIL in 4740 s, results in /var/cache/dvse/work/s15/stuck_at_900

2. Not run
==========

The lane was not run again; r39 and its section 7 stand for it. No limit
beyond 900 s was tried.
