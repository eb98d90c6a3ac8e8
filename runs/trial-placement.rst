========================================
Trial placement of the bank and the top
========================================

Run trial-2, at commit d4f8881, with ``make bank-place bank-abstract top-place``
at 4 threads.

The bank synthesized to 9,736 cells (3,151 flops) at ``PFT_ENTRIES`` = 48,
against the plan's estimate of 22,000. The plan's core of 132 by 132 um was
derived from 3,000 um2 of cells, which is close to what we got in area, but
the placed bank only needs 1,969 um2 of standard cells. We therefore sized the
core from the synthesized area instead, so that the routed bank lands at the
specification's 56%::

   (5,706 um2 macros + 53 um2 taps + 1,961 um2 x 1.16) / 0.56 = 14,390 um2

which gives a core of 120 by 120 um and a die of 122.184 by 122.04 um. The
factor 1.16 is the growth expected from the clock tree and repair. Scan flops are
already in the placed netlist.

From the floorplan check (``make check-bank``, ``make check-top``)::

   PASS utilization: cells 1969 um2, taps 53 um2, macros 5706 um2, core 14391 um2: placed 53.7%, routed 55.9% projected, target 56.0%
   PASS vt_mix: SLVT 12.9% of 10377 cells (at most 25%)
   PASS bank/tag_orient: orientations MY R0 MY R0, planned MY R0 MY R0 (pins face the datapath columns)
   PASS bank/tag_columns: datapath columns 26.53 and 26.61 um, macros 1 and 2 0.00 um apart
   PASS top/channels: channels 8.088 and 8.088 um (at most 10)
   PASS top/spine: spine 75.06 um (about 75)

From the placement logs::

   rce_bank place: setup WNS 0.028 ns, TNS 0.000 ns, hold WNS 0.009 ns, 0 slew and 0 capacitance violations
   rce_top  place: setup WNS 0.009 ns, TNS 0.000 ns, hold WNS 0.012 ns, 4 slew and 0 capacitance violations

Both levels meet the trial target of a placed worst setup slack no worse than
-0.055 ns. The bank's worst internal path runs from the B2 read register through
the 8-way compare into the B4 entry register (about +148 ps, 15 to 20 cells).
Its outputs are the worst overall at +54 ps, inside the 200 ps launch allowance
of the partition budget. At the top, the worst path was the stream detector's
stage-1 to stage-2 candidate logic, at -3 ps in trial-1 and +9 ps in trial-2.
No RTL change was needed for timing.

Faults found on the way:

* The floorplan check failed on its first run because the buffers added during
  placement had no supply connection. ``place.tcl`` now runs the global supply
  connection at its end.
* ``scan_en`` drives all 3,151 flops of the bank. Held by case analysis in the
  implementation SDC it was left unbuffered, with a 16 ns slew, and at the top it
  failed by 128 ps at the functional period. The implementation flow now leaves
  the test controls free with a multicycle path of 9, so they get a buffer tree.
  The sign-off modes still hold them by case analysis.

Still open after this run:

* The four slew violations at the top are the constant ``scan_out[15:12]`` nets,
  which cross the north-east bank to the north pins. Stitching will reroute them.
* Clocks are ideal, no hold repair has been done, and there is no global route,
  so the spine check against overflow (plan review R11) is not done yet.
* The top is timed against a model of the placed bank, so its figures are
  estimates.

.. image:: rce_bank_place.png
.. image:: rce_top_place.png
