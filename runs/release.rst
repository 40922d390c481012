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

Its record and its views' list are ``runs/signoff.csv`` and
``runs/release_manifest.csv`` as of commit 081992f; release 1.1 replaced
both (runs ``ecofix`` and ``release11_clean``). Its picture and reports in
``runs/`` are also those of release 1.1, byte for byte.
Run ``release_clean`` later repeated these three runs in one, end to end
from a clean checkout (below).

Run release_clean
-----------------

Run ``release_clean`` is the end-to-end build of release 1.0: a clean clone
of commit 1fe911f, whose flow, constraints, configuration and record are
those of the release commit 081992f (the commits between change only the
README), with an empty ``build/``, on this machine (15 cores, 47 GB), every
stage on 7 threads and detailed routing on 4::

   make signoff RUN=release_clean
   make views RUN=release_clean

It ran from 12:40:47 to 14:41:29 UTC, 7,242 s (2 h 0 min 42 s) in all, with
a peak of 14.35 GB; ``make views`` found every view built and took 0 s.
Runs ``ecofix`` and ``release11_clean`` shared the machine for most of that
time, so the times are longer than on an idle machine.

================== ======== ==========================================
Stage              Time     Note
================== ======== ==========================================
Synthesis          66 s
Floorplan          11 s
Power grid         12 s
Global placement   396 s    timing-driven
Repair             369 s
Detailed place     27 s
Clock tree         487 s
Global route       621 s
Detailed route     2,527 s  4 threads, 0 violations
Final              130 s
ECO                227 s    391 cells swapped, no routed repair
Sign-off           1,303 s  ``signoff run``, from the end of the ECO stage
Own checks, views  1,066 s  ``make signoff-checks views check-views``
================== ======== ==========================================

``signoff run`` ended ``SIGNOFF PASS hendaye_tcd: 28 passed``, the record
check among them (every figure within 2% of ``runs/signoff.csv``); the
project's own checks ended ``SIGNOFF CHECKS PASS`` and the views' checks
``CHECK VIEWS PASS`` and ``CHECK VIEWS MODEL PASS``.

Every sign-off figure equals that of ``release3`` to the recorded digit
(setup +11.3 / +121.5 / +176.0 ps, hold +4.2 ps, clock-pin slew 46.2 ps,
port skew 16.6 ps, IR drop 2.03% / 2.18%, power 98.57 mW, 74,747 placed
cells, 820 SLVT cells), but one: the mutants' control score read 19 of 20,
where ``release3`` read 18 of 20; the score moves between sign-off runs
(*Release notes*, known limits).

Each stage's content stamp equals ``release3``'s, and so does each database
byte for byte (synthesis netlist, floorplan, placement, tree, detailed
route, final and ECO), except the global route database: it is 16 bytes
longer, while its guides and usage files are the same and every later
database is the same. Of the views, the LEF, both netlists and all twelve
Liberty models have ``release3``'s checksums. The GDS differs only in its
time stamps (KLayout's ``LayoutDiff`` finds the two layouts identical), the
SPEF in its date line, and each SDC in its comment line, which names the run
and commit.

Run ecofix
----------

Run ``ecofix`` tried the ECO stage's new order of reading (SPEF before the
constraints; *Closure of the clock tree and hold repair*, section *Flow
against sign-off on input paths*). It took stages 1 to 10 of ``release3``
and ran the ECO stage from a clone of 1fe911f with that change, which is
commit 460720e, then ``make signoff SIGNOFF_ARGS=--record RUN=ecofix``,
``make reports pictures`` and ``make views-selftest checks-selftest``. The
ECO stage read -18.6 ps at its start, swapped 538 cells in 277 s and needed
no routed repair; ``signoff run`` ended ``SIGNOFF PASS`` (27 passed, the
record renewed), the project's own checks, the views' checks and both
self-tests passed. Its ``runs/signoff.csv`` is the record of release 1.1.
``make reports`` and ``make pictures`` gave the committed CSV files and the
unit picture byte for byte: the swaps change no count, no SRAM path and no
clock.

Run release11_clean
-------------------

Run ``release11_clean`` is the end-to-end build of release 1.1: a clean
clone of commit 460720e with an empty ``build/``, at the same thread
counts, with the same two commands as ``release_clean``
(``RUN=release11_clean``), then ``make reports pictures`` and ``make
views-selftest checks-selftest``. It ran from 13:12:01 to 15:10:20 UTC,
7,099 s (1 h 58 min 18 s) in all, with a peak of 14.57 GB, beside
``release_clean`` for most of that time.

================== ======== ==========================================
Stage              Time     Note
================== ======== ==========================================
Synthesis          63 s
Floorplan          11 s
Power grid         13 s
Global placement   322 s    timing-driven
Repair             331 s
Detailed place     25 s
Clock tree         414 s
Global route       618 s
Detailed route     2,486 s  4 threads, 0 violations
Final              119 s
ECO                229 s    538 cells swapped, no routed repair
Sign-off           1,280 s  ``signoff run``, from the end of the ECO stage
Own checks, views  1,187 s  ``make signoff-checks views check-views``
================== ======== ==========================================

``signoff run`` ended ``SIGNOFF PASS hendaye_tcd: 28 passed``, with the
record check (against ``ecofix``'s record); ``SIGNOFF CHECKS PASS``,
``CHECK VIEWS PASS``, ``CHECK VIEWS MODEL PASS``, ``VIEWS SELFTEST PASS``
and ``CHECKS SELFTEST PASS`` followed. Its route, final and ECO databases
are those of ``ecofix`` byte for byte, and its figures are ``ecofix``'s but
the mutants' control score (19 of 20 against 18 of 20). Its views are
listed in ``runs/release_manifest.csv``.

=========================================== ===============================
Figure                                      ``release11_clean``
=========================================== ===============================
Setup slack, SS / TT / FF (func)            +16.5 / +122.5 / +176.4 ps
Hold slack, worst (FF, both modes)          +4.2 ps
Shift setup, SS                             +2,350 ps
Clock-pin slew at TT, worst                 46.2 ps
Port skew, clock skew (func, SS)            16.6 ps, 68.4 ps
Static IR drop at peak, VDD / VSS           2.03% / 2.18%
Peak-load power                             98.57 mW
Placed cells, SLVT cells, utilization       74,747, 967 (1.3%), 52.2%
DRC, LVS, router violations                 clean, clean, 0
Mutants, control                            26 of 30, 19 of 20
=========================================== ===============================

Run release12_clean
-------------------

Run ``release12_clean`` built commit dab833f end to end, as
``release11_clean`` built 460720e: the route and final stages of dab833f
read the constraints after the SPEF, which changes their timing reports
only. It ran alone on the machine, from 15:38:16 to 17:38:48 UTC, 7,232 s
(2 h 0 min 32 s), with a peak of 13.96 GB.

================== ======== ==========================================
Stage              Time     Note
================== ======== ==========================================
Synthesis          68 s
Floorplan          15 s
Power grid         13 s
Global placement   399 s    timing-driven
Repair             374 s
Detailed place     30 s
Clock tree         454 s
Global route       578 s
Detailed route     2,656 s  4 threads, 0 violations
Final              132 s
ECO                268 s    538 cells swapped, no routed repair
Sign-off           1,153 s  ``signoff run``, from the end of the ECO stage
Own checks, views  1,091 s  ``make signoff-checks views check-views``
================== ======== ==========================================

The route and final stages now report -18.6 ps at SS before the ECO stage,
as the ECO stage reads at its start (they had reported +23.8 ps in
``release3``). ``signoff run`` ended ``SIGNOFF PASS hendaye_tcd: 28
passed`` with the record check, and ``SIGNOFF CHECKS PASS``, ``CHECK VIEWS
PASS`` and ``CHECK VIEWS MODEL PASS`` followed. The route, final and ECO
databases are ``release11_clean``'s byte for byte (the global route
database differs between runs, here by 248 bytes of length, with the same
guides),
every sign-off figure is the same but the mutants' control score (18 of 20,
against 19), and the LEF, netlists and Liberty models have the same
checksums.

Run release_1_2
---------------

Run ``release_1_2`` signed release 1.1's layout with the bench of commit
6c0357e, which adds zero coordinate sums and the counters' carry tests and
changes no RTL or flow input. Every stage's content stamp of that commit
equals the one recorded with ``release12_clean``'s databases, so a copy of
that build folder was used and no stage ran. From a checkout beside the
project's own, so that the sign-off limits are compared::

   signoff run signoff/hendaye_tcd.toml --record -j 7          1,441 s
   signoff run signoff/hendaye_tcd.toml --release -j 6         1,613 s
   make signoff-checks                                          237 s
   make checks-selftest                                         150 s

Both sign-off runs end ``SIGNOFF PASS`` with the lock compared: 28 passed
in the record run, and 29 in the release run, whose record check compares
every figure with the new ``runs/signoff.csv``. The release run's mutants
drew the other control list and caught 19 of 20. ``SIGNOFF CHECKS PASS`` and ``CHECKS SELFTEST PASS``
follow, the self-test now with a power table that lacks a macro and parts
that do not add up. Every figure of the record equals ``release11_clean``'s
but ``power_mw`` (98.5739 against 98.5742 mW). The views were not built
again, since their inputs did not change.

The power check now prints each macro and both splits::

   power_ir:   u_cluster_cache.u_ram.g_bank[0].u_sram.u_macro             fakeram_256x128          3.07     4.00     7.07  access 99.4%, write 92.2%
   power_ir:   g_lane[0].u_lane.u_vertex_store.g_corner[0].u_sram.u_macro fakeregfile_128x64       6.09     2.00     8.09  read 100.0%, write 41.6%
   power_ir:   all macros                                                                         30.56    22.00    52.56
   power_ir: peak-load power as signed off (macro views plus the added load): 98.57 mW
   power_ir: peak-load power with the SRAMs at the specification's figure: 68.02 mW
   power_ir:   cells                               38.62 mW   56.8%
   power_ir:   SRAMs                               22.00 mW   32.3%
   power_ir:   passing bus (4621 instances)         7.39 mW   10.9%
   power_ir: the grid was signed at 98.57 mW, 30.56 mW above the specification's count, all of it at the macros

The mutants of this run drew the control list that holds the bit-28 carry,
so the scores are 26 of 30 and 18 of 20 (survivors 8, 9, 19, 27, 97 and
108). The second draw on the same sources (run ``m2_new``, ``--only mutants
--seed 2``) gives 28 of 30 and 17 of 20 (survivors 9, 13, 93, 106 and 109),
against 27 of 30 and 17 of 20 before the new tests.

Run release_1_2_1
-----------------

Run ``release_1_2_1`` signed release 1.1's layout with the bench of commit
d0394d7, which adds the arbitration cases (case class 15) and changes no RTL
or flow input. The build folder of ``release_1_2`` was used again, since
every stage's content stamp was unchanged and no stage ran. From a checkout
beside the project's own, so that the sign-off limits are compared::

   make signoff SIGNOFF_ARGS=--record                          39 min 50 s
   signoff run signoff/hendaye_tcd.toml --release -j 7         24 min 57 s
   make signoff-checks                                          217 s
   make checks-selftest                                         135 s

``make signoff`` ran ``signoff run --record`` (``SIGNOFF PASS``, 28 passed,
last check at 1,281 s), ``make signoff-checks`` (``SIGNOFF CHECKS PASS``) and
the views with their checks (``CHECK VIEWS PASS``, every model within 2 ps of
the flat block). The views were written again, since the clone's view
scripts were newer than the folder's views; the Liberty models, the LEF and
both netlists have the checksums of ``runs/release_manifest.csv``, the GDS
differs from ``release11_clean``'s only in its date stamps (record by record,
with the ``BGNLIB`` and ``BGNSTR`` dates left out), the SPEF only in its
``*DATE`` line, and the SDCs only in the header line that names the run and
commit. The release run then ended ``SIGNOFF PASS`` with 29 passed, its
record check comparing every figure with the new ``runs/signoff.csv``, and
``make signoff-checks`` and ``make checks-selftest`` passed on it. Every
figure of the record equals ``release_1_2``'s but ``power_mw`` (98.574
against 98.5739 mW); the power split printed by the checks is the same to
the hundredth of a milliwatt.

Both sign-off runs drew the default control list that holds the bit-28
carry of ``L1_ERRORS``, so their mutant scores are 27 of 30 and 18 of 20
(survivors 9, 19, 27, 97 and 108). Run ``arb_default`` (``--only
lock,design,bench,mutants,coverage`` on the same commit) drew the other
list and gives 27 of 30 and 19 of 20 (survivors 9, 19, 27 and 97), and run
``arb_seed2`` (``--only mutants --seed 2``) 29 of 30 and 17 of 20
(survivors 13, 93, 106 and 109). Default mutant 8 is caught in ``arb_default`` and in both
sign-off runs, and second-draw mutant 9 in ``arb_seed2``. The arbitration run's
log reads::

   port arbitration: two three-vertex clusters and one without offset bits, back to back
   last beats at 33 47 89 edges after the first request
   port arbitration: eleven requests in consecutive cycles, the queue full from the ninth
   requests 2 to 11 accepted at 1 2 3 4 5 6 7 8 80 156 edges after the first

The twelve bench runs took 12.2 s of simulation in all in ``arb_default``
(run beside the second draw), against the limit of 40 s.

Run bench_tasks
---------------

After the release, commit 8680a05 put the bench's repeated set-up (both
testers always ready; the L1 always ready, without stalls, at a latency of
3) into two tasks. Run ``bench_tasks`` (``signoff run --only
lock,design,bench,mutants,coverage -j 7``, 306 s, from a checkout beside the
project's own) passes. Each of its twelve bench logs equals
``arb_default``'s once the wall and CPU times and the source line of
``$finish`` are left out, coverage is again 99.6% of lines and 99.3% of
branches, and the mutants give 27 of 30 and 18 of 20 (survivors 9, 19, 27,
97 and 108: the draw that holds the bit-28 carry, as in both sign-off runs
of ``release_1_2_1``).

Run release_1_3
---------------

Run ``release_1_3`` is the end-to-end build of release 1.3: a clean clone
of commit d1d6727, beside the project's own checkout so that the sign-off
limits are compared, with an empty ``build/``, on this machine (15 cores,
47 GB) with every stage on 7 threads and detailed routing on 4. In its first
hour, report and diagnosis sessions on the builds of ``aclk_trim`` and of
release 1.1 shared the machine; the reports of ``release_1_3`` ran beside
its ``--release`` run. ``make clock-power`` ran from the release commit's
Makefile on a copy of the ``--record`` run's folder, taken before the
``--release`` run emptied it::

   make signoff SIGNOFF_ARGS=--record RUN=release_1_3          8,168 s
   signoff run signoff/hendaye_tcd.toml --release -j 7         1,595 s
   make reports pictures clock-drive clock-sinks               704 s
   make clock-power RUN=release_1_3                            under 10 s
   make signoff-checks                                         218 s
   make views-selftest checks-selftest                         360 s

It ran from 12:47:55 to 15:04:03 UTC, 8,168 s (2 h 16 min 8 s), with a
peak of 15.5 GB in detailed routing.

================== ======== ==========================================
Stage              Time     Note
================== ======== ==========================================
Synthesis          72 s
Floorplan          14 s
Power grid         13 s
Global placement   371 s    timing-driven
Repair             360 s
Detailed place     28 s     database equal to release 1.1's
Clock tree         464 s    62 leaf delay buffers, scan order, hold
                            repair with the hold cells
Global route       429 s
Detailed route     2,417 s  4 threads, 0 violations
Final              132 s
ECO                1,384 s  386 cells swapped, 3 ``aclk`` delay
                            buffers to SLVT, routed hold repair
Sign-off, checks,  2,484 s  sign-off's last check at 1,377 s; the views
views                       from 14:49:42 on, 861 s
================== ======== ==========================================

``make signoff`` ran ``signoff run --record`` (``SIGNOFF PASS hendaye_tcd: 28 passed``, the record written), ``make
signoff-checks`` (``SIGNOFF CHECKS PASS``) and the views with their checks
(``CHECK VIEWS PASS``). The release run then ended ``SIGNOFF PASS hendaye_tcd: 29 passed``, its record
check comparing every figure with the new ``runs/signoff.csv``.

Every stage to the detailed placement rebuilt release 1.1's databases
(the ``6_place`` database has the same checksum as ``release11_clean``'s),
and the detailed route database is ``clock_run``'s byte for byte. The ECO
database is ``aclk_trim``'s byte for byte, and the extracted SPEF differs
from that run's only in its date line, so the clock, hold, cell, SRAM
clock and clock-drive reports and the pictures equal ``aclk_trim``'s
(``runs/clock_recovery.rst``). The flow's timing lines of every stage equal
``clock_clean``'s, run times aside.

Both sign-off runs give 27 of 30 mutants and 18 of 20 in control. The
``--record`` run drew the control list that holds the bit-28 carry
(survivors 9, 19, 27, 97 and 108), the ``--release`` run the one that holds
the decoder's ``request_open`` (survivors 9, 19, 27, 97 and 109); each is
traced in ``runs/mutants.rst``. Coverage is 99.6% of lines and 99.3% of
branches in both.

The hand-off views were built from that layout (``runs/release_manifest.csv``)
and every timing model is within 2.0 ps of the flat block, at every corner
in both modes. ``make views-selftest``, run without ``RUN``, wrote
the six SDC views again with the default run name in their header, after
the manifest had been copied to ``runs/``. On a checkout of the release
commit, 3d7b400, with this build, ``make eco`` reran no stage, and ``make
views RUN=release_1_3`` rewrote only those six SDC views, whose headers
name the commit, and the manifest; every other view kept the checksum of
``runs/release_manifest.csv``. The figures before and after are in
``runs/clock_recovery.rst``, section *Before and after*.

The tool lines behind each step of the clock recovery, from the run's log
(the global route's 31 and the ECO stage's 6 hold buffers aside)::

   cts: 10 SRAM clock pins taken off the tree
   cts: leaf round 1, 1224 leaves from 394.1 to 484.5 ps, 57 more than 44 ps early
   cts: leaf round 3, 1224 leaves from 439.4 to 483.3 ps, 0 more than 44 ps early
   cts: 62 leaf delay buffers
   cts: leaves from 439.4 to 483.3 ps after the slew repair, 43.8 ps apart
   cts: aclk delayed by 11 buffers, clk minus aclk insertion at SS 70.3 ps
   scan order: 5839 scan inputs moved, 5 buffers left without loads removed, hops between leaves 6010 before and 2149 after
   flow: 7_cts_setup: FF WNS 186.3 ps, TNS 0.0 ps, hold WNS -46.5 ps, hold TNS -17267.8 ps
   [INFO RSZ-0046] Found 1436 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1349 hold buffers.
   flow: 7_1_cts: WNS 0.3 ps, TNS 0.0 ps, hold -0.2 ps, 379 s
   flow: 7_2_shift_before: FF WNS 2366.6 ps, TNS 0.0 ps, hold WNS -4.8 ps, hold TNS -503.5 ps
   [INFO RSZ-0046] Found 774 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 706 hold buffers.
   flow: 8_2_repaired: WNS 0.0 ps, TNS 0.0 ps, hold 10.0 ps, 383 s
   flow: 9_route: WNS -3.2 ps, TNS -3.2 ps, hold -2.3 ps, 2413 s
   eco: setup round 1, 382 cells to SLVT, WNS 20.4 ps
   eco: 3 aclk delay buffers to SLVT, clk minus aclk at SS 19.5 ps
   flow: 11_eco: WNS 20.4 ps, TNS 0.0 ps, hold 2.5 ps, 1287 s
   clock_insertion: aclk minus clk -19.5 ps, limit 30 ps
   check_floorplan: slvt share             PASS  836 of 71502 cells, 1.2%
   power_ir: peak-load power with the SRAMs at the specification's figure: 67.31 mW
   clock power: clock network 14.108 mW, flops and latches 19.930 mW

What failed or went unchecked:

- Nothing failed. Every sign-off check, the project's checks, the views'
  checks and both self-tests passed.
- The SRAMs have typical-only views, so their timing at SS and FF (10%
  derate), their power and the IR drop at their pins are estimates.
- The skew targets are read on the rising edge at every register and SRAM
  clock pin. At each register's active edge, as the flow's clock report
  and ``make check-clock-insertion`` count, four lockup latches reach
  441.7 ps at SS on the falling edge, and the ``clk`` registers spread over
  65.5 ps; no target covers that figure. Sign-off's ``clock_skew_ns``
  (65.5 ps) was not derived here.
- The hold report searches eight paths to an endpoint, so 331 hold buffers
  stay on no functional path in ``runs/hold_groups.csv``; ``make
  clock-sinks`` traces them to the write path into the cache SRAMs.
- The model check compares the model with the flat block in one wrapper
  and does not judge the wrapper's own slack. In ``shift`` that wrapper
  reads hold at -3.2 to -4.6 ps on the request and L1 and the AXI inputs
  (-24.7 ps at worst in release 1.1), on the flat block and on the model
  alike, where sign-off reads the block's shift hold at +2.5 ps. This was
  not looked into further.
- The worst data slew is 317.2 ps at SS, at the output of a hold buffer
  (``hold24086``), against Liberty's 320 ps (release 1.1: 306.9 ps). It
  passes, with less room than before.
- Capture through the functional paths is not signed off as a mode of its
  own, as in every release.

Runs base_sdc and release_1_4
-----------------------------

Both runs built a clean clone beside the project's checkout with an empty
``build/``, at 7 threads (detailed routing on 4), side by side on a new
machine of the same kind (15 cores, 47 GB). Run ``base_sdc`` took release
1.3's RTL with the new shift constraints, which leave ``scan_en`` free, and
the flow without its own frees of ``scan_en``. Run ``release_1_4`` took
commit 8b6a245 for its stages, which adds the fill engine's count of the
lines that the L1 owes, and then commit 5e65afb for ``make signoff
SIGNOFF_ARGS=--record``, whose bench and project checks are newer but
whose stage inputs are the same (``make`` reran no stage)::

   make eco RUN=release_1_4                                 about 2 h 49 min
   make signoff SIGNOFF_ARGS=--record RUN=release_1_4       sign-off's last check at 1,939 s
   make signoff-checks                                      SIGNOFF CHECKS PASS
   make reports pictures clock-drive clock-sinks

================== ======== ==========================================
Stage              Time     Note
================== ======== ==========================================
Synthesis          84 s
Floorplan          14 s
Power grid         15 s
Global placement   620 s    timing-driven
Repair             527 s
Detailed place     39 s
Clock tree         736 s    284 leaf delay buffers (release 1.3: 62)
Global route       760 s
Detailed route     3,791 s  4 threads, beside ``base_sdc``
Final              183 s
ECO                3,330 s  572 cells to SLVT, no ``aclk`` trim, 24
                            cells in the routed repair, then 36 shift
                            hold buffers and a second routed repair
                            (1,429 s)
================== ======== ==========================================

Run ``base_sdc`` ended with every check passing but ``record``, which
compared it with release 1.3's record and found the timed endpoints up from
51,540 to 63,550 and the exceptions down from 6 to 5: the shift session now
times the 8,166 registers behind the clock gates, and the case analysis on
``scan_en`` is gone. Its worst slacks were setup +20.1 ps (SS, ``func``) and
hold +2.1 ps (FF, both modes), 71,435 placed cells, 97.91 mW as signed off.

Run ``release_1_4`` failed one item::

   FAIL  slack        35 of 36 items passed, 388 s
         fail setup/func/SS: -0.000399 ns (at least 0), l1_req_ready to
         u_cluster_cache.u_fill_engine.owed_room_q_reg/D; 1 of 24817 endpoints miss

The path runs from the ``l1_req_ready`` input, whose budget is 364 ps,
through twelve cells to ``owed_room_q``. Synthesis put the request handshake
into the carry of the 10-bit add and subtract and of the all-ones compare.
The ECO stage had already taken every cell on it to SLVT, and
``repair_timing`` on the routed layout made no move (``RSZ-0075
makeBufferedNet failed`` on each driver). The flow read +0.7 ps after its
ECO, against sign-off's -0.4 ps, because sign-off's port budget counts from
a reference register 1.0 ps later. The capture register sits on a leaf
31 ps before the mean. The RTL now computes each next count from the
register alone and lets the two handshakes select it (commit 47ce8f9), a
change that yosys proved equivalent.

The shift session of ``release_1_4`` reaches every register: at SS and FF
it has 12,035 ``scan_clk`` sinks, and hold and setup paths end at the scan
input of all 12,032 scan flops and at the data input of 12,035 registers
(sign-off's ``timing/shift/*/sta.tsv``). ``make check-shift-clocks`` reads
12,035 of 12,035 shift inputs timed, worst hold 21.6 ps at SS. Shift hold is
+2.7 ps at FF after 36 hold buffers that the ECO stage's shift repair put in.

=========================================== =============== ================
Figure                                      release_1_3     release_1_4
=========================================== =============== ================
Setup, SS / TT / FF (``func``)              +20.4 / +139.5  -0.4 / +136.3
                                            / +198.2 ps     / +186.3 ps
Hold, worst (FF)                            +2.5 ps         +2.7 ps (shift)
Shift setup, SS                             +2,304 ps       +2,097 ps
Timed endpoints (sign-off)                  51,540          63,668
Scan flops                                  12,008          12,032
``clk`` skew at SS, rising edge             38.3 ps         59.6 ps
Port registers against their mean           18.4 ps         35.9 ps
Hold buffers                                2,215           2,258
Placed cells                                71,502          71,810
Peak-load power as signed off               97.87 mW        98.42 mW
Clock network power                         14.11 mW        14.49 mW
IR drop at peak, VDD / VSS                  2.03 / 2.17%    2.04 / 2.05%
=========================================== =============== ================

What failed or went unchecked:

- Setup at SS in ``func`` misses by 0.4 ps on the path above, which stands
  in ``signoff/pending``. The RTL that repairs it has not been laid out in
  this run.
- The ``clk`` skew at SS is 59.6 ps on the rising edge, over release 1.3's
  45.5 ps target. A cache leaf (``clkbuf_leaf_46_clk_cache``) lies at
  382.2 ps, and two of the tree stage's leaf delay buffers hold fill engine
  skid registers at 437.5 and 441.7 ps; 99% of the registers arrive between
  390 and 430 ps. The tree stage put in 284 leaf delay buffers, against 62
  on release 1.3's placement, and this was not looked into further.
- The hand-off views were not renewed from this layout.

Run owed_select
---------------

Run ``owed_select`` built commit 47ce8f9, whose fill engine selects the next
owed count by the two L1 handshakes, from a clean clone with an empty
``build/``, on 7 threads (detailed routing on 4), alone on the machine for
most of its stages, with ``signoff run --record``, ``make views
check-views`` and ``make reports pictures`` started side by side on the
final layout.

================== ======== ==========================================
Stage              Time     Note
================== ======== ==========================================
Synthesis          94 s
Global placement   566 s    timing-driven
Repair             422 s
Clock tree         693 s    6 leaf delay buffers, leaves from 436.1 to
                            480.0 ps on estimates at SS
Global route       745 s    +0.1 ps at SS after repair
Detailed route     3,713 s  -6.8 ps at SS (``tst0_ready`` to the
                            output FIFO)
Final              203 s
ECO                2,084 s  620 cells to SLVT, no ``aclk`` trim, one
                            routed hold repair, no shift repair needed
================== ======== ==========================================

The owed-count path is gone from the worst paths at every stage, and the
tree is tighter than in ``release_1_4``: the ``clk`` registers lie at 385.0
to 427.2 ps at SS, ``aclk`` 18.9 ps ahead, port registers within 24.7 ps of
the mean. The flow's ECO read setup +0.4 ps at SS and hold +5.0 ps at FF.
Sign-off failed one item again::

   FAIL  slack        35 of 36 items passed, 352 s
         fail setup/func/SS: -0.00088 ns (at least 0), req_valid to
         u_cluster_cache.req_ready_q_reg/D; 1 of 24817 endpoints miss

The path is release 1.3's: the request queue's ready register behind the
``req_valid`` input. Its cause is common to both runs. The budgets of the
input ports count from the register nearest the mean ``clk`` arrival,
which lies on a lane tree (432.4 ps at SS here), while the registers that
capture ``req_valid``, ``l1_req_ready`` and ``l1_rsp_valid`` sit on the
ungated register tree, whose leaves arrive 28 to 39 ps before the mean
(``req_ready_q`` at 363.3 ps, ``owed_room_q`` in ``release_1_4`` at
374.9 ps). Release 1.3 had 20 ps of setup to spare on these paths; both new
placements have none. The flow reads them about 1.2 ps better than sign-off
(+0.4 against -0.9 ps here, +0.7 against -0.4 ps in ``release_1_4``), so its
ECO stage, which repairs setup only below 0 ps, leaves them. Three fixes
are open for the next run, none of them tried yet: bring those leaves up to
the mean at the tree stage, repair setup in the ECO stage to a margin of a
few picoseconds on the routed layout, or shorten the logic behind the
ready register as was done for the owed count.

What failed or went unchecked:

- Setup at SS in ``func`` misses by 0.9 ps (``signoff/pending``). Every
  other check of the sign-off run passed (``SIGNOFF FAIL hendaye_tcd (not
  signed off): 27 passed; failed: slack``), with hold +5.0 ps at FF in
  both modes, shift setup +2,047.7 ps at SS, 71,592 placed cells,
  97.83 mW as signed off, clock network 13.72 mW, IR drop 2.20%,
  ``clock_skew_ns`` 42.2 ps and port registers within 24.7 ps of the mean.
- ``make views check-views`` and ``make reports pictures``, started side
  by side, both stopped at once because they computed the stage stamps at
  the same moment (a missing ``1_synth.stamp``), and make deleted the
  build's ``1_synth.v``. ``make -o build/flow/11_eco.odb pictures
  reports`` then made the picture and the clock, hold, cell and SRAM clock
  reports, which are in ``runs/owed_select/``: the ``clk`` skew is 42.2 ps
  at SS on the rising edge (35.2 at TT, 33.7 at FF), ``aclk`` 18.8 ps
  ahead, and 2,405 hold buffers. The views of this layout were not built,
  and ``make signoff-checks``, ``make clock-sinks``, ``make clock-drive``
  and ``signoff run --release`` were not run on it. ``make checks-selftest``
  passed on its build, where the shift-clock case, with ``scan_en`` held at
  1 on the placed database, failed as it must with 8,262 untimed shift
  inputs.

Run repair_margin
-----------------

Run ``repair_margin`` took commit bb5a449, which repairs setup to a 10 ps
margin at placement, the tree stage and global route, and reused the
synthesis, floorplan and global placement of ``owed_select``, whose content
stamps are unchanged by that commit, on the same thread counts.

================== ==========================================
Stage              Result
================== ==========================================
Repair             +10.2 ps at SS
Clock tree         +9.9 ps at SS
Global route       -16.9 ps at SS after setup repair (``RSZ-0062``),
                   -20.2 ps after hold repair, on ``l1_req_ready`` to
                   ``u_cluster_cache.u_fill_engine.owed_q[9]``
================== ==========================================

The margin held through the tree stage and was lost at global route on the
owed count's path, the one that commit 47ce8f9 had shortened. Its capture
register sits at 413.4 ps on the global route's estimates, against the
reference register's 498.8 ps. Reading the synthesized netlist showed why:
ABC had merged ``l1_req_ready`` and ``l1_rsp_valid`` back into the owed
count's adder, 15 levels from ``l1_req_ready`` to ``owed_q``, so the select
of 47ce8f9 no longer stood at the end of the logic. ``req_valid`` reached
``req_ready_q`` through 10 levels. The run was in detailed routing when the
machine was restarted, which ended it; its layout was not finished and is
not signed off.

Run late_select
---------------

Commit 30c7e88 puts each late select into a module of its own,
``tcd_late_select``, which synthesis keeps apart until the logic is mapped
and flattens after, so that ABC cannot merge the late inputs back into the
logic that computes the selected values. It selects the request queue's
ready and count by the accept, the owed count and its room by the two L1
handshakes, and the outstanding count by the request handshake. On the
synthesized netlist with ideal clocks at SS the worst paths from the ports
read:

================== ======================== ========================
Input              Commit 47ce8f9           Commit 30c7e88
================== ======================== ========================
``req_valid``      11 levels, +157.4 ps     7 levels, +224.4 ps
``l1_req_ready``   15 levels, +82.1 ps      11 levels, +139.9 ps
``l1_rsp_valid``   14 levels, +95.4 ps      6 levels, +273.8 ps
================== ======================== ========================

Synthesis gives 65,054 cells against 64,718. yosys ``equiv_make``,
``equiv_simple`` and ``equiv_induct`` prove the cluster cache with its fill
engine equal to that of 47ce8f9 (10,060 cells proven); with the outstanding
select's two values swapped the same script leaves 9 cells unproven and
fails.

A first build of 30c7e88 from a clean clone with an empty ``build/`` read
+10.2 ps at SS after repair, +10.1 ps after the tree stage (2 leaf delay
buffers) and +9.5 ps at SS after global route, with hold at +10.0 ps at FF,
the ``clk`` leaves at 433.6 to 476.7 ps at SS on the global route's
estimates and the port registers within 21.8 ps of the mean. A machine
restart ended it during detailed routing, and its scratch folder was lost,
so the run was started again from a clean clone of 30c7e88 with an empty
``build/``.

The second build ran every stage from a clean clone of 30c7e88 with an
empty ``build/``, on 7 threads (detailed routing on 4), alone on the
machine but for a CI run of the project's test command beside detailed
routing:

================== ======== ==========================================
Stage              Time     Note
================== ======== ==========================================
Synthesis          70 s     64,903 cells
Floorplan, grid    27 s
Global placement   436 s    timing-driven
Repair             341 s    +10.2 ps at SS
Detailed placement 23 s
Clock tree         423 s    2 leaf delay buffers
Global route       466 s    +9.5 ps at SS, hold +10.0 ps at FF after
                            repair; shift hold +10.0 ps
Detailed route     2,738 s  +2.5 ps at SS, 0 violations
Final              149 s
ECO                1,157 s  316 cells to SLVT (+23.1 ps at SS), 3
                            ``aclk`` delay buffers to SLVT, no routed
                            repair in ``func``, one shift hold buffer
================== ======== ==========================================

The flow took 5,830 s (1 h 37 min) from synthesis to the ECO stage. Its
stages repeat the first build's figures wherever both reached them.

The first ``make signoff SIGNOFF_ARGS=--record RUN=late_select``, on
30c7e88, failed only on the pending row: every slack item passed, and
sign-off reports a pending row under which nothing fails. Commit 362b654
empties ``signoff/pending`` and changes no input of a stage or a view. On
it, in the same build, ``make signoff SIGNOFF_ARGS=--record
RUN=late_select`` ran ``signoff run`` (``SIGNOFF PASS hendaye_tcd: 28
passed``, 1,978 s), ``make signoff-checks`` (``SIGNOFF CHECKS PASS``) and
``make views check-views``, while ``signoff run signoff/hendaye_tcd.toml
--release`` ran beside it into its own folder (``SIGNOFF PASS hendaye_tcd:
29 passed``, with the record's 17 figures compared). ``make -o
build/flow/11_eco.odb reports pictures clock-drive clock-sinks`` ran on the
final layout during the first sign-off, and ``make clock-power
RUN=late_select`` after the second.

=========================================== =============== ================
Figure                                      owed_select     late_select
=========================================== =============== ================
Setup, SS / TT / FF (``func``)              -0.9 ps at SS   +24.1 / +134.9
                                                            / +188.9 ps
Hold, worst (FF, both modes)                +5.0 ps         +4.1 ps
Shift setup, SS                             +2,047.7 ps     +2,206.2 ps
Timed endpoints (sign-off)                  not recorded    63,668
``clk`` skew at SS, rising edge             42.2 ps         40.1 ps
Sign-off ``clock_skew_ns``                  42.2 ps         40.0 ps
Port registers against their mean (SS)      24.7 ps         18.7 ps
Hold buffers                                2,405           2,346
Placed cells                                71,592          71,815
Peak-load power as signed off               97.83 mW        97.75 mW
Clock network power                         13.72 mW        13.76 mW
IR drop at peak, VDD / VSS                  2.20% worst     2.03 / 2.04%
=========================================== =============== ================

The input paths that missed in ``owed_select`` now have margin. In
sign-off's endpoint table at SS (``timing/func/SS/sta.tsv``) the worst setup
path is inside the slot table (``stage_forward_q`` to ``stage_victim_q[11]``,
+24.1 ps), and the worst from inputs are ``tst0_ready`` to the output FIFO
head (+24.6 ps), ``req_valid`` to ``u_cluster_cache.busy`` (+25.0 ps) and
``l1_req_ready`` to the fill engine's ``request_cluster_q`` (+25.6 ps); the
ECO stage's swaps brought every path under 20 ps up to these. The shift session reaches every register
(``make check-shift-clocks``: 12,035 of 12,035 shift inputs timed, worst
hold 17.2 ps at SS).

Both sign-off runs drew the same mutants and caught 27 of 30 and 19 of 20
in control; the survivors are traced in *Surviving mutants*, section *Run
late_select*. The RTL comparison proves 38,850 of 38,851 compare points and
rests ``u_decoder.buffer_line[0]`` on 20,000 random cycles.

``make checks-selftest`` and ``make views-selftest RUN=late_select`` passed
on the same build (``CHECKS SELFTEST PASS``, ``VIEWS SELFTEST PASS``): each
check failed as it must on its bad input, among them the shift-clock case,
which with ``scan_en`` held at 1 left 8,256 shift inputs untimed. On a
checkout of the release commit e0e3a5d with this build, ``make eco`` reran
no stage. ``make views`` run there without ``RUN`` wrote the six SDC views
again, since the run name is a setting of those steps; with
``RUN=late_select`` on commit c8d5440 it reran no view. The SDC views name
the commit in their header, so the build's views now name a later commit
than the manifest in ``runs/``, which is that of the sign-off, at commit
362b654.

The bench was also run at two lanes on the RTL of this release: a scratch
copy of commit c8d5440 with ``LANES`` set to 2 in ``rtl/hendaye_tcd.sv``
(sign-off does not let the bench override the design's parameters), with
``signoff run --only lock,design,bench`` (``lock`` not applicable, since
the scratch copy stands outside the project's folder and so compared no
limits; ``design`` 14 of 14, ``bench`` 17 of 17 passed, every run reporting 2 lanes, among them ``core_reset``
with its owed-line cases). The two-lane design was not laid out or
checked for equivalence.
