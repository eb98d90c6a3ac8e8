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
buffers (760 new, moved or resized cells, 1,487 changed nets), and its
route of every signal net was running at the stop that ends this record.
The stage keeps round 1 by its key, so the next run of ``make top-eco``
starts at round 2.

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
