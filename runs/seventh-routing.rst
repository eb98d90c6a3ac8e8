=====================================================
Route-6: the top at the RTL freeze, channels kept free
=====================================================

This pass built the top again at the RTL freeze (f6d98be), on the bank's
timing views with wires, by ``make BANK_THREADS=6 TOP_THREADS=8`` in the
project's build. Three changes went in first, each from what the route-6
trial and route-5 showed (``runs/sixth-routing.rst``).

Bank views rebuilt
==================

The bank's flow ran again at the freeze (same make call). Synthesis gave
the same netlist, the clock-tree and global-route databases came out byte
for byte the same as before (the global-route database's SHA-256 begins
``e2d9dfcdfdb00cfb`` before and after), so detailed routing, the post-route
stage and the final database were not run again. Only the views changed:
the bank's median register latency at SS is now 376.2 ps (331.4 to
390.8 ps), 272.8 ps at TT and 214.4 ps at FF.

Channels kept free (ea69bd8)
============================

Route-5's placement put 2,480 cells into the two 8.088 um channels between
the banks, the freeze trial 2,591: stream registers up to 60 um up and down
from the spine and a tenth of dispatch 3's host-queue registers down the
south channel, whose clock branches then spanned the channel.
``flow/floorplan_top.tcl`` now puts soft placement blockages over the south
channel and over the north channel up to 10 um short of its mouth, where the
north pins stand. Global placement keeps out of them; the legalizer does
not read soft blockages, so repair and clock buffers may still stand there.

.. list-table::
   :header-rows: 1

   * - Figure (scratch count on the scanned placement)
     - Route-5
     - Freeze trial
     - Route-6
   * - Cells in the south channel
     - 1,176
     - 1,259
     - 0
   * - Cells in the north channel
     - 1,304
     - 1,332
     - 249, of them 189 in the mouth's open 10 um: 95 port buffers, 53
       repair buffers, 22 flops and 79 other cells in all (20 repair
       buffers, 16 flops and 24 other cells stand below the mouth)
   * - Clock drivers over 100 um from a load after the tree
     - 7
     - 42
     - 6 (five on ``hclk``, whose registers sit at the north pins and in the spine)

.. image:: rce_top_place_route6.png

Bank feed split (ea69bd8)
=========================

On route-5 the four bank clock buffers hung on one net from a feed buffer
between the stream macros. The router took that net's west branch straight
along M6 and its east branch round the east stream macro (guides up to
y = 194 um and down an M5 column at x = 196 um), so the east buffers' inputs
came 46 to 54 ps after the west ones at SS (282.0 and 273.9 ps against
228.0 and 227.3 ps, read with the routed parasitics in a scratch session).
Each side now has a buffer of its own in its pair's pin column, at the
height of the centre, so that both branches are the same straight wires.

Global route (1c20589)
======================

With the channels free of logic, the first global route of route-6 ended
after all 50 extra iterations with four gcells one track over, all above the
north-west corner of the east stream macro (x 141 to 148 um, y 183 to
186 um, M2 and M6)::

   [WARNING GRT-0704] Try reduce the layer adjustment from 25% to 22%
   [ERROR GRT-0116] Global routing finished with congestion.

M5 to M7 were at most 21% used. The top now leaves a fifth of M4 to M7 free
instead of a quarter (the bank keeps its quarter); the bank's global-route
stage ran again for the script change and gave the same database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-5
     - Freeze trial
     - Route-6
   * - Extra global-route iterations, overflow
     - 19, 0
     - 44, 0
     - 16, 0
   * - Global-route wire length
     - not recorded
     - 541,604 um
     - 460,467 um
   * - Hold before the stage's repair, SS / FF
     - -45 / -48 ps
     - -666 ps (-923 ps in trial B)
     - -26 / -55 ps
   * - Setup TNS before / after the stage's repair
     - -48.2 / -5.0 ns
     - -40.6 ns / not reached
     - -20.9 / -4.6 ns
   * - Hold buffers added by the tree stage / the global-route stage
     - not recorded
     - not recorded
     - 2,948 / 1,324

The worst setup path after the stage's repair, -68.2 ps on global-route
parasitics, runs from ``u_stream.stage2_forward_fits_reg`` into the
stream's row buffers: the flop's QN drives 28 fF at a 370 ps edge (the
scan flops are not resized). With placement-estimated wires the same
database reads only 12 violating endpoints, 11 from ``resp_ready``
(-8.2 ps) and one into ``u_bank1/req_ready`` (-9.9 ps).

Power at the clock-tree stage
=============================

The power check's method on route-6's clock-tree database (placement wires,
the bank's routed database; scratch, an estimate and not the check's
figure): idle 10.0%, quarter load 40.1% (4.987 against 12.436 mW). A
split of the top's cells at quarter load (scratch session, same waves):

.. list-table::
   :header-rows: 1

   * - Cells of the top
     - Quarter (mW)
     - Full rate (mW)
   * - Tree buffers under the root gate up to the stage gates (46: 7 BUFx12, 39 BUFx8, driving 146 gates)
     - 0.334
     - 0.334
   * - Leaf buffers of the root gate's own registers
     - 0.096
     - 0.096
   * - Branch-match delay chains (49) and the other delay buffers (19), every cycle at every load
     - 0.175
     - 0.175
   * - Bank feed buffers (7)
     - 0.050
     - 0.050
   * - All other clock buffers
     - 0.334
     - 0.829
   * - Flops
     - 0.524
     - 1.441

The root gate stays open at a quarter of the lookup rate, so the trunk to
the stage gates runs at full rate; the route-5 figure on routed wires was
1.8 points over its clock-tree estimate.

The tree builder itself moves clock gates: between the scanned placement
and the clock-tree database of route-6, 149 of the 166 gates moved by more
than 5 um, the root gate from (200.8, 173.3) to (130.1, 163.6) um, the
centre of the spine. A scratch trial that set the stage gates beside the
root gate before the tree (to shorten the trunk that runs at quarter load)
therefore came out with the gates where the builder puts them anyway (14
within 20 um of the root gate, as without the move) and the same trunk of 46
buffers; its power was not measured, and the trial is not kept.

Detailed route
==============

Detailed routing of route-6 (1c20589's global route, 8 threads) ended with
no violation after 32 iterations (14,805, 2,149, 1,602, 85 and 5 after the
first five) in 1 h 50 min, at 15.5 GB. Extracted at the post-route stage's
start, the routed top read:

.. list-table::
   :header-rows: 1

   * - Figure, SS unless named
     - Route-6 after detailed route
   * - Setup
     - -101.5 ps, TNS -18.9 ns; the worst paths from
       ``u_stream.stage2_forward_fits_reg`` into the row buffers, whose QN
       edge is 427 ps
   * - Hold
     - -7.2 ps at FF, +0.002 ns at SS
   * - Pins over 320 ps
     - 71, worst 1,150 ps at ``u_bank3/scan_in[3]``; 87 over 300 ps

The post-route stage of b928812 then stopped on its first electrical load::

   Error: eco_route.tcl, 210 eco_route: net scan_in[17] has no single driving pin

The load, a port buffer's input, sits on a net that the input port drives
itself, and the stage looked only for a driving pin. It now takes the port
as the driver (e844d3e).

Flat timing of the routed top before its post-route stage (the project's
``checks/flat_timing.tcl`` run by hand in the func mode on route-6's
detailed-route netlist and the stage's extraction, with the bank's views;
not the check's figure, which needs the final database):

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-5 E2 (the check, final)
     - Route-6 after detailed route
   * - Clock skew of ``clk`` over every flop of both levels, SS / FF
     - 233.7 / 161.3 ps
     - 107.1 / 102.2 ps (38 of 21,224 flops over 50 ps from the 558.0 ps median at SS)
   * - Clock skew of ``hclk``, SS / FF
     - 83.0 / 61.1 ps
     - 102.8 / 77.2 ps
   * - Setup at SS, hold at FF
     - -66.8 ps, -8.3 ps
     - -194.7 ps (``scan_in[15]`` into bank 3, 569 ps on one unbuffered wire from the north pins), -7.2 ps

At SS the earliest flops are the top's own ``fill_word`` registers (510 ps),
the latest its MBIST and configuration flags (617 ps).

Post-route stage (e844d3e)
==========================

The stage (8 threads) split 32 clock leaf nets with 100 buffers, buffered
the 87 loads over 300 ps (32 loads with buffers along their path, 5 drivers
with a buffer beside them), repaired setup to +10.1 ps on its estimate (72
cells resized, 5 pin swaps, one clone) and hold to its 12 ps margin (4,252
endpoints, 4,406 buffers), and routed all 38,656 signal nets again: 15,058,
2,259, 1,749, 67 and 5 violations after the first five iterations, none
after 25 (1 h 30 min, 17.6 GB). Then fill, GDS, views.

.. list-table::
   :header-rows: 1

   * - Figure (the stage's report on its extraction)
     - Route-5 E2
     - Route-6
   * - Setup at SS
     - -45.3 ps (sign-off), TNS -3.12 ns
     - -69.7 ps, TNS -4.41 ns; worst ``u_stream.stage2_buffer_reg`` into
       ``u_stream.buffer_dirty``, then ``u_bank0``'s response into
       ``resp_data`` (-49.1 ps)
   * - Hold
     - -8.3 ps at FF (sign-off)
     - -18.6 ps at FF (``u_stream.fifo_words[57]_reg`` into
       ``cand_remaining[1]_reg``), -13.9 ps on the row-buffer scan chain;
       +5.4 ps at SS
   * - Pins over 320 ps at SS
     - 12 (sign-off), worst 333.5 ps
     - 65, worst 482.7 ps

Most of the slew misses come from the stage itself. A driver with loads
near it gets a BUFx4 beside it that takes over the whole net: ``net5611``
of the stream (67 loads) had been driven by a BUFx5 repair buffer
(``place5612``) and is now driven by that BUFx4, at 482.7 ps on its loads.
The hold repair to 12 ps on the stage's estimate did not hold through the
second route either: the new buffers' own nets are estimated, not
extracted, when the repair reads them. The next round has to size the
buffer beside a driver to the driver, and read hold on the routed wires.

.. image:: rce_top_route6.png

Own checks on route-6
=====================

Run at 890e88e on route-6's final database and views (``checks/*.sh``,
4 threads each):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - Flat timing (both levels, every corner and mode)
     - FAIL: setup -69.7 ps at SS, hold -32.2 ps at FF (``u_regs.u_ahb.state[2]_reg``
       into ``ahb_hrdata[17]_reg``, on ``hclk``); skew on ``clk`` 122.2 ps at SS and
       93.4 ps at FF, on ``hclk`` 133.3 and 106.2 ps
   * - Vt mix
     - PASS: SLVT 10.2% bank, 5.7% top
   * - Flops behind clock gates
     - PASS: 99.7% bank, 99.3% top, 99.5% whole
   * - Utilization and channels
     - PASS: bank 56.3%, channels 8.088 um
   * - Scan shift
     - PASS: 20 of 20 chains
   * - Macro enables in idle
     - PASS: none of the 22 in the idle window
   * - Power ratios
     - FAIL: idle 11.2%, quarter load 42.9% (5.689 against 13.252 mW of
       standard cells), peak 18.77 mW; the top's clock network 1.74 mW at
       quarter load and 2.31 mW at full rate (1.07 and 1.58 mW at the
       clock-tree stage with placement wires)

Route-6 comes out worse than route-5 E2 in setup, hold and slew, all from
the post-route stage, and better in clock skew (122.2 against 233.7 ps on
``clk``) and quarter-load power (42.9% against 47.6%). Its sign-off run is
the next step, after the post-route stage's two fixes above.
