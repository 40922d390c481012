First sign-off
==============

The frozen RTL (commit 6002aa4) was taken from synthesis through every stage
to GDS with 8 threads (7 from global route on), and the sign-off command was
run on the result in full. Synthesis gave 64,868 cells with 12,008 scan
flops; the floorplan is 215.352 x 154.440 um at 46.7% utilization.

Stages
------

=================== ========= ========================= ============ =====================================================
Stage               Wall time Setup SS WNS / TNS        Hold (worst)  Other figures
=================== ========= ========================= ============ =====================================================
``1_synth``         92 s                                              64,868 cells
``4_global_place``  270 s                                             32 chains of 375 to 376 flops, 2 lockup latches
``5_repair``        405 s     +0.1 ps / 0                             ``repair_design`` -466.6 ps before setup repair
``6_place``         31 s      -11.8 ps / -0.12 ns       +29.0 ps SS  16,228 um2 of cells, 50%
``7_cts``           608 s     +0.3 ps / 0               +13.6 ps FF  clk insertion SS 455.6 ps, aclk 415.6 ps (40 ps lead),
                                                                     port registers within 40.1 ps of the mean at SS,
                                                                     8,511 hold buffers
``8_global_route``  848 s     -5.6 ps / -28.1 ps        +14.8 ps FF  no overflow at an adjustment of 0.2; clk 456.2 ps,
                                                                     aclk 420.6 ps, port registers within 45.7 ps
``9_route``         3,391 s   -12.8 ps / -16.4 ps       +8.1 ps FF   29,840 router violations after the first pass, 0 at
                                                                     the end; clk 420.6 ps, aclk 407.8 ps (extracted)
``10_final``        161 s     as ``9_route``            as above     GDS 140 MB, the two SRAM stand-ins empty
=================== ========= ========================= ============ =====================================================

Setup and hold here are the flow's own, with placement or global-route
parasitics and both corners loaded.

Global route
------------

At the layer adjustment of the pilot (0.3) the router ended with 144
overflowing edges, all in the first tiles of the west edge where the
passing-bus inputs enter::

   violation type: Horizontal congestion
        srcs: net:pass_in[372] net:pass_in[351] net:pass_in[346] ...
        comment: capacity:20 usage:26 overflow:6
        bbox = (1.7100, 135.6600) - (2.2800, 136.2300) on Layer -

A region adjustment of 0 along every edge made it much worse (6,606
overflowing edges: the region command changed the capacity of whole
layers), and was dropped. At an adjustment of 0.2 on every layer the route
had no overflow (M2 43.9%, M3 38.6%, M4 33.2%, M5 11.4%, M6 21.0%, M7 0.7%),
and the congestion map (``runs/congestion_map.png``) peaks at 100% in a few
tiles, with none over.

Detailed route
--------------

The router took 3,279 s. It went from 29,840 violations after the first
pass to 60 after the sixth, and those stayed for seven more passes. All 60
were spacing or shorts on M3 between a signal and a VSS or VDD shape of the
via stacks, which are wider than in the pilot because of the 0.544 um M7
straps. The stubborn-tile passes then cleared them::

   [INFO DRT-0199]   Number of violations = 60.
   [INFO DRT-0195] Start 13th stubborn tiles iteration.
   ...
   route: 0 violations left by the router

Sign-off
--------

``signoff run signoff/hendaye_tcd.toml`` on ``10_final`` took 1,281 s and
ended ``SIGNOFF FAIL``: 24 checks passed (among them bench, coverage,
mutants, gate simulation, equivalence, RTL comparison, crossings, grid, IR
drop, power, DRC, LVS and routing). These failed::

   fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": s_axi_wdata[9]
   fail slew/func/SS: 4 pins over; worst _106856_/A1 0.3224 ns (at most 0.32), _108299_/A1 0.3224 ns (at most 0.32)
   fail setup/func/SS: -0.012828 ns (at least 0), u_cluster_cache.u_slot_table.valid_q[9]_reg/QN to
        u_cluster_cache.u_slot_table.stage_victim_q[1]_reg/D; 2 of 24768 endpoints miss, by 0.01637 ns in all
   fail slew/func/TT: 71.264 ps (at most 60), u_cluster_cache.line_data[509]_reg/CLK; 2 of 12010 pins over
   error run: runs/signoff.csv has no row for hendaye_tcd: run once with --record, and commit it

Data bit 9 reaches no register bit in this netlist; it is now listed, and
the structure check passes on the same layout. The
slew, setup and clock-slew misses were left to the timing ECO stage
(``flow/eco.tcl``, ``make eco``, run ``timing_eco``), which closed setup
and data slew; the clock-pin slew stays open.

========================================= ============================
Figure                                    ``first_signoff``
========================================= ============================
Setup slack SS / TT / FF (func)           -12.8 / +117.8 / +169.1 ps
Hold slack SS / TT / FF (func)            +28.7 / +24.3 / +8.1 ps
Setup and hold slack, shift, worst        +2,351.4 ps / +8.1 ps
Clock latency, skew, port skew            446.0, 75.9, 35.1 ps
Clock-pin slew, worst at TT               71.3 ps
Power at peak load                        100.08 mW (SRAMs 52.57 mW)
Static drop at peak, VDD / VSS            2.03% / 2.04% (14.3 mV)
Placed cells, utilization                 85,890, 54.7%
Wire length, vias                         622,788 um, 863,906
Router violations, DRC violations         0, 0
========================================= ============================

Each target of ``make signoff-checks``, run one by one on the same
layout, passed: a pattern through all 32 chains of 375 to 376 flops, the four-state
start with the gate enables at 0, SLVT 0.7% of 85,890 cells, 46.7% and
1.400 at the floorplan, aclk 12.8 ps ahead of clk at SS, no clock-path slew
limit in the constraints, and the drop at 1.25 times peak load of 2.54%
(VDD) and 2.55% (VSS) against 3%. The peak-load power splits into cells
39.91 mW, SRAMs 52.57 mW and the passing bus 7.61 mW.

The placed count grew from 64,660 at the first placement to 85,890, most of
it hold buffers: the tree stage added 8,511 at a hold margin of 20 ps,
against 3,717 in the pilot at 10 ps. The drop map is
``runs/ir_drop.png`` (VDD above VSS, 0 to 130% of 16.8 mV).
