=================================================================
Rebuild from the committed files, and the post-route stage rounds
=================================================================

The machine that held the project's build was replaced after route-6, and
every database and view went with it: route-6's figures in
``runs/seventh-routing.rst`` stand as recorded, but its layout can no
longer be read. This pass ran the flow again from the committed files on
an empty build (``make -j2 top-route bank-views BANK_THREADS=6``, the top
at ``TOP_THREADS=12``), and reworked the top's post-route stage for the
two faults that route-6 showed.

Rebuild
=======

The first ``make -j2`` on the empty build stopped in the bank's synthesis::

   ERROR: TCL interpreter returned an error: error renaming
   "build/lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.part": no such file or directory

Both levels' syntheses started together and decompressed the kit
libraries into the same part file. Each now writes a part file named after
its own process (cd16bd7).

The bank then ran from synthesis to detailed route with 6 threads and came
out as before: its clock-tree database's SHA-256 begins ``d5eff2cd8975``
and its global-route database's ``e2d9dfcdfdb00cfb``, the latter the same
as route-6's bank (``runs/seventh-routing.rst``). Detailed routing took
1 h 36 min (4,667, 709, 458 and 17 violations after the first four
iterations, none after the fifth). The post-route stage
(``flow/eco_hold.tcl``) read setup +8.6 ps, hold +5.2 ps and two pins over
the slew limit on its extraction, buffered the one flop output behind them
(``b2_ns[0]_reg/QN``) and routed every signal net again: 4,612, 677, 540 and
6 violations after the first four iterations, none after the fifth, 2 h 24
min for the whole stage. Its report on the routed bank::

   5_3_eco: setup WNS 0.008 ns, TNS 0.000 ns, hold ss 0.020 ns, hold ff 0.003 ns,
   0 slew and 0 capacitance violations, cell area 2339 um2, utilization 56.3%

These are route-4's hold figures (+0.020 SS / +0.003 FF in ``runs/runs.rst``).
The bank's timing views give a median register latency of 376.2 ps at SS,
272.8 ps at TT and 214.4 ps at FF, as at the freeze.

The whole ``signoff run signoff/rce_bank.toml -j 3 --record`` on the
rebuilt bank (code of f29eccd) ended in::

   SIGNOFF PASS rce_bank: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

in 1,773 s, and the 28 figures it wrote to ``runs/signoff.csv`` are those
of the record made at 986ca16 (setup +37.7 ps, hold +2.6 ps): the file did
not change.

The stage summaries printed the first path group's slack as setup WNS;
they now print the worst over all groups (a2cb4f7). The bank's clock-tree
and global-route stages ran again with it and wrote the same databases byte
for byte; their summaries read +0.010 and +0.001 ns.

The top is synthesized again at 12 threads (its stamps name the thread
count, and 12 is its count from here on); its floorplan started once the
bank's views were written. Its clock-tree stage read::

   5_cts: setup WNS 0.000 ns, TNS 0.000 ns, hold ss 0.010 ns, hold ff 0.004 ns,
   3 slew and 0 capacitance violations, cell area 6066 um2, utilization 85.6%

with 2,948 hold buffers on 2,878 endpoints, the count of route-6's tree;
the gate trim moved 23 and then 6 gates up their chains. Global route
then read::

   5_1_grt: setup WNS -0.068 ns, TNS -4.557 ns, hold ss 0.012 ns, hold ff 0.004 ns,
   21 slew and 0 capacitance violations, cell area 6178 um2, utilization 85.7%

route-6's figures at the same stage. Detailed route (12 threads) ended
with no violation after 36 iterations in 2 h 19 min, at 16.7 GB::

   [INFO DRT-0199]   Number of violations = 14805.    (0th iteration, 30 min)
   [INFO DRT-0199]   Number of violations = 2149.
   [INFO DRT-0199]   Number of violations = 1602.
   [INFO DRT-0199]   Number of violations = 85.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.        (35th iteration)
   detail_route: 0 signal nets without wires

The first five iterations read route-6's counts; from the sixth on, five
to one markers stayed for 30 more iterations, where route-6 at 8 threads was
clean after 32. Extracted at the start of the post-route stage,
the routed top read route-6's figures again::

   5_3_eco_r1_before_repair: setup WNS -0.101 ns, TNS -18.942 ns, hold ss 0.002 ns, hold ff -0.007 ns,
   71 slew and 0 capacitance violations

The post-route stage's first round (``flow/eco.sh`` of c1f3a19, 12
threads) split 32 clock leaf nets with 100 buffers, buffered the 87 loads
over 300 ps (along the path where the driver is far, beside the driver
where the loads are near, ``place5612``'s 66 loads in two groups with a
BUFx6f each), repaired setup on its estimate (93 cells resized, 5 pin
swaps, one clone) and hold to its 12 ps margin (4,252 endpoints, 4,406
buffers): 4,692 new, moved or resized cells and 9,276 changed nets. It
then routed all 33,985 signal nets again (15,071, 2,359, 1,820, 76 and 13
violations after the first five iterations, none after 26; 2 h 29 min,
17.5 GB). The round's report on its own extraction::

   5_3_eco_r1: setup WNS -0.048 ns, TNS -3.989 ns, hold ss 0.006 ns, hold ff -0.031 ns,
   1 slew and 0 capacitance violations, cell area 6534 um2, utilization 86.1%

.. list-table::
   :header-rows: 1

   * - Figure (stage reports on extraction)
     - Route-6 after its post-route stage
     - Route-7 after round 1
   * - Setup at SS
     - -69.7 ps, TNS -4.41 ns
     - -48.2 ps, TNS -3.99 ns; worst ``u_stream.stage2_buffer_reg`` into
       ``u_stream.buffer_dirty`` and the row buffers
   * - Hold at FF / SS
     - -18.6 / +5.4 ps
     - -31.0 / +6.1 ps
   * - Pins over 320 ps at SS
     - 65, worst 482.7 ps
     - 1

The grouped buffers beside near drivers took the slew misses from 65 to
one. Hold at FF moved by up to 43 ps from the 12 ps that the round
repaired to on its estimate, more than on route-6, since the new hold
buffers' nets were not extracted when the repair read them. The second
round reads them extracted: it found 26 pins over 300 ps, 282 setup and
641 hold endpoints, resized 18 cells and added 4 clock and 721 hold
buffers (760 new, moved or resized cells, 1,487 changed nets). Its route
stopped with the session, and the next ``make top-eco`` kept round 1 by its
key and ran round 2 again from its start::

   eco: round 1 kept from an earlier run on the same stamp (build/rce_top/5_3_eco_r1.key)
   eco: round 2 on build/rce_top/5_3_eco_r1.odb

Second round
============

The second round made the same repairs as before the stop and routed every
signal net again: 15,136, 2,262, 1,796, 76 and 18 violations after the
first five iterations, none after 25 (2 h 33 min, 17.8 GB). Its report on
its own extraction::

   5_3_eco_r2: setup WNS -0.094 ns, TNS -3.214 ns, hold ss 0.025 ns, hold ff 0.009 ns,
   0 slew and 0 capacitance violations, cell area 6589 um2, utilization 86.2%

.. list-table::
   :header-rows: 1

   * - Setup misses at SS by start and end (scratch timing session on each round's database and extraction)
     - After round 1
     - After round 2
   * - ``resp_ready`` into the response buffers, the dispatch credits and the response output gate
     - 1 endpoint, -0.4 ps
     - 47, worst -94.1 ps
   * - ``u_stream.stage2_buffer_reg`` into the row buffers, ``buffer_dirty`` and ``cand_stride``
     - 149, worst -48.2 ps
     - 2, worst -23.6 ps
   * - ``u_stream.fetch_buffer_reg`` and ``bist_write_cycle_reg`` into the row buffers
     - 56, worst -17.8 ps
     - 69, worst -28.4 ps
   * - Others
     - 10 (reset synchronizer into queue entry gates -7.4 ps, bank 0 ``resp_valid`` -23.2 ps)
     - 2 (bank 0 ``resp_valid`` -7.0 ps)
   * - All
     - 216
     - 120

Hold and slew are now clean, and the stream's misses fell, but
``resp_ready`` lost 94 ps. The second round's hold repair put two BUFx2 on
the port's path (``hold16494`` and ``hold16495``, absent from the first
round's database), and the second one sits after the BUFx12f repeater of
the long wire and now drives that wire itself::

     1   15.333  124.999   88.949 1261.092 ^ hold16495/Y (BUFx2_ASAP7_75t_R)

The repair judged the setup cost of each hold buffer with its new net
estimated from placement, and the routed wire is the long one that the
repeater drove before. A hold buffer that takes over a net from a stronger
driver is the fault to mend in the stage's hold repair.

The two buffers as BUFx12f, swapped in a timing session on the routed
database and its extraction with the wires left as they are (scratch, not
a layout change), give ``resp_ready`` its slack back and keep hold:

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-7 as routed
     - ``hold16494`` and ``hold16495`` as BUFx12f
   * - Worst setup at SS
     - -94.1 ps (``resp_ready``)
     - -28.4 ps (the stream's BIST write select); ``resp_ready`` +17.8 ps
   * - Worst hold at FF / SS
     - +9.5 / +25.3 ps
     - +6.8 / +25.3 ps

The larger cells need room and their nets routed again, which the stage
does only by routing every net (2 h 30 min), so this change is left for the
next post-route run.

Sign-off of route-7
===================

Final stage, GDS (230 cells, no stream error) and the views of the three
corners and three modes were built by ``make -j2 top-views`` in 9 minutes. The whole
``signoff run signoff/rce_top.toml --record -j 8`` on them (code of
c8e12fd, 2,424 s, most of it DRC) ended in::

   SIGNOFF FAIL rce_top (not signed off): 25 passed; failed: crossings, slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, structure, design, equiv, placement, grid, bench, parasitics, corners, coverage, macros, lvs, routing, exceptions, constrained, sdc, power, rtl, gatesim, ir, mutants, drc
     - pass (gatesim 22 of 22; IR at 88.7 mW; mutants with the same survivors as at the freeze; DRC on 172 of 858 windows)
   * - slack
     - setup -99.5 ps at SS in the func and mbist modes, 120 of 18,551 endpoints, -3.469 ns in all; hold passes (+9.5 ps), so its pending row had nothing under it
   * - clocks
     - port skew on ``clk`` 62.8 ps at SS against 55.6 ps (49 of 596 port registers over, the latest the reset synchronizer at 584.6 ps) and 57.1 ps at TT; the clock-slew row had nothing under it
   * - electrical
     - passes; the signal-slew row had nothing under it
   * - crossings
     - ``ahb_hrdata[28]_reg`` (hclk) to ``scan_out[19]`` unlisted
   * - record
     - 29 figures written to ``runs/signoff.csv``

The crossing is the end of the ``hclk`` scan chain. Its entry named the
register that ended the chain on route-5, and the stitch by placement ends
it on another register here, so the entry now takes any register into
``scan_out`` with the same reason (8671a14). The stale rows of hold, signal
slew and clock slew are removed, and port skew has a row of its own. Run
again whole on the same database at 8671a14 (``signoff run
signoff/rce_top.toml -j 8``, 2,311 s, most of it DRC and mutants)::

   SIGNOFF OPEN rce_top (not signed off): 28 passed; open: slack, clocks;
   not applicable: frozen, antenna, rebuilt, faults

Crossings pass (13 of 13), and the record's 31 figures match.

The reset synchronizer, the latest port register, is clocked through the
branch match's chain of eleven BUFx4 on the free registers' branch and a
repeater that the tree builder put on that clock net (``wire6213``, a
BUFx6f, 72.9 ps at SS).

.. image:: rce_top_route7.png

Own checks on route-7
=====================

The project's checks on the final databases of both levels (``checks/*.sh``
run one by one at c8e12fd, 4 threads each):

.. list-table::
   :header-rows: 1

   * - Check
     - Route-7
     - Route-6
   * - ``four_state``, ``macro_idle``, ``scan_shift``
     - pass (no unknown sample; no macro enabled in idle; 20 of 20 chains)
     - pass
   * - ``gated_flops``
     - pass: bank 99.7%, top 99.3%, design 99.5%
     - the same
   * - ``vt_mix``
     - pass: SLVT 10.2% bank, 5.7% top
     - the same
   * - ``utilization``
     - pass: bank 56.3%, channels 8.088 um
     - the same
   * - ``power``
     - fail: idle 11.2%, quarter 42.9%, peak 18.78 mW
     - fail: 11.2%, 42.9%, 18.77 mW
   * - ``flat_timing``
     - fail: setup -107.1 ps at SS (``resp_ready``), hold -1.9 ps at FF (bank 2's ``fread_data[47]`` into the read queue), skew 115.0 / 86.0 ps on ``clk`` and 132.1 / 106.3 ps on ``hclk`` at SS / FF
     - fail: -69.7 ps, -32.2 ps, 122.2 / 93.4 ps and 133.3 / 106.2 ps

The first try ran them through ``make`` with its default thread count. The
checks' make targets depend on the placed databases, so make read the
synthesis stamps with 4 threads instead of the build's 6 and 12 and started
synthesis again; it was stopped before any database was written, and the
two stamps were written back with their thread counts. The checks' make
targets now build a placed database only when it is missing.

Post-route stage in rounds
==========================

Route-6's post-route stage (``flow/eco_route.tcl`` of e844d3e) left setup
at -69.7 ps, hold at -18.6 ps at FF and 65 pins over 320 ps, worse than
before it, for two reasons (``runs/seventh-routing.rst``): a BUFx4 beside a
driver took over whole nets, once 67 loads from a BUFx5, and the stage
repaired hold on an estimate of its new buffers' nets and then routed every
signal net again, which moved hold by up to 30 ps.

Trial: only the changed nets routed again
-----------------------------------------

The first version of the new stage tore up only the changed nets (those
whose pins changed, and those of every new, moved or resized cell) and
routed them around the kept wires of the rest, retrying with a cell's nets
torn up where the router found no access point on one of its pins. It ran
on the rebuilt bank's routed database in a scratch build (4 threads): the
round buffered four loads over 300 ps (two along their path, two beside
their driver); with them in, the worst hold slack read below 0 and the repair to 12 ps
added 220 buffers; 224 new cells, 441 changed nets, 217 wires torn up. The
router then read::

   [INFO DRT-0199]   Number of violations = 1070.     (0th iteration, 42 min)
   [INFO DRT-0199]   Number of violations = 731.      (1st iteration, 45 min)
   Viol/Layer          M1     M2     M3
   Metal Spacing      262    442      3
   [ERROR DRT-1231] Pin u_pft.entry_sectors\[228\]_reg/SE does not have access point

The M1 and M2 spacing markers beside the new cells did not move between
iterations, and the third iteration stopped on an unchanged scan-enable pin
after 1 h 47 min, as route-5's first trial with kept wires had. The full
route of the same bank (``flow/eco_hold.tcl``, 6 threads) read 4,612 and
677 violations after the same two iterations. The trial was stopped and the
kept wires given up.

The stage as kept
-----------------

The stage is now ``flow/eco.sh``, which runs up to two rounds:

* ``flow/eco_route.tcl``: extraction of the round's input in a session of
  its own, then the repairs on the extracted parasitics. A driver with near
  loads gets a BUFx6f beside it on a net of up to eight loads; a larger net
  has its loads grouped on a 30 um grid, each group a BUFx6f at its centre,
  so that no buffer takes over a whole net. Hold is repaired to 12 ps. The
  unchanged cells are locked around legalization as before, the global
  routes of the changed nets are remade, and the round writes its placed
  database.
* ``flow/eco_detail.tcl``: every signal net routed again from the global
  routes, then the round's figures on its own extraction.
* The second round starts from the first round's routed database, so its
  repairs read the first round's buffers on extracted wires. A round with
  nothing to repair ends the stage.

The bank keeps ``flow/eco_hold.tcl``, with which it signs off. The new
stage's first round ran on the rebuilt bank to its placed database as a
script check (scratch build); no route of the new stage has run to its end,
and the top has not reached it.

Root gate at quarter load
=========================

The quarter-load power stays over its limit because the top's root gate
never closes at a quarter of the lookup rate. A scratch measurement on the
RTL bench (Verilator, code of c1f3a19, monitors bound into the testbench
only, no change to the RTL) counted the cycles of each workload's window in
which the gate and each term of its enable were on:

.. list-table::
   :header-rows: 1

   * - Term, share of the window's cycles
     - Idle (3,000)
     - Quarter (4,000)
     - Full rate (5,000)
   * - ``root_enable``, ``tail`` not zero, ``activity``
     - 0%
     - 100%
     - 100%
   * - ``wake``
     - 0%
     - 50%
     - 100%
   * - a bank not idle
     - 0%
     - 100%
     - 100%
   * - ``resp_active``
     - 0%
     - 75%
     - 100%
   * - dispatch queues not empty, ``fread_active``, ``regs_active``
     - 0%
     - 50%
     - 98 to 100%
   * - ``host_wake``, ``host_active``, bank responses and events
     - 0%
     - 25%
     - 49 to 100%

A lookup keeps some term on for 11 cycles (host head register, dispatch
queue, five cycles in the bank, the response merge and the read queue's
count), and the tail adds four, so at one lookup in four cycles the gate
is open for the whole window. The registers and stage gates that the root
gate clocks directly need an edge in 75% of the quarter-load cycles, so no
enable of that one gate could close it for more than a quarter of them.

The root gate clocks 110 flop bits, 154 stage gates and the two stream
macros directly. Two changes were tried in scratch copies of the RTL (all
eleven bench runs pass with both, their logs unchanged but for wall time):

* The stream detector, the prefetch unit and the MBIST controller on a
  gate of their own beside the root gate (29 stage gates, 39 flop bits and
  both stream macros): that gate was open in none of the idle, quarter and
  full-rate cycles, and in 95.2% of the peak run's.
* Each bank's dispatch unit on a gate of its own, opened by pushes, the
  bank's responses, credit returns and probe completions (72 stage gates,
  32 flop bits): open in 29.6% of the quarter-load cycles and 93.9% at full
  rate, with per-bank push terms that the prototype decoded through the
  hash; a real version would register the bank number at the host and
  fill head registers.

Judged by their sinks only, the two together would take about half of the
0.43 mW that route-6's trunk and leaf buffers under the root gate take at
quarter load, against the 0.39 mW that the limit needs. This is an
estimate; no power was measured, and neither change is in the RTL.

Where the quarter-load power sits
=================================

The power check's method, run in a scratch copy on route-7's database after
the post-route stage's first round (``5_3_eco_r1``, its own extraction) and
on the rebuilt bank's final database, gives the check's figures again:
quarter 5.684 mW against 13.247 mW at full rate (42.9%), idle 11.2%, every
bench run passing on the netlists with every pin annotated. Each cell's
power was then summed by its place in the clock network: the trunk above a
gate, a gate's own tree of buffers and the flops it clocks, and the logic
that a unit's flops drive. The groups add up to the check's totals within
0.0002 mW. The excess is the quarter-load power less 40% of the full-rate
power, and the design meets the limit when the sum of the excesses is at
most zero.

.. list-table::
   :header-rows: 1

   * - Group (mW)
     - Quarter
     - Full rate
     - Idle
     - Excess
   * - Top: the root gate's tree (115 cells reaching 154 stage gates, 110 flops and the two stream macros)
     - 0.946
     - 0.946
     - 0.001
     - +0.568
   * - Top: the ``clk`` trunk above the gates (delay chains, bank feed, 8 post-route clock buffers)
     - 0.343
     - 0.343
     - 0.343
     - +0.206
   * - Top: the ``hclk`` tree and its free flops (its gates stay closed in these runs)
     - 0.196
     - 0.196
     - 0.196
     - +0.118
   * - Top: flops directly behind the root gate
     - 0.132
     - 0.148
     - 0.000
     - +0.073
   * - Top: the dispatch units, host interface, response merge and read queue (stage gates, their trees and flops, and their logic)
     - 0.918
     - 3.399
     - 0.045
     - -0.442
   * - Top: the rest (counters, stream, prefetch, MBIST, free flops, other logic)
     - 0.216
     - 0.356
     - 0.052
     - +0.073
   * - Four banks: the trunks above the root gates (15 delay buffers each)
     - 0.489
     - 0.489
     - 0.489
     - +0.293
   * - Four banks: the rest
     - 2.44
     - 7.37
     - 0.35
     - -0.50
   * - Design
     - 5.685
     - 13.247
     - 1.480
     - +0.386

The root gate stays open in 99.9% of the quarter-load cycles (the RTL
measurement above), so its whole tree switches at full rate whatever the
load. Of its 115 cells, 36 are BUFx12 that the post-route stage put on
clock leaf nets for slew (0.274 mW). The post-route stage's 100 clock
buffers, all BUFx12 with one to a few loads each, take 0.388 mW at every
load. The stage gates of the units themselves follow the load (27% to 36%
of their full-rate power), and so do the banks' stages.

Two changes to the flow were judged in scratch sessions:

* The post-route stage's clock buffers as BUFx4 (the master swapped in a
  timing session on the same database and extraction): 0.210 mW less at
  every load; setup -49.8 ps instead of -48.2 ps, hold at SS -2.5 ps instead
  of +6.1 ps and at FF -27.4 ps instead of -31.0 ps, before the stage's own
  repair. The excess falls by 0.126 mW.
* The bank's free branch without the tree builder's 15 delay buffers, its
  ten free flops matched by one chain of BUFx4 (the bank's clock-tree stage
  in a scratch build, 6 threads): the always-on clock cells fall from
  0.123 to 0.070 mW per bank at TT with placement wires, 0.21 mW for the
  four banks, and the flops' latency spread at SS from 59.6 to 45.9 ps;
  setup after the stage's repair +4 ps instead of +10 ps, hold +22 ps at SS
  and +10 ps at FF. Removing every delay buffer of the builder, as the top
  does, failed (setup -181 ps, hold -366 ps at SS before repair), because
  the chains above the bank's stage gates balance its deeper trees. Not
  routed.

Together these two take about 0.25 mW off the 0.39 mW excess. The rest
has to come from the root gate's tree, which only a gate that closes at
quarter load can stop. The power check on route-7's final databases gives
the same figures as this breakdown of its first round (idle 11.2%, quarter
42.9%).

Unit gates tried in the RTL
===========================

A scratch copy of the RTL (code of c8e12fd, not in the design) took the
stream detector, the prefetch unit and the MBIST controller off the root
gate onto a gate of their own, and each dispatch unit onto a gate of its
own, all four beside the root gate and fed from ``clk``. Their enables
follow the root gate's rules: wake terms straight from flops (a training
event, an MBIST start, a host head register holding an op for the bank, a
fill completion for the bank), every busy term through a four-cycle tail,
and credit returns open a dispatch gate for their own cycle. The host
interface registers the bank number of its head, which no flop held
before, so the hash now sits on the ``lookup_data`` and ``winv_data``
path. Assertions check that no gate closes while its unit is busy and that
no push or credit reaches a closed dispatch.

.. list-table::
   :header-rows: 1

   * - Gate open, share of the window's cycles
     - Idle
     - Quarter
     - Full rate
     - Peak
   * - root gate
     - 0%
     - 100%
     - 100%
     - 100%
   * - stream, prefetch and MBIST gate
     - 0%
     - 0%
     - 0%
     - 95.6%
   * - dispatch gates (mean of four)
     - 0%
     - 42.1%
     - 97.1%
     - 99.7%

The eleven bench runs pass with logs equal to those of the frozen RTL but
for wall time, and so do coverage (99.7% of lines, 99.0% of branches), the
bench-log replay and the four-state check. A scratch bench with both gates
forced open saw no register under them change, and no stream macro
enabled, at an edge where the real gate was closed. The top's mutants fall
to 25 of 30 (83.3% against 85%): ``fill_head_valid`` stuck at 1 in a
dispatch gate's wake term only opens that gate more often, and no bench
run sees it. Neither timing nor power was run on it; the clock-tree stage
treats only the root gate by name, and the new gates would need the same.
A one-cycle tail would keep the dispatch gates open in 29.6% of the
quarter-load cycles instead of 42.1%.
