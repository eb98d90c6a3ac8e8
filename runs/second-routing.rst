=====================================
The bank's second pass: skew and hold
=====================================

Runs at commit 17bd116 with the flow changes listed below, THREADS=8.

Skew
====

We measured the clock arrival at every register and macro clock pin of the
first pass's tree (5_cts, SS, placement parasitics). The gated branches sat
within 70 ps of each other, but the tree builder's latency balancing had
padded the ungated registers with 17 delay buffers and the root-gated ones
with 9, which put them 125 ps and 35 ps after the median. The tag macros,
hung beside the leaf buffer of their nearest register, inherited that chain
and came 130 ps late::

   first pass, SS:  registers 943 to 1116 ps, tag macros 1116 to 1121 ps
   second pass, SS: registers and macros 936 to 1006 ps (69 ps)
   second pass, FF: registers 760 to 795 ps, tag macros up to 819 ps

(Arrivals include the falling edge at 555 ps; only differences count.)

The tree step now moves each leaf net that arrives more than 25 ps after
the median up its own buffer chain, to the net whose arrival takes the
excess away, never past a clock gate. Nine leaf nets moved in one round
(two ungated, two root-gated, five macro nets), five delay buffers were
left without a load and are removed at the start of global routing.

Hold repair at the clock tree stopped at RSZ-0060 with 2,578 buffers under the
default cap, and now runs with ``-max_buffer_percent 40``. Deleting the trimmed
tree's unloaded buffers inside the tree step crashed ``repair_design`` twice
(SIGSEGV), so global routing deletes them first.

.. list-table::
   :header-rows: 1

   * - Stage
     - First pass (route-1)
     - Second pass (route-2)
   * - tree: setup WNS
     - -0.059 ns
     - +0.011 ns
   * - tree: hold SS / FF
     - -0.126 / -0.091 ns
     - +0.020 / +0.010 ns
   * - tree: skew at SS, registers and macros
     - 178 ps
     - 69 ps
   * - global route: setup WNS / TNS
     - -0.062 / -0.145 ns
     - 0.000 / 0 ns
   * - global route: hold SS / FF
     - -0.128 / -0.094 ns
     - +0.015 / +0.010 ns
   * - utilization after global route
     - 57.1%
     - 56.3%

The root-gate change of 17bd116 removed the ``reset_q`` hold miss, which
repair could not fix without losing setup, and the setup miss of the bank's
root gate enable.

Detailed routing converged as in the first pass (4,748 -> 692 -> 470 -> 11 ->
9 violations) but was stopped at 9 after 66 minutes, at the end of the time
for this session, so the extracted timing, skew and DRC of the second pass are
not known. The post-route hold repair stage (``5_3_eco``: extraction, hold check
at SS and FF, repair with existing cells locked, full reroute from the guides)
has not run to its end either. In a scratch run on the first pass's database
it inserted only two buffers, because the one large miss was the ``reset_q``
path, and its reroute was stopped at 2,801 violations at 90% of its first
iteration.

Still open: the second pass's routed figures, the early branches (registers up
to 53 ps before the median are not trimmed), the 2,734 hold buffers of the tree
stage (mostly on scan inputs), and the top's clock tree, which was not run
again.

.. image:: rce_bank_grt_pass2.png
