# Falsterbo-RCE

Falsterbo-RCE is the DRAM read-cache tag lookup and prefetch engine of an
enterprise SSD controller. The controller caches host reads in DRAM as 32 KB
lines of eight 4 KB sectors, and this block keeps their tags: four tag banks of
256 sets by 8 ways, a pending-fill table per bank, a stream detector that sends
speculative flash reads, AHB-Lite registers and an MBIST controller for its 22
SRAMs. It is built in ASAP7 at 900 MHz as four copies of one hardened partition
(`rce_bank`) around a shared top (`rce_top`).

<img src="runs/rce_top_route14.png" alt="routed top, route-14" width="240"> <img src="runs/rce_bank_route13.png" alt="routed bank, route-13" width="240">

The pictures are route-14's top (`runs/thirteenth-routing.rst`, built at 91448b9) and route-13's bank, which route-14 rebuilt identically.

## Status and release 1.0

**Route-14** is the latest build (record `runs/thirteenth-routing.rst`). It
lays out three mends of the AHB-Lite slave (8416692: `hresetn` released
through one `hclk` register, the status synchronizer without reset, the
counter snapshot held through a core reset) and the top's constraints with
`hresetn` and the `hclk` chain's scan ports timed against `hclk` (855fdb0).
Both levels were built by `make` from an empty build folder on this machine:
the bank by `make bank-views BANK_THREADS=8` (1 h 23 min), the top on its
views by `make top-views BANK_THREADS=8 TOP_THREADS=10` at 91448b9 (3 h 48
min with its views, of which the post-route stage's third round took 1 h 40
min because it routed every signal net again).

* **`rce_bank`: SIGNOFF PASS**, 28 checks (`--record` at 91448b9). The bank
  is route-13's again, net for net: setup +5.6 ps at SS, hold +8.8 ps at FF,
  IR 0.259% at 25.22 mW.
* **`rce_top`: SIGNOFF FAIL**, 27 checks pass (`--record` at 91448b9).
  Setup now passes at every corner and mode, with crossings, sdc, clocks,
  hold, IR, LVS, equivalence, gate-level simulation, bench, coverage and
  mutants. It fails on electrical (2 pins over the 320 ps slew limit at SS,
  358.2 and 322.5 ps, listed on `signoff/pending`) and on slack only through
  route-13's setup row, which nothing fails under any more and which this
  commit takes out. A run with the new pending file was not made.
* The top's Liberty models now pass their check at SS, TT and FF (18 arcs
  within 5 ps).
* The design is therefore **not signed off**. Own checks on route-14: see
  the targets table; those not run on it are named there.

**Release 1.0** is route-13, the best routed build after three recorded
attempts at the top (route-11, route-12 and route-13), with its misses
listed here and on `signoff/pending`. It was built by `make bank-views`
and `make top-views` from an empty build folder, with the sign-off runs
started by hand; it was not made by one `make signoff` from a clean
checkout. Commit: the build's code is 9d7bba5 and its records are at the commit of this README (route-13 rows of `runs/runs.rst`), build of 2026-12-23. Verdicts under
`--release`: `rce_bank` SIGNOFF PASS, `rce_top` SIGNOFF FAIL (slack: the one setup path). No tag is kept in this repository, so this section names the commit.

**RTL freeze is declared at f6d98be.** After it an RTL change needs a
reason from a report, a review or a failing test, named in its commit. The
changes since (the response output stage, 80f07e6; the stream's select
copies, 767df15 and 9ce243c; the unit clock gates, a18f2d1 and 3a4e1b0)
each name theirs; route-13 changed no RTL. Route-14's change to the
register slave (8416692) names the bench cases that failed before it
(ebd286b).

## Targets and results

Every figure in this table is from route-13 unless the row says otherwise:
the bank built by `make bank-views BANK_THREADS=8` at 88a5f89 (inputs as at
40bae0f) and signed off at 40bae0f/58463c0, the top built on its views by
`make top-views BANK_THREADS=8 TOP_THREADS=10` at 40bae0f with the third
post-route round of 9d7bba5, and the own checks (`make checks`) on those
databases. The runs are listed in `runs/runs.rst`, with their records beside
it. The SRAM models are typical-only, so every power and IR figure here is an
estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock 900 MHz, setup at SS with 5% OCV and 35 ps uncertainty | slack >= 0 | route-14: bank +5.6 ps, top +3.5 ps, flat +3.5 ps (route-13: top -6.9 ps on 1 of 18,754 endpoints (`u_bank1/resp_valid` into `resp_data[29]_reg`, func and mbist modes); flat -12.0 ps on the same path (route-12: top -58.6 ps on 353) | bank sign-off at 40bae0f; top sign-off on the build of 9d7bba5 (files of a6ad6fa); flat `checks/flat_timing.sh` of a6ad6fa |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | route-14: top +6.7 ps at FF, flat +1.9 ps at FF (sign-off and `checks/flat_timing.sh` at 91448b9/3a4f10f); route-13: bank +8.8 ps at FF; top +7.9 ps at FF in every mode; flat +7.9 ps at FF | as above |
| Port budgets, modes func/shift/mbist | as the limits files | sdc, constrained, exceptions and clocks pass at both levels; port register skew on `clk` at SS: bank 37.0 ps (0 of 390 over), top 30.4 ps (0 of 538 over; route-12 159.5 ps); top `hclk` 18.2 ps | both sign-offs, route-13 |
| Utilization of the routed bank | 56% | 55.3%; die 14,911 um2 against the 14,920 um2 goal | `checks/utilization.sh` of a6ad6fa; bank sign-off goals |
| Top channels | <= 10 um | 8.088 um north and south; top die 81,824 um2 against the 82,500 um2 goal | `checks/utilization.sh`; top sign-off goals |
| Spine global route (plan review R11) | no overflow | 0 overflow after 13 extra iterations; detailed route clean; both post-route routes clean in one try | `runs/twelfth-routing.rst` |
| Vt mix | SLVT <= 25% of cells | 11.9% bank, 7.9% top | `checks/vt_mix.sh` |
| Clock skew | <= 100 ps across both levels | `clk` 112.9 ps at SS and 70.6 ps at FF (fails at SS; route-11 212.7 ps), `hclk` 35.2 / 22.4 ps (passes) | `checks/flat_timing.sh` |
| Flops behind clock gates | >= 90% | 99.7% bank, 99.3% top, 99.5% whole | `checks/gated_flops.sh` |
| Idle / quarter-load standard-cell power | <= 15% / <= 40% of full load | 9.9% / 39.4% (passes; peak 24.18 mW of standard cells) | `checks/power.sh` |
| No macro enabled in an idle cycle | none | none of the 22 | `checks/macro_idle.sh` |
| Static IR drop | 0.4% bank, 2.0% top at peak | bank 0.258% VDD, 0.259% VSS (1.81 mV) at 25.22 mW; top 1.97% VDD, 1.79% VSS (13.8 / 12.5 mV) at 117.7 mW | both sign-offs |
| Scan | 20 chains shift with the right length | all 20 (four a bank, four in the top; longest 2,910 flops) | `checks/scan_shift.sh` |
| Throughput, evenly hashed lookups | >= 990 per 1000 cycles | 999 (sign-off's bench goal); 991 to 1,000 over seeds 1 to 1,000 | top sign-off; seed runs of `+test=fullrate` at 6a290c2 |
| Mutants | 85% of 30, 70% of 20 | bank 27 of 30 and 17 of 20; top 26 of 30 and 18 of 20 | `runs/mutants.rst` (draw with the macro faults) |
| Murphi models | no failure | messages 77,336 states, pipeline 8,785,652 states, both pass | `make model` at 10f2db1 |
| Coverage | 90% of lines and branches | bank 100% and 98.8%; top 99.7% and 99.0% | both sign-offs |
| Sign-off (`signoff run`, whole) | SIGNOFF PASS at both levels | route-14: bank SIGNOFF PASS (28 checks); top SIGNOFF FAIL, 27 pass, failed electrical (2 slew pins) and slack (route-13's stale setup row, taken out since). Route-13: top SIGNOFF OPEN on setup | route-14 at 91448b9; route-13 as above |

## What is closed and what is open

Closed:

* The register slave around the resets (route-14): an access in the first
  `hclk` cycle after `hresetn` rises is served, the core's status stays
  visible across `hresetn` alone, and a COUNT read racing `rst_n` returns
  the held snapshot, 0 or ERROR. Each fault has a bench case that failed
  before the mend and passes after it (resets and ahb runs).
* `scan_in[19]` and `scan_out[19]` are timed against `hclk`, so the hold of
  the `hclk` chain's ends is checked; flat timing frees `scan_en` in shift
  mode and reports shift setup, hold and skew; `make signoff` builds the
  views and ends with `make checks`, and fails unless both levels pass.
* MBIST and the tag parity check are seen to find a stuck macro bit: the
  three macro models take a fault that a bench case selects, and the mbist
  run finds one in a tag, a PLRU and a stream macro and a tag way with a
  parity error (`runs/mbist-fault.rst`). The mutant draw now kills the two
  survivors that no fault could reach (`runs/mutants.rst`).
* The documents give the MBIST run length (3,108 cycles) and seven rules
  that were missing or said two ways.

* The specification (`doc/specification.rst`), the interface (`doc/interface.rst`),
  the integration notes and the review table, with the plan review's R1 to R12
  and the second review's S1 to S6 each tied to a bench case or run.
* The full RTL of every unit and all 22 macros behind wrappers, with
  `PFT_ENTRIES` = 48. The testbench's runs pass at both levels, the
  throughput goal is met, and the Python model replays every bench log. The
  Murphi models pass (`make model` at 10f2db1).
* RTL freeze at f6d98be, with coverage and mutants in CI.
* The bank signs off whole, with the outline goal, on route-13 (SIGNOFF
  PASS, 28 checks; 29 under `--release`).
* The top's sign-off passes every check but slack on route-13: routing,
  DRC, LVS, equivalence, electrical, clocks (port skew 30.4 ps, clock-pin
  slew 44.9 ps at TT), hold, IR, power, gate-level simulation, bench,
  coverage, mutants, goals and levels.
* The top's tree stage: the bank feed's wires get a repeater every 50 um,
  each port gate of the `clk` delay line is matched on its own registers,
  and the line is matched after every slew mending (40bae0f). Port skew went
  from 159.5 ps (route-12) to 30.4 ps, and the banks no longer launch late
  through the feed (`runs/twelfth-routing.rst`).
* The timing models take the derated check figures from the worst path to
  every endpoint (aeed812), so the top's views are written again; route-12's
  stopped on `rst_n`.
* Own checks on route-13: four-state reset, power ratios (idle 9.9%,
  quarter 39.4%), gated flops 99.5%, macro enables in idle, the peak run's
  activity, Vt mix, utilization and channels pass; scan shift passes on all 20 chains. Flat timing fails (below).
* The post-route stages route only the nets that their repair changed,
  around the other wires held as special wiring (`flow/eco_tries.tcl`): the
  bank's single round took 5 min (278 nets), the top's two rounds 40 min
  (4,795 and 493 nets), each clean in one try. The clean build of both
  levels took 3 h 39 min at 8 and 10 threads: the bank 1 h 23 min with the
  top's synthesis beside it, then the top 2 h 06 min from floorplan to final
  database and 6 min of views.
* Scan: four chains in each bank and four in the top; the chains keep the
  flops of one clock gate together (`runs/scan-order.rst`).
* The channels between the banks are kept free of logic, and each side's
  bank pair has a feed buffer of its own.

Open:

* Top slew on route-14: 2 pins over the 320 ps limit at SS (place5466/A
  358.2 ps, place5724/A 322.5 ps). The post-route stage's third round
  repaired setup to +27.6 ps on its estimate, but its route of the changed
  nets left 2 markers in both tries, so it routed every signal net again,
  and no later round mended the slew of the nets that this route lengthened.
  Setup passes on route-14 (route-13: -6.9 ps on one path). The mend is a
  slew repair after the stage's full route, not yet written.
* The top's sign-off was not run again with the pending file of this
  commit, and route-14 is not a release. Flat timing and scan shift on
  route-14: flat timing fails only on `clk` skew, 102.0 ps at SS against
  100 ps (setup +3.5 ps, hold +1.9 ps at FF, shift mode timed with `scan_en`
  free); scan shift passes on all 20 chains (`checks/scan_shift.sh`). The other own checks (power ratios, gated flops,
  macro enables in idle, Vt mix, utilization, four-state) were not run on
  route-14's layout; four-state passes on its RTL.
* Flat clock skew on `clk`, 102.0 ps at SS on route-14 (route-13: 112.9
  ps); its cause was not read.
* The top's abstract LEF has no M8 straps and obstructs its own M9 pins
  (`doc/integration.rst`, section Known limits).
* The release build was made by `make bank-views` and `make top-views` from
  an empty build folder and signed off by hand, not by one `make signoff`
  from a clean checkout. The top's post-route stage was run again for its
  third round on the routed database with the stamps of rounds 1 and 2
  carried over by hand (those rounds' behaviour is unchanged by 9d7bba5); a
  clean build runs all three rounds itself.
* The top's quarter-load power counts the stream SRAMs at 1.2 mW against
  6.0 mW at idle and 5.9 mW at peak (sign-off's macro power less the four
  banks'); the cause was not read (`doc/integration.rst`). Route-13's
  workloads: top 73.34 / 74.68 / 117.73 mW with IR 1.31% / 1.37% / 1.97% on
  the worse rail; the full block at 1.25 times peak 2.79% on VDD against 3%.
* Full-rate margin: the lowest of 1,000 seeds of the full-rate run reads 991
  against 990. The margin is set by the response credit loop (four credits
  over the bank's eight-cycle loop); a fifth credit has not been tried, and
  the design is frozen.
* The model's earliest clock-to-output of a bank is later than the routed
  bank's early launch (up to 10.7 ps at FF, route-11), so hold at the top on
  bank outputs is optimistic by that much when timed through the model;
  flat timing does not have this error.
* Weaknesses noticed: the top's synthesis names twelve nets of the
  root-enable cone in an order that changes between runs, so its stamps can
  move while its netlist does not; the top's own logic is about 30,000
  cells against the 17,000 estimate (sign-off's size check passes); the
  tree builder's `-balance_levels` is obsolete in the installed OpenROAD
  (CTS-0132); the comment at the head of `flow/cts_top.tcl` still speaks of
  one chain at the head of each matched branch, which the free branch no
  longer has.
* Noticed and left: the six-line block that arms assertions after the first
  reset stands in six RTL modules of the top (simulation only); flow/cts.tcl
  walks up a chain of clock buffers in two places (leaf trim and gate
  trim), and `flow/cts_top.tcl` has a third walk of that shape;
  `flow/eco_route.tcl` repeats about 60 lines
  of `flow/eco_hold.tcl`; `flow/eco_hold_route.tcl` repeats the seven-line
  router call of `flow/detail_route.tcl`; the free-register walk of
  `flow/cts_bank.tcl` repeats that of `flow/cts_top.tcl`, and the group
  building of `flow/cts_top.tcl` for the `clk` line has the shape of its
  `hclk` one; the loop that removes the changed nets' wires stands in both
  `flow/eco_route.tcl` and `flow/eco_hold.tcl`; in `tb/rce_tb.sv` the peak
  run's window start has the shape of the drain's saved-settings block.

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
`make model` (Murphi, outside CI) and `make signoff` (every level to GDS and
its views, the whole sign-off at both levels and then `make checks`; it fails
unless both levels give SIGNOFF PASS and every check passes). Sign-off's power and IR checks take the peak run; `-D
workload=idle` or `quarter` selects another (for the top with `-D
bank_report=` the bank's run of the same workload), and
`runs/twelfth-routing.rst` has route-13's figures of all three (`runs/workload-power.rst` those of route-7). `signoff/pending` lists what sign-off still finds, each with its
figure and cause, and `runs/signoff.csv` holds the figures of the last recorded
run, written by `signoff run --record`.
