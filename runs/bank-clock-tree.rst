======================================
The bank's clock tree: the free branch
======================================

The bank's ten free registers (the stage valids, the issue slot, the
initialization, response and reset flops) sit on the ungated ``clk`` next to
the root gate. The tree builder balances them against the registers behind
the root gate and a stage gate, which it does with a chain of 16 BUFx12 from
the clock port. That chain switches in every cycle, idle ones too. It also
gave the root gate a tree of its own, two BUFx12 between the port and the
gate, and every gated register sits behind those two.

Every run here started from route-11's scanned placement (``4_1_scan.odb``
and ``chains.txt`` of bdaa9f0's build) and ran ``flow/cts.tcl`` and then
``flow/global_route.tcl`` at 3 threads with ``CORNERS="SS FF"``. The
unchanged script of 7020238 gave route-11's figures again (932 hold buffers
at the tree, 164 at global route, 172,476 um of wire).

What changed
============

Free registers on a delay line
  The builder's delay buffers on the free branch are taken out, and the free
  registers leave its branch for one line of BUFx4 from the port, as in the
  top. They are one group, with a relay at their centre and a tap moved to
  the line net that brings them nearest the median of the ``clk``
  registers. The line ends after its tap, 10 BUFx4 here. The builder's
  chains below the gates stay, since they balance the stage gates' deeper
  trees.

Root gate on the port
  The root gate stands at the centre of its loads, 29 um north of the port,
  and now takes its clock straight from the port. Every gated register
  comes 46 ps earlier at SS, and the free line needs fewer buffers to meet
  them.

Deleting the builder's free-branch buffers in the tree session made
``repair_design`` stop with ``ORD-2018`` (a pin that is neither an ITerm nor
a BTerm). The branch is therefore only cut off the port there, and global
routing deletes its buffers and dummy load along with the other unloaded
clock buffers.

The line procedures moved from the top's tree steps to
``flow/cts_line.tcl``, so that both levels use them. Their line trim counted
the next line buffer as a tap, so it never shortened a line, and global
routing took the tail away instead. It now counts taps only. The top's line
is built and matched as before, but its tree-stage cell count and power now
leave the tail out. The top was not run.

The tree builder's own lines::

   before: [INFO CTS-0036]  inserted 38 delay buffers
   after:  [INFO CTS-0036]  inserted 38 delay buffers
           cts: 16 delay buffers of the tree builder removed from the free branch
           cts: root gate fed from the port, 2 buffers cut off
           cts: 10 free registers on the clk delay line in 1 groups
           cts: clk target 358.9 ps, 1 of 1 taps moved along the line
           cts: clk delay line of 10 buffers

Results
=======

Latencies are rise arrivals at the register clock pins with placement
parasitics and the clock wires on M5, one corner at a time. The power is
that of the clock cells above every gate (the line, tap and relay, or the
builder's chain and the root gate's feed), read with ``report_power`` at TT
on the global-route database with placement parasitics. No VCD or SAIF of
the bench was at hand, so the activity is the default one. For these cells
that is exact, since they switch in every cycle whatever the workload, but
the gated trees (5.083 mW in both runs with every gate open) are not a
workload figure.

.. list-table:: Bank at the clock tree
   :header-rows: 1

   * - Figure
     - Before (7020238)
     - After (51d36f7)
   * - Register latency at SS, min / median / max
     - 364.4 / 407.4 / 424.0 ps
     - 315.8 / 358.7 / 375.4 ps
   * - Register latency at FF
     - 200.9 / 227.6 / 242.0 ps
     - 171.9 / 198.5 / 211.6 ps
   * - Free registers at SS
     - 407.8 to 408.7 ps
     - 350.2 to 351.2 ps
   * - Root gate clock pin at SS
     - 73.7 ps
     - 17.9 ps
   * - Registers a buffer or inverter away from a port, at SS (spread)
     - 370.5 to 424.0 ps (53.5 ps)
     - 321.9 to 375.4 ps (53.5 ps)
   * - Clock buffers after the global-route clean-up
     - 619
     - 612
   * - Builder's delay buffers left
     - 37 (15 on the free branch)
     - 22 (all below the gates)
   * - Clock cells above every gate
     - 19 BUFx12
     - 10 BUFx4 line, a BUFx4 tap, a BUFx12 relay
   * - Their power at TT
     - 0.120 mW
     - 0.035 mW
   * - Setup before repair
     - -17 ps
     - -13 ps
   * - Hold endpoints and buffers
     - 600, 932
     - 593, 916
   * - After repair: setup, hold at SS and FF
     - +10 ps, +29 / +10 ps
     - +14 ps, +29 / +10 ps
   * - Cell area, utilization
     - 2,184 um2, 55.2%
     - 2,181 um2, 55.2%

.. list-table:: Bank at global route
   :header-rows: 1

   * - Figure
     - Before (7020238)
     - After (51d36f7)
   * - Wire length, extra iterations
     - 172,476 um, 13
     - 173,171 um, 16
   * - Setup before repair, WNS and TNS
     - -227 ps, -8.767 ns
     - -304 ps, -14.454 ns
   * - Slew and capacitance violations before repair
     - 110 and 2
     - 74 and 1
   * - Hold endpoints and buffers
     - 170, 164
     - 168, 161
   * - After repair: setup, hold at SS and FF
     - +6 ps, +27 / +10 ps
     - +2 ps, +29 / +10 ps
   * - Cell area, utilization
     - 2,206 um2, 55.3%
     - 2,201 um2, 55.3%

The always-on clock of a bank falls by 0.084 mW at TT, 0.34 mW for the four
banks. That is more than the 0.21 mW estimated in eighth-routing, which
still kept the root gate's feed and used a longer chain. Setup before
repair at global route is not a steady judge of this change. Its worst path
is the tag path from ``tag_word[364]_reg`` to ``b4_pending_mask[3]_reg`` in
both runs, between two gated registers, and the intermediate runs read -69,
-136 and -304 ps on the same tree below the gates. Every run met setup and
hold after repair.

Trials not kept
===============

* The free line in BUFx2 (35 buffers at 0ef5a16) saved 0.005 mW against
  BUFx4 and needed 50% more cells.
* BUFx4 inside the builder's chains below the gates (nine buffers, on
  a8daa54): 871 hold buffers at the tree and 139 at global route, and
  0.034 mW less with every gate open, but setup after the tree's repair fell
  to +4 ps, the register latency at SS spread over 63.6 ps instead of
  59.6 ps, and global route read -267 ps and 167 slew violations before
  repair.

Open
====

* The change is judged at the tree and at global route only. Detailed
  route, the bank's views and sign-off were not run, and neither was the
  top, whose bank feed will meet a register latency about 46 ps shorter.
* The root gate's clock pin is now the bank's worst clock pin for slew,
  since it hangs on the port net with the line: 26.5 ps at TT with placement
  parasitics (23.5 ps at a register before), against sign-off's 60 ps, and
  39.1 ps at SS. In the top a BUFx12 beside the pin drives it, against the
  BUFx4 of the bank's constraints.
* Most of the gated trees' power is in BUFx12 and in 225 dummy loads of the
  builder, and the quarter-load figure was not measured.
