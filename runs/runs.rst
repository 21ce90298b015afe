=====================================================
Runs
=====================================================

Each run that decided something is listed below with its figures. Slack is
at SS in lockstep unless marked, in ps; area is the cell area of the level
without fill and taps, with the lanes and SRAMs counted at the routed top. A
dash means the stage was not reached.

=====  =========  ==============  ========  =========  ======  ========  =====  =========  ==========================================
Run    Level      Stage reached   WNS       TNS        Hold    Overflow  DRC    Area um2   Decided
=====  =========  ==============  ========  =========  ======  ========  =====  =========  ==========================================
r01    lane       synthesis       -         -          -       -         -      -          EXPECT_DEPTH 24 (12,512 cells mapped)
r02    lane       placement       -54.6     -4,504     -       0         -      2,630      stall-broadcast budget 60% to 45%
r02    lane       placement       +26.0     0          -       0         -      2,691      placement closed (freerun +62.2)
r03    top        placement       -205.5    -4,944     -       0         -      3,122      CSR read return registered by lane
r03    top        placement       +24.8     0          -       0         -      3,306      placement closed (freerun +24.8)
r04    top        early sign-off  -         -          -       -         -      -          lane-view arcs disabled on the lib cell
r05    lane       CTS (L0)        -301      -          -       -         -      -          mux output taken off the port nets
r05    lane       routed (L2)     +10.6     0          -1.5    0         0      2,959      freerun -144.4 and FF hold -1.5 open
r06    lane       sign-off        -148.0    -148.0     -1.5    0         0      2,926      netlist names clash; 11 checks open
r07    lane       sign-off        -32.1     -286.4     -10.9   0         0      2,929      names fixed; slack, clocks, record open
r08    top        sign-off        -372      -4,948     -99.5   0         2      68,647     clock tree, hold repair, mux-control SDC open
r09    lane       sign-off        +1.5      0          +4.7    0         0      2,940      SIGNOFF PASS after clock-path fix and ECO
r10    top        sign-off        -118      -1,824     -103.9  0         0      4,229      SRAM clocked from a data net; rebuild needed
r11    top        sign-off        -9.8      -9.8       -272.5  0         0      3,985      wider gap, early SRAMs; hold is shift SS
r12    top        sign-off        -21.1     -514.7     -20.0   0         0      4,031      shift ECO; hold is shift FF, setup SRAM
r13    top        sign-off        -38.3     -518.3     -12.4   0         0      4,030      routed clock leaves; ports met; 26 pass
r14    top        sign-off        +2.1      0          -0.2    0         0      4,269      two ECO rounds; only irq shift hold open
r15    top        sign-off        +5.9      0          +3.2    0         0      4,297      third ECO round; SIGNOFF PASS
r19    top        sign-off        -15.9     -36.9      -4.3    0         0      4,232      clock both ways (620.7 ps, 104.8 ps); FAIL
r20    lane       sign-off        +1.5      0          +4.7    0         0      2,940      hand-off configuration; SIGNOFF PASS
r21    top        sign-off        +9.3      0          +6.4    0         0      4,253      second round on routed wires; SIGNOFF PASS
r22    lane       sign-off        -15.6     -29.1      +3.6    0         0      2,924      stall gate at mux, -55.5 ps; lane_rst open
r23    lane       sign-off        -7.6      -7.6       +3.6    0         0      2,924      setup after hold; lane_rst fanout open
r24    top        routed          -         -          -       -         -      -          on r22's lane, no repair: 555.6 ps flat
r25    lane       sign-off        +9.5      0          +4.0    0         0      2,935      fanout limit 32; slack met, slew 328.6 ps
r26    lane       sign-off        +10.8     0          +4.4    0         0      2,939      slew margin after hold; SIGNOFF PASS
r27    lane       sign-off        +10.8     0          +4.4    0         0      2,939      r26 recorded; clean rebuild byte-identical
r28    top        global route    -163.1    -2,733     -       0         -      -          gates far from registers: 716 ps; stopped
r29    top        timing groups   -17.4     -33.6      +3.4    0         -      -          gates at registers: 582.3 ps; AXI setup open
r30    top        sign-off        -15.7     -30.6      +3.4    0         0      4,451      pin hold; FAIL on AXI setup, TT clock slew
r31    top        flat clocks     -         -          -       0         -      -          SRAM clocks delayed: every clock target met
r32    top        timing groups   -1.8      -1.8       +7.1    0         0      -          third round: AXI met; cfg_wdata -1.8 ps open
r33    top        sign-off        +3.2      0          +7.6    0         0      4,468      fourth round; SIGNOFF PASS, clocks met
r34    lane       sign-off        +10.8     0          +4.4    0         0      2,939      empty build folder, derated views; r27 matched
r34    top        routed          -3.4      -3.4       +16.6   0         -      -          flat at SS on vec_rst into lane 0; lane_rst met
r35    top        sign-off        +11.2     0          +5.0    0         0      4,515      SLVT twins into lane 0; PASS, recorded; flat met
r34    lane       release         +10.8     0          +4.4    0         0      2,939      --release at c3d75f4; SIGNOFF PASS, r27 matched
r36    top        release         +11.3     0          +5.0    0         0      4,515      clock SLVT twins: insertion met; release PASS
r37    lane       release         +10.8     0          +4.4    0         0      2,939      clean checkout: r34's lane bit for bit, 1 h 48;
                                                                                             --release PASS, every figure as recorded
r37    top        release         +11.3     0          +5.0    0         0      4,515      clean checkout: r36's top bit for bit;
                                                                                             --release PASS, every figure as r36's;
                                                                                             flat checks as r36's; 9 h 28 in all
=====  =========  ==============  ========  =========  ======  ========  =====  =========  ==========================================

The runs below analysed signed-off layouts and built none: r16 to r18 those
of r15 (top) and r09 (lane), and the r33 entry the top of r33 with the lane
of r26. r38 and r41 analysed the frozen RTL, r39 and r40 the release layouts
(top r36, lane r34), and r42 the top's placement database of the release flow.

=====  =========================================  ==============================================================
Run    Analysis                                   Decided
=====  =========================================  ==============================================================
r16    gate-level clocking with SDF, SS and FF    mux pulses 408 ps or more, same edge in all lanes, drive in 3
                                                  lane cycles, stall paths +168.4 ps setup, +182.4 ps hold
r17    scan chains, drop per rail, power split    every chain flushed with SDF at SS and FF; drop 1.52% VDD,
                                                  1.25% VSS for both levels at 0.63 V
r18    pictures without fill, hold buffers        11,301 top hold buffers: 776 SRAM data, 1 lane boundary,
                                                  6,524 shift, 4,000 other
r33    gate-level clocking with SDF, SS and FF    mux pulses 413 ps or more at the top, same edge within 11 ps,
                                                  drive in 3 lane cycles, stall paths +18.5 ps setup, +191.0 ps
                                                  hold (``runs/excerpts/r33_gate_clocking.txt``)
r33    scan flush, drop per rail, power split,    every chain flushed with SDF at SS and FF; drop 1.34% VDD,
       hold buffers                               1.30% VSS for both levels; 180.5 mW; 10,950 top hold buffers
                                                  (``runs/excerpts/r33_layout_analyses.txt``,
                                                  ``runs/excerpts/r33_hold_buffers.txt``)
r36    gate-level clocking with SDF, SS and FF;   mux pulses 410 ps or more at the top, same edge within 19 ps,
       hold buffers                               drive in 3 lane cycles, stall paths +9.1 ps setup, +209.7 ps
                                                  hold; 11,338 top hold buffers
                                                  (``runs/excerpts/r36_gate_clocking.txt``,
                                                  ``runs/excerpts/r36_hold_buffers.txt``)
r36    scan flush, drop per rail, power split     every chain flushed with SDF at SS and FF; drop 1.20% VDD,
                                                  1.44% VSS for both levels; 180.9 mW
                                                  (``runs/excerpts/r36_layout_analyses.txt``)
r36    pictures without fill, clock trees,        top routed, core_clk, pin_clk and scan_clk trees, congestion
       congestion map                             (no cell over 100%); one core_clk buffer drives no load
                                                  (``runs/excerpts/r36_pictures.txt``); no other cell without
                                                  a load but the tree builder's balancing loads
                                                  (``runs/excerpts/r36_unloaded_cells.txt``)
r38    equivalence proofs of the surviving        all five proved (lane 7 and top 18 for the first time, by
       mutants                                    k-induction); six changed designs or rules fail
                                                  (``runs/r38_mutant_proofs.rst``,
                                                  ``runs/excerpts/r38_mutant_proofs.txt``)
r39    stuck-at coverage, own generator           lane 99.38%, top own cells 66.13% (SRAM pins, left-out
                                                  flops); fails on 11 top fault classes aborted
                                                  (``runs/r39_stuck_at.rst``)
r40    repair extraction against sign-off's       0.00 ps on the worst 100 endpoints of top r36 and lane r34,
                                                  SS setup and FF hold (``runs/r40_correlation.rst``)
r41    lockstep rate of each stream shape         1,000 for LITERAL 1 after a command of 5 rows or more and for
                                                  command chains, 700 to 934 for the other groups, each within
                                                  the model's range (``runs/r41_lockstep_rates.rst``)
r42    destinations of the freerun direct-count   25 freerun crossings move to the entries that cover them,
       crossing entry                             the top mux's leg-1 select now checked as a synchronizer;
                                                  placement database (``runs/r42_freerun_crossing_entry.rst``)
r43    rebuild and sign-off after the bench and   both layouts as the release's (hand-off views byte for byte);
       entry changes                              lane SIGNOFF PASS with ``--release`` at ab6fde4; the top's
                                                  run failed on the levels check alone (a stale lane verdict)
                                                  (``runs/r43_signoff_after_documents.rst``)
r44    mode change time, edge to edge             15 to 21 core_clk edges from the accepting edge to the fall
                                                  of ``STATUS.mode_busy`` in six bench runs; aborts 276 and 277
                                                  (``runs/r44_mode_change_time.rst``)
r45    release sign-off on the r43 builds         both levels SIGNOFF PASS with ``--release``: top at 6be7d84
                                                  (32 checks, crossings with the r42 entry), lane at 24f676d
                                                  (``runs/r45_release_signoff.rst``)
r46    top stuck-at faults, 900 s SAT limit       10 faults (4 classes) still aborted, 14 settled as blocked by
                                                  left-out flops; coverage unchanged (``runs/r46_stuck_at_long_limit.rst``)
=====  =========================================  ==============================================================
