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

![Routed top level, run r13](doc/images/dvse_top_routed.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings with their covering tests are in
`doc/design_review.rst`. Chip integration starts from `doc/integration.rst`.

## Status

The design is **not signed off**. The lane (`dvse_lane`) is signed off: its
whole run of the sign-off command gives SIGNOFF PASS (run r09), with setup
+1.5 ps and hold +4.7 ps at the worst corners, DRC and LVS clean, and 0.26% IR
drop. The lane was rebuilt with the current flow in run r11: its netlist and
DEF are identical to r09's, and a whole sign-off run on it passed again.
The lane uses none of the routed repairs added for the top since, but their
file is an input of its routed repair stage, so make ran that stage again
with the flows of commits 0b787d2 and 18bba25; both gave the same database
byte for byte.

The top (`dvse_top`) is routed to GDS and functionally correct, but not
signed off. Its latest run, r13 (flow of commit 18bba25), passes 26 of the
sign-off command's checks and leaves three open: slack (setup -38.3 ps on 46
endpoints, hold -12.4 ps on 12 at FF and 33 in shift), clocks (clock slew
64.1 ps against 60 at TT on 22 registers) and electrical (2 slews, worst
331 ps against 320). Every miss stands in `signoff/pending` with its figure.
The runs that got it there, each recorded in `runs/`:

* r11 (flow of commit 49b8120) rebuilt the top from synthesis after two
  changes: the gap under the lane row is 17.52 um (global routing had
  detoured clock nets out of the 8.88 um gap, and the hold repair after it
  did not converge), and each bank SRAM is clocked at its pin from its pair's
  read-gate net (the SRAM write data took 5,400 hold buffers instead of some
  10,700). Equivalence, the RTL comparison, gate simulation, power and IR
  drop pass again.
* r12 (flow of commit 0b787d2) added shift hold sessions and a margin on
  the design step to the routed repair (ECO): shift hold -272.5 ps became
  -20.0 ps.
* r13 balances the top's clock leaves on the extracted wires in the ECO's
  first session: the port-register spread (93 ps at SS, 44.4 allowed) now
  passes at every corner, and the core_clk spread across both levels fell
  from 173.5 to 122.2 ps at SS.

The RTL is frozen at commit 52cd439 (Dahlonega-VSE Specification, section
16).

The targets and the figures measured so far are listed below, each with the
run that gave it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lockstep throughput, rows per 1,000 core_clk cycles | 1,000 | 1,000 | bench `test=workload` |
| Freerun throughput, rows per 1,000 pin_clk cycles | 1,000 | 1,000 | bench `test=freerun_throughput` |
| Shortest lane_clk pulse over mux switches | 400 ps | 444 ps | `scripts/run_mux_sim.sh` |
| All lanes stop and restart on the same edge | required | met | `scripts/run_mux_sim.sh`, every bench run |
| Line and branch coverage, lane / top | 90% | 100% / 100%, 99.5% / 99.3% | r09, r13 |
| Lane cells (planned 24,000) | informative | 14,303 synthesized, 16,453 routed | r09 |
| Top own cells (planned 17,000) | informative | 15,696 synthesized | r11 |
| Lane starting utilization, aspect | 58%, 3:1 | 58.3%, 3.005:1 (40.608 x 122.040 um) | r02 |
| Top starting utilization, aspect | 52%, 2:1 | 53.1% at placement, 2.02:1 (513.216 x 253.800 um) | r11 |
| Channels between lanes | 12 um or less | 11.2 um | r03 |
| Lane sign-off | SIGNOFF PASS | PASS | r09, again on the r11 rebuild |
| Lane setup / hold, worst mode and corner | 0 ps | +1.5 / +4.7 ps | r09 |
| Lane clock latency, SS | informative | 312 ps | r09 |
| Lane DRC and LVS | clean | clean | r09 |
| Lane static IR drop | 1% | 0.26% | r09 |
| Top sign-off | SIGNOFF PASS | not signed off: 26 checks pass; slack, clocks, electrical open | r13 |
| Top setup, lockstep SS | 0 ps | -38.3 ps on 46 endpoints (r11: -9.8 ps on 1) | r13 |
| Top hold, lockstep FF / TT | 0 ps | -12.4 ps on 12 / -2.7 ps on 1 endpoint | r13 |
| Top hold, shift FF | 0 ps | -12.4 ps on 33 endpoints, output hold -5.2 ps on 4 (r11: -272.5 ps at SS) | r13 |
| Top slew, SS | 320 ps | 331 ps on 2 pins (r11: 363 ps on 12) | r13 |
| Top port-register spread, every corner | 44.4 ps | met (r12: 93.1 ps at SS) | r13 |
| Top clock slew, TT | 60 ps | 64.1 ps on 22 pins (r12: 161 ps) | r13 |
| core_clk insertion across both levels, SS | 600 ps | 642.5 ps | r13, `scripts/flat_check.sh clocks` |
| core_clk skew across both levels, SS / FF | 100 ps | 122.2 / 80.7 ps (r11: 173.5 ps at SS) | r13, `scripts/flat_check.sh clocks` |
| Flat setup / hold across both levels, lockstep | 0 ps | -38.3 ps (SS) / -12.4 ps (FF) | r13, `scripts/flat_check.sh timing` |
| Top DRC, LVS | clean | clean | r11, r12, r13 |
| Top static IR drop | 2% | 0.88% | r13 |
| Top power, workload | informative | 180.6 mW | r13 |
| Top scan chains flushed | every chain | 8 chains, 5,572 flops | r11 netlist |
| Lane scan chains flushed | every chain | 5 chains, 4,757 flops | r09 |
| SLVT share, both levels | 35% | 8.67% | r11 netlists, `scripts/slvt_share.py` |
| Mutants caught, lane / top | 85% (control 70%) | 90% and 100% / 96.7% and 90% | r09, r10 |

The open items are these:

* Top slack (r13): setup -38.3 ps on 46 endpoints: `row_valid`, which the
  clock repair moved onto a buffer of its own for its clock slew, now
  launches late into SRAM chip enables and clock-gate enables; the select
  fan-out of `u_decoder.row_second` into the write data of bank pairs 5 and
  6, where hold buffers sit ahead of the SRAM pins; and `s_axis_tvalid` into
  the ingest's held gate. Hold at FF (-12.4 ps, 12 endpoints) and in shift
  (33), which the routed repair left at +5 ps before the last detailed
  routing. The repair does not check setup again after its hold sessions,
  and the last detailed routing moves slack by 10 to 20 ps.
* Top clock slew (r13): 22 registers at 60 to 64.1 ps against 60 ps at TT.
* Top slew (r13): 2 placement-buffer outputs at 321 and 331 ps against 320.
* core_clk insertion is 642.5 ps at SS against 600 ps, at bank pair 2's
  read-clock tree (Dahlonega-VSE Specification, section 12), and the spread
  across both levels 122.2 ps at SS against 100 ps (r13); in shift, scan_clk
  spreads 370.6 ps, since the APB tree is some 350 ps shorter.
* Flat timing across both levels (r13) reads the same setup and hold misses
  as sign-off, and 32 SDC warnings, because the bound on the lane mux
  controls names lane pins, which are no endpoints in the flat netlist.
* Six mutants survive the bench at the two levels. Each is traced in
  Dahlonega-VSE Specification, section 15, as beyond any check that the
  specification supports. The bench does not check the length of each APB
  transfer.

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
| `make handoff` | both levels built, and their GDS, LEF, Liberty by corner, netlist, SPEF and SDC copied to `build/handoff/` |
| `make signoff` | every level to GDS, the sign-off command at each level, then the own checks |
| `signoff run signoff/dvse_top.toml --only bench --out build/so_bench` | the testbench runs |
| `python3 -m unittest discover -s model -p 'test_*.py'` | the reference model's own tests |
| `scripts/run_mux_sim.sh` | the clock mux pulse-width and same-edge simulation |
| `scripts/reset_xcheck` | the four-state reset simulation |

`build/` holds every result and is not committed.
