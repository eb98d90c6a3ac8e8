===================================
The top routed in detail, route-4
===================================

Route-4 took the top from synthesis through detailed routing with ``make`` at
8 threads, from the scripts of commit ee7f4cc, on the route-3 bank's views.
``make`` reran the bank's clock tree, global route and post-route stages
because their scripts had changed, and each came out identical to route-3, so
the bank was not routed again.

Clock tree and global route
===========================

The tree lined the banks up with the top's registers as in trial T6, and the
gate trim moved 34 gates in its first round and 26 in its second::

   cts: bank registers at 537.9 ps, top registers at 612.3 ps
   cts: 2 delay buffers ahead of the bank feed
   cts: bank registers at 591.9 ps, top registers at 607.4 ps
   5_cts: setup WNS 0.004 ns, TNS -0.002 ns, hold ss 0.005 ns, hold ff 0.004 ns,
          0 slew and 0 capacitance violations, cell area 6420 um2, utilization 86.0%

Hold repair at the tree inserted 4,951 buffers for 4,208 endpoints. Global
routing cleared its overflow after 13 extra iterations and repair left setup
2 ps short::

   5_1_grt_before_repair: setup WNS -0.009 ns, TNS -16.986 ns, hold ss -0.018 ns,
                          hold ff -0.022 ns, 82 slew and 0 capacitance violations
   5_1_grt: setup WNS -0.002 ns, TNS -0.039 ns, hold ss 0.004 ns, hold ff -0.004 ns,
            1 slew and 0 capacitance violations, cell area 6500 um2, utilization 86.1%

Detailed route
==============

The router ended with no violation after 22 iterations in 2 hours 3 minutes
(8 threads, with a 6-thread bank run beside it), at 16.6 GB peak. Most of the
first pass's markers were end-of-line keep-outs and shorts on M2 and M3:

.. list-table::
   :header-rows: 1

   * - Iteration
     - 0
     - 1
     - 2
     - 3
     - 4 to 6
     - 7 to 20
     - 21
   * - Violations
     - 14,796
     - 2,190
     - 1,562
     - 46
     - 9 to 8
     - 3 to 2
     - 0

On extracted parasitics the routed top missed setup by 38.5 ps at SS on 171
endpoints (TNS -1.89 ns), hold by 3 ps at SS and 14 ps at FF, and the slew
limit of 320 ps on 72 pins of 13 nets, worst 388.5 ps. The setup misses are
the stream's row-buffer writes from ``bist_write_cycle``, the response
outputs ``resp_data`` and the stream's stage 2 registers, all of them nets
that global route had read as shorter. The slew misses are long nets from
weak drivers (a scan flop's ``QN``, a few placement buffers, two gate
enables of the frame-read queue), which global route had read as clean.

.. image:: rce_top_route4.png

Post-route stage
================

The post-route stage of ee7f4cc repairs hold only. It now also repairs setup,
with a 10 ps margin for the change that the second detailed route makes to
nets that repair does not touch, and puts a buffer beside the driver of
each net with a slew or capacitance miss, since ``repair_design`` estimates
those nets from its own wire model and found nothing to do (tried on the
bank below). On route-4's routed top, the stage's log and repair reports read, in short::

   eco_hold: worst setup slack -38.5 ps, hold -14.1 ps, 72 slew and 0 capacitance violations
   13 nets buffered beside their drivers
   setup: 47 cells resized, 1 buffer, 21 pin swaps, WNS +10.3 ps (estimate)
   hold: 303 buffers for 307 endpoints, WNS +4.0 ps (estimate)
   eco_hold: 360 new, moved or resized cells

Its first run on the top (route-4 E0) stopped in setup repair at RSZ-0089,
since the stage had set no wire resistance for the nets that repair
estimates; it now reads the platform's wire RC as the other stages do.
The stage then routes every signal net again from the guides. That reroute
ran at half the first route's speed beside the sign-off runs and was stopped
at half of its first pass, since it would not end in this session, so its
extracted figures are not known. Routing only the changed nets is not
usable: on the routed bank, with every wire kept, the router counted 220,906
markers at 30% of its first pass and was stopped.

Trial R: sign-off on the routed top
===================================

Trial R takes route-4's routed top as it left the router, without the
post-route stage, through fill, GDS, final timing and views (the flow's own
scripts, called one by one with 4 threads in a trial build), so that the
top's first whole ``signoff run`` and the flat checks could run on a routed
top. Its timing is that of the routed top above.

The whole ``signoff run signoff/rce_top.toml`` (``-j 3``, 83 minutes, most
of it DRC on 172 of the die's 858 windows) ended in SIGNOFF FAIL with 21
checks passing:

.. list-table::
   :header-rows: 1

   * - Check
     - Trial R
     - Since
   * - size, design, placement, equiv, lvs, grid, routing, parasitics,
       corners, rtl, bench, macros, power, coverage, exceptions,
       constrained, sdc, drc, mutants, goals
     - pass
     -
   * - ir
     - pass: 1.52% VDD, 1.38% VSS against 2.0%, at 89.3 mW
     -
   * - structure
     - fail: 22 unread AHB inputs not listed
     - pass with them listed (822363c)
   * - crossings
     - fail: no crossing listed
     - pass, 539 crossings (822363c)
   * - gatesim
     - fail, 0 of 22: a bank assertion fired during reset from a random start
     - pass, 22 of 22 (ca846a6)
   * - slack
     - fail: setup -38.5 ps at SS on 171 of 18,520 endpoints; hold -2.8 ps
       at SS, -14.1 ps at FF on 41 endpoints
     - pending
   * - electrical
     - fail: 72 pins over the 320 ps slew limit at SS, worst 388.5 ps
     - pending
   * - clocks
     - fail: clock slew 179.9 ps against 60 ps at TT on 140 of 8,724 pins;
       port skew 67.7 ps against 55.6 ps on the ``resp_data`` registers
     - pending
   * - levels
     - fail: the bank's recorded run predates later RTL changes
     - pending
   * - record
     - error: no recorded run of the top
     - pending

The structure, crossings and gatesim checks were run again alone with the
later configuration and RTL, on the same database. Clock latency is 552 ps
and the top's own clock skew 168 ps. The clock-slew misses are the stream's
row buffers and stage 1 registers, spread along the south channel, and the
hclk registers. Lock was not compared in the trial build, which has no
locked limits beside it; CI compares them in the project.

Flat timing
===========

``make check-flat_timing`` on trial R and the route-3 bank's views (one
OpenSTA session per corner and mode, each bank copy with its SPEF)::

   TIMING SS func   -89.1  -2.8
   TIMING SS shift 5814.3  34.1
   TIMING SS mbist  -89.1  -2.8
   TIMING FF func   195.4 -14.1
   TIMING FF shift 5885.2   4.1
   SKEW SS clk 21219 194.4
   SKEW SS hclk  109  71.1
   SKEW FF clk 21219 131.3
   SKEW FF hclk  109  54.3
   CHECK flat_timing FAIL setup=-89.1ps,hold=-14.1ps,skew=194.4ps

The worst setup path runs from a bank's ``bist_ready`` register through the
top's MBIST step logic and back into every bank's ``bist_valid``, which
enables the bank's root clock gate. The gate's clock arrives at 267 ps and
the bank's registers' at 633 ps, and ``bist_valid`` is the step of the MBIST
controller, built combinationally from the four banks' ``bist_ready``
outputs, not a flop as the root gate requires. Neither level shows the path
alone: the bank times ``bist_valid`` against its 400 ps port budget, and the
top against the bank's timing view. Registering the step is an RTL change
for the next pass.

The next paths, -87 ps, run from a bank's ``resp_valid`` register to the top's
``resp_data`` registers. The top alone missed them by 33 ps; the bank's
view gives the bank's clock-to-output about 50 ps early against its flat
netlist.

Skew across both levels is 194 ps at SS against 100 ps. The earliest clk
flops are the stream's stage 1 registers at 498.5 ps, which lie in the south
channel, and the latest are bank 3's pending-fill-table registers at 692.9
ps, against a median of 623.0 ps; 3,656 of the 21,219 flops lie more than
50 ps from it.

Power ratios
============

``checks/power.sh`` on trial R and the route-3 bank, both read with their
extracted parasitics, standard cells at TT::

   power: idle 1.558 mW standard cells, 4.394 mW with the macros' Liberty power
   power: quarter 6.393 mW standard cells, 32.849 mW with the macros' Liberty power
   power: fullrate 13.603 mW standard cells, 66.283 mW with the macros' Liberty power
   power: peak 19.020 mW standard cells, 75.014 mW with the macros' Liberty power
   CHECK power FAIL idle=11.5%,quarter=47.0%,peak=19.02mW idle<=15%,quarter<=40%

Idle meets its bound; quarter load does not. The top's own cells take 3.46 mW
at quarter load against 5.74 mW at full rate, and their clock power hardly
falls (2.18 mW against 2.57 mW): at one request in four cycles, the top's
root gate, which stays open for four cycles after its last busy term, is
open nearly all the time. Each bank falls from about 1.9 mW to 0.7 mW. The
route-1 estimate of 36.4% was taken on a placed top without a clock tree.

Bank: PLRU macro grid
=====================

Signoff's IR run on the route-3 bank put its worst node on the PLRU macro
(3.80 mV on VDD, 3.91 mV on VSS), with every other node within 2.26 mV. The
macro is 6 um tall, so only three core M5 pairs and one M6 pair cross its M4
bars, and its 2.5 mA crowds into their few cuts. About 0.7 mV is lost in the
M5 to M6 cuts, 0.9 mV along M5, 1.0 mV in the M4 to M5 cuts and 1.2 mV along
the M4 bars. A macro grid now gives the PLRU macro its own M5 stripes at
1.08 um, in phase with the core straps and joined to its bars and to the M6
pair, with 104 M4 to M5 and 13 M5 to M6 vias a net. A 2.16 um pitch left
2.83 mV in a grid-only estimate. The bank's LEF is unchanged.

A first trial with the grid alone (bank IR trial) passed ir, DRC, LVS,
routing and timing, and failed electrical on two pins of one net at 322 ps.
Bank route-4 ran the bank from its grid onward with the scripts of d2359c7
(``make bank-final bank-timing`` with 6 threads, in a trial build, on the
netlist of ee7f4cc). Detailed routing left a scan flop's long net at 322 ps
against the 320 ps slew limit (291 ps in route-3); ``repair_design`` on the
routed bank changed nothing, and the post-route stage put one buffer beside
the flop and routed the bank again, clean after four iterations in 87
minutes. The whole ``signoff run`` then ended in SIGNOFF PASS:

.. list-table::
   :header-rows: 1

   * - Bank
     - Route-3 (be1720b)
     - Route-4 (d2359c7 scripts)
   * - IR drop, VDD / VSS
     - 0.543% / 0.559%
     - 0.308% / 0.322%
   * - setup SS / TT / FF
     - +31.6 / +86.8 / +114.4 ps
     - +37.7 / +88.1 / +113.0 ps
   * - hold SS / TT / FF
     - +19.3 / +11.4 / +2.4 ps
     - +19.7 / +11.5 / +2.6 ps
   * - skew, port skew
     - 57 ps, 25 ps
     - 55 ps, 23 ps
   * - utilization
     - 56.29%
     - 56.28%
   * - power at peak
     - 19.47 mW
     - 19.47 mW
   * - verdict
     - every check but ir
     - SIGNOFF PASS, 26 checks

``runs/signoff.csv`` holds this run's figures. Lock was not compared in the
trial build, which has no locked limits beside it. The run used the bank RTL
of ee7f4cc; the assertion change of ca846a6 moves the bank's synthesized
netlist, so the next pass builds the bank again.

.. image:: rce_bank_route4.png
