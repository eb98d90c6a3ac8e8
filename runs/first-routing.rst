===========================================================
The spine's global route, the routed bank, the top's clock tree
===========================================================

Runs route-1 B1 to B5 and T0 to T2, at commit 2313c6e, with 8 threads.

Spine
=====

The placed top routed globally with no overflow, but only after 12 extra router
iterations (2 min 08 s). The congestion map showed why. The global router takes
M7 as fully used over every bank, in every cell, so the AHB and test nets of the
north pins were sent through the 1.08 um strip between the north banks and the
die edge, which detailed routing cannot take. We moved all 135 north pins (AHB,
test, ``clk`` and ``rst_n``) to the north end of the channel, on M7 and M5 tracks
clear of the M5 straps, so they run straight down the channel to the spine::

   before: overflow 0 after 12 extra iterations, 2 min 08 s
   after:  overflow 0 with no extra iterations, 35 s, 19.9% of the capacity used
           over the stream macros: 55% and 68% average, 58 and 94 cells full, none over

The 75 um spine is therefore confirmed (plan review R11). The plan had the north
pins reach the spine on M7 over the north banks; the integration notes now place
them at the channel mouth.

.. image:: rce_top_congestion.png

Bank
====

The first clock tree hung the four tag macros' clock pins straight on a leaf
net. That gave a 242 ps wire and a 606 ps slew on the macro clock, and hold
repair then buried the write-data paths in buffers (B1: -0.091 ns setup, 59%
utilization). Each macro now gets its own buffer beside its clock pin, at the
level of the register leaf buffers (B2: -0.059 ns, 57.0%).

Detailed routing converged on its own::

   violations 4,664 -> 651 -> 442 -> 0, 57 min
   detail_route: 0 signal nets without wires

Two launches stopped before that and were fixed in the scripts: DRT-0510 (the
deprecated ``-top_routing_layer``, now ``set_routing_layers``) and DPL-0050 at
fill (no filler cells for one Vt, now listed for every Vt).

The routed and extracted bank misses, in functional mode::

   setup -0.030 ns at SS (TNS -0.060 ns)
   hold  -0.164 ns at SS, -0.110 ns at FF
   clock skew 215 ps at SS (register latency 235 to 450 ps), against 100 ps
   utilization 57.1% (cells, taps and macros over the core), against 56%

The hold miss is ``reset_q_reg/D``. Repair leaves it because the same ``rst_n``
driver feeds the root clock gate's enable, which misses setup by 59 ps. That
enable comes straight from the ``rst_n`` port, and a root gate sits near the
clock pin, so its clock is early while the port's budget counts from the
registers' mean arrival. The skew comes from gated branches that the tree builder
does not balance against each other, with the macros last, and it also drives the
4,377 hold buffers of the bank.

.. image:: rce_bank_route.png

Top
===

The top's clock tree lines its registers up with the banks' insertion delay
(239 to 419 ps at SS), so they sit near 680 ps. The top's root gate takes its
enable straight from ``lookup_valid``, ``winv_valid`` and ``fill_valid``, whose
budgets count from that mean arrival, and misses by 530 ps before repair. Hold
repair then stopped at the tool's limit::

   RSZ-0060: max buffer count reached (7,382 hold buffers inserted)
   setup -0.373 ns after repair, hold -0.090 ns left

Fixes that follow: the root gates' enables are made by flops only, the bank's
tree balances its gated branches, and a post-route hold repair stage is added.
The flow's copy of the top SDC also times ``test_mode`` into ``hclk`` flops at
one ``clk`` period, because the crossing's maximum delay overrides the flow-only
multicycle path on the test controls (-31 ps at placement).
