Release run
===========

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

Results
-------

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

The figures are recorded in ``runs/signoff.csv``, and the layout picture,
the cells by stage, the hold buffers by group, the SRAM clocks and the
clock slew and skew of this run are in ``runs/`` (``layout_units.png``,
``cells.csv``, ``hold_groups.csv``, ``sram_clocks.csv``, ``clocks.csv``).
The shift rows of ``clocks.csv`` were made again after
``scripts/report_clocks.tcl`` was changed to free the scan enable in shift,
as the flow does: with it held at 1 they covered only the 3,867 registers
outside the clock gates.
