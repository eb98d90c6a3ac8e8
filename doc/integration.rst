===============================
Falsterbo-RCE integration notes
===============================

Falsterbo-RCE is delivered as one hard block, ``rce_top``, with its four tag banks
inside. The host path of the SSD controller connects on its west edge, the flash
path on its east edge, and the AHB-Lite fabric, the clocks and the tester on its
north edge. Power comes from the chip's bump array over the block, on M8 and M9.
The ports are specified in the Falsterbo-RCE interface, and the outline and the
timing budgets in the Falsterbo-RCE specification, sections Floorplan and Timing.

The block is not signed off yet. Every figure below names the run that gave it,
and the open items are listed under `Known limits`_.


Pins
====

The four banks stand around a spine that runs from the west edge to the east
edge between the north and the south pair. The west and east pins lie where the
spine meets the edge, so that they face the host interface and the flash-read
queue at the two ends of the spine.

.. list-table::
   :header-rows: 1
   :widths: 10 30 45 15

   * - Edge
     - Window
     - Ports
     - Pins
   * - west
     - where the spine meets the edge
     - ``lookup_``, ``resp_``, ``winv_``
     - 214
   * - east
     - where the spine meets the edge
     - ``fread_``, ``fill_``
     - 108
   * - north
     - the north end of the channel between the north banks, about 8 um wide
     - ``clk``, ``rst_n``, ``hclk``, ``hresetn``, ``ahb_``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``, ``mbist_en``, ``mbist_done``, ``mbist_fail``
     - 135


The north pins sit on M7 and M5 tracks at the mouth of the channel and run
straight down it to the spine. They were first spread along the north edge, to
reach the spine on M7 over the north banks, but the global router takes M7 as
full over a bank and sent those nets along the die edge instead.


Port budgets
============

Every input is captured by a flop right behind its port and every output
leaves a flop, except ``resp_ready`` and ``fread_ready`` (see below). The
outside delays are counted from the mean clock arrival at the block's port
registers, so the chip sees each budget at the block's pins as if its clock
arrived there at that mean.

.. list-table::
   :header-rows: 1
   :widths: 36 12 18 34

   * - Ports
     - Clock
     - Outside delay
     - Assumed at the pins
   * - ``lookup_``, ``resp_``
     - ``clk``
     - 500 ps
     - driver BUFx4_ASAP7_75t_R, load 5 fF
   * - ``winv_``, ``fill_``
     - ``clk``
     - 445 ps
     - driver BUFx4_ASAP7_75t_R, load 5 fF
   * - ``fread_``
     - ``clk``
     - 555 ps
     - driver BUFx4_ASAP7_75t_R, load 10 fF
   * - ``ahb_``, ``hresetn``
     - ``hclk``
     - 1,250 ps
     - driver BUFx4_ASAP7_75t_R, load 5 fF
   * - ``scan_in[18:0]``, ``scan_out[18:0]``, ``scan_en``, ``test_mode``, ``mbist_done``, ``mbist_fail``
     - ``clk``
     - 444 ps (40% of the core period)
     - driver BUFx4_ASAP7_75t_R, load 5 fF
   * - ``scan_in[19]``, ``scan_out[19]`` (the ``hclk`` chain)
     - ``hclk``
     - 444 ps
     - driver BUFx4_ASAP7_75t_R, load 5 fF
   * - ``rst_n``, ``mbist_en``
     - asynchronous
     - at most one ``clk`` period to the synchronizer
     - driver BUFx4_ASAP7_75t_R

``hresetn`` may be asserted at any time but must be released synchronously to
``hclk``, so it is timed as an AHB input into its one reset register.


The chip must meet the outside delay with the driver and load in the last
column, or re-time the port with the block's Liberty model. In shift mode the
clocks run at 10 ns, the test ports get 40% of that period (4 ns) and the
functional ports keep their figures.

``resp_ready`` and ``fread_ready`` are the exceptions to the registered
boundary. ``resp_ready`` reaches only the response output stage of the
specification (the output register, the skid entry's valid flag and the
record of a transfer), and ``fread_ready`` the speculative-read output
register. The response buffers' counts and the dispatch credits are updated
from the registered transfer a cycle later. Both paths are held to the same
500 ps and 555 ps budgets. The chip should not depend on how many cycles a
response takes. The Falsterbo-RCE interface states only that every accepted
lookup is answered.


Clocks
======

``clk`` runs at 900 MHz and ``hclk`` at 400 MHz, asynchronous to each other. Both
must run for the core to work, because the core takes its configuration from the
``hclk`` side. After every ``rst_n`` the core asks for a full configuration
transfer and stays not ready until it arrives, so a stopped ``hclk`` or a
``hresetn`` held low keeps the functional ports closed. In scan shift both clocks
run at 100 MHz (10 ns) from the tester.

Clock pin latency
-----------------

Each clock pin of the block is a sink with its own insertion delay. The top's
Liberty model carries it as the clock tree path of the pin, which the chip's
clock tree builder can read. On route-13's views (rise / fall, in ps):

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Pin, path
     - SS
     - TT
     - FF
   * - ``clk``, min
     - 437.6 / 486.8
     - 328.5 / 349.7
     - 266.6 / 275.5
   * - ``clk``, max
     - 212.3 / 232.9
     - 164.6 / 176.2
     - 137.7 / 356.6
   * - ``hclk``, min
     - 273.6 / 303.5
     - 212.1 / 228.3
     - 176.9 / 186.3
   * - ``hclk``, max
     - 315.9 / 357.5
     - 244.7 / 265.6
     - 202.6 / 214.5

The ``clk`` maximum comes out below its minimum at every corner, and at FF
its rise and fall differ by 219 ps. The model writer's figures are given as
written; their cause was not read, and a chip tree should not be balanced on
the ``clk`` maximum (see `Known limits`_). The register clock latency of the
top's own registers, as the top's timing-view session reports it, is 296.5
to 573.0 ps at SS (median 515.1 ps), 229.1 to 435.7 ps at TT (387.0 ps) and
190.3 to 357.7 ps at FF (313.9 ps). These figures are nominal and carry no
on-chip variation, which the chip's derates add (see `Hand-off views`_).

How the banks line up
---------------------

A bank is hardened with its own clock tree, and its registers sit 331.5 ps
(SS), 239.5 ps (TT) and 187.6 ps (FF) after its ``clk`` pin (medians), as
its timing views record (route-13). The top builds its own tree without
the banks and feeds the four bank pins straight from the root, through one
buffer at the centre of the four pins, one for each side and one beside each
pin, with a repeater every 50 um of those wires. The bank pins are therefore
reached early, and the bank's own latency brings its registers into line
with the top's. Whichever level comes out early gets a chain of delay
buffers ahead of it: on route-13 the top's tree got two and the feed one,
and the tree stage then read the bank registers at 598.9 ps and the top's
at 589.7 ps at SS. After routing, the flat clock skew across both levels on
``clk`` is 112.9 ps at SS and 70.6 ps at FF (``checks/flat_timing.sh`` on
route-13), over the 100 ps target at SS.

Nothing here is visible at the chip level. The chip only has to deliver a
clean edge at the ``clk`` and ``hclk`` pins, with the insertion delay above.


Resets
======

Both resets are active low. ``rst_n`` is asynchronous at its pin and goes
through a two-flop synchronizer. ``hresetn`` may be asserted asynchronously, but
it must be released synchronously to ``hclk``, as AHB-Lite requires, because it
passes through a single ``hclk`` register so that an access in the first
``hclk`` cycle after its release is served. Every flop behind either reset is
reset synchronously, so the clock of the domain must run while its reset is low.
Hold each reset low for at least four cycles of its own clock. The two resets
may be asserted and released in any order. The core becomes ready only after
both have been released and the configuration has crossed over. Each bank takes
the top's synchronized core reset on its ``rst_n`` pin and registers it once
more.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Reset alone
     - Effect
   * - ``rst_n``
     - Within four ``clk`` cycles every functional ready and valid is 0. Queued and in-flight work is lost, every fill entry is forgotten, and a running MBIST is abandoned. Tags, PLRU state, stream table and counters return to zero, and CTRL keeps its value and is sent to the core again. The ports become ready once the zeroing (at least 256 cycles) and the configuration transfer are done. Over AHB, ID, CTRL and STATUS keep working, while BIST, SNAPSHOT and COUNT answer ERROR until the core is ready.
   * - ``hresetn``
     - The AHB slave ignores the bus, CTRL returns to its reset value, and a snapshot in progress is abandoned. The functional ports carry on without a break, and the reset value of CTRL is sent to the core when ``hresetn`` rises.


The exact port behaviour, including an access in the first cycle after each
reset, is given in the Falsterbo-RCE interface, section Resets.

``test_mode`` must be 0 in functional operation, because it bypasses the reset
synchronizer of ``rst_n`` and the reset register of ``hresetn``.


Controller
==========

The controller must keep the rules of the Falsterbo-RCE interface, section
Controller rules. Four of them shape the chip around the block.

* Completions of flash reads requested before a ``rst_n`` never arrive after it.
  The controller finishes or aborts every such read, including its DRAM write,
  before it sends the first lookup after the reset. The simplest way is to reset
  the controller's flash-read tracking together with the block, or to assert
  ``rst_n`` only when no read for the block is in flight. The block's LA check
  drops most late completions as strays, but it cannot stop their DRAM write.
* The controller finishes its DRAM reads for earlier responses before it writes
  new flash data into the same slot. The block helps by holding a bank's
  speculative read until every response that bank produced before it has left on
  ``resp_``, but the DRAM side is the controller's.
* Every entry given out, by ALLOC or by a speculative read, is completed exactly
  once per sector, and a completion is never repeated.
* An OK completion is sent only after the DRAM writes of its sectors have
  landed.

An MBIST started in system waits until every outstanding read has been completed
on ``fill_``, so the controller must keep serving completions, responses and
speculative reads while STATUS.BIST_BUSY is 1.


Test access
===========

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Port
     - Use
   * - ``scan_en``
     - 1 while shifting. It forces every clock gate open.
   * - ``test_mode``
     - 1 in scan test. It bypasses the reset synchronizer and register, so that ``rst_n`` and ``hresetn`` act directly.
   * - ``scan_in[19:0]``, ``scan_out[19:0]``
     - 20 chains, four in each bank and four in the top, one of which holds the ``hclk`` domain. No chain mixes clock domains.
   * - ``mbist_en``
     - a rising edge starts MBIST on all 22 macros. It is synchronized inside, so it may change at any time.
   * - ``mbist_done``
     - 1 once the last MBIST has finished, until the next start
   * - ``mbist_fail``
     - 1 when the last MBIST found a mismatch, until the next start


Scan
----

To shift, hold ``scan_en`` and ``test_mode`` at 1 and run ``clk`` and ``hclk``
together at 10 ns. Every scan flop is SDFHx1, which has only an inverted output,
so every stage inverts: a bit shifted in comes out after as many cycles as the
chain has flops, inverted when that count is odd. The chains are stitched by
clock gate and location after placement, so their order and lengths belong to
one layout and are read from ``build/rce_bank/chains.txt`` and
``build/rce_top/chains.txt`` of the build that made the views.

.. list-table::
   :header-rows: 1
   :widths: 22 22 14 42

   * - Chain (``scan_in``/``scan_out`` bit)
     - Level
     - Clock
     - Flops
   * - 4b, for bank b = 0 to 3
     - bank b, chain 0
     - ``clk``
     - 787
   * - 4b + 1, 4b + 2, 4b + 3
     - bank b, chains 1 to 3
     - ``clk``
     - 788 each
   * - 16
     - top
     - ``clk``
     - 2,904
   * - 17
     - top
     - ``clk``
     - 2,905
   * - 18
     - top
     - ``clk``
     - 2,910
   * - 19
     - top
     - ``hclk``
     - 109


The longest chain is 2,910 flops, so one load and unload takes 2,910 cycles,
29.1 us at 10 ns. These lengths are those of route-13, and
``checks/scan_shift.sh`` on route-13 shifted a random pattern through
all 20 chains on the final netlists and found each with its length and
polarity. No ATPG pattern set has been made.

MBIST
-----

From the tester, MBIST runs with ``scan_en`` and ``test_mode`` at 0 and both
clocks at speed. Release ``rst_n`` and ``hresetn`` with ``mbist_en`` at 1, or
raise it later, and wait for ``mbist_done``. The run starts once the
initialization after reset is done. No fill is outstanding after a reset, so the
quiesce ends at once. From ``fill_ready`` falling at the end of the quiesce to
``mbist_done`` rising, a run takes 3,108 or 3,109 ``clk`` cycles, about 3.5 us,
as the Falsterbo-RCE specification, section MBIST, gives; this includes the gaps
between March elements and the final drain. ``mbist_fail`` is
valid when ``mbist_done`` is 1. In system, a write of 1 to BIST.START does the
same, after the quiesce described under `Controller`_. The bench's MBIST run
passes on the final netlists in sign-off's gate-level simulation (route-13, 22
of 22 runs at each level).


Power grid
==========

The block has one supply pair, VDD and VSS, at 0.7 V typical.

.. list-table::
   :header-rows: 1
   :widths: 12 16 22 50

   * - Level
     - Layer
     - Straps
     - Role
   * - bank
     - M1, M2
     - 0.018 um rails, 0.54 um pitch
     - standard-cell rails
   * - bank
     - M5
     - 0.12 um pairs, 2.7 um pitch
     - straps, with stripes of their own at 0.54 um pitch over the PLRU macro
   * - bank
     - M6
     - 0.288 um pairs, 5.4 um pitch
     - the bank's supply pins
   * - top
     - M1, M2, M5, M6
     - as in the bank
     - the top's own rows in the spine and channels
   * - top
     - M7
     - 0.544 um pairs, 10.8 um pitch
     - over the whole die, landing on the banks' M6 pins
   * - top
     - M8
     - 2.0 um pairs, 12.5 um pitch
     - mesh under the bump rows
   * - top
     - M9
     - 3.2 um pairs, 12.5 um pitch
     - mesh under the bump columns, and the block's supply pins


The grid assumes a 50 um bump array over the block, 5 columns by 6 rows with
bumps at (25 + 50i, 25 + 50j) um from the block's origin, VDD where i + j is
even and VSS elsewhere, so 15 bumps a rail. Every bump column has an M9 pair
under it and every bump row an M8 pair, and each 16 um pad lands on the M9
strap of its own rail. Same-rail bumps are 70.7 um apart on the diagonal. A
chip whose bumps lie elsewhere over the block must place them over M9 straps of
the right rail, and the IR figures below then no longer hold.

IR drop budget
--------------

The limit is a static drop of 3% per rail at 1.25 times the peak workload's
power, which is 2.4% at peak power because static drop is linear in current.
The drops of the two levels add, so the budget is shared: 0.4% for the bank,
from its M6 pins down, and 2.0% for the top, from the bumps to the bank pins
and the top's own cells. The block's budget counts from the bumps, so the
package and the bumps themselves are outside it.

The SRAMs ship a typical view only, with the same Liberty figures for all three
macros (1.345 pJ a clock edge and 0.129 mW of leakage), so their power is not
known. Every IR run therefore counts each SRAM at its planned estimate as a
total: 4.0 mW for ``fakeram_256x128``, 3.0 mW for ``fakeram7_64x256`` and
0.5 mW for ``fakeram7_64x28``. Sign-off adds to each macro the estimate less
its Liberty power in the same run. A macro whose Liberty power is above its
estimate keeps its Liberty figure, which is the case for the PLRU macro at
quarter load (1.06 mW) and at peak (1.75 mW). The estimates are counted in
every workload, idle included, where the macros are not enabled at all, so the
idle and quarter-load IR figures are pessimistic.

Power and IR by workload
------------------------

The three workloads are runs of the top testbench (Falsterbo-RCE
specification, section Power targets): *idle*, a ready block with no traffic;
*quarter*, one lookup every fourth cycle; *peak*, every lookup a miss with
allocation and prefetch and an invalidate every fourth cycle, from a fixed
pattern (Falsterbo-RCE specification, section Peak workload). Power is at TT
on the final netlist with extracted parasitics, IR at that power with the bank
fed over its M6 pins and the top at its bumps. Each bank copy counts at the
top with its own run's power at the same workload. Every figure rests on the
typical-only SRAM models and on the SRAM estimates, so every figure is an
estimate. The runs and their commands are in the record
``runs/twelfth-routing.rst`` (route-13); ``runs/workload-power.rst`` holds
route-7's.

.. list-table:: Bank (route-13, ``u_bank0``'s activity; limit 0.4% at peak)
   :header-rows: 1
   :widths: 14 18 18 14 18 18

   * - Workload
     - Standard cells (mW)
     - SRAMs at their estimates (mW)
     - Total (mW)
     - VDD drop
     - VSS drop
   * - idle
     - 0.123
     - 16.50
     - 16.62
     - 0.071% (0.50 mV)
     - 0.070% (0.49 mV)
   * - quarter
     - 0.614
     - 17.06
     - 17.68
     - 0.107% (0.75 mV)
     - 0.107% (0.75 mV)
   * - peak
     - 3.388
     - 21.83
     - 25.22
     - 0.258% (1.81 mV)
     - 0.259% (1.81 mV)


.. list-table:: Top (route-13, the four banks at their own runs' power; limit 2.0% at peak)
   :header-rows: 1
   :widths: 12 20 15 15 19 19

   * - Workload
     - Top's own cells and stream SRAMs (mW)
     - Four banks (mW)
     - Total (mW)
     - VDD drop
     - VSS drop
   * - idle
     - 6.85
     - 66.49
     - 73.34
     - 1.291% (9.04 mV)
     - 1.309% (9.16 mV)
   * - quarter
     - 3.97
     - 70.72
     - 74.68
     - 1.369% (9.58 mV)
     - 1.294% (9.06 mV)
   * - peak
     - 16.85
     - 100.88
     - 117.73
     - 1.972% (13.8 mV)
     - 1.792% (12.5 mV)


The top's own figure at quarter load is below its idle figure. Sign-off's
macro power less the four banks' is 6.0 mW at idle and 5.9 mW at peak, the
two stream SRAMs at their estimates, but 1.2 mW at quarter load. The cause
was not read, so the top's quarter-load row is the least certain. The worst
drop at idle and quarter load on VSS lies at the ``clk`` port's buffer
(``wire6264``) in the spine.

The SRAM column of the bank is four tag macros at 4.0 mW and the PLRU macro at
the larger of 0.5 mW and its Liberty power. The
worst drop of the bank lies at the PLRU macro at quarter load and peak and at
the tag macros at idle, and at the top at the
M6 supply pins of ``u_bank1`` (VDD) and ``u_bank0`` (VSS), the north banks
farthest from the bumps.

The full-block drop is the bank's drop plus the top's, taken at peak power and
scaled by 1.25:

.. list-table::
   :header-rows: 1
   :widths: 10 16 16 16 26 16

   * - Rail
     - Bank at peak
     - Top at peak
     - Sum at peak
     - At 1.25 times peak
     - Limit
   * - VDD
     - 0.258%
     - 1.972%
     - 2.230%
     - 2.79% (19.5 mV)
     - 3%
   * - VSS
     - 0.259%
     - 1.792%
     - 2.051%
     - 2.56% (17.9 mV)
     - 3%


Both rails are within the 3% limit and within each level's share (route-13;
VDD by 0.21 points). These are estimates, for the reasons above.


Hand-off views
==============

``make views`` builds the views of both levels from the routed databases
(``make bank-views`` and ``make top-views`` one level each). The bank's views are
those that the top was built with. Each Liberty file is written in a session
of its own, with only its corner's libraries loaded, from the constraints
without the driving cell on the inputs, so that the timer does not count the
driver twice. Each corner's SPEF is the extraction that its Liberty was
written on. ASAP7 ships one extraction rule set, so the three SPEF files of a
level hold the same parasitics.

.. list-table::
   :header-rows: 1
   :widths: 26 8 12 38 16

   * - File (under ``build/LEVEL/views/``)
     - Level
     - Corner or mode
     - Use
     - Target
   * - ``rce_top.gds``
     - top
     - 
     - routed layout with the banks merged in, for the chip's GDS and DRC
     - ``top-views``
   * - ``rce_top.lef``
     - top
     - 
     - abstract for chip floorplanning and routing: pins, supply pins on M9, obstructions
     - ``top-views``
   * - ``rce_top_ss.lib``, ``rce_top_tt.lib``, ``rce_top_ff.lib``
     - top
     - SS, TT, FF
     - timing model for chip timing and clock tree
     - ``top-views``
   * - ``rce_top_ss.spef``, ``rce_top_tt.spef``, ``rce_top_ff.spef``
     - top
     - SS, TT, FF
     - parasitics of the top's nets, for flat chip timing with ``rce_top.v``
     - ``top-views``
   * - ``rce_top.v``
     - top
     - 
     - final netlist without supply pins, banks as instances of ``rce_bank``
     - ``top-views``
   * - ``rce_top_power.v``
     - top
     - 
     - the same with VDD and VSS on every cell, macro and bank, for power-aware simulation and supply connectivity
     - ``top-views``
   * - ``rce_top_func.sdc``, ``rce_top_shift.sdc``, ``rce_top_mbist.sdc``
     - top
     - func, shift, mbist
     - the block's constraints as the timer read them on the built tree, for flat timing
     - ``top-views``
   * - ``rce_bank.gds``
     - bank
     - 
     - routed bank, already merged into ``rce_top.gds``
     - ``bank-views``
   * - ``rce_bank.lef``
     - bank
     - 
     - hard-macro abstract that the top is built with
     - ``bank-views``
   * - ``rce_bank_ss.lib``, ``rce_bank_tt.lib``, ``rce_bank_ff.lib``
     - bank
     - SS, TT, FF
     - timing model that the top is timed with
     - ``bank-views``
   * - ``rce_bank_ss.spef``, ``rce_bank_tt.spef``, ``rce_bank_ff.spef``
     - bank
     - SS, TT, FF
     - parasitics of one bank, read once for each of the four instances in flat timing
     - ``bank-views``
   * - ``rce_bank.v``, ``rce_bank_power.v``
     - bank
     - 
     - final netlist of the bank without and with supply pins
     - ``bank-views``
   * - ``rce_bank_func.sdc``, ``rce_bank_shift.sdc``, ``rce_bank_mbist.sdc``
     - bank
     - func, shift, mbist
     - the bank's constraints as the timer read them on the built tree
     - ``bank-views``


The netlists leave out the filler and tap cells, which carry no logic. Flat
timing of the chip reads ``rce_top.v`` and ``rce_bank.v``, links ``rce_top``, and
reads each level's SPEF, the bank's once for each instance with ``-path``.

The delay arcs of a Liberty model (clock-to-output and the clock tree path)
are nominal, and the level above derates them by its own 5%. Its setup and
hold arcs carry the level's own derates, because the level above never
derates a check arc. ``write_timing_model`` leaves the derates out of every
arc, so ``flow/abstract.tcl`` times each check arc again with them and writes
that figure into the model. A derate on check arcs at the level above could
not do the same, because it would scale the whole arc, while the data path
inside must grow and the clock latency inside must shrink.

Every Liberty file is checked against the routed database of its corner by
``flow/liberty_routed.tcl`` and ``flow/check_liberty.tcl`` (targets
``build/LEVEL/liberty_check/check_CORNER.log``, part of ``make views``). The
check times a few ports of each level in the routed database with the level's
own constraints and derates, every input launched at 0 ps, every output at
5 fF and no uncertainty, and times the same ports through the Liberty model
with the same 5% derates that the level above applies. It fails when a
clock-to-output, setup or hold figure differs by more than 5 ps. The bank's
models of route-13 pass at every corner. The top's models of route-13 fail on
one arc of 18 at each corner (see `Known limits`_), so ``make views`` ends in
an error after writing the views.
``make check-liberty-bad`` reads the fast model against the slow routed timing,
as a model written in a session with several corners would be, and must fail
with every clock-to-output over 100 ps short.


Known limits
============

* The block is not signed off. On route-13 the bank signs off (SIGNOFF
  PASS) and the top's sign-off is open on one setup path: -6.9 ps at SS from
  ``u_bank1``'s ``resp_valid`` into ``resp_data[29]_reg``, which crosses the
  block from the north-east bank to the response output registers. Flat
  timing reads the same path at -12.0 ps, and the flat clock skew on
  ``clk`` at 112.9 ps at SS against 100 ps. Hold, port skew, IR and the
  power ratios pass. The README lists each with its run.
* The top's Liberty models pass their check on 17 of 18 arcs at SS, TT and
  FF; ``ahb_hrdata[0]``'s clock-to-output is 10.8 to 11.4 ps shorter in the
  model than on the routed top. The ``clk`` pin's maximum clock tree path
  comes out below its minimum (see `Clock pin latency`_). Neither cause was
  read.
* The model writer keeps hold arcs for checks that the constraints make
  false (``scan_en``, ``test_mode`` and ``scan_in[19]`` into ``hclk``
  registers, whose crossing hold is false); with no timed path in the block
  they keep the writer's own figures, and ``flow/abstract.tcl`` lists them
  in its log.
* A model holds one clock-to-output table for each output edge, taken from
  the late analysis. The level above takes 95% of it as the earliest arrival,
  but the routed bank's early analysis, with its smaller pin capacitances and
  slews, launches earlier still: by 4.8 to 10.7 ps at FF
  and up to 24.3 ps at SS (``resp_data[0]``), measured on route-11. Hold at
  the top on paths from the bank's outputs is therefore optimistic by that
  much when timed through the model. Flat timing (``checks/flat_timing.sh``)
  does not have this error, and the Liberty check compares only the latest
  clock-to-output.
* The top's abstract LEF (``write_abstract_lef -bloat_occupied_layers``) has
  the 20 M9 strap pairs as its VDD and VSS pins, but no M8 strap at all, and
  one obstruction over the whole block on every layer from M1 to M9, the M9
  pins included. A chip router that honours it cannot reach the M9 pins, and
  the chip cannot see where the M8 straps run. The fix we propose is to keep
  the whole-block obstructions on M1 to M7, where the top routes, and to write
  M8 and M9 from the database's supply wires instead: the M9 straps as pins
  with no obstruction around them, and the M8 straps as pins of their net or as
  obstructions of their own shape. ``write_abstract_lef`` without
  ``-bloat_occupied_layers`` does give the M8 and M9 shapes (75 and 20 merged
  obstructions), but also every shape on M1 to M7 and on the threshold-voltage
  layers (2.4 MB against 74 KB), so the M8 and M9 part has to be written by a
  short script of our own in ``flow/abstract.tcl``. This is not done yet.

* The SRAM models are typical-only, so SRAM timing at SS and FF and all SRAM
  power are estimates. The IR figures count every SRAM at its estimate in every
  workload.
* The peak figures above come from the bench's fixed peak pattern, which
  keeps every bank's root gate open in 998 to 1,000 of every 1,000 measured
  cycles. Where a macro's Liberty power at that activity is above its
  estimate, sign-off counts the Liberty figure (the bank's macros come to
  21.83 mW at peak against 16.5 mW of estimates), so the peak figures are
  the larger of the two.
* The SPEF files of the three corners of a level are one extraction, because
  the kit has one rule set.
