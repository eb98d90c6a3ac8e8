===========================
Unit clock gates in the RTL
===========================

The quarter-load power of route-7 is 42.9% of the full load against 40%
(``checks/power.sh`` at c8e12fd). The top's root gate is open in every cycle of
the quarter-rate run, so its tree of about 115 buffers, which reaches 154 stage
gates, 110 flops and both stream macros, takes 0.95 mW at every load
(``runs/eighth-routing.rst``). The RTL therefore puts each dispatch, and the
stream detector with the prefetch unit and the MBIST controller, on a unit gate
of its own beside the root gate (a18f2d1). The enables are given in the
specification, section Unit gates. No layout stage has run on this RTL yet, so
there is no power or clock-tree timing figure for it.

Enables kept near their gates
=============================

In the first version a dispatch enable took the response merge's waiting bit,
the speculative-read queue's registered credit return and the bank's
``probe_done``, besides MBIST's quiesce state. Two of these are bank outputs,
which leave the bank 502.7 ps after the clock at SS, and the others sit at the
west and east ends of the spine, while a unit gate clocks as early as the root
gate. Route-7 already misses setup by 7 to 23 ps on bank 0's ``resp_valid``
into later-clocked stage gates. We replaced the three return terms with the
dispatch's own credit state (``credits_out``: a response or fread credit is
out). Each response, speculative read and finished probe answers an op that
took a credit, and the counter counts it back only at the edge after its
return, so the gate is always open when one arrives. MBIST's quiesce term and
the stream's event and BIST terms, except ``ev_probe_drop``, were covered by
other terms in every reachable state and are gone. A new assertion checks that
MBIST is never busy while the stream side's gate is closed.

Synthesis now maps the unit enables' cones with the root enable's, in the
module ``root_enable_logic``. The first try named ``dispatch_enable``, which
flattening had already replaced by the gates' port names, so the dispatch cones
were silently left out. The script now selects the port names and fails unless
it finds all six enables.

Cones of the enables in the synthesized top, traced from each gate's ``ENA``
back to flops and ports, with the depth in cells on the longest path
(synthesis buffers left out, since placement removes them):

.. list-table::
   :header-rows: 1

   * - Enable
     - Before (b516586)
     - After
   * - dispatch 0 to 3
     - 30 flops and the bank pins ``probe_done`` and ``resp_valid``, 7 or 8
       cells
     - 29 flops and no bank pin, 5 or 6 cells
   * - stream side
     - 24 flops, 7 cells
     - 17 flops, 5 cells
   * - root gate
     - 6 cells
     - 6 cells (6 on main)

Of a dispatch enable's 29 flops, 15 are in the dispatch, two are the reset
synchronizer and ``init_busy``, and 12 hold the bank and valid bits of the host
head (west end), the fill head (east end) and the prefetch target (centre).
The root and stream cones also see the ports ``rst_n`` and ``test_mode``
through the reset synchronizer's bypass, as on main.

What moved
==========

Counted on the synthesized top (``make build/rce_top/1_synth.v``, bank as a
black box) by tracing each flop's clock pin up through the clock gates:

.. list-table::
   :header-rows: 1

   * - Gate
     - Stage gates below it
     - Flops clocked directly
     - Flops below it in all
   * - root gate, main (bdaa9f0)
     - 155
     - 124
     - 8,327 of 8,826
   * - root gate, this branch
     - 54
     - 37
     - 2,989 of 8,828
   * - stream side gate (also both stream macros)
     - 29
     - 55
     - 1,566
   * - each dispatch gate
     - 18
     - 8
     - 943

The 501 flops on no top gate are the ``hclk`` side, the port registers on
their own gates from the ungated clock, and the synchronizers, as on main.

.. list-table::
   :header-rows: 1

   * - Top synthesis
     - main (bdaa9f0)
     - this branch
   * - cells
     - 30,654
     - 30,660
   * - area (um2)
     - 7,775.07
     - 7,765.11
   * - sequential area (um2)
     - 2,573.66
     - 2,574.24
   * - clock gates
     - 167
     - 172
   * - flops
     - 8,826
     - 8,828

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
     - 100%
   * - stream side gate
     - 0%
     - 0%
     - 0%
     - 98.3%
   * - dispatch gates 0 / 1 / 2 / 3, with the credit terms
     - 0%
     - 40.7 / 43.6 / 47.2 / 55.3%
     - 96.8 / 98.4 / 97.1 / 99.0%
     - 100 / 99.9 / 100 / 100%
   * - dispatch gates, first version (a18f2d1)
     - 0%
     - 19.9 / 21.8 / 23.9 / 27.8%
     - 88.2 / 93.1 / 88.7 / 96.9%
     - 99.2 / 99.5 / 97.8 / 98.9%

The credit terms hold a dispatch gate open from an op's issue until its
response has entered the merge's output stage, so at quarter load the dispatch
gates open about twice as often as in the first version. The peak run is main's fixed pattern, not the one of a18f2d1.

Checks on the RTL
=================

* ``signoff run signoff/rce_top.toml --only lock,design,bench,coverage,mutants
  -j 2 --out build/signoff/gates_top`` at 3a4e1b0: design (14 of 14), bench
  (15 of 15) and coverage (3 of 3) pass, and lock is not applicable in this
  checkout. Mutants catch 26 of 30 in all modules (86.7%, bar 85%) and 18 of 20
  in the control logic (90%). The check failed only because the pending row of
  the earlier miss no longer matched anything. With that row gone, the same
  command at 04d9f9a (``--out build/signoff/gates_top2``) passes all four
  checks with the same figures (SIGNOFF PARTIAL, as ``--only`` leaves the
  rest out).
* Scratch faults on a copy of the RTL: the credit term left out of the
  dispatch enable fails the peak run ("credit returned to dispatch 2 behind its
  closed gate"), and MBIST's busy left out of the stream side's enable fails
  the mbist run on the new assertion ("MBIST busy behind the stream side's
  closed gate").
* ``+test=random`` with seeds 15 and 18, which failed before the testbench fix
  from main, pass.
* ``checks/four_state.sh`` with ``CHECKS_OUT=build/checks/gates`` passes, and
  ``make check-four_state-bad`` with the same output fails as it must
  (``CHECK four_state FAIL 218463 0``).

Mutants
=======

The four survivors in all modules are those of the draw at the RTL freeze
(``runs/mutants.rst``): ``u_bank0.u_root_gate`` enable stuck at 1, the reset
term of ``u_prefetch.u_gate_offset``, ``u_bank1.plru_init`` stuck at 0 and
``u_regs.cfg_acknowledge`` in the ``active`` term. In the control logic
``stream_init_done`` in READY and ``head_lookup_valid`` in the pair test
survive, also as before. The draw no longer lands on the stream side's
``active``, whose stuck-at-1 survived at a18f2d1, and no new survivor
appeared, so no test was added.

Power bad case
==============

``tests/cases/power_root_gates_open.sv`` now also holds the four dispatch gates
and the stream side's gate open. It forces the top's six gates at the ``ENA``
pins of their kit cells, because the synthesized netlist names the enable nets
after the submodule (``rce_top_root_enable_logic.root_enable``, on main as
well), so a force on ``root_enable`` would not elaborate there. The bank lines
are unchanged. ``make check-power-bad`` needs the placed or routed databases
of both levels, so it was not run. As a scratch check, the top lines of the
case were compiled with the testbench on the synthesized top netlist and the
bank's RTL: in the idle run every one of the six gates stayed open in 3,382 of
3,382 cycles, against 280 to 284 cycles without the case, and the run passed.

Not run
=======

* Every layout stage, so the setup of the unit enables after the clock tree,
  the power ratios and the gated-flop share of the placed netlist are unknown.
  The quarter-load limit is not shown. The eighth routing judged that the
  first version's gates would take about half of the 0.43 mW under the root
  gate at quarter load, which would leave about (5.685 - 0.22) / 13.247 =
  41.3%, and the dispatch gates now open about twice as often.
* The timing of the host input paths. The bank of each head op is now hashed
  on the way into the head register, so ``lookup_data`` and ``winv_data`` (500
  and 445 ps outside) pass the skid mux and two XOR levels before their flops.
* The clock tree script. When this record was written, ``flow/cts_top.tcl``
  kept only ``*u_root_gate*`` out of the gate trim and matched stage gates
  only on the root gate's output net. Since e0491df it treats the four
  ``g_dispatch_gate[n].u_dispatch_gate.u_icg`` cells and ``u_stream_gate.u_icg``
  as it treats the root gate and matches the stage gates below each of their
  output nets (``runs/top-clock-tree.rst``), but it has run only on a netlist
  without unit gates.
* The scan shift check, which needs the stitched chains. Every gate, the unit
  gates included, takes ``scan_en`` on its test enable.
