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
* A lane with a shallower clock tree (the stall gate driven from the mux
  output) is being closed on branch `lanetree`: it cuts the lane's
  insertion from 301.9 to 246.4 ps at SS (r22), and a top routed on it
  meets the 600 ps insertion limit with 555.6 ps before its routed repair
  (r24). Rebuilt from placement with a fanout limit (r25) and with slew
  repaired with a margin after the hold sessions, that lane gives SIGNOFF
  PASS on the branch (r26: setup +10.8 ps, hold +4.4 ps, not recorded);
  the top has not yet been rebuilt on it, so main keeps r09's lane.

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
| core_clk insertion across both levels, SS | 600 ps | 621.0 ps (r15: 641.3 ps); 555.6 ps on the new lane before the routed repair (r24, not signed off) | r21, `scripts/flat_check.sh clocks` |
| core_clk skew across both levels, SS / FF | 100 ps | 104.9 / 72.8 ps (r15: 121.3 / 75.8 ps) | r21, `scripts/flat_check.sh clocks` |
| scan_clk skew across both levels, shift SS / FF | 100 ps | 104.9 / 72.8 ps (r15: 368.6 / 212.0 ps) | r21, `scripts/flat_check.sh clocks` |
| pin_clk skew across both levels, freerun SS / FF | 100 ps | 42.7 / 27.1 ps | r21, `scripts/flat_check.sh clocks` |
| apb_clk skew, SS / FF | 100 ps | 14.0 / 6.1 ps | r21, `scripts/flat_check.sh clocks` |
| Flat setup across both levels, SS, lockstep / freerun | 0 ps | -60.1 ps (`lane_rst` broadcast) / -2.8 ps (AXI4-Stream inputs) | r21, `scripts/flat_check.sh timing` |
| Flat hold across both levels, every mode, FF | 0 ps | +4.5 ps (r19: -3.1 ps, shift -7.0 ps, read with boundary nets split) | r21, `scripts/flat_check.sh timing` |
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

* core_clk insertion is over 600 ps at SS across both levels: 621.0 ps in
  r21 (641.3 ps in r15), at decoder slice 6's assembly registers, whose
  gated tree has no delay buffer left to pass. The lanes alone reach some
  604 ps late. The cure is the lane's shallower tree on branch `lanetree`
  (r22: -55.5 ps of lane insertion), with which a top routed without its
  repair read 555.6 ps (r24); the lane now passes sign-off on the branch
  (r26), and the top has to be rebuilt and repaired on it.
* The spreads across both levels at SS are 104.9 ps against 100 ps for
  core_clk in lockstep and for scan_clk in shift (r21), between decoder
  slice 6's assembly registers and an SRAM clock pin. The clock repair's
  stop in a second round (a new buffer's name already taken) is cured on
  branch `lanetree`, whose second round balances the leaves again.
* Flat setup at SS misses in two places (r21). In lockstep, -60.1 ps on
  the `lane_rst` broadcast: one top buffer drives lanes 0 to 3 with 305
  ps of slew at their pins, and the lane's timing view holds the setup
  check at `lane_rst` as one value, so the top's reading passes it with
  +31.0 ps. The top needs a buffer near each lane, and the lane's inputs a
  transition budget that the top's repair can see. In freerun, -2.8 ps on
  the AXI4-Stream inputs, whose budget counts flat from a lane register
  9.2 ps later than the top's reference. Flat hold passes in every mode.
  Until run r21 the flat check read only the driver's side of the 2,982
  nets that cross a lane boundary; the earlier flat figures (r15, r19)
  came from that reading.
* The slew at the lanes' input pins has no limit in the lane's timing
  view, so neither the top's repair nor its sign-off checks it there. On
  r21 at SS, 568 lane pins are over 80 ps, among them `lane_rst` (305 ps)
  and the chained `scan_in` pins (up to 1.87 ns at the end of long wires
  from repair buffers). Branch `lanetree` writes an 80 ps transition limit
  on every data input of the lane's views (commit f3fcfee), for the next
  top rebuild to meet.
* The lane of branch `lanetree` passes sign-off (r26) after a fanout
  limit at placement (r25) and a slew margin in its last setup session;
  the top must now be rebuilt and repaired on it, and the branch merged.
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
