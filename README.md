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

Routed layout after the timing ECO, run `timing_eco` (`scripts/layout_picture.py`,
M3 to M7). The drop map of run `first_signoff` is `runs/ir_drop.png` and the
congestion map of its global route `runs/congestion_map.png`.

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
| Setup at SS, TT, FF, routed, 1.1 GHz | slack 0 | +10.4, +118.0, +170.0 ps (-12.8 ps at SS before the ECO) | `timing_eco` |
| Hold at SS, TT, FF, both modes | slack 0 | +7.0 ps worst (FF, shift) | `timing_eco` |
| Shift mode at 200 MHz | closed | setup +2,369 ps, hold +7.0 ps | `timing_eco` |
| Clock-pin slew at TT | at most 60 ps | 69.6 ps at 2 of 12,010 pins (pending) | `timing_eco` |
| Data slew at SS | Liberty's 320 ps | met (4 pins at 322.4 ps before the ECO) | `timing_eco` |
| aclk against clk insertion at SS | within 30 ps | aclk 6.1 ps behind | `timing_eco` (`make check-clock-insertion`) |
| Port registers against the mean arrival | within 5% of the period | port skew 49.2 ps, inside the check's bound | `timing_eco` |
| Static IR drop per rail at 1.25 x peak | 3% (2.4% at peak) | 2.54% VDD, 2.55% VSS (2.03% and 2.04% at peak) | `timing_eco` |
| Peak-load power | reported | 100.11 mW: cells 39.93, SRAMs 52.57, passing bus 7.61 | `timing_eco` |
| DRC, LVS, routing | clean | 0 markers outside the kit's stock rules, LVS clean, 0 router violations | `timing_eco` |
| Equivalence and RTL comparison | proved | both pass; the RTL comparison rests one point of 38,779 on random cycles | `timing_eco` |
| Starting utilization, aspect | 47%, 1.4 | 46.7%, 1.400 | `first_signoff` |
| SLVT share | at most 25% of cells | 0.9% | `timing_eco` |
| Scan | 32 chains | 32 chains of 375 to 376 flops, every chain shifted | `timing_eco` (`make check-scan`) |
| Placed cells | about 50,000 | 85,890 (64,660 at the first placement) | `first_signoff`, `first_placement` |
| Coverage | 90% of lines and branches | 99.6% lines, 99.3% branches | `timing_eco` |
| Mutants | 26 of 30, 14 of 20 in control | 26 of 30, 19 of 20 | `timing_eco` |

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
- Full sign-off runs on the routed layout in both modes (`first_signoff`,
  then `timing_eco` after the threshold-swap ECO stage), with timing,
  electrical, DRC, LVS, routing, IR drop, power, equivalence and gate
  simulation passing, and each target of `make signoff-checks` run one by
  one and passing on both layouts (the four-state check, which reads only
  the RTL, on the first). `runs/signoff.csv` holds the figures recorded by the run on `11_eco`.

## What is open

Every open item stands in `signoff/pending` with its figure.

- Two clock pins of the cache tree reach 69.6 ps at TT against 60 ps. The
  slew repair could not upsize their buffers further, so the leaf net
  needs splitting, which the threshold-swap ECO cannot do without routing
  again.
- The placed count is 85,890, far above the planned 50,000: the tree stage
  adds 8,511 hold buffers at its 20 ps margin.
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
| `make synth`, `floorplan`, `place`, `cts`, `global-route`, `route`, `final`, `eco` | Flow stages into `build/flow/`; each reruns only when the content of its inputs changes |
| `make signoff` | Every stage, then `signoff run signoff/hendaye_tcd.toml` and the project's own checks (`make signoff-checks`) |
| `make checks-selftest` | Runs each of the project's own checks on a bad input, which must fail |
| `make sources` | Copies the bump feed points of the power grid step into the sign-off configuration |
| `python3 model/gen_cases.py` | Regenerates `tests/cases/` |

`build/` may be a link to a scratch folder; every result is rebuilt from the
committed files.

The RTL is that of commit 6002aa4. The figures of `first_signoff` come from
the flow of commit 52bc785 with the configuration of 857c5d3, and those of
`timing_eco` from the ECO stage and configuration of commit ac066bb. CI passed on a clean clone of 9dba2c1 in 8 min 48 s.
