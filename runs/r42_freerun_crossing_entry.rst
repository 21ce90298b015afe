==========================================================
r42  Destinations of the freerun direct-count entry
==========================================================

r42 builds no layout of its own. It reads the top's placement database
(``4_place.odb``) of the rebuild started at commit c8a0aa2, whose flow and
RTL are those of the release, and runs the sign-off command's crossing
check on it with a copy of ``signoff/dvse_top.toml`` whose ``odb`` names
that database. The check on the final netlist comes with the next whole
sign-off run of the top.

1. Cause
========

The ``[[crossing]]`` entry of scheme ``other`` for the direct count paths,
``from = ["u_stall_ctrl.*", "clock_select"]`` with ``modes = ["freerun"]``,
had no ``to``. An entry whose modes leave out the main one comes first in
those modes, so in freerun it took every crossing that starts at a stall
controller register or at ``clock_select`` and printed it as not verified.
Its reason covers only the direct paths of lockstep, which the freerun
constraints bound to one core_clk period (``direct_to_sel`` and
``direct_to_core``). Among the 25 crossings that it took beyond them,
``clock_select`` into the top mux's leg-1 synchronizer was not checked as a
synchronizer in freerun, and a new stall controller crossing without one
would have passed unseen.

2. Change
=========

The entry now lists the destinations of the direct paths, as the tool
names them: the run decision and the pop count on sel_clk (``lane_run``,
``u_stall_ctrl.pop_count_sel``), and bank control's registers that the pop
count reaches on core_clk (``u_bank_ctrl.read_count``,
``u_bank_ctrl.read_row``, ``u_bank_ctrl.test_pending``, ``read_enable``,
``row_ready``, ``rows_held``, ``test_done``, ``block_idle``).

3. Results
==========

The crossings of freerun by the entry that took them, before and after
the change, are listed below (``crossings/crossings.tsv`` of each run). The
total stays 471 over the three modes, and the check passes 15 of 15 items
in both runs.

==================================================  ======  =====
Entry                                               Before  After
==================================================  ======  =====
other, direct count paths (``u_stall_ctrl.*``)      196     171
other, lane mux controls (``core_rst_n``)           24      32
other, stall broadcast (``lane_run``)               8       24
synchroniser, top mux legs (``clock_select``)       2       3
synchroniser, stall counts (``u_stall_ctrl.*``)     15      15
==================================================  ======  =====

The 25 crossings that moved are ``clock_select`` into the eight lanes'
``clock_select`` (now with the lane mux controls entry, as in lockstep),
``u_stall_ctrl.lane_reset_hold`` and ``u_stall_ctrl.u_sel_reset_sync.u_second``
into the eight lanes' ``lane_rst`` (the stall broadcast entry, as in
lockstep) and ``clock_select`` into ``u_sel_clock_mux.u_leg_1_sync``, which
is now checked as a synchronizer in freerun and passes.

4. Checks
=========

With ``block_idle`` left out of the list, the check failed as it should::

    FAIL  crossings    14 of 15 items passed, 52 s
    fail unlisted/freerun: 5 crossings with no [[crossing]] entry:
    u_stall_ctrl.pop_count_sel[4] (pin_clk) to block_idle (core_clk).

5. Not Covered
==============

* The check ran on the placement database, before the clock tree, the
  repair rounds and routing. The whole sign-off run of the top with this
  entry, on the final netlist, has not run yet.
* Entries of scheme ``other`` are taken on their reasons; the structure of
  the direct paths is bounded by the freerun constraints, not checked here.
