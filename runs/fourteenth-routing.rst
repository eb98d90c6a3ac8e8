======================================================================
Route-15: the top's post-route rounds after a full route, and make signoff
======================================================================

Route-15 is route-14's build (both levels from 91448b9, record
``thirteenth-routing``) with the top's post-route stage carried on from its
third round. That round's route of the changed nets left 2 markers in each
of its two tries, so it routed every signal net again (1 h 12 min), and no
round repaired after it: route-14's top failed sign-off on 2 pins over the
320 ps slew limit at SS (place5466/A 358.2 ps, place5724/A 322.5 ps). The
stage's own routed report had read the same 2 misses.

Flow changes
============

* ``flow/eco.sh`` (0122736, b65348a). Three rounds run as before. A fourth
  and a fifth follow a round whose route of the changed nets did not end
  clean, so that every signal net was routed again, and, from the third
  round on, a round whose routed figures (its own report line: setup, hold
  at SS and FF, slew and capacitance misses) miss a target. The stage fails
  if its fifth round routes every net again, if the round after a full
  route stops, or if a round's report line cannot be read. A fifth round
  that misses a target once routed is kept, and the stage says so.
* The rounds' keys hold a stamp of their own (``.eco_rounds.hash``: the
  stage's inputs less the driver ``flow/eco.sh``), so that a change to the
  driver keeps the rounds whose own inputs are unchanged.
* ``make signoff`` passes ``SIGNOFF_ARGS`` to both sign-off runs.

The driver change would have run all three rounds again. Rounds 1 to 3
were kept: the stage stamp recomputed with route-14's driver equalled the
one those rounds had recorded (a0194474...), which shows that their other
inputs are unchanged, and their keys were then set by hand to the new
rounds' stamp (53d5934b...). This is the only step of route-15 not made by
``make``; a clean build runs all five rounds itself, and since the build
repeats at a pinned thread count (route-14's bank repeated route-13's net
for net) it would give the same rounds.

Top
===

``make top-eco TOP_THREADS=10`` twice at 0122736 and b65348a (rounds 4 and
5), then ``make signoff SIGNOFF_ARGS="-j 8 --record" TOP_THREADS=10
BANK_THREADS=8`` at ead8678, which built the top's final stage and views
and ran both sign-offs and ``make checks``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - Hold (SS / FF)
     - Note
   * - post-route round 3 (route-14)
     - +4 ps after a full route
     - +27 / +7 ps
     - 2 slew misses
   * - post-route round 4
     - -6.8 ps after its route
     - +28 / +10 ps
     - 15 min; 59 cells, 114 changed nets, 383 nets routed clean in one try (10.7 min), repaired to +25.2 ps on its estimate; 0 slew misses
   * - post-route round 5
     - +9 ps after its route
     - +29 / +10 ps
     - 9 min; 7 cells, 16 changed nets, 48 nets routed clean in one try (7.2 min), repaired to +25.9 ps on its estimate; 0 slew misses

Round 4 read route-14's figures exactly (setup +3.5 ps, hold +6.7 ps, 2
slew misses) and put two buffers on the way to each of the 4 loads over
300 ps (place5466/A 142 um from ``input6``, place5724/A 132 um from
place5725, ``_36664_/A`` and place5014/A), and one beside the flop
``u_stream.stage2_forward_delta[5]_reg``. Its route took 32 ps of setup
from one path: ``u_core_reset_sync.sync_reg`` into the clock gate
``g_dispatch_gate[3].u_dispatch_gate.u_icg``, where the BUFx3 place4310
drives 34.9 fF with 81.6 ps of wire. Round 5 repaired it by sizing and two
more slew lines (``_36629_/D``, ``_37082_/D``). The final stage and views
followed; the top's Liberty models pass their check at SS, TT and FF (18
arcs a corner within 5 ps).

Sign-off
========

``make signoff SIGNOFF_ARGS="-j 8 --record" TOP_THREADS=10 BANK_THREADS=8``
at ead8678, with the committed ``signoff/pending`` (the flat-timing row
only)::

   SIGNOFF PASS rce_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  electrical   19 of 19 items passed
   PASS  slack        54 of 54 items passed
   PASS  clocks       24 of 24 items passed
   PASS  sdc          30 of 30 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   SIGNOFF PASS rce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

* Bank: setup +5.6 ps at SS, hold +8.8 ps at FF, 25.22 mW at peak, IR
  0.258% VDD and 0.259% VSS; die 14,911 um2. As route-13 and route-14.
* Top: setup +8.5 ps at SS (``u_core_reset_sync.sync_reg`` into the
  dispatch clock gate above), hold +9.6 ps at FF (``count[93]`` into
  ``count_snapshot[93]``), worst slew 294.3 ps at SS against 320, port
  skew 47.2 ps on ``clk`` and 57.6 ps on ``hclk`` at SS, clock-pin slew 47.1
  ps at TT, 117.8 mW at peak, IR 1.97% VDD and 1.79% VSS, die 81,824 um2,
  coverage 100% of lines and 99.2% of branches, mutants 26 of 30 and 18 of
  20.
* The shift mode's port entries are those of 0122736 (test ports 4.0 ns,
  functional ports and ``hresetn`` their func figures). ``sdc`` passes
  with them; it also passed at 0122736 on route-14's database
  (``signoff run --only sdc``).

A first ``make signoff`` on the same build, before ead8678, read the bank's
SIGNOFF PASS and failed the top's electrical check on the pending slew row
alone ("nothing fails under the pending row"); it was stopped, the row
taken out, and the run above started again.

Own checks
==========

``make checks`` as the last part of the same ``make signoff``::

   CHECK four_state PASS 0 0
   CHECK power FAIL idle=10.7%,quarter=40.1%,peak=24.29mW idle<=15%,quarter<=40%
   CHECK gated_flops PASS bank=99.7%,top=99.4%,design=99.5% >=90%
   CHECK macro_idle PASS 0 0
   CHECK peak_activity PASS 0 0
   CHECK vt_mix PASS bank=11.9%,top=8.3% <=25%
   CHECK utilization PASS bank=55.3%,north=8.088um,south=8.088um bank=56.0+-2.0%,channels<=10.0um
   CHECK flat_timing FAIL setup=5.6ps,hold=4.4ps,skew=104.4ps setup>=0ps,hold>=0ps,skew<=100ps
   CHECK scan_shift PASS 20 20

``make signoff`` therefore fails: both levels give SIGNOFF PASS, and two
own checks miss.

Quarter-load power
------------------

Standard cells draw 1.460 mW idle, 5.472 mW at quarter load, 13.649 mW at
full rate and 24.288 mW at peak (``checks/power.sh``, TT, extracted), so
quarter load reads 40.1% of full rate against 40% (route-13: 39.4%). Of
the top's 2.881 mW at quarter load, its clock network (tree buffers, clock
gates and the post-route clock buffers, 1,664 cells) draws 1.832 mW,
against 2.793 mW of 6.102 mW at full rate; its 4,399 hold buffers draw
0.039 mW and 0.148 mW. These group figures were read by hand with
``report_power -instances`` on the check's own waves and SPEF; they are not
part of the check. The four banks draw 2.59 mW at quarter load and 7.55 mW
at full rate, as their layout is route-13's. Route-13's top database is no
longer on this machine, so which part of the top moved by 0.7 points was
not read. The ratio has moved with each layout of the top (39.4% to 42.9%
over routes 5 to 13, ``runs.rst``).

Flat clock skew
---------------

Flat timing reads ``clk`` skew 104.4 ps at SS against 100 ps (route-14:
102.0 ps; 77.0 ps at FF; ``hclk`` 91.3 ps), setup +5.6 ps and hold +4.4 ps
at FF. The 20 latest flops (608.9 to 610.2 ps, against a median of 543.0
ps and the earliest at 505.8 ps in ``u_bank3``) are the 20 loads of
``eco_clock3``, a BUFx12 that the first post-route round put in series on
the leaf net ``clknet_4_14_0_u_stream.stage2_clk`` because a clock pin
there was over 55 ps of slew. The buffer adds its delay to those
registers only. A mend would drive such a group from the leaf net's own
driver's input, beside the leaf buffer, rather than after it; it changes
round 1, so it needs the whole post-route stage again, and it was not
made.
