=====================================================
r15  Top routed repair, third round for shift hold
=====================================================

The routed repair stage of r14's top was run again by ``make top-final``
(flow of commit 7cda937), and the sign-off command ran every check on the
result with ``--record``, twice on the same database. Sessions 1 to 16 kept
their keys and were not run again; the third round ran alone on r14's
database:

* Session 17, shift hold at FF with 15 ps: the repair's own extraction read
  ``irq`` at +11.3 ps (sign-off had read -0.18 ps) and took it to +25.9 ps;
  377 new or resized cells on 456 endpoints under 15 ps. It stopped at
  +1.5 ps on the worst (RSZ-0064, margin not reached everywhere), with no
  endpoint below zero.
* Session 18, setup at SS: -6.9 ps after the hold buffers, +10.1 ps after
  its repair (2 cells).
* Session 19, detailed routing of the whole top: no violations left.

On the repair's own extraction of the routed result: setup +11.9 ps at SS,
hold +10.5 ps at SS and +3.8 ps at FF in lockstep and shift.

==============================  ==================  ==================
Figure                          r14                 r15
==============================  ==================  ==================
Verdict                         FAIL (1 item open,  PASS, 29 checks
                                2 stale rows)
Setup, lockstep SS              +2.1 ps             +5.9 ps
Hold, lockstep SS / TT / FF     +6.3 / +7.4 /       +10.4 / +14.0 /
                                +1.4 ps             +3.3 ps
Hold, shift FF                  +1.4 ps             +3.2 ps
Output hold, shift FF           -0.18 ps, 1 end     met
Slews, clock slew               met                 met
Power (workload)                180.7 mW            180.7 mW
IR drop                         0.98%               0.98%
Cell area (top cells)           4,269 um2           4,297 um2
Placed cells                    31,803              32,180
==============================  ==================  ==================

The first sign-off run read every item as passing, and failed only because
``signoff/pending`` still held the slack row of r14, which had nothing left
to cover: ``SIGNOFF FAIL``, 28 passed, failed: slack (pending row). The row
was removed and the command run again on the same database with its own
output folder (``--out build/signoff_b/dvse_top``): ``SIGNOFF PASS
dvse_top``, 29 checks passed, none open; not applicable: frozen, antenna
(the kit has no antenna rules), rebuilt, faults, record. Its summary lines
are in ``runs/excerpts/r15_top_signoff.txt``.

With the lane's SIGNOFF PASS of run r09, both levels are signed off by the
sign-off command. The project's own checks across both levels are not all
met; on the sign-off run's netlist and parasitics:

* Flat timing (``scripts/flat_check.sh timing``): setup -9.5 ps at SS on
  the AXI4-Stream inputs into the beat registers, and output hold in shift
  at FF up to -13.8 ps on the APB outputs, since the port budgets count
  from the register at the mean clock arrival, which the flat netlist
  chooses among the lanes' registers too; hold -2.2 ps at FF from
  ``cfg_wdata`` into the lanes' CSR, and -10.0 ps in shift at FF from
  ``scan_in`` into the lanes' CSR read data.
* Flat clocks (``scripts/flat_check.sh clocks``): core_clk insertion
  641.3 ps at SS against 600, spread 121.3 ps at SS against 100 (75.8 ps at
  FF), scan_clk spread 368.6 ps in shift at SS.

These stand in ``signoff/pending`` as the project's own rows.
