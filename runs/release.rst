Release runs
============

Run release
-----------

Run ``release`` built the block from a clean clone of commit 29446e6 with an
empty ``build/``, on this machine (15 cores, 47 GB), with every stage on 7
threads and detailed routing on 4 (``NUM_CORES`` and ``ROUTE_THREADS``)::

   make eco
   make signoff SIGNOFF_ARGS=--record RUN=release
   make reports pictures
   make check-views signoff-checks RUN=release

The sign-off target stopped after ``signoff run``, which failed, so its
checks and the views' checks were run as their own targets on the same
layout. The first ``make signoff`` was started beside ``make reports``, and
both computed the stage stamps at once, so one stopped at once on a missing
``1_synth.stamp.new``; ``make signoff`` was then run alone, and every stage
read as unchanged.

Stage times:

================== ======== ==========================================
Stage              Time     Note
================== ======== ==========================================
Synthesis          68 s
Floorplan          12 s
Power grid         12 s
Global placement   302 s    timing-driven
Repair             335 s
Detailed place     23 s
Clock tree         343 s    both modes' hold repair included
Global route       576 s    both modes' hold repair included
Detailed route     2,765 s  4 threads, 0 violations, peak 14.4 GB
Final              145 s
ECO                1,563 s  one hold buffer, routed again
Sign-off           1,517 s
Views              398 s    run with ``make -j2``
Views' checks      342 s
Own checks         277 s
================== ======== ==========================================

The flow from synthesis to the ECO stage took 6,136 s (1 h 42 min). An
earlier clean run of commit 4227a2c, stopped before detailed routing when the
grid's via stacks changed, gave the same databases as run ``closure`` byte
for byte up to the clock tree, and the same figures after global route, so
the stages repeat at a fixed thread count.

``signoff run`` passed 25 checks and failed two (*Closure of the clock tree
and hold repair*, section *Sign-off of run release*): the VSS drop at one
spot beside a vertex-store macro (2.58% against 2.4% at peak load) and the
port skew of one L1 response register (45.6 ps against 45.5 ps). The
project's own checks passed but the power and IR check, which fails on the
same VSS figure:

::

   scan_shift: 12008 flops in chains of 375 to 376, 0 errors
   SCAN SHIFT PASS
   clock_insertion: aclk minus clk 10.4 ps, limit 30 ps
   CLOCK INSERTION PASS
   power_ir: peak-load power 98.53 mW
   power_ir:   cells                               38.58 mW   39.2%
   power_ir:   SRAMs                               52.56 mW   53.3%
   power_ir:   passing bus (4591 instances)         7.39 mW    7.5%
   power_ir: VSS: 2.583% at peak, 3.229% (22.62 mV) at 1.25 times peak, limit 3.0%  FAIL
   power_ir: VDD: 2.028% at peak, 2.535% (17.75 mV) at 1.25 times peak, limit 3.0%  PASS
   SIGNOFF CHECKS FAIL: check-power-ir

The views were built and every view check passed (``CHECK VIEWS PASS``,
``CHECK VIEWS MODEL PASS``); the models agree with the flat block within
2 ps on every interface, mode and corner.

=========================================== ======================
Figure                                      ``release``
=========================================== ======================
Setup slack, SS / TT / FF (func)            +1.9 / +119.8 / +176.1 ps
Hold slack, worst (FF, both modes)          +3.1 ps
Shift setup, SS                             +2,351 ps
Clock-pin slew at TT, worst                 46.3 ps
Clock skew, port skew (func, SS)            88.6 ps, 45.6 ps
Static IR drop at peak, VDD / VSS           2.03% / 2.58%
Peak-load power                             98.53 mW
Placed cells, utilization                   74,648, 52.2%
DRC, LVS, router violations                 clean, clean, 0
=========================================== ======================

The shift rows of its clock report covered only the 3,867 registers
outside the clock gates, because ``scripts/report_clocks.tcl`` held the
scan enable at 1; it now frees the scan enable in shift, as the flow does,
and the shift rows of ``runs/clocks.csv`` were made with it.

Run release2
------------

Run ``release2`` took stages 1 to 6 of ``release`` (synthesis to detailed
placement), whose content stamps are the same in commit 20bb352, and ran
the clock tree and every later stage from a clean clone of 20bb352, which
adds the two tree-stage fixes, at the same thread counts::

   cp build/flow/{1_synth,2_floorplan,3_pdn,4_global_place,5_repair,6_place}.* <release2>/build/flow/
   make eco
   signoff run signoff/hendaye_tcd.toml --out build/signoff/hendaye_tcd --record
   make -j2 views RUN=release2
   make check-views reports pictures RUN=release2
   make signoff-checks views-selftest RUN=release2

These are the steps of ``make signoff SIGNOFF_ARGS=--record RUN=release2``,
run as their own targets so that the views and reports could be built
beside the sign-off run.

================== ======== ==========================================
Stage              Time     Note
================== ======== ==========================================
Clock tree         510 s    one leaf of port registers delayed
Global route       832 s    both modes' hold repair included
Detailed route     2,991 s  4 threads, 0 violations, peak 14.4 GB
Final              157 s
ECO                293 s    threshold swaps only, no repair needed
================== ======== ==========================================

``signoff run`` passed 26 checks and failed one: setup at SS missed by
3.4 ps at one endpoint, where the flow had read +10.1 ps after the ECO
stage's swaps::

   FAIL  slack        35 of 36 items passed, 358 s
           fail setup/func/SS: -0.003367 ns (at least 0), l1_req_ready to u_cluster_cache.u_fill_engine.outstanding_q[8]_reg/D; 1 of 24770 endpoints miss, by 0.003367 ns in all
   PASS  ir           2 of 2 items passed, 802 s
   PASS  clocks       13 of 13 items passed, 1629 s

Both fixes held: the VSS drop read 2.18% at peak (15.2 mV, against 2.58%
in ``release``) and the worst port register 16.6 ps from the mean (against
45.6 ps). Sign-off reads the worst setup 10 to 13.5 ps below the flow's
figure (``release`` 1.9 against 11.9 ps, ``release2`` -3.4 against
+10.1 ps), so the ECO stage's setup margin went from 10 to 20 ps.

Run release3
------------

Run ``release3`` took stages 1 to 10 of ``release2`` and ran the ECO stage
from a clean clone of commit 8f10e2f, which differs from 20bb352 in the ECO
margin and the emptied pending list, then the rest as in ``release2``
(``RUN=release3``). The ECO stage swapped the paths under 20 ps in 326 s and
needed no routed repair.

``signoff run`` on the layout passed every check::

   PASS  slack        36 of 36 items passed, 493 s
   PASS  ir           2 of 2 items passed, 738 s
   PASS  clocks       13 of 13 items passed, 1638 s
   SIGNOFF PASS hendaye_tcd: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The project's own checks passed on the same layout (``SIGNOFF CHECKS
PASS``), as did the views' checks (``CHECK VIEWS PASS``, ``CHECK VIEWS MODEL
PASS``, models within 2 ps of the flat block) and each view check on a bad
input (``VIEWS SELFTEST PASS``)::

   scan_shift: 12008 flops in chains of 375 to 376, 0 errors
   check_floorplan: slvt share             PASS  820 of 74747 cells, 1.1%
   clock_insertion: aclk minus clk 14.7 ps, limit 30 ps
   power_ir: peak-load power 98.57 mW
   power_ir:   cells                               38.62 mW   39.2%
   power_ir:   SRAMs                               52.56 mW   53.3%
   power_ir:   passing bus (4621 instances)         7.39 mW    7.5%
   power_ir: VSS: 2.177% at peak, 2.721% (19.00 mV) at 1.25 times peak, limit 3.0%  PASS
   power_ir: VDD: 2.028% at peak, 2.535% (17.75 mV) at 1.25 times peak, limit 3.0%  PASS

=========================================== ===============================
Figure                                      ``release3``
=========================================== ===============================
Setup slack, SS / TT / FF (func)            +11.3 / +121.5 / +176.0 ps
Hold slack, worst (FF, both modes)          +4.2 ps
Clock-pin slew at TT, worst                 46.2 ps
Port skew, clock skew (func, SS)            16.6 ps, 68.4 ps
Static IR drop at peak, VDD / VSS           2.03% / 2.18%
Peak-load power                             98.57 mW
Placed cells, utilization                   74,747, 52.2%
DRC, LVS, router violations                 clean, clean, 0
=========================================== ===============================

Its figures are recorded in ``runs/signoff.csv``, the views' list in
``runs/release_manifest.csv``, and its picture and reports in ``runs/``.
One end-to-end ``make signoff`` of the release commit from a clean
checkout, which would repeat these three runs in one, was not made.
