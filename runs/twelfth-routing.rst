==========================================================================
Route-13: the bank signs off, the bank feed and port gates at the top's tree
==========================================================================

Route-13 is a build of both levels from an empty build folder on a new
machine of the same kind. The bank was built by ``make bank-views
BANK_THREADS=8`` at 88a5f89 with the post-route stage that reads the SDC
after the extracted parasitics (34914a0); its abstract stage ran with the
timing-model fix of aeed812. The top was built on those views by ``make
top-views BANK_THREADS=8 TOP_THREADS=10`` at 40bae0f.

Bank
====

Stage times at 8 threads: synthesis to global route 5 min, detailed route
1 h 10 min (violations 6,051, 1,138, 1,025, 68, 22, 0, as route-12), the
post-route stage 5 min, final stage and views 3 min: 1 h 23 min in all. Its
register clock latency is 331.5 ps at SS (288.0 to 362.8 ps), 239.5 ps at
TT and 187.6 ps at FF.

The post-route stage now reads the path that route-12's missed, repairs it
and routes 278 nets around the kept wires in one try::

   eco_hold: worst setup slack -5.3 ps, hold 3.9 ps, 4 slew and 0 capacitance violations
   eco_hold: 49 new, moved or resized cells, 109 changed nets, 75 of them with wires removed
   eco_hold_route: try 1, 0 markers, 0 nets without wires, 0 antenna nets
   5_3_eco: setup WNS 0.006 ns, TNS 0.000 ns, hold ss 0.029 ns, hold ff 0.009 ns

``signoff run signoff/rce_bank.toml --record -j 4`` (40bae0f, with the
pending row of route-12's setup miss taken out, 58463c0)::

   PASS  slack        54 of 54 items passed
   PASS  clocks       15 of 15 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS rce_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +5.6 ps at SS, hold +8.8 ps at FF, 25.22 mW at the peak workload.
The first run, before the row was taken out, failed on that row alone
(nothing failed under it). The bank's Liberty check passes at SS, TT and
FF (13 arcs a corner within 5 ps).

Workload runs (``--only power,ir,lvs -D workload=W``, each in its own
``--out``):

.. list-table::
   :header-rows: 1

   * - Workload
     - Power
     - Of it, macros (SRAM estimates)
     - IR drop (worst rail)
   * - idle
     - 16.62 mW
     - 16.50 mW
     - 0.071%
   * - quarter
     - 17.68 mW
     - 17.06 mW
     - 0.107%
   * - peak
     - 25.22 mW
     - see the sign-off run
     - 0.259%

Timing models of the top
========================

Route-12's top views stopped in ``flow/abstract.tcl``: the model had a
setup arc from ``rst_n`` for which the derated search found no path. On the
placed top (views of the placed bank, ``ABSTRACT_SOURCE=4_place``) the old
script stops the same way. ``find_timing_paths`` from a port gave the worst
path of each path group only; ``rst_n`` has maximum-delay paths to
registers of both clocks in one group, so the search returned one path, on
``clk``. With the worst path to every endpoint the same port gives 2,495
``clk`` and 2 ``hclk`` endpoints (80 ms). Four hold arcs that the
constraints make false (``scan_en`` and ``test_mode`` into ``hclk``
registers, whose crossing hold is false) have no timed path at all; they
keep the model writer's own figure (-454 ps at SS) and are listed in the
log. The placed bank's SS model comes out byte-identical (aeed812).

Top clock tree
==============

Two causes were read on the placed top at the tree stage, on views of the
placed bank:

* Port skew. Route-12's 159.5 ps was the host interface's port control
  gate: its five registers (the skid and head valid flags and
  ``lookup_ready``) came out 114 ps before the ``clk`` mean. The gate stood
  in one 60 um square with four host-interface gates of about 100
  registers each, all on one tap of the ``clk`` delay line, and the tap was
  matched on the group's mean; below the control gate the tree is two
  levels shallower. Each port gate is now a group of its own. On the same
  placed top the control gate's registers read -5.9 ps, and the port
  registers span -39.2 to +16.3 ps about the mean on the tree stage's
  estimate.
* Bank feed. The feed's wires (centre buffer to the side buffers, side
  buffers to the banks' buffers) were left out of the clock-net mending;
  routed, they reached 102 and 75 ps of slew on route-12 (48 ps estimated).
  Each now has a BUFx12 every 50 um, which on this floorplan is one
  repeater on each side's wire. On route-13's tree the feed's nets read
  34.2 ps (centre), 27.3 ps (side buffers) and 16 ps (repeaters and the
  banks' buffers) on the estimate with M5 clock wires.

The ``clk`` line is also matched last, after the ``hclk`` line's slew
mending, which mends ``clk`` nets too (40bae0f).

On route-13's top at the tree stage, with route-13's bank views::

   cts: bank feed of 4 pins with 2 repeaters
   cts: 14 free registers and 8 gates on the clk delay line in 10 groups
   cts: clk delay line of 14 buffers
   5_cts_before_repair: setup WNS -0.053 ns, TNS -3.153 ns, hold ss -0.084 ns, hold ff -0.054 ns
   5_cts: setup WNS 0.005 ns, TNS 0.000 ns, hold ss 0.009 ns, hold ff 0.004 ns

The hold repair at the tree inserted 1,305 buffers (route-12: 2,282).
Global route read -73 ps before repair and -6 ps after it, hold +16 / +4 ps
at SS / FF, with 8 slew pins left for the post-route stage. On the tree's
estimate the port registers found from the ports span -39.0 to +14.9 ps
about their clocks' means (``clk`` mean 577.5 ps).

Top route-13
============

Built by ``make top-views BANK_THREADS=8 TOP_THREADS=10`` at 40bae0f on
route-13's bank. Stage times: floorplan to global route 15 min (synthesis
ran beside the bank beforehand), detailed route 1 h 11 min (14,834, 2,320,
1,572 violations in the first three iterations, clean at the end), post-route
stage 40 min in two rounds, each routing its changed nets around the kept
wires in one try. Global route needed 13 extra iterations and ended with no
overflow.

Post-route stage::

   5_3_eco_r1_before_repair: setup WNS -0.061 ns, TNS -1.220 ns, hold ss -0.007 ns, hold ff -0.009 ns, 14 slew
   eco_route: 0 clock buffers on 0 nets with a clock pin over 55 ps
   eco_route: round 1, 1117 new, moved or resized cells, 2235 changed nets, 1187 of them with wires removed
   eco_hold_route: try 1, 0 listed wires removed, 4795 signal nets to route
   5_3_eco_r1: setup WNS -0.022 ns, TNS -0.789 ns, hold ss 0.017 ns, hold ff 0.009 ns, 3 slew
   eco_route: round 2, 76 new, moved or resized cells, 160 changed nets, 88 of them with wires removed
   eco_hold_route: try 1, 0 listed wires removed, 493 signal nets to route
   5_3_eco_r2: setup WNS -0.007 ns, TNS -0.007 ns, hold ss 0.018 ns, hold ff 0.008 ns, 0 slew

Both rounds ran to their end (route-12's second round stopped in global
route). The setup paths before repair were the banks' ``resp_valid`` into
the response output registers again: on the first round's database at SS,
``u_bank1`` (north-east) launches at its pin at 249.3 ps through the
repeated feed (route-12: late through the feed's 102 ps net), its model
gives 458.8 ps to ``resp_valid``, and the 840 ps from there to
``resp_data[28]_reg`` cross the block to the response merge, with two
wire-loaded buffers of 141.5 and 178.7 ps on the way; the output registers'
clock arrives at 462.7 ps through the root gate and the output stage's gate.
The feed is no longer the cause: the miss is the length of that path from
the east banks. Each round's repair read about +10 ps on its estimate and
the route took 30 ps (round 1) and 17 ps (round 2) of it back.

A third round, with setup repaired to 25 ps (9d7bba5), was run on the
routed database with the stamps of the first two rounds carried over by
hand, since those rounds run as before under 9d7bba5. It stopped in its
setup repair::

   eco_route: worst setup slack -6.9 ps, hold 7.9 ps, 0 slew and 0 capacitance violations
   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place4545/Y' and net 'net4544' ...: found route to 2 pins, expected 34
   eco: round 3 stopped, see build/rce_top/5_3_eco_r3.log; round 2's database is kept

The stage kept the second round's database, so the final database, views
and sign-off below are those of the two-round stage. Why the round's global
routes reach 2 of the net's 34 pins was not read.

Views: the top's three models were written (974 check figures replaced by
derated ones a corner, 6 kept as the model wrote them: ``scan_en``,
``test_mode`` and ``scan_in[19]`` hold into ``hclk``). The Liberty check
fails at every corner on one arc of 18, ``ahb_hrdata[0]``'s clock-to-output
(-10.8 ps at SS, -11.3 ps at TT, -11.4 ps at FF); the other 17 are within
1.8 ps.

``signoff run signoff/rce_top.toml --record -j 8`` (files of a6ad6fa, build
of 9d7bba5)::

   OPEN  slack        52 of 54 items passed   (setup -6.9 ps, 1 of 18,754 endpoints, func and mbist)
   PASS  clocks       24 of 24 items passed   (port skew clk 30.4 ps, hclk 18.2 ps at SS)
   PASS  electrical   19 of 19 items passed
   PASS  ir           2 of 2 items passed     (VDD 1.97%, VSS 1.79% at 117.7 mW)
   SIGNOFF OPEN rce_top (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, faults, record

A first sign-off run on the same database, stopped part-way when the third
round was started, had read the same setup miss and nothing under
route-12's rows for hold, slew and port skew, which were then taken out. Hold is +7.9 ps at FF
(``fill_word[22]_reg`` into the dispatch fill queue), coverage 99.7% of
lines and 99.0% of branches, mutants 26 of 30 and 18 of 20, goals 81,824
um2 and 999 lookups per 1,000 cycles.

Own checks (``make checks THREADS=4`` at a6ad6fa on route-13)::

   CHECK four_state PASS 0 0
   CHECK power PASS idle=9.9%,quarter=39.4%,peak=24.18mW idle<=15%,quarter<=40%
   CHECK gated_flops PASS bank=99.7%,top=99.3%,design=99.5% >=90%
   CHECK macro_idle PASS 0 0
   CHECK peak_activity PASS 0 0
   CHECK vt_mix PASS bank=11.9%,top=7.9% <=25%
   CHECK utilization PASS bank=55.3%,north=8.088um,south=8.088um bank=56.0+-2.0%,channels<=10.0um
   CHECK flat_timing FAIL setup=-12.0ps,hold=7.9ps,skew=112.9ps setup>=0ps,hold>=0ps,skew<=100ps
   CHECK scan_shift PASS 20 20

Flat timing's setup miss is the sign-off path (``u_bank1/resp_valid_reg``
into ``resp_data[29]_reg``), read through the bank's netlist and SPEF; its
``clk`` skew is 112.9 ps at SS and 70.6 ps at FF over 21,323 registers of
both levels (route-11: 212.7 ps), ``hclk`` 35.2 ps. Hold is +7.9 ps at FF.

Workload power and IR
=====================

``signoff run signoff/rce_top.toml --only power,ir -D workload=W -D
bank_report=build/signoff/rce_bank_W/report.json -j 3 --out
build/signoff/rce_top_W`` for the idle and quarter-load runs, and the
recorded sign-off for peak; each bank counts at its own run's power. All
figures rest on the typical-only SRAM models and the SRAM estimates.

.. list-table::
   :header-rows: 1

   * - Workload
     - Bank
     - Bank IR (VDD / VSS)
     - Top total
     - Top IR (VDD / VSS)
   * - idle
     - 16.62 mW
     - 0.071% / 0.070%
     - 73.34 mW
     - 1.291% / 1.309%
   * - quarter
     - 17.68 mW
     - 0.107% / 0.107%
     - 74.68 mW
     - 1.369% / 1.294%
   * - peak
     - 25.22 mW
     - 0.258% / 0.259%
     - 117.73 mW
     - 1.972% / 1.792%

Full block at 1.25 times peak: VDD (0.258 + 1.972) x 1.25 = 2.79%, VSS
(0.259 + 1.792) x 1.25 = 2.56%, against 3%. IR maps of VDD at peak:
``runs/rce_bank_ir_vdd_route13.png`` and ``runs/rce_top_ir_vdd_route13.png``
(``flow/ir_map.py`` on sign-off's voltage files).

Release runs
============

``signoff run signoff/NAME.toml --release``, each in its own ``--out``:

* ``rce_bank`` (58463c0): SIGNOFF PASS, 29 passed; not applicable: frozen,
  antenna, rebuilt, levels, faults.
* ``rce_top`` (a6ad6fa, build of 9d7bba5): SIGNOFF FAIL, 29 passed; failed:
  slack (the one setup path, which the release bars do not let stand open).

CI: ``.ci/run`` from a clean clone of a6ad6fa with an empty HOME passed in
21 min 25 s.
