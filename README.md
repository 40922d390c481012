# Hendaye-TCD

Hendaye-TCD is the compressed triangle-cluster decoder of a GPU ray-tracing
core. The traversal unit names a cluster, the block fetches its 1 KB from the
L1 into a 16-slot cluster cache, and a decode lane turns it into triangles of
three FP32 vertices, one per cycle, on a valid/ready port to the intersection
tester. The block also carries the traversal unit's 576-bit node-return bus
from its west edge to its east edge in exactly two cycles. It is built flat in
ASAP7 at 1.1 GHz as the level `hendaye_tcd`, with one decode lane
(`LANES = 1`, chosen from the first synthesis count) and seven SRAM macros.

![Routed layout](runs/routed_layout.png)

Routed layout of run `first_signoff` (`scripts/layout_picture.py`, M3 to
M7). The drop map of the same run is `runs/ir_drop.png` and the congestion
map of its global route `runs/congestion_map.png`.

The specification is in `doc/` (start at `doc/index.rst`): the cluster format,
the ports, registers and latencies, the units, the design review table and
the integration notes.

## RTL freeze

The RTL is frozen at commit 6002aa4: any later RTL change needs a reason from
a report, a review case or a failing test. At freeze, synthesis gives
64,868 cells (12,008 scan flops), and the layout of run
`first_signoff` holds 85,890 placed cells (fill, tap and decap aside) and
7 macros in a die of 215.352 x 154.440 um (33,259 um2; core 213.192 x
152.280 um, 32,465 um2) at 46.7% utilization at the floorplan
(`runs/first_signoff.rst`).

## Targets and results

Figures come from the run named in each row, on the commit named at the
end. Figures that rest on the SRAMs' typical-only views are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput per lane | 124 to 130 cycles per cluster | 124 | bench `+test=workload` |
| Peak-load window | at least 150 cycles | 155 cycles (6179.8 to 6319.9 ns) | bench `+test=workload` |
| Setup at SS, TT, FF, routed, 1.1 GHz | slack 0 | -12.8 ps at SS on 2 endpoints (pending); TT +117.8, FF +169.1 ps | `first_signoff` |
| Hold at SS, TT, FF, both modes | slack 0 | +8.1 ps worst (FF) | `first_signoff` |
| Shift mode at 200 MHz | closed | setup +2,351 ps, hold +8.1 ps | `first_signoff` |
| Clock-pin slew at TT | at most 60 ps | 71.3 ps at 2 of 12,010 pins (pending) | `first_signoff` |
| aclk against clk insertion at SS | within 30 ps | aclk 12.8 ps ahead | `first_signoff` (`make check-clock-insertion`) |
| Port registers against the mean arrival | within 5% of the period | port skew 35.1 ps | `first_signoff` |
| Static IR drop per rail at 1.25 x peak | 3% (2.4% at peak) | 2.54% VDD, 2.55% VSS (2.03% and 2.04% at peak) | `first_signoff` |
| Peak-load power | reported | 100.08 mW: cells 39.91, SRAMs 52.57, passing bus 7.61 | `first_signoff` |
| DRC, LVS, routing | clean | 0 markers outside the kit's stock rules, LVS clean, 0 router violations | `first_signoff` |
| Equivalence and RTL comparison | proved | both pass; the RTL comparison rests one point of 38,779 on random cycles | `first_signoff` |
| Starting utilization, aspect | 47%, 1.4 | 46.7%, 1.400 | `first_signoff` |
| SLVT share | at most 25% of cells | 0.7% | `first_signoff` |
| Scan | 32 chains | 32 chains of 375 to 376 flops, every chain shifted | `first_signoff` (`make check-scan`) |
| Placed cells | about 50,000 | 85,890 (64,660 at the first placement) | `first_signoff`, `first_placement` |
| Coverage | 90% of lines and branches | 99.6% lines, 99.3% branches | `first_signoff` |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | `first_signoff` |

This is one level, so there is no flat timing across a hierarchy to run.

## What is closed

- Specification, reference model and 144 generated cases (`model/`,
  `tests/cases/`), with the latencies at the ports and both review rounds
  in the review table (DR-1 to DR-19).
- RTL of every unit at full size (`rtl/`), one lane, frozen.
- Self-checking testbench of twelve runs (`tb/`); coverage and mutants pass.
- Constraints for the `func` and `shift` modes (`constraints/`).
- Flow from synthesis to GDS (`Makefile`, `flow/`): scan stitched into 32
  chains, clock trees from the clock muxes with the SRAM clock pins on the
  register tree, the M7 to M9 grid fed at the bumps, global and detailed
  route, fill and GDS, each stage rerun only when its inputs change.
- A full sign-off run on the routed layout in both modes (`first_signoff`),
  with DRC, LVS, routing, IR drop, power, equivalence and gate simulation
  passing, and the project's own checks (`make signoff-checks`) passing.

## What is open

Every open item stands in `signoff/pending` with its figure.

- Setup at SS misses by 12.8 ps on two endpoints of the slot table's
  victim choice; four pins miss the slew limit by 2.4 ps; two clock pins
  of the cache tree reach 71.3 ps at TT. The timing ECO stage
  (`flow/eco.tcl`, `make eco`) is written for these and has not yet been
  through sign-off.
- `runs/signoff.csv` is not recorded yet, so the `record` check fails.
- The placed count is 85,890, far above the planned 50,000: the tree stage
  adds 8,511 hold buffers at its 20 ps margin.
- The clock-slew repair exists twice, in the tree stage and in
  `flow/clock_slew.tcl` for the ECO.
- One lane gives one triangle per cycle for the block, where the
  requirements describe two with the planned two lanes.
- The hand-off views (LEF, Liberty, netlist, SPEF, SDC) are not built.

## Building and testing

The project needs the installed tools: `signoff` (the project's sign-off),
Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog,
KLayout, Python 3 and GNU make, with the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`.

| Command | Does |
|---|---|
| `make ci` | The test command: model check, bench, mutants and coverage, four-state check, flow to global placement with its gates and the floorplan check, and `signoff --early` |
| `make synth`, `floorplan`, `place`, `cts`, `global-route`, `route`, `final` | Flow stages into `build/flow/`; each reruns only when the content of its inputs changes |
| `make signoff` | Every stage, then `signoff run signoff/hendaye_tcd.toml` and the project's own checks (`make signoff-checks`) |
| `make checks-selftest` | Runs each of the project's own checks on a bad input, which must fail |
| `make sources` | Copies the bump feed points of the power grid step into the sign-off configuration |
| `python3 model/gen_cases.py` | Regenerates `tests/cases/` |

`build/` may be a link to a scratch folder; every result is rebuilt from the
committed files. This is one level, so there is no flat timing across a
hierarchy to run.

The RTL is that of commit 6002aa4; the figures of `first_signoff` come from
the flow of commit 52bc785, and the sign-off run and own checks were made
on that layout with the configuration of this commit. CI passed on a clean
clone of 52bc785 in 10 min 41 s.
