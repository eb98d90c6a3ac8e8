# Falsterbo-RCE

Falsterbo-RCE is the DRAM read-cache tag lookup and prefetch engine of an
enterprise SSD controller. The controller caches host reads in DRAM as 32 KB
lines of eight 4 KB sectors, and this block keeps their tags: four tag banks of
256 sets by 8 ways, a pending-fill table per bank, a stream detector that sends
speculative flash reads, AHB-Lite registers and an MBIST controller for its 22
SRAMs. It is built in ASAP7 at 900 MHz as four copies of one hardened partition
(`rce_bank`) around a shared top (`rce_top`).

<img src="runs/rce_top_place_small.png" alt="placed top" width="240">

The design is **not signed off**. Both levels are placed on their designed
floorplans with positive placed slack, and the bank has been routed to GDS once.
The top's clock tree, its routing, the bank's second routed pass and the whole
`signoff run` at each level are the next work.

## Targets and results

Each row names the run or commit that made its figure (the runs are listed in
`runs/runs.rst`). Placement figures use ideal clocks and no parasitics, and the
SRAM models are typical-only, so every timing and power figure here is an
estimate until the whole sign-off runs.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock 900 MHz, setup at SS with 5% OCV and 35 ps uncertainty | slack >= 0 | placed: bank +0.028 ns, top +0.009 ns (ideal clocks); routed and extracted bank -0.030 ns | trial-2, route-1 B5 |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | routed bank -0.164 ns (SS), -0.110 ns (FF) (route-1); +0.015 / +0.010 ns after global route (route-2) | route-1 B5, route-2 G1 |
| Trial target: placed worst setup slack | >= -0.055 ns | bank +0.028 ns, top +0.009 ns | trial-2 |
| Port budgets, modes func/shift/mbist | as the limits files | `signoff --early`: sdc, constrained, exceptions pass at both levels | CI at 2313c6e |
| Utilization of the routed bank | 56% | 57.1% routed (route-1); 56.3% after global route (route-2) | route-1 B5, route-2 G1 |
| Top channels | <= 10 um | 8.088 um, spine 75.06 um | trial-2 |
| Spine global route (plan review R11) | no overflow | 0, no extra iterations; 55% and 68% over the stream macros | route-1 T1 |
| Vt mix | SLVT <= 25% of cells | 9.7% routed bank, 7.6% placed top | `make check-vt_mix` (4c11b81) on the route-1 databases |
| Clock skew | <= 100 ps | routed bank at SS (route-1): 215 ps by the first report, 120 ps as the spread of arrivals at registers and macros; 69 ps at the clock tree stage after the skew trim (route-2, not yet routed) | route-1 B5, route-2 C5 |
| Flops behind clock gates | >= 90% | 99.7% bank, 99.3% top, 99.5% whole | `make check-gated_flops` (4c11b81) on the route-1 databases |
| Idle / quarter-load standard-cell power | <= 15% / <= 40% of full load | 9.4% / 36.4% (estimate: routed bank, placed top without tree) | `make check-power` (4c11b81) on the route-1 databases |
| No macro enabled in an idle cycle | none | none of the 22 in the idle run's window | `make check-macro_idle` (4c11b81), RTL of 2313c6e |
| Static IR drop | 0.4% bank, 2.0% top at peak | not run | |
| Throughput, evenly hashed lookups | >= 990 per 1000 cycles | fullrate 997, sequential 1000 | bench at 17bd116 |
| Mutants | 85% of 30, 70% of 20 | bank 26/30 and 16/20, top 26/30 and 17/20 (one top survivor is an equivalent whose proof can time out under load, giving 25/30: `runs/mutants.rst`) | 17bd116 |
| Murphi models | no failure | messages 77,336 states, pipeline 8,785,652 states, both pass | `make model` at 10f2db1 |
| Coverage | 90% of lines and branches | top 99.7% / 98.9%, bank 100% / 98.8% | 4c11b81 |
| Sign-off (`signoff run`, whole) | SIGNOFF PASS at both levels | not run yet | |

## What is closed and what is open

Closed at the trial-netlist stage:

* The specification (`doc/specification.rst`), the interface (`doc/interface.rst`),
  the integration notes and the review table, with the plan review's R1 to R12
  and the second review's S1 to S6 each tied to a bench case or run.
* The full RTL of every unit and all 22 macros behind wrappers, with
  `PFT_ENTRIES` = 48 (the nearest of 16 to 48 to the 22,000-cell estimate: the
  bank synthesizes to 9,736 cells).
* The testbench: eleven runs pass at both levels, the throughput goal is met, and
  mutants pass at both levels. The Python model replays every bench log.
* The Murphi models (`make model`): both pass; their one counterexample became an
  interface rule and a directed case.
* Constraints for the three modes at both levels; `signoff --early` passes.
* Both levels placed on their designed floorplans, with positive placed slack,
  and the spine's global route without overflow.

Open:

* The routed bank misses setup by 30 ps and hold by 164 ps, and its clock skew is
  215 ps against 100 ps (route-1, on the RTL before the root-gate change of
  17bd116). The second pass (route-2) with flop-driven root gates and the skew
  trim meets setup and hold after global route with 69 ps of skew at the tree,
  but its detailed route was stopped at 9 violations, so its routed figures and
  the post-route hold stage are still to come.
* The top's clock tree stops in hold repair at the tool's buffer limit
  (RSZ-0060), so the top is not routed, and flat timing, skew across both levels,
  IR drop and the whole `signoff run` at either level have not been run.
* The routed bank's utilization is 57.1% against the 56% target.
* Power ratios rest on a placed top without a clock tree, so they are estimates.
* Coverage is in CI and passes, but RTL freeze is not declared.
* Mutant survivors that no bench run can reach are listed in
  `runs/mutants.rst`.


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
`make bank-timing`, `make views`, `make checks` (the project's own checks:
power ratios, gated flops, macro enables in idle, Vt mix, utilization and
channels, flat timing, scan shift), `make model` (Murphi, outside CI) and
`make signoff` (every level to GDS and the whole sign-off; the top does not
get through its clock tree yet).
