=====================================
Dahlonega-VSE Release 1.0
=====================================

1. What Is Released
===================

Release 1.0 is commit c3d75f4 of the repository: the RTL (frozen at
commit 52cd439), the constraints, the flow that builds both levels to GDS,
the sign-off configurations and the committed hand-off views. The layouts
are those that the flow of this commit builds: the lane of run r34 and the
top of run r36 (``runs/``). The commits after it, up to the tag
``v1.0``, change only the README, ``doc/`` and ``runs/``, which neither the
build nor the sign-off reads.

Both levels give SIGNOFF PASS with ``signoff run --release`` at this
commit, with nothing open and the record check comparing each level
against ``runs/signoff.csv``:

==========  ================================================  ==========================
Level       Command                                           Verdict
==========  ================================================  ==========================
dvse_lane   ``signoff run signoff/dvse_lane.toml --release``  SIGNOFF PASS, 30 checks, record 18 of 18
dvse_top    ``signoff run signoff/dvse_top.toml --release``   SIGNOFF PASS, 32 checks, record 18 of 18
==========  ================================================  ==========================

The lane's record is that of run r27 (the lane of r26, whose layout r34
repeats); the top's is that of run r35, and r36 lies within it.

2. Hand-off Views
=================

``make handoff`` writes, for each level, into ``build/handoff/LEVEL/``:
GDS, abstract LEF, Liberty for SS, TT and FF, the gate netlist, SPEF for
each corner, SDC for each mode and corner, and the scan chain description.
The text views are committed in ``views/dvse_lane/`` and
``views/dvse_top/`` and compared with each fresh build by the sign-off
command's ``rebuilt`` check (14 files for each level):

* ``LEVEL.lef``
* ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
* ``LEVEL.MODE.CORNER.sdc`` for the modes lockstep, freerun and shift and
  the corners slow, typical and fast
* ``LEVEL.scan``

The top's views are the ones that an integrator places four times in the
accelerator; ``doc/integration.rst`` describes the pins, budgets, clocks,
modes, scan, supplies and the limitations.

3. Figures
==========

The figures below come from the runs named; the README lists every target
of the specification with its figure and run.

=============================================  ==============  ===================================  ========
Target                                         Limit           Figure                               Run
=============================================  ==============  ===================================  ========
lane setup / hold, worst mode and corner       0 ps            +10.8 / +4.4 ps                      r26
top setup / hold, worst mode and corner        0 ps            +11.3 ps / +5.0 ps                   r36
flat setup / hold across both levels           0 ps            +5.8 ps / +4.8 ps                    r36
core_clk insertion across both levels, SS      600 ps          592.2 ps                             r36
core_clk spread across both levels, SS / FF    100 ps          67.6 ps / 70.0 ps                    r36
scan_clk spread in shift, SS                   100 ps          77.2 ps                              r36
pin_clk spread in freerun, SS                  100 ps          53.9 ps                              r36
static drop at sign-off, lane / top            1% / 2%         0.24% / 0.75% (VDD) and 0.95% (VSS)  r26, r36
DRC and LVS, both levels                       clean           clean                                r26, r36
=============================================  ==============  ===================================  ========

4. Changes Since the Top of Run r33
===================================

r33 was the last signed-off top before this release. It met every clock
target but missed flat setup across both levels at SS (-38.4 ps on
``lane_rst`` into lane 0, -18.2 ps on ``datapath_reset`` into lane 0).

* The lane's timing views carry the lane's 5% derates in their input
  checks (``flow/view_derate.tcl``), which ``write_timing_model`` sets
  aside (r34). The lane's layout is unchanged.
* The top was rebuilt on those views from an empty build folder at 14
  threads (r34). It met flat setup on ``lane_rst`` and missed by 3.4 ps on
  ``vec_rst`` into lane 0, where the view's input check, held at one slew,
  reads some 7.5 ps more slack than the lane's own register does flat.
* A fifth repair round after the last routing gives the LVT and RVT cells
  of each top path into a lane input that the top reads under 15 ps their
  SLVT twins (``flow/lane_input_vt.tcl``, r35), and the clock buffers of
  the sinks over 590 ps of core_clk insertion likewise
  (``flow/insertion_vt.tcl``, r36). The twins share their outline and
  pins, so no wire changes and nothing is routed again.
* The round's sessions write their swaps on an unextracted copy of their
  starting database, since extraction rewrites the wires and drops the
  router's patches (found by the sign-off of r35's first stream), and the
  GDS rule fails where the DEF reader would join a wire.

5. Known Limitations and Open Items
===================================

* The released decoder plays one row per core_clk cycle at 4:1 in lockstep
  only where each LITERAL has a count of 1 and follows a REPEAT, ALTERNATE
  or FLUSH of 5 rows or more, and for streams of those commands alone.
  Other stream shapes play at 700 to 933 rows per 1,000 cycles
  (Dahlonega-VSE Specification, section 2.4). The release's benches
  measured the first kind alone.
* At the release, ``make signoff`` from a clean checkout on an empty build
  folder had not run to its end as one job. Run r37 has since run it in a
  fresh clone of the release's flow, in two parts resumed by the content
  stamps (9 hours 28 minutes of running): every step passed, both levels
  came out bit for bit as the release's builds, and both release sign-off
  runs and the flat checks gave the release's figures.
* Margins are thin: flat setup +5.8 ps and flat hold +4.8 ps, the
  top's hold +5.0 ps at FF, and core_clk insertion 592.2 ps against 600 ps.
* The lane's timing view holds each input's setup check at one slew. The
  top's fifth round covers the difference on the paths that it reads under
  15 ps; an integrator who times the top with the lane's views, not flat,
  reads lane-input setup some 7.5 ps optimistic.
* Flat hold in shift is met with the lane mux legs' first stages excepted
  by proof (``scripts/mux_scan_proof.sh``; ``doc/integration.rst``,
  section 4.4).
* The analyses on the routed netlists (gate-level clocking, scan flush
  with SDF, drop per rail, power split, hold buffers) come from r36. The
  top's routed, clock tree and congestion pictures of r36 were drawn
  after the release commit; they show the released layout.
* Two surviving mutants (lane 7, top 18) rest on timing and are argued in
  the Dahlonega-VSE Specification, section 15, not proved.
* The SRAMs have a typical-only, abstract model; SRAM paths, power and
  drop are estimates. No ATPG tool is on the machine, so there was no
  stuck-at coverage figure at the release. Run r39 has since given one
  from the project's own generator (lane 99.38%, the top's own cells
  66.13%), with a few faults left undecided.
* The lane's final views, pictures and hand-off files follow their inputs'
  dates, so a new checkout over a kept build folder writes them again.
