=========================================
The bank's post-route stage on kept wires
=========================================

The bank's post-route stage (``flow/eco_hold.tcl``) repairs setup, slew and
hold on the extracted routed bank and then used to route every signal net
again, which took 2 h 24 min on the rebuilt bank for a single buffer. It now
removes only the wires of the nets that the repair touched and routes those
around the kept wires of the rest. Each route runs in a session of its own
(``flow/eco_hold_route.tcl``). A route that stops, or that ends with markers,
is tried again with the nets that the router names torn up as well, in up to
three tries, and after that every signal net is routed again as before, so
the stage never ends with markers or open nets.

All runs below are on one routed bank, built by ``make`` from 3f814a3 at 6
threads (its ``5_2_route.odb`` has a SHA-256 beginning ``7bc83b1aff01``) and
copied with its stamps into a scratch build. The stage ran at 4 threads with
``ECO_HOLD_MARGIN=15``, so that hold was repaired to 15 ps instead of 10 ps
and the repair had work to do. The machine was shared with three other
OpenROAD jobs throughout (load 11 to 14 on 15 cores), so wall times are
upper bounds.

The repair
==========

Before repair the bank read::

   5_3_eco_before_repair: setup WNS 0.008 ns, TNS 0.000 ns, hold ss 0.018 ns, hold ff 0.004 ns,
   1 slew and 0 capacitance violations, cell area 2340 um2, utilization 56.3%

With the 15 ps margin 642 endpoints were under it at FF (71 under 10 ps, 2,154
under 20 ps). The repair put a BUFx4 on the slew pin's net and 628 BUFx2
hold buffers in (its summary line counts 612), and no cell already placed
moved or changed its master: 629 new cells and 1,244 changed nets, 615 of
which had wires. Extraction, repair and legalization
took 1 min 05 s. Extraction now runs in a session of its own
(``flow/extract.tcl``), because it drops the router's patches from the
database that it reads, and the kept wires must keep them.

Kept wires in the router's incremental mode
===========================================

The first form of the new stage left the kept wires as they were. The router
then keeps every net that still has a wire through its first three
iterations and repairs markers as usual from the fourth on. The first try
stopped in its first iteration after 10.3 min::

   [ERROR DRT-1231] Pin u_pft.entry_check\[1024\]_reg/SE does not have access point

The pin's net (``net3188``, a branch of the scan enable with 58 SE pins) lost its wire, and
the second try routed clean::

   [INFO DRT-0199]   Number of violations = 1455.
   [INFO DRT-0199]   Number of violations = 763.
   [INFO DRT-0199]   Number of violations = 743.
   [INFO DRT-0199]   Number of violations = 22.
   [INFO DRT-0199]   Number of violations = 0.
   5_3_eco: setup WNS 0.008 ns, TNS 0.000 ns, hold ss 0.035 ns, hold ff 0.014 ns,
   0 slew and 0 capacitance violations, cell area 2386 um2, utilization 56.6%

The second and third iterations could not touch the 244 M1 and 426 M2
spacing markers between the new cells and the kept wires, as on the earlier
trial (``runs/eighth-routing.rst``), and the fourth cleared them. The route
routed 1,245 nets, yet each of its first iterations took 15 to 20 min, as
long as an iteration of the full route below: in this mode the router
still reads every kept net of a region into that region's work. With the
stopped first try the route took 80 min. Its database was lost: the stage
script was edited during the run, and since a session reads its script as it
goes, the session failed after the report above and the stage went on to a
full route, which was stopped.

Kept wires held as special wiring
=================================

Each route now makes every kept net special for the duration of the route:
its wire is detached, its shapes (segments with their extensions, vias and
patches, decoded from the wire) are copied as special boxes, its guides and
the access points that the database kept for its pins are cleared, and the
router reads the boxes as fixed metal. After the route the boxes go, the
wire is attached again and the guides are put back. The router therefore
routes only the nets without wires and reads no kept net as its own work.

Two traps had to be found on a small design from the flow's examples first.
A special box of shape type NONE is read by the router as a path extended by
half its width at both ends, so the kept wires looked longer than they are.
New wires were then routed to a corner beside a real wire end: the router's
own checker, run on the result afterwards, found 14 corner-spacing markers
that the route had not. With another shape type (COREWIRE) the box is read
as it is, and the checker found only a marker that the original route
already had. Second, the router's access points stored from the first route
stopped it when it wrote its own (DRT-0300) unless those of the special
nets' pins were cleared.

A kept net with metal on M1 or M2 (or a V1 via) over a new cell, its
outline grown by 0.1 um, loses its wire as well, since those are the wires
that the new cells' pins cannot get past. On the bank that was 1,544 nets,
so 2,788 nets were routed and 12,335 held. The first try routed clean::

   eco_hold_route: try 1, 12335 kept nets held as special wiring, 1544 more wires removed beside the listed cells
   eco_hold_route: try 1, 0 listed wires removed, 2788 signal nets to route
   [INFO DRT-0199]   Number of violations = 3059.     (0th iteration, 4 min 31 s)
   [INFO DRT-0199]   Number of violations = 572.
   [INFO DRT-0199]   Number of violations = 326.
   [INFO DRT-0199]   Number of violations = 21.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   eco_hold_route: try 1, 0 markers, 0 nets without wires, 0 antenna nets
   5_3_eco: setup WNS 0.007 ns, TNS 0.000 ns, hold ss 0.031 ns, hold ff 0.011 ns,
   0 slew and 0 capacitance violations, cell area 2386 um2, utilization 56.6%

The detailed route took 15 min 00 s (pin access 1 min 30 s), the try 17.4
min and the whole stage 18.6 min. The first form of this rule also removed
the wires of kept nets with V2 or M3 metal over a new cell: 2,076 nets, 3,320
routed, clean in one try after 3,615, 671, 543, 21, 6, 6 and 0 markers (19
min 30 s of routing, 22.5 min for the stage), but hold at FF came out at
+9 ps and two pins at 320.28 and 320.27 ps, just over the slew limit, on
rerouted nets.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Every net routed again
     - Incremental mode, kept wires
     - Kept wires as special wiring
   * - New cells
     - 628 hold buffers and 1 drive buffer in every column
     -
     -
   * - Nets routed
     - 15,123
     - 1,245 (second try)
     - 2,788
   * - Router iterations, markers after each
     - 5,491, 1,042, 676, 28, 11, 11, 0
     - 1,455, 763, 743, 22, 0 (after a try stopped by DRT-1231)
     - 3,059, 572, 326, 21, 1, 1, 0
   * - Tries
     - 1
     - 2
     - 1
   * - Wall time of the detailed route at 4 threads
     - 130.5 min
     - about 80 min in all, of which 10.3 min in the stopped try
     - 15.0 min
   * - Wall time of the stage
     - 134 min
     - about 82 min
     - 18.6 min
   * - Setup at SS
     - +9 ps
     - +8 ps
     - +7 ps
   * - Hold at SS / FF
     - +34 / +12 ps
     - +35 / +14 ps
     - +31 / +11 ps
   * - Slew pins over 320 ps
     - 0
     - 0
     - 0
   * - Antenna nets (``check_antennas``)
     - 0
     - 0
     - 0
   * - Markers of the router's checker on the result (the routed bank: 189)
     - 236 (6 min width)
     - not run (database lost)
     - 209 (no min width)

Hold at FF comes out 3 to 4 ps under the 15 ps margin in every form, since
the repair timed its new nets on placement estimates.

The router's checker (``drt::check_drc_cmd`` on the whole bank) finds 189
markers on the routed bank that the router itself left clean, mostly
end-of-line keep-outs on a single net. It finds 209 on the stage's result
and 236 on the result of the full route, made by the same stage with
``ECO_ROUTE_TRIES=0``, so the route on kept wires leaves nothing of a kind
that the full route does not. Compared opcode by opcode with the routed bank,
the wires of all 12,335 held nets are unchanged (12,505 nets in all, the
rest rerouted nets that came back the same).

The full route was run for this comparison only. It took 134 min at 4
threads, against 2 h 24 min at 6 threads for the single buffer of the
rebuilt bank (``runs/eighth-routing.rst``).

What failed or went unchecked
=============================

* Sign-off (DRC, LVS and the rest) was not run on any of these results, and
  the final, GDS and views stages were not run after them. The checker's
  markers are not judged against the sign-off deck.
* The stage ran directly (``LEVEL=rce_bank THREADS=4 CORNERS="SS FF"
  ECO_HOLD_MARGIN=15 openroad ... flow/eco_hold.tcl``), not by ``make
  bank-eco``: the copied stamps name 6 threads, and the detailed-route stamp
  computed at 6 threads matches the copy, so ``make bank-eco
  BANK_THREADS=6`` would rerun only this stage.
* The retry path ran on the bank only in the incremental-mode form, where
  the DRT-1231 pin's net was torn up and the second try routed clean. With
  special wiring it ran only on the small example design, with the tries cut
  short after two iterations so that markers were left: the first try named
  10 nets, 7 of them held, which the second try tore up (355 held instead of
  362), and after the second the full route followed and ended clean. A
  DRT-1231 stop with special wiring has not been seen.
* The stage's log prints the summary lines of each try, and a try that fails
  for a script error is treated like one that names no net: the full route
  follows.
* The top's post-route stage (``flow/eco.sh``) still routed every signal
  net. Since 4aa43c1 it routes only the changed nets with the same tries
  (``flow/eco_tries.tcl``), and it has not yet run on the top.
