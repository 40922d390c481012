Clock tree and hold repair: causes and fixes
============================================

This record reads the clock tree and the hold buffers of release 1.1's
final layout (the layout of run ``release11_clean``, read again from the
build of run ``release_1_2_1``, which signed off that same layout), finds
where each part of the skew and each group of hold buffers comes from, and
gives the fixes that the flow now makes. Times are at SS in the functional
mode unless a corner is named, read on the extracted layout one corner a
session, as ``scripts/report_clocks.tcl`` reads them. ``make clock-sinks``
writes every clock pin's arrival with its path through the tree
(``scripts/report_clock_sinks.tcl``) and traces every hold buffer to its
source and loads (``scripts/trace_hold.tcl``); the tables below come from
it.

Where the skew comes from
-------------------------

The core clock leaves its mux through three subtrees: the free-running
registers, the lane behind its clock gate, and the cluster cache behind its
own. The tree builder builds each from its own root and then balances the
three by delay buffers above the gates. Read at every register and SRAM
clock pin, the subtrees spread as follows.

=========================  ======  ==============  ==============
Subtree                    Pins    Earliest (ps)   Latest (ps)
=========================  ======  ==============  ==============
Free-running registers     3,826   374.9           403.0
Lane registers             7,633   369.7           405.4
Lane register files        3       379.2           387.0
Cache registers            512     364.7           417.9
Cache SRAMs, banks 0, 1    2       388.8           389.7
Cache SRAMs, banks 2, 3    2       333.7           334.2
=========================  ======  ==============  ==============

Without the cache, the tree spreads over 35.7 ps. The 84.1 ps come from
the cache in two ways.

* Banks 2 and 3 are clocked 55 ps before the registers' mean. Each SRAM
  has its own clock buffer, fed two tree levels above the leaf of its
  nearest register. For these two banks that reaches the root of the cache
  tree (``clkbuf_0_clk_cache``), so their clock skips two levels of
  buffers.
* The cache's registers lie in a long column beside its four SRAMs, and
  the leaf nets of one branch (``clkbuf_3_7__f_clk_cache``, 60 registers)
  are long. Its buffer and its leaf buffers take 46 to 47 ps each on
  placement estimates, against 27 to 29 ps for a leaf of the free-running
  tree with the same load::

      8   20.0   46.8 1312.6 ^ clkbuf_3_7__f_clk_cache/Y (BUFx24_ASAP7_75t_L)
     10    7.6   46.2 1358.8 ^ clkbuf_leaf_20_clk_cache/Y (BUFx8_ASAP7_75t_L)
     ...
      8   13.3   26.9 1285.6 ^ clkbuf_5_24__f_clk_core_regs/Y (BUFx24_ASAP7_75t_L)
     10    5.6   28.6 1314.2 ^ clkbuf_leaf_267_clk_core_regs/Y (BUFx8_ASAP7_75t_L)

  These leaves are the latest of the block (416.1 to 417.6 ps), and one
  other cache branch is the earliest register leaf (364.7 ps).

The tree stage's estimates predict the routed arrivals well: over the
1,223 leaves that both databases share, the routed mean arrival of a leaf
is 0.752 times its estimate plus 49.5 ps, with a residual of 3.7 ps (one
standard deviation) and 13.5 ps at most. A skew found at the tree stage
therefore shrinks by a quarter once routed, and can be judged there.

In shift mode the scan clock reaches both muxes from its own port, and the
41 ``aclk`` registers are then 26 ps later against the core registers than
they are in the functional mode (475.7 against 434.9 ps means, where the
functional mode reads 406.2 against 391.4). The ``aclk`` tree is set at the
tree stage 40 ps before the core tree's mean, on estimates. Routed, the core
tree read 63 ps faster than its estimate and the ``aclk`` tree only 7 ps,
so ``aclk`` ends 15 ps after the core clock, and in shift mode 41 ps after
it. That makes the shift skew of 99.4 ps together with the cache.

Where the hold buffers come from
--------------------------------

Every hold buffer of release 1.1 is the same cell, ``BUFx2_ASAP7_75t_R``,
which gives 12 to 17 ps at FF. Traced from each buffer to the cells it
drives and back to its source:

=====================================  =======  ==================================================
Path                                   Buffers  Cause of the hold requirement
=====================================  =======  ==================================================
Scan hop, flop to flop                 1,475    hop between leaves far apart in the tree
Passing bus inputs, ``pass_in``        1,076    input delay at the reference register's early
                                                arrival, capture at the late one
L1 data and address inputs, on both    1,243    the same
sides of the port buffer
Register to SRAM inputs, both mux      1,604    50 ps SRAM hold time against one clock-to-Q and
legs and after the mux                          two gates
Scan ports, AXI, reset, other          176
=====================================  =======  ==================================================

*Inputs.* The constraints count each input's budget from the register
nearest the mean arrival, so the launch is that register's early clock
(derated by 0.95) and the capture is the receiving register's late clock
(1.05). The two clock paths share only the port and the mux, so the derate
alone costs 23 ps at FF and 39 ps at SS, and the receiving register's own
offset from the mean comes on top. A ``pass_in`` bit at FF::

    212.3   input external delay (reference register's clock, early)
    220.5 v pass_in[5] (in)
    236.4 v hold28876/Y (BUFx2_ASAP7_75t_R)
    249.6 v hold27514/Y (BUFx2_ASAP7_75t_R)
    270.8 v input16643/Y (BUFx2_ASAP7_75t_L)
    278.1   data arrival time
    240.0 ^ u_pass_pipe.pass_middle[5]_reg/CLK (capture, late)
    249.9   data required time (uncertainty 8.0, library hold 1.9)

The path keeps 28.2 ps of slack at FF with its two buffers.

*Scan hops.* The chains are stitched by location at global placement,
before the tree exists. Of the 11,935 hops between core-clock flops, 6,010
change leaf, and a hop between two branches that part near the root pays
the derate on both uncommon paths and their skew.

*SRAM inputs.* The SRAM views, typical ones only, give a hold time of
50 ps at every corner. A write-data bit comes from one of two skid
registers through a NAND2 and an OA21, and the repair placed its buffers on
both legs, so each bit carries two to four. The report of hold buffers by
group took one path to each endpoint, so the second leg's buffers appeared
as "on no functional path" (606). It now takes up to eight, and on the same
layout it puts 1,610 buffers in the register-to-SRAM group and 15 on no
functional path.

Fixes
-----

Each fix follows one of the causes above and was judged at the tree stage
or the global route before routing (runs ``x2``, ``x4`` and the tree-stage
trials, all from release 1.1's placement, which the new flow rebuilds byte
for byte).

* *Hold cell.* Hold repair uses the platform's hold cells (``HB1xp67`` to
  ``HB4xp67``, RVT), which the platform bars with every ``*xp*`` cell. At
  FF, ``HB4xp67_ASAP7_75t_R`` gives 34 ps for 0.102 um2, about twice the
  delay per area of ``BUFx2_ASAP7_75t_R`` (13 ps for 0.073 um2), and the
  repair picks its cell by delay per area. The cell takes about 80 ps at
  SS, so a second repair with the plain buffers follows for paths with
  less setup room than that. In ``clock_run`` 2,076 of the 2,215 hold
  buffers are ``HB4xp67_ASAP7_75t_R`` and 139 are ``BUFx2_ASAP7_75t_R``.
* *Scan order.* Once the tree is built, the flops of each chain's ``clk``
  run are put in tree order: every branch is walked once, in the order in
  which the location stitch first reached it, and the branch of the chain's
  last flop comes last, so each chain keeps its first and last flop and its
  lockup latch. Hops between leaves fell from 6,010 to 2,149, and the scan
  wire grew from 26.4 to 40.5 mm at the global route (of some 600 mm).
* *Leaf window.* Every leaf of the ``clk`` tree more than ``LEAF_WINDOW``
  (44 ps) before the latest leaf at SS, on estimates, gets up to three
  delay buffers (``BUFx2`` or ``BUFx4``, chosen for the gap to the window's
  middle); an SRAM's own buffer is brought only just into the window, so it
  stays a little before its senders. 57 leaves were early in the first
  round, and 62 delay buffers went in (runs ``clock_run`` and
  ``release_1_3``). The SRAM banks 2 and 3 are among them.
* *aclk.* ``ACLK_LEAD`` is 68 ps, from the routed offsets above, for
  ``aclk`` about 12 ps before ``clk`` in the functional mode and about as
  much after it in shift. Run ``clock_run`` read 8.0 ps before and 28.9 ps
  after, so the ECO stage now trims the advance to ``ACLK_ECO_ADVANCE`` (18 ps)
  by swapping ``aclk`` delay buffers to SLVT, which moves no cell and no
  wire (section *Shift skew* below).

What was tried and dropped
--------------------------

The seven latest leaves (the cache branch under ``clkbuf_3_7__f_clk_cache``)
stay where the tree builder put them. Four attempts to bring them forward
on estimates failed, so the window is set from them. The first two used a
32 ps window placed where most clock pins lie, after which 24 leaves were
late; the last two took as late the seven leaves above the 99th percentile
of the clock pins.

* Upsizing the late leaves' drivers, and their parents once the drivers
  were the largest, left 19 of 24 late leaves late and the latest clock
  pin at 492 ps, since each upsized buffer loads its parent's long net
  more.
* Moving a late leaf's driver up one level, onto its parent's input net,
  loaded that net with the long wire, and 101 leaves were late after it
  against 24 before.
* Splitting the parent's net in two, the far half on a copy of the parent
  placed among its loads and fed from the parent's input, left five of the
  seven late, and the latest leaf at 494 ps once the slew repair had run.
* Moving the parent to the middle of its loads
  (``clkbuf_3_7__f_clk_cache`` from x = 80.4 to 44.6 um) changed the late
  leaves by less than 1.5 ps: the wire that the move shortens below the
  buffer is added above it.

A first rule that delayed leaves one buffer a round against the latest
leaf overshot (a ``BUFx4`` adds 25 ps on estimates, a ``BUFx2`` 18 ps) and
put 1,076 buffers into the tree (run ``x2``); the rule above chooses the
cells for the gap.

Runs
----

All runs used 7 threads (detailed routing on 4) from a clean clone with an
empty ``build/``, except ``aclk_trim``, which reran the ECO stage and
sign-off on the databases of ``clock_run``.

================ ========= ================================================
Run              Commit    What it ran
================ ========= ================================================
``clock_trial``  a5820e4   ``make signoff``; the leaf rule built only the
                           first cell of each delay chain (60 of 68 buffers)
``clock_run``    0d8590b   ``make signoff SIGNOFF_ARGS=--record``, ``make
                           reports``, ``make pictures``, ``make clock-power``
``aclk_trim``    d850b31   the ECO stage again and ``make signoff``
``clock_clean``  d850b31   ``make signoff``, stopped in sign-off
``release_1_3``  d1d6727   ``make signoff SIGNOFF_ARGS=--record``, ``signoff
                           run --release``, ``make reports pictures
                           clock-drive clock-sinks``, ``make clock-power``
================ ========= ================================================

``clock_trial`` and ``clock_run`` end ``SIGNOFF PASS`` (28 passed, the
limits compared) and ``SIGNOFF CHECKS PASS``, and ``clock_run``'s views
pass ``make check-views``; its ``make signoff`` took 2 h 14 min.
``clock_run`` rebuilt release 1.1's placement byte for byte (the ``6_place`` database has the
same checksum) and its flow took 1 h 36 min to the ECO stage's end, against
1 h 17 min for ``release11_clean``. Detailed routing took 43 min and the ECO
stage 24 min, against 41 and 4: the ECO stage's incremental route had 12
violations to clear after its pin access.

The reports of ``clock_run`` are in ``runs/clock_run/`` (clock skew per
mode and corner, hold buffers by group, cells by stage, SRAM clocks, clock
power with release 1.2.1's beside it, and the layout by unit), and the
clock report of ``aclk_trim`` in ``runs/aclk_trim/``. The reports of
``release_1_3``, the release, are in ``runs/`` itself (``clocks.csv``,
``hold_groups.csv``, ``cells.csv``, ``sram_clocks.csv``,
``clock_power.csv``, ``clock_drive.csv`` and the layout pictures); its
ECO database is ``aclk_trim``'s byte for byte, and the clock, hold, cell,
SRAM clock and clock-drive reports and the pictures of the two builds are
the same files. The layout of
``clock_run`` has release 1.1's placement, so its picture differs from
``runs/layout_units.png`` only in the tree and the hold cells.

Before and after
----------------

Release 1.1 is run ``release11_clean`` (its hold groups as the new
``scripts/report_hold.tcl`` reads them, on the same layout). Release 1.3 is
run ``release_1_3``, the clean build of the release (``runs/release.rst``,
section *Run release_1_3*). Skew is the spread of the rising-edge arrival
over every register and SRAM clock pin of the clock, from
``scripts/report_clocks.tcl``, one corner a session; insertion is given as
min to max (mean), in ps.

=============================================== ======================== ========================
Figure                                          Release 1.1              Release 1.3
=============================================== ======================== ========================
``clk`` skew, ``func``, SS / TT / FF            84.1 / 69.8 / 61.5 ps    38.3 / 38.4 / 39.0 ps
``clk`` insertion at SS                         333.7 to 417.9 (391.4)   376.2 to 414.6 (392.9)
``clk`` insertion at TT                         243.7 to 313.4 (287.0)   273.0 to 311.4 (288.4)
``clk`` insertion at FF                         194.3 to 255.7 (229.1)   215.5 to 254.5 (230.5)
``aclk`` skew, ``func``, SS / TT / FF           1.7 / 1.7 / 1.7 ps       1.7 / 1.7 / 1.8 ps
``aclk`` insertion at SS                        405.3 to 407.0 (406.2)   372.6 to 374.3 (373.4)
``aclk`` insertion at TT                        296.1 to 297.8 (296.9)   273.7 to 275.4 (274.5)
``aclk`` insertion at FF                        231.2 to 233.0 (232.1)   215.6 to 217.4 (216.5)
``aclk`` mean against ``clk`` at SS             14.8 after               19.5 before
``scan_clk`` skew, ``shift``, SS / TT / FF      99.4 / 69.8 / 61.5 ps    38.3 / 38.4 / 39.0 ps
``scan_clk`` insertion at SS                    377.2 to 476.5 (435.0)   401.9 to 440.3 (418.6)
``scan_clk`` insertion at TT                    277.9 to 347.7 (321.3)   292.8 to 331.2 (308.2)
``scan_clk`` insertion at FF                    224.5 to 286.0 (259.4)   232.8 to 271.7 (247.7)
Hold buffers, area                              5,574, 406.3 um2         2,215, 222.0 um2
Register to SRAM input                          1,610, 117.4 um2         697, 67.1 um2
Scan hop                                        1,436, 104.7 um2         56, 5.7 um2
Input, cluster request and L1                   1,275, 93.0 um2          514, 52.5 um2
Input, passing bus                              1,102, 80.3 um2          576, 58.8 um2
Input, scan ports                               100, 7.3 um2             19, 1.9 um2
Input, AXI; register to register; aclk to clk   21, 10, 5                9, 11, 2
On no functional path                           15, 1.1 um2              331, 33.8 um2
Placed cells (tree buffers)                     74,747 (1,699)           71,502 (1,759)
Clock network power at peak load                13.93 mW                 14.11 mW
Flops and latches at peak load                  19.86 mW                 19.93 mW
Peak-load power, SRAMs as specified             68.02 mW                 67.31 mW
Peak-load power as signed off                   98.57 mW                 97.87 mW
Setup WNS, ``func`` SS / TT / FF                +16.5 / +122.5 / +176.4  +20.4 / +139.5 / +198.2
Hold WNS, ``func`` SS / TT / FF                 +16.7 / +12.0 / +4.2     +24.0 / +16.0 / +2.5
Setup WNS, ``shift`` SS / TT / FF               +2,350 / +2,382 / +2,391 +2,304 / +2,357 / +2,382
Hold WNS, ``shift`` SS / TT / FF                +7.1 / +6.8 / +4.2       +19.7 / +13.3 / +2.5
Port registers against their mean (SS)          16.6 ps                  18.4 ps
Worst clock-pin slew, SS / TT                   49.2 / 46.2 ps           49.3 / 39.6 ps
IR drop at peak, VDD / VSS                      2.03% / 2.18%            2.03% / 2.17%
SLVT cells                                      967                      836
Flow, synthesis to ECO                          1 h 17 min               1 h 35 min
``make signoff``, views included                1 h 58 min, shared       2 h 16 min
=============================================== ======================== ========================

The clock power is sign-off's per-instance power at peak load (``make
clock-power``): the tree's buffers with their nets, which hold the
registers' clock-pin loads, the two clock gates and the two clock muxes.
The flops' own power, most of it clocked, is the next row. The 60 more tree
buffers (62 leaf delay buffers, and two fewer elsewhere in the tree) cost
0.18 mW, and the hold
buffers draw 0.80 mW against 1.64 mW.

The 331 buffers on no functional path are not reached by the report's
search of eight paths to each endpoint. Traced from each buffer to its
loads and back to its source (``make clock-sinks``), 1,023 hold buffers of ``clock_run`` sit on the write path into the cache
SRAMs, on the two legs of each data bit's mux and after it, so these 331
belong with the register-to-SRAM group.

Skew here is the rising edge at every register and SRAM clock pin. The
flow's clock report (``build/flow/reports/*.clock.rpt``) and ``make
check-clock-insertion`` count each register at its active edge and leave
the SRAMs out. Four lockup latches (``scan_lockup_*``) open on the falling
edge of ``clk``, which reaches them 25 to 31 ps after the rising edge at
SS, as it reaches every other pin about 30 ps after its rising edge. Counted
that way, the ``clk`` registers of ``release_1_3`` (read on the build of
``aclk_trim``, whose ECO database ``release_1_3`` rebuilt byte for byte,
with a SPEF that differs only in its date line) lie at 376.2 to 441.7 ps, the
latest being ``scan_lockup_10_1``, against 376.2 to 414.6 ps on the rising
edge; those of release 1.1 lie at 364.7 to 417.9 ps, the latches inside.
Sign-off's own ``clock_skew_ns`` read 68.4 ps for release 1.1 and 65.5 ps
for ``clock_run`` and ``release_1_3``; its port skew read 41.5 and 29.6
ps. The 65.5 ps equal the active-edge spread above, but release 1.1's
68.4 do not (53.2 ps), and this record does not derive sign-off's figure.

Shift skew
----------

``clock_run`` met every target but one: ``scan_clk`` at SS spread over
46.3 ps, against 45.5. The 41 ``aclk`` registers set its top (446.6 to
448.3 ps), where the core registers end at 440.3. In the functional mode the
same run read ``aclk`` 8.0 ps before ``clk`` (``clock_trial``: 12.7), and
in shift 28.9 ps after the core registers' mean, since the scan clock
reaches the ``aclk`` mux later than the core mux. The tree stage sets the
advance in steps of one ``BUFx4`` (about 24 ps on estimates), too coarse for
the 37 ps between the modes. The ECO stage therefore trims it on the
extracted layout, in steps of about 4 ps, to 18 ps, which puts the ``aclk``
registers about 19 ps after the core mean in shift, inside the core's own
spread, and 18 ps before it in the functional mode, inside the 30 ps that
the specification allows. In ``aclk_trim`` three swaps took the advance from
8.0 to 19.5 ps, and the figures moved as follows; every other figure of the
table above is ``clock_run``'s to the recorded digit.

=============================================== ========================
Figure                                          ``aclk_trim``
=============================================== ========================
``scan_clk`` skew, ``shift``, SS / TT / FF      38.3 / 38.4 / 39.0 ps
``scan_clk`` insertion at SS (mean)             401.9 to 440.3 (418.6)
``aclk`` mean at SS, against ``clk``            373.4 (-19.5)
Hold WNS, ``shift`` SS / TT / FF                +19.7 / +13.3 / +2.5
Port skew as sign-off reads it                  23.7 ps
Peak-load power as signed off                   97.87 mW
=============================================== ========================

``aclk_trim`` ends ``SIGNOFF PASS`` (29 passed, the record of release
1.2.1 compared) and ``SIGNOFF CHECKS PASS``; its views were not built.
It is not a clean build: the stages before the ECO stage are
``clock_run``'s. The clean build of the same commit, ``clock_clean``,
reached the end of its ECO stage with the same three swaps, an advance of
19.5 ps and the same skew at SS and FF in both modes by
``scripts/report_clocks.tcl``; it was stopped before its sign-off ended,
so it signs nothing off.
