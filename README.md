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

![Placed top level](doc/images/dvse_top_placed.png)

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, and the review findings with their covering tests are in
`doc/design_review.rst`. Chip integration starts from `doc/integration.rst`.

## Status

The design is **not signed off**. Both levels are synthesized at full size
and placed on the designed floorplan, and both meet setup at placement in
lockstep and freerun. Both levels are routed to GDS. The lane's whole run of
the sign-off command (r07) passes every check but slack, the clock tree of
two mux enable flops, and the record row. The top's first whole run (r08)
passes equivalence, structure, gate simulation, placement, grid, routing, LVS
and IR drop (1.76% against 2%), and misses timing by a wide margin: the top's hold repair after global routing was
cut short, its clock tree exceeds the insertion limit, and some top
constraints on the lane mux controls need rework. Every miss stands in
`signoff/pending`. The RTL is not frozen yet.

The targets and the figures measured so far are listed below. Each run record
in `runs/` names the commit it ran on (the placement figures are from commit
4003c29, the routed lane from aa0413d, the routed top from aa0413d), and the
testbench figures hold on every commit since 59c917d.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Lockstep throughput, rows per 1,000 core_clk cycles | 1,000 | 1,000 | bench `test=workload` |
| Freerun throughput, rows per 1,000 pin_clk cycles | 1,000 | 1,000 | bench `test=freerun_throughput` |
| Shortest lane_clk pulse over mux switches | 400 ps | 444 ps | `scripts/run_mux_sim.sh` |
| All lanes stop and restart on the same edge | required | met | `scripts/run_mux_sim.sh`, every bench run |
| Lane cells (planned 24,000) | informative | 14,017 placed, 16,561 routed | r02, r05 |
| Top own cells (planned 17,000) | informative | 19,561 placed | r03 |
| Lane starting utilization, aspect | 58%, 3:1 | 58.3%, 3.005:1 | r02 |
| Top starting utilization, aspect | 52%, 2:1 | 52.8%, 2.02:1 | r03 |
| Channels between lanes | 12 um or less | 11.2 um | r03 |
| SLVT share of cells | 35% or less | lane 9.9%, top 6.9% (placed) | r02, r03 |
| Placed setup WNS at SS, lane, lockstep / freerun | within 5% of the period | +26.0 / +62.2 ps | r02 |
| Placed setup WNS at SS, top, lockstep / freerun | within 5% of the period | +24.8 / +24.8 ps | r03 |
| Routed lane setup, SS, lockstep / freerun | 0 ps | -32.1 / met | r07 |
| Routed lane hold, FF, lockstep | 0 ps | -10.9 ps | r07 |
| Lane DRC and LVS | clean | clean | r07 |
| Lane static IR drop | 1% | 0.26% | r07 |
| Skew, core_clk and lane_clk together, lane alone, SS / FF | 100 ps | 47.5 / 30.4 ps | r05 |
| Routed top setup / hold, lockstep, SS | 0 ps | -372 / -99.5 ps | r08 |
| core_clk insertion across both levels | 600 ps | about 743 ps (back-end report) | r08 |
| Top DRC | clean | 2 markers (M4 spacing) | r08 |
| Top static IR drop | 2% | 1.76% | r08 |
| IR drop of both levels together | 3% | 2.02% (0.26% + 1.76%) | r07, r08 |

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
| `make lane` / `make top` | synthesis through placement of a level, with timing reports |
| `make lane-views` | the lane's LEF and Liberty views for the top, from placement |
| `make lane-final` / `make top-final` | clock tree, routing, fill, GDS and final views of a level |
| `make signoff` | every level to GDS, the sign-off command at each level, then the own checks |
| `signoff run signoff/dvse_top.toml --only bench --out build/so_bench` | the testbench runs |
| `python3 -m unittest discover -s model -p 'test_*.py'` | the reference model's own tests |
| `scripts/run_mux_sim.sh` | the clock mux pulse-width and same-edge simulation |
| `scripts/reset_xcheck` | the four-state reset simulation |

`build/` holds every result and is not committed.
