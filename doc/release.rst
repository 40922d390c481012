Release notes
=============

Commits and runs
----------------

=========== ========= ==================================== ====================
Release     Commit    Sign-off runs                        Layout
=========== ========= ==================================== ====================
1.5         40e3317   ``owed_tags``, end to end            its own
1.4         e0e3a5d   ``late_select``, end to end          its own
1.3         3d7b400   ``release_1_3``, end to end          its own
1.2.1       549747e   ``release_1_2_1``, bench of d0394d7  release 1.1's
1.2         b8a7825   ``release_1_2``, bench of 6c0357e    release 1.1's
1.1         01ea368   ``release11_clean``, flow of         its own
                      460720e, end to end
1.0         081992f   ``release3``, and ``release_clean``  its own
                      end to end (commit 1fe911f)
=========== ========= ==================================== ====================

Every sign-off run above ends ``SIGNOFF PASS`` with the sign-off limits
compared. The end-to-end runs built every stage and the views from a clean
checkout with an empty ``build/``, at 7 threads (detailed routing on 4): 2 h
0 min for release 1.0 and 1 h 58 min for release 1.1, on a machine shared
by the two runs, and 2 h 16 min for release 1.3 (``make signoff``, views
included), followed by 26 min 35 s for ``signoff run --release``. Run
``release_1_3`` built commit d1d6727; the release commit adds only the
records of that run, the documents and the run name of ``make
clock-power``, none of them an input of a stage or a view. Release 1.0's
run rebuilt every database of ``release3`` byte for byte but the global route's (same guides, different bytes) and
repeated every figure but the mutants' control score (19 of 20 against 18).
Commit dab833f, after release 1.1, changed only the timing reports of the
route and final stages, and run ``release12_clean`` built it end to end with
the same route, final and ECO databases and figures. Commit e219f85 changed
the project's power check, and commits 6c0357e and d0394d7 the testbench, its
cases and the interface chapter, none of them a stage input. Commit 8680a05,
after release 1.2.1, put the bench's repeated tester and L1 set-up into two
tasks; in run ``bench_tasks`` every bench log equals ``arb_default``'s but
for wall times and the line of ``$finish``, and coverage and the mutant
scores are those of the sign-off runs. CI passed on clean clones of 549747e
(8 min 16 s) and 8680a05 (8 min 43 s) with an empty home folder. Run
``late_select`` built commit 30c7e88 from synthesis to the ECO stage in
1 h 37 min, and signed it off on commit 362b654, which only empties
``signoff/pending``; release 1.4's commit adds the records of that run and
the documents, none of them an input of a stage or a view. CI passed on
a clean clone of cbfa705, which names that commit, in 11 min 6 s with an
empty home folder. Run ``owed_tags`` built commit fe3ba99 from synthesis
to the ECO stage in 1 h 57 min and signed it off on commit 87423d7, which
changes the bench, the documents, the checks' self-test and
``signoff/pending``, none of them an input of a stage or a view; release
1.5's commit 40e3317 adds the records of that run and the documents. CI
passed on a clean clone of 40e3317 in 11 min 26 s with an empty home
folder.

Release 1.5
-----------

Release 1.5 repairs two faults of release 1.4's record of the L1 lines that
the block is owed, in one change of the cache, laid out anew by the flow
from a clean checkout in the frozen outline:

- After a power-up with the two resets applied apart, which the integration
  notes allow, the block could hang: the owed-line counts kept their
  power-up values, so the block dropped its own lines as old ones or held
  ``l1_req_valid`` at 0. The record is still cleared by the two resets
  together, and it is now forgotten after 1,024 cycles without an answer,
  so a record left by a random start costs time only. ``+test=reset_apart`` powers up
  from a random start with the resets apart, in both orders.
- A response that answered no line request lowered the count of owed
  lines, so after a core reset one old line too few was dropped and could
  land in a new fill of a cluster that changed in memory. The fill engine
  now keeps the list positions of the oldest line expected and the next
  line to request, and a response answers the oldest old line only if it
  carries that line's address, read from the miss list and the slot tags.
  ``+test=core_reset`` sends such a response before and after the reset.

One behaviour at the ports changes. After a core reset, ``req_ready``
stays 0 until the L1 has answered every line that it owed at the reset, or
until 1,024 cycles pass without such an answer, so that no slot is
allocated and no miss is listed while the tags and the list still give the
old lines' addresses (Interface, sections *Cluster request* and *L1
request and response*). After a power-up with the resets apart it can stay
0 for up to 1,024 cycles. The count of up to 1,023 owed lines is gone: the
block owes at most 256.

The first layouts of the repair kept a 400-bit history of the misses'
clusters. Its cells made the die 2.1% larger than the frozen outline at
47% starting utilization (run ``owed_record``), against the die-area goal.
Without it the netlist starts at 47.1% in the frozen outline, which the
floorplan now keeps (``CORE_SIZE`` in ``flow/config.mk``). The clock tree's
leaf step pads early leaves on their routed equivalent, and the ECO
stage's slew swap reads driver outputs too; both came from the earlier
layouts of the repair (run records *Run owed_record_wide* and *Run
owed_record*).

Run ``owed_tags`` built it from a clean checkout with an empty ``build/``:
``make signoff SIGNOFF_ARGS=--record RUN=owed_tags`` ends ``SIGNOFF
PASS``, ``SIGNOFF CHECKS PASS`` and ``CHECK VIEWS PASS``, and ``signoff run
signoff/hendaye_tcd.toml --release`` on the same build ends ``SIGNOFF
PASS`` (run record *Run owed_tags*). The README names the commit of the
release.

=========================================== ===============================
Figure                                      Release 1.5 (release 1.4)
=========================================== ===============================
``clk`` skew, ``func``, SS / TT / FF        36.4 / 33.3 / 35.8 ps (40.1 /
                                            36.4 / 39.2)
``scan_clk`` skew, ``shift``, SS / TT / FF  36.4 / 33.3 / 35.8 ps (40.1 /
                                            36.4 / 39.2)
``clk`` insertion at SS, min to max (mean)  374.0 to 410.4 (393.7) ps
                                            (374.1 to 414.2, 394.0)
``aclk`` mean against ``clk`` at SS         20.4 ps before (18.9 before)
Hold buffers, area                          2,386, 237.7 um2 (2,346,
                                            235.1 um2)
Placed cells                                72,866 (71,815)
Scan flops, timed endpoints in sign-off     12,041, 63,715 (12,032,
                                            63,668)
Clock network power at peak load            13.89 mW (13.76)
Peak-load power, SRAMs as specified         67.30 mW (67.19)
Peak-load power as signed off               97.87 mW (97.75)
Setup slack, SS / TT / FF (``func``)        +20.5 / +141.0 / +194.6 ps
                                            (+24.1 / +134.9 / +188.9)
Hold slack, worst (FF, both modes)          +4.4 ps (+4.1)
Shift setup at SS                           +2,193 ps (+2,206)
Port registers against their mean (SS)      18.7 ps (18.7), limit 45.5 ps
Clock-pin slew, SS / TT                     48.6 / 38.9 ps (48.4 / 38.7),
                                            limit 60 ps at TT
Static IR drop at peak, VDD / VSS           2.03% / 2.08% (2.03% / 2.04%)
Starting utilization, die                   47.1%, 33,259 um2 (46.8%,
                                            33,259 um2)
SLVT cells                                  858 (749)
Mutants, default draw                       28 of 30, 19 of 20 (27 of 30,
                                            19 of 20)
=========================================== ===============================

Release 1.4
-----------

Release 1.4 repairs two faults of release 1.3 in one change of the block,
laid out anew by the flow from a clean checkout:

- L1 lines that were in flight across a core reset are dropped whatever
  their address. The fill engine counts the line requests that the L1 has
  accepted and not answered through a core reset and drops that many
  responses after it; a core reset together with an AXI reset clears the
  count, and requests wait while 1,023 lines are owed (Interface, section
  *L1 request and response*; Specification, section *Resets*).
  ``+test=core_reset`` checks ten clusters whose contents change in memory
  and are requested again across a reset, with and without an L1 error on
  an old line, and the 1,023-line limit; it fails on release 1.3's RTL.
- The ``shift`` constraints leave ``scan_en`` free, so that sign-off's
  shift session gives the registers behind the clock gates their clock and
  times the scan input of every scan flop. ``make check-shift-clocks``, one
  of ``make signoff-checks``, requires it and fails with ``scan_en`` held
  at 1. The shift views are built from these constraints.

The paths that the owed count added, and the input paths that the new
placement left without margin, are closed by three changes that move no
function: the fill engine and the request queue compute each next count
ahead and let the late handshakes select it, in a module that synthesis
keeps apart until the logic is mapped (proved equivalent with yosys), and
the repairs before routing work to a 10 ps setup margin.

Run ``late_select`` built it from a clean checkout with an empty
``build/``: ``make signoff SIGNOFF_ARGS=--record RUN=late_select`` ends
``SIGNOFF PASS``, ``SIGNOFF CHECKS PASS`` and ``CHECK VIEWS PASS``, and
``signoff run signoff/hendaye_tcd.toml --release`` on the same build ends
``SIGNOFF PASS`` (run record *Run late_select*). The runs ``release_1_4``
and ``owed_select`` before it laid out the repair with less of this work
and missed setup at SS by 0.4 and 0.9 ps; run ``repair_margin`` was
stopped in detailed routing. The README names the commit of the release.

=========================================== ===============================
Figure                                      Release 1.4 (release 1.3)
=========================================== ===============================
``clk`` skew, ``func``, SS / TT / FF        40.1 / 36.4 / 39.2 ps (38.3 /
                                            38.4 / 39.0)
``scan_clk`` skew, ``shift``, SS / TT / FF  40.1 / 36.4 / 39.2 ps (38.3 /
                                            38.4 / 39.0)
``clk`` insertion at SS, min to max (mean)  374.1 to 414.2 (394.0) ps
                                            (376.2 to 414.6, 392.9)
``aclk`` mean against ``clk`` at SS         18.9 ps before (19.5 before)
Hold buffers, area                          2,346, 235.1 um2 (2,215,
                                            222.0 um2)
Placed cells                                71,815 (71,502)
Scan flops, timed endpoints in sign-off     12,032, 63,668 (12,008,
                                            51,540)
Clock network power at peak load            13.76 mW (14.11)
Peak-load power, SRAMs as specified         67.19 mW (67.31)
Peak-load power as signed off               97.75 mW (97.87)
Setup slack, SS / TT / FF (``func``)        +24.1 / +134.9 / +188.9 ps
                                            (+20.4 / +139.5 / +198.2)
Hold slack, worst (FF, both modes)          +4.1 ps (+2.5)
Shift setup at SS                           +2,206 ps (+2,304)
Port registers against their mean (SS)      18.7 ps (18.4), limit 45.5 ps
Clock-pin slew, SS / TT                     48.4 / 38.7 ps (49.3 / 39.6),
                                            limit 60 ps at TT
Static IR drop at peak, VDD / VSS           2.03% / 2.04% (2.03% / 2.17%)
SLVT cells                                  749 (836)
Mutants, default draw                       27 of 30, 19 of 20 (27 of 30,
                                            18 of 20)
=========================================== ===============================

Release 1.3
-----------

Release 1.3 takes back the power and area that release 1.1's clock tree and
hold repair cost, with the same RTL, constraints, floorplan, grid, pins and
cell placement, and the testbench of release 1.2.1, locked. The clock tree,
the scan order, the hold repair, the routing and the views are new
(``runs/clock_recovery.rst`` gives the causes and the fixes):

- The clock tree's early leaves get delay buffers at the tree stage, so
  that every ``clk`` leaf arrives within a 44 ps window on estimates at SS;
  an SRAM's own buffer is brought only just into it, so that the SRAM stays
  a little before the registers that send to it.
- The scan chains are put in clock-tree order once the tree is built, each
  keeping its first and last flop and its lockup latch.
- Hold is repaired with the platform's hold cells (``HB1xp67`` to
  ``HB4xp67``), chosen by delay per area, and then with plain buffers where
  the hold cells' delay at SS would break setup.
- The ``aclk`` tree runs ahead of ``clk`` (``ACLK_LEAD``), and the ECO stage
  trims that advance on the extracted layout to ``ACLK_ECO_ADVANCE``
  (18 ps) by swapping its delay buffers to SLVT, which keeps the ``aclk``
  registers inside the core's spread in ``shift``.
- The hand-off views rebuild by content, as the flow's stages do.

Run ``release_1_3`` built it end to end from a clean checkout with an empty
``build/``: ``make signoff SIGNOFF_ARGS=--record`` ends ``SIGNOFF PASS``,
``SIGNOFF CHECKS PASS`` and ``CHECK VIEWS PASS``, and ``signoff run
signoff/hendaye_tcd.toml --release`` on the same build ends ``SIGNOFF
PASS`` (run record *Run release_1_3*). The README names the commit of the
release.

=========================================== ===============================
Figure                                      Release 1.3 (release 1.1)
=========================================== ===============================
``clk`` skew, ``func``, SS / TT / FF        38.3 / 38.4 / 39.0 ps (84.1 /
                                            69.8 / 61.5)
``scan_clk`` skew, ``shift``, SS / TT / FF  38.3 / 38.4 / 39.0 ps (99.4 /
                                            69.8 / 61.5)
``clk`` insertion at SS, min to max (mean)  376.2 to 414.6 (392.9) ps
                                            (333.7 to 417.9, 391.4)
``aclk`` mean against ``clk`` at SS         19.5 ps before (14.8 after)
Hold buffers, area                          2,215, 222.0 um2 (5,574,
                                            406.3 um2)
Placed cells                                71,502 (74,747)
Clock network power at peak load            14.11 mW (13.93)
Peak-load power, SRAMs as specified         67.31 mW (68.02)
Peak-load power as signed off               97.87 mW (98.57)
Setup slack, SS / TT / FF (``func``)        +20.4 / +139.5 / +198.2 ps
                                            (+16.5 / +122.5 / +176.4)
Hold slack, worst (FF, both modes)          +2.5 ps (+4.2)
Port registers against their mean (SS)      18.4 ps (16.6), limit 45.5 ps
Clock-pin slew, SS / TT                     49.3 / 39.6 ps (49.2 / 46.2),
                                            limit 60 ps at TT
Static IR drop at peak, VDD / VSS           2.03% / 2.17% (2.03% / 2.18%)
SLVT cells                                  836 (967)
=========================================== ===============================

Release 1.2.1
-------------

Release 1.2.1 is release 1.2 with the cache port's arbitration tested. The
RTL, flow and layout are release 1.1's. It was signed off on that layout
with the new testbench: ``signoff run signoff/hendaye_tcd.toml --release``
(run ``release_1_2_1``) ends ``SIGNOFF PASS``, and the project's own checks
pass. The README names the commit of the release.

- The interface states the round robin's order of units at the cache port
  and, in its *Latency* section, two cases on fixed clusters P to T where
  the lane's aligner and decoder reads meet: one served to the aligner,
  one to the decoder. ``+test=review_cases +part=arbitration`` checks both
  (case class 15, 155 generated cases). The two arbiter mutants that
  release 1.2 left alive are caught.
- The interface states that an L1 response that arrives while no fill
  expects a line is dropped and counted in ``L1_DROPPED``, which the
  counter carry test of release 1.2 relies on.

=========================================== ===============================
Figure                                      Release 1.2.1
=========================================== ===============================
Mutants, default draw                       27 of 30, 18 of 20 (19 of 20
                                            without the bit-28 carry)
Mutants, second draw (``--seed 2``)         29 of 30, 17 of 20
Coverage                                    99.6% lines, 99.3% branches
=========================================== ===============================

Every other figure is release 1.2's.

Release 1.2
-----------

Release 1.2 has the RTL, flow and layout of release 1.1, and a better
testbench and power split. It was signed off on release 1.1's layout with
the new testbench: ``signoff run signoff/hendaye_tcd.toml --release``
(run ``release_1_2``) ends ``SIGNOFF PASS``, and the project's own checks
pass.
The README names the commit of the release.

- The peak-load power split counts the SRAMs as the specification does, at
  4 mW for each ``fakeram_256x128`` and 2 mW for each ``fakeregfile_128x64``
  accessed in every cycle: 68.02 mW, of which the SRAMs take 22.00 mW. The
  sign-off total of 98.57 mW adds those figures to the SRAM views' own
  power, which already charges every clock edge, so it counts the SRAM load
  twice. The grid is signed at that higher load, so its drops are
  conservative by 30.56 mW of load at the macros (*Integration notes*,
  section *Peak-load power and IR drop*). ``make signoff-checks`` prints
  both splits and each macro's share.
- The testbench checks coordinates whose sum is exactly 0 at ordinary
  scales (``+test=review_cases +part=zero``) and reads ``L1_ERRORS`` and
  ``L1_DROPPED`` around their carry at 65,536 (``+test=l1_errors``). Every
  survivor of the default draw and of a second draw was run beside the RTL
  and traced to its cause (run record *Surviving mutants*).

=========================================== ===============================
Figure                                      Release 1.2
=========================================== ===============================
Peak-load power, SRAMs as specified         68.02 mW (cells 38.62, SRAMs
                                            22.00, passing bus 7.39)
Peak-load power as signed off               98.57 mW (SRAMs 52.56)
Mutants, default draw                       26 of 30, 18 of 20
Mutants, second draw (``--seed 2``)         28 of 30, 17 of 20
=========================================== ===============================

Every other figure is release 1.1's.

Release 1.1
-----------

Release 1.1 is release 1.0 with one change to the flow: the ECO stage reads
the extracted wires before the constraints. The constraints place each
input's budget at the register whose clock arrival is nearest the mean, and
pick that register when they are read; picked on estimated wires, it was
16 ps early at SS, and the ECO stage read the input paths that much better
than sign-off. With the new order the stage reads the worst setup within
0.2 ps of sign-off and swaps the input paths under its 20 ps margin too
(538 cells to SLVT, against 391). The RTL, constraints, floorplan, tree,
routing and views are otherwise those of release 1.0, and the stages before
the ECO stage build the same databases byte for byte, the global route
database aside (its bytes vary between runs; its guides do not). The README names the
commit of the release.

Run ``release11_clean`` built release 1.1 end to end from a clean checkout
of its flow (commit 460720e) with an empty ``build/``, with ``make signoff``
and ``make views`` at 7 threads (detailed routing on 4), in 1 h 58 min. It
ends ``SIGNOFF PASS`` in both modes, and the project's own checks, the
views' checks and both self-tests pass on the same layout (run record
*Release runs*). Its views are listed in ``runs/release_manifest.csv``.

=========================================== ===============================
Figure                                      Release 1.1
=========================================== ===============================
Setup slack, SS / TT / FF (``func``)        +16.5 / +122.5 / +176.4 ps
SLVT share                                  1.3% (967 cells)
Mutants, control                            26 of 30, 19 of 20
=========================================== ===============================

Every other figure is release 1.0's, in the table below, to the recorded
digit.

Release 1.0
-----------

Release 1.0 is the Hendaye-TCD block signed off at its targets, with the
views that chip integration needs. The RTL is that of the RTL freeze
(commit 6002aa4), with one decode lane. The README names the commit of the
release. ``signoff run signoff/hendaye_tcd.toml`` on its layout (run
``release3``) ends ``SIGNOFF PASS`` in both modes, and the project's own
checks and the views' checks pass on the same layout.

The layout was built in three runs, each from a clean clone at 7 threads
(detailed routing on 4): stages 1 to 6 by run ``release`` (commit 29446e6),
stages 7 to 10 by run ``release2`` (20bb352) and the ECO stage and sign-off
by run ``release3`` (8f10e2f). Every stage's content stamp in those runs is
the one that the release commit computes. Run ``release_clean`` then ran
``make signoff`` and ``make views`` end to end from a clean checkout of
commit 1fe911f, whose flow is the release commit's, in 2 h 0 min: it
rebuilt every database of ``release3`` byte for byte (the global route
database aside, 16 bytes longer with the same guides), ended ``SIGNOFF
PASS`` with every figure of ``release3``, and built the same LEF, netlists
and Liberty models (run record *Release runs*).

The release contains:

- the RTL, its testbench, the reference model and the generated cases;
- the constraints of the ``func`` and ``shift`` modes;
- the flow from synthesis to the filled GDS, with the ECO stage, and its
  settings (``Makefile``, ``flow/``);
- the sign-off configuration and limits (``signoff/``), and the project's own
  checks (``make signoff-checks``, ``make check-views``);
- the hand-off views that ``make views`` builds (*Integration notes*, section
  *Views*), listed with their sizes and checksums in
  ``runs/release_manifest.csv``;
- the specification and these notes (``doc/``), and the records of the runs
  that decided the design (``runs/``).

Figures
-------

Run ``release3`` (``runs/release.rst``), repeated by ``release_clean``.
Figures that rest on the SRAMs' typical-only views are estimates.

=========================================== ===============================
Figure                                      Release 1.0
=========================================== ===============================
Setup slack, SS / TT / FF (``func``)        +11.3 / +121.5 / +176.0 ps
Hold slack, worst (FF, both modes)          +4.2 ps
``shift`` setup slack, SS                   +2,350 ps
Clock-pin slew at TT, worst                 46.2 ps (limit 60 ps)
Port skew, clock skew (``func``, SS)        16.6 ps (limit 45.5 ps), 68.4 ps
``aclk`` against ``clk`` insertion, SS      14.7 ps (limit 30 ps)
Static IR drop at peak, VDD / VSS           2.03% / 2.18% (limit 2.4%)
Static IR drop at 1.25 x peak, VDD / VSS    2.54% / 2.72% (limit 3%)
Peak-load power as signed off               98.57 mW (cells 38.62, SRAMs
                                            52.56, passing bus 7.39)
Die, utilization                            215.352 x 154.440 um, 52.2%
Placed cells, hold buffers                  74,747, 5,574
SLVT share                                  1.1%
DRC, LVS, router violations                 clean, clean, 0
Coverage, mutants                           99.6% / 99.3%, 26 of 30
=========================================== ===============================

Open items
----------

``signoff/pending`` is empty for every release. Release 1.4 meets each of
its targets; what it leaves open:

- The flow reads input paths about 1 ps better than sign-off, and the ECO
  stage's routed repair works only below 0 ps, so a layout with less
  setup margin than release 1.4's +24.1 ps could pass the flow and miss
  sign-off, as runs ``release_1_4`` and ``owed_select`` did.
- The registers behind the request and L1 inputs sit on the ungated
  register tree, earlier than the mean ``clk`` arrival that the input
  budgets count from; the tree was not changed for them.
- The write path into the cache SRAMs holds a third of the hold buffers
  (758 of 2,346), against the SRAMs' 50 ps hold time, and the report of
  hold buffers by group leaves 320 of them on no functional path, since
  its search stops at eight paths to an endpoint.
- The ECO stage took 19 min, against 4 in release 1.1, most of it in the
  incremental route of its shift hold repair.

In releases 1.0 and 1.1, the route and
final stages read the constraints before the SPEF, so the input paths of
their timing reports read up to 16 ps better than sign-off; their
databases do not depend on it. Commit dab833f, after release 1.1, reads
them in sign-off's order, and run ``release12_clean`` built it end to end
with release 1.1's databases and figures.

Known limits
------------

- Release 1.4 can hang after a power-up with the two resets applied apart,
  which the integration notes allow: its count of owed L1 lines keeps its
  power-up value. Apply both resets together at power-up, and reset the L1
  with them. A response that answers no line request also lowers that
  count, so after a core reset one line owed from before it can land in a
  new fill of a cluster that changed in memory. Release 1.5 repairs both.
- From release 1.5 the block forgets the lines owed at a core reset when
  1,024 cycles pass without an answer to one of them, so the L1 must
  answer them with no such gap, and ``req_ready`` stays 0 after a core
  reset until they are answered (Interface, section *L1 request and
  response*).
- One decode lane gives the block one triangle per cycle. A second lane is a
  change of ``LANES`` and a new layout.
- The SRAMs are the kit's ``fakeram_256x128`` and ``fakeregfile_128x64``, with
  a typical Liberty view only. Their timing at SS and FF carries a 10% derate,
  and their power is the specification's count (the sign-off total adds it
  to the views' own figure). Every figure that rests on them is an estimate.
- A kit flop clocked ahead of the block's tree does not meet hold at the
  scan inputs in ``shift`` (4.6 ps short at SS in the views' check wrapper
  of release 1.5). Clock the scan inputs' drivers at the block's insertion
  delay or add delay there (*Integration notes*, section *Port budgets*).
- The timing models are characterized with ideal inputs and no output load,
  and their clock-to-output arcs carry no derate (*Integration notes*,
  section *Views*).
- The power grid is signed off for the bump plan of *Integration notes*,
  section *Power grid*, and one placement of the block on it.
- The mutants' control score moves between sign-off runs: 18 and 19 of 20
  (bar 14) on release 1.3's RTL, 19 of 20 in both runs of release 1.4 and
  of release 1.5. Sign-off's default draw holds a different control list in
  different runs of the same sources, and one of them holds a counter bit
  that only 2^28 events reach. The bench repeats exactly.
- Detailed routing runs on 4 threads, because on 7 it outgrew the build
  machine's 47 GB while it cleared the last M3 markers at the grid's via
  stacks.
