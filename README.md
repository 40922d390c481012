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

**Release 1.2.1 is commit 549747e.** It has release 1.1's RTL, flow and
layout and the current testbench; `signoff run --record` (run
`release_1_2_1`) and `signoff run --release` both end `SIGNOFF PASS` on it,
with the sign-off limits compared. `doc/release.rst` gives every release,
its commit, its runs and its known limits.

Release 1.3 is not declared yet. Main carries its flow: the clock tree's
early leaves are delayed into one window, the scan chains are reordered by
clock-tree leaf once the tree is built, hold is repaired with the platform's
hold cells, and the ECO stage trims how far the `aclk` tree runs ahead of `clk`. From a clean
checkout of commit 0d8590b with an empty `build/`, `make signoff` (run
`clock_run`) ends `SIGNOFF PASS` and `SIGNOFF CHECKS PASS` and meets every
release-1.3 target below but the shift-mode skew (46.3 ps against 45.5).
The ECO stage's trim for it (commit d850b31), run on that run's routed
database (run `aclk_trim`), meets that one too, with `SIGNOFF PASS`. The
causes, fixes and figures are in `runs/clock_recovery.rst`.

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

The targets of release 1.3, on the final layout, by the project's own
reports (`make reports`, `make clock-power`, `make signoff-checks`). Skew is
the spread of the rising-edge arrival over every register and SRAM clock
pin of the clock, at SS unless a corner is named.

| Target | Limit | Release 1.1 (`release11_clean`) | `clock_run` (0d8590b) | `aclk_trim` (d850b31) |
|---|---|---|---|---|
| `clk` skew, `func`, SS (TT, FF) | at most 45.5 ps | 84.1 ps (69.8, 61.5) | 38.3 ps (38.4, 39.0) | 38.3 ps (38.4, 39.0) |
| `scan_clk` skew, `shift`, SS (TT, FF) | at most 45.5 ps | 99.4 ps (69.8, 61.5) | 46.3 ps (38.4, 39.0), missed | 38.3 ps (38.4, 39.0) |
| `clk` insertion at SS, min to max (mean) | reported | 333.7 to 417.9 (391.4) ps | 376.2 to 414.6 (392.9) ps | the same |
| `aclk` mean against `clk` at SS | within 30 ps | 14.8 ps after | 8.0 ps before | 19.5 ps before |
| Hold buffers, area | at most 2,787 | 5,574, 406.3 um2 | 2,215, 222.0 um2 | 2,215, 222.0 um2 |
| Clock network power at peak load | reported | 13.93 mW | 14.11 mW | 14.11 mW |
| Peak-load power, SRAMs as specified | at most 68.02 mW | 68.02 mW | 67.31 mW | 67.31 mW |
| Placed cells | fewer than 74,747 | 74,747 | 71,502 | 71,502 |
| Setup at SS | +16.5 ps or better | +16.5 ps | +20.4 ps | +20.4 ps |
| Hold, every corner, both modes | met | +4.2 ps worst | +2.5 ps worst (FF) | +2.5 ps worst (FF) |
| Port registers against their mean | within 45.5 ps | 16.6 ps | 18.4 ps | 18.4 ps |
| Clock-pin slew at TT (SS) | at most 60 ps | 46.2 (49.2) ps | 39.6 (49.3) ps | 39.6 (49.3) ps |
| Grid, outline, macros, die | as released | 215.352 x 154.440 um | the same placement database, byte for byte; IR drop 2.03% / 2.17% | the same |

`clock_run` is a clean `make signoff` from an empty `build/`. `aclk_trim`
ran the ECO stage of d850b31 again on `clock_run`'s routed database and
then `make signoff`; both end `SIGNOFF PASS` and `SIGNOFF CHECKS PASS`.
`runs/clock_recovery.rst` gives the hold buffers by group and every other
figure before and after.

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
- The hand-off views rebuild by content (commit 8972006): each view step
  has a stamp of its inputs' content and settings, as the flow's stages do,
  so a fresh clone with the built layout rewrites no view (16 steps
  unchanged in 1.3 s, against about 10 min). On run `clock_run`'s build,
  with every tracked file touched, `make views` reran no stage and no view
  in 2.1 s.
- The clock tree's skew and the hold repair, on main: causes read from
  release 1.1's layout, fixes at the causes, and a clean `make signoff`
  (run `clock_run`) that passes with every release-1.3 target met but
  the shift-mode skew (`runs/clock_recovery.rst`).

## What is open

`signoff/pending` is empty: every sign-off check passes.

- Release 1.3 is not declared. It needs a clean `make signoff` and a
  `signoff run --release` of main, with the views, the manifest, the
  picture and the integration notes renewed from that run.
- Shift-mode skew: run `clock_run` read 46.3 ps at SS against 45.5, the
  41 `aclk` registers 28.9 ps after the core registers' mean. The ECO
  stage now trims the `aclk` advance to 18 ps, and run `aclk_trim` read
  38.3 ps with it, but that run reran only the ECO stage on `clock_run`'s
  databases. A clean `make signoff` of d850b31 (run `clock_clean`)
  reached the end of its ECO stage with the same clock figures (`clk` and
  `scan_clk` 38.3 ps at SS, `aclk` 19.5 ps before `clk`, flow setup
  +20.4 ps and hold +2.5 ps) and was stopped before its sign-off ended.
- The seven latest leaves of the clock tree, a cache branch on long nets,
  set the window's top; four attempts to bring them forward failed
  (`runs/clock_recovery.rst`, section *What was tried and dropped*).
- The write path into the cache SRAMs now holds about half of the hold
  buffers (1,023 of 2,215 in `clock_run`), and the hold report leaves 331
  of them on no functional path, since its search stops at eight paths to
  an endpoint.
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
| `make views`, `make check-views`, `make views-selftest` | The hand-off views into `build/views/`, their checks, and each check on a bad input; each view step reruns only when the content of its inputs changes |
| `make reports`, `make pictures` | Cells by stage, hold buffers by path group, SRAM clocks, clock slew and skew per mode and corner; the layout by unit |
| `make clock-sinks` | Every clock pin's arrival with its path through the tree, per mode and corner, and the hold buffers traced to their sources and loads |
| `make clock-power` | Clock network power at peak load from the sign-off run's per-instance power (`build/reports/clock_power.csv`) |
| `make clock-drive` | Worst slacks with the clock pins driven by stronger buffers than the constraints' (`runs/clock_drive.csv`) |
| `make checks-selftest` | Runs each of the project's own sign-off checks on a bad input, which must fail |
| `make sources` | Copies the bump feed points of the power grid step into the sign-off configuration |
| `python3 model/gen_cases.py` | Regenerates `tests/cases/` |

Every stage runs on 7 threads, and detailed routing on 4 (`NUM_CORES`,
`ROUTE_THREADS` in `flow/config.mk`); at a fixed count the stages repeat
exactly. `build/` may be a link to a scratch folder; every result is rebuilt
from the committed files.

The RTL is that of commit 6002aa4. `doc/release.rst` (section *Commits
and runs*) lists the commit and the runs of every release. Figures of main
come from run `clock_run` at commit 0d8590b; later commits add the ECO
stage's `aclk` trim (run `aclk_trim`, commit d850b31; its setting was
renamed `ACLK_ECO_ADVANCE` in a0aff08 with no other change), the cell
report's sorting, the clock-sink and hold-trace reports and the documents.
