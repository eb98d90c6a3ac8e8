# Falsterbo-RCE

Falsterbo-RCE is the DRAM read-cache tag lookup and prefetch engine of an
enterprise SSD controller. The controller caches host reads in DRAM as 32 KB
lines of eight 4 KB sectors, and this block keeps their tags: four tag banks of
256 sets by 8 ways, a pending-fill table per bank, a stream detector that sends
speculative flash reads, AHB-Lite registers and an MBIST controller for its 22
SRAMs. It is built in ASAP7 at 900 MHz as four copies of one hardened partition
(`rce_bank`) around a shared top (`rce_top`).

<img src="runs/rce_top_route16.png" alt="routed top, route-16" width="240"> <img src="runs/rce_top_route17_detail.png" alt="top after detailed route, route-17" width="240"> <img src="runs/rce_bank_route13.png" alt="routed bank, route-13" width="240">

The pictures are route-16's top (`runs/fifteenth-routing.rst`, final stage run by `make signoff` at 042481b), route-17's top after its detailed route, before the post-route stage (`runs/sixteenth-routing.rst`, `make top-route` at f915785), and route-13's bank, which route-14, route-16 and route-17 rebuilt identically.

## Status and release 1.0

**Route-17 is being built and has no sign-off yet** (record
`runs/sixteenth-routing.rst`, written while it ran). It carries the tree
stage's clock slew repeaters sized for their load (f915785: 115 of 131
are BUFx4 where all were BUFx12), the post-route stage's clock nets mended
by a stronger driver before any buffer in series, its new cells kept out
of gcells that a block covers in part, and a stopped post-route round run
again with the congestion allowed (b2a48ff). Both levels were built from an
empty build folder by `make top-route BANK_THREADS=8 TOP_THREADS=10`
(f915785) to the top's detailed route, and one
`make signoff SIGNOFF_ARGS="-j 8 --record" TOP_THREADS=10 BANK_THREADS=8`
was started in a clean checkout of 5b9b698; when this README was written it
was in the top's post-route stage, so route-17 has no top sign-off, no flat
skew and no power figure. Its figures so far: the bank repeats route-16
net for net and gives SIGNOFF PASS (a sign-off run by hand beside the
top's route); the top's detailed route read setup -230.8 ps, hold -112.6 ps
at FF and 57 slew misses, and the post-route stage's first round repaired
setup and hold to +12.0 ps each on its estimate, with 0 of its 1,445 new,
moved or resized cells beside a block and one clock net left to series
buffers. Its two tries of the route of the changed nets did not end clean
(3 markers against the stream macro, then 1 net without wires), so it
began to route every signal net again; the rounds after it, the
final stage and the sign-offs had not run when this README was written.
The rest of this section and the table below are route-16's.

**Route-16** is the latest build with a sign-off (record `runs/fifteenth-routing.rst`):
both levels from an empty build folder on a new machine, every stage run
by `make`, with the top's post-route clock slew repair judged at TT
(042481b). `make top-route BANK_THREADS=8 TOP_THREADS=10`, started at
2651e50, built both levels to the top's detailed route (the stages it ran
are unchanged at 042481b), and one run of
`make signoff SIGNOFF_ARGS="-j 8 --record" TOP_THREADS=10 BANK_THREADS=8`
at **042481b** ran the top's post-route stage from its first round, the
final stages and views, sign-off at both levels with the committed
`signoff/pending`, and `make checks`. Every figure of route-16 below comes
from that run.

* **`rce_bank`: SIGNOFF PASS**, 28 checks. Setup +5.6 ps at SS, hold +8.8
  ps at FF, IR 0.259% at 25.22 mW: route-13's layout, rebuilt net for net.
* **`rce_top`: SIGNOFF FAIL** on slack and electrical (27 checks pass).
  Setup -35.0 ps at SS (8 of 18,751 endpoints, `u_stream.buffer_dirty[0]`
  into the stream row buffers), and 2 pins over the 320 ps slew limit at
  SS (`_37048_/D` 349.7 ps, `_36184_/B` 339.7 ps). Hold +2.6 ps at FF, IR
  1.97% at 117.9 mW, clock-pin slew 49.1 ps at TT. The post-route stage's
  second round stopped in its incremental global route (GRT-0232), so the
  stage kept its first round, whose route of the changed nets took the
  setup back from +10.3 ps on the estimate to -35.0 ps, and no round
  repaired after it.
* Own checks: four-state, gated flops, macro enables in idle, the peak
  run's activity, Vt mix, utilization and channels and scan shift pass.
  **Two miss**: flat timing (`clk` skew 132.4 ps at SS against 100 ps, and
  the top's setup miss) and power on the quarter-load ratio (40.3% against
  40%). Both stand in `signoff/pending` with their figures and causes, as
  do the top's setup and slew misses; those two rows were added after the
  run, which read the file of 042481b and so gave FAIL, not OPEN.
* `make signoff` fails, and the design is **not signed off**. Route-15
  (`make signoff` at ead8678, record `runs/fourteenth-routing.rst`) is the
  last build whose levels both gave SIGNOFF PASS; its databases are not on
  this machine.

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

Every figure in this table is route-16's, from the one run named above
(`make signoff` at 042481b: the top's post-route stage, sign-off of both
levels and `make checks` on the same databases), unless the row says
otherwise. The runs are listed in
`runs/runs.rst`, with their records beside it. The SRAM models are
typical-only, so every power and IR figure here is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock 900 MHz, setup at SS with 5% OCV and 35 ps uncertainty | slack >= 0 | bank +5.6 ps; **top -35.0 ps** (8 endpoints, `u_stream.buffer_dirty[0]` into the stream row buffers; route-15: +8.5 ps); flat -35.0 ps (the top's path) | both sign-offs; `checks/flat_timing.sh` |
| Hold at SS and FF, 8 ps uncertainty | slack >= 0 | bank +8.8 ps, top +2.6 ps, flat +1.9 ps, all at FF | as above |
| Port budgets, modes func/shift/mbist | as the limits files; shift: test ports 4.0 ns, the rest their func figures | sdc, constrained, exceptions and clocks pass at both levels; port register skew on `clk` at SS: bank 37.0 ps (0 of 390 over), top 42.5 ps (0 of 538 over); top `hclk` 63.1 ps | both sign-offs |
| Utilization of the routed bank | 56% | 55.3%; die 14,911 um2 against the 14,920 um2 goal | `checks/utilization.sh`; bank sign-off goals |
| Top channels | <= 10 um | 8.088 um north and south; top die 81,824 um2 against the 82,500 um2 goal | `checks/utilization.sh`; top sign-off goals |
| Spine global route (plan review R11) | no overflow | 0 overflow at the top's global route; the first post-route round's route of its changed nets clean in one try; **the second round's incremental global route stopped on congestion (GRT-0232)** | `runs/fifteenth-routing.rst` |
| Vt mix | SLVT <= 25% of cells | 11.9% bank, 8.1% top | `checks/vt_mix.sh` |
| Clock skew | <= 100 ps across both levels | **fails**: `clk` 132.4 ps at SS and 96.2 ps at FF (route-15: 104.4 ps at SS); `hclk` 93.8 / 71.5 ps (passes) | `checks/flat_timing.sh` |
| Flops behind clock gates | >= 90% | 99.7% bank, 99.4% top, 99.5% whole | `checks/gated_flops.sh` |
| Idle / quarter-load standard-cell power | <= 15% / <= 40% of full load | **fails**: 11.0% / 40.3% (5.527 of 13.707 mW; peak 24.32 mW of standard cells; route-13: 9.9% / 39.4%) | `checks/power.sh` |
| No macro enabled in an idle cycle | none | none of the 22 | `checks/macro_idle.sh` |
| Static IR drop | 0.4% bank, 2.0% top at peak | bank 0.259% (1.81 mV) at 25.22 mW; top 1.97% (13.8 mV) at 117.9 mW, the worse rail of each | both sign-offs |
| Scan | 20 chains shift with the right length | all 20 (four a bank, four in the top; longest 2,910 flops) | `checks/scan_shift.sh` |
| Throughput, evenly hashed lookups | >= 990 per 1000 cycles | 999 (sign-off's bench goal); 991 to 1,000 over seeds 1 to 1,000 (seed runs of `+test=fullrate` at 6a290c2) | top sign-off |
| Mutants | 85% of 30, 70% of 20 | bank 27 of 30 and 17 of 20; top 26 of 30 and 18 of 20 | both sign-offs |
| Murphi models | no failure | messages 77,336 states, pipeline 8,785,652 states, both pass | `make model` at 10f2db1 |
| Coverage | 90% of lines and branches | bank 100% and 98.8%; top 100% and 99.2% | both sign-offs |
| Sign-off (`signoff run`, whole) | SIGNOFF PASS at both levels | **bank SIGNOFF PASS (28 checks); top SIGNOFF FAIL on slack and electrical (27 pass)**; route-15 gave SIGNOFF PASS at both levels (ead8678) | both sign-offs |
| `make signoff` | both levels pass and every own check passes | fails: the top's sign-off, flat timing and power | 042481b |

## What is closed and what is open

Closed:

* Flow mends for route-16's top misses, in the tree and post-route stages
  (f915785, b2a48ff): the tree stage's clock slew repeaters are sized for
  their load (route-17's tree: 115 of 131 BUFx4); the post-route clock
  slew repair tries a stronger driver before any buffer in series and
  names the nets it buffers in series; each round's new, moved and resized
  cells are kept out of gcells that a block or macro covers in part (0 of
  1,445 there in route-17's first round); a round that stops runs once more
  with the congestion allowed, and the stage fails rather than end on a
  routed miss. What they do to setup, slew, skew and power is open below:
  route-17's `make signoff` (5b9b698) had not ended.
* Route-16 is built by `make` alone from an empty build folder, the top's
  post-route stage from its first round, with sign-off of both levels and
  every own check from one `make signoff` (042481b); no stage key was set
  by hand.
* The post-route clock slew repair judges clock pins at TT, the corner of
  sign-off's clock slew limit (`flow/clock_slew.tcl`), and moves a leaf
  buffer that stands far from all its loads to them instead of putting a
  buffer in series (2651e50). On route-16 it left alone the leaf net of
  `clkfix_138` (61 ps at SS), whose two series buffers made the counter
  snapshot registers the latest of the design on the first trial.
* Route-15 gave SIGNOFF PASS at both levels on one build (`make signoff` at
  ead8678), the top for the first time, after the post-route stage had
  gained its rounds after a full route or a routed miss (`flow/eco.sh`).
* The shift mode's port entries in `signoff/rce_top.toml` hold the test
  ports to 4.0 ns and the functional ports and `hresetn` to their func
  figures, as the integration notes state; the `rst_n` crossing's reason
  says that both edges pass through the two flops, so the clock must run
  during reset.
* Own checks on route-16, in the same run: four-state reset, gated flops
  99.5%, macro enables in idle, the peak run's activity, Vt mix,
  utilization and channels, and scan shift pass.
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
* The documents give the MBIST run length (3,108 or 3,109 cycles, as the
  mbist run of the bench at 8f54a56 reads them, `runs/mutants.rst`) and
  seven rules that were missing or said two ways.
* The bench catches two one-line faults of the RTL (8f54a56,
  `runs/mutants.rst`): a TAKE written while SNAP_BUSY is 1 that is dropped
  (ahb run) and an `mbist_done` that rises as the drain starts (mbist run,
  which times every MBIST against 3,108 or 3,109 cycles).
  The bench releases `hresetn` only just after a rising `hclk` edge. The
  register table gives COUNT_i's value through `hresetn` alone, and the
  victim rule says that a way with a parity error is eligible whatever its
  pending bits. No RTL changed.

* The specification (`doc/specification.rst`), the interface (`doc/interface.rst`),
  the integration notes and the review table, with the plan review's R1 to R12
  and the second review's S1 to S6 each tied to a bench case or run.
* The full RTL of every unit and all 22 macros behind wrappers, with
  `PFT_ENTRIES` = 48. The testbench's runs pass at both levels, the
  throughput goal is met, and the Python model replays every bench log. The
  Murphi models pass (`make model` at 10f2db1).
* RTL freeze at f6d98be, with coverage and mutants in CI.
* The bank signs off whole, with the outline goal, on route-13 (SIGNOFF
  PASS, 28 checks; 29 under `--release`), and again on route-14, route-15
  and route-16, which rebuild or keep its layout.
* The top's tree stage: the bank feed's wires get a repeater every 50 um,
  each port gate of the `clk` delay line is matched on its own registers,
  and the line is matched after every slew mending (40bae0f). Port skew went
  from 159.5 ps (route-12) to 30.4 ps, and the banks no longer launch late
  through the feed (`runs/twelfth-routing.rst`).
* The timing models take the derated check figures from the worst path to
  every endpoint (aeed812), so the top's views are written again; route-12's
  stopped on `rst_n`.
* The post-route stages route only the nets that their repair changed,
  around the other wires held as special wiring (`flow/eco_tries.tcl`): the
  bank's single round took 5 min (278 nets), the top's two rounds 40 min
  (4,795 and 493 nets), each clean in one try (route-13, built at 40bae0f,
  `runs/twelfth-routing.rst`). Route-13's clean build of both levels took
  3 h 39 min at 8 and 10 threads: the bank 1 h 23 min with the top's
  synthesis beside it, then the top 2 h 06 min from floorplan to final
  database and 6 min of views. Route-16's took 3 h 18 min to the top's
  detailed route, and its post-route stage, views, sign-offs and checks
  2 h 01 min in one `make signoff` (`runs/fifteenth-routing.rst`).
* Scan: four chains in each bank and four in the top; the chains keep the
  flops of one clock gate together (`runs/scan-order.rst`).
* The channels between the banks are kept free of logic, and each side's
  bank pair has a feed buffer of its own.

Open:

* The top's setup and slew on route-16: setup -35.0 ps at SS on 8
  endpoints and 2 pins over the 320 ps slew limit at SS. The post-route
  stage's second round stopped in its incremental global route (GRT-0232,
  congestion too high) after its clock slew repair had put a second BUFx12
  in series on the counter clock gates and hold repair 164 buffers, and the
  stage kept the first round, whose route of the changed nets took its
  setup from +10.3 ps on the estimate to -35.0 ps. The same round run
  again with the congestion allowed (a probe, not kept) puts the overflow
  in 20 gcells at x 207 to 217 um and y 197.8 to 199.5 um, on the south
  edge of `u_bank1`, where the gcells have no capacity; which of the
  round's new or moved cells (among them 44 hold buffers moved to the
  centres of their loads) brought nets there was not read, and route-16's
  databases are not on the present machine. Both misses stand in
  `signoff/pending`. The post-route stage now runs a round that stops once
  more with the congestion allowed, fails rather than end on a routed miss,
  and legalizes each round's new, moved and resized cells outside the gcells
  that a block or macro covers in part (b2a48ff); route-17's first round
  left 0 cells there. Route-17's outcome was not known when this was
  written.
* Flat clock skew on `clk`: 132.4 ps at SS against 100 ps on route-16
  (route-15: 104.4 ps; route-14: 102.0 ps). The latest flops are
  `u_dispatch3.request_fread_credit_reg` (636.9 ps), behind the dispatch 3
  gate whose leaf nets the first post-route round buffered, the stream's
  stage-2 registers (632.3 to 633.2 ps), on no clock net that the
  post-route repair changed, and `u_regs.count_snapshot[164]` (632.3 ps),
  behind that round's series buffers on the counter clock gates; the
  earliest are bank 0's tag registers (504.5 ps). Route-15's and
  route-16's trees could not be compared, since their databases are not on
  the present machine. On route-17's tree the stage-2 registers are again
  the latest flops of the top on the tree stage's own estimate (612.0 to
  613.2 ps against a median of 566.8 ps): their clock passes two gates in
  series and fourteen cells, among them `clkbuf_0_stream_gclk`, whose net
  of 9 buffers the tree stage's mending leaves alone and which reads 57.1
  ps at the stage-2 branch's repeater (`runs/sixteenth-routing.rst`). The
  post-route clock slew repair now makes a driver stronger before it puts a
  buffer in series (b2a48ff); route-17's first round still split the
  stage-2 leaf net in series, since a BUFx24 took it only from 80.9 to 75.3
  ps at SS.
* Quarter-load power: 40.3% of full rate against 40% on route-16 (5.527 of
  13.707 mW; route-15 40.1%, route-13 39.4%; idle 11.0% passes). The
  tree stage's clock slew repeaters (136 BUFx12 named `clkfix_*`) draw 0.744
  mW at quarter load and 0.786 mW at full rate on route-16's detailed
  route, 14% of the quarter-load power, since they run on nearly every
  cycle above the clock gates; 0.055 mW less of such power reads 40.0% there
  (`runs/fifteenth-routing.rst`). The earlier reading that the ratio moves
  in the detailed route does not stand: it compared estimates that leave
  the clock wires out. The mend (f915785) sizes each repeater for its load:
  on route-17's tree 115 of the 131 repeaters are BUFx4, 9 BUFx6f, 1 BUFx8
  and 6 BUFx12. Its effect on the ratio was not measured, since route-17
  had not reached its final stage when this was written.
* `make signoff` fails on route-16 and had not ended on route-17, so the
  design is not signed off. The release is still route-13, built before the
  register slave's reset repairs of route-14, so it is not a layout of the
  RTL as it stands; route-16 and route-17 are not releases.
* Route-14's third round routed every signal net again because its two
  routes of the changed nets each left 2 metal-spacing markers against the
  stream macro `u_stream.u_table1.u_sram`, and its second try tore up all
  469 of that macro's nets, since a marker that names a macro names every
  net on it (`flow/eco_tries.tcl`). The cause of the markers was not read.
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
* Weaknesses noticed on route-15: the views, Liberty-check and timing-report
  rules of the `Makefile` take their scripts as prerequisites by date, not
  through a stamp, so in a new checkout `make signoff` wrote the bank's
  views again although nothing had changed (its Liberty check read the same
  figures).
* Weaknesses noticed on route-16: the power check's figure on a database
  before the final stage uses the placement estimate with ideal clocks,
  which leaves the clock wires out (its verdicts read the final database,
  extracted). A clock net whose slew lies in its wire, which a stronger
  driver does not mend, still gets a buffer in series in each round that
  reads it over the limit.
* Weaknesses noticed on route-17 (`runs/sixteenth-routing.rst`): the
  post-route stage's electrical repair puts buffers in series on clock nets
  whose loads are buffers (9 BUFx4 on 5 nets of the `hclk` relay paths in
  its first round), and its clock slew repair reads only the clock pins of
  registers, gates and macros; the tree stage's mending leaves clock nets
  whose loads are all buffers in several squares, which read up to 157.4 ps
  on its own estimate (`clknet_0_core_gclk`); the top's global-route stage
  ended at -284 ps after its setup repair had read +1.3 ps, with no repair
  after its last incremental route; the route check of a post-route try
  counts nets without wires but does not name them, so one such net sends
  the round to a route of every signal net.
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

This is what `.ci/run` calls. It took 18 minutes at the landing of 21ed347,
50 min 40 s in a run from a clean clone of 8f54a56 on an earlier machine of
the same kind and 25 min 46 s from a clean clone of f915785 on the present
one, most of it in Verilator builds (`runs/runs.rst`, ci-8f54a56 and
ci-f915785). It runs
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
