=====================================================
r03  Top placement and the CSR read return
=====================================================

The top was placed with the eight lanes as hard macros (the placed lane's LEF,
and Liberty written from a trial clock tree) and the 17 SRAMs, at the SS
corner with ideal clocks (``make top``). The die is 511.5 x 253.8 um (2.015:1),
the starting utilization 52.7% with lanes and SRAMs counted as instances, and
the lane channels are 11.2 um wide.

The first placement missed setup by 205.5 ps in both functional modes. Every
failing endpoint was in the APB read return of the CSR::

   -205.5  u_csr.access_address[8]$_DFFE_PP_ -> response_rdata[16]$_SDFFE_PN0P_/D
   -202.6  u_csr.access_address[8]$_DFFE_PP_ -> response_rdata[17]$_SDFFE_PN0P_/D
   -166.0  u_csr.access_address[9]$_DFFE_PP_ -> response_rdata[4]$_SDFFE_PN0P_/D

The CSR is placed in the east end with the APB ports, while the lanes'
``cfg_rdata`` pins lie along the band under the lanes, so the address decode,
lane select and read data ran about 600 um east, west and east again in one
core_clk cycle. Decoding the held request address first brought the miss to
-94.7 ps. The fix that closed it registers the decoded one-hot lane select
when an access is captured, samples each lane's ``cfg_ack`` and ``cfg_rdata``
under its select in registers placed by the lane, and merges them in a second
register. A lane access takes two more core_clk cycles, which the APB transfer
lengths absorb (still 5 or 6 apb_clk cycles).

The figures are given below.

=============================  ===============  ===============  ===============
Figure                         First            Decode fix       Answer regs
=============================  ===============  ===============  ===============
Placed cells (own)             19,157           19,157           19,561
Cell area (own)                3,122 um2        3,122 um2        3,306 um2
Lockstep WNS / TNS (ps)        -205.5 / -4944   -94.7 / -2711    +24.8 / 0
Freerun WNS / TNS (ps)         -205.5 / -4944   -94.7 / -2711    +24.8 / 0
=============================  ===============  ===============  ===============

The new worst endpoint is ``test_done`` in bank control at +24.8 ps. The path
from the CSR's ``clock_select`` to the falling-edge enable synchronizer in
``u_lane_0``'s mux had +47 ps here and -11.8 ps in an intermediate placement,
so it is sensitive to placement and is watched at the clock tree.

The final figures are from commit 4003c29.

Not checked here: hold and clock skew, which need the clock tree, and the
lanes' inner paths, which the views leave out.
