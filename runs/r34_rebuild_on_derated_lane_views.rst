===================================================================
r34  Both levels rebuilt from an empty build folder, derated views
===================================================================

Both levels of branch ``lanetree`` were built from a clean checkout of
commit 3a8b5a7 on an empty build folder, on a machine of 15 cores at
2.0 GHz that had run none of the earlier builds. The lane's timing views
carry its 5% derates in their input checks (``flow/view_derate.tcl``), and
the top is built and repaired on them. The lane stays at 8 threads; the
top was started at 8 and restarted at 14 threads after 12 minutes, once
the lane's time was known (commit dbda41e).

1. Lane
=======

The lane took 97 minutes from synthesis to its final views at 8 threads,
68 of them in its two detailed routings, against 70 minutes for r27 on the
earlier machine. Its hand-off views equal the committed ones of r26 byte
for byte (abstract LEF, scan description and the nine constraint files),
and its three Liberty views differ from r26's only in the check values
that the derate script adds to. At SS the first input's checks read:

=====================  ===========  ===========
Check of the view      r26          r34
=====================  ===========  ===========
hold, rising           129.88 ps    148.18 ps
hold, falling          149.73 ps    167.66 ps
setup, rising          -47.56 ps    -34.99 ps
setup, falling         -72.62 ps    -60.85 ps
=====================  ===========  ===========

``signoff run signoff/dvse_lane.toml -j 4`` on the build gave SIGNOFF
PASS in 38 minutes (29 checks passed; lock, frozen, macros, antenna and
levels not applicable). Its record check compared the run with r27's
figures and passed 18 of 18: setup +10.77 ps, hold +4.44 ps, 2,939.4 um2
of cells, 97,894 um of wire and 6.44 mW, each as in r27. The lane's flow
therefore repeats on another machine of the same kind. The run was made in
a folder beside which the locked limits did not lie, so its lock check had
nothing to compare; the lock is judged in every run made from the
project's own checkout.

2. Top
======

The top's first detailed routing took 46 minutes at 14 threads (11.1
cores busy on average); each later routing session takes about 40. The
sessions read the lane's derated checks, and the first repair round's
setup session at SS found the ``lane_rst`` broadcast into lane 0 short:

========  ===================================  ============  ===========
Session   Mode, corner, repair                 Before        After
========  ===================================  ============  ===========
8         lockstep SS, design margin, setup    -107.1 ps     -6.1 ps
                                                             (``lane_rst``)
10        lockstep SS, clock, design, setup    -12.6 ps      +10.1 ps
17        lockstep SS, design margin, setup    -13.7 ps      +10.1 ps
21        detailed routing                     0 violations
29        lockstep SS, setup                   -21.5 ps      +10.1 ps
30        freerun SS, setup                    +10.2 ps      nothing to
                                                             repair
34        detailed routing                     finished
========  ===================================  ============  ===========

The first run of r34 on the earlier machine, at 8 threads, read the same
figures in these sessions before it was stopped, so the top's repair
repeats across the two thread counts so far.

3. Flat Readings
================

The second and third rounds' routed databases (sessions 21 and 28) were
read flat at SS in both functional modes, each with the parasitics that
the next session extracted from it and the lane's sign-off netlist and
parasitics. These readings are informative only: that extraction names 459 objects that the netlist
written from the database does not hold, and 17 SRAM clock nets lack a
load, so the flat check fails its own ``spef_names`` and ``partial`` items.
The top's own reading of the same database and parasitics, with the
derated lane views, was taken beside it.

=====================================================  ============  ============
Path at SS, lockstep                                   Top           Flat
=====================================================  ============  ============
``lane_rst`` broadcast into lane 0, round 2 / 3        +26.2 / 27.4  met / met
``datapath_reset`` into lane 0's fail record,          -0.1 / +2.3   -7.6 / -5.1
round 2 / 3 (``vec_rst``)
hold, worst, round 2 / 3                               -             +6.9 / +16.6
=====================================================  ============  ============

The derated views close the ``lane_rst`` gap of r33 (38.4 ps flat), and
that of ``vec_rst`` shrinks to 7.5 ps after the second round and 7.4 ps
after the third (r33: -18.2 ps flat). The view's
scalar check of 40.7 ps stands against about 44.7 ps that the flat path
spends inside the lane (263.8 ps of data from the pin arrival that the top
reads, 243.4 ps of clock, 24.3 ps of setup), at the pin's real slew (39.2
ps) rather than the view's; the other 3.5 ps lie in the two readings of the
capture clock at the lane's clock pin. The routing of session 21 took the
path from the +10.1 ps that session 17 had repaired to -0.1 ps. The
fourth round's setup session read the third round's wires and repaired
them to +10.1 ps, which covers the residual only if the round's last
routing takes less than 2.6 ps from this path. It took more.

The finished top (the flow's own extraction of ``final.odb``, read with
the lane's sign-off netlist and parasitics, every item of the flat check
clean but setup) reads flat setup at SS of -3.4 ps in lockstep and in
freerun, on the ``vec_rst`` path above (``datapath_reset`` into
``u_lane_0/u_fail_record.read_binary[3]``, TNS -3.4 ps), and flat hold of
+16.6 ps. ``lane_rst`` meets. r34 therefore still misses flat setup,
by 3.4 ps against r33's 38.4 ps, and is not taken to sign-off.

4. Fourth Round at 20 ps
========================

Because the residual stays at 7.4 to 7.5 ps from round to round, branch
``lanemargin`` (commit 11ba486) repairs the fourth round's setup to 20 ps
in both functional modes. Its build starts from a copy of r34's build
folder after session 28: every earlier session kept its key, and its
setup sessions read +20.2 ps at SS in both functional modes (102 cells
resized and 2 buffers in lockstep), and its pin-hold sessions left one pin
at 8.6 ps as r34's did. Its last routing was first stopped so that
r34's could finish, then run again from session 33's kept database. The
finished top reads flat setup at SS of -7.0 ps in both functional modes,
on the same path (``vec_rst`` into ``u_lane_0/u_fail_record.read_binary[3]``),
and flat hold of +16.6 ps: worse than r34's -3.4 ps, so the extra margin
did not reach that path through the last routing. The 20 ps round is not
a fix; the path's cause has to be read from this layout.
