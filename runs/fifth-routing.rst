=========================================
Both levels from one commit, route-5
=========================================

Route-5 is the first pass in which both levels come from one commit. The
RTL changes for it are the registered MBIST step (05e82b7) and nothing else
in the design; the bank's netlist is the one its signed-off layout was built
from. The top was built with ``make`` at 8 threads (``TOP_THREADS=8``) on
that bank's views (``BANK_THREADS=6``).

MBIST step
==========

Flat timing on trial R missed setup by 89 ps on a loop through the top's
MBIST controller: each bank's ``bist_ready`` register, the controller's AND of
all four, and ``bist_valid`` back into every bank's root clock gate, whose
clock arrives early. ``rce_mbist`` now offers each step from one register per
bank, which holds until that bank takes the step; the next step waits until
every bank has taken it, so the banks stay in lock-step. The stream's
``sbist_valid`` is a registered strobe. The bench's MBIST run passes at both
levels.

The bank's netlist
==================

The bank's assertion-arming flop of ca846a6, though read only by assertions,
had moved ABC's mapping of the bank by 18 cells. 05e82b7 states the reset
guard in the assertions themselves, which synthesis drops, and the bank's
synthesized netlist is again byte for byte that of ee7f4cc, from which bank
route-4 was built and signed off. ``make`` therefore reran only the bank's
synthesis and views in the project's build, and kept bank route-4's layout.

The guard alone did not hold in the top's gate-level runs: the bench's
``rst_n`` is still high at the first clock edge there, and the bank's input
register check fired at it. The bench now turns the design's assertions on
after six clk edges of the power-on reset (9e9ec2a), which covers the top's
reset synchronizer and the bank's registered reset; the gate-level run of
trial R's netlist with this bench passes 22 of 22.

Two changes tried and taken back:

* ``ifdef SYNTHESIS`` around a constant for the arming flag kept the netlist,
  but sign-off's design check fails it (``rtl/tool_switches``: one tool reads
  other code than another).
* SRAM models that power up with arbitrary content (9e9ec2a) did not catch
  the PLRU-initialization mutant they were written for, and their new
  ``initial`` processes moved the seed of every later process in the bench.
  The bench's windows shifted by 20 ns and the bank's peak-run power rose
  from 19.47 to 24.63 mW; on that draw the bank's IR read 0.46% VDD and
  0.48% VSS against 0.4% (whole bank run at b989d00). With either model
  changed alone it was 24.63 and 24.67 mW, with both as before 19.465 mW
  (``signoff run --only power`` on bank route-4). The models went back
  (986ca16). The peak run's power thus depends on the bench's random draw by
  a quarter, which the IR margin at the bank does not cover.

Mutants
=======

With the MBIST change the top's mutant draw catches 25 of 30 (83.3%, against
85%); the bank's passes. Each survivor is argued unobservable at the ports in
signoff/pending, since the bench may not reach inside the design (sign-off's
``bench/inside``): two clock-gate enables held at 1 and a wake term that the
top root gate's tail covers change only power, one stuck term sits in a
lowest-set pick of a vector that is already one-hot, and the PLRU
initialization is rewritten by the accesses to all eight ways before any
victim is walked.

Thread count per level
======================

The stage stamps hold the thread count, so a top run with ``THREADS=8``
began to rebuild the bank, which had been built at 6 (stopped in its
placement; the stamps and databases were taken back from the bank's build).
``BANK_THREADS`` and ``TOP_THREADS`` now go into each level's stamps.

The top
=======

Synthesis of the top is not repeatable in net names: ``submod`` names the
twelve ports of the root-enable cone in an order that changes between runs,
so the top's stamps moved with the bank's assertion text although the top's
netlist did not. Route-5's placement comes from the top's synthesis at
05e82b7's RTL; its ``3_pdn.odb`` was compared net by net with the one that
the final commit's synthesis gives, and differs only in those twelve names.

Clock tree::

   cts: bank registers at 538.0 ps, top registers at 629.2 ps
   cts: 3 delay buffers ahead of the bank feed
   cts: bank registers at 615.4 ps, top registers at 625.3 ps
   5_cts: ... hold ss 0.004 ns, hold ff 0.004 ns, 0 slew and 0 capacitance violations,
          cell area 6274 um2, utilization 85.8%

Hold repair at the tree inserted 6,745 buffers for 3,557 endpoints (route-4:
4,951). Global route cleared its overflow after 19 extra iterations. After
its repair (41 slew buffers, 40 setup buffers and 260 cells resized, 41 hold
buffers) setup was 130 ps short at SS, TNS -5.02 ns::

   Startpoint: resp_ready (input port clocked by clk)
   Endpoint: u_resp_merge.u_gate_out.u_icg (rising clock gating-check end-point clocked by clk)
     hold13812/Y (BUFx2_ASAP7_75t_R)   fanout 2, 25.6 fF, slew 211.5 ps, delay 89.5 ps
                                  -130.360   slack (VIOLATED)

``hold13812``, one of the 41 hold buffers of the global-route stage (it is
not in the tree stage's database), drives the ready port's load alone; the
next misses, -104 to -112 ps, are the same port into the response buffers
and the dispatch credits. The stage summaries' "setup WNS" reads only the
first path group that the timer returns (-0.047 ns here, the scan input
group), not the worst: the flow's ``report_stage`` needs the worst of all
groups, and the full report is what counts.

Detailed route
==============

The router ran 57 iterations in 2 hours 5 minutes (8 threads, 16.9 GB peak)
and stopped at its iteration limit with 2 violations, where route-4 had
ended clean after 22:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3 to 56
   * - Violations
     - 15,942
     - 2,377
     - 1,663
     - ending at 2

The two are one short on M6 at (251.8, 243.3) um, beside u_bank1's east
edge, between ``net13623`` and a VDD strap::

   violation type: Short
       srcs: inst:u_bank1 net:net13623
       bbox = (251.0610, 243.3280) - (252.4800, 243.3600) on Layer M6
   violation type: Short
       srcs: net:VDD net:net13623

.. image:: rce_top_route5.png

Post-route stage
================

A trial of the post-route stage of 5ecc470 on route-4's routed top
(``eco_route.tcl`` alone, scratch build, 6 threads, beside other runs) tore
up 1,592 nets for 780 changed cells; the router's first pass left 4,645
violations after 41 minutes, and the run was stopped in its second pass.
With route-4's 22 iterations in mind, the stage's second route at the top
would not have ended in this pass's time, so the route-5 top was finished
with ``make TOP_ECO=skip`` (a4137f0): fill, GDS, final timing and views from
the routed database as the router left it.

The same stage on route-5's routed database (route-5 E, scratch build,
stopped in its reroute) read and did, in short::

   eco_route: worst setup slack -87.6 ps, hold -4.9 ps, 24 slew and 0 capacitance violations
   eco_route: 71 clock buffers on 28 nets with a clock pin over 60 ps
   setup: 75 cells resized, 17 pin swaps; RSZ-0062, not every setup miss repaired
   hold: 357 buffers for 314 endpoints, -25.9 ps before (after the clock split), +4.0 ps after (estimate)
   eco_route: 493 new, moved or resized cells, 1011 nets routed again

The clock split itself cost hold: 314 endpoints missed after it, 29 before.
Its router pass was at 10% after 11 minutes when it was stopped, so its
extracted figures are not known. A first trial on route-4, before the clock
split was written (360 changed cells, 805 nets torn up), read 1,195
violations at 30% of its first pass, against 3,445 in route-4's first
route, and was stopped for the trial with the split.

A short trial tore up only ``net13623`` on route-5's routed database and
routed again (5 threads); the router's first pass over the die was at 10%
after 10 minutes, with no violation there, when it was stopped, so whether
it clears the short is not known.

Sign-off of both levels
=======================

Bank, in the project's build at 986ca16 (``signoff run
signoff/rce_bank.toml --record``): SIGNOFF PASS, 27 checks, with the figures
of bank route-4 unchanged in runs/signoff.csv (IR 0.308% VDD and 0.322% VSS,
setup +37.7 ps SS, hold +2.6 ps FF, port skew 22.7 ps, clock slew 32.4 ps,
19.47 mW at peak).

Top, route-5 at a4137f0 (``signoff run signoff/rce_top.toml --record -j 6``,
37 minutes): SIGNOFF FAIL with 22 checks passing.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, size, design, structure, equiv, crossings, grid, placement, bench, parasitics, corners, coverage, macros, rtl, power, gatesim, exceptions, constrained, sdc, goals
     - pass (gatesim 22 of 22; crossings 13 of 13)
   * - drc
     - pass, on 172 of the die's 858 windows
   * - ir
     - pass: 1.52% VDD at u_bank1, 1.38% VSS at u_bank0, against 2.0%, at 89.39 mW
   * - routing, lvs
     - fail: the M6 short of ``net13623`` to VDD
   * - slack
     - open: setup -86.8 ps at SS (166 of 18,529 endpoints, -3.26 ns in all), hold -4.9 ps at FF (29) and -0.7 ps at TT (1)
   * - electrical
     - open: 10 pins over 320 ps at SS, worst 598 ps at ``wire13631/A``
   * - clocks
     - slew 184.6 ps against 60 ps at TT on 198 of 8,729 clock pins (open); port skew 39.8 ps at SS against 55.6 ps (pass, its pending row removed)
   * - mutants
     - open: 25 of 30
   * - levels, record
     - the bank's run says PASS and 29 figures were written; both failed only on their pending rows from route-4, now removed

Run again at 7145ef4 (``signoff run signoff/rce_top.toml -j 10``, 20
minutes) with signoff/pending brought up to date, the top ends in SIGNOFF
OPEN: 24 checks pass, levels and record among them (31 figures within 2% of
the recorded run), and mutants, routing, lvs, slack, clocks and electrical
are open, each on its pending row::

   SIGNOFF OPEN rce_top (not signed off): 24 passed; open: mutants, routing, lvs, slack,
   clocks, electrical; not applicable: frozen, antenna, rebuilt, faults

The top's die is 254.664 x 321.3 um (81,823.5 um2), its cell area 6,372 um2
beside 62,758 um2 of macros and banks.

Own checks on route-5
=====================

Run at a4137f0 on the final databases of both levels (``checks/*.sh``, 4
threads):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing
     - FAIL: setup -221.2 ps at SS, hold -6.5 ps at FF, skew 237.9 ps SS / 163.7 ps FF on clk, 62.2 / 56.0 ps on hclk
   * - power ratios
     - FAIL: idle 11.4%, quarter 47.3%; peak 19.18 mW standard cells, 91.2 mW with the SRAM estimates
   * - scan shift
     - PASS: 20 chains of 20
   * - Vt mix
     - PASS: SLVT 10.2% bank, 6.6% top
   * - gated flops
     - PASS: 99.7% bank, 99.3% top, 99.5% whole
   * - utilization and channels
     - PASS: bank 56.3%, channels 8.088 um

Flat timing's worst paths in functional mode are scan inputs into the first
flop of a bank's chain (``scan_in[12]`` into ``u_bank3/resp_data[1]_reg``,
-221.2 ps): the scan-in pins are timed at the core clock although
``scan_en`` is held at 0. Sign-off of the top alone, which reads the bank's
timing view, lists no such path among its misses; why the view and the flat
netlist differ there was not examined. The first functional path is
``resp_ready`` into the response merge's output gate, -93.6 ps flat against
-86.8 ps at the top alone. The MBIST loop of trial R (-89.1 ps) no longer
appears. Clock arrivals at SS spread from 172.0 to 712.9 ps at the top
(final timing report).

The top's clock power still hardly falls from full rate to quarter rate
(2.30 mW against 2.68 mW), as in route-4; quarter-load gating is an RTL
change that this pass did not make.
