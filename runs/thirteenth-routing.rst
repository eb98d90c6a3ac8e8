======================================================================
Route-14: the register slave's reset mends, laid out at both levels
======================================================================

Route-14 builds both levels again from an empty build folder on a new
machine of the same kind, after three faults of the AHB-Lite slave were
mended in the RTL (8416692) and the top's constraints were changed for
``hresetn`` and the ``hclk`` chain's scan ports (855fdb0):

* ``hresetn`` passes through one ``hclk`` register (``u_ahb_reset_reg``),
  so an access in the first ``hclk`` cycle after its release is served. It
  is timed as an AHB input (1,250 ps), with no maximum delay and no hold
  false path.
* The status synchronizer on the ``hclk`` side is no longer reset by
  ``hresetn``.
* The counter snapshot is held through a core reset and the initialization,
  and takes the cleared counters when the initialization ends.
* ``scan_in[19]`` and ``scan_out[19]`` are timed against ``hclk`` with the
  test budget (444 ps), so the hold of the ``hclk`` chain's ends is checked
  in every mode.

The bench's resets and ahb runs have a case for each RTL fault, and each
failed before the mend (ebd286b). The top's post-route stage repeats its
setup repair without buffering after RSZ-0074 (4d7f05a).

Bank
====

``make bank-views BANK_THREADS=8``, started at 0733656 and finished on the
RTL of 8416692 (synthesis ran again and wrote the same netlist, so no later
stage ran again): 1 h 23 min. Detailed route took 1 h 10 min with the
violation counts of route-13 (6,051, 1,138, 1,025, 68, 22, 0), and the
post-route stage repaired the same path as route-13::

   eco_hold: worst setup slack -5.3 ps, hold 3.9 ps, 4 slew and 0 capacitance violations
   eco_hold: 49 new, moved or resized cells, 109 changed nets, 75 of them with wires removed
   5_3_eco: setup WNS 0.006 ns, TNS 0.000 ns, hold ss 0.029 ns, hold ff 0.009 ns

The bank is route-13's again, which shows that the build repeats at a
pinned thread count. ``signoff run signoff/rce_bank.toml --record -j 4``
(91448b9)::

   SIGNOFF PASS rce_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +5.6 ps at SS, hold +8.8 ps at FF, 25.22 mW at the peak workload,
and runs/signoff.csv did not change. The bank's Liberty check passes at SS,
TT and FF (13 arcs a corner within 5 ps).

Top
===

``make top-views BANK_THREADS=8 TOP_THREADS=10`` at 91448b9 (its flow
inputs are those of 4d7f05a).

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS
     - Hold (SS / FF)
     - Note
   * - tree
     - +2 ps
     - +7 / +4 ps
     - 2,366 hold buffers (route-13 1,305)
   * - global route
     - +6 ps (-57 ps before repair)
     - +17 / +4 ps
     - no overflow
   * - detailed route
     - -33.9 ps
     - -16.5 ps
     - 1 h 02 min, 19 slew misses
   * - post-route round 1
     - -19.3 ps after its route
     - +7.3 ps
     - 1,605 cells, 3,172 changed nets, repaired to +10.0 ps on its estimate
   * - post-route round 2
     - -17.9 ps after its route
     - +7.2 ps
     - 102 cells, 201 nets, repaired to +10.3 ps on its estimate
   * - post-route round 3
     - +3.5 ps after a full route
     - +27 / +7 ps
     - 81 cells, 179 nets, repaired to +27.6 ps on its estimate; 2 slew misses

Each round's route took back 28 to 29 ps of the setup that its repair read
on the placement estimate of the changed nets, as on route-13 (30 and 17
ps). After round 1 the worst paths were no longer the response path of
route-13 but ``u_stream.stage2_valid_reg`` into the stream's row buffers
(-19.3 ps). The third round's setup repair did not stop on RSZ-0074 this
time, so the fallback of 4d7f05a was not exercised. Its route of the
changed nets left 2 markers in each of its two tries, and the stage then
routed every signal net again.

The full route of round 3 took 1 h 12 min (14,838 violations down to 0
over 25 iterations, a tail of 3 for 18 of them), so the stage took 1 h 40
min in all and the top 3 h 48 min with its views. Final stage and views
followed without change. The top's Liberty check now passes at SS, TT and
FF (18 arcs a corner within 5 ps; route-13 failed on ``ahb_hrdata[0]``).

``signoff run signoff/rce_top.toml --record -j 8`` (91448b9)::

   FAIL  electrical   16 of 19 items passed
         fail slew/func/SS: 2 pins over; worst place5466/A 0.3582 ns (at most 0.32), place5724/A 0.3225 ns (at most 0.32)
   FAIL  slack        54 of 55 items passed
         fail pending/setup/*: nothing fails under the pending row rce_top:slack:setup/*: remove the row
   PASS  crossings    11 of 11 items passed
   PASS  clocks       24 of 24 items passed
   PASS  sdc          30 of 30 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF FAIL rce_top (not signed off): 27 passed; failed: slack, electrical

Setup +3.5 ps at SS and hold +6.7 ps at FF in every mode, 117.83 mW at
peak, die 81,824 um2. The crossings pass without entries for ``hresetn``
and for ``scan_out``, which are no longer crossings. Route-13's setup row
was taken out of signoff/pending and the slew misses put in its place; the
run was not repeated with that file, so the verdict it would give (open on
electrical) was not seen. The two slew misses come from the full route of
round 3, which no later round repaired; the mend is a slew repair after the
stage's full route.

Own checks on route-14 (``checks/flat_timing.sh`` and
``checks/scan_shift.sh`` at 3a4f10f; the other own checks were not run on
this layout)::

   TIMING SS func 3.5 23.0
   SKEW SS func clk 21323 102.0
   SKEW SS func hclk 108 91.0
   TIMING SS shift 4206.5 27.8
   SKEW SS shift clk 21323 102.0
   NOTE shift: 1270 flops timed at D with scan_en held at 1, 21414 with it free
   TIMING FF func 268.5 1.9
   TIMING FF shift 4881.8 5.2
   SKEW FF func clk 21323 75.4
   CHECK flat_timing FAIL setup=3.5ps,hold=1.9ps,skew=102.0ps setup>=0ps,hold>=0ps,skew<=100ps

Flat timing fails only on ``clk`` skew, 102.0 ps at SS against 100 ps
(route-13: 112.9 ps), in functional and shift mode alike; ``hclk`` reads 91.0
ps. Scan shift passes on route-14: ``CHECK scan_shift PASS 20 20``.

With ``scan_en`` held, flat shift timing reached 1,270 of 21,414 flops; with
it freed, all of them.
