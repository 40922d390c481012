Timing ECO
==========

Run ``first_signoff`` missed setup at SS by 12.8 ps on two endpoints of
the slot table's victim choice, Liberty's 320 ps slew limit by 2.4 ps on
four pins, and the 60 ps clock-pin slew limit at TT on two pins of the
cache tree. The ECO stage (``flow/eco.tcl``, ``make eco``) works on the
routed and filled database ``10_final``, timed with its own extraction.

First attempt: resize and route again
-------------------------------------

The first version ran ``repair_design``, ``repair_timing`` with sizing only
and a small hold repair inside ``global_route -start_incremental``, then
legalized. Legalizing moved or changed 2,242 cells, which touched 3,945 nets::

   eco: 2242 cells changed or moved, 3945 nets to route again

``global_route -end_incremental`` on those nets had not finished after 27
minutes on one thread, and the run was stopped.

Second attempt: threshold swaps only
------------------------------------

The stage now only swaps cells to the SLVT flavour of the same size, which
has the same footprint and pins, so no cell moves and no wire changes. It
swaps every cell on the setup paths under a 10 ps margin, then the driver
of every data pin over 315 ps and every clock pin over 62 ps at SS. A first
run of it compared pin slews in seconds against a limit in ps and swapped
83,650 drivers; the limits are now in ps::

   eco: setup round 1, 162 cells to SLVT, WNS 10.8 ps
   eco: 7 slew drivers to SLVT
   eco: 169 cells swapped in all
   flow: 11_eco: SS WNS 8.9 ps, TNS 0.0 ps, hold WNS 29.8 ps, hold TNS 0.0 ps
   flow: 11_eco: FF WNS 167.1 ps, TNS 0.0 ps, hold WNS 10.8 ps, hold TNS 0.0 ps
   flow: 11_eco: worst clock pin slew 76.8 ps at u_cluster_cache.line_data[509]_reg/CLK
   flow: 11_eco done in 196 s

The clock swaps took the clk tree's mean insertion at SS from 420.6 to
401.7 ps, and aclk (407.8 ps) is now 6.1 ps behind it.

Sign-off of the ECO layout
--------------------------

``signoff run signoff/hendaye_tcd.toml`` on ``11_eco`` passed every check
but the clock-pin slew (and the record, which had no row yet). Setup,
electrical and structure now pass::

   OPEN  clocks       11 of 13 items passed, 1539 s
           fail slew/func/TT: 69.648 ps (at most 60), u_cluster_cache.line_data[509]_reg/CLK; 2 of 12010 pins over

=========================================== =================== ===================
Figure                                      ``first_signoff``   ``timing_eco``
=========================================== =================== ===================
Setup slack SS / TT / FF (func)             -12.8 / +117.8 /    +10.4 / +118.0 /
                                            +169.1 ps           +170.0 ps
Hold slack, worst (FF)                      +8.1 ps             +7.0 ps
Pins over Liberty's slew limit              4                   0
Clock-pin slew at TT, worst                 71.3 ps             69.6 ps
Clock skew, port skew                       75.9, 35.1 ps       92.1, 49.2 ps
Peak-load power                             100.08 mW           100.11 mW
Static drop at peak, worst rail             2.04%               2.04%
SLVT share                                  0.7%                0.9%
=========================================== =================== ===================

The project's own checks passed on ``11_eco`` too: every scan chain
shifted, the floorplan targets, aclk 6.1 ps behind clk at SS, and a drop of
2.55% at 1.25 times peak. The two clock pins still over the limit hang on
a cache-tree leaf whose buffers the slew repair could not upsize further;
splitting that net needs a placement and routing change, which is left
open in ``signoff/pending``.
