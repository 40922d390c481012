Pilot route to GDS
==================

The placed database of run ``first_placement`` (the RTL before the timing
fixes of the second review round) was taken through the new back-end stages
to make each of them work before the final netlist: clock trees, global
route, detailed route, fill and GDS. It ran with 8 threads. Its sign-off run
left out the function and equivalence checks, which would only have compared
it with newer RTL.

Stages
------

================ ========= ===================== =========== ================================================
Stage            Wall time Setup SS WNS / TNS    Hold        Other figures
================ ========= ===================== =========== ================================================
``7_cts``        1,407 s   -26.5 ps / -8.4 ns    +9.4 ps FF  clk insertion SS 452 ps, port registers within
                                                             31.8 ps of the mean, 3,717 hold buffers
``8_global_route`` 1,012 s -40.1 ps / -49.3 ns   +5.8 ps FF  no overflow, usage M2 47%, M7 1%
``9_route``      1,605 s   -27.2 ps / -14.5 ns   +0.3 ps FF  20,689 router violations after the first pass,
                                                             0 at the end
``10_final``     166 s     as ``9_route``        as above    GDS 135 MB, only the two SRAM stand-ins empty
================ ========= ===================== =========== ================================================

The congestion map of the global route (``runs/pilot_congestion_map.png``,
drawn by ``scripts/congestion_map.tcl`` and ``scripts/draw_picture.py``)
colours each 0.57 um tile by its usage, supply straps and macro
obstructions included: mean 61.5%, peak 97.3%, no tile over 100%. The
macros show orange because their obstructions fill the tiles above them.

What the pilot changed in the flow
----------------------------------

- ``scan_en`` reached 11,962 loads from one BUFx4 (49 ns of slew), because
  the functional constraints hold it at 0 and ``repair_design`` skips a
  constant net. The repair stage now frees ``scan_mode`` and ``scan_en``
  around ``repair_design``.
- The aclk tree, matched to 10 ps at the tree, arrived 51 ps after clk once
  routed, because the long clk tree read 45 ps faster after extraction and
  the aclk delay buffers only 4 ps. The tree stage now aims aclk 40 ps
  early (``ACLK_LEAD``) and adds its delay buffers one at a time.
- Fast-corner hold was +0.3 ps after routing, so the hold margin went from
  10 to 20 ps. Clock-pin slew rose by about a third after routing, so the
  tree is built for 50 ps at SS instead of 60.
- Repair inside ``global_route -start_incremental`` stopped with GRT-0229
  (an edge usage of 65535); the repairs now run before it. Fill stopped
  with DPL-0050 (no SLVT filler), so the fill list has every flavour.

Sign-off of the pilot
---------------------

``signoff run signoff/hendaye_tcd.toml -D flow=pilot`` with the layout,
timing, logic and deck checks passed placement, grid, crossings, parasitics,
electrical, corners, macros, power, DRC, LVS and routing. It failed these::

   fail setup/func/SS: -0.027184 ns (at least 0), ...u_vertex_store.g_corner[2].u_sram.u_macro/rdata_out[40]
        to ...u_dequantizer.s1_magnitude[22]_reg/D; 711 of 24673 endpoints miss
   fail hold/shift/FF: -0.004565 ns (at least 0), s_axi_araddr[9] to u_axi_regs.s_axi_rdata[12]_reg/D
   fail drop/VSS: 3.4621 % (at most 2.4), 24.2 mV at g_lane[0].u_lane.u_vertex_store.g_corner[1].u_sram.u_macro
   fail drop/VDD: 3.2887 % (at most 2.4), 23 mV at g_lane[0].u_lane.u_vertex_store.g_corner[0].u_sram.u_macro
   fail constant_output: 327 constant outputs not listed under [[allow]] ...
   fail unread_input: 42 unread inputs not listed under [[allow]] ...

The setup paths are those that the new RTL shortens. The structure items
are the unused second tester port and the AXI fields that the registers
ignore, which now stand under ``[[allow]]`` with their reasons.

The drop map (``runs/pilot_ir_drop.png``, VDD above VSS, 0 to 130% of
16.8 mV) shows a background of 12 to 14 mV and the worst points at the
three vertex-store macros, whose current enters through 0.12 um M5 and
0.288 um M6 straps and the 0.16 um M7 straps of the core grid. The grid
was rebuilt on the pilot's database with other widths and the sign-off
run's own instance powers, and the drop read again with the same script:

================================================== ========== ========
Grid                                               VDD worst  Share
================================================== ========== ========
As built: M7 0.16, macro M5 0.12 and M6 0.288 um   23.0 mV    3.29%
M7 0.544 um                                        16.3 mV    2.33%
M7 0.544, macro M5 0.216 and M6 0.544 um           14.1 mV    2.02%
================================================== ========== ========

The last row is now the grid (``M7_WIDTH``, ``MACRO_M5_WIDTH`` and
``MACRO_M6_WIDTH``). Signals use 1% of M7, so the wider straps cost no
routing. VSS was not recomputed in this study.
