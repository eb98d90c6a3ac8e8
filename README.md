# Falsterbo-RCE

Falsterbo-RCE is the DRAM read-cache tag lookup and prefetch engine of an
enterprise SSD controller. The controller caches host reads in DRAM as 32 KB
lines of eight 4 KB sectors, and this block keeps their tags: four tag banks of
256 sets by 8 ways, a pending-fill table per bank, a stream detector that sends
speculative flash reads, AHB-Lite registers and an MBIST controller for its 22
SRAMs. It is built in ASAP7 at 900 MHz as four copies of one hardened partition
(`rce_bank`) around a shared top (`rce_top`).

<img src="runs/rce_top_route6.png" alt="routed top, route-6 (the RTL freeze)" width="240"> <img src="runs/rce_bank_route4.png" alt="routed bank, route-4" width="240">

The pictures are route-6's top (its database is lost; the rebuilt top,
route-7, has not reached its final stage, which draws the picture) and bank route-4, which the rebuilt bank repeats with the
same sign-off figures (`runs/eighth-routing.rst`).

The design is **not signed off**. The bank signs off whole in the project's
build (SIGNOFF PASS, 27 checks, 986ca16). The top's best routed database is
route-5 E2: route-5 with the post-route stage of 6d44a01 run to its end, so
that every signal net was routed again after repair. Its routing, LVS and
DRC are clean, and its whole `signoff run` with `--record` at eb09d17 passes
22 checks (IR, equivalence, gate-level simulation 22 of 22, crossings and
levels among them). Routing and LVS failed there only on their pending rows,
which that run made stale; run again at ced468f with the rows up to date it
ends in SIGNOFF OPEN with 25 checks passing. What is still open is setup (-45.3 ps at SS),
hold (-8.3 ps at FF), signal slew (12 pins, worst 333.5 ps), clock slew
(7 pins, worst 63.1 ps against 60 ps), the quarter-load power ratio and flat
timing, all on `signoff/pending`.

**RTL freeze is declared at f6d98be.** Its last RTL change gives the top's
queue pointers, the speculative-read buffers' control and the counters'
increment registers gates of their own, for the quarter-load power. The same
commit takes the tree builder's delay buffers out of the top's clock tree
and gives the bank's timing views their wires. The bank's netlist is the
same at the freeze, and its views are rebuilt with wires. The top is built
again at the freeze (route-6, `runs/seventh-routing.rst`): with the channels
between the banks kept free of logic and the bank feed split per side, it
is routed clean twice (detailed route, then the post-route stage's second
route) to GDS and views in the project's build. `signoff run` has not been
run on it; route-5 E2 (RTL 05e82b7) stays the top's signed-off figure, the
sign-off rows of `signoff/pending` still hold route-5 E2's figures, and the
rows of the own checks (power, flat timing) hold route-6's. By the post-route
stage's own report, route-6 misses setup by 69.7 ps, hold by 18.6 ps at FF
and the slew limit on 65 pins, worse than route-5 E2, mostly from that
stage's own buffers.

The build machine was then replaced, and every database and view went with
it; the figures above stand as recorded in `runs/`, but no layout of the
top is on hand. The flow is running again from the committed files
(`runs/eighth-routing.rst`): the bank's databases through global route came
out byte for byte as before, and it is routed clean again to GDS and views
with route-4's hold figures and latencies; its whole `signoff run` at
f29eccd ends in SIGNOFF PASS with 27 checks and the same recorded figures.
The top (route-7: the flow of a2cb4f7 to detailed route and the
post-route stage of c1f3a19, 12 threads from here on; figures from the
stage reports on extraction, `runs/eighth-routing.rst`) read route-6's
figures at its clock tree, at global route and after detailed route (clean
after 36 iterations in 2 h 19 min; setup -101.5 ps, hold -7.2 ps at FF and
71 pins over 320 ps). The reworked post-route stage (two rounds,
no buffer taking over a whole net) read setup -48.2 ps, hold -31.0 ps at
FF and one pin over 320 ps after its first round's route (route-6's stage:
-69.7 ps, -18.6 ps, 65 pins); its second round, which repairs hold on the
first round's extracted buffers, was in its route at the stop. The stage
now keeps a round that has run to its end, so the next run starts at the
second round. The figures of this README
come from the runs each row names; no row of the table comes from the
rebuild.

## Targets and results

Each row names the run or commit that made its figure (the runs are listed in
`runs/runs.rst`, with their records beside it). Route-5 E2 is the top's
routed database of RTL 05e82b7 with the post-route stage of 6d44a01. The SRAM
models are typical-only, so every power and IR figure here is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock 900 MHz, setup at SS with 5% OCV and 35 ps uncertainty | slack >= 0 | bank +37.7 ps (SS), +88.1 ps (TT), +113.0 ps (FF) after extraction; top -45.3 ps at SS on 196 endpoints, TNS -3.12 ns (158 from one select net of the stream, 33 from `resp_ready`); flat -66.8 ps from `resp_ready`. At the freeze (route-6): top -69.7 ps, TNS -4.41 ns by the post-route stage's report, flat -69.7 ps | bank: sign-off at 986ca16 (bank route-4 layout); top: route-5 E2 sign-off at eb09d17; flat: `checks/flat_timing.sh` on route-5 E2 at eb09d17; route-6: post-route stage of e844d3e, flat timing at 890e88e |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | bank +19.7 ps (SS), +2.6 ps (FF) in every mode; top -8.3 ps at FF on 17 endpoints, -2.6 ps at SS on 2; flat -8.3 ps at FF. Route-6: top -18.6 ps at FF (stage report), flat -32.2 ps at FF on `hclk` | bank sign-off at 986ca16; route-5 E2 sign-off at eb09d17; flat timing on route-5 E2 at eb09d17; route-6 as above |
| Port budgets, modes func/shift/mbist | as the limits files | bank: sdc, constrained, exceptions and clocks pass, port skew 22.7 ps; top: sdc, constrained and exceptions pass, port skew 47.5 ps | bank sign-off at 986ca16; route-5 E2 sign-off at eb09d17 |
| Utilization of the routed bank | 56% | 56.28% (sign-off), 56.3% (own check) | bank sign-off at 986ca16; `checks/utilization.sh` on route-5 E2 at eb09d17 |
| Top channels | <= 10 um | 8.088 um, spine 75.06 um | `checks/utilization.sh` on route-6 at 890e88e and on route-5 E2 at eb09d17 |
| Spine global route (plan review R11) | no overflow | 0 after 19 extra router iterations; the post-route stage's second detailed route ended clean after 25 iterations. At the freeze, 0 after 16 extra iterations, and detailed route clean after 32 | route-5 (a4137f0 flow), route-5 E2 (6d44a01); route-6 (1c20589) |
| Vt mix | SLVT <= 25% of cells | 10.2% bank, 5.7% top (route-6); 6.7% top on route-5 E2 | `checks/vt_mix.sh` on route-6 at 890e88e; on route-5 E2 at eb09d17 |
| Clock skew | <= 100 ps across both levels | bank 55 ps (sign-off); flat on route-6 122.2 ps (SS) and 93.4 ps (FF) on clk, 133.3 / 106.2 ps on hclk; on route-5 E2 233.7 / 161.3 ps on clk, 83.0 / 61.1 ps on hclk | bank sign-off at 986ca16; `checks/flat_timing.sh` on route-6 at 890e88e and on route-5 E2 at eb09d17 |
| Flops behind clock gates | >= 90% | 99.7% bank, 99.3% top, 99.5% whole (route-6 and route-5 E2 alike) | `checks/gated_flops.sh` on route-6 at 890e88e and on route-5 E2 at eb09d17 |
| Idle / quarter-load standard-cell power | <= 15% / <= 40% of full load | 11.2% / 42.9% (fails) on route-6's final netlists with extracted parasitics (route-5 E2: 11.7% / 47.6%); 10.0% / 40.1% on route-6's clock-tree database with placement wires (estimate) | `checks/power.sh` on route-6 at 890e88e and on route-5 E2 at eb09d17; the check's method on route-6's clock-tree database (`runs/seventh-routing.rst`) |
| No macro enabled in an idle cycle | none | none of the 22 in the idle run's window | `checks/macro_idle.sh` at 890e88e (freeze RTL) and at eb09d17 (RTL of 05e82b7) |
| Static IR drop | 0.4% bank, 2.0% top at peak | bank 0.308% VDD, 0.322% VSS; top 1.52% at 89.5 mW | bank sign-off at 986ca16; route-5 E2 sign-off at eb09d17 |
| Scan | 20 chains shift with the right length | all 20 (route-6 and route-5 E2) | `checks/scan_shift.sh` on route-6 at 890e88e and on route-5 E2 at eb09d17 |
| Throughput, evenly hashed lookups | >= 990 per 1000 cycles | fullrate 997 (sequential 1000 at acd7853) | route-5 E2 sign-off at eb09d17 (bench figure) |
| Mutants | 85% of 30, 70% of 20 | bank passes; top at the freeze 26 of 30 (86.7%) and 17 of 20; top before the freeze 25 of 30 | `make ci-bench` in CI's runs at f6d98be and 191aae5 (bank 26 of 30 and 16 of 20); route-5 E2 sign-off at eb09d17 |
| Murphi models | no failure | messages 77,336 states, pipeline 8,785,652 states, both pass | `make model` at 10f2db1 |
| Coverage | 90% of lines and branches | passes at both levels; at the freeze top 99.7% of lines and 98.9% of branches, bank 100% and 98.8% | bank sign-off at 986ca16; route-5 E2 sign-off at eb09d17; `make ci-bench` at 191aae5 |
| Sign-off (`signoff run`, whole) | SIGNOFF PASS at both levels | bank: SIGNOFF PASS, 27 checks; top: SIGNOFF OPEN, 25 checks pass (record among them), with slack, electrical, clock slew and mutants open in `signoff/pending`; the recorded run before the pending rows were brought up to date passed 22, and failed routing and LVS only on their stale rows | bank at 986ca16, and again on the rebuilt bank at f29eccd with the same figures (`runs/eighth-routing.rst`); route-5 E2: recorded at eb09d17, rerun at ced468f (`runs/sixth-routing.rst`) |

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
  986ca16). Its netlist at the freeze is still the one bank route-4 was built
  from, byte for byte, and so are its clock-tree and global-route databases
  with the freeze's flow.
* The top's routed database route-5 E2, built by `make`: routing, LVS and DRC
  clean, 22 sign-off checks passing; route-5's short is gone.
* The top's post-route stage (`flow/eco.sh`) runs up to two rounds of repair
  on extracted parasitics, each followed by a route of every signal net; the
  second round reads the first round's buffers on extracted wires. A driver
  with near loads gets a BUFx6f beside it (up to eight loads) or its loads
  grouped with a BUFx6f each, instead of route-6's BUFx4 over the whole net.
  Routing only the changed nets was tried on the bank and given up: spacing
  markers beside the new cells stayed through two 45-minute iterations and
  the router stopped with no access point on an unchanged pin (DRT-1231),
  as on route-5 (`runs/eighth-routing.rst`). The stage has run to its placed
  database on the bank; it has not run on the top.
* The quarter-load analysis: at a quarter of the lookup rate the top's root
  gate stays open, and 2.03 mW of clock cells and 398 ungated flops ran every
  cycle on route-5 (`runs/sixth-routing.rst`).
* The channels between the banks are kept free of logic by soft placement
  blockages (route-5 had 2,480 cells there, route-6 none in the south channel
  and 249 in the north one, most at the pins), and each side's bank pair has
  a feed buffer of its own (the east pins were 46 to 54 ps after the west
  ones on route-5). At the freeze the top then needed 16 extra global-route
  iterations instead of 44 and read hold -26 / -55 ps before repair instead
  of -666 ps, and its detailed route ended clean (route-6,
  `runs/seventh-routing.rst`).

Open:

* The top at the freeze (route-6, e844d3e's post-route stage): routed and
  streamed, sign-off not run. After detailed routing it read setup
  -101.5 ps, hold -7.2 ps at FF and 71 pins over 320 ps; after the
  post-route stage, -69.7 ps (TNS -4.41 ns), -18.6 ps at FF and 65 pins
  (worst 482.7 ps). That stage's buffer beside a driver with near loads
  was a BUFx4 that took over the whole net, weaker than some drivers it
  relieved (a BUFx5 on 67 stream loads), and its hold repair to 12 ps read
  the new buffers' nets from an estimate, so the second route moved hold by
  up to 30 ps. The reworked stage (above) answers both; whether it meets
  timing is open until the top is rebuilt.
* The route-6 databases were lost with the build machine; the rebuild
  (`runs/eighth-routing.rst`) has the bank to GDS and views, signed off
  again, and the top through detailed route and the post-route stage's
  first round; the second round, final stage, views, whole sign-off and
  own checks of the top are still to run. A whole top run takes about 6 to 7 hours here
  (the bank about 4 to its views at 6 threads, the top's detailed route
  1 h 50 min and each post-route round about 1 h 30 min at 8 threads).
* Top setup -45.3 ps at SS (196 endpoints): 158 from
  `u_stream.bist_write_cycle_reg`, whose select net the repair could not
  buffer, and 33 from `resp_ready` (worst -32.1 ps); hold -8.3 ps at FF on
  the stream's row-buffer scan chain; 12 signal-slew misses (worst 333.5 ps)
  and 7 clock pins over 60 ps (worst 63.1 ps). All route-5 E2.
* Quarter-load power 42.9% against 40% on route-6 (47.6% on route-5 E2).
  The top's root gate stays open at a quarter of the lookup rate, so the
  trunk under it runs at full rate, and the top's clock network took
  1.74 mW at quarter load on routed wires against 1.07 mW estimated at the
  clock-tree stage. The tree builder places every gate at the centre of its
  loads, so the trunk reaches 146 gates across the spine. On the RTL bench
  the root gate is open in every quarter-load cycle, and the registers and
  gates it clocks directly need an edge in 75% of them, so its enable alone
  cannot close it; gates of their own for the stream, prefetch and MBIST
  side and for each dispatch unit were tried in scratch RTL and are not in
  the design (`runs/eighth-routing.rst`).
* Flat timing: on route-6 setup -69.7 ps, hold -32.2 ps at FF (from
  `u_regs.u_ahb.state[2]_reg` into `ahb_hrdata[17]_reg`, on `hclk`), skew
  122.2 ps at SS and 93.4 ps at FF on `clk` (233.7 / 161.3 ps on route-5
  E2, where the bank latency was 48 ps short and the east banks' pins came
  52 to 63 ps late), and 133.3 / 106.2 ps on `hclk`, whose leaf nets the
  post-route stage split. On `clk` at SS the earliest flops are dispatch
  probe-queue slots (524 ps) and the latest flags of the top module itself
  (`ev_train_drop`, `stream_clear`, `cand_valid`, 646 ps), 143 of 21,224
  flops over 50 ps from the median.
* Weaknesses noticed: the peak run's power depends on the bench's random
  draw (the bank read 24.6 mW instead of 19.5 mW on another draw, and IR
  0.46% against 0.4%); the top's
  synthesis names twelve nets of the root-enable cone in an order that
  changes between runs, so its stamps can move while its netlist does not;
  the top's own logic is about 30,000 cells against the 17,000 estimate
  (sign-off's size check passes); the tree builder's `-balance_levels` is
  obsolete in the installed OpenROAD (CTS-0132), and the bank's tree still
  carries its delay buffers.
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
`make bank-timing`, `make views`, `make top-ir-grid` (the grid-only IR run of the
placed top, with `top-ir-grid-bad`), `make top-bumps` (the bump feed points),
`make checks` (the project's own checks: power ratios, gated flops, macro
enables in idle, Vt mix, utilization and channels, flat timing, scan shift),
`make model` (Murphi, outside CI) and `make signoff` (every level to GDS and the
whole sign-off). `signoff/pending` lists what sign-off still finds, each with its
figure and cause, and `runs/signoff.csv` holds the figures of the last recorded
run, written by `signoff run --record`.
