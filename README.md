# Hendaye-TCD

Hendaye-TCD is the compressed triangle-cluster decoder of a GPU ray-tracing
core. The traversal unit names a cluster, the block fetches its 1 KB from the
L1 into a 16-slot cluster cache, and a decode lane turns it into triangles of
three FP32 vertices, one per cycle, on a valid/ready port to the intersection
tester. The block also carries the traversal unit's 576-bit node-return bus
from its west edge to its east edge in exactly two cycles. It is built flat in
ASAP7 at 1.1 GHz as the level `hendaye_tcd`, with one decode lane
(`LANES = 1`) and seven SRAM macros, in a die of 215.352 x 154.440 um.

![Routed layout by unit](runs/layout_units.png)

The routed layout of release 1.1 (run `release11_clean`), coloured by unit
(`make pictures`, `scripts/unit_picture.py`). Registers take their unit from their names and
the flattened logic from the cells it drives, so unit borders are
approximate. The larger picture is `runs/layout_units_large.png`.

**Release 1.2.1 is commit 549747e.** It is release 1.2 with the cache
port's arbitration tested: the interface states the round robin's order and
two latencies on fixed clusters where one lane's reads meet, and
`+test=review_cases +part=arbitration` checks them, so the two arbiter
mutants that release 1.2 left alive are caught. On release 1.1's layout and
the bench of commit d0394d7, `signoff run --record` (run `release_1_2_1`)
and `signoff run --release` both end `SIGNOFF PASS`, with the sign-off
limits compared, and `make signoff-checks`, `make check-views` and
`make checks-selftest` pass.

Release 1.2 is commit b8a7825. It has the
RTL, flow and layout of release 1.1 with a better testbench (zero
coordinate sums, the counters' carry into their upper half) and the peak-load
power split counted as the specification counts the SRAMs. On release 1.1's
layout and the bench of commit 6c0357e, `signoff run --record` (run
`release_1_2`) and `signoff run --release` both end `SIGNOFF PASS`, with
the sign-off limits compared, and `make signoff-checks` passes.

Release 1.1 is commit 01ea368. Release 1.1 is release 1.0 with the ECO
stage reading the extracted wires before the constraints, so that the flow
reads setup as sign-off does (setup at SS +16.5 ps against +11.3 ps). A
clean checkout of its flow (commit 460720e) with an empty `build/` ran
`make signoff` and `make views` end to end in 1 h 58 min at 7 threads
(detailed routing on 4), ending `SIGNOFF PASS` in both modes with the
project's own checks and the hand-off views' checks passing (run
`release11_clean`).

Release 1.0 is commit 081992f. Its end-to-end run from a clean checkout
(run `release_clean`, commit 1fe911f, whose flow is 081992f's) rebuilt
every database of its sign-off byte for byte but the global route's (same
guides, different bytes) and repeated every figure but the mutants'
control score (19 of 20 against 18).
`doc/release.rst` says what each release contains and its known limits.

## Targets and results

Figures come from run `release11_clean`, the end-to-end sign-off of
release 1.1 at commit 460720e, unless a row names another run. Runs
`release_1_2` and `release_1_2_1` signed the same layout with the benches
of releases 1.2 and 1.2.1 and gave the same timing, IR, power and layout
figures
(`runs/release.rst` gives the runs and their commits).
Figures that rest on the SRAMs' typical-only views are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput per lane | 124 to 130 cycles per cluster | 124 | bench `+test=workload` |
| Peak-load window | at least 150 cycles | 155 cycles (6179.8 to 6319.9 ns) | bench `+test=workload` |
| Setup at SS, TT, FF, routed, 1.1 GHz | slack 0 | +16.5, +122.5, +176.4 ps | `release11_clean` |
| Hold at SS, TT, FF, both modes | slack 0 | +4.2 ps worst (FF) | `release11_clean` |
| Shift mode at 200 MHz | closed | setup +2,350 ps, hold +4.2 ps | `release11_clean` |
| Clock-pin slew at TT | at most 60 ps | 46.2 ps (49.2 ps at SS) | `release11_clean` |
| Port registers against their mean arrival | within 5% of the period (45.5 ps) | 16.6 ps | `release11_clean` |
| aclk against clk insertion at SS | within 30 ps | aclk 14.7 ps behind | `release11_clean` (`make check-clock-insertion`) |
| Static IR drop per rail at peak (1.25 x peak) | 2.4% (3%) | VDD 2.03% (2.54%), VSS 2.18% (2.72%), at the signed-off 98.57 mW | `release11_clean` |
| Peak-load power, SRAMs as the specification counts them | reported | 68.02 mW: cells 38.62, SRAMs 22.00 (4 x 4 mW and 3 x 2 mW, each accessed in every cycle), passing bus 7.39 | `release11_clean` |
| Peak-load power as signed off | reported | 98.57 mW: the SRAMs at 52.56, their views' 30.56 mW plus the specification's 22.00 | `release11_clean` |
| Data slew and capacitance, both modes | Liberty's limits (320 ps) | 0 pins over; worst slew 306.9 ps at SS | `release11_clean` |
| DRC, LVS, routing | clean | clean, clean, 0 router violations | `release11_clean` |
| Equivalence, RTL comparison, gate simulation | proved, passing | equivalence proved; the RTL comparison proves 38,778 of 38,779 compare points and rests one (`u_decoder.buffer_line[0]`) on 64 random runs of 20,000 cycles; gate simulation passes | `release11_clean` |
| Die area | 33,259 um2 within 1% | 215.352 x 154.440 um, 33,259 um2 | `release11_clean` |
| Starting utilization, aspect | 47%, 1.4 | 46.7%, 1.400 | `release11_clean` (`make check-floorplan-final`) |
| SLVT share | at most 25% of cells | 1.3% (967 of 74,747) | `release11_clean` (`make check-floorplan-final`) |
| Scan | 32 chains | 32 chains of 375 to 376 flops, every chain shifted | `release11_clean` (`make check-scan`) |
| Placed cells | about 65,000 after synthesis plus about 15% | 74,747 (5,574 hold buffers) | `release11_clean` |
| Hand-off views | built and checked | every view; models within 2 ps of the flat block | `release11_clean` (`make check-views`) |
| Coverage | 90% of lines and branches | 99.6% lines, 99.3% branches | `release_1_2_1` |
| Mutants | 26 of 30, 14 of 20 in control | default draw 27 of 30, 18 of 20 in both sign-off runs, which drew the bit-28 carry (19 of 20 in `arb_default`, which did not); second draw (`--seed 2`) 29 of 30, 17 of 20 | `release_1_2_1`, `arb_default`, `arb_seed2` (`runs/mutants.rst`) |

This is one level, so there is no flat timing across a hierarchy to run.

## What is closed

- Specification, reference model and 155 generated cases (`model/`,
  `tests/cases/`), with the latencies at the ports and both review rounds
  in the review table (DR-1 to DR-19).
- RTL of every unit at full size (`rtl/`), one lane, frozen at commit 6002aa4.
- Self-checking testbench of twelve runs (`tb/`); coverage and mutants pass.
- Constraints for the `func` and `shift` modes (`constraints/`).
- Flow from synthesis to GDS (`Makefile`, `flow/`), from a clean checkout:
  scan stitched into 32 chains, timing-driven placement, clock trees from
  the clock muxes with each SRAM clocked by a buffer of its own two levels
  up the register tree, hold repaired to zero at the tree stage and to
  10 ps on the global route in both modes, the M7 to M9 grid fed at the
  bumps with two-column via stacks, detailed route, fill, and an ECO stage
  that swaps thresholds and repairs what is left with routed buffers.
- Sign-off of the routed layout in both modes (`SIGNOFF PASS`, run
  `release11_clean`), with the project's own checks (`make signoff-checks`)
  and the views' checks passing on the same layout.
- The end-to-end build of each release from a clean checkout with an empty
  `build/`: `make signoff` and `make views` at 7 threads (detailed routing
  on 4), 2 h 0 min for release 1.0 (`release_clean`) and 1 h 58 min for
  release 1.1 (`release11_clean`), both on a machine shared by the two runs
  (`runs/release.rst`).
- The gap between the flow's setup and sign-off's (10 to 13.5 ps in the
  runs of release 1.0): the ECO stage picked the register that places the
  input budgets before reading the SPEF. It now reads the SPEF first, and
  the two read 16.3 and 16.5 ps (`runs/closure.rst`, section *Flow against
  sign-off on input paths*). The route and final stages' reports read the
  same way from commit dab833f on, whose end-to-end run (`release12_clean`)
  rebuilt release 1.1's databases byte for byte.
- The clock-pin slew (46.2 ps at TT against 60), with the cause in
  `runs/closure.rst`: two 25 fF SRAM clock pins on one leaf.
- The hold repair and the placed count: 5,574 hold buffers against 16,686,
  and 74,747 placed cells against 85,890, by path group and by stage in
  `runs/closure.rst`, `runs/hold_groups.csv` and `runs/cells.csv`.
- The hand-off views (`make views`: GDS, LEF, Verilog with and without
  supplies, SPEF, SDC per mode and corner, Liberty per mode and corner with
  early and late arcs), their checks (`make check-views`) and each check on
  a bad input (`make views-selftest`), listed in `runs/release_manifest.csv`.
- The integration notes (`doc/integration.rst`) with every figure measured,
  and the release notes (`doc/release.rst`).
- The peak-load power split as the specification counts the SRAMs (68.02
  mW, SRAMs 22.00), with each macro's view and added share and the access
  rates of the peak window printed by `make signoff-checks`, which fails
  when the power table lacks a macro or the parts do not add up.
- Every survivor of the default draw and of a second draw (`--seed 2`)
  traced to its cause by running it beside the RTL in all twelve runs
  (`runs/mutants.rst`). The two that a test reaches and no run checked now
  have tests: zero coordinate sums (`+test=review_cases +part=zero`) and
  the counters' carry into their upper half (`+test=l1_errors`).
- The cache port's arbitration: the interface states the round robin's
  order and two exact latencies on fixed clusters P to T where the lane's
  aligner and decoder reads meet, one served each way, and
  `+test=review_cases +part=arbitration` checks them (case class 15). Both
  arbiter mutants are caught (runs `arb_default`, `arb_seed2`).

## What is open

`signoff/pending` is empty: every sign-off check passes.

- The mutants' control score moves between sign-off runs (18 or 19 of 20;
  the bar is 14) because sign-off's default draw holds a different control
  list in different runs of the same sources; the bench repeats exactly
  (`runs/mutants.rst`, section *Control score*). The draw is the
  command's own, and no project check stands in for it.
- The survivors left move no port in any run (`runs/mutants.rst`,
  section *Survivors that no test can reach*); the bit-28 carry of
  `L1_ERRORS` needs 2^28 events. The control mutant on `request_open`
  (drawn in some runs) would need a bound in the interface on when a slot
  with an L1 error loses its last pin.
- One lane gives one triangle per cycle for the block, where the
  requirements describe two with the planned two lanes.
- The SRAMs have typical-only views (10% derate), so every SRAM figure is
  an estimate.

## Building and testing

The project needs the installed tools: `signoff` (the project's sign-off),
Yosys with `read_slang`, OpenROAD with OpenSTA (`openroad`, `sta`),
Verilator, Icarus Verilog, KLayout with its Python module (`$PYTHON_EXE`),
Python 3 and GNU make, with the ASAP7 platform of OpenROAD-flow-scripts under
`$FLOW_HOME`.

| Command | Does |
|---|---|
| `make ci` | The test command: model check, bench, mutants and coverage, four-state check, flow to global placement with its gates and the floorplan check, and `signoff --early` |
| `make synth`, `floorplan`, `place`, `cts`, `global-route`, `route`, `final`, `eco` | Flow stages into `build/flow/`; each reruns only when the content of its inputs changes |
| `make signoff` | Every stage, `signoff run signoff/hendaye_tcd.toml`, the project's own checks (`make signoff-checks`) and the hand-off views with their checks (`make views check-views`); `SIGNOFF_ARGS=--record` renews `runs/signoff.csv` |
| `make views`, `make check-views`, `make views-selftest` | The hand-off views into `build/views/`, their checks, and each check on a bad input |
| `make reports`, `make pictures` | Cells by stage, hold buffers by path group, SRAM clocks, clock slew and skew per mode and corner; the layout by unit |
| `make clock-drive` | Worst slacks with the clock pins driven by stronger buffers than the constraints' (`runs/clock_drive.csv`) |
| `make checks-selftest` | Runs each of the project's own sign-off checks on a bad input, which must fail |
| `make sources` | Copies the bump feed points of the power grid step into the sign-off configuration |
| `python3 model/gen_cases.py` | Regenerates `tests/cases/` |

Every stage runs on 7 threads, and detailed routing on 4 (`NUM_CORES`,
`ROUTE_THREADS` in `flow/config.mk`); at a fixed count the stages repeat
exactly. `build/` may be a link to a scratch folder; every result is rebuilt
from the committed files.

The RTL is that of commit 6002aa4. Run `release11_clean` built every stage
and the views from a clean checkout of commit 460720e. Commit dab833f
changed only the timing reports of the route and final stages, and run
`release12_clean` built it end to end from a clean checkout with the same
route, final and ECO databases and the same figures (control score aside).
Commit e219f85 changed the project's power check and commits 6c0357e and
d0394d7 the testbench, its cases and the interface chapter, none a stage
input, and runs `release_1_2` and `release_1_2_1` signed the same layout
with them. CI passed on a clean clone of 549747e, the release commit, in
8 min 16 s, with an empty home folder. After the release, commit 8680a05
put the bench's repeated tester and L1 set-up into two tasks; in run
`bench_tasks` (`--only lock,design,bench,mutants,coverage`) every bench
log equals `arb_default`'s but for wall times and the line of `$finish`,
coverage is the same, and the mutants give 27 of 30 and 18 of 20 (the
draw of the sign-off runs). The other commits after d0394d7 change only
records and documents. CI passed on a clean clone of 8680a05 in 8 min
43 s, with an empty home folder.
