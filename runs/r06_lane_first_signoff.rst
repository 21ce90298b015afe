=====================================================
r06  First whole sign-off run of the lane
=====================================================

The sign-off command ran every check on the routed lane of r05 (its
``final.odb``, ``final.gds`` and the synthesized netlist), on commit 6fb9869,
in a copy of the repository so that later builds could not change its
inputs. It took about six minutes.

The verdict per check is listed below.

=============  =======  ====================================================
Check          Result   Cause or figure
=============  =======  ====================================================
lock, design   pass
bench          pass     16 of 16 items, through the top's bench
coverage       pass
mutants        pass
size           pass     14,303 cells synthesized
placement      pass
grid           pass
routing        pass     no marker, no open or short
drc            pass
lvs            pass
electrical     pass
corners        pass
sdc            pass
constrained    pass
exceptions     pass
equiv, rtl,    error    the final netlist cannot be read, because a cell
structure,              and a net are both named core_clk_balance1126
crossings,              (Yosys: cannot add cell, a signal with the same name
power, ir               was already created)
gatesim        fail     the same for the final netlist; on the synthesized
                        netlist the RTL assertions of the top fired at the
                        first edge from a random start
parasitics     fail     2 of 16,573 nets without parasitics, the same two
                        balance nets
slack          fail     setup freerun SS -148.0 ps, hold lockstep and shift
                        FF -1.5 ps
clocks         fail     core_clk drives 2 registers with no tree between,
                        in every mode
record         error    no row in runs/signoff.csv yet
=============  =======  ====================================================

Causes and fixes:

* The clock balance buffers of the lane's core_clk chain were created with the
  same names as the nets they drive. The fix gives inserted cells and nets
  distinct names, and the lane is rebuilt by ``make lane-final``.
* The RTL assertions were enabled by registers that can start armed. They are
  now also disabled while the raw datapath reset is low, which the bench holds
  from time zero. The gate simulation of the synthesized netlist then passes
  every run from every start (commit 52cd439).
* The freerun setup miss is the one-period bound from ``lane_rst`` to the
  lane's reset synchronizer, which counts the port's input delay. The two
  leg-0 enable flops of the mux need a tree buffer. Both stand open.

Every miss stands in signoff/pending.
