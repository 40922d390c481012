Closure of the clock tree and hold repair
=========================================

Run ``timing_eco`` passed every sign-off check but the clock-pin slew at TT
(69.6 ps against 60 at 2 of 12,010 pins), and its layout held 85,890 placed
cells against a planned 75,000 or so. This record covers the runs that found
the causes and the run ``closure`` that carries the fixes, made from a clean
clone with an empty ``build/`` at 7 threads.

Clock-pin slew
--------------

The failing pin ``u_cluster_cache.line_data[509]_reg/CLK`` sits on leaf net
``clknet_leaf_26_clk_cache``. Read from the routed database of
``timing_eco``, the leaf carried three flops and a dummy load next to its
buffer, and two SRAM clock pins 70 um further south::

   leaf net clknet_leaf_26_clk_cache
     u_cluster_cache.u_ram.g_bank\[3\].u_sram.u_macro fakeram_256x128 clk 90.288 15.12
     u_cluster_cache.u_ram.g_bank\[2\].u_sram.u_macro fakeram_256x128 clk 61.56 15.12
     clkload113 INVx6_ASAP7_75t_R A 84.726 86.4
     u_cluster_cache.line_data\[509\]_reg SDFHx1_ASAP7_75t_L CLK 82.728 92.88
     u_cluster_cache.line_data\[511\]_reg SDFHx1_ASAP7_75t_L CLK 85.536 88.83
     u_cluster_cache.line_data\[510\]_reg SDFHx1_ASAP7_75t_L CLK 85.59 76.14
     clkbuf_leaf_26_clk_cache BUFx24_ASAP7_75t_SL Y 84.726 85.86

The tree stage takes each SRAM clock pin off its net before the tree is
built and hangs it afterwards on the leaf of the nearest register of the same
clock net. The cache's registers all lie north of the macros, so two macro
pins of 25 fF each (the Liberty view's ``capacitance : 0.025``) and about
160 um of wire landed on one leaf, whose buffer was already the largest one.

The tree stage now gives each SRAM clock pin a ``BUFx12f_ASAP7_75t_L`` of its
own at the pin, fed two tree levels above the nearest register's leaf. No
leaf carries a macro pin, and the worst clock-pin slew at the tree stage fell
from 120.1 ps (68.0 ps after upsizing) to 44.4 ps at SS on placement
estimates::

   cts: u_cluster_cache.u_ram.g_bank\[2\].u_sram.u_macro clocked by sram_clock_buffer_8 from clknet_0_clk_cache
   cts: u_cluster_cache.u_ram.g_bank\[3\].u_sram.u_macro clocked by sram_clock_buffer_9 from clknet_0_clk_cache
   flow: 7_cts_built: worst clock pin slew 44.4 ps at g_lane[0].u_lane.u_aligner.window[0][106]_reg/CLK

The level was chosen from the SRAM paths of ``timing_eco``
(``scripts/report_sram_clocks.tcl``). Each SRAM was clocked 17 to 31 ps at FF
after the registers that send to it, so its 50 ps hold time needed about four
hold buffers on each input (3,147 buffers on 777 endpoints), while the paths
into the SRAMs had 84 ps or more of setup slack at SS. The vertex store's read
paths had the least setup slack of the three SRAM kinds (10.8 ps at SS). A
clock taken earlier in the tree helps both the hold on the inputs and the
setup of the read paths.

Hold buffers and the placed count
---------------------------------

``timing_eco`` held 16,686 hold buffers. Each was attributed to the worst
functional hold path through it at FF (``scripts/report_hold.tcl``):

=============================== ============ =========== ==================
Path group                      Hold buffers Endpoints   Worst hold (ps)
=============================== ============ =========== ==================
Scan hop (flop to next SI)      9,578        8,360       16.1
Register to SRAM input          3,147        777         10.8
Input, cluster request and L1   1,741        992         14.1
Input, passing bus              1,039        576         14.5
Register to register, clk       174          516         18.1
Input, scan ports               95           29          22.0
Input, AXI                      19           9           28.3
clk to aclk and aclk to clk     7            209         31.1
On no functional path (shift)   886
=============================== ============ =========== ==================

The scan hops are short local wires between neighbouring flops. Their
worst paths at FF in ``shift`` on the routed layout, read with the delay of
their hold buffers taken out, show what the hops need::

   hops 11976
   skew: mean 35.1 median 35.8     crpr: mean -31.9 median -33.1
   with hold buffers 8360 buffers 10507
   unbuffered slack < 0: 495
   unbuffered slack < 5: 758
   unbuffered slack < 10: 1396
   unbuffered slack < 20: 8456

The 20 ps hold margin of the tree stage, on top of the constraints' 8 ps
hold uncertainty and 5% derates, put buffers on about 7,000 hops that met
hold without them. The worst hold read 6.7 ps lower at sign-off than after
global route in ``first_signoff``, and 10.4 ps lower in the pilot. Hold is
now repaired to zero on placement estimates at the tree stage (functional
mode), to 10 ps at the tree stage in shift, to 10 ps after global route in
both modes (a second session times shift on the global route), and last in
the ECO stage on the routed layout to 2 ps in both modes.

Cells added by each stage in ``closure`` (``make reports``,
``scripts/report_cells.tcl``; placed cells exclude fill, taps and macros):

================== ======= ====== ====== ====== ======= ====== ======= ======
Stage              Logic   Flops  Tree   Hold   Port    Repair Placed  Added
                                  bufs   bufs   bufs    cells
================== ======= ====== ====== ====== ======= ====== ======= ======
Floorplan          47,170  12,010 0      0      0       0      59,180
Global placement   47,138  12,014 0      0      0       0      59,152  -28
Repair             47,138  12,014 0      0      2,214   6,067  67,433  8,281
Tree, func hold    47,138  12,014 1,699  2,409  2,214   6,079  71,553  4,120
Tree, shift hold   47,138  12,014 1,699  4,831  2,214   6,091  73,987  2,434
Global route       47,138  12,014 1,699  5,574  2,214   6,108  74,747  760
ECO                47,138  12,014 1,699  5,574  2,214   6,108  74,747  0
================== ======= ====== ====== ====== ======= ====== ======= ======

The table is from the layout of run ``release3``, whose placement matches
``closure`` cell for cell. The scan stitching at global placement
adds the four lockup latches, counted with the flops, and drops the 32 tie
cells that held ``scan_out`` low. The
tree stage of ``timing_eco`` added 13,325 hold buffers in functional mode
and 2,764 in shift, and its layout held 90,749 cells with the taps, 85,890
without. The released layout holds 74,747, within the planned 75,000.

The hold buffers of the released layout, sorted as above:

=============================== ========================= ==================
Path group                      Hold buffers (endpoints)  Worst hold (ps)
                                ``timing_eco`` → release  ``release3``, FF
=============================== ========================= ==================
Scan hop (flop to next SI)      9,578 (8,360) → 1,444     5.8
                                (1,033)
Input, cluster request and L1   1,741 (992) → 1,275       4.9
                                (1,027)
Input, passing bus              1,039 (576) → 1,102 (576) 4.5
Register to SRAM input          3,147 (777) → 1,018 (415) 5.7
Input, scan ports               95 (29) → 100 (31)        8.8
Input, AXI                      19 (9) → 14 (9)           18.8
Register to register, clk       174 (516) → 10 (21)       13.8
clk and aclk                    7 (209) → 5 (5)           29.1
On no functional path (shift)   886 → 606
Total                           16,686 → 5,574
=============================== ========================= ==================

The inputs keep their buffers: their budgets put the data at the pin 0 ps
after the mean clock arrival, so each port register whose clock arrives
late needs the difference. The scan hops and the SRAM inputs lost most of
theirs to the margin and the SRAM clocks.

Placement with the timing-driven loop
-------------------------------------

Runs ``closure_plain`` and ``closure`` were made side by side from clean
clones of the same scripts, the first without and the second with the
timing-driven loop of global placement, and judged at placement and global
route:

=========================================== ================== ==================
Figure                                      ``closure_plain``  ``closure``
=========================================== ================== ==================
Global placement, stage time                211 s              438 s
After ``repair_design``, WNS / TNS at SS    -466.6 ps /        -386.8 ps /
                                            -262.6 ns          -201.2 ns
Setup repair buffers at placement           43                 17
Detailed placement, WNS / TNS at SS         -11.8 / -119.0 ps  -2.0 / -12.2 ps
Global route before repair, WNS / TNS       -46.1 ps /         -39.3 ps /
                                            -8,676.9 ps        -5,042.1 ps
Global route after repair, WNS at SS        -0.3 ps            +0.4 ps
Global route after repair, hold at FF       -3.7 ps            +2.6 ps
Overflow, wire length                       0, 733,322 um      0, 732,001 um
Hold buffers at global route                5,934              5,482
=========================================== ================== ==================

The timing-driven placement is kept (``GPL_TIMING_DRIVEN = 1``), and
``closure_plain`` was stopped after global route.

Detailed route and the grid's via stacks
----------------------------------------

The detailed route of ``closure`` was stopped twice by the kernel for want
of memory. On 7 threads the router grew from 15 to 47.5 GB in its fifth
optimization iteration; on 4 threads its fifth iteration peaked at 18.5 GB,
and the eighth grew from 13.7 GB past 41.7 GB in five minutes::

   [INFO DRT-0195] Start 8th guides tiles iteration.
   [INFO DRT-0199]   Number of violations = 66.
       elapsed time = 00:05:08, memory = 41715.70 (MB).
   Killed
   make: *** [Makefile:134: build/flow/9_route.odb] Error 137

Every one of the last markers was an M3 spacing error or short between
``VSS`` and a signal, and 52 of the 58 signal nets were scan-enable nets to
flop ``SE`` pins. At each marker the grid's via stack from the M2 rail to
the M7 strap stood with seven cuts in a row, which put a bar of 0.508 by
0.034 um across about fourteen M3 tracks at every rail crossing::

   VSS via VIA23_1_7_78_78 40160 5926 40656 5954
   VSS via VIA34_1_7_78_78 40154 5923 40662 5957
   marker: Metal Spacing, VSS and net22260, (40.3200, 5.9570) - (40.3380, 5.9710) on M3

The run ``timing_eco`` had the same 60 or so markers, cleared them by its
41st iteration, and peaked at 43.6 GB. The stacks now have two cut columns
(``STACK_CUT_COLUMNS``), which leaves a bar of 0.118 um::

   VSS via VIA23_1_2_78_78 40355 5926 40461 5954

Each stack carries about 12 uA at peak load (an estimate from 143 mA over
some 12,000 stacks a net), so the five extra cut resistances add well under
a millivolt. The grid's drop is judged by sign-off below.

The trial ``route_trial`` took the global route of ``closure``, replaced its
grid with the two-column stacks and routed it on 3 threads, beside the
release run. The stubborn markers were gone by the fourth iteration, and the
router stayed at 14.2 GB::

   0th optimization 23383
   1st optimization 2582
   2nd optimization 1433
   3rd optimization 36
   4th guides tiles 2
   5th guides tiles 0
   [INFO DRT-0267] cpu time = 02:08:27, elapsed time = 00:43:56, memory = 12876.73 (MB), peak = 14221.77 (MB)

Sign-off of run ``release``
---------------------------

Run ``release`` (record *Release runs*) built the netlist from a clean clone of
commit 29446e6 with every fix above. ``signoff run`` on its routed layout
passed 25 checks and failed two, each by a little::

   FAIL  ir           1 of 2 items passed, 814 s
           fail drop/VSS: 2.5831 % (at most 2.4), 18.1 mV at sram_clock_buffer_523873 (175.392, 72.36)
   FAIL  clocks       12 of 13 items passed, 1439 s
           fail port_skew/func/SS/clk: 0.045557 ns (at most 0.04545), u_cluster_cache.u_fill_engine.skid_data_q[503]_reg/CLK at 0.3505, mean 0.3961; 1 of 2656 port registers over
   SIGNOFF FAIL hendaye_tcd (not signed off): 25 passed; failed: ir, clocks

VDD read 2.03%, as in ``timing_eco``, and so did the VSS grid everywhere but
one spot. The eight worst VSS nodes (16.8 to 18.1 mV) lay on one rail pair at
y = 72.36 um, from the row's first tap beside the third vertex-store macro's
east edge (x = 174.85 um) to 1.2 um further east, where the two
``BUFx12f`` clock buffers of that macro stood side by side at its pins. The
same spot read 10.5 mV in ``timing_eco``, which had no cell there. The tree
stage now gives each SRAM one buffer for its clock pins and places it
6 um out from the nearest pin edge whose way out is clear of other macros.
A first try, with the buffer at the tree buffer that feeds it, left a cache
clock pin at 239 ps of slew at the tree stage and was dropped.

The port skew missed by 0.1 ps at one L1 response register. The tree stage
now gives the clk port registers of each leaf that lie more than 30 ps
(``PORT_SKEW_MARGIN``) before the port registers' mean arrival at SS a delay
buffer of their own.

Every other figure met its target. Setup slack was +1.9 ps at SS, hold
+3.1 ps (FF), the worst clock-pin slew 46.3 ps at TT against 60, clock
skew 88.6 ps, DRC and LVS clean with no router violation, and 74,648 placed
cells.

Run ``release2`` carried both fixes. Its VSS drop read 2.18% at peak
(15.2 mV) and its worst port register 16.6 ps from the mean, and clock skew
fell to 68.4 ps. It missed setup at SS by 3.4 ps at one endpoint, where the
flow had read +10.1 ps, so the ECO stage now swaps paths under 20 ps
(run ``release3``). The sign-off figures of ``release3`` are in the record
*Release runs*, and these tables come from its layout (``make reports``).

SRAM clock arrivals against the registers that send to each SRAM and take
from it (means over those registers' clock pins), and the worst slack of
those paths, in ps:

============== ====== =========== ======= ====== ======== ======= ========= ========
SRAM           Corner Clock pin   Senders Takers Setup in Hold in Setup out Hold out
============== ====== =========== ======= ====== ======== ======= ========= ========
vertex store 0 SS     387.2/387.0 392.8   389.1  364.3    69.5    39.8      207.9
vertex store 0 FF     231.2/231.1 230.3   227.7  582.4    4.2     302.2     201.3
vertex store 1 SS     385.6/385.5 392.7   392.1  348.0    71.9    91.9      209.9
vertex store 1 FF     229.1/229.0 230.3   230.3  571.6    5.6     313.1     200.1
vertex store 2 SS     380.0/379.2 392.6   393.6  380.0    71.6    54.7      193.9
vertex store 2 FF     223.1/222.3 230.0   231.0  598.9    10.1    318.0     184.3
cache bank 0   SS     389.7       388.3   405.2  180.7    95.2    460.2     162.3
cache bank 0   FF     238.8       226.0   245.4  501.7    7.0     531.3     168.7
cache bank 1   SS     388.8       389.2   404.6  185.8    92.9    566.2     162.9
cache bank 1   FF     238.2       226.7   244.6  496.0    7.1     582.7     168.9
cache bank 2   SS     333.7       390.0   389.2  154.9    67.4    633.1     113.1
cache bank 2   FF     194.3       227.5   230.4  456.3    6.3     636.7     129.8
cache bank 3   SS     334.2       388.7   392.8  158.2    69.9    625.5     120.3
cache bank 3   FF     194.6       226.2   234.0  461.1    7.8     631.0     134.6
============== ====== =========== ======= ====== ======== ======= ========= ========

Worst clock-pin slew and the spread of each clock's insertion over its
clock pins, SRAM pins included, in ps:

===== ====== ======== ===== ===== ===== ===== ==== ==============
Mode  Corner Clock    Pins  Mean  Min   Max   Skew Worst pin slew
===== ====== ======== ===== ===== ===== ===== ==== ==============
func  SS     clk      11978 391.4 333.7 417.9 84.1 49.2
func  SS     aclk     41    406.2 405.3 407.0 1.7  49.2
func  TT     clk      11978 287.0 243.7 313.4 69.8 46.2
func  TT     aclk     41    296.9 296.1 297.8 1.7  46.2
func  FF     clk      11978 229.1 194.3 255.7 61.5 45.8
func  FF     aclk     41    232.1 231.2 233.0 1.7  45.8
shift SS     scan_clk 12019 435.0 377.2 476.5 99.4 49.2
shift TT     scan_clk 12019 321.3 277.9 347.7 69.8 46.2
shift FF     scan_clk 12019 259.4 224.5 286.0 61.5 45.8
===== ====== ======== ===== ===== ===== ===== ==== ==============

Flow against sign-off on input paths
------------------------------------

Sign-off read the worst setup 10 to 13.5 ps below the flow's figure after
the ECO stage in runs ``release``, ``release2`` and ``release3``. In
``release3`` the flow's worst path was internal (+23.8 ps), and sign-off's
was an input, ``tst0_ready`` to ``u_output_fifo.head[38]_reg`` (+11.3 ps).

Both time that path with the same SPEF (the flow's ``11_eco.spef`` and
sign-off's ``SS.spef`` differ only in the date line) and the same cell
delays, to the picosecond. They differ in the launch: the constraints place each input's
budget at the register whose clock arrival is nearest the mean
(``at_mean_arrival`` of the sign-off tool's SDC helper), and the register is
picked when the constraints are read. Sign-off reads the SPEF first and
picked ``u_dequantizer.s1_sum[2]_reg`` (420.7 ps at SS). The flow's ECO
session read the constraints first, on estimated wires, and picked
``u_cluster_cache.lane_clock_enable_reg`` (404.6 ps at SS), so it launched
the inputs 16 ps early and read the path at +27.4 ps.

Read in the same session with the SPEF first, the flow picked
``u_aligner.entry_header[241]_reg`` and read the path at +11.4 ps, against
sign-off's +11.3. The ECO stage (``flow/eco.tcl``, ``flow/eco_shift.tcl``)
now reads the SPEF before the constraints. Run ``ecofix`` took stages 1 to
10 of ``release3`` and ran the ECO stage and sign-off from commit 460720e:
the stage read -18.6 ps at its start, swapped 538 cells (391 in
``release3``) and read +16.3 ps after them, short of its 20 ps margin where
no cell was left to swap; sign-off read +16.5 ps (``SIGNOFF PASS``), so the
flow and sign-off now agree within 0.2 ps at SS.

The route and final stages (``flow/route.tcl``, ``flow/final.tcl``) then
read the constraints after the SPEF too, from commit dab833f on. Their
databases are written before extraction and do not depend on it; their
timing reports had read the input paths up to 16 ps better than sign-off.
The stages up to global route time with estimated wires in any case, and
pick the registers on them.
