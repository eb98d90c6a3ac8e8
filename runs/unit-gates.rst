===========================
Unit clock gates in the RTL
===========================

The quarter-load power of route-7 is 42.9% of the full load against 40%
(``checks/power.sh`` at c8e12fd). The top's root gate is open in every cycle of
the quarter-rate run, so its tree of about 115 buffers, which reaches 154 stage
gates, 110 flops and both stream macros, takes 0.95 mW at every load
(``runs/eighth-routing.rst``). The RTL now puts each dispatch, and the stream
detector with the prefetch unit and the MBIST controller, on a unit gate of its
own beside the root gate (a18f2d1). The enables are given in the specification,
section Unit gates. No flow stage has run on this RTL yet, so there is no power
or timing figure for it.

What moved
==========

Counted on the RTL as read by Yosys (``read_slang``, ``proc``, ``flatten``),
with the bank as a black box:

.. list-table::
   :header-rows: 1

   * - Gate
     - Stage gates below it
     - Flop bits clocked directly
     - Flop bits below it in all
   * - root gate, before (3f814a3)
     - 155
     - 108
     - 8,836 of 9,332
   * - root gate, after
     - 54
     - 37
     - 2,993 of 9,338
   * - stream side gate (also both stream macros)
     - 29
     - 39
     - 1,537
   * - each dispatch gate
     - 18
     - 8
     - 1,077

The share of the top's flop bits behind some clock gate stays at 99.4% (55
bits run free, 41 of them on ``hclk``). Of the 9,338 bits, 5,845 (62.6%) are
now behind a unit gate. The six new bits hold the bank of the host head's two
ops and of the prefetch target.

Open cycles
===========

Counted in Verilator with a monitor bound into the testbench for this
measurement only: the share of each run's ``FIGURE`` window in which a gate's
enable is high.

.. list-table::
   :header-rows: 1

   * - Gate
     - Idle (3,003 cycles)
     - Quarter (4,004)
     - Full rate (5,005)
     - Peak (3,003)
   * - root gate
     - 0%
     - 100%
     - 100%
     - 99.9%
   * - stream side gate
     - 0%
     - 0%
     - 0%
     - 91.8%
   * - dispatch gates 0 / 1 / 2 / 3
     - 0%
     - 19.9 / 21.8 / 23.9 / 27.8%
     - 88.2 / 93.1 / 88.7 / 96.9%
     - 99.2 / 99.5 / 97.8 / 98.9%

The quarter-rate run trains no stream, so the stream side stays closed. The
scratch version of ``runs/eighth-routing.rst``, whose busy terms went through a
four-cycle tail, kept the dispatch gates open in 42.1% of the quarter-load
cycles.

Checks on the RTL
=================

* The eleven bench runs give logs equal to those of 3f814a3, wall time aside.
* With both kinds of unit gate forced open in a scratch copy, a VCD of every
  signal under the dispatches, the stream, the prefetch unit and MBIST (676
  signals, clock nets and clock-gate latches left out) is the same in all
  eleven runs as with the gates working. No flop under a unit gate ever had
  work at an edge where its gate was closed.
* Scratch faults: the fill head's term stuck at one, or the stream's
  ``active`` stuck at one, fails the new idle assertion in the first idle
  stretch of the idle, quarter and peak runs. The fread credit term left out
  of the dispatch enable fails the closed-gate assertion in the peak run
  ("credit returned to dispatch 1 behind its closed gate").
* ``signoff run signoff/rce_top.toml --only lock,design,bench,coverage,mutants
  -j 2`` at a18f2d1: design, bench (15 of 15) and coverage pass, and lock is
  not applicable in this checkout. Mutants fail, 25 of 30 in all modules
  (83.3% against 85%) and 17 of 20 in control logic.
* ``tests/check_bench_log.py`` on those bench logs: 11 passed.
* ``make check-four_state`` passes, and ``check-four_state-bad`` fails as it
  must. ``make check-macro_idle`` passes (0 of 22 macros enabled in the idle
  window).

The new survivor
================

Four of the five survivors are those of the draw at the RTL freeze
(``runs/mutants.rst``). The new one is ``u_stream.active`` stuck at 1, which
holds the stream side's gate open. It changes power only. The assertion that
every unit gate is closed while the root gate is catches it in every run, as
the scratch fault above shows, but the mutant runs simulate Yosys's rewrite of
the RTL, which keeps no assertion, and the bench sees only the ports. The proof
that would set it aside as equivalent ended without an answer. The miss stands
in ``signoff/pending``.

Not run
=======

* Synthesis and every layout stage. The unit gates need what the root gate has
  in the flow: ``flow/synth.tcl`` maps only the root enable's cone as a module
  of its own, and the gate trim in ``flow/cts_top.tcl`` leaves only the root
  gate in place. Until that is done and the top is routed, the setup of the
  unit gate enables, the power ratios and the gated-flop share of the placed
  netlist are unknown. The enables reach their gates from the west end (host
  head, response buffers), the east end (fill head, fread credits) and the
  centre (prefetch target, MBIST), as the root gate's wake terms do.
* The scan shift check, which needs the stitched chains. Every gate, the unit
  gates included, takes ``scan_en`` on its test enable.
* The power check's bad case still forces only the root gates of the top and
  the banks. It needs the placed netlist's names of the unit enables before it
  can force them too.
