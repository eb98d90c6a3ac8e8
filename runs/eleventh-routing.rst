==========================================================
Route-12: clock nets mended at the tree, port budgets read late
==========================================================

Route-12 is a build of both levels from an empty build folder on this
machine. The bank was built by ``make bank-views BANK_THREADS=8`` at f299eb2
(its inputs are the same up to 978c09e), with the tree of d6a6938 (free
registers on a BUFx4 delay line, root gate on the clock port). The top was
built on those views by ``make top-views BANK_THREADS=8 TOP_THREADS=10`` with
the code of 978c09e.

Bank
====

Stage times at 8 threads: synthesis to global route 4 min, detailed route
1 h 09 min (6,051, 1,138, 1,025, 68, 22 and 0 violations), post-route stage 4 min, final stage and the three views 3 min.
The new tree brings the bank's registers 331.3 ps after its clock pin at SS
(route-11 377.8 ps).

The post-route stage read -4.4 ps on a register path, added two buffers and
a few swaps and routed 74 nets in one try::

   eco_hold: worst setup slack -4.4 ps, hold 3.9 ps, 4 slew and 0 capacitance violations
   eco_hold: 36 new, moved or resized cells, 74 changed nets, 41 of them with wires removed
   5_3_eco: setup WNS 0.006 ns, TNS 0.000 ns, hold ss 0.030 ns, hold ff 0.009 ns

``signoff run signoff/rce_bank.toml --record -j 4`` (d3165b2) then failed on
one input path::

   FAIL  slack        52 of 54 items passed
     fail setup/func/SS: -0.006416 ns (at least 0), req_data[54] to u_issue.copy_check[20]_reg/D; 1 of 7000 endpoints miss
   SIGNOFF FAIL rce_bank (not signed off): 27 passed; failed: slack

Every other check passes, among them IR (0.258% VDD, 0.259% VSS at
25.22 mW), port skew (36.8 ps), hold (+8.6 ps at FF), DRC, LVS, gate-level
simulation, mutants and the outline goal (14,911 um2).

Cause
-----

The input budgets count from the registers' mean clock arrival, which the
SDC takes when it is read. The post-route stage read the SDC first and the
extracted parasitics after, so its reference register was chosen on the
placement estimate. The same session with the SDC read after the SPEF gives
sign-off's reference and figure::

   SDC, then SPEF:   200.0  510.5 ^ input external delay      25.4   slack (MET)
   SPEF, then SDC:   200.0  542.3 ^ input external delay      -6.4   slack (VIOLATED)

The 10 ps setup margin that route-10 had prompted covered the same error on
route-11, where the miss fell on a path the stage saw inside the margin.
34914a0 reads the SDC again once the parasitics are in, in the bank's stage,
and the stage figures of the post-route route read it after them too; the
top's stage has the same change since 978c09e. Run on route-12's routed bank
in a scratch folder, the mended stage read -5.3 ps, repaired it and routed
109 nets in one try (8.8 min), ending at +6 ps setup and +9 ps hold at FF;
the path to ``copy_check[20]`` reads +83.5 ps there. That database was not
signed off, and the bank of route-12 stays as built, since its views are
the ones the top was built on.

Top clock nets
==============

Route-11's top came out of detailed routing with 45 clock nets over 55 ps
of slew at SS, up to 232 ps on the delay lines' long tap wires. The
post-route stage split 23 of them with 60 buffers, and the registers below
them came up to 158 ps late, so hold at FF fell to -26.3 ps on 726
endpoints after its route. All 45 nets already read over 40 ps on the
placement estimate at the tree stage, where 140 register clock pins were
over 55 ps.

The tree stage now mends every clock net with a pin over 40 ps on the
estimate, before the matching steps, which then see the delay, and again
after each gate-trim round. Trials on route-11's bank views, judged at the
tree and at global route:

.. list-table::
   :header-rows: 1

   * - Trial
     - Register arrival p5 / p50 / p95 at SS
     - Hold buffers at the tree
     - Global route, setup before / after repair
   * - Route-11 (no mending)
     - 565 / 589 / 609 ps
     - 1,431
     - -54 ps / met
   * - A level at every square of every net over the limit
     - 637 / 670 / 751 ps
     - 3,385
     - not run
   * - Levels at leaf squares only
     - 586 / 612 / 652 ps
     - 1,996
     - not run
   * - Copies of leaf buffers instead of a level
     - 524 / 553 / 578 ps
     - 2,111
     - -80 ps / +1 ps
   * - Copies of every buffer
     - registers at 918 ps
     - stopped
     - not run
   * - Copies of leaf buffers, a BUFx12 beside gates, mending after the gate trim (committed, d3165b2)
     - 549 / 568 / 601 ps
     - 2,070
     - -140 ps / +2 ps

The committed form leaves no register clock pin over 40 ps on the estimate
(route-11: 231). Copies of buffers whose loads are buffers loaded the nets
above them, which then needed copies in turn, and that trial was stopped.
The global-route figure before repair is a bank ``resp_valid`` wire, which
repair closes.

Top route-12
============

Built by ``make top-views BANK_THREADS=8 TOP_THREADS=10`` at 978c09e on
route-12's bank. Stage times: synthesis to global route 17 min, detailed
route 1 h 04 min (clean), post-route stage 22 min, final stage under a
minute. The tree stage added 2,282 hold buffers; global route read -70 ps
of setup before repair and met it after, with hold +10 / +4 ps at SS / FF.

The post-route stage found no clock net to split (route-11: 23 nets, 60
buffers)::

   eco_route: worst setup slack -39.8 ps, hold -21.8 ps, 14 slew and 0 capacitance violations
   eco_route: 0 clock buffers on 0 nets with a clock pin over 55 ps
   5_3_eco_r1: setup WNS -0.059 ns, TNS -6.517 ns, hold ss 0.020 ns, hold ff -0.001 ns
   eco: round 2 stopped, see build/rce_top/5_3_eco_r2.log; round 1's database is kept

The second round stopped in global route (GRT-0703), and the stage kept the
first round's database by script. The views step then stopped in
``flow/abstract.tcl`` at SS (no derated figure for the model's setup arc
from ``rst_n``), so the top has no Liberty, netlist or SPEF views, and the
flat-timing and power checks, which read them, did not run.

``signoff run signoff/rce_top.toml --record -j 8`` at 978c09e::

   OPEN  electrical   16 of 19 items passed   (wire6154/A 322.6 ps)
   OPEN  slack        49 of 54 items passed   (setup -58.6 ps, 353 endpoints; hold -1.0 ps, 1 endpoint)
   OPEN  clocks       18 of 24 items passed   (port skew 159.5 ps at SS)
   FAIL  levels       0 of 1 items passed     (the bank's report says FAIL)
   SIGNOFF FAIL rce_top (not signed off): 25 passed; failed: levels; open: slack, clocks, electrical

DRC, LVS, equivalence, IR (1.97% VDD, 1.79% VSS at 117.7 mW), mutants,
gate-level simulation and both goals (81,824 um2) pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - Route-11
     - Route-12
   * - Setup at SS
     - -145.5 ps, 59 endpoints
     - -58.6 ps, 353 endpoints
   * - Hold at FF
     - -26.3 ps, 726 endpoints
     - -1.0 ps, 1 endpoint
   * - Slew pins over 320 ps
     - 5
     - 1
   * - Port register skew at SS
     - 58.9 ps
     - 159.5 ps

The setup miss is the banks' ``resp_valid`` into the response output
registers. The bank feed's nets were left out of the slew mending and the
feed was matched on the estimate; routed, ``clkbuf_bank_feed`` takes 102 ps
and the east side buffer 75 ps, so the banks launch late. The port skew is
the host interface's skid registers on the ``clk`` delay line, about 160 ps
early after routing; the cause was not read.

Own checks on route-12 (rel build): scan shift 20 of 20, gated flops 99.5%,
Vt mix 11.8% / 7.5%, utilization 55.3% and channels 8.088 um pass; flat
timing and power did not run (no top views).

Not done: the bank with 34914a0, a top on it, repeaters on the bank feed,
the port-skew cause, the top's views, and the top's idle and quarter-load
power and IR runs (the bank's are 16.62 mW with 0.071% IR and 17.68 mW with
0.107%; peak 25.22 mW with 0.259%).
