===================================
Hand-off views against their layout
===================================

``make views`` now writes each level's SPEF for every corner, a netlist with
supply pins beside the one without, and checks every Liberty model against
the routed database of its corner (``flow/liberty_routed.tcl`` in OpenROAD,
``flow/check_liberty.tcl`` in OpenSTA). The views were built and checked in a
scratch build on copies of the routed databases of route-7 and the rebuilt
bank (scripts of 12cef62, 2 threads). The top's views came out
as those of route-7's own build: the three Liberty files equal them but for
their date, and the LEF and the netlist byte for byte.

Liberty check
=============

The routed session reads the level's constraints as ``flow/abstract.tcl``
does, launches every input at 0 ps, loads every output with 5 fF and takes the
uncertainty out. The model session links the Liberty cell in a wrapper with the
same clocks, launch and loads, and the same 5% derates that the level above
applies. The check fails at every corner at both levels::

   FAIL liberty/SS/resp_valid: clock-to-output 517.3 ps in rce_bank_ss.lib, 502.7 ps routed, off by +14.6 ps
   FAIL liberty/SS/req_valid: setup 383.2 ps in rce_bank_ss.lib, 435.6 ps routed, off by -52.4 ps
   CHECK liberty_ss FAIL 9 of 9 arcs off by more than 5.0 ps
   FAIL liberty/SS/fread_valid: clock-to-output 848.2 ps in rce_top_ss.lib, 824.8 ps routed, off by +23.4 ps
   FAIL liberty/SS/resp_ready: setup 70.6 ps in rce_top_ss.lib, 119.0 ps routed, off by -48.4 ps
   CHECK liberty_ss FAIL 12 of 12 arcs off by more than 5.0 ps

.. list-table::
   :header-rows: 1

   * - Level
     - Corner
     - Clock-to-output, model less routed
     - Setup, model less routed
   * - bank
     - SS
     - +11.5 to +14.7 ps
     - -12.3 to -52.4 ps
   * - bank
     - TT
     - +7.8 to +9.6 ps
     - -8.5 to -37.6 ps
   * - bank
     - FF
     - +5.3 to +6.8 ps
     - -6.4 to -29.6 ps
   * - top
     - SS
     - +12.6 to +23.4 ps
     - -21.1 to -48.4 ps
   * - top
     - TT
     - +8.8 to +18.6 ps
     - -15.1 to -30.6 ps
   * - top
     - FF
     - +6.1 to +13.3 ps
     - -11.7 to -24.1 ps


Two causes were found on the bank at SS. With the derates taken out of the
routed session, every setup figure equals the model's within 0.1 ps
(``req_valid`` 383.2 ps), so ``write_timing_model`` writes the check arcs
without the constraints' derates, and the level above does not derate check
arcs. The routed clock-to-output at 10 fF without derates equals the model's
at 5 fF within 1 ps (``resp_valid`` 491.9 against 492.7 ps), so the model
counts the constraints' 5 fF output load a second time; the top's
``fread_valid``, loaded with 10 fF, is off by the most. Setting the outputs'
load to 0 just after the SPEF is read in ``flow/abstract.tcl`` gave a bank
model whose five clock-to-output arcs are within 1 ps::

   PASS liberty/SS/resp_valid: clock-to-output 502.4 ps in rce_bank_ss.lib, 502.7 ps routed, off by -0.3 ps
   CHECK liberty_ss FAIL 4 of 9 arcs off by more than 5.0 ps

Setting the load after the latency had been measured changed nothing, because
the timer kept its earlier arrivals. This fix is not committed: it changes the
bank's timing views, on which the top's floorplan stamp depends, so it waits
for the next build of the top. The derates have no fix in the model.

The bad case ``tests/cases/liberty_wrong_corner.tcl`` reads the FF model
against the SS routed timing; ``make check-liberty-bad`` passes, with every
clock-to-output over 200 ps short (``resp_valid`` -212.5 ps).

Top LEF
=======

``write_abstract_lef -bloat_occupied_layers`` on route-7 gives VDD and VSS
pins of 20 M9 straps each and one obstruction over the whole block on every
layer from M1 to M9 and on the six threshold-voltage layers. No M8 strap is in
the view. Without ``-bloat_occupied_layers`` the command writes 75 merged
shapes on M8 and 20 on M9 as obstructions, but also every shape on the lower
layers (2.4 MB against 74 KB). Neither is the view the chip needs, and the
proposed fix is given in the integration notes, section Known limits.

Not checked
===========

Hold arcs were not compared. The SDC and netlist views were compared with the
earlier ones only by size and, for the bank, by content (equal). The netlists
with supply pins were only read for their VDD and VSS connections on cells,
macros and banks.

Check arcs with the derates
===========================

On the route-11 bank, with the outputs unloaded before the model is written
(70f6244), the five clock-to-output arcs passed within 0.9 ps at every corner,
but all four setup arcs failed at SS, TT and FF::

   FAIL liberty/SS/req_valid: setup 418.3 ps in rce_bank_ss.lib, 471.0 ps routed, off by -52.6 ps
   CHECK liberty_ss FAIL 4 of 9 arcs off by more than 5.0 ps

We timed each failing arc in the routed session again with every derate set
to 1. That gave the model's figure within 0.05 ps at all three corners, and
each difference is exactly 5% of the nominal data path plus 5% of the nominal
clock latency at the capturing register, as in this breakdown at SS:

.. list-table::
   :header-rows: 1

   * - Input
     - Capturing pin
     - Data path
     - Clock latency
     - 5% of both
     - Model less routed
   * - ``req_valid``
     - ``addr[6]_reg/D``
     - 724.9 ps
     - 327.6 ps
     - 52.6 ps
     - -52.6 ps
   * - ``req_data[0]``
     - ``addr[7]_reg/D``
     - 375.6 ps
     - 327.7 ps
     - 35.2 ps
     - -35.2 ps
   * - ``bist_valid``
     - ``u_root_gate.u_icg/ENA``
     - 209.9 ps
     - 43.4 ps
     - 12.7 ps
     - -12.7 ps
   * - ``rst_n``
     - ``g_tag[1].u_ram.u_sram/ce_in``
     - 349.2 ps
     - 313.1 ps
     - 33.1 ps
     - -33.1 ps

``write_timing_model`` sets the constraints' derates aside, together with the
port delays, while it times the block, so every arc of the model is nominal.
The top's constraints derate every cell by 5% with ``-cell_delay``, the bank's
model instances included, and set no ``-cell_check`` derate. The model's
clock-to-output and clock tree arcs are therefore derated at the top exactly
as the routed bank is, while its setup and hold arcs are used as written.
Comparing both sides without derates would pass the check and leave the top
timing the bank's inputs optimistic, by up to 60.5 ps on setup and 29.6 ps on
hold at SS over all 103 inputs. A ``-cell_check`` derate at
the top cannot stand in either, because it scales the whole arc: 1.05 times
418.3 ps is 439.2 ps for ``req_valid``, against 471.0 ps routed. So the model
carries the derates on its check arcs. After ``write_timing_model``,
``flow/abstract.tcl`` times every setup and hold arc again with the
derates, with CRPR off so that the worst slack from a port is also its largest
margin, and writes that figure into the Liberty file. On the bank it replaces
412 figures a corner (103 inputs, setup and hold, rise and fall). Nothing else
in the Liberty files changed, and the LEF and the register latencies came out
as before. The check now compares hold too, with the routed side derated and
no hold uncertainty.

.. list-table:: Model less routed, before and after (route-11 bank)
   :header-rows: 1

   * - Arc
     - SS
     - TT
     - FF
   * - ``req_valid`` setup
     - -52.6 / 0.0 ps
     - -37.7 / 0.0 ps
     - -29.6 / 0.0 ps
   * - ``req_data[0]`` setup
     - -35.2 / 0.0 ps
     - -24.8 / 0.0 ps
     - -19.0 / 0.0 ps
   * - ``bist_valid`` setup
     - -12.7 / 0.0 ps
     - -8.8 / 0.0 ps
     - -6.6 / 0.0 ps
   * - ``rst_n`` setup
     - -33.1 / 0.0 ps
     - -24.4 / 0.0 ps
     - -19.4 / 0.0 ps
   * - ``req_valid`` hold
     - -27.2 / 0.0 ps
     - -19.5 / 0.0 ps
     - -15.2 / 0.0 ps
   * - ``req_data[0]`` hold
     - -24.8 / 0.0 ps
     - -18.1 / 0.0 ps
     - -13.8 / 0.0 ps
   * - ``bist_valid`` hold
     - -24.3 / 0.0 ps
     - -17.4 / 0.0 ps
     - -13.5 / 0.0 ps
   * - ``rst_n`` hold
     - -27.4 / 0.0 ps
     - -20.4 / 0.0 ps
     - -15.8 / 0.0 ps
   * - clock-to-output, five outputs
     - -0.9 to -0.3 ps
     - -0.9 to -0.3 ps
     - -0.8 to -0.3 ps


::

   PASS liberty/SS/req_valid: setup 471.0 ps in rce_bank_ss.lib, 471.0 ps routed, off by -0.0 ps
   PASS liberty/SS/rst_n: hold 189.9 ps in rce_bank_ss.lib, 189.9 ps routed, off by +0.0 ps
   CHECK liberty_ss PASS 0 of 13 arcs off by more than 5.0 ps
   CHECK liberty_tt PASS 0 of 13 arcs off by more than 5.0 ps
   CHECK liberty_ff PASS 0 of 13 arcs off by more than 5.0 ps

The bad case still fails, on all 13 arcs (``resp_valid`` -220.2 ps).

The views are written from the constraints without ``set_driving_cell``
(``::sdc_no_driver``). A session that reads the database and the constraints
as ``flow/abstract.tcl`` does wrote back an SDC with no driving cell and no
input transition, and the ``clk`` port has a slew of 0 ps there, so no driver
delay enters the model's arcs.

The model's earliest clock-to-output is another matter, and the check does
not cover it. ``write_timing_model`` writes one table per output edge from
the late analysis, and the top takes 95% of it as the earliest arrival. The
routed bank's early analysis uses smaller pin capacitances and slews, and its
earliest arrival comes sooner:

.. list-table:: Earliest clock-to-output, model (derated by the top) less routed
   :header-rows: 1

   * - Output
     - SS
     - TT
     - FF
   * - ``resp_valid``
     - 15.9 ps
     - 10.5 ps
     - 7.0 ps
   * - ``resp_data[0]``
     - 24.3 ps
     - 16.1 ps
     - 10.7 ps
   * - ``fread_valid``
     - 16.1 ps
     - 10.3 ps
     - 6.8 ps
   * - ``req_ready``
     - 10.6 ps
     - 7.1 ps
     - 4.8 ps
   * - ``bist_ready``
     - 10.7 ps
     - 7.2 ps
     - 4.9 ps


Hold at the top on paths from these outputs is optimistic by as much when
timed through the model. This is listed in the integration notes, section
Known limits.

These runs used copies of the route-11 bank's routed database, the scripts of
this record's commit and 2 threads, with the scripts run directly rather than
through ``make``. The bank's ``views/`` copies of the Liberty files were not
refreshed. The new step of ``flow/abstract.tcl`` was not run on the top, whose
routed database was not at hand, so its path ends from ``set_max_delay``
(``rst_n``, ``mbist_en``, ``hresetn``) are untested.
