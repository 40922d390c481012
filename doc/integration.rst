Integration notes
=================

Hendaye-TCD is a flat hard block, placed once in each ray-tracing core, 96
times in the GPU. It sits between the traversal unit and the L1 on its west
side and the core's intersection tester on its east side, with its AXI4-Lite
slave, clocks and scan on the north edge. It is built with one decode lane
(``LANES = 1``), and its outline is 215.352 x 154.440 um (33,259 um2). The
traversal unit's node-return bus crosses the block from west to east in two
cycles.

Unless a figure names another run, the figures below come from run
``owed_tags``, the sign-off of release 1.5 (*Release notes*). Release 1.5
keeps the outline, pins, macro placement and power grid of the earlier
releases, and its cells are placed, clocked and routed anew, so its clock
insertion delays, models and power differ from theirs.

Placement
---------

Place each instance unrotated (orientation N), with its lower-left corner
20 um left of and 20 um below a VDD bump of the package's bump grid. The power
grid is signed off only for that position, because in any other the bump pads
no longer lie over the straps that they feed. Mirrored or rotated copies need
the grid and the bump plan designed again, and they are not part of this
release.

The block uses every layer from M1 to M9. Signals route on M1 to M7, and the
power grid fills M8 and M9, so the chip cannot route across the block. The
passing bus is the chip's route through it.

Views
-----

``make views`` builds these files into ``build/views/`` from the signed-off
layout, and ``make signoff`` builds and checks them after the sign-off run.
``make views`` also writes ``manifest.csv`` beside them, with each file's
size and SHA-256 checksum and the commit and run that made it;
``runs/release_manifest.csv`` is that list for release 1.5.

============================= ============== ==============================================================
File                          Format         Contents
============================= ============== ==============================================================
``hendaye_tcd.gds``           GDS            The filled, signed-off layout, M1 to M9
``hendaye_tcd.lef``           LEF            Outline, every signal pin on its layer with its shape, the M9
                                             straps as the ``VDD`` (``USE POWER``) and ``VSS`` (``USE
                                             GROUND``) pins, and an obstruction over each layer the block uses
``hendaye_tcd.v``             Verilog        Final netlist for simulation and timing, without fill and taps
``hendaye_tcd_pg.v``          Verilog        Final netlist with supply pins and every cell, for chip-level LVS
``hendaye_tcd.spef``          SPEF           Parasitics of the final extraction
``hendaye_tcd_CORNER.lib``    Liberty        ``func`` timing model at SS, TT or FF, late arcs (for setup)
``hendaye_tcd_CORNER_early``  Liberty        ``func`` timing model, early arcs (for hold)
``.lib``
``hendaye_tcd_shift_CORNER``  Liberty        The same pair for ``shift``
``[_early].lib``
``hendaye_tcd_MODE_CORNER``   SDC            The ``func`` and ``shift`` constraints as signed off, with the
``.sdc``                                     port budgets resolved to numbers at each corner
============================= ============== ==============================================================

The timing models are written from the routed, extracted layout, one corner a
session, with the block's 5% derates (10% on the SRAMs) included in their
setup and hold arcs. Their clock-to-output arcs carry no derate, so apply your
chip's own derates to the model instance for those. Each model is
characterized from ideal input transitions with no output load, and your
tools apply the real drive and load. Each clock pin carries its insertion
delay as ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs.
``make check-views`` places each model in a wrapper with one register on each
side of every interface and the constraints' port budgets, and compares the
boundary slack with the flat block's at each corner.

The comparison of run ``owed_tags``, worst boundary slack in ps, the
flat block first and the model after it, at SS:

=================== ======== ================= =================
Interface           Side     Setup             Hold
=================== ======== ================= =================
Request and L1      in       85.9 / 85.9       16.3 / 16.3
Request and L1      out      46.1 / 44.7       139.6 / 140.9
Passing bus         in       161.2 / 161.2     77.5 / 77.5
Passing bus         out      177.7 / 175.8     135.4 / 136.7
Tester              in       72.2 / 72.2       23.0 / 23.0
Tester              out      99.9 / 98.2       79.5 / 80.7
AXI4-Lite           in       326.9 / 326.9     16.1 / 16.1
AXI4-Lite           out      800.1 / 798.3     86.4 / 87.6
Scan ports          in       no setup path     5.3 / 5.3
Scan ports          out      no setup path     73.6 / 74.9
=================== ======== ================= =================

At TT and FF, and in ``shift``, the model is within 2.0 ps of the flat
block on every interface, and the check allows 5 ps.

The SRAM macros are the kit's ``fakeram_256x128`` and ``fakeregfile_128x64``,
which have only an abstract and a typical-corner Liberty view. The block's
timing at SS and FF uses that view with a 10% derate, so every figure that
rests on the SRAMs (their paths, power and IR drop) is an estimate.

Pin edges
---------

Pins sit on alternate tracks of their layers. Within each group they are
spread evenly over the group's span, in bit order. ``make check-views`` reads
every pin back from the abstract against this plan.

=========== ===================================== ====== ========= =====================================
Edge        Ports                                 Pins   Layers    Span
=========== ===================================== ====== ========= =====================================
West        ``pass_in``                           576    M4, M6    The north 40 um (the passing-bus band)
West        ``req_*``, ``l1_*``                   602    M4, M6    Below the band
East        ``pass_out``                          576    M4, M6    The north 40 um
East        ``tst0_*``                            324    M4, M6    Lane 0, the upper half below the band
East        ``tst1_*`` (tied off)                 324    M4, M6    The lower half
North       AXI4-Lite, clocks, resets, scan       183    M5, M7    The middle third of the edge
=========== ===================================== ====== ========= =====================================

``pass_in[i]`` and ``pass_out[i]`` sit at the same height, so the traversal
unit's bus runs straight through the block.

Clocks
------

================ =============== ============================================================
Pin              Frequency       What you must deliver
================ =============== ============================================================
``clk``          1.1 GHz         The ray core's L1 clock
``aclk``         550 MHz         ``clk`` divided by two, from the same source, with its rising
                                 edge on every other rising edge of ``clk``
``scan_clk``     200 MHz         Scan shift clock, used only while ``scan_mode`` is 1
================ =============== ============================================================

``clk`` and ``aclk`` are timed as one synchronous system, and the paths
between them have no synchronizer. The block's constraints assume that the
rising edges of the two clocks are aligned at the pins. Any skew that you add
between the two pins comes out of the slack of the paths between the two
clocks. Inside the block the ``aclk`` tree is delayed at its root so that its
mean insertion is within 30 ps of the ``clk`` tree's at the slow corner: it
runs 20.4 ps ahead of ``clk`` at SS, so that in ``shift``, where the scan clock
reaches the ``aclk`` root later, the ``aclk`` registers stay inside the spread
of the others. The constraints use 27 ps setup and 8 ps hold uncertainty on
each clock.

The constraints drive each clock pin with a ``BUFx2_ASAP7_75t_R`` (146 ps
transition at the ``clk`` pin at SS). ``make clock-drive`` times the layout
again with stronger drivers on ``clk`` and ``aclk``, in one session at SS
and FF (``runs/clock_drive.csv``, run ``owed_tags``): the worst setup at
SS stays at +20.5 ps with ``BUFx2``, ``BUFx4``, ``BUFx12f`` and ``BUFx24``,
and the worst hold inside the block at FF reads +4.4 ps (+4.3 ps with
``BUFx24``). With the constraints' own driver this session reads the same
setup as sign-off.

Your chip's clock tree must balance these insertion delays, from the pin to
the registers' clock pins, measured on the routed, extracted block
(``make reports``, ``scripts/report_clocks.tcl``):

=========== ============== =========================== =========================== ===========================
Mode        Clock          SS mean (min to max)        TT mean (min to max)        FF mean (min to max)
=========== ============== =========================== =========================== ===========================
``func``    ``clk``        393.7 ps (374.0 to 410.4)   288.7 ps (270.9 to 304.2)   230.2 ps (212.7 to 248.5)
``func``    ``aclk``       373.3 ps (371.9 to 375.2)   274.7 ps (273.3 to 276.6)   216.9 ps (215.5 to 218.8)
``shift``   ``scan_clk``   439.7 ps (420.0 to 456.4)   324.4 ps (306.7 to 340.0)   261.6 ps (244.3 to 280.0)
=========== ============== =========================== =========================== ===========================

The ranges include the SRAM clock pins. The tree clocks each SRAM a little
before the registers that send to it, inside the registers' spread
(*Hendaye-TCD specification*, section *Clocks and modes*), and the spread
of each clock at each corner is within 5% of the ``clk`` period (45.5 ps).
The port budgets count from the mean clock arrival, which sign-off reads as
393.7 ps (``clk``) and 373.3 ps (``aclk``) at SS, 288.7 and 274.7 ps at TT,
and 230.2 and 216.9 ps at FF.

Resets
------

Both resets are synchronous and active low, and each is timed against its own
clock. Hold ``rst_n`` low for at least 16 ``clk`` cycles and ``s_axi_aresetn``
for at least 16 ``aclk`` cycles, with both clocks running. The order of the
two resets is free: a core reset does not touch the AXI slave or ``CONTROL``,
and an AXI reset does not disturb the core. *Interface*, section *Resets*,
gives what the ports do during and after each reset.

L1 lines in flight across a core reset are answered after it and dropped, and
until then the block holds ``req_ready`` at 0 and makes no line request. The
L1 must answer them with no gap of 1,024 ``clk`` cycles. Reset the L1 with the
block whenever both resets are asserted together, because that clears the
block's record of the lines it is owed. After a power-up with the two resets
apart, ``req_ready`` can stay 0 for up to 1,024 cycles after the core reset
(*Interface*, section *L1 request and response*).

Port budgets
------------

Each budget below is the input and output delay outside the block, measured
from the clock edge at the block's registers, which the constraints take as
the mean clock arrival over the port registers. For an input, your logic must
bring the signal to the pin within that delay. For an output, the block's
signal reaches the pin at the period minus that delay, and the rest is yours.
The hand-off constraints give the resolved numbers for each corner.

=================== =========================== ============ ============== ========== ==========
Interface           Ports                       Edge         Clock          Delay      Of period
=================== =========================== ============ ============== ========== ==========
Cluster request     ``req_*``                   West         ``clk``        364 ps     40%
L1                  ``l1_*``                    West         ``clk``        364 ps     40%
Passing bus         ``pass_in``, ``pass_out``   West, east   ``clk``        455 ps     50%
Tester ports        ``tst0_*``, ``tst1_*``      East         ``clk``        409 ps     45%
AXI4-Lite           ``s_axi_*``                 North        ``aclk``       818 ps     45%
Core reset          ``rst_n``                   North        ``clk``        364 ps     40%
Scan shift          all ports, in ``shift``     All          ``scan_clk``   2.0 ns     40%
=================== =========================== ============ ============== ========== ==========

The AXI4-Lite ports, ``s_axi_aresetn`` included, are timed against ``aclk``.
In ``func`` the ports ``scan_mode`` and ``scan_en`` are held at 0 and are not
timed.

The block's constraints drive each input with a ``BUFx2_ASAP7_75t_R`` and load
each output with 5 fF, and the input hold checks are met with that driver's
delay. In the wrapper of ``make check-views``, where one of the kit's flops
(``DFFHQNx1``, clocked through one ``BUFx2`` from the clock pin) drives each
input with no other logic, the inputs hold at the worst corner by 8.5 ps
(request and L1, FF), 28.9 ps (passing bus, FF), 16.4 ps (tester, FF) and
0.3 ps (AXI4-Lite, FF) in ``func``, and by 2.6 ps (request and L1, FF) and
4.6 ps (AXI4-Lite, SS) in ``shift``, but the scan inputs miss hold there by
4.6 ps at SS (run ``owed_tags``; the flat block and the model agree). Such
a flop, clocked ahead of the block's tree, is therefore not enough to drive
``scan_in``. Clock the registers that drive the scan inputs from your tree
at the block's insertion delay, or add at least 5 ps of delay on those
paths, and time every input with the early model.

Tester ports
------------

Connect ``tst0_*`` to the intersection tester. The block keeps the pins of a
second tester port so that two lanes are a change of ``LANES`` alone. With one
lane, ``tst1_valid`` and every other ``tst1`` output are driven to 0, and
``tst1_ready`` has no load. You can leave the ``tst1`` outputs open. Tie
``tst1_ready`` to a constant, so that the input does not float.

Passing bus
-----------

In ``func``, ``pass_out`` equals ``pass_in`` of exactly two ``clk`` cycles
earlier, in every cycle, whether or not either reset is asserted: the two
register ranks have no reset. Add the two cycles to the latency of the
node-return path. The ranks stand inside the outline at one third and two
thirds of its width, and the wire from each pin to its rank lies inside the
block and is timed with it. ``pass_out`` is unknown for the first two cycles
after power-up.

The bus registers are on the scan chains. In ``shift``, ``pass_out`` carries
scan data and does not follow ``pass_in``.

Scan
----

================ ====== ==========================================================
Port             Width  Use
================ ====== ==========================================================
``scan_clk``     1      Shift clock, 200 MHz
``scan_mode``    1      1 puts all registers on ``scan_clk``, 0 in functional use
``scan_en``      1      1 shifts and opens the clock gates, 0 in functional use
``scan_in``      32     One input per chain
``scan_out``     32     One output per chain
================ ====== ==========================================================

The block has 32 chains of 376 or 377 flops (12,041 in all). All registers are on the chains,
and the SRAM macros are not. The flops have only an inverting output, so the
data inverts at each flop, and the chain order and its inversions are those
of the delivered netlist. Lockup latches (``scan_lockup_*``) stand where a
chain passes between the ``clk`` and ``aclk`` trees. Shift is timed at
200 MHz with 2.0 ns input and output delay on ``scan_clk``, and the
``shift`` models and constraints describe it. They leave ``scan_en`` free,
so they time capture through the functional paths at ``scan_clk`` as well. Hold ``scan_mode`` static while
any clock runs.

Power grid
----------

Supply enters only at the package's C4 bumps. They lie on a 50 um square pitch
from (20, 20) um at the block's lower-left corner, VDD and VSS in a
checkerboard, with the bump at (20, 20) um on VDD. Twelve bumps have their
16 um pad wholly inside the outline and feed the block:

========== ============ ============ ============ ============
y (um)     x = 20       x = 70       x = 120      x = 170
========== ============ ============ ============ ============
120        VDD          VSS          VDD          VSS
70         VSS          VDD          VSS          VDD
20         VDD          VSS          VDD          VSS
========== ============ ============ ============ ============

Each bump lands on the block's M9 straps of its net under its pad, and those
points are the only supply connection. The sign-off feed points are the points
on those straps under each pad, every 4 um along each strap
(``signoff/hendaye_tcd.sources.toml``, written by the power grid step).

The grid has M1 and M2 rails, vertical M7 straps 0.544 um wide, and an M8
(horizontal) and M9 (vertical) mesh of 1.2 um straps, all at a 4.8 um pitch
for each net. Via stacks join the M7 straps to the rails at every crossing,
and each SRAM's M4 supply pins are strapped with M5 and M6. The grid is part
of the signed-off block. Do not change or add to it, and connect to it only
through the bumps.

Peak-load power and IR drop
---------------------------

Peak load is the lane emitting in each cycle while the cache fills in each
cycle that the lane leaves free and the passing bus carries random data. The
testbench's workload run holds it for 155 cycles, its peak window, and the
sign-off run measures the block over that window on the final netlist with
extracted parasitics.

The specification counts each ``fakeram_256x128`` at 4 mW and each
``fakeregfile_128x64`` at 2 mW when accessed in every cycle. In the peak
window each cache bank is enabled in 99.4% of cycles (92.2% of cycles
write), and each vertex-store macro reads in every cycle and writes in
41.6%, so the full figure applies. Budget your chip's power with this split
(run ``owed_tags``, SRAM figures are estimates):

=============================================== ========================
Share of peak-load power                        Power
=============================================== ========================
Standard cells, passing bus excluded            38.27 mW (56.9%)
SRAM macros, 4 x 4 mW and 3 x 2 mW              22.00 mW (32.7%)
Passing bus (4,033 cells: registers,            7.03 mW (10.4%)
repeaters, hold buffers and their clock)
Total                                           67.30 mW
=============================================== ========================

The sign-off run adds the specification's figure to each macro's own
Liberty power. The kit's SRAM views already charge 1.345 pJ on every edge
of each clock pin (``clk``, or ``rclk`` and ``wclk``), so the SRAM load is
counted twice there:

====================== ========= ================ ================ ================
Macro                  Instances View, each       Added, each      Sign-off, all
====================== ========= ================ ================ ================
``fakeram_256x128``    4         3.07 to 3.08 mW  4.00 mW          28.29 mW
``fakeregfile_128x64`` 3         6.08 to 6.10 mW  2.00 mW          24.27 mW
All seven                        30.56 mW         22.00 mW         52.56 mW
====================== ========= ================ ================ ================

With the SRAMs at 52.56 mW the sign-off total is 97.87 mW (cells 38.27 mW,
passing bus 7.03 mW). ``make signoff-checks`` prints both splits and each
macro's share, and fails when the power table lacks a macro or the parts do
not add up to the run's total.

The limit is 3% per rail at 1.25 times peak-load power, which is 2.4% at peak
load because static drop is linear in current. At the typical supply of
0.70 V that is 16.8 mV at peak load and 21 mV at 1.25 times peak load. The
grid is signed off on these figures, measured at the sign-off total of
97.87 mW. That load is 30.56 mW above the specification's count, all of it
drawn at the seven macros, so the drops are conservative for the peak load
that the specification defines:

========== ======================= ======================= =======================
Rail       Limit at peak load      Drop at peak load       Drop at 1.25 times
========== ======================= ======================= =======================
VDD        16.8 mV (2.4%)          14.2 mV (2.03%)         17.8 mV (2.53%)
VSS        16.8 mV (2.4%)          14.6 mV (2.08%)         18.3 mV (2.60%)
========== ======================= ======================= =======================

The block's drop is measured from the bump pads down. The drops of the
package and of the chip's supply to the bumps add to it. Your budget for
those levels is what remains of your chip's total once the block's 3% is
taken.

Limits of the views
-------------------

- The SRAMs have typical views only. Their timing at SS and FF carries a 10%
  derate, and their power is the specification's count, so these parts are
  estimates.
- The timing models describe one placement of the block with its own grid and
  the clocks' insertion delays above. They hold for the outline, pins and
  budgets of this release only.
- The models are characterized with ideal inputs and no output load. The
  chip's tools add the real drive, load and the chip's derates on the
  clock-to-output arcs.
- One lane gives one triangle per cycle for the block.
