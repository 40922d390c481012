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

The routed layout of release 1.5 (run `owed_tags`), coloured by unit
(`make pictures`, `scripts/unit_picture.py`). Registers take their unit from their names and
the flattened logic from the cells it drives, so unit borders are
approximate. The larger picture is `runs/layout_units_large.png`.

**Release 1.5 is commit 40e3317.** It repairs two faults of release 1.4's
record of the L1 lines owed across a core reset. After a power-up with
the two resets apart, which the integration notes allow, release 1.4 could
hang, and a response that answered no line request could let an old line
into a new fill of a cluster that changed in memory. The fill engine now
keeps the list positions of the lines owed at a core reset and reads
their addresses from the miss list and the slot tags, the record is
cleared by the two resets together and forgotten after 1,024 cycles
without an answer, and `req_ready` stays 0 after a core reset until the
old lines are answered (Interface, sections *Cluster request* and *L1
request and response*). The block keeps release 1.4's outline, pins,
macro placement and grid, and the floorplan now holds the frozen core,
in which the repaired netlist starts at 47.1%. It was laid out anew by the
flow, not changed by an ECO or a metal change of release 1.4's layout, so
no ECO script or patch of an older layout is needed or kept. Two earlier
layouts of the repair kept a 400-bit history of the misses and missed the
die-area goal or the clock skew (runs `owed_record` and
`owed_record_wide`, `runs/release.rst`).

Run `owed_tags` built commit fe3ba99 from a clean clone with an empty
`build/` (`make eco`). On commit 87423d7, which changes only the bench,
the documents, the checks' self-test and `signoff/pending` since, `make signoff
SIGNOFF_ARGS=--record RUN=owed_tags` and, beside it on the same build,
`signoff run --release` both end `SIGNOFF PASS`, with the sign-off limits
compared, and `make signoff-checks` and `make check-views` pass on the
same layout. Every target below is met, and `signoff/pending` is empty.
`doc/release.rst` gives every release, its commit, its runs and its known
limits.

## Targets and results

Figures come from run `owed_tags`, the end-to-end sign-off of release
1.5 from a clean checkout with an empty `build/` (`runs/release.rst`,
section *Run owed_tags*), unless a row names another run. Figures that
rest on the SRAMs' typical-only views are estimates.

The targets set for release 1.3, on the final layout, by the project's own
reports (`make reports`, `make clock-power`, `make signoff-checks`). Skew is
the spread of the rising-edge arrival over every register and SRAM clock
pin of the clock, at SS unless a corner is named.

| Target | Limit | Release 1.4 (`late_select`) | Release 1.5 (`owed_tags`) |
|---|---|---|---|
| `clk` skew, `func`, SS (TT, FF) | at most 45.5 ps | 40.1 ps (36.4, 39.2) | 36.4 ps (33.3, 35.8) |
| `scan_clk` skew, `shift`, SS (TT, FF) | at most 45.5 ps | 40.1 ps (36.4, 39.2) | 36.4 ps (33.3, 35.8) |
| `clk` insertion at SS, min to max (mean) | reported | 374.1 to 414.2 (394.0) ps | 374.0 to 410.4 (393.7) ps |
| `scan_clk` insertion at SS, min to max (mean) | reported | 408.6 to 448.6 (428.5) ps | 420.0 to 456.4 (439.7) ps |
| `aclk` mean against `clk` at SS | within 30 ps | 18.9 ps before | 20.4 ps before |
| Hold buffers, area | at most 2,787 | 2,346, 235.1 um2 | 2,386, 237.7 um2 |
| Clock network power at peak load | reported | 13.76 mW | 13.89 mW |
| Peak-load power, SRAMs as specified | at most 68.02 mW | 67.19 mW | 67.30 mW |
| Placed cells | fewer than 74,747 | 71,815 | 72,866 |
| Setup at SS | +16.5 ps or better | +24.1 ps | +20.5 ps |
| Hold, every corner, both modes | met | +4.1 ps worst (FF) | +4.4 ps worst (FF) |
| Port registers against their mean | within 45.5 ps | 18.7 ps | 18.7 ps |
| Clock-pin slew at TT (SS) | at most 60 ps | 38.7 (48.4) ps | 38.9 (48.6) ps |
| Grid, outline, macros, die | as released | 215.352 x 154.440 um | the same outline, pins, macros and grid; a new placement |

Release 1.1's figures, from which the limits were set, and the causes
behind release 1.3's are in `doc/release.rst` and
`runs/clock_recovery.rst`. The flow's clock report and `make
check-clock-insertion` count each register at its active edge: four lockup
latches open on the falling edge of `clk`, and read that way the `clk`
registers lie at 375.0 to 415.4 ps at SS, with `aclk` 20.4 ps ahead.
Sign-off's own `clock_skew_ns` reads 40.5 ps.

The specification's targets:

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput per lane | 124 to 130 cycles per cluster | 124 | bench `+test=workload` |
| Peak-load window | at least 150 cycles | 155 cycles (6179.8 to 6319.9 ns) | bench `+test=workload` |
| Setup at SS, TT, FF, routed, 1.1 GHz | slack 0 | +20.5, +141.0, +194.6 ps | `owed_tags` |
| Hold at SS, TT, FF, both modes | slack 0 | +4.4 ps worst (FF) | `owed_tags` |
| Shift mode at 200 MHz | closed | setup +2,193 ps, hold +4.4 ps, every scan flop timed | `owed_tags` |
| Clock-pin slew at TT | at most 60 ps | 38.9 ps (48.6 ps at SS) | `owed_tags` |
| Port registers against their mean arrival | within 5% of the period (45.5 ps) | 18.7 ps | `owed_tags` |
| aclk against clk insertion at SS | within 30 ps | aclk 20.4 ps ahead | `owed_tags` (`make check-clock-insertion`) |
| Static IR drop per rail at peak (1.25 x peak) | 2.4% (3%) | VDD 2.03% (2.53%), VSS 2.08% (2.60%), at the signed-off 97.87 mW | `owed_tags` |
| Peak-load power, SRAMs as the specification counts them | reported | 67.30 mW: cells 38.27, SRAMs 22.00 (4 x 4 mW and 3 x 2 mW, each accessed in every cycle), passing bus 7.03 | `owed_tags` |
| Peak-load power as signed off | reported | 97.87 mW: the SRAMs at 52.56, their views' 30.56 mW plus the specification's 22.00 | `owed_tags` |
| Data slew and capacitance, both modes | Liberty's limits (320 ps) | 0 pins over; worst slew 313.3 ps at SS | `owed_tags` |
| DRC, LVS, routing | clean | clean, clean, 0 router violations | `owed_tags` |
| Equivalence, RTL comparison, gate simulation | proved, passing | equivalence proved; the RTL comparison proves 38,877 of 38,878 compare points and rests one (`u_decoder.buffer_line[0]`) on 20,000 random cycles; gate simulation passes | `owed_tags` |
| Die area | 33,259 um2 within 1% | 215.352 x 154.440 um, 33,259 um2, the frozen outline | `owed_tags` |
| Starting utilization, aspect | 47%, 1.4 | 47.1%, 1.400 | `owed_tags` (`make check-floorplan-final`) |
| SLVT share | at most 25% of cells | 1.2% (858 of 72,866) | `owed_tags` (`make check-floorplan-final`) |
| Scan | 32 chains | 32 chains of 376 to 377 flops (12,041), every chain shifted | `owed_tags` (`make check-scan`) |
| Placed cells | about 65,000 after synthesis plus about 15% | 72,866 (65,946 after synthesis, 2,386 hold buffers) | `owed_tags` |
| Hand-off views | built and checked | every view; models within 2.0 ps of the flat block | `owed_tags` (`make check-views`) |
| Coverage | 90% of lines and branches | 99.8% lines, 99.8% branches | `owed_tags` |
| Mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 in both sign-off runs; survivors 20, 27 and 97, each traced | `owed_tags` (`runs/mutants.rst`) |

This is one level, so there is no flat timing across a hierarchy to run.

## What is closed

- Specification, reference model and 155 generated cases (`model/`,
  `tests/cases/`), with the latencies at the ports and both review rounds
  in the review table (DR-1 to DR-19).
- RTL of every unit at full size (`rtl/`), one lane, frozen at commit 6002aa4
  for release 1.3 and changed for the repairs of release 1.4 up to commit
  30c7e88 and of release 1.5 up to commit fe3ba99.
- Self-checking testbench of twelve runs (`tb/`); coverage and mutants pass.
- Constraints for the `func` and `shift` modes (`constraints/`).
- Flow from synthesis to GDS (`Makefile`, `flow/`), from a clean checkout:
  scan stitched into 32 chains, timing-driven placement, clock trees from
  the clock muxes with each SRAM clocked by a buffer of its own two levels
  up the register tree, setup repaired to a 10 ps margin at placement, the
  tree stage and global route, hold repaired to zero at the tree stage and
  to 10 ps on the global route in both modes, the M7 to M9 grid fed at the
  bumps with two-column via stacks, detailed route, fill, and an ECO stage
  that swaps thresholds and repairs what is left with routed buffers. The
  floorplan holds the frozen core and stops when the netlist starts more
  than half a point from 47% in it (`CORE_SIZE` in `flow/config.mk`).
- Sign-off of the routed layout in both modes (`SIGNOFF PASS` in
  `signoff run --record` and `--release`, run `owed_tags`), with the
  project's own checks (`make signoff-checks`), the views' checks and both
  self-tests (`make checks-selftest`, `make views-selftest`) passing on the
  same layout.
- The end-to-end build of each release from a clean checkout with an empty
  `build/`: `make signoff` and `make views` at 7 threads (detailed routing
  on 4), 2 h 0 min for release 1.0 (`release_clean`) and 1 h 58 min for
  release 1.1 (`release11_clean`), both on a machine shared by the two runs,
  2 h 16 min for release 1.3 (`release_1_3`), whose ECO stage took
  23 min, 1 h 37 min to the ECO stage for release 1.4 (`late_select`),
  whose detailed route took 46 min and ECO stage 19 min, and 1 h 57 min
  for release 1.5 (`owed_tags`), whose detailed route took 54 min and ECO
  stage 20 min (`runs/release.rst`).
- The gap between the flow's setup and sign-off's (10 to 13.5 ps in the
  runs of release 1.0): the ECO stage picked the register that places the
  input budgets before reading the SPEF. It now reads the SPEF first, and
  the two read 16.3 and 16.5 ps (`runs/closure.rst`, section *Flow against
  sign-off on input paths*). The route and final stages' reports read the
  same way from commit dab833f on, whose end-to-end run (`release12_clean`)
  rebuilt release 1.1's databases byte for byte.
- The clock-pin slew: 46.2 ps at TT against 60 in release 1.1, with the
  cause in `runs/closure.rst` (two 25 fF SRAM clock pins on one leaf),
  39.6 ps in release 1.3, 38.7 ps in release 1.4 and 38.9 ps in release
  1.5.
- The hold repair and the placed count of release 1.0: 5,574 hold buffers
  against 16,686, and 74,747 placed cells against 85,890, by path group
  and by stage in `runs/closure.rst`. `runs/hold_groups.csv` and
  `runs/cells.csv` now hold release 1.5's (2,386 and 72,866, run
  `owed_tags`).
- The hand-off views (`make views`: GDS, LEF, Verilog with and without
  supplies, SPEF, SDC per mode and corner, Liberty per mode and corner with
  early and late arcs), their checks (`make check-views`) and each check on
  a bad input (`make views-selftest`), listed in `runs/release_manifest.csv`.
- The integration notes (`doc/integration.rst`) with every figure measured,
  and the release notes (`doc/release.rst`).
- The peak-load power split as the specification counts the SRAMs (67.30
  mW in `owed_tags`, 67.19 mW in `late_select`; SRAMs 22.00), with each macro's view and added share and the access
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
- Release 1.3, the clock tree's skew and the hold repair: causes read from
  release 1.1's layout, fixes at the causes (leaf delay window, scan order
  by tree leaf, hold cells chosen by delay per area, the `aclk` advance
  trimmed in the ECO stage), and a clean `make signoff` and `signoff run
  --release` (run `release_1_3`) that pass with every release-1.3 target
  met (`runs/clock_recovery.rst`). The skew at SS fell from 84.1 to 38.3 ps
  (`clk`) and from 99.4 to 38.3 ps (`scan_clk`), the hold buffers from
  5,574 to 2,215 and the placed cells from 74,747 to 71,502.
- L1 lines owed across a core reset (release 1.5): the fill engine keeps
  the list positions of the lines that the L1 owes and reads their
  addresses from the miss list and the slot tags, drops the answers to the
  lines owed at a core reset, and holds `req_ready` at 0 and requests no
  line until they are answered, or until 1,024 cycles pass without an
  answer. A response that answers no request leaves the record as it is,
  and the two resets together clear it. `+test=core_reset` checks ten clusters changed and
  requested again across a reset, with and without an L1 error on an old
  line, an unrequested response before and after the reset, the wait after
  the reset and the 1,024-cycle timeout (`+test=reset_inflight` runs these
  alone). `+test=reset_apart` powers up from a random start with the two
  resets apart, in both orders, and requests six clusters three times
  each; its six runs of the bench each go on to one of the other tests
  (`+then=`). These fail on release 1.4's RTL. The bench checks the rule
  for `req_ready` in every cycle after a core reset.
- The outline of release 1.5: without the 400-bit miss history of the
  first layouts of the repair, the netlist starts at 47.1% in the frozen
  outline, and the die-area goal that run `owed_record` missed (33,962
  um2) is met at 33,259 um2 (`runs/release.rst`, section *Run
  owed_tags*).
- The `shift` constraints leave `scan_en` free, and sign-off's shift
  session times the scan input of all 12,032 scan flops (run
  `late_select`: 63,668 timed endpoints against release 1.3's 51,540, and
  `make check-shift-clocks` reads 12,035 of 12,035 shift inputs timed,
  worst hold 17.2 ps at SS). The shift hold after the ECO stage's repair
  is +4.1 ps at FF, and the shift views are built from these constraints.
  `make check-shift-clocks`, part of `make signoff-checks`, requires it of
  the constraints and fails when `scan_en` is held at 1 (`make
  checks-selftest`).
- Setup on the input paths of the new RTL: the selects of the request
  queue's ready and count, the owed count, its room and the outstanding
  count stand after the logic that computes their values, in a module that
  synthesis keeps apart until the logic is mapped (commit 30c7e88, proved
  equivalent), and the repairs before routing keep a 10 ps margin (commit
  bb5a449). Run `late_select` meets setup at SS by +24.1 ps, against
  -0.9 ps in `owed_select` (`runs/release.rst`).
- Release 1.5's layout, views, manifest, picture, reports and integration
  notes, all from run `owed_tags`.
- The interface and specification state the counters' edges, the idle
  output cycles after short clusters, `CONTROL`'s unnamed bits, the AXI
  slave's ready after a response, and which lines force an L1 error beat.

## What is open

- The repaired block forgets the lines owed at a core reset when 1,024
  cycles pass without an answer to one of them, so an L1 that answers them
  more slowly could let an old line into a later fill (Interface, section
  *L1 request and response*). The bench checks the rule with the L1 model's
  responses held, not against a real L1.
- The flow reads input paths about 1 ps better than sign-off (+0.4 against
  -0.9 ps in `owed_select`), and its routed repair in the ECO stage works
  only below 0 ps, so a routed layout with less setup margin than
  `late_select`'s could pass the flow and miss sign-off. Release 1.5 has
  +20.5 ps, and the routed repair was not changed.
- The registers behind the request and L1 inputs sit on the ungated
  register tree, earlier than the mean `clk` arrival that the input
  budgets count from (28 to 39 ps in `owed_select`); release 1.5 meets
  setup with the shorter logic, and the tree was not changed.
- The write path into the cache SRAMs holds a third of the hold buffers
  (835 of 2,386 in `owed_tags`), and the hold report leaves 331 of them on
  no functional path, since its search stops at eight paths to an
  endpoint.
- The ECO stage took 20 min in `owed_tags` (19 in `late_select`), against
  4 in release 1.1, most of it in the incremental route of its routed
  repair (one hold buffer).
- The mutants' control score moves between sign-off runs (18 or 19 of 20
  on release 1.3's RTL, 19 of 20 in both runs of `late_select` and of
  `owed_tags`, 18 of 20 in a bench run on commit c3fc6fd; the bar is 14) because sign-off's default draw holds a different control
  list in different runs of the same sources; the bench repeats exactly
  (`runs/mutants.rst`, section *Control score*). The draw is the
  command's own, and no project check stands in for it.
- The survivors left move no port in any run (`runs/mutants.rst`,
  section *Survivors that no test can reach*); the bit-28 carry of
  `L1_ERRORS` needs 2^28 events. The control mutant on `request_open`
  (drawn in some runs) would need a bound in the interface on when a slot
  with an L1 error loses its last pin.
- In the views' check wrapper, where a bare `DFFHQNx1` clocked through
  one `BUFx2` from the clock pin drives each input, the scan inputs miss
  hold by 4.6 ps at SS in `shift`, and the AXI inputs hold by only 0.3 ps
  at FF in `func` (run `owed_tags`; `late_select` read +1.9 and +6.3 ps).
  Sign-off with the constraints' input drivers passes. The integration
  notes ask for the scan inputs' drivers to be clocked at the block's
  insertion delay or given 5 ps of delay; the block's own input paths were
  not given more hold margin.
- One lane gives one triangle per cycle for the block, where the
  requirements describe two with the planned two lanes.
- The SRAMs have typical-only views (10% derate), so every SRAM figure is
  an estimate.
- `make views-selftest` run without `RUN` writes the SDC views again with
  the default run name in their header, since the run name is a setting of
  those steps (seen on `release_1_3`'s build); give it the `RUN` of `make
  views`.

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

The figures above come from run `owed_tags`, the layout of release 1.5:
a clean checkout of commit fe3ba99 built to the ECO stage, signed off on
commit 87423d7, which changes the bench, the documents, the checks'
self-test and `signoff/pending` and no input of a stage or a view; the
release commit 40e3317 adds the records of that run and the documents,
none of them an input of a stage or a view. CI passed on a clean clone of
40e3317 in 11 min 26 s with an empty home folder (bench 17 of 17, mutants
28 of 30 and 19 of 20 in control).
`doc/release.rst` (section *Commits and runs*) lists the commit and the
runs of every release.
