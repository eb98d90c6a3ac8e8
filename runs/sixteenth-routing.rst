==============================================================================
Route-17: the tree's repeaters sized for their load, clock nets mended without
a level more, and a stopped post-route round run again
==============================================================================

Route-17 builds both levels again from an empty build folder on a new
machine of the same kind, aimed at the three misses of route-16's top
(``fifteenth-routing``): the setup and slew misses left by a post-route
round that stopped in global route, flat ``clk`` skew (132.4 ps) and the
quarter-load power ratio (40.3%). No RTL, testbench or constraint changed.

This record was written while the build ran. It gives every stage that
had ended when it was written; **the top's post-route stage, its final
stage, the sign-offs and the own checks of route-17 had not ended**, so
route-17 has no sign-off verdict, no flat skew and no power figure here.

Flow changes
============

* ``flow/cts_top.tcl`` (f915785). Each ``clkfix_`` repeater that a call of
  the tree stage's clock slew mending adds is made a BUFx12 as before and
  then given the smallest of BUFx4, BUFx6f and BUFx8 that keeps every pin
  of its input and output nets within the call's limit (40 ps at SS on the
  placement estimate), else kept a BUFx12. Route-16's extraction put 0.744
  mW of the top's 5.527 mW quarter-load power in 136 such BUFx12, most of
  them above the clock gates; a BUFx4 draws about 2 uW less at 900 MHz
  (internal energy at TT of the Liberty tables, 1.02 against 2.94 fJ a
  cycle at low slew).
* ``flow/eco_route.tcl`` (b2a48ff), the post-route stage's clock slew
  repair. A clock net with a clock pin over 55 ps at TT whose driver is
  not moved to its loads gets the smallest stronger size of its driver
  (BUFx4 up to BUFx24, ICGx1 up to ICGx5) whose worst pin at SS on the kept
  wires falls to the limit's share of its worst pin at TT. Only a net that
  neither mends gets BUFx12 in series, as before, and the round names those
  nets. The sizes are tried on every net first and the parasitics are set
  up again after them, since a changed master left the estimator out of
  step (EST-0104 at the next ``insert_buffer``).
* ``flow/eco_route.tcl`` (b2a48ff), legalization. The round's new, moved
  and resized cells are legalized with a hard placement blockage over every
  block and macro grown to the gcells that it touches, taken out again
  afterwards; the cells left in such gcells are named and counted.
  Route-16's second round overflowed in zero-capacity gcells along the
  south edge of ``u_bank1``. Route-16's databases are not on this machine,
  so which of that round's cells brought nets there could not be read.
* ``flow/eco.sh`` (b2a48ff). A round that stops runs once more with the
  congestion of its incremental global route allowed
  (``ECO_ALLOW_CONGESTION=1``, ``global_route -end_incremental
  -allow_congestion``). If it stops again, the first round fails the stage,
  and a later round keeps the round before it only when that round met
  every target once routed and did not route every net again.
* ``signoff/pending`` (5b9b698): the top's route-16 setup and slew rows
  were taken out before route-17's ``make signoff``, so that a miss of
  route-17 reads FAIL.

Trial on the routed bank (not kept)
-----------------------------------

``flow/eco_route.tcl`` of b2a48ff was run once on route-17's routed bank
(``5_2_route.odb``) in a scratch folder, with its clock slew limit lowered
from 55 to 30 ps so that the new code paths ran; it was stopped after its
repair. 14 leaf drivers were made BUFx16f (worst pin 33.1 to 27.7 ps at SS
on the first), 2 nets were left for series buffers, and 0 of its 118 new,
moved or resized cells stood in gcells that a macro covers in part (5
macros). The first version of the code inserted a series buffer straight
after a trial of sizes and stopped on EST-0104, which the change above
mends. A check of ``swapMaster`` on the same database read 31.5 ps, 26.5 ps
with a BUFx24 and 31.5 ps again with the master put back, so the extracted
parasitics stay on the net through a change of size.

Build
=====

``make top-scan`` and ``make top-route`` with ``BANK_THREADS=8
TOP_THREADS=10`` at 8a08461 and f915785 (the first stages are unchanged by
f915785) built both levels to the top's detailed route: the bank from
05:59 to 07:46 with the top's synthesis beside it, the top's floorplan to
scan stitch to 07:51, its tree stage 07:53 to 08:02, global route to 08:17
and detailed route to 09:37 (17 iterations, 0 violations). One run of
``make signoff SIGNOFF_ARGS="-j 8 --record" TOP_THREADS=10
BANK_THREADS=8`` was then started at 09:39 in a clean checkout of 5b9b698
with the build folder linked in. It first wrote the bank's views again
(their rules go by date), then began the top's post-route stage at its
first round. No stage or key was set by hand.

Bank
----

The bank repeats route-13 and route-16 net for net: its post-route stage
read ``49 new, moved or resized cells, 109 changed nets, 75 of them with
wires removed`` as before. Its Liberty check passes at SS, TT and FF (13
arcs a corner within 5 ps). ``signoff run -j 4 signoff/rce_bank.toml --out
build/signoff/pre_rce_bank``, run beside the top's route on the same
files, gave ``SIGNOFF PASS rce_bank: 29 passed`` with setup +5.6 ps at SS,
hold +8.8 ps and 25.22 mW; ``make signoff`` runs the bank's sign-off again.

Top
---

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold (SS / FF)
     - Note
   * - tree
     - +7 ps (-57 ps before repair)
     - +14 / +4 ps
     - 1,341 hold buffers (route-16: 2,378); clock slew mending 77 repeaters in its first call
   * - global route
     - -284 ps (-308 ps before repair)
     - +15 / +4 ps
     - no overflow; 273 hold buffers; 35 slew misses
   * - detailed route
     - -230.8 ps
     - -81 / -113 ps
     - 1 h 20 min, 17 iterations; 57 slew misses; 15 of 9,005 clock pins over 55 ps at TT
   * - post-route round 1
     - +12.0 ps on its estimate
     - +12.0 ps on its estimate
     - 1,445 cells, 2,798 changed nets; two tries of the route of the changed nets (33.9 and 37.6 min) not clean; route of every net begun

Tree stage. The mending's repeaters came out as follows (each line one call
of ``repair_clock_slew``, from the log)::

   cts: clock slew repeaters sized: BUFx6f 7, BUFx4 69, BUFx8 1
   cts: clock slew repeaters sized: BUFx4 32, BUFx6f 1
   cts: clock slew repeaters sized: BUFx4 4
   cts: clock slew repeaters sized: BUFx6f 1, BUFx4 1
   cts: clock slew repeaters sized:
   cts: clock slew repeaters sized: BUFx12 6, BUFx4 9

so 115 of 131 repeaters are BUFx4, 9 BUFx6f, 1 BUFx8 and 6 BUFx12 (the six
of the last call, on the ``hclk`` relay paths). What this does to the
quarter-load ratio was not measured: the power check reads the final
database.

The stream's stage-2 registers on this tree. On the tree stage's placement
estimate with propagated clocks (a script that was not kept) the top's
latest flops are the stream's stage-2 registers, 612.0 to 613.2 ps
(``u_stream.g_copy[5].stage2_buffer_q_reg`` the latest), against a median of
566.8 ps over the top's flops. Their clock passes two gates in series, the
stream gate and ``u_stream.u_gate_stage2``, and fourteen cells from the
port; on the way ``clkbuf_0_stream_gclk`` drives 9 buffers on 41.6 fF,
57.1 ps of slew at the input of ``clkfix_10`` (a BUFx4 that then takes 63.2
ps) and 90.6 ps at worst on the net. The tree stage's mending leaves such a
net alone (a buffer whose loads are all buffers in several squares: copies
there made the registers 320 ps later in a trial), so the slew on it, and
the stage-2 registers' place at the late end, follow the placement of the
stream's buffers from build to build. On global route's parasitics the
same net reads 87.4 ps at ``clkfix_10``'s input. So the stage-2 registers
are late by the tree's structure before any route; route-15's and route-16's
trees could not be compared with this one, since their databases are not
on this machine.

Global route. Setup repair on global-route parasitics reached +1.3 ps; the
hold repair's 273 buffers, the legalization and the last incremental route
after it then read -284 ps. The worst path, ``u_bank3/resp_valid`` into
``resp_data[61]_reg``, crosses the die three times: ``place4173`` (x 63
um) drives ``_36157_`` at x 196 um through 70 fF (670 ps of slew), which
drives ``place4148`` at x 136 um and on to ``_36184_`` at x 58 um; route-16's
sign-off named ``_36184_/B`` among its two slew misses. Why the last route
of the stage left that net unbuffered was not read.

Detailed route. The routed top read -230.8 ps of setup, -112.6 ps of hold
at FF and 57 slew misses before the first post-route round, against -38.0
ps, -34 ps and 16 on route-16. The clock pins over 55 ps at TT were 15,
up to 138.0 ps on ``u_stream.buffer_rows`` registers, whose leaf buffer
stood 45 um from its 10 loads (48.9 ps on the tree stage's estimate).

Post-route round 1, from its log:

* Clock nets: ``1 leaf buffers moved, 0 drivers made stronger and 5 clock
  buffers in series on 1 nets, of 2 nets with a clock pin over 55 ps
  (series: clknet_4_15_0_u_stream.stage2_clk)``. The stage-2 leaf net read
  80.9 ps at SS and 75.3 ps with its driver a BUFx24, over its 55 ps
  share, so it was split into 5 groups as before.
* Electrical repair: 98 pins over 300 ps. It put 9 BUFx4 in series on 5
  nets of the ``hclk`` relay paths, on each of which a ``clkfix_`` repeater
  drives the next one 116 to 134 um away (the tree stage's path crossed
  ``u_bank1`` and legalization moved the second repeater below it at y
  195.75 um); the clock slew repair
  reads only clock pins of registers, gates and macros, so those nets are
  not its own.
* Hold repair: 1,318 endpoints, 439 buffers; 34 of them moved to their
  loads.
* ``0 new, moved or resized cells in gcells that a block or macro covers in
  part, of 6 blocks and macros``.
* After repair, on its estimate: setup +12.0 ps, hold +12.0 ps.
* Route of the changed nets, first try (33.9 min, 6,151 signal nets routed
  around 30,096 kept ones): 3 metal-spacing markers on M3 against
  ``u_stream.u_table1.u_sram``, at its south edge (y 137.22 um, nets
  ``eco_drive_net1347671`` and ``net4496``) and its north edge (y 184.03
  um, ``_16564_``), 1 net left without wires. A marker that names a macro
  names every net on it, so the second try routes 472 named nets again,
  the macro's among them.
* Second try (37.6 min, 6,573 nets): 0 markers and 1 net without wires.
  The route check counts such a net but does not name it, so the try named
  0 nets and ``flow/eco_tries.tcl`` began to route every signal net again
  at 11:01. Which net had no wires was not read: a try that fails writes no
  database.

When this record was written (11:02), that full route of round 1 had just
begun. Route-16's full route of route-14's third round took 1 h 12 min, so
round 1, the later rounds, the final stage, the views, both sign-offs and
the own checks of route-17's ``make signoff`` lay beyond the time of this
record. The flat ``clk`` skew, the quarter-load power ratio and the top's
sign-off verdict of route-17 are therefore not known, and the items of
route-16 that they would close stay open.

Weaknesses found on this build
==============================

* The post-route stage's electrical repair still puts buffers in series on
  clock nets whose loads are buffers (the ``hclk`` relay paths above), and
  the clock slew repair does not judge buffer inputs in the clock network.
* The post-route clock repair's sizes do not reach a net whose slew lies
  in its wire: the stage-2 leaf net went from 80.9 to 75.3 ps at SS with a
  BUFx24 and was split in series.
* The tree stage's mending leaves nets whose loads are all buffers in
  several squares, and on this tree such nets read 57 to 157 ps on its own
  estimate (``clknet_0_core_gclk`` 157.4 ps, ``clknet_0_stream_gclk`` 90.6
  ps).
* The top's global-route stage can end far worse than its setup repair read
  (+1.3 ps to -284 ps) with no repair after its last incremental route.
* The route check of a post-route try counts nets without wires but does
  not name them, so one such net sends the round to a route of every
  signal net (round 1, second try).
* A marker against a macro still names every net on the macro (472 nets in
  the second try), as on route-14.
