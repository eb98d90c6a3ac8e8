# Falsterbo-RCE

Falsterbo-RCE is the DRAM read-cache tag lookup and prefetch engine of an
enterprise SSD controller. The controller caches host reads in DRAM as 32 KB
lines of eight 4 KB sectors, and this block keeps their tags: four tag banks of
256 sets by 8 ways, a pending-fill table per bank, a stream detector that sends
speculative flash reads, AHB-Lite registers and an MBIST controller for its 22
SRAMs. It is built in ASAP7 at 900 MHz as four copies of one hardened partition
(`rce_bank`) around a shared top (`rce_top`).

<img src="runs/rce_top_route5.png" alt="routed top, route-5" width="240"> <img src="runs/rce_bank_route4.png" alt="routed bank, route-4" width="240">

The design is **not signed off**. Both levels now come from one commit: the
bank's layout (bank route-4) is built from the netlist that the final RTL
synthesizes byte for byte, and its whole `signoff run` in the project's
build gives SIGNOFF PASS at 986ca16. The top (route-5) was built by `make`
on that bank's views through detailed routing, fill, GDS and views, without
the post-route stage (`TOP_ECO=skip`). Its whole `signoff run` (route-5,
a4137f0) passes 22 checks, among them DRC, IR (1.52% / 1.38% against 2.0%),
equivalence, gate-level simulation (22 of 22), crossings, port skew and
levels. Run again at 7145ef4 with `signoff/pending` brought up to date, it
ends in SIGNOFF OPEN: 24 checks pass, levels and record among them (the
record's 31 figures within 2% of the recorded run), and every failure is on
the pending list: one short left by the router beside bank 1 (routing, LVS),
setup (-86.8 ps at SS from `resp_ready`), hold (-4.9 ps at
FF), signal and clock slew, and the top's mutant score (83.3%). The MBIST
step now leaves flops, and the 89 ps flat miss on it is gone; flat timing
still misses setup (-221.2 ps on scan inputs timed in functional mode,
-93.6 ps on the first functional path) and skew (237.9 ps).

## Targets and results

Each row names the run or commit that made its figure (the runs are listed in
`runs/runs.rst`, with their records beside it). The SRAM models are
typical-only, so every power and IR figure here is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock 900 MHz, setup at SS with 5% OCV and 35 ps uncertainty | slack >= 0 | bank +37.7 ps (SS), +88.1 ps (TT), +113.0 ps (FF) after extraction; top -86.8 ps at SS on 166 endpoints, TNS -3.26 ns, without the post-route stage; flat -221.2 ps (scan inputs in functional mode), -93.6 ps on the first functional path | bank: sign-off at 986ca16 (bank route-4 layout); top: route-5 sign-off at a4137f0; flat: `checks/flat_timing.sh` on route-5 (a4137f0) (a4137f0) |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | bank +19.7 ps (SS), +2.6 ps (FF) in every mode; top -4.9 ps at FF on 29 endpoints, -0.7 ps at TT on 1; flat -6.5 ps at FF | bank sign-off at 986ca16; route-5 sign-off at a4137f0; flat timing on route-5 (a4137f0) |
| Port budgets, modes func/shift/mbist | as the limits files | bank: sdc, constrained, exceptions and clocks pass, port skew 22.7 ps; top: sdc, constrained and exceptions pass, port skew within 55.6 ps at every corner | bank sign-off at 986ca16; route-5 sign-off at a4137f0 |
| Utilization of the routed bank | 56% | 56.28% (sign-off), 56.3% (own check) | bank sign-off at 986ca16; `checks/utilization.sh` on route-5 (a4137f0) |
| Top channels | <= 10 um | 8.088 um, spine 75.06 um | `checks/utilization.sh` on route-5 (a4137f0) |
| Spine global route (plan review R11) | no overflow | 0 after 19 extra router iterations; detailed route left 2 violations (one short) after 57 iterations | route-5 (a4137f0 flow, 05e82b7 RTL) |
| Vt mix | SLVT <= 25% of cells | 10.2% bank, 6.6% top | `checks/vt_mix.sh` on route-5 (a4137f0) |
| Clock skew | <= 100 ps across both levels | bank 55 ps (sign-off); flat 237.9 ps (SS) and 163.7 ps (FF) on clk, 62.2 / 56.0 ps on hclk | bank sign-off at 986ca16; `checks/flat_timing.sh` on route-5 (a4137f0) |
| Flops behind clock gates | >= 90% | 99.7% bank, 99.3% top, 99.5% whole | `checks/gated_flops.sh` on route-5 (a4137f0) |
| Idle / quarter-load standard-cell power | <= 15% / <= 40% of full load | 11.4% / 47.3% (fails) on the final netlists with extracted parasitics | `checks/power.sh` on route-5 (a4137f0) |
| No macro enabled in an idle cycle | none | none of the 22 in the idle run's window | `checks/macro_idle.sh` at a4137f0 (RTL and bench of 986ca16) |
| Static IR drop | 0.4% bank, 2.0% top at peak | bank 0.308% VDD, 0.322% VSS; top 1.52% VDD, 1.38% VSS at 89.4 mW | bank sign-off at 986ca16; route-5 sign-off at a4137f0 |
| Scan | 20 chains shift with the right length | all 20 | `checks/scan_shift.sh` on route-5 (a4137f0) |
| Throughput, evenly hashed lookups | >= 990 per 1000 cycles | fullrate 997 (sequential 1000 at acd7853) | bank sign-off at 986ca16 (bench figure) |
| Mutants | 85% of 30, 70% of 20 | bank passes; top 25 of 30 (83.3%), every survivor argued unobservable at the ports in `signoff/pending` | `make ci-bench` at b989d00; route-5 sign-off at a4137f0 |
| Murphi models | no failure | messages 77,336 states, pipeline 8,785,652 states, both pass | `make model` at 10f2db1 |
| Coverage | 90% of lines and branches | passes at both levels | bank sign-off at 986ca16; route-5 sign-off at a4137f0 |
| Sign-off (`signoff run`, whole) | SIGNOFF PASS at both levels | bank: SIGNOFF PASS, 27 checks; top: SIGNOFF OPEN, 24 checks pass, routing and LVS (one short), slack, electrical, clock slew and mutants open in `signoff/pending` (the recorded run, before the pending list was brought up to date, said SIGNOFF FAIL with 22) | bank at 986ca16; route-5: recorded run at a4137f0, rerun at 7145ef4 (`runs/fifth-routing.rst`) |

## What is closed and what is open

Closed:

* The specification (`doc/specification.rst`), the interface (`doc/interface.rst`),
  the integration notes and the review table, with the plan review's R1 to R12
  and the second review's S1 to S6 each tied to a bench case or run.
* The full RTL of every unit and all 22 macros behind wrappers, with
  `PFT_ENTRIES` = 48. The testbench's eleven runs pass at both levels, the
  throughput goal is met, and the Python model replays every bench log. The
  Murphi models pass.
* The MBIST step leaves flops (05e82b7): each bank's `bist_valid` comes from a
  register that holds the step until that bank takes it. Flat timing no
  longer shows the 89 ps loop through the banks' root gates.
* Scan: four chains in each bank and four in the top, stitched by location,
  all 20 shifting with the right length and polarity (route-5).
* Both levels from one commit. The bank, routed to GDS, signs off whole in
  the project's build (SIGNOFF PASS, 27 checks, 986ca16); its netlist is the
  one bank route-4 was built from, byte for byte, and `make` keeps that layout.
  Its views are built by `make bank-views`.
* The top, built by `make` on those views through GDS and views (route-5,
  `TOP_ECO=skip`), and its whole `signoff run` with `--record`: 22 checks
  pass, DRC, IR, LVS apart from the short, equivalence, gate-level
  simulation, crossings, port skew and levels among them (the bank's whole
  run at this RTL and GDS passes); run again with the pending list up to
  date, SIGNOFF OPEN with 24 checks passing.
* The top's post-route stage (`flow/eco_route.tcl`) extracts in a session of
  its own and tears up only the changed nets, and splits spread clock leaf
  nets; the bank keeps `flow/eco_hold.tcl`, with which its signed-off layout
  was built, until its next rebuild.

Open:

* The top's short: detailed routing of route-5 ended at its iteration limit
  with 2 violations, one M6 short between `net13623` and VDD beside bank 1
  (routing and LVS fail).
* Top setup -86.8 ps at SS (166 endpoints), from `resp_ready` through a
  BUFx2 that the global-route stage's hold repair put on the port net; hold -4.9 ps
  at FF; 10 signal-slew misses (worst 598 ps) and clock slew 184.6 ps against
  60 ps at TT on 198 clock pins. The post-route stage takes them on (route-5 E:
  71 clock buffers, 357 hold buffers, 75 cells resized, with setup repair
  ending short of every miss, RSZ-0062), but its second detailed route at
  the top was not run to its end in this pass, so its figures after routing
  are not known.
* Flat timing: setup -221.2 ps on scan inputs into the banks' first chain
  flops, timed at the core clock in functional mode (the top alone, on the
  bank's view, shows no such miss; not examined), -93.6 ps on `resp_ready`;
  hold -6.5 ps; skew 237.9 ps at SS.
* Quarter-load power is 47.3% of full load against 40%: the top's clock
  power falls only from 2.68 to 2.30 mW at quarter rate, as its root gate
  stays open. This needs an RTL change in the top's gating.
* The top's mutant score, 83.3% against 85%: the draw moved with the MBIST
  change, and the five survivors change only power or nothing that the
  ports show (`signoff/pending`).
* RTL freeze is not declared: the quarter-load gating calls for an RTL change.
* Weaknesses noticed: the peak run's power depends on the bench's random
  draw (the bank read 24.6 mW instead of 19.5 mW on another draw, and IR
  0.46% against 0.4%); the flow's stage summaries print the first path
  group's slack as "setup WNS", not the worst (`flow/report.tcl`); the top's
  synthesis names twelve nets of the root-enable cone in an order that
  changes between runs, so its stamps can move while its netlist does not;
  the top's own logic is about 30,000 cells against the 17,000 estimate
  (sign-off's size check passes).
* Noticed and left: the six-line block that arms assertions after the first
  reset stands in six RTL modules of the top (simulation only, one per
  module); flow/cts.tcl walks up a chain of clock buffers in two places
  (leaf trim and gate trim); `flow/eco_route.tcl` repeats about 60 lines of
  `flow/eco_hold.tcl` (its repair part), kept apart until the bank moves to
  the new stage, and its count of unrouted nets repeats
  `flow/detail_route.tcl`.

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
