# Falsterbo-RCE

Falsterbo-RCE is the DRAM read-cache tag lookup and prefetch engine of an
enterprise SSD controller. The controller caches host reads in DRAM as 32 KB
lines of eight 4 KB sectors, and this block keeps their tags: four tag banks of
256 sets by 8 ways, a pending-fill table per bank, a stream detector that sends
speculative flash reads, AHB-Lite registers and an MBIST controller for its 22
SRAMs. It is built in ASAP7 at 900 MHz as four copies of one hardened partition
(`rce_bank`) around a shared top (`rce_top`).

<img src="runs/rce_top_route4.png" alt="routed top, route-4" width="240"> <img src="runs/rce_bank_route4.png" alt="routed bank, route-4" width="240">

The design is **not signed off**. Both levels are routed to GDS. With the
PLRU macro grid and post-route stage of d2359c7, the bank's whole `signoff
run` gives SIGNOFF PASS (bank route-4, a trial build on the RTL of ee7f4cc).
The top routes clean (route-4), and its first whole `signoff run` (trial R, the
routed top without the post-route stage) passes IR, LVS, DRC, equivalence,
power, coverage, mutants and the constraint checks, and fails on setup
(-38.5 ps), hold (-14.1 ps at FF), signal and clock slew and port skew. The post-route stage
now repairs setup and slew as well as hold; its run on the top was not
finished. Flat timing across both levels misses setup by 89 ps on the MBIST
step into the banks' root gates, and skew is 194 ps against 100 ps.

## Targets and results

Each row names the run or commit that made its figure (the runs are listed in
`runs/runs.rst`, with their records beside it). The SRAM models are
typical-only, so every power and IR figure here is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock 900 MHz, setup at SS with 5% OCV and 35 ps uncertainty | slack >= 0 | bank +37.7 ps (SS), +88.1 ps (TT), +113.0 ps (FF) after extraction; top -38.5 ps at SS on 171 endpoints after routing, +10.3 ps estimated after post-route repair (reroute not finished); flat -89.1 ps | bank: bank route-4 sign-off; top: trial R sign-off (route-4, ee7f4cc layout); repair: route-4 E (d2359c7); flat: trial R |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | bank +19.7 ps (SS), +2.6 ps (FF) in every mode; top -2.8 ps (SS), -14.1 ps (FF, 41 endpoints) after routing, +4.0 ps estimated after post-route repair | bank route-4 sign-off; trial R sign-off; route-4 E |
| Port budgets, modes func/shift/mbist | as the limits files | bank: sdc, constrained, exceptions and clocks pass, port skew 23 ps; top: sdc, constrained and exceptions pass, port skew 67.7 ps against 55.6 ps on the `resp_data` registers | bank route-4 sign-off; trial R sign-off |
| Utilization of the routed bank | 56% | 56.29% (route-3), 56.28% (route-4) | route-3 sign-off (be1720b); bank route-4 |
| Top channels | <= 10 um | 8.088 um, spine 75.06 um | trial-2 (d4f8881) |
| Spine global route (plan review R11) | no overflow | 0 after 13 extra router iterations; detailed route clean after 22 iterations | route-4 (ee7f4cc) |
| Vt mix | SLVT <= 25% of cells | 10.2% routed bank, 6.7% placed top | `checks/vt_mix.sh` at 4bd3cdb on route-3 (bank final, top stitched placement) |
| Clock skew | <= 100 ps across both levels | bank 55 ps (sign-off); flat 194.4 ps (SS) and 131.3 ps (FF) on clk, 71.1 / 54.3 ps on hclk | bank route-4 sign-off; `make check-flat_timing` on trial R |
| Flops behind clock gates | >= 90% | 99.7% bank, 99.3% top, 99.5% whole | `checks/gated_flops.sh` at 4bd3cdb on route-3 |
| Idle / quarter-load standard-cell power | <= 15% / <= 40% of full load | 11.5% / 47.0% (fails) on the final netlists with extracted parasitics | `checks/power.sh` on trial R with the route-3 bank |
| No macro enabled in an idle cycle | none | none of the 22 in the idle run's window | `make check-macro_idle` (4c11b81) |
| Static IR drop | 0.4% bank, 2.0% top at peak | bank 0.543% VDD, 0.559% VSS (route-3, fails), 0.308% / 0.322% with the PLRU macro grid (route-4); top 1.52% VDD, 1.38% VSS | route-3 sign-off (be1720b); bank route-4 (d2359c7 grid); trial R sign-off |
| Scan | 20 chains shift with the right length | all 20 | `checks/scan_shift.sh` at 4bd3cdb on route-3 |
| Throughput, evenly hashed lookups | >= 990 per 1000 cycles | fullrate 997, sequential 1000 | bench at acd7853 |
| Mutants | 85% of 30, 70% of 20 | both levels pass (the top's known equivalent survivor can time out under load: `runs/mutants.rst`) | `make ci-bench` at acd7853 |
| Murphi models | no failure | messages 77,336 states, pipeline 8,785,652 states, both pass | `make model` at 10f2db1 |
| Coverage | 90% of lines and branches | passes at both levels | `make ci-bench` at acd7853; trial R sign-off |
| Sign-off (`signoff run`, whole) | SIGNOFF PASS at both levels | bank: SIGNOFF PASS, 26 checks (route-4; route-3 failed only ir); top: SIGNOFF FAIL, 21 checks pass, structure, crossings and gatesim pass since, slack, electrical, clocks, levels and record on the pending list | bank route-4 (d2359c7 scripts, ee7f4cc RTL); trial R (`runs/fourth-routing.rst`) |

## What is closed and what is open

Closed:

* The specification (`doc/specification.rst`), the interface (`doc/interface.rst`),
  the integration notes and the review table, with the plan review's R1 to R12
  and the second review's S1 to S6 each tied to a bench case or run.
* The full RTL of every unit and all 22 macros behind wrappers, with
  `PFT_ENTRIES` = 48. The testbench's eleven runs pass at both levels, the
  throughput goal is met, and the Python model replays every bench log. The
  Murphi models pass.
* Scan: four chains in each bank and four in the top, stitched by location,
  all 20 shifting with the right length and polarity.
* The bank, routed to GDS: every sign-off check passes (bank route-4: the
  scripts of d2359c7 on the RTL of ee7f4cc, in a trial build), with the PLRU
  macro grid that takes IR drop to 0.31% / 0.32% against 0.4%. Its views are
  built by `make bank-views`.
* The top, routed in detail without a violation (route-4, ee7f4cc), to GDS
  and views (trial R). Sign-off on trial R passes its DRC, LVS, equivalence,
  grid, routing, placement, power, IR, coverage, bench, mutants, RTL and
  constraint checks; the crossings and unread AHB inputs are listed in its
  configuration (822363c), and its gate-level simulation passes once the
  banks' assertions wait for reset (ca846a6), each shown on the same database.
* The top's IR drop at the peak workload, 1.52% / 1.38% against 2.0%
  (trial R sign-off).

Open:

* Top setup and hold after routing (-38.5 ps, -14.1 ps) and 72 signal-slew
  misses. The post-route stage now repairs all three (+10.3 ps setup and
  +4.0 ps hold before its reroute), but it reroutes every net, which takes
  about two hours at the top, and that run was not finished.
* Top clock slew, 180 ps against 60 ps at TT on 140 clock pins (stream row
  buffers and stage 1 registers, hclk registers), and port skew, 67.7 ps
  against 55.6 ps on the `resp_data` registers.
* Flat timing: -89.1 ps from the banks' `bist_ready` through the MBIST step
  into every bank's `bist_valid`, which enables its root clock gate. The
  step is combinational, where the root gate needs a flop; registering it is
  an RTL change. Response paths from the banks miss by 87 ps flat against
  33 ps at the top alone. Skew across both levels is 194 ps.
* Quarter-load power is 47.0% of full load against 40%: the top's clock runs
  at quarter load almost as long as at full load (2.18 mW of clock power
  against 2.57 mW).
* The bank's IR fix (d2359c7) and the assertion change (ca846a6) are not yet
  in the main build: the top was routed on the route-3 bank, and the bank
  changes its netlist with ca846a6, so both levels run again in the next pass.
* RTL freeze is not declared: the MBIST step and the quarter-load gating call
  for RTL changes.
* The top's own logic is 29,988 cells in route-4's synthesis (ee7f4cc)
  against the 17,000 estimate; sign-off's size check passes.
* Noticed and left: the six-line block that arms assertions after the first
  reset now stands in seven RTL modules (simulation only, one per module),
  and flow/cts.tcl walks up a chain of clock buffers in two places (leaf trim
  and gate trim).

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
`make bank-timing`, `make views`, `make top-ir-grid` (the grid-only IR run of the
placed top, with `top-ir-grid-bad`), `make top-bumps` (the bump feed points),
`make checks` (the project's own checks: power ratios, gated flops, macro
enables in idle, Vt mix, utilization and channels, flat timing, scan shift),
`make model` (Murphi, outside CI) and `make signoff` (every level to GDS and the
whole sign-off). `signoff/pending` lists what sign-off still finds, each with its
figure and cause, and `runs/signoff.csv` holds the figures of the last recorded
run, written by `signoff run --record`.
