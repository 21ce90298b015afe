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

![Routed top level without fill, run r21](doc/images/dvse_top_r21_routed.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings with their covering tests are in
`doc/design_review.rst`. Chip integration starts from `doc/integration.rst`.

## Status

Both levels are signed off by the sign-off command, and the block is not
yet complete against the specification, because the project's own checks
across both levels miss the clock insertion and spread targets and flat
setup at SS (open items below).

* The lane (`dvse_lane`): SIGNOFF PASS, first in run r09 and again in run
  r20 under its present configuration (lane testbench, project faults and
  the committed hand-off views), with setup +1.5 ps and hold +4.7 ps at the
  worst corners, DRC and LVS clean and 0.26% IR drop.
* The top (`dvse_top`): SIGNOFF PASS in run r21 (flow of commit b5f22f9,
  hand-off views of commit b07f4cf), recorded with `--record`, with setup
  +9.3 ps at SS and hold +6.4 ps at FF at the worst, DRC and LVS clean.
  r21 is r19's routed repair (clock rebalanced to the lanes, trunk on M6
  and M7, scan_clk delayed to the APB registers in shift) with a second
  repair round on r19's routed wires. It replaces r15 as the top's
  signed-off layout, and the hand-off views in `views/dvse_top` are its
  own.
* Branch `lanetree` carries the next layout of both levels. Its lane (the
  stall gate driven from the mux output) gives SIGNOFF PASS in run r26,
  recorded with `--record` on the branch (r27: setup +10.8 ps, hold +4.4
  ps, 301.9 to 247.8 ps of lane insertion at SS), and rebuilt from a clean
  checkout it came out byte for byte the same. The branch's top (r29:
  clock gates moved to their registers before the tree is built) meets
  the 600 ps insertion limit across both levels for the first time (582.3
  ps at SS), but is not signed off: its sign-off timing reads setup -17.4
  ps at SS on two AXI4-Stream input paths, and core_clk spreads over 114.7
  ps at SS from the bank SRAMs' clock pins, and 81.8 ps of clock slew at
  TT on five CSR registers fails its clock check (r29). A whole sign-off
  run on it with single hold pins buffered (r30) passed 28 checks and
  failed on those two alone (setup -15.7 ps, slew 80.3 ps). With the SRAM
  clock pins delayed into the window (r31), every clock target of the
  specification is met across both levels: core_clk insertion 582.0 ps
  at SS, spread 84.4 ps at SS and 63.8 ps at FF, scan_clk in shift 84.4
  ps, pin_clk 37.3 ps, apb_clk 2.8 ps. Run r32 adds a third repair round
  that takes surplus hold buffers off the setup-short AXI4-Stream paths
  and gives the slow clock pins a leaf buffer of their own: its clock
  targets still pass across both levels (588.4 ps, 89.6 ps), the
  AXI4-Stream inputs meet setup, the clock checks pass (TT slew
  included), and the sign-off timing groups miss by 1.8 ps of setup on
  one lane input pin (`u_lane_0/cfg_wdata[26]`). Its whole
  sign-off run waits for the next session. Until a top on the branch
  passes, main keeps r09's lane and r21's top.

The figures below come from the runs named. The runs are recorded in
`runs/` and listed in `runs/runs.rst`; the sign-off summaries are in
`runs/excerpts/`. The RTL is frozen at commit 52cd439 (Dahlonega-VSE
Specification, section 16).

The targets and the figures measured so far are listed below, each with the
run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lockstep throughput, rows per 1,000 core_clk cycles | 1,000 | 1,000 | bench `test=workload` |
| Freerun throughput, rows per 1,000 pin_clk cycles | 1,000 | 1,000 | bench `test=freerun_throughput` |
| Shortest lane_clk pulse over mux switches | 400 ps | 444 ps | `scripts/run_mux_sim.sh` |
| All lanes stop and restart on the same edge | required | met | `scripts/run_mux_sim.sh`, every bench run |
| Shortest lane_clk / sel_clk pulse over mux switches, routed netlists with SDF, SS / FF | 400 ps | 408 / 423 ps, sel_clk 420 / 427 ps, legs never open together | r16, `scripts/gate_clocking.sh` |
| All lanes stop and restart on the same edge, routed netlists with SDF | required | met, one edge within 12 ps across the lanes | r16, `scripts/gate_clocking.sh` |
| Stall decision to the eight lane clock gates, flat setup / hold, both modes | 0 ps | +168.4 / +182.4 ps | r16, `scripts/gate_clocking.sh` |
| FIFO read to north pin drive | 4 lane cycles | 3, routed netlists at SS and FF | r16, `scripts/gate_clocking.sh` |
| Line and branch coverage, lane / top | 90% | 100% / 100%, 99.5% / 99.3% | r09, r15 |
| Lane cells (planned 24,000) | informative | 14,303 synthesized, 16,453 routed | r09 |
| Top own cells (planned 17,000) | informative | 15,696 synthesized | r11 |
| Lane starting utilization, aspect | 58%, 3:1 | 58.3%, 3.005:1 (40.608 x 122.040 um) | r02 |
| Top starting utilization, aspect | 52%, 2:1 | 53.1% at placement, 2.02:1 (513.216 x 253.800 um) | r11 |
| Channels between lanes | 12 um or less | 11.2 um | r03 |
| Lane sign-off | SIGNOFF PASS | PASS | r09, again on the r11 rebuild and in r20 |
| Lane setup / hold, worst mode and corner | 0 ps | +1.5 / +4.7 ps | r09 |
| Lane clock latency, SS | informative | 312 ps | r09 |
| Lane DRC and LVS | clean | clean | r09 |
| Lane static IR drop | 1% | 0.26% | r09 |
| Top sign-off | SIGNOFF PASS | PASS, 31 checks (r19: slack and slew failed) | r21 |
| Top setup, lockstep SS | 0 ps | +9.3 ps (r15: +5.9 ps; r19: -15.9 ps) | r21 |
| Top hold, lockstep FF / TT | 0 ps | +6.4 / +14.7 ps (r15: +3.3 / +14.0 ps) | r21 |
| Top hold, shift FF | 0 ps | +6.4 ps (r15: +3.2 ps) | r21 |
| Top slew, SS | 320 ps | met (r19: 342 ps on 2 pins) | r21 |
| Top port-register spread, every corner | 44.4 ps | met (r12: 93.1 ps at SS) | r13 to r21 |
| Top clock slew, TT | 60 ps | met (r13: 64.1 ps on 22 pins) | r14 to r21 |
| core_clk insertion across both levels, SS | 600 ps | 621.0 ps (r15: 641.3 ps); 582.0 / 588.4 ps on branch `lanetree` (r31 / r32, not signed off) | r21, r31, r32, `scripts/flat_check.sh clocks` |
| core_clk skew across both levels, SS / FF | 100 ps | 104.9 / 72.8 ps (r15: 121.3 / 75.8 ps); r29: 114.7 / 67.7 ps; r31: 84.4 / 63.8 ps | r21, r29, r31, `scripts/flat_check.sh clocks` |
| scan_clk skew across both levels, shift SS / FF | 100 ps | 104.9 / 72.8 ps (r15: 368.6 / 212.0 ps); r29: 114.7 / 67.7 ps; r31: 84.4 / 63.8 ps | r21, r29, r31, `scripts/flat_check.sh clocks` |
| pin_clk skew across both levels, freerun SS / FF | 100 ps | 42.7 / 27.1 ps; r31: 37.3 / 23.9 ps | r21, r31, `scripts/flat_check.sh clocks` |
| apb_clk skew, SS / FF | 100 ps | 14.0 / 6.1 ps; r31: 2.8 / 3.7 ps | r21, r31, `scripts/flat_check.sh clocks` |
| Flat setup across both levels, SS, lockstep / freerun | 0 ps | -60.1 ps (`lane_rst` broadcast) / -2.8 ps (AXI4-Stream inputs); r29: -39.9 / -24.5 ps; r32: -32.2 / -27.8 ps (paths into lane 0) | r21, r29, r32, `scripts/flat_check.sh timing` |
| Flat hold across both levels, every mode, FF | 0 ps | +4.5 ps (r19: -3.1 ps, shift -7.0 ps, read with boundary nets split); r29: +3.4 ps, shift -22.0 ps; r32: +4.6 ps, shift -22.1 ps | r21, r29, r32, `scripts/flat_check.sh timing` |
| Routed repair's extraction against sign-off's, worst 100 endpoints | informative | 0.00 ps on every endpoint, both levels, SS and FF | r15 and r09 layouts, `scripts/eco_correlation.tcl` |
| Top DRC, LVS | clean | clean | r11 to r21 |
| Top static IR drop | 2% | 0.97% (r15: 0.98%) | r21 |
| Top power, workload | informative | 180.7 mW | r15, r21 |
| Static drop per rail at 0.63 V and 4 mW per SRAM, lane + top (estimate) | 1% + 2% = 3% | VDD 0.32% + 1.20% = 1.52%, VSS 0.29% + 0.96% = 1.25% | r17, `scripts/ir_map.tcl` |
| Power by level, workload | informative | lane 6.52 mW each, top cells 6.64 mW, SRAMs 121.68 mW (Liberty and 4 mW each) | r17, `scripts/power_split.tcl` |
| Power by domain, workload | informative | lane_clk 48.61, core_clk 9.76 and SRAMs 121.68, pin_clk 0.15, apb_clk 0.02 mW | r17 |
| Clock tree share, lane / top cells / block | informative | 39.0% / 46.0% / 13.0% (23.38 mW) | r17 |
| Top scan chains flushed | every chain | 8 chains, 5,572 flops | r11 netlist |
| Lane scan chains flushed | every chain | 5 chains, 4,757 flops | r09 |
| Scan chains, lane / top own | 1,200 flops or fewer | 5 of 606 to 1,182 / 8 of 29 to 909 flops; 4 / 14 flops left out, all clock mux or reset synchronizer flops | r17, `scripts/scan_description.py` |
| Scan flush with SDF, SS and FF | every chain | lane 5 of 5, top 8 of 8 own at both corners | r17, `scripts/scan_shift_sim --sdf` |
| ATPG | informative | not run, no ATPG tool on the machine | r17 |
| SLVT share, both levels | 35% | 8.67% | r11 netlists, `scripts/slvt_share.py` |
| Mutants caught, lane / top | 85% (control 70%) | 93.3% and 100% / 96.7% and 90% | `signoff run --only mutants` on the frozen RTL, lane testbench added |
| Project faults caught, lane / top | every fault | 2 of 2 / 4 of 4 | `signoff run --only faults` |

The open items are these:

* core_clk insertion across both levels is 621.0 ps at SS on main's
  signed-off layout (r21) against 600 ps. On branch `lanetree` the top of
  r29 meets it with 582.3 ps: the lane's shallower tree takes 54 ps off
  the lanes' insertion, and the top's clock gates, which global placement
  had left up to 136 um from their registers (the ingest's two gates set
  the latency that the tree builder balanced the rest of core_clk to),
  move to their registers before the tree is built (r28, r29).
* The core_clk spread across both levels at SS is 104.9 ps on r21 and
  114.7 ps on r29 against 100 ps (scan_clk in shift alike; 67.7 ps at FF).
  On r29 its early end is the SRAM clock pins (from 428.8 ps), which the
  clock repair's delays ahead of the bank pairs' read gates left behind
  their registers; r31 on the branch delays them into the window
  (`flow/sram_clock.tcl`) and reads 84.4 ps, but is not yet signed off.
* The tops of r29 to r32 are not signed off. r30's whole sign-off run
  fails on setup -15.7 ps at SS in lockstep and freerun on
  `s_axis_tdata[57]` into the ingest's beat counters, whose path carries
  eight hold buffers (145 ps at SS) while its hold at FF has 22.5 ps over
  the repair's margin after routing, and on clock slew 80.3 ps at TT
  (limit 60) on three CSR registers 83 um from their leaf buffer (and two
  more). A scan input that the resizer's hold repair left at -4.8 ps is
  buffered alone (`flow/pin_hold.tcl`, r30). The branch's third repair
  round (commits 948ee49 to 4c47599, run r32) takes on the setup
  (`flow/hold_trim.tcl`) and the slew (`flow/clock_slew.tcl`); on r32 the
  sign-off timing groups read setup -1.8 ps at SS on one lane input pin,
  `u_lane_0/cfg_wdata[26]`, and hold +7.1 ps at FF.
* Flat timing across both levels misses on r21 (setup -60.1 ps on the
  `lane_rst` broadcast in lockstep, -2.8 ps on the AXI4-Stream inputs in
  freerun) and on r29: setup -39.9 ps on `lane_rst` (its slew at the lane
  pins now within the lanes' 80 ps input limit, but 343 ps of broadcast
  through ten repair buffers to lane 0), -24.5 ps on `cfg_wdata` into lane
  0's CSR, -21.4 ps on the AXI4-Stream inputs, and hold -22.0 ps at FF in
  shift between the two legs of a lane's clock mux, whose clock pins the
  top's core and pin trunks reach at different times when both carry
  scan_clk. Flat hold in lockstep and freerun passes (+3.4 ps). On r32
  the AXI4-Stream inputs meet flat setup, and the misses are the paths
  into lane 0 (`lane_rst` -32.2 ps, `cfg_wdata` -27.8 ps,
  `datapath_reset` -19.2 ps, `row_push` -17.0 ps) and the same shift hold
  (-22.1 ps). The top's
  own reading of the paths into the lanes is optimistic because the
  lane's timing views are written without the 5% derates
  (`constraints/dvse_lane.views.sdc` sets the clocks alone): on r29,
  `lane_rst` reads +1.66 ps at the top and -39.9 ps flat, of which the
  derates of the lane's 403 ps of data path and 248 ps of clock make some
  31 ps.
* The committed hand-off views (`views/`) are those of r09 (lane) and r21
  (top); the release (`signoff run --release`, and `make signoff` from a
  clean checkout) waits for the items above.
* The lane's routed repair on `main` keeps the route guides that each of
  its four sessions copies, since its signed-off result was routed with
  them; the lane of branch `lanetree` removes them.
* Five mutants survive the benches at the two levels (lane 7 and 13, top
  18, 100 and 103). Dahlonega-VSE Specification, section 15, argues that
  each changes no output, top 18 only at the specified clocks, but the
  sign-off command's own proof does not decide them, so they stay survivors
  in its counts. The sixth (lane 11) is caught by the lane testbench
  (`tb/dvse_lane_tb.sv`), which the command does not count at a release;
  there the lane stands at 27 of 30.

## Tools

The flow needs Yosys (with read_slang), OpenROAD, OpenSTA, KLayout, Verilator,
Icarus Verilog, Python 3.11 and the ASAP7 platform of OpenROAD-flow-scripts in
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
| `make signoff` | every level to GDS and its hand-off, the sign-off command at each level, then the own checks |
| `signoff run signoff/dvse_top.toml --only bench --out build/so_bench` | the testbench runs |
| `python3 -m unittest discover -s model -p 'test_*.py'` | the reference model's own tests |
| `scripts/run_mux_sim.sh` | the clock mux pulse-width and same-edge simulation |
| `scripts/gate_clocking.sh` | the mux, same-edge and drive latency simulations of the routed netlists with SDF, and the stall paths timed flat |
| `signoff run signoff/dvse_top.toml --only faults --out build/so_faults` | the project's own faults planted in a copy, each of which a test must catch (likewise for the lane) |
| `scripts/reset_xcheck` | the four-state reset simulation |
| `scripts/scan_shift_sim NETLIST --sdf SDF --sdf-delay max` | the scan flush with the delays of one corner (`min` at FF), from an SDF written by `scripts/write_sdf.tcl` |
| `python3 scripts/scan_description.py NETLIST TOP OUT` | each scan chain's ports, clock, length and flop order, as a plain table |

`build/` holds every result and is not committed.
