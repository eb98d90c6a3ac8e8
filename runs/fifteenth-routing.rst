============================================================================
Route-16: the post-route clock slew repair judged at TT, built by make alone
============================================================================

Route-16 builds both levels again from an empty build folder on a new
machine of the same kind, with the top's post-route stage run by ``make``
from its first round. It carries two changes to the top's post-route clock
slew repair, both aimed at flat ``clk`` skew, which route-15 missed at
104.4 ps (``fourteenth-routing``), and the search for what moved the
quarter-load power ratio from route-13's 39.4% to route-15's 40.1%.

Flow changes
============

* ``flow/eco_route.tcl`` (2651e50). A clock net with a pin over the stage's
  clock slew limit has its loads grouped on a 25 um grid, and each group
  gets a BUFx12 in series at its centre, as before, except on a net whose
  driver is a buffer standing over one grid pitch from every group: that
  buffer moves to the nearest group's centre, so that those registers keep
  their depth in the tree, and the other groups get their series buffers.
  A moved cell is legalized with the new ones (5281bcc); before, only cells
  whose master had changed were, and the moved buffer stayed over its
  neighbour.
* ``flow/eco_route.tcl`` and ``flow/clock_slew.tcl``. The clock slew limit of
  the stage (55 ps, 5 ps under sign-off's 60 ps) is judged at TT, the corner
  at which sign-off limits the slew at clock pins, in a session of its own
  on the round's extraction. It was judged at SS before.

Trials of route-16's first post-route round, made on route-15's routed top
before this build, that did not stand (not kept):

* Copies of a leaf buffer fed from its input net, one for each group, in
  place of the series buffers. The root net of the core clock gate was then
  routed again, took 150 ps to ``clkfix_138`` at SS, and the counter
  snapshot registers below it came 60 ps later (663 ps against 604 ps).
* The stream stage-2 leaf buffer moved to its 20 registers (the change
  kept above): they read 607.4 to 608.2 ps at SS, against 610.2 ps behind
  route-15's series buffer. The leaf buffer's input net crosses the stream
  table macro, and its east end has 115 ps of slew at 553.5 ps.
* Judged at SS, the limit put two BUFx12 in series on the leaf net of
  ``clkfix_138``, whose pins read 61 ps at SS: the counter snapshot
  registers then read 611.7 ps, the latest of the design. Route-15's top
  read 47.1 ps at worst at TT after its rounds had split every clock net
  over 55 ps at SS, so the SS judgement was stricter than sign-off by
  about 8 ps.

Build
=====

``make top-route BANK_THREADS=8 TOP_THREADS=10`` at 2651e50 built both
levels to the top's detailed route (3 h 18 min with the top's synthesis
beside the bank). The top's post-route stage, final stage and views, both
sign-offs and ``make checks`` then came from one run of ``make signoff
SIGNOFF_ARGS="-j 8 --record" TOP_THREADS=10 BANK_THREADS=8`` at 042481b,
whose only change to what the first command built is the post-route clock
slew repair's TT judgement. No stage or key was set by hand.

Bank
----

The bank repeats route-13 net for net: its detailed route ended with the
same violation counts (6,051, 1,138, 1,025, 68, 22, 0) and the post-route
stage read and repaired the same figures::

   eco_hold: worst setup slack -5.3 ps, hold 3.9 ps, 4 slew and 0 capacitance violations
   eco_hold: 49 new, moved or resized cells, 109 changed nets, 75 of them with wires removed

Its Liberty check passes at SS, TT and FF (13 arcs a corner within 5 ps).

Top
---

The top does not repeat route-14: its synthesis names some nets in an
order that changes between runs, and its tree stage put in 2,378 hold
buffers against route-14's 2,366.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold (SS / FF)
     - Note
   * - tree
     - +2 ps (-250 ps before repair)
     - +10 / +3 ps
     - 2,378 hold buffers; clock slew mending 87 buffers in 3 rounds
   * - global route
     - +1 ps (-100 ps before repair)
     - +15 / +4 ps
     - no overflow; 226 hold buffers
   * - detailed route
     - -38.0 ps
     - -30 / -34 ps
     - 1 h 18 min, 23 iterations, 16 slew misses
   * - post-route round 1
     - -35.0 ps after its route
     - +19 / +3 ps
     - 1,578 cells, 3,064 changed nets, repaired to +10.3 ps on its estimate; route of the changed nets clean in one try (27.6 min); 2 slew misses
   * - post-route round 2
     - stopped
     -
     - GRT-0232 in the incremental global route; round 1 kept

Round 1's clock slew repair, judged at TT, read 19 clock pins over 55 ps:
the counter clock gates on ``clkfix_129_out`` (60.5 to 68.7 ps), a
dispatch 3 register and gate (74.5 and 56.7 ps) and the response merge's
entry gates (60.6 to 60.7 ps). It put 5 BUFx12 in series on 3 nets and
moved one leaf buffer 49 um to its 2 loads. The leaf net of ``clkfix_138``,
which the SS judgement split on route-16's first trial, was left alone.

Round 2 read -35.0 ps of setup and 2 slew misses. Its clock slew repair
found the counter gates behind round 1's series buffer still at 56.1 to
58.0 ps at TT and put a second BUFx12 in series there; hold repair then
read 634 endpoints, worst -5.4 ps at ``u_regs.count_snapshot[288]``, and
put in 164 hold buffers. The incremental global route of its changed nets
then stopped on GRT-0232 (congestion too high), as route-11's second round
had. The stage keeps the round before a round that stops, so 5_3_eco.odb
is round 1's, with its routed setup miss: no round repaired after the
route that took the setup back.

The same round was run again after the build with the congestion allowed
(``global_route -end_incremental -allow_congestion``, at 8 threads, a probe
that was not kept). It repaired as round 2 had, and the global router's
markers put the overflow in 20 gcells at x 207 to 217 um and y 197.8 to
199.5 um, on the south edge of ``u_bank1`` (y 198.18 um), where the gcells
have no capacity (overflow 1 or 2 each; 7 horizontal, 13 vertical). Which
of the round's new or moved cells brought nets there was not read; the
round had moved 44 hold buffers to the centres of their loads.

Sign-off
--------

``make signoff`` at 042481b::

   SIGNOFF PASS rce_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   FAIL  electrical   16 of 19 items passed
         fail slew/func/SS: 2 pins over; worst _37048_/D 0.3497 ns (at most 0.32), _36184_/B 0.3397 ns (at most 0.32)
   FAIL  slack        52 of 54 items passed
         fail setup/func/SS: -0.034979 ns (at least 0), u_stream.buffer_dirty[0]_reg/QN to u_stream.buffer_rows[686]_reg/D; 8 of 18751 endpoints miss, by 0.09997 ns in all
   SIGNOFF FAIL rce_top (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

(the shift and mbist modes fail on the same slew pins, mbist on the same
setup path). Top: hold +2.6 ps at FF, IR 1.97% at 117.9 mW, clock-pin slew
49.1 ps at TT, port skew on ``clk`` 42.5 ps at SS (0 of 538 over) and on
``hclk`` 63.1 ps, mutants 26 of 30 and 18 of 20, coverage 100% of lines and
99.2% of branches. Round 2's log lists repeaters for both slew pins
(``_37048_/D`` 155 um from ``place4022/Y``, ``_36184_/B`` 153 um from
``place4111/Y``), so the misses are those that the stopped round would have
mended.

Own checks
----------

``make checks`` as the last part of the same ``make signoff``::

   CHECK four_state PASS 0 0
   CHECK power FAIL idle=11.0%,quarter=40.3%,peak=24.32mW idle<=15%,quarter<=40%
   CHECK gated_flops PASS bank=99.7%,top=99.4%,design=99.5% >=90%
   CHECK macro_idle PASS 0 0
   CHECK peak_activity PASS 0 0
   CHECK vt_mix PASS bank=11.9%,top=8.1% <=25%
   CHECK utilization PASS bank=55.3%,north=8.088um,south=8.088um bank=56.0+-2.0%,channels<=10.0um
   CHECK flat_timing FAIL setup=-35.0ps,hold=1.9ps,skew=132.4ps setup>=0ps,hold>=0ps,skew<=100ps
   CHECK scan_shift PASS 20 20

``make signoff`` therefore fails: the bank gives SIGNOFF PASS, the top
SIGNOFF FAIL, and two own checks miss. The top's setup and slew misses
were listed in ``signoff/pending`` after the run; the run read the file of
042481b, which lists only the two own checks. The Liberty checks of both levels'
views pass at SS, TT and FF (the top's 18 arcs a corner within 5 ps).

Flat timing reads ``clk`` skew 132.4 ps at SS (96.2 ps at FF, median 554.9
ps at SS, 719 of 21,323 flops over 50 ps from it). The latest flops are
``u_dispatch3.request_fread_credit_reg`` at 636.9 ps, whose clock pin read
74.5 ps at TT before round 1 repaired the dispatch 3 gate's leaf nets, the
stream's ``stage2_delta`` and ``previous_chosen`` registers at 632.3 to 633.2
ps, on no clock net that the post-route repair changed, and
``u_regs.count_snapshot[164]`` at 632.3 ps, behind round 1's series buffers
on the counter clock gates. The earliest are ``u_bank0`` tag registers at
504.5 ps. The judgement at TT kept the leaf net of ``clkfix_138`` whole, but
this tree puts the stream's stage-2 registers over 20 ps later than route-15's
(608.9 to 610.2 ps there behind a series buffer), and that alone gives over
125 ps of skew; why was not read.

Power reads 5.527 mW at quarter load and 13.707 mW at full rate (40.3%),
and 1.514 mW idle (11.0%); the section below gives where it lies.

Quarter-load power: where it lies
=================================

The figures of this section are standard-cell power at TT on the power
check's own bench waves (its quarter-load and full-rate runs on route-16's
netlists: the routed bank and the top's detailed route before any
post-route round), with the top's extraction from the first post-route
round and propagated clocks. They were read with copies of the check's
power script, by scripts that were not kept.

* Route-16's detailed route reads 5.487 mW at quarter load and 13.635 mW at
  full rate, 40.2% (top 2.896 / 6.088 mW, four banks 2.592 / 7.547 mW).
* The earlier search compared route-13 and route-14 at the tree stage and
  at global route on placement estimates with ideal clocks (38.4% and 38.3%
  at the tree, 38.3% at global route, the top's clock network 1.419 mW at
  quarter load on route-14's global route) and read the move in the detailed
  route. That estimate leaves the clock nets without wires: with ideal
  clocks ``estimate_parasitics -placement`` gives them none (``report_net``
  reads 0 fF of wire on ``clknet_0_core_gclk``, 42.4 fF extracted), and
  the top's clock network reads 1.413 mW against 1.932 mW extracted, its
  switching power 0.291 against 0.747 mW. Estimated with propagated clocks,
  the top's 1,669 clock nets carry 5,657 fF of wire against 5,515 fF
  extracted, and the mean clock-pin slew at TT is 14.5 ps against 15.1 ps.
  The detailed route adds no clock load, so that comparison does not locate
  the move from route-13's 39.4%, and its conclusion does not stand.
* The top's clock network at quarter load and full rate, extracted:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Quarter / full (mW)
   * - tree buffers (``clkbuf*``)
     - 1,282
     - 0.942 / 1.709
   * - tree-stage slew mending repeaters (``clkfix*``, BUFx12)
     - 136
     - 0.744 / 0.786
   * - delay buffers (``delaybuf*``)
     - 75
     - 0.148 / 0.263
   * - dummy loads (``clkload*``)
     - 697
     - 0.032 / 0.090
   * - clock gates
     - 172
     - 0.046 / 0.077

* The slew mending repeaters of the tree stage draw 0.744 mW at quarter load
  and 0.786 mW at full rate. Their power hardly follows the load, since
  they stand above the clock gates and run on nearly every cycle, so they
  draw 14% of the block's quarter-load power and 6% of its full-rate power.
  ``clkfix_138_out`` has one load and 35 fF of wire. On this database the
  ratio reads 40.0% with 0.055 mW less of such power, and 38.6% with half
  of the repeaters' power.
* The mend that this points to lies in the tree stage's clock slew mending
  (``flow/cts_top.tcl``): it puts a BUFx12 every 50 um on the way to a far
  group and copies for groups of other squares, judged at 40 ps at SS on the
  placement estimate, where sign-off limits 60 ps at TT. Smaller repeaters
  on nets of one or two loads, or the limit judged at TT as in the
  post-route stage, would draw less. It changes the tree, so it needs the
  top built again from the tree stage, and it was not made on route-16.
* The power check judges the final database on its extraction, so its
  verdicts stand; on a database before the final stage it uses the
  placement estimate with ideal clocks, and so leaves the clock wires out.
