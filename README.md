# Falsterbo-RCE

Falsterbo-RCE is the DRAM read-cache tag lookup and prefetch engine of an
enterprise SSD controller. The controller caches host reads in DRAM as 32 KB
lines of eight 4 KB sectors, and this block keeps their tags: four tag banks of
256 sets by 8 ways, a pending-fill table per bank, a stream detector that sends
speculative flash reads, AHB-Lite registers and an MBIST controller for its 22
SRAMs. It is built in ASAP7 at 900 MHz as four copies of one hardened partition
(`rce_bank`) around a shared top (`rce_top`).

<img src="runs/rce_top_route12.png" alt="routed top, route-12" width="240"> <img src="runs/rce_bank_route12.png" alt="routed bank, route-12" width="240">

The pictures are route-12's top and bank (`runs/eleventh-routing.rst`).

**Latest build (route-12).** Both levels were built by `make` from an empty
build folder: the bank at f299eb2 (8 threads, 1 h 21 min to its views) and
the top on its views at 978c09e (10 threads). The bank's sign-off
(d3165b2) ends in **SIGNOFF FAIL** on one input path, -6.4 ps at SS
(`req_data[54]`); every other check passes, IR 0.259% at 25.22 mW. The
cause is in the flow: the post-route stage read the SDC before the
extracted parasitics, so its port budgets were not sign-off's. 34914a0
mends it (trial on the routed bank: repaired to +6 ps) but is not in this
build. The top's tree stage now mends clock nets over 40 ps on the
estimate, and no clock net needed a post-route split; hold went from
-26.3 ps on 726 endpoints to -1.0 ps on one. The top's sign-off (978c09e)
ends in **SIGNOFF FAIL**: levels (the bank fails), setup -58.6 ps on 353
endpoints (the banks' `resp_valid`, late through the bank feed's long
nets), port skew 159.5 ps, one slew pin at 322.6 ps; 25 checks pass, IR
1.97% / 1.79% at 117.7 mW. The top's views stopped in `flow/abstract.tcl`,
so flat timing and the power ratios did not run on route-12. Open items and
causes are on `signoff/pending`. The figures in the table below are older
runs' unless they name route-12.

The design is **not signed off**. The bank signs off whole in the project's
build (route-11: SIGNOFF PASS, 29 checks with the outline goal, dac242e;
before it 986ca16 and f29eccd). The top does not: route-11's second run
fails on setup, hold and slew, and its port skew is open, as above. Its
previous database, route-7 (the RTL freeze, flow of a2cb4f7 and post-route
stage of c1f3a19, recorded at c8e12fd), ended in SIGNOFF OPEN with 28
checks passing once its pending rows were brought up to date (8671a14),
with setup -99.5 ps (47 endpoints from `resp_ready`), port skew 62.8 ps,
quarter-load power 42.9% and flat timing open (`runs/eighth-routing.rst`).

**RTL freeze is declared at f6d98be.** Its last RTL change gives the top's
queue pointers, the speculative-read buffers' control and the counters'
increment registers gates of their own, for the quarter-load power. The same
commit takes the tree builder's delay buffers out of the top's clock tree
and gives the bank's timing views their wires. Route-6 and route-7 are the
top at the freeze; route-6's databases went with the replaced machine, and
its figures stand as recorded in `runs/seventh-routing.rst`. The figures of
this README come from the runs each row names.

## Targets and results

Each row names the run or commit that made its figure (the runs are listed in
`runs/runs.rst`, with their records beside it). Route-7 is the top at the
RTL freeze, built from the committed files (flow of a2cb4f7, post-route
stage of c1f3a19); its sign-off and own checks ran at c8e12fd. Route-5 E2 is
the top's routed database of RTL 05e82b7, before the freeze. The SRAM models
are typical-only, so every power and IR figure here is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock 900 MHz, setup at SS with 5% OCV and 35 ps uncertainty | slack >= 0 | bank route-11 +11.7 ps (SS, `req_data[49]`), +238.4 ps (TT), +347.2 ps (FF); route-10 -3.9 ps (SS, one input); top route-11 -145.5 ps at SS on 59 of 18,754 endpoints, TNS -0.611 ns (`scan_in[19]` into the `hclk` chain in func and mbist modes; the stream's second stage -35.4 ps); route-7 -99.5 ps on 120; flat route-11 -119.7 ps, route-7 -107.1 ps | bank: route-11 sign-off at dac242e, route-10 at 225363c; top: route-11 sign-off at 4abbf23, route-7 at c8e12fd; flat: `checks/flat_timing.sh` of 409b794 on route-11, route-7 at c8e12fd |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | bank route-11 +31.2 ps (SS), +18.5 ps (TT), +9.8 ps (FF) in every mode; top route-11 -26.3 ps at FF on 726 endpoints (two dispatch units' queues, late below the unit gates), route-7 +9.5 ps; flat route-11 -30.8 ps at FF (bank 2's `fread_data[25]` into the read queue), route-7 -1.9 ps | bank route-11 sign-off at dac242e; top route-11 sign-off at 4abbf23 and flat timing of 409b794; route-7 at c8e12fd |
| Port budgets, modes func/shift/mbist | as the limits files | bank: sdc, constrained, exceptions and clocks pass, port skew 36.2 ps at SS; top: sdc, constrained and exceptions pass, port skew on `clk` 58.9 ps at SS against 55.6 ps with one register over (fails; route-7 62.8 ps with 49 over) | bank route-11 sign-off at dac242e; top route-11 at 4abbf23; route-7 at c8e12fd |
| Utilization of the routed bank | 56% | route-11 55.36% (sign-off), die 14,911 um2 against the 14,920 um2 goal; route-10 55.38%; before it 56.28% (sign-off), 56.3% (own check) | route-11 sign-off at dac242e; route-10 sign-off at 225363c; bank sign-off at 986ca16; `checks/utilization.sh` on route-7 at c8e12fd |
| Top channels | <= 10 um | 8.088 um north and south, spine 75.06 um; bank 55.4% in the same check | `checks/utilization.sh` of 409b794 on route-11 (spine width from route-5 E2 at eb09d17) |
| Spine global route (plan review R11) | no overflow | route-11 second top run: 0 overflow after 11 extra iterations (first run 27), not yet routed in detail; route-7: 0 overflow after 16 extra global-route iterations (as route-6), detailed route clean after 36 iterations and each post-route round's route clean (26 and 25); route-5: 0 after 19 extra iterations | route-11 (`runs/tenth-routing.rst`); route-7 (`runs/eighth-routing.rst`); route-5 (a4137f0 flow); route-6 (1c20589) |
| Vt mix | SLVT <= 25% of cells | 11.7% bank, 7.5% top | `checks/vt_mix.sh` of 409b794 on route-11 |
| Clock skew | <= 100 ps across both levels | flat on route-11 212.7 ps (SS) and 131.0 ps (FF) on clk (fails; the dispatch queues below the unit gates latest), 36.1 / 23.1 ps on hclk (passes); route-7 115.0 / 86.0 ps on clk and 132.1 / 106.3 ps on hclk | `checks/flat_timing.sh` of 409b794 on route-11; route-7 at c8e12fd |
| Flops behind clock gates | >= 90% | 99.7% bank, 99.3% top, 99.5% whole | `checks/gated_flops.sh` of 409b794 on route-11 |
| Idle / quarter-load standard-cell power | <= 15% / <= 40% of full load | 10.4% / 39.9% (passes) on route-11's final netlists with extracted parasitics (idle 1.421 mW, quarter 5.438 mW, full 13.630 mW, peak 24.21 mW of standard cells); route-7 11.2% / 42.9% | `checks/power.sh` of 409b794 on route-11 (bank and second top run); route-7 at c8e12fd |
| No macro enabled in an idle cycle | none | none of the 22 in the idle run's window | `checks/macro_idle.sh` at c8e12fd (freeze RTL) |
| Static IR drop | 0.4% bank, 2.0% top at peak | bank route-11 0.258% VDD and 0.259% VSS (1.81 mV) at 25.3 mW on the fixed peak run; route-10 0.259%; top route-11 1.98% VDD, 1.80% VSS at 117.8 mW on the fixed peak run (route-7 1.52% / 1.38% at 88.7 mW on a random draw) | route-11 sign-off at dac242e (bank) and 4abbf23 (top); route-10 at 225363c; route-7 at c8e12fd |
| Scan | 20 chains shift with the right length | all 20 | `checks/scan_shift.sh` of b544e50 on route-11; route-7 at c8e12fd |
| Throughput, evenly hashed lookups | >= 990 per 1000 cycles | fullrate 999 on 128 warm lines a bank, 991 to 1,000 over seeds 1 to 1,000 (sequential 1000); route-7's run read 997 on a free draw of lines | bench sign-off run at 6a290c2 and seed runs of `+test=fullrate`; route-7 sign-off at c8e12fd |
| Mutants | 85% of 30, 70% of 20 | bank 26 of 30 and 16 of 20; top 26 of 30 (86.7%) and 18 of 20 (90%), the same with the unit gates | bench runs at 6a290c2; unit gates at 04d9f9a; route-7 sign-off at c8e12fd |
| Murphi models | no failure | messages 77,336 states, pipeline 8,785,652 states, both pass | `make model` at 10f2db1 |
| Coverage | 90% of lines and branches | passes at both levels; top 99.7% of lines and 98.9% of branches, bank 100% and 98.8% | bank sign-off at 986ca16; route-7 sign-off at c8e12fd |
| Sign-off (`signoff run`, whole) | SIGNOFF PASS at both levels | bank route-11: SIGNOFF PASS, 29 checks, and again with `--record`; route-10 SIGNOFF FAIL on slack by 3.9 ps; top route-11 (second run, first post-route round): SIGNOFF FAIL, 26 checks pass, slack, electrical and record fail, clocks open; top route-7: SIGNOFF OPEN, 28 checks pass (record among them, 31 figures), slack and clocks open on their pending rows; the recorded run before the rows and the crossing entry were brought up to date passed 25 | bank route-11 at dac242e, recorded at 8675871; top route-11 at 4abbf23 (`runs/tenth-routing.rst`); route-10 at 225363c; route-7 at 8671a14, recorded at c8e12fd (`runs/eighth-routing.rst`) |

## What is closed and what is open

Closed:

* The specification (`doc/specification.rst`), the interface (`doc/interface.rst`),
  the integration notes and the review table, with the plan review's R1 to R12
  and the second review's S1 to S6 each tied to a bench case or run.
* The full RTL of every unit and all 22 macros behind wrappers, with
  `PFT_ENTRIES` = 48. The testbench's eleven runs pass at both levels, the
  throughput goal is met, and the Python model replays every bench log. The
  Murphi models pass.
* RTL freeze at f6d98be, with coverage and mutants in CI. After it an RTL
  change needs a reason from a report, a review or a failing test, named in
  its commit.
* Scan: four chains in each bank and four in the top, all 20 shifting with
  the right length and polarity on route-7. The chains now keep the flops of
  one clock gate together, so a shift seldom crosses unshared clock tree
  (`runs/scan-order.rst`, `runs/ninth-routing.rst`); all 20 shift on
  route-11 as well (`checks/scan_shift.sh` of b544e50).
* The bank, routed to GDS by `make` with the chains by clock gate and the
  post-route stage on kept wires, signs off whole with the outline goal
  (route-11: SIGNOFF PASS, 29 checks, dac242e; recorded at 8675871). The
  earlier banks signed off at 986ca16 and f29eccd.
* The top at the freeze (route-7), built by `make` from the committed files
  to GDS and views: routing, LVS and DRC clean, hold, signal slew and clock
  slew met, and 25 sign-off checks passing, IR, equivalence, gate-level
  simulation and mutants among them.
* The post-route stages of both levels route only the nets that their
  repair changed, around the other wires, which the router reads as fixed
  special wiring (`flow/eco_tries.tcl`); tries that stop or leave markers
  tear up the nets the router names, and a route of every net is the last
  resort. They repair whenever setup is under 10 ps or hold under its margin
  (10 ps in the bank, 12 ps in the top), and the hold repair keeps the
  10 ps setup margin. On route-11's bank the stage took 4 minutes (15 hold
  buffers, 175 nets) against 1 h 48 min for route-10's full route. The top's
  stage (`flow/eco.sh`, up to two rounds, a finished round kept after a
  stop) ran in a scratch test on route-11's routed bank at 2 threads: 389
  nets routed clean in its first round's single try (19.2 min), and its
  second round repaired 4 cells and routed 19 nets clean (5.6 min), ending
  at +10 ps setup and +12 ps hold at FF. It has not run on a routed top.
* Bench seeds, with the RTL unchanged (bench of 6a290c2). The full-rate run
  drew its 512 warm lines freely, up to 159 of them in one bank, so its
  lookups were not evenly hashed, and every seed that read 985 to 989 (47,
  72, 99, 154, 233) had 145 or more lines in one bank. With 128 lines a
  bank, seeds 1 to 1,000 read 991 to 1,000 (mean 997.5). The reset run's
  mid-traffic `rst_n` case failed (seeds 136, 259, 346, 365, 493) on a
  training drop, which the specification allows: after the reset both
  command namespaces needed a row fetch, and the second fetch met the first
  in the training queue. A command line that needs a fetch now waits until
  the trained lines before it are answered, and seeds 1 to 1,000 pass. The
  random run's flash controller no longer repeats completions, which the
  interface's controller rules forbid. Words naming only sectors that an
  entry was never given stand in for them as strays, and seeds 1 to 600
  pass. The directed, ahb, mbist, streams and sequential runs pass seeds 1
  to 100. The bench, coverage and mutant checks pass at both levels at
  6a290c2 (mutants: top 26 of 30 and 18 of 20, bank 26 of 30 and 16 of 20),
  and the replay of the top's bench logs through the Python model passes.
* The channels between the banks are kept free of logic, and each side's
  bank pair has a feed buffer of its own (`runs/seventh-routing.rst`).


Open:

* The top has not been signed off since route-7. Route-11's second top run
  (970046f, 10 threads, on the routed bank's views) is the first with the
  response output stage, the stream's select copies, the chains by clock
  gate, the new clock tree and the unit gates through the tree and global
  route. Its sign-off (FAIL) and flat timing are in the paragraph at the
  top; the second post-route round, which stopped on GRT-0232 near the east
  stream macro, and the 47 ps that the first round's route moved setup by
  are the next run's starting point, with the dispatch queues' late clock
  below the unit gates (735 ps against a median of 577.5 ps in flat timing)
  and the func-mode budget of `scan_in[19]` into the `hclk` chain. The top
  was built on the bank models before d4fbc24 and signed off with the new
  ones; the next top build starts again from its floorplan.
* The spine's traffic around the east stream macro. On route-11's placed
  top, 1,242 to 1,428 nets cross each vertical cut from the gap between the
  stream macros to x = 175 um, against about 750 elsewhere and about 640 in
  the plan, because the stream's second stage and part of its row buffers
  stand east of the east macro, whose pins face west. The trial map still
  shows the strips around that macro full (84% mean usage over it) with
  routability-driven placement; global route clears it in 11 extra
  iterations only with a tenth of M6 held back. An inclusive region for
  the stream's cells between the macros stopped global placement on
  divergence (GPL-0307) in a trial (`runs/tenth-routing.rst`).
* The bank's clock tree at HEAD (d6a6938) puts its free registers on a
  BUFx4 delay line from the port and clocks the root gate straight from the
  port, in place of the builder's chain of 16 BUFx12. At the tree the
  always-on clock cells fall from 0.120 mW to 0.035 mW a bank at TT
  (default activity, which is exact for cells that switch every cycle), the
  median latency from 407.4 to 358.7 ps at SS, and the hold buffers from
  932 to 916; setup and hold still meet after the global-route repair
  (`runs/bank-clock-tree.rst`). Route-11's signed-off bank was built before
  it, so HEAD's bank is not yet routed or signed off, and the top's bank
  feed has to meet the earlier latency. The move of the line procedures to
  `flow/cts_line.tcl` and its trim fix also change the top's tree step,
  which has not run since.
* Full-rate margin: the lowest of 1,000 seeds of the full-rate run reads 991
  against 990. In seeds 968, 47 and 1 a bank's dispatch held host ops for
  want of a response credit in 17% to 30% of the full-rate cycles, while
  same-row holds cost only 7 to 20 slots a bank, so the margin is set by the
  response credit loop (four credits over the bank's eight-cycle loop),
  which has no slack for a wait in the response merge. A fifth credit has
  not been tried, and the design is frozen.
* Top setup on route-11 (sign-off at 4abbf23): -145.5 ps at SS from
  `scan_in[19]` into the first flop of the `hclk` scan chain, in the func
  and mbist modes only, where its input delay carries the `clk` tree's
  latency to a port register and the clk-to-hclk crossing gives it one
  period (the flow's test-free mode gives it nine core cycles, so the flow
  never saw it), and -35.4 ps from the stream's second stage into the row
  buffers round the east stream macro. Route-7's 120 misses from
  `resp_ready` and the BIST write select are gone. Hold -26.3 ps at FF
  into the dispatch queues of banks 3 and 1, which are clocked up to
  158 ps late below the dispatch unit gates, and 5 slew pins up to
  326.9 ps, which the stopped second post-route round would have buffered.
* Port register skew on `clk`, 62.8 ps at SS against 55.6 ps on route-7,
  where the reset synchronizer was clocked through the free registers'
  delay chain and a repeater the tree builder put on that net. The free
  registers and port gates now hang on one delay line from the root, each
  group at the tap that meets the mean, and `hclk` is a delay line of its
  own (fba0790). On the placed bank's views that read 23.6 ps of port skew
  on `clk` and 20.4 ps of `hclk` spread at the tree, against 27.4 and
  121.0 ps before (`runs/top-clock-tree.rst`); neither has been measured on
  a routed top. The `clk` spread at the tree is still 58 ps, inside the
  stage-gate trees, and the trunk below the root gate is 3 to 7 levels deep.
* Quarter-load power passes by a tenth of a point on route-11 (39.9%,
  idle 10.4%; `checks/power.sh` of 409b794), with the unit gates for the
  stream, prefetch and MBIST side and for each dispatch (26 of 30 mutants
  caught with them, `runs/unit-gates.rst`) and the top's new tree. The
  full-rate stimulus that gives the denominator changed with the bench's
  even warm lines, so route-7's 42.9% is not directly comparable. The
  margin is thin; the bank's tree at HEAD would take about 0.34 mW more off
  every load, but is not yet routed.
* Flat timing on route-11 (`checks/flat_timing.sh` of 409b794): setup
  -119.7 ps (`scan_in[19]`, as above), hold -30.8 ps at FF (bank 2's
  `fread_data[25]` into the read queue), skew 212.7 ps at SS on `clk`, with
  the dispatch queues below the unit gates latest (735 ps) and the banks'
  tag words earliest (523 ps), against 100 ps. `hclk` skew is 36.1 ps
  (route-7: 132.1 ps).
* Timing models. `write_timing_model` sets the derates aside, and the level
  above derates only delay arcs, so the bank's setup and hold arcs were up
  to 60.5 ps and 29.6 ps short at SS over its 103 inputs. The check arcs are
  now timed again with the derates and written over the model's figures
  (d4fbc24), and the bank's Liberty check passes at SS, TT and FF on
  route-11 with hold compared too (13 arcs a corner; the wrong-corner case
  still fails). Route-11's second top run was built on the earlier models,
  so its bank-input paths were timed optimistically, and the next top build
  starts again from its floorplan on the new ones. The model's earliest
  clock-to-output is up to 10.7 ps late at FF (24.3 ps at SS), which makes
  hold at the top on bank outputs optimistic by that much. The top's own
  models are still route-7's, whose LEF has no M8 straps and obstructs its
  own M9 pins (`doc/integration.rst`, section Known limits;
  `runs/views-check.rst`).
* The peak run is now a fixed pattern that keeps every bank's root gate
  open in 998 to 1,000 of every 1,000 cycles. Route-10's and route-11's bank
  figures (25.3 mW, IR 0.259%) come from it; the top's and `runs/workload-power.rst`'s
  figures were taken on the earlier, random peak stimulus and have not been
  redone.
* Weaknesses noticed: the top's synthesis names twelve nets of the
  root-enable cone in an order that changes between runs, so its stamps can
  move while its netlist does not; the top's own logic is about 30,000
  cells against the 17,000 estimate (sign-off's size check passes); the
  tree builder's `-balance_levels` is obsolete in the installed OpenROAD
  (CTS-0132), and the bank's tree still carries its delay buffers; the
  post-route stage's clock buffers add a level to the leaf nets they split;
  the comment at the head of `flow/cts_top.tcl` still speaks of one chain at
  the head of each matched branch, which the free branch no longer has.
* Noticed and left: the six-line block that arms assertions after the first
  reset stands in six RTL modules of the top (simulation only, one per
  module); flow/cts.tcl walks up a chain of clock buffers in two places
  (leaf trim and gate trim); `flow/eco_route.tcl` repeats about 60 lines of
  `flow/eco_hold.tcl` (its repair part and the changed-net count), since the
  bank's stage keeps its single round; in `flow/eco_route.tcl` the load
  grouping beside a driver repeats the centre sum of the clock-leaf split;
  `flow/eco_hold_route.tcl` repeats the seven-line router call of
  `flow/detail_route.tcl`; the free-register walk of `flow/cts_bank.tcl`
  (14 lines) repeats that of `flow/cts_top.tcl`, and the group building of
  `flow/cts_top.tcl` for the `clk` line has the shape of its `hclk` one;
  the loop that removes the changed nets' wires stands in both
  `flow/eco_route.tcl` and `flow/eco_hold.tcl`; in `tb/rce_tb.sv` the peak run's
  window start (six counter snapshots) has the shape of the drain's
  saved-settings block, with different variables.

## Layout

* `rtl/` SystemVerilog, one module per file; `rtl/rce_pkg.sv` holds the field
  layouts and codes.
* `tb/` the self-checking top-level testbench and the models of the two
  `fakeram7` macros; `model/` the Python reference model and the Murphi models;
  `tests/` the model tests, the bench-log check and the cases.
* `constraints/` one SDC per level, mode taken from `SIGNOFF_MODE`.
* `flow/` Yosys and OpenROAD Tcl, one script per stage, driven by the `Makefile`.
* `checks/` the project's own checks beside signoff.
* `signoff/` and `designs/` the sign-off configurations; the limits files are
  the specification's and are not edited here.
* `doc/` the specification, interface, integration notes and review table.
* `runs/` the table of runs, their records and the layout pictures.

## Tools

The project needs the installed `signoff` command (the project's sign-off),
Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus Verilog,
KLayout, Python 3 with pytest, and the ASAP7 platform in
`$FLOW_HOME/platforms/asap7`. `make model` also needs Debian's `rumur`.

## Test command

    make ci

This is what `.ci/run` calls (about 20 minutes on 15 cores beside other runs). It runs
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the
reference-model tests and the replay of every bench log through the Python
model, the bank's flow through placement with the floorplan, scan and
constraint checks and their bad cases, `signoff run --early` on both levels,
the four-state reset simulation and the peak run's activity under two seeds,
each with its bad case.

Other targets: `make bank-place`, `make top-place`, `make bank-final`,
`make bank-timing`, `make views` (GDS, LEF, Liberty and SPEF per corner,
netlists with and without supply pins and SDC per mode of both levels, each
Liberty checked against its routed database; `make check-liberty-bad` is the
check's bad case), `make top-ir-grid` (the grid-only IR run of the
placed top, with `top-ir-grid-bad`), `make top-bumps` (the bump feed points),
`make checks` (the project's own checks: power ratios, gated flops, macro
enables in idle, the peak run's activity under two seeds, Vt mix,
utilization and channels, flat timing, scan shift; they build a missing
placed database but never rebuild one),
`make model` (Murphi, outside CI) and `make signoff` (every level to GDS and the
whole sign-off). Sign-off's power and IR checks take the peak run; `-D
workload=idle` or `quarter` selects another (for the top with `-D
bank_report=` the bank's run of the same workload), and
`runs/workload-power.rst` has the figures of all three. `signoff/pending` lists what sign-off still finds, each with its
figure and cause, and `runs/signoff.csv` holds the figures of the last recorded
run, written by `signoff run --record`.
