=====================================================================
r30  Top of r29 with pin-hold sessions: whole sign-off run
=====================================================================

r29's build with three pin-hold sessions ahead of its last detailed
routing (branch ``lanetree``, commit bf8e2a0, ``flow/pin_hold.tcl``),
then finished, handed off and judged by a whole run of the sign-off
command in a folder of its own (``signoff run signoff/dvse_top.toml
--record --out OUT``).

1. Sessions
===========

The lockstep session at FF found two endpoints under 15 ps of hold. It put
one buffer ahead of the scan input of ``u_bank_pair_7.vec_data[25]``,
which three hold sessions of the resizer had left at -4.8 ps, and read it
at +28.8 ps; the other pin was a lane's ``pin_in``, which the session
leaves to the resizer. The freerun and shift sessions found only lane pins
at 14.3 to 15.0 ps and changed nothing.

2. Sign-off
===========

The run gave SIGNOFF FAIL with 28 checks passed
(``runs/excerpts/r30_top_signoff.txt``):

* slack (open under the branch's pending list, which still held r19's
  row): setup -15.7 ps at SS in lockstep and freerun on
  ``s_axis_tdata[57]`` into ``beat_count_one`` and ``beat_count_zero``,
  as in r29; hold met at every corner (+3.4 ps at FF);
* clocks: clock slew 80.3 ps at TT against 60 on the five CSR registers of
  r29;
* electrical: every limit met; the item that failed is the branch's r19
  pending row, which had nothing left to hold.

DRC, LVS, IR drop, power (180.7 mW), the bench, gate-level simulation,
equivalence, mutants and the project's faults passed; the cell area is
4,451 um2 (r21: 4,252.6 um2, the difference mostly the tree's delay
buffers). ``--record`` wrote r30's figures to the scratch build's
``runs/signoff.csv`` although the run failed; that file was not kept.

The two misses are what r29's timing groups read, and the branch's third
repair round (r32) answers both.
