# Dahlonega-VSE

Dahlonega-VSE is the vector streaming and compare engine of an emulation
accelerator. It takes compressed test vectors on a 256-bit AXI4-Stream,
expands them into 1,024-bit rows (256 pins with drive, drive enable, expect and
mask bits), and plays one row per lane cycle on eight lanes of 32 pins. Each
lane drives its pins, captures the board's response, compares it with the
delayed expect bits and returns fail records, which the top merges into a fail
log read over APB. The block is built in ASAP7 for 1.125 GHz at the SS corner
(0.63 V, 100 C) as one hardened lane (`dvse_lane`) placed eight times under a
top (`dvse_top`) that holds all 17 SRAMs. It runs in three modes on one layout:
lockstep (lanes on core_clk), freerun (lanes on the board's pin_clk) and scan
shift.

![Routed top level without fill, run r36](doc/images/dvse_top_r36_routed.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings with their covering tests are in
`doc/design_review.rst`. Chip integration starts from `doc/integration.rst`.

## Status

Release 1.0. Both levels give SIGNOFF PASS with `signoff run --release` at
commit c3d75f4 (release 1.0) and at commit 6be7d84 (run r45, the same
layouts), every clock target of the specification is met across both
levels, and flat timing across both levels meets every mode and corner.
The figures of this section come from the layouts built at the release's
flow: the lane of run r34 and the top of run r36, whose hand-off views
r43 rebuilt byte for byte. The lockstep throughput target of one row per
core_clk cycle at 4:1 is missed for most stream shapes: it is met only
where each LITERAL has a count of 1 and follows a REPEAT, ALTERNATE or
FLUSH of 5 rows or more, and for streams of those commands alone (700 to
933 rows per 1,000 cycles for the other groups of Dahlonega-VSE
Specification, section 2.4).
What stays open is listed at the end of this section; the release notes
are `doc/release-1.0.rst`.

* The lane (`dvse_lane`): SIGNOFF PASS in run r26, recorded with
  `--record` in run r27, with setup +10.8 ps and hold +4.4 ps at the worst
  corners, DRC and LVS clean, 0.24% IR drop and 247.8 ps from its core_clk
  pin to its registers at SS. Run r34 rebuilt it from an empty build folder
  on another machine with its timing views carrying the lane's 5% derates
  in their input checks (`flow/view_derate.tcl`, since `write_timing_model`
  sets the derates aside): the layout and every hand-off view came out as
  r26's but for those checks. `signoff run --release` passes on it, with
  every figure of r27's record matched (18 of 18).
* The top (`dvse_top`): run r35, recorded with `--record` (SIGNOFF PASS,
  31 checks), is r34's top (built at 14 threads on the derated lane views,
  four repair rounds on the routed top) with a fifth round after its last
  routing that routes nothing: the LVT and RVT cells of each top path into
  a lane input that the top reads under 15 ps take their SLVT twins, which
  share their outline and pins (`flow/lane_input_vt.tcl`: 13 cells on two
  paths into lane 0). Run r36 adds the round's last session, which does
  the same for the clock buffers of the sinks over 590 ps of core_clk
  insertion (`flow/insertion_vt.tcl`: 4 buffers). r36 gives SIGNOFF PASS
  with `--release` (32 checks passed, record 18 of 18), within the record of r35, with setup
  +11.3 ps at SS and hold +5.0 ps at FF at the worst, DRC and LVS
  clean, 0.75% (VDD) and 0.95% (VSS) IR drop, and the hand-off views in `views/dvse_top` its
  own.
* From a clean checkout (run r37, `runs/r37_clean_checkout_rebuild.rst`):
  `make signoff SIGNOFF_ARGS=--release` in a fresh clone of the release's
  flow on an empty build folder passed every step in 9 hours 28 minutes
  of running (two parts, resumed by the content stamps). Both levels came
  out bit for bit as the release's builds (the lane's 59 files and the
  top's 74, stage databases, netlists, views and hand-off files, SPEF and
  GDS without their dates; `scripts/compare_builds.py`), both sign-off
  runs passed with `--release` with every figure as before, and the flat
  checks gave the same lines (`runs/excerpts/r37_top_release.txt`,
  `runs/excerpts/r37_flat_checks.txt`).
* After the bench run `lockstep_rates`, its recorded figures and the
  top's freerun crossing entry: run r43 rebuilt both levels on an empty
  build folder with the release's flow and RTL, and both came out as the
  release's (every hand-off view byte for byte the committed one). Run
  r45 gives SIGNOFF PASS with `--release` on those builds at both levels:
  the top at commit 6be7d84 (32 checks, crossings 15 of 15 with the new
  entry, record 31 of 31, `runs/excerpts/r45_top_release.txt`) and the
  lane at 24f676d (30 checks, record 31 of 31,
  `runs/excerpts/r45_lane_release.txt`), whose RTL, flow, constraints and
  configuration are those of 6be7d84 (`runs/r45_release_signoff.rst`).
* Across both levels (r36 with the lane of r34, `scripts/flat_check.sh` on the release sign-off folders):
  flat setup +5.8 ps at SS and flat hold +4.8 ps at FF, in every
  mode; core_clk insertion 592.2 ps at SS (limit 600), spread 67.6 ps at
  SS and 70.0 ps at FF (limit 100), scan_clk in shift 77.2 ps, pin_clk
  53.9 ps and apb_clk 10.1 ps.

The figures below come from the runs named. The runs are recorded in
`runs/` and listed in `runs/runs.rst`; the sign-off summaries are in
`runs/excerpts/`. The RTL is frozen at commit 52cd439 (Dahlonega-VSE
Specification, section 16).

The targets and the figures measured so far are listed below, each with the
run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lockstep throughput at 4:1, rows per 1,000 core_clk cycles | 1,000 | 1,000 where each LITERAL has a count of 1 and follows a REPEAT, ALTERNATE or FLUSH of 5 rows or more, and for streams of those commands alone; 700 to 933 for the other groups of Dahlonega-VSE Specification, section 2.4 (missed) | bench `test=workload`, `test=lockstep_rates` |
| Freerun throughput, rows per 1,000 pin_clk cycles | 1,000 | 1,000 | bench `test=freerun_throughput` |
| Shortest lane_clk pulse over mux switches | 400 ps | 444 ps | `scripts/run_mux_sim.sh` |
| All lanes stop and restart on the same edge | required | met | `scripts/run_mux_sim.sh`, every bench run |
| Shortest lane_clk / sel_clk pulse over mux switches, routed netlists with SDF, SS / FF | 400 ps | 410 / 425 ps, sel_clk 415 / 426 ps, lane muxes alone 428 / 440 ps, legs never open together (r33: 413 / 428 ps) | r36, `scripts/gate_clocking.sh` |
| All lanes stop and restart on the same edge, routed netlists with SDF | required | met, one edge within 19 ps across the lanes at SS and FF (r33: 10 / 11 ps) | r36, `scripts/gate_clocking.sh` |
| Stall decision to the eight lane clock gates, flat setup / hold, both modes | 0 ps | +9.1 / +209.7 ps, lane 0 at SS in lockstep the shortest setup (r33: +18.5 / +191.0 ps) | r36, `scripts/gate_clocking.sh` |
| FIFO read to north pin drive | 4 lane cycles | 3, routed netlists at SS and FF | r36, `scripts/gate_clocking.sh` |
| Line and branch coverage, lane / top | 90% | 100% / 100%, 99.5% / 99.3% | r09, r15 |
| Lane cells (planned 24,000) | informative | 14,303 synthesized, 16,381 routed (r09: 16,453) | r09, r26 |
| Top own cells (planned 17,000) | informative | 15,696 synthesized | r11 |
| Lane starting utilization, aspect | 58%, 3:1 | 58.3%, 3.005:1 (40.608 x 122.040 um) | r02 |
| Top starting utilization, aspect | 52%, 2:1 | 53.1% at placement, 2.02:1 (513.216 x 253.800 um) | r11 |
| Channels between lanes | 12 um or less | 11.2 um | r03 |
| Lane sign-off | SIGNOFF PASS | PASS with `--release`, record 31 of 31 (r34: record of r27 matched, 18 of 18) | r45 on the r43 build, as r34's (first in r09, recorded in r27) |
| Lane setup / hold, worst mode and corner | 0 ps | +10.8 / +4.4 ps (r09: +1.5 / +4.7 ps) | r26 |
| Lane clock latency, SS | informative | 247.8 ps (r09: 312 ps) | r26 |
| Lane DRC and LVS | clean | clean | r09 to r26 |
| Lane static IR drop | 1% | 0.24% (r09: 0.26%) | r26 |
| Top sign-off | SIGNOFF PASS | PASS with `--release`, 32 checks passed, record 31 of 31 with the freerun crossing entry of r42 (r36: PASS, record 18 of 18; r35: PASS, 31 checks, recorded) | r45 on the r43 build, as r36's (first in r08) |
| Top setup, lockstep SS | 0 ps | +11.3 ps (r33: +3.2 ps) | r36 |
| Top hold, lockstep FF / TT | 0 ps | +5.0 ps / +19.4 ps (r33: +7.6 / +20.8 ps) | r36 |
| Top hold, shift FF | 0 ps | +5.0 ps (r33: +7.6 ps) | r36 |
| Top slew, SS | 320 ps | met (r19: 342 ps on 2 pins) | r21 to r36 |
| Top port-register spread, every corner | 44.4 ps | met (r12: 93.1 ps at SS) | r13 to r36 |
| Top clock slew, TT | 60 ps | 48.6 ps (r30: 80.3 ps on 5 pins) | r36 |
| core_clk insertion across both levels, SS / FF | 600 ps | 592.2 ps / 376.6 ps (r35: 612.2 ps; r33: 587.6 ps; r15: 641.3 ps) | r36, `scripts/flat_check.sh clocks` |
| core_clk skew across both levels, SS / FF | 100 ps | 67.6 ps / 70.0 ps (r33: 88.8 / 64.0 ps; r29: 114.7 / 67.7 ps) | r36, `scripts/flat_check.sh clocks` |
| scan_clk skew across both levels, shift SS / FF | 100 ps | 77.2 ps / 76.1 ps (r33: 88.8 / 64.0 ps; r15: 368.6 / 212.0 ps) | r36, `scripts/flat_check.sh clocks` |
| pin_clk skew across both levels, freerun SS / FF | 100 ps | 53.9 ps / 38.7 ps (r33: 37.6 / 23.4 ps) | r36, `scripts/flat_check.sh clocks` |
| apb_clk skew, SS / FF | 100 ps | 10.1 ps / 9.7 ps (r33: 2.7 / 3.3 ps) | r36, `scripts/flat_check.sh clocks` |
| Flat setup across both levels, SS, lockstep / freerun | 0 ps | +5.8 ps / +5.8 ps; r34: -3.4 ps (`vec_rst` into lane 0); r33: -38.4 / -18.2 ps | r36, `scripts/flat_check.sh timing` |
| Flat hold across both levels, every mode, FF | 0 ps | +4.8 ps, shift with the lane mux legs' first stages excepted by proof (`scripts/mux_scan_proof.sh`; r32 without it: shift -22.1 ps) | r36, `scripts/flat_check.sh timing` |
| Routed repair's extraction against sign-off's, worst 100 endpoints | informative | 0.00 ps on every endpoint, both levels, SS and FF (also on the r15 and r09 layouts) | r40 on the release layouts, `scripts/eco_correlation.tcl` |
| Top DRC, LVS | clean | clean | r11 to r36 |
| Top static IR drop | 2% | 0.75% (VDD) and 0.95% (VSS) (r33: 0.86%) | r36 |
| Top power, workload | informative | 181.1 mW (r33: 180.7 mW) | r36 |
| Static drop per rail at 0.63 V and 4 mW per SRAM, lane + top (estimate) | 1% + 2% = 3% | VDD 0.30% + 0.90% = 1.20%, VSS 0.27% + 1.17% = 1.44% (r33: 1.34%, 1.30%) | r36, `scripts/layout_analyses.sh` |
| Power by level, workload | informative | 180.9 mW: lanes 6.44 mW each, top cells 7.67 mW, SRAMs 121.68 mW (Liberty and 4 mW each) | r36, `scripts/power_split.tcl` |
| Power by domain, workload | informative | eight lanes (lane_clk) 51.51, SRAMs 121.68, core_clk top cells 7.35 (3.83 of it clock tree), sel_clk 0.16, pin_clk 0.13, apb_clk 0.02 mW (r17: lanes 48.61, core_clk 9.76 mW) | r36, `scripts/power_split.tcl` |
| Clock tree share, lane / top cells / block | informative | 38.2% / 52.7% / 13.1% (23.71 mW) (r33: 38.2% / 50.6% / 12.9%) | r36, `scripts/power_split.tcl` |
| Top scan chains flushed | every chain | 8 chains, 5,572 flops | r36 netlist |
| Lane scan chains flushed | every chain | 5 chains, 4,757 flops | r34 netlist |
| Scan chains, lane / top own | 1,200 flops or fewer | 5 of 606 to 1,182 / 8 of 29 to 909 flops; 4 / 14 flops left out, all clock mux or reset synchronizer flops | r36, `scripts/scan_description.py` |
| Scan flush with SDF, SS and FF | every chain | lane 5 of 5, top 8 of 8 own at both corners | r36, `scripts/layout_analyses.sh` |
| Top hold buffers by class | informative | 11,338: SRAM data 953, lane boundary 329, shift 6,155, other 3,901; 333 uW, 4.3% of the top's own cells (r33: 10,950) | r36, `scripts/hold_buffers.sh` |
| Stuck-at coverage, own generator (no ATPG tool on the machine; `fault-dft` could not serve) | informative | lane 99.38% (test coverage 99.92%); top own cells 66.13%, set by SRAM pins without test access (24% of faults) and flops left out of the chains (10%); run fails on 4 top fault classes (10 faults) aborted at a 900 s SAT limit (r39 at 60 s: 11 classes, 24 faults) | r39, r46, `scripts/stuck_at.sh` |
| SLVT share, both levels | 35% | 8.67% | r11 netlists, `scripts/slvt_share.py` |
| Mutants caught, lane / top | 85% (control 70%) | 93.3% and 100% / 96.7% and 90% | `signoff run --only mutants` on the frozen RTL, lane testbench added |
| Surviving mutants proved equivalent | informative | 5 of 5 (lane 7 and 13, top 18, 100 and 103), with 4 changed designs that fail the same proofs | r38, `scripts/mutant_proofs.sh` |
| Project faults caught, lane / top | every fault | 2 of 2 / 4 of 4 | `signoff run --only faults` |

The gate-level clocking, the scan flush with SDF, the drop maps per rail
(`doc/images/dvse_top_r36_ir_drop.png`, `doc/images/dvse_lane_r36_ir_drop.png`),
the power split and the hold buffer counts were repeated on r36, and so
were the top's pictures (`scripts/layout_pictures.sh`): routed without
fill (`doc/images/dvse_top_r36_routed.png`), the core_clk, pin_clk and
scan_clk trees with sel_clk behind them (`doc/images/dvse_top_r36_core_clk.png`,
`doc/images/dvse_top_r36_pin_clk.png`, `doc/images/dvse_top_r36_scan_clk.png`)
and the global-route congestion map (`doc/images/dvse_top_r36_congestion.png`,
no global-routing cell over 100%). The lane's layout has not changed since
r26, whose pictures stand (`doc/images/dvse_lane_r26_*.png`).

The open items are these:

* The lockstep throughput target (one row per core_clk cycle at 4:1) is
  missed for most stream shapes. The decoder has one assembly register
  per slice and one command register: a literal row completed while a
  REPEAT, ALTERNATE or FLUSH runs waits, the first beat of the next row
  waits behind it, and a command header is taken only as the running
  command emits its last row. One row per cycle is therefore reached only
  where each LITERAL has a count of 1 and follows a command of 5 rows or
  more, and by streams of commands alone. The other groups of
  Dahlonega-VSE Specification, section 2.4 play at 700 to 933 rows per
  1,000 cycles (LITERAL 2 + REPEAT 8 at 769), as the bench run
  `lockstep_rates` measures (r41, `runs/r41_lockstep_rates.rst`). Closing it needs a deeper decoder
  (a second pending row and a queued command header) and a new layout of
  the top.
* In r36 one core_clk buffer of the top
  (`clkbuf_2_0__f_core_root_regs_leaf_split15165`, BUFx12, behind two
  BUFx2 delay buffers) drives no load. Its leaf had one register, whose
  clock slew passed the split limit in the top's second repair session;
  that session's leaf split (`split_leaf` in `flow/eco.tcl`) moves the
  second half of a leaf's registers to a twin buffer, and with one
  register (`row_valid`, 60.1 ps against 55) that half is the whole leaf
  (traced through the saved databases of r34's chain: one load after the
  tree and the first session, none after the second). The script still splits a
  one-register leaf; changing it rebuilds the top's repair rounds. The
  timing of every sign-off run counts its input as a load on its branch,
  so it costs a little power and area and no timing; the top's pictures
  found it (`runs/excerpts/r36_pictures.txt`). The other 224 cells
  without a load are the tree builder's balancing loads (`clkload*`), as
  are all 212 in the lane (`scripts/unloaded_cells.tcl`,
  `runs/excerpts/r36_unloaded_cells.txt`).
* The stuck-at run does not pass at the top. With a 900 s SAT limit
  (r46, `runs/r46_stuck_at_long_limit.rst`), 10 faults in 4 classes
  stay aborted: the scan inverters of the core_clk and pin_clk test clock
  muxes and three wide-net buffers (`max_length3177`, `wire3173`,
  `wire3176`). The 14 other faults that r39 left aborted at 60 s are
  blocked by left-out flops. The limit is wall-clock and so varies with
  load: the lane had none aborted in r39, but a rerun beside a build
  (load average about 20) left one lane fault aborted (r39, section 7).
  The top's 66% is a lower bound, since the reset synchronizers' settled
  values are taken as unknown.
* Margins are thin: flat setup +5.8 ps at SS and flat hold +4.8 ps
  at FF, the top's hold +5.0 ps at FF, and core_clk insertion 592.2 ps
  against 600 ps.
* The lane's timing views hold each input's setup check at one input
  slew. Flat, at the slew that the lane's input buffers pass on, the
  lane's register reads some 4 ps more setup, and its capture clock at
  the lane pin another 3.5 ps (r34). The top's fifth repair round covers
  this on every lane input that it reads under 15 ps (r35); an integrator
  who times the top with the lane's views rather than flat reads
  lane-input setup some 7.5 ps optimistic.
* Flat hold in shift is met with an exception that the lane's own shift
  constraints do not carry: the paths from each lane mux leg's enable flop
  into the other leg's first stage, which in shift run from the top's two
  trunks (both derated, with no common path past the test clock muxes),
  have no hold check in the flat check, since scan_mode holds the mux on
  clock_0 for every state of its flops (`scripts/mux_scan_proof.sh`, run in
  CI).
* Up to release 1.0 the lane's final views and insertion files, the
  finished pictures and the hand-off files followed their inputs' dates, so
  a new checkout over a kept build folder wrote them again (some 10 minutes
  for the lane's views). They now carry content stamps like the stages
  (`flow/backend.mk`): on a copy of r34's lane build, after the stamps were
  written, touching the inputs of the lane's final views, picture and
  hand-off files wrote none of them again, and a changed picture script
  wrote the picture alone again. The top's rules were read in the make
  database, not run. Run r37 rebuilt the release's flow, which has the
  date rules.
* Five mutants survive the benches at the two levels (lane 7 and 13, top
  18, 100 and 103), and the sign-off command's own proof does not decide
  them, so they stay survivors in its counts. `scripts/mutant_proofs.sh`
  proves all five equivalent to the unchanged design (run r38,
  `runs/r38_mutant_proofs.rst`) under input rules taken from the
  specification (Dahlonega-VSE Specification, section 15), and sees each of
  four changed designs fail the same proofs: lane 7 in the record FIFO with
  every clock as a signal, in the functional modes; top 18 on the APB slave
  joined to the top registers, for any clocks with at least 3 core_clk
  edges in each apb_clk period (the specified ones give 11; with 2 the proof
  fails). The top 18 proof also covers what the earlier argument left out:
  in an APB crossing reset the registers capture the request fields again at
  each core_clk edge while the toggle pair is out of step, and these
  captures take the mutant's cleared bit; the proof shows that each is
  replaced by the next request's capture before it is read. The sixth
  (lane 11) is caught by the lane testbench (`tb/dvse_lane_tb.sv`), which
  the command does not count at a release; there the lane stands at 27 of
  30.

## Tools

The flow needs Yosys (with read_slang), OpenROAD, OpenSTA, KLayout, Verilator,
Icarus Verilog, Python 3.11, g++ with the Z3 library (for `scripts/stuck_at.sh`) and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`. Sign-off uses the installed `signoff` command,
configured in `signoff/` for each level; only its SIGNOFF PASS counts as signed
off.

## Use

| Command | Does |
|---|---|
| `bash .ci/run` | the landing checks: bench, early sign-off, lane placement, floorplan check |
| `make lane` / `make top` | synthesis through placement of a level, with timing reports (the top reads the routed lane's views, so it builds the lane to GDS first) |
| `make lane-views` | the lane's LEF and Liberty views from placement, for early checks of the top |
| `make lane-final` / `make top-final` | clock tree, routing, routed repair, fill, GDS and final views of a level |
| `make handoff` | both levels built, and their GDS, LEF, netlist, scan chains, Liberty and SPEF by corner and SDC by mode and corner written to `build/handoff/`; the text views are committed in `views/` and compared at sign-off |
| `make signoff` | every level to GDS and its hand-off, the sign-off command at each level and the own checks, the lane's sign-off beside the top's build; step logs, verdicts and times in `build/signoff-steps/` (`SIGNOFF_ARGS=--release` for the release bars) |
| `signoff run signoff/dvse_top.toml --only bench --out build/so_bench` | the testbench runs |
| `python3 -m unittest discover -s model -p 'test_*.py'` | the reference model's own tests |
| `scripts/run_mux_sim.sh` | the clock mux pulse-width and same-edge simulation |
| `scripts/gate_clocking.sh` | the mux, same-edge and drive latency simulations of the routed netlists with SDF, and the stall paths timed flat |
| `signoff run signoff/dvse_top.toml --only faults --out build/so_faults` | the project's own faults planted in a copy, each of which a test must catch (likewise for the lane) |
| `scripts/layout_analyses.sh --lane L --top T --run NAME` | on the sign-off output folders of both levels: SDF at SS and FF, every scan chain flushed with it, the chain tables, the drop maps per rail and the power split |
| `scripts/reset_xcheck` | the four-state reset simulation |
| `scripts/mutant_proofs.sh` | the equivalence proofs of the surviving mutants against the unchanged designs, with the runs that show what their input rules reach and four changed designs that must fail them |
| `scripts/mux_scan_proof.sh` | the proof that the lane clock mux passes clock_0 alone while scan_mode is high, for every state of its enable flops, and the same proof seen to fail on a changed mux |
| `scripts/scan_shift_sim NETLIST --sdf SDF --sdf-delay max` | the scan flush with the delays of one corner (`min` at FF), from an SDF written by `scripts/write_sdf.tcl` |
| `python3 scripts/scan_description.py NETLIST TOP OUT` | each scan chain's ports, clock, length and flop order, as a plain table |
| `scripts/layout_pictures.sh --level L --run NAME` | the routed picture without fill, a picture of each clock tree and, at the top, the global-route congestion map (`--self-test` gives it a clock net that the layout lacks, which must fail) |
| `python3 scripts/gds_nodate_md5.py A.gds B.gds` | an MD5 of each GDS stream with its date fields cleared, to compare two streams of one layout |
| `python3 scripts/compare_builds.py BUILD_A BUILD_B [LEVEL...]` | every stage netlist and database, the lane's final views and the hand-off files of BUILD_A compared with BUILD_B's (SPEF without its date line, GDS without its date fields); fails on any difference or missing file |
| `scripts/stuck_at.sh [--lane NETLIST SCAN] [--top NETLIST SCAN] --jobs N [--sat-timeout SECONDS] --out DIR` | stuck-at faults of the hand-off netlists under a full-scan capture model: random patterns and a SAT call for each fault left, the self-test on a small netlist with known classes and 24 lane faults replayed in Icarus; fails on any undecided fault |
| `UNLOADED_ODB=DB openroad -no_splash -no_init -exit scripts/unloaded_cells.tcl` | the standard cells of a database whose outputs drive no load |
| `openroad -exit -no_splash scripts/eco_correlation.tcl`, with the flow's variables and `MODE`, `CORNER`, `DB`, `SIGNOFF_SPEF` and `OUT` set as in `runs/r40_correlation.rst` | a routed level's slack on the repair's own extraction against sign-off's parasitics, worst 100 endpoints of each |

`build/` holds every result and is not committed.
