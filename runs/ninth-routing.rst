======================================================
Scan chains by clock gate, and the top at global route
======================================================

The build started again from an empty folder. This pass ran the bank on the
finer M5 grid (route-9), then the bank with its scan chains kept together by
clock gate (route-10), and judged the top at global route with the response
output stage, the stream's select copies and the new chain order. The top
was not routed in detail.

Bank route-9, run again
=======================

Route-9 ran again at 3f814a3 (6 threads), whose bank code is that of
f25a385. Its tree and global-route stages wrote the same figures as before
(2,763 hold buffers at the tree, 229 at global route, +1 ps setup and
+11 / +10 ps hold at SS / FF after repair), and the detailed route ended
clean after its sixth iteration (5,274, 1,007, 810, 24, 1 and 0 violations,
1 h 10 min). The post-route stage read::

   5_3_eco_before_repair: setup WNS 0.008 ns, TNS 0.000 ns, hold ss 0.018 ns, hold ff 0.004 ns,
   1 slew and 0 capacitance violations, cell area 2340 um2, utilization 56.3%

It buffered the one pin and started to route every signal net again. That
route was stopped to give its cores to route-10, so route-9 has no final
database. Its routed database served the incremental post-route trial below.

Scan chains by clock gate
=========================

Most of the bank's hold buffers sit on scan hops. A flop's Q to the next
flop's SI is the shortest path in the design, and when the two flops hang
on different gates the hop crosses unshared clock tree, where the 5%
derates take more than the hold margin. The chains were stitched by location
bands alone, so only 35.8% of the bank's hops stayed on one gate.

``flow/scan_stitch.tcl`` now keeps the flops of one clock gate together.
Each gate's group is walked from the end of the group before, the first
from the chain's scan input (e6060fc, with the hop report
``flow/scan_hops.tcl``). The scan shift check reads the new order from the
chain file, as before.

.. list-table:: Bank at 6 threads
   :header-rows: 1

   * - Figure
     - Route-9 (location bands, 3f814a3)
     - Route-10 (by clock gate)
   * - Hold buffers at the tree
     - 2,763
     - 938
   * - Tree stage after repair, setup / hold SS / hold FF
     - +10 / +11 / +10 ps
     - +10 / +25 / +10 ps
   * - Global route before repair, setup (TNS)
     - -144 ps (-3.302 ns), 56 slew pins
     - -300 ps (-14.957 ns), 113 slew pins
   * - Global route after repair, setup / hold SS / hold FF
     - +1 / +11 / +10 ps
     - +2 / +27 / +10 ps
   * - Hold buffers at global route
     - 229
     - 171
   * - Cell area, utilization after global route
     - 2,340 um2, 56.3%
     - 2,208 um2, 55.4%
   * - Global route wire length, overflow
     - 162.8 mm, 0
     - 175.2 mm, 0
   * - Detailed route, violations by iteration
     - 5,274, 1,007, 810, 24, 1, 0 (1 h 10 min)
     - 6,187, 1,232, 903, 29, 3, 3, 0 (1 h 34 min, beside another route)

The longer hops cost wire: a flop's QN now drives its far SI as well, and
before repair the worst path (``tag_word[364]_reg`` into
``b4_pending_mask``) carried 19.6 fF on one QN at 252 ps slew. The
global-route repair buffers these outputs, and the bank still sheds about
1,880 cells.

Route-10 is the bank built at 4731046 (6 threads). Its scan stitch is
e6060fc's; the stream commits after it leave the bank's netlist unchanged,
and the later stitch of 2dc1e63 (``runs/scan-order.rst``) was judged at the
tree and global route only. The post-route stage read setup +1.8 ps, hold -0.7 ps at FF and
two slew pins, buffered ``b2_ns[1]_reg/QN`` (27 new, moved or resized cells)
and routed every signal net again: 6,163, 1,170, 925, 53, 27, 7 and 0
violations, 1 h 48 min beside the other runs. Its report::

   5_3_eco: setup WNS 0.003 ns, TNS 0.000 ns, hold ss 0.022 ns, hold ff 0.009 ns,
   0 slew and 0 capacitance violations, cell area 2210 um2, utilization 55.4%

The views give a register clock latency of 331.9 to 432.0 ps at SS, median
379.7 ps (376.2 ps on the rebuilt bank). The Liberty check fails at SS as
before (4 of 9 arcs off by more than 5 ps), and its TT and FF runs did not
start after that failure.

The whole ``signoff run signoff/rce_bank.toml -j 3 --record`` on route-10
(code of 225363c) ended in::

   SIGNOFF FAIL rce_bank (not signed off): 27 passed; failed: slack; not applicable:
   frozen, antenna, rebuilt, levels, faults, record

Setup misses by 3.9 ps at SS on one endpoint, in the func and mbist modes::

   req_data[51] (in)            0.5923   after the 200 ps outside delay
   hold4358 .. hold4114 (4 x BUFx2_ASAP7_75t_R)   +128 ps
   ...
   addr[6]_reg/D                1.3879   slack -3.9 ps

The hold repair stacked four buffers on this input, and the post-route
stage's own timing of the database read +3 ps, so it made no setup repair.
The miss is on ``signoff/pending`` with its cause. Every other check
passes:

.. list-table:: Route-10 sign-off figures
   :header-rows: 1

   * - Figure
     - Route-10
     - Rebuilt bank (f29eccd)
   * - Setup at SS / TT / FF, func
     - -3.9 / +84.1 / +111.2 ps
     - +37.7 ps at SS
   * - Hold at SS / FF, func
     - +22.1 / +9.4 ps
     - +19.7 / +2.6 ps
   * - Utilization, cell area
     - 55.38%, 2,209.9 um2
     - 56.28%
   * - Wire length
     - 146.3 mm
     - not recorded here
   * - Peak power (fixed peak run), IR drop
     - 25.30 mW, 1.814 mV = 0.259%
     - 19.5 to 24.6 mW on random draws, 0.46% on the highest
   * - Clock power at peak
     - 1.24 mW
     - not recorded here

The IR figure is on the finer M5 grid of 563167c with the fixed peak run,
whose tag macros each count at about 4.8 mW (their Liberty power of 2.565
to 2.575 mW and the 2.25 mW added for IR). The limit is 0.4%.

The top at global route
=======================

The top was judged on the bank views of route-9's global-route database
(``ABSTRACT_SOURCE=5_1_grt``), the same views for each run, at 6 threads.
These views carry estimated wires and a bank latency about 50 ps above the
routed bank's, so the top's tree adds two delay buffers ahead of its own
registers to match. The runs compare the top's code, not its final slack.

.. list-table:: Top at 6 threads on the same bank views
   :header-rows: 1

   * - Figure
     - 3f814a3
     - f109e15 (chains by gate, stream copies)
     - 4731046 (and the scan-input budget)
   * - Hold buffers at the tree
     - 4,723
     - 2,073
     - 2,073
   * - Tree stage after repair, setup
     - -95 ps (``scan_in[19]``)
     - -123 ps (``scan_in[19]``)
     - 0
   * - Global route after repair, setup (TNS)
     - -79 ps (-0.892 ns), bank 3 into dispatch 3
     - -149 ps (-0.149 ns), ``scan_in[19]`` alone
     - 0 (0)
   * - Hold SS / FF after global-route repair
     - -13 / -16 ps
     - +10 / +3 ps
     - +12 / +4 ps
   * - Hold buffers at global route
     - 14
     - 539
     - 478
   * - Slew pins after repair
     - 12
     - 9
     - 25
   * - Cell area, utilization
     - 6,258 um2, 85.8%
     - 6,136 um2, 85.6%
     - 6,020 um2, 85.5%

Neither of the later runs has a path from ``resp_ready`` or the stream's
BIST write select among its failing endpoints. The stream's row-buffer
paths read +0.4 ps and up at f109e15.

The one failing endpoint at f109e15 was the ``hclk`` chain's first flop,
timed from ``scan_in[19]``. In the flow's test-free constraints the scan
inputs take the ``clk`` port budget, with the mean register arrival as
reference, against the crossing's one period with the capture latency
ignored, so the path paid the ``clk`` tree's latency once and got none of
``hclk``'s back. The scan inputs into ``hclk`` now get the nine core cycles
that ``scan_en`` and ``test_mode`` get there (4731046). They carry data only
while shifting, and the shift mode checks them at 10 ns.

Top on route-10's views
-----------------------

With route-10's final views (latency median 379.7 ps at SS), the top at
9ce243c (10 threads) read at the tree::

   5_cts: setup WNS 0.000 ns, TNS 0.000 ns, hold ss 0.013 ns, hold ff -0.001 ns,
   3 slew and 0 capacitance violations, cell area 6006 um2, utilization 85.5%

with 2,528 hold buffers. Its global route needed 28 extra iterations to
reach no overflow, and read -401 ps before repair (TNS -20.732 ns, hold
-136 / -137 ps, 97 slew pins). The worst paths start at ``ahb_haddr[7]``,
``mbist_en``, ``scan_in[13]`` and ``scan_in[14]`` (port wires from the north
and east pins), bank 3's outputs and ``u_stream.stage2_valid_reg``. The
repair added 228 hold buffers, and the incremental global route after it
stopped on GRT-0116 (congestion), so the stage wrote no database. The
global route on these views is the next run's starting point: its
congestion after repair is not yet read.

Other work in this pass
=======================

* The peak run is a fixed pattern (``doc/specification.rst``, section Peak
  workload). Runs with two seeds give byte-identical activity
  (``checks/peak_activity.sh``, which fails on a random flash delay).
* The stream's select copies came back with a streams case that writes two
  rows back and fetches them into the other buffer. It catches the two
  mutants in the copies that survived the first draw (top mutants 26 of 30
  and 18 of 20).
* The random run's failing seeds 15, 18 and 32 were the bench's own: a
  whole completion repeated after its entry had gone to the same line
  again, and an invalidate that the model had not applied yet. Seeds 1 to
  300 of the random run pass.
* Unit clock gates for the dispatch units and the stream side were written
  and reviewed. The review found no lost or duplicated transfer in any case
  worked through, but the enables decode about 32 flops from both ends of
  the die, the estimated saving (about 0.22 mW) does not reach the 40%
  quarter-load limit alone, and the top's mutant draw on them caught 25 of
  30. They are not in the design.
* A post-route stage that routes only the changed nets was tried again on
  route-9's routed database, holding kept nets as special wiring. Its first
  try on the bank routed 15,123 nets and read 5,491 violations after the
  first iteration. It is not in the flow.

Not run or not closed
=====================

* The top was not routed in detail, and its post-route stage, sign-off and
  own checks were not run. Every top figure in the README still comes from
  route-7.
* Route-10 misses setup by 3.9 ps on one input. Cell swaps to a faster
  threshold voltage keep the footprint and would leave the routing as it
  is, but no such stage exists yet.
* Route-10's Liberty check was not run at TT and FF.
* Route-9's post-route route was stopped, and route-9 has no final database.
* The random and reset runs still fail on some seeds. Full-rate seeds 47,
  72, 99, 154 and 233 read 985 to 989 lookups per 1000 cycles against 990.
  The reset run's "rst_n alone in mid-traffic" case fails its counter
  check on seeds 136, 259, 346, 365 and 493 (a training drop or dropped
  probe count off by one or two). Neither was diagnosed.
* The random run repeats partial completions, which the interface's
  controller rules forbid, to test that the bank drops them as strays.
