=====================================
The top's clock tree: one delay line
=====================================

Route-7 failed sign-off's port skew on ``clk`` (62.8 ps at SS against
55.6 ps). The latest port register was the core reset synchronizer, clocked
through the free registers' own chain of eleven BUFx4 and a repeater that
the tree builder put on that net. Its flat skew on ``hclk`` was 132 ps
against 100 ps. This pass reworks the top's steps after the tree builder
(``flow/cts_top.tcl``) and judges them at the tree stage. The bank's tree
stage is unchanged.

Both runs used the same build: the bank to placement and its views
(``make bank-abstract ABSTRACT_SOURCE=4_place BANK_THREADS=3``), then the top
to the tree (``make build/rce_top/5_cts.odb TOP_THREADS=3``), first with the
script of main (bdaa9f0) and then with the new one (e0491df), each from the
same scanned placement. The views are of the placed bank, so they carry no
clock tree. Their register latency reads 0.0 ps, and the top lines the
banks' pins up with its own registers instead of launching them early.
Absolute latencies and the bank-to-top paths therefore differ from a top
built on routed views.

What changed
============

Free registers and port gates on one delay line
  The free registers (reset and crossing synchronizers, the root gate's
  tail) and the gates on the ungated clock (the host and fill port gates)
  used to hang on the builder's branches, each with a BUFx4 chain of its
  own (13, 11 and 11 on the three squares of free registers, nine on each
  port-gate branch). They now leave those branches for one line of BUFx4 from
  the root. Every 60 um square of them is a group with a relay buffer at its
  centre, fed by a tap beside the line, and each tap is moved to the line net
  whose arrival brings the group's registers nearest the mean of all clk
  registers, which is what the port budgets count from. The gate trim leaves
  these gates alone. The line ends after its last tap (15 BUFx4 here).

``hclk`` as a tree of its own
  The builder's delay buffers on ``hclk`` went with those of ``clk``, and
  nothing matched ``hclk`` afterwards, so its free registers by the north
  pins came 110 ps after the rest. Its tree is now taken down to its gates
  and registers and built again as a delay line from the port's buffer, with
  a tap for every gate and every 30 um square of registers. A gate cannot
  come earlier than its first tap, so the taps meet the latest group there.

Bank feed rounds
  Each round of the bank feed's delay used to replace the chain of the round
  before (10, then 2, then 9 buffers, the first two chains left hanging on
  the root). The rounds now extend the chain (10, 2, 1).

Root and unit gates
  The branch match and the gate trim treat every ICG named ``*u_root_gate*``,
  ``*u_dispatch_gate*`` or ``*u_stream_gate*`` alike. Their clock pins are not
  moved, and the stage gates and lone registers below each are matched as
  those below the root gate. None of the unit gates is in this netlist, so
  only the root gate was exercised.

Results
=======

The stage's own lines::

   main:  5_cts_before_repair: setup WNS -0.190 ns, TNS -16.914 ns, hold ss -0.080 ns, hold ff -0.055 ns
          5_cts: setup WNS 0.003 ns, TNS 0.000 ns, hold ss 0.005 ns, hold ff 0.004 ns, 4 slew and 0 capacitance violations, cell area 6031 um2
          [INFO RSZ-0046] Found 1812 endpoints with hold violations.
          [INFO RSZ-0032] Inserted 2333 hold buffers.
   new:   cts: 14 free registers and 8 gates on the clk delay line in 5 groups
          cts: clk delay line of 15 buffers
          cts: hclk rebuilt, 17 buffers out, 44 registers and 4 gates on a delay line in 10 groups
          5_cts_before_repair: setup WNS -0.245 ns, TNS -32.753 ns, hold ss -0.068 ns, hold ff -0.053 ns
          5_cts: setup WNS -0.001 ns, TNS -0.001 ns, hold ss 0.009 ns, hold ff 0.004 ns, 4 slew and 0 capacitance violations, cell area 6001 um2
          [INFO RSZ-0046] Found 880 endpoints with hold violations.
          [INFO RSZ-0032] Inserted 2010 hold buffers.

The clock figures come from a session on each tree database, one corner
at a time, in the func mode. A register's latency is taken midway between
its early and late arrival, as sign-off takes it. The port registers are the
537 flops at the far end of a timed path from an input or to an output
(clock and test-control inputs left out). Port skew is the largest distance
of one of them from the mean of all registers of the clock.

.. list-table::
   :header-rows: 1

   * - Figure (after repair)
     - main
     - new
   * - ``clk`` insertion at SS, min / median / max (ps)
     - 443.5 / 475.3 / 500.8
     - 432.6 / 460.8 / 490.9
   * - ``clk`` insertion at FF
     - 257.9 / 280.9 / 307.1
     - 252.1 / 274.4 / 301.3
   * - ``clk`` spread of 8,717 flops, SS / FF
     - 57.3 / 49.2
     - 58.4 / 49.2
   * - ``clk`` port registers at SS: mean of all registers, port skew
     - 472.6, 27.4 (``u_host_if.head_lookup``, late)
     - 459.2, 23.6
   * - ``clk`` port skew at FF
     - 21.5
     - 16.4
   * - ``hclk`` insertion at SS, min / median / max
     - 254.7 / 264.4 / 375.7
     - 257.0 / 263.0 / 277.4
   * - ``hclk`` insertion at FF
     - 156.6 / 162.8 / 257.0
     - 151.6 / 167.7 / 176.7
   * - ``hclk`` spread of 109 flops, SS / FF
     - 121.0 / 100.4
     - 20.4 / 25.1
   * - ``hclk`` port skew, SS / FF
     - 108.3 / 90.9
     - 11.4 / 15.6
   * - Hold buffers added by the stage
     - 2,333
     - 2,010
   * - BUFx4 in the ``clk`` tree / clock cells in both trees
     - 238 / 2,043
     - 176 / 1,985
   * - Setup / hold SS / hold FF after repair
     - +3 / +5 / +4 ps
     - -1 / +9 / +4 ps

The clock cell counts include the builder's dummy loads. On main, the
latest ``hclk`` flops were ``ahb_hreadyout_reg`` and ``ahb_hresp_reg`` by
the north pins (375.7 and 339.6 ps at SS), nine and eight buffers from the
port. With the line they sit within 20.4 ps of the other ``hclk`` flops.

The setup miss before repair grew from -190 to -245 ps. Its worst paths now
run from the banks into ``resp_data`` (-244.8 ps from ``u_bank3``). The
fixed bank feed puts the bank pins at the top's median (506 ps at SS),
where main's last round had left them at 419 ps, and with a view of 0 ps
latency the bank launches right at its pin. The repair took it to -1 ps on one endpoint.

Open
====

* Judged at the tree only, on views of the placed bank. Global route,
  routing and sign-off were not run, so the route-7 figures are not yet
  replaced.
* A setup miss of -1 ps after the stage's repair (TNS -0.001 ns), from the
  bank-to-response paths above.
* The ``clk`` spread is unchanged (58.4 ps at SS). The earliest flops are
  the stream row buffers' (432.6 ps) and the latest the stream's stage 2
  (490.9 ps), both inside stage-gate trees that this pass does not touch.
  The trunk from the root gate to the 155 stage gates still takes three to
  seven levels with branch-match chains, and the free registers need a line
  of 15 BUFx4 to meet it. A shallower trunk, with the gates at the centre of
  their loads, would shorten that line, and is not done.
* The remaining port skew lies on stage gates that the branch match and
  the gate trim leave alone inside their 25 ps thresholds: the latest port
  registers are the read queue's control registers of buffers 1 and 2
  (481.0 and 482.7 ps at SS, from ``fread_ready``), the earliest the stream
  flop that ends scan chain 17 (437.7 ps) and the ``resp_data`` registers
  (445.9 ps). A tighter threshold for gates with port registers is not
  tried.
* The unit gates are not in this netlist, so their treatment ran only as
  the empty case.
* The flow reports no clock power. ``report_power`` at TT on each tree
  database with the tool's default activities, which leave every gate
  toggling, reads 12.6 mW for the clock group on main and 12.5 mW with the
  new script. That says little about the gated power, and the power check
  was not run.
