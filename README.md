# Falsterbo-RCE

Falsterbo-RCE is the DRAM read-cache tag lookup and prefetch engine of an
enterprise SSD controller. The controller caches host reads in DRAM as 32 KB
lines of eight 4 KB sectors, and this block keeps their tags: four tag banks of
256 sets by 8 ways, a pending-fill table per bank, a stream detector that sends
speculative flash reads, AHB-Lite registers and an MBIST controller for its 22
SRAMs. It is built in ASAP7 at 900 MHz as four copies of one hardened partition
(`rce_bank`) around a shared top (`rce_top`).

<img src="runs/rce_top_route7.png" alt="routed top, route-7" width="240"> <img src="runs/rce_bank_route4.png" alt="routed bank, route-4" width="240">

The pictures are the top's route-7 and bank route-4, which the rebuilt bank
repeats with the same sign-off figures (`runs/eighth-routing.rst`).

The design is **not signed off**. The bank signs off whole in the project's
build (SIGNOFF PASS, 27 checks, 986ca16, and again on the rebuilt bank at
f29eccd). The top's current database is route-7, the RTL freeze built
again from the committed files after the build machine was replaced: the
flow of a2cb4f7 to detailed route and the post-route stage of c1f3a19 in
two rounds, 12 threads, routed clean to GDS and views by `make`. Its whole
`signoff run --record` (code of c8e12fd) passes 25 checks, among them DRC,
LVS, routing, IR (88.7 mW), equivalence, gate-level simulation (22 of 22)
and mutants. What is still open is setup (-99.5 ps at SS on 120
endpoints, 47 of them from `resp_ready`), the port register skew on `clk`
(62.8 ps against 55.6 ps), the quarter-load power ratio (42.9%) and flat
timing, all on `signoff/pending`. Hold, signal slew and clock slew, open on
route-5 E2, pass on route-7. The recorded run failed its crossings check on
a stale register name in the `hclk` scan chain's entry; with that entry
mended and the pending rows brought up to date (8671a14), the whole run on
the same database ends in SIGNOFF OPEN with 28 checks passing and only
slack and clocks open, each on its row (`runs/eighth-routing.rst`).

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
| Core clock 900 MHz, setup at SS with 5% OCV and 35 ps uncertainty | slack >= 0 | bank +37.7 ps (SS), +88.1 ps (TT), +113.0 ps (FF) after extraction; top -99.5 ps at SS on 120 of 18,551 endpoints, TNS -3.47 ns (47 from `resp_ready`, worst -94.1 ps; 69 from the stream's BIST write select, worst -28.4 ps); flat -107.1 ps from `resp_ready` (route-5 E2: top -45.3 ps, flat -66.8 ps) | bank: sign-off at 986ca16 (bank route-4 layout) and f29eccd; top: route-7 sign-off at c8e12fd; flat: `checks/flat_timing.sh` on route-7 at c8e12fd |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | bank +19.7 ps (SS), +2.6 ps (FF) in every mode; top +9.5 ps (passes); flat -1.9 ps at FF (bank 2's `fread_data[47]` into the read queue) (route-5 E2: top -8.3 ps, flat -8.3 ps) | bank sign-off at 986ca16; route-7 sign-off and flat timing at c8e12fd |
| Port budgets, modes func/shift/mbist | as the limits files | bank: sdc, constrained, exceptions and clocks pass, port skew 22.7 ps; top: sdc, constrained and exceptions pass, port skew on `clk` 62.8 ps at SS against 55.6 ps (fails; 47.5 ps on route-5 E2), on `hclk` 73.6 ps against 125 ps | bank sign-off at 986ca16; route-7 sign-off at c8e12fd |
| Utilization of the routed bank | 56% | 56.28% (sign-off), 56.3% (own check) | bank sign-off at 986ca16; `checks/utilization.sh` on route-7 at c8e12fd |
| Top channels | <= 10 um | 8.088 um, spine 75.06 um | `checks/utilization.sh` on route-7 at c8e12fd (spine width from route-5 E2 at eb09d17) |
| Spine global route (plan review R11) | no overflow | route-7: 0 overflow after 16 extra global-route iterations (as route-6), detailed route clean after 36 iterations and each post-route round's route clean (26 and 25); route-5: 0 after 19 extra iterations | route-7 (`runs/eighth-routing.rst`); route-5 (a4137f0 flow); route-6 (1c20589) |
| Vt mix | SLVT <= 25% of cells | 10.2% bank, 5.7% top | `checks/vt_mix.sh` on route-7 at c8e12fd |
| Clock skew | <= 100 ps across both levels | bank 55 ps (sign-off); flat on route-7 115.0 ps (SS) and 86.0 ps (FF) on clk, 132.1 / 106.3 ps on hclk (fails; route-6 122.2 / 93.4 and 133.3 / 106.2 ps) | bank sign-off at 986ca16; `checks/flat_timing.sh` on route-7 at c8e12fd |
| Flops behind clock gates | >= 90% | 99.7% bank, 99.3% top, 99.5% whole | `checks/gated_flops.sh` on route-7 at c8e12fd |
| Idle / quarter-load standard-cell power | <= 15% / <= 40% of full load | 11.2% / 42.9% (fails) on route-7's final netlists with extracted parasitics, peak 18.78 mW; the same on route-6 (47.6% on route-5 E2) | `checks/power.sh` on route-7 at c8e12fd; the breakdown in `runs/eighth-routing.rst` |
| No macro enabled in an idle cycle | none | none of the 22 in the idle run's window | `checks/macro_idle.sh` at c8e12fd (freeze RTL) |
| Static IR drop | 0.4% bank, 2.0% top at peak | bank 0.308% VDD, 0.322% VSS; top 1.52% VDD, 1.38% VSS at 88.7 mW | bank sign-off at 986ca16; route-7 sign-off at c8e12fd |
| Scan | 20 chains shift with the right length | all 20 | `checks/scan_shift.sh` on route-7 at c8e12fd |
| Throughput, evenly hashed lookups | >= 990 per 1000 cycles | fullrate 997 (sequential 1000 at acd7853) | route-7 sign-off at c8e12fd (bench figure) |
| Mutants | 85% of 30, 70% of 20 | bank passes; top 26 of 30 (86.7%) and 17 of 20 (85%) | bank sign-off at 986ca16; route-7 sign-off at c8e12fd |
| Murphi models | no failure | messages 77,336 states, pipeline 8,785,652 states, both pass | `make model` at 10f2db1 |
| Coverage | 90% of lines and branches | passes at both levels; top 99.7% of lines and 98.9% of branches, bank 100% and 98.8% | bank sign-off at 986ca16; route-7 sign-off at c8e12fd |
| Sign-off (`signoff run`, whole) | SIGNOFF PASS at both levels | bank: SIGNOFF PASS, 27 checks; top (route-7): SIGNOFF OPEN, 28 checks pass (record among them, 31 figures), slack and clocks open on their pending rows; the recorded run before the rows and the crossing entry were brought up to date passed 25 | bank at 986ca16, and again on the rebuilt bank at f29eccd with the same figures; route-7 at 8671a14, recorded at c8e12fd (`runs/eighth-routing.rst`) |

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
* Scan: four chains in each bank and four in the top, stitched by location,
  all 20 shifting with the right length and polarity.
* The bank, routed to GDS, signs off whole (SIGNOFF PASS, 27 checks,
  986ca16), and the bank rebuilt from the committed files signs off again
  with the same figures (f29eccd).
* The top at the freeze (route-7), built by `make` from the committed files
  to GDS and views: routing, LVS and DRC clean, hold, signal slew and clock
  slew met, and 25 sign-off checks passing, IR, equivalence, gate-level
  simulation and mutants among them.
* The top's post-route stage (`flow/eco.sh`) runs up to two rounds of repair
  on extracted parasitics, each followed by a route of every signal net, and
  keeps a round that has run to its end, so a stop costs only the round in
  progress. Routing only the changed nets was tried on the bank and given up
  (`runs/eighth-routing.rst`).
* The channels between the banks are kept free of logic, and each side's
  bank pair has a feed buffer of its own (`runs/seventh-routing.rst`).
* Where the quarter-load power sits: on route-7 the quarter-load power is
  0.39 mW over 40% of the full load, and the top's root-gate tree alone,
  which runs at full rate at a quarter of the lookup rate, is 0.57 mW over
  its share (`runs/eighth-routing.rst`).

Open:

* Not rebuilt since route-7: the bank with the finer M5 grid, the response
  output stage, the views' unloaded outputs and the clock-tree split. Their
  figures in this README still come from route-7 and the rebuilt bank. A
  bank run at f25a385 (6 threads) reached detailed route with the same
  tree-stage figures as before (2,763 hold buffers; global route after
  repair +1 ps setup, +11/+10 ps hold at SS/FF) and routed with 0
  violations in 1 h 00 min; its post-route, final and sign-off stages were
  not run, and the database was not kept.
* Top setup -99.5 ps at SS on 120 endpoints (route-7). 47 come from
  `resp_ready` (worst -94.1 ps), where the post-route stage's second round
  put two hold buffers on the port's path and the second took over a long
  wire from a BUFx12f repeater; the first round had left -0.4 ps there.
  69 come from the stream's BIST write select into the row buffers
  (-28.4 ps). The stage's hold repair has to stop taking over nets from
  stronger drivers before another round can help. The two hold buffers as
  BUFx12f read +17.8 ps on `resp_ready` and -28.4 ps worst, with hold at FF
  +6.8 ps, in a timing session on the routed database (no layout change).
* Port register skew on `clk`, 62.8 ps at SS against 55.6 ps: the reset
  synchronizer is clocked through the free registers' delay chain and a
  repeater the tree builder put on that net.
* Quarter-load power 42.9% against 40%, the same as route-6. Judged in
  scratch sessions and not in the design: BUFx4 for the post-route stage's
  clock buffers and no builder delay chain on the bank's free branch would
  take about 0.25 mW off the 0.39 mW excess (`runs/eighth-routing.rst`).
  Unit gates for the stream, prefetch and MBIST side and for each dispatch
  are now in the RTL and take 101 of the root gate's 155 stage gates; the
  dispatch gates open in 20 to 28% of the quarter-rate cycles. They have run
  through no flow stage, and they leave the top's mutants at 25 of 30
  (`runs/unit-gates.rst`).
* Flat timing on route-7: setup -107.1 ps (`resp_ready`), hold -1.9 ps at
  FF, skew 115.0 ps at SS on `clk` and 132.1 ps on `hclk`, against 100 ps.
* The hand-off views' timing models miss the routed timing by more than the
  5 ps their check allows at every corner: `write_timing_model` counts the
  output load twice (clock-to-output up to 23.4 ps high at SS) and leaves out
  the 5% derates (setup up to 52.4 ps low). The top's LEF has no M8 straps and
  obstructs its own M9 pins. Both are in `doc/integration.rst`, section Known
  limits, with the fixes proposed (`runs/views-check.rst`).
* Weaknesses noticed: the peak run's power depends on the bench's random
  draw (the bank read 24.6 mW instead of 19.5 mW on another draw, and IR
  0.46% against 0.4%); the top's synthesis names twelve nets of the
  root-enable cone in an order that changes between runs, so its stamps can
  move while its netlist does not; the top's own logic is about 30,000
  cells against the 17,000 estimate (sign-off's size check passes); the
  tree builder's `-balance_levels` is obsolete in the installed OpenROAD
  (CTS-0132), and the bank's tree still carries its delay buffers; each
  post-route round routes every signal net again (about 2 h 30 min a round
  on the top at 12 threads); the post-route stage's clock buffers add a
  level to the leaf nets they split.
* Noticed and left: the six-line block that arms assertions after the first
  reset stands in six RTL modules of the top (simulation only, one per
  module); flow/cts.tcl walks up a chain of clock buffers in two places
  (leaf trim and gate trim); `flow/eco_route.tcl` repeats about 60 lines of
  `flow/eco_hold.tcl` (its repair part), kept apart until the bank moves to
  the new stage; `flow/eco_detail.tcl` repeats the router call and the
  count of unrouted nets of `flow/eco_hold.tcl` and `flow/detail_route.tcl`;
  in `flow/eco_route.tcl` the load grouping beside a driver repeats the
  centre sum of the clock-leaf split.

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

This is what `.ci/run` calls (about 17 minutes on 15 cores). It runs
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the
reference-model tests and the replay of every bench log through the Python
model, the bank's flow through placement with the floorplan, scan and
constraint checks and their bad cases, `signoff run --early` on both levels,
and the four-state reset simulation with its bad case.

Other targets: `make bank-place`, `make top-place`, `make bank-final`,
`make bank-timing`, `make views` (GDS, LEF, Liberty and SPEF per corner,
netlists with and without supply pins and SDC per mode of both levels, each
Liberty checked against its routed database; `make check-liberty-bad` is the
check's bad case), `make top-ir-grid` (the grid-only IR run of the
placed top, with `top-ir-grid-bad`), `make top-bumps` (the bump feed points),
`make checks` (the project's own checks: power ratios, gated flops, macro
enables in idle, Vt mix, utilization and channels, flat timing, scan shift;
they build a missing placed database but never rebuild one),
`make model` (Murphi, outside CI) and `make signoff` (every level to GDS and the
whole sign-off). Sign-off's power and IR checks take the peak run; `-D
workload=idle` or `quarter` selects another (for the top with `-D
bank_report=` the bank's run of the same workload), and
`runs/workload-power.rst` has the figures of all three. `signoff/pending` lists what sign-off still finds, each with its
figure and cause, and `runs/signoff.csv` holds the figures of the last recorded
run, written by `signoff run --record`.
