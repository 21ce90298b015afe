=====================================================================
r27  Lane of r26 recorded, and rebuilt from a clean checkout
=====================================================================

Two things were done with the lane of r26 (branch ``lanetree``, flow of
commit 7a217f3).

Recorded sign-off
=================

``signoff run signoff/dvse_lane.toml --record`` on r26's build gave
SIGNOFF PASS: 29 checks passed, and frozen, macros, antenna, levels and
record had nothing to judge (record because the run wrote the figures). The
figures below replace r09's in the branch's ``runs/signoff.csv`` (commit
69de3ef); main keeps r09's until the branch is merged.

=======================  ============  ============
Figure                   r09           r26 (r27)
=======================  ============  ============
setup slack              +1.5 ps       +10.8 ps
hold slack               +4.7 ps       +4.4 ps
power, workload          6.52 mW       6.44 mW
cell area                2,940.5 um2   2,939.4 um2
wire length              96,813 um     97,894 um
die area (goal 4,956)    4,955.8 um2   4,955.8 um2
=======================  ============  ============

Rebuild from a clean checkout
=============================

Commit 7a217f3 was cloned into a new folder with an empty build folder and
``make signoff`` was started there (eight threads, as the flow pins). The
lane reached its final views 70 minutes later, from synthesis, and the run
was then stopped, since the top's flow was changing (r28, r29). Against the
build of r26:

* the gate netlist, the DEF, the abstract LEF, the three Liberty views and
  the two insertion files are byte for byte the same;
* the SPEF differs only in its ``*DATE`` line;
* the GDS differs only in the dates of its library and structure records
  (2,926,701 records compared, dates masked).

The lane's flow therefore repeats exactly at a fixed thread count, from
synthesis to GDS, on this machine.
