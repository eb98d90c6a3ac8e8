================================================
The bank to sign-off, and the top's spine traffic
================================================

The build started again from an empty folder on a new machine (Debian 13,
the same tool versions). This pass built the bank at HEAD (route-11) and
signed it off whole, then took the top to global route on the routed bank's
views and read where its congestion comes from.

Bank route-11
=============

The bank was built by ``make bank-views BANK_THREADS=8`` at bdaa9f0, with
the scan stitch of 2dc1e63 and the post-route stage that routes only the
changed nets. The tree added 932 hold buffers and global route 164. The
detailed route ended clean after its fifth iteration (5,837, 1,176, 947, 84
and 0 violations, 1 h 05 min at 8 threads).

The post-route stage of bdaa9f0 read +6.5 ps of setup and +1.7 ps of hold
and left the database as it was, since it repaired only a miss. Route-10
had shown that sign-off reads an input path about 7 ps worse than this
stage's timing, so the stage now repairs whenever setup is under 10 ps or
hold under its 10 ps margin, and its hold repair keeps the 10 ps setup
margin (ef2d09e). The stage ran again on the same routed database::

   eco_hold: worst setup slack 6.5 ps, hold 1.7 ps, 0 slew and 0 capacitance violations
   eco_hold: 31 new, moved or resized cells, 62 changed nets, 0 of them with wires removed
   eco_hold_route: try 1, 12486 kept nets held as special wiring, 112 more wires removed beside the listed cells
   eco_hold_route: try 1, 0 markers, 0 nets without wires, 0 antenna nets
   eco_tries: try 1 (changed) ended after 3.9 min
   5_3_eco: setup WNS 0.009 ns, TNS 0.000 ns, hold ss 0.031 ns, hold ff 0.010 ns

Fifteen hold buffers and one threshold-voltage swap, routed in one try, and
the whole stage took 4 minutes against 1 h 48 min for route-10's stage,
which routed every net again.

Sign-off
--------

``signoff run signoff/rce_bank.toml -j 3`` at dac242e, on that database,
with the bank's setup row taken off ``signoff/pending``::

   PASS  slack        54 of 54 items passed
   PASS  clocks       15 of 15 items passed
   PASS  goals        1 of 1 items passed
   SIGNOFF PASS rce_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-10
     - Route-11
   * - Setup at SS
     - -3.9 ps (``req_data[51]``)
     - +11.7 ps (``req_data[49]``)
   * - Hold, worst mode and corner
     - +9.4 ps
     - +9.8 ps
   * - Port register skew at SS
     - not recorded
     - 36.2 ps against 55.6 ps
   * - Die area (goal 14,920 um2)
     - 14,911 um2
     - 14,911 um2
   * - Cell area, utilization
     - 2,209.9 um2, 55.38%
     - 2,208.4 um2, 55.36%
   * - Peak power, IR drop
     - 25.3 mW, 0.259%
     - 25.3 mW, 0.258% VDD and 0.259% VSS
   * - Post-route stage
     - every net routed again, 1 h 48 min
     - 175 nets routed, 4 min

The picture is ``runs/rce_bank_route11.png``. The Liberty check of the
views still fails at SS (4 of 9 arcs more than 5 ps off, as on route-10)
and was not run at TT and FF.

The top on the routed bank
==========================

The top of 0f16433 was built to global route on views written from the
bank's routed database before its post-route stage (``ABSTRACT_SOURCE`` of
``5_2_route``, extracted, at 10 threads). The views' LEF is the same as the
final one, and the register latency is the same at every corner (377.8,
273.9 and 215.4 ps at SS, TT and FF). The tree met setup with 2,153 hold
buffers, but global route needed 27 extra iterations to clear its overflow
and then read::

   5_1_grt_before_repair: setup WNS -0.223 ns, TNS -14.474 ns, hold ss -0.135 ns, hold ff -0.137 ns,
   146 slew and 0 capacitance violations

Route-10's views had given the same picture (28 extra iterations, -401 ps).
The judges J0 to J2 of the last pass used views of the bank after global
route, whose LEF leaves M3 and M4 free over the banks, so they routed the
top far more easily than the routed bank allows.

Two causes stand out in the reports:

* The worst setup paths start at ``u_stream.stage2_valid_reg``, which is
  clocked through the root gate's register branch and its chain of five
  BUFx4 (674 ps at SS), and end at row-buffer flops under the stream gates
  (542 ps). The tree helps the path to 132 ps of skew the wrong way.
* The worst hold paths (-135 ps) run from bank 2's ``fread_data`` into the
  read queue, whose slot gate hangs on a leaf that took 50 ps at the tree
  and 166 ps at global route: the level above it (``clkbuf_2_2__f_core_gclk``,
  61 fF) was routed round the east stream macro.

The trial global route of the tree-stage database with the map of
``flow/congestion.tcl`` shows where the overflow is (picture
``runs/rce_top_congestion_route11.png``)::

   congestion: over u_stream.u_table0.u_sram horizontal usage 49% mean, 100% worst, 58 of 4756 cells full, 0 over
   congestion: over u_stream.u_table1.u_sram horizontal usage 83% mean, 112% worst, 585 of 4838 cells full, 1 over

The strips above and below the east macro are red, and so is M6 over it,
which is the only horizontal layer there. Counting the nets whose pins lie
on both sides of each macro's centre line on the placed top: 1,424 cross
the east macro's centre, 795 the west one's, against about 640 in the plan.
The east side holds the stream's second stage and part of its row buffers
(median x 175.6 um for ``stage2_delta``, 90% of ``buffer_rows`` within
178 um), east of the macro whose pins face west, so their wires go round
it, beside the read queue and the registers.

Second top run
--------------

The second run (970046f, 10 threads, on the final bank's views) took in
four changes, each from a report of the first run or of the trials before
it:

* routability-driven global placement for the top, from the trial map;
* a tenth of M6 held back in the top's global route instead of a fifth,
  since M6 is the only horizontal layer over the stream macros and carries
  no cell pins there;
* the top's clock tree of fba0790, which puts the free registers and port
  gates on one delay line from the root instead of a chain per branch, and
  builds ``hclk`` as a line of its own (``runs/top-clock-tree.rst``);
* the unit gates (``runs/unit-gates.rst``), which the tree script treats as
  root gates.

Routability-driven placement did not reach its target
(``GPL-0089 ... could not reach target``, final weighted congestion 1.049,
1.4% inflation). The trial map of the new tree-stage top, with the first
run's settings, reads::

   congestion: over u_stream.u_table0.u_sram horizontal usage 51% mean, 100% worst, 58 of 4756 cells full, 0 over
   congestion: over u_stream.u_table1.u_sram horizontal usage 84% mean, 100% worst, 821 of 4838 cells full, 0 over

so the peak is down and no cell is over, but the mean over the east macro
is the same (picture ``runs/rce_top_congestion_t2.png``). The cut across
the spine shows why: 730 to 820 nets cross each vertical line west of
x = 117 um, 1,242 to 1,428 from there to x = 175 um, and 1,033 at 180 um.
The gap between the macros is only 38% full, so the stream's second stage
stands east of the east macro for its loads in the read queue, not for
want of room.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Hold buffers at the tree
     - 2,153
     - 1,431
   * - Extra global-route iterations
     - 27
     - 11
   * - Setup before global-route repair (TNS)
     - -223 ps (-14.474 ns)
     - -54 ps (-0.241 ns)
   * - Hold before repair, SS / FF
     - -135 / -137 ps
     - -39 / -55 ps
   * - Slew violations before repair
     - 146
     - 11
   * - After repair
     - stopped in hold repair
     - setup 0, hold +5 / 0 ps, 5 slew pins, 25 hold buffers
   * - Global-route wire length
     - 487,321 um
     - 474,063 um

The first run's global-route stage was stopped after an hour in its hold
repair (1,359 endpoints), once the second run had its result.

The second run then went on by ``make`` (10 threads). Its detailed route
ended clean after 25 iterations (14,674, 2,382, 1,771, 66, 9, 5 and then
single figures down to 0; 1 h 08 min, 401.0 mm of wire). The post-route
stage's first round read::

   5_3_eco_r1_before_repair: setup WNS -0.023 ns, TNS -0.268 ns, hold ss -0.019 ns, hold ff -0.017 ns,
   43 slew and 0 capacitance violations

It split 23 clock leaf nets, buffered the electrical misses, and repaired
setup and hold to +11.7 ps and +12.0 ps on its estimate, with 759 new,
moved or resized cells and 1,443 changed nets. Its route held 33,285 kept
nets as special wiring and routed 3,551 nets clean in one try (19.0 min;
21.5 min for the round). On the routed wires the round read::

   5_3_eco_r1: setup WNS -0.035 ns, TNS -0.466 ns, hold ss -0.026 ns, hold ff -0.025 ns,
   5 slew and 0 capacitance violations

so the route of the changed nets moved setup by 47 ps and hold by 38 ps
from the repair's estimate. The worst paths run from ``u_stream.stage2_valid_reg``
and ``stage2_forward_delta`` into the row buffers and their dirty bits,
round the east stream macro, where the changed nets had to detour. The
second round added 55 hold buffers and moved 170 to their loads, and then
stopped in its incremental global route::

   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The final stage, the views and sign-off below ran on the first round's
database, copied as ``5_3_eco.odb`` by hand; the stage as committed does
not fall back to an earlier round.

Sign-off and own checks
-----------------------

The bank's timing models were replaced before sign-off by those of d4fbc24,
whose setup and hold arcs carry the derates (``runs/views-check.rst``); the
top had been built on the earlier ones. ``signoff run signoff/rce_top.toml
-j 4`` at 4abbf23 on that database::

   FAIL  electrical   10 of 19 items passed
           fail slew/func/SS: 5 pins over; worst _44139_/A 0.3269 ns (at most 0.32), wire6290/A 0.3266 ns (at most 0.32)
   FAIL  slack        43 of 54 items passed
           fail hold/func/FF: -0.026294 ns (at least 0), probe_word[15]_reg/QN to u_dispatch3.u_probe_queue.entries[85]_reg/D; 726 of 18746 endpoints miss
           fail setup/func/SS: -0.14553 ns (at least 0), scan_in[19] to u_regs.u_ahb.ctrl_window[1]_reg/SI; 59 of 18754 endpoints miss, by 0.6111 ns in all
   OPEN  clocks       22 of 24 items passed
           fail port_skew/func/SS/clk: 0.058944 ns (at most 0.05555), u_core_reset_sync.meta_reg/CLK at 0.5093, mean 0.5682; 1 of 538 port registers over

Size, placement, structure, design, equivalence, grid, LVS, crossings,
macros, parasitics, corners, routing, RTL, coverage, bench, power, IR,
constrained, exceptions, SDC, gate-level simulation (22 of 22) and
mutants pass, and so do DRC (258 rules), the levels check and both goals
(die area 81,824 um2 against 82,500 um2, and 999 lookups per 1000 cycles
against 990). IR reads 1.98% on VDD and 1.80% on VSS at 117.8 mW on the
fixed peak run, against 2.0%. The recorded-figures check fails, since
``runs/signoff.csv`` still holds route-7's top (this run was not made with
``--record``)::

   SIGNOFF FAIL rce_top (not signed off): 26 passed; failed: slack, electrical, record; open: clocks; not applicable: frozen, antenna, rebuilt, faults

* Setup. ``scan_in[19]`` feeds the first flop of the ``hclk`` scan chain.
  In the func and mbist modes its input delay carries the ``clk`` tree's
  latency to a port register (582 ps), and the clk-to-hclk crossing gives
  it one period; the flow's test-free mode gives the same path nine core
  cycles, so the flow never saw it. The other misses are the stream's
  second stage into the row buffers (-35.4 ps), as the post-route round
  left them.
* Hold. The dispatch units' probe and fill queues of banks 3 and 1 are
  clocked up to 158 ps after the median flop (flat timing: 735 ps against
  577.5 ps at SS), below the new dispatch unit gates, so the words from the
  top's own registers reach them early.
* Port skew on ``clk`` fell from 62.8 ps (49 registers over) to 58.9 ps
  with one register over, the core reset synchronizer's first stage, which
  is now early (509.3 ps against a mean of 568.2 ps).

The own checks ran on both levels' final databases (checks of b544e50 and
409b794; flat timing and power needed 409b794, which reads each corner's
SPEF of the views)::

   CHECK scan_shift PASS 20 20
   CHECK gated_flops PASS bank=99.7%,top=99.3%,design=99.5% >=90%
   CHECK vt_mix PASS bank=11.7%,top=7.5% <=25%
   CHECK utilization PASS bank=55.4%,north=8.088um,south=8.088um bank=56.0+-2.0%,channels<=10.0um
   CHECK power PASS idle=10.4%,quarter=39.9%,peak=24.21mW idle<=15%,quarter<=40%
   CHECK flat_timing FAIL setup=-119.7ps,hold=-30.8ps,skew=212.7ps setup>=0ps,hold>=0ps,skew<=100ps
   CHECK macro_idle PASS 0 0

The quarter-load ratio passes by a tenth of a point: 5.438 mW of standard
cells at a quarter of the lookup rate against 13.630 mW at full rate
(route-7: 42.9%). The unit gates and the top's new tree are in both
figures, and the full-rate stimulus now spreads its warm lines evenly over
the banks, so the denominator is not route-7's. Flat ``hclk`` skew is 36.1
ps at SS (route-7: 132.1 ps); flat ``clk`` skew is 212.7 ps, with the
dispatch queues latest and the banks' tag words earliest (523 ps).


A third trial kept the stream's cells (1,100 of them, the training FIFO
left out) in an inclusive region between the macros. Global placement
stopped on it::

   [WARNING GPL-0302] Target density 0.6000 is too low for the available free area.
   [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and increasing relative to minimum,and the HPWL has significantly worsened.

The region is not in the flow.

Post-route stage of the top, tested on the bank
-----------------------------------------------

The top's stage (``flow/eco.sh``, rounds of ``flow/eco_route.tcl``) now
routes through the same tries as the bank's. Its first run was a scratch
test on route-11's routed bank (``LEVEL=rce_bank``, 2 threads)::

   eco_route: round 1, 71 new, moved or resized cells, 140 changed nets, 70 of them with wires removed
   eco_hold_route: try 1, 0 listed wires removed, 389 signal nets to route
   eco_tries: try 1 (changed) ended after 19.2 min
   5_3_eco_r1: setup WNS 0.010 ns, TNS 0.000 ns, hold ss 0.033 ns, hold ff 0.009 ns
   eco_route: round 2, 4 new, moved or resized cells, 10 changed nets, 0 of them with wires removed
   eco_tries: try 1 (changed) ended after 5.6 min
   5_3_eco_r2: setup WNS 0.010 ns, TNS 0.000 ns, hold ss 0.033 ns, hold ff 0.012 ns

Both rounds routed clean in one try. The test database is not used
further.
