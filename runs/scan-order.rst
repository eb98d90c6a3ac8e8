==========================
Scan chains by clock gate
==========================

After the clock tree the bank carried 2,763 hold buffers, and most of them sat
on scan shift paths. The stitch ordered each chain by location only, so a
chain stepped from flop to flop across the branches of different clock gates.
A shift from one gate's branch to another's sees the whole unshared part of
the tree under the 5% derates, and the QN-to-SI path of an SDFHx1 is too short
to cover that at FF with the bank's 10 ps hold margin. The flops of one
pending-fill entry were the worst case: each entry has its own info gate with
34 flops, placed by bit across the PFT area, so the location order went from
entry to entry and almost every hop crossed gates.

Change
======

``flow/scan_stitch.tcl`` now keeps the flops of one clock gate (the nearest
ICG above the flop, or the clock port when ungated) together in a chain:

* The domain is sorted by the mean x of each gate's flops and then cut into
  strips of equal count, so the chain lengths are as before and a gate's flops
  are split between two chains only at a strip boundary.
* Within a strip the gate groups follow the old band loop, each by the mean
  loop position of its flops. The groups of the flops nearest to ``scan_in``
  and ``scan_out`` go first and last.
* Each group is walked from the end of the group before (the first from
  ``scan_in``, the last back from ``scan_out``), greedily to the nearest flop
  left, and the walk is then shortened by 2-opt.
* A synchronizer's first stage still goes right ahead of its second stage.

``flow/scan_hops.tcl`` reports, for a level's database, how many Q-to-SI
hops have both flops on one leaf clock net and on one clock gate, the hold
buffers on those hops (traced from SI back through buffers), and the scan wire
as the sum of flop-to-flop distances::

   LEVEL=rce_bank THREADS=3 STAGE=5_cts openroad -no_splash -exit flow/scan_hops.tcl

Runs
====

Every run used 3 threads. The bank ran ``make bank-cts BANK_THREADS=3`` and
``make bank-grt BANK_THREADS=3``, before at 3f814a3 and after at 2dc1e63. Its
tree-stage figures before are those of bank route-9 at f25a385. The top ran
``make top-cts TOP_THREADS=3 BANK_THREADS=3 ABSTRACT_SOURCE=4_place`` on views
of the placed bank (``make bank-abstract ABSTRACT_SOURCE=4_place
BANK_THREADS=3``), so its figures do not compare with route-7, which was built
on the routed bank's views. Note that the top's make needs
``ABSTRACT_SOURCE=4_place`` too, or it goes back to the routed bank's views
and starts to route the bank at the default thread count.

From the bank's tree stage::

   before: [INFO RSZ-0046] Found 2164 endpoints with hold violations.
           [INFO RSZ-0032] Inserted 2763 hold buffers.
   after:  [INFO RSZ-0046] Found 600 endpoints with hold violations.
           [INFO RSZ-0032] Inserted 932 hold buffers.

and from ``flow/scan_hops.tcl`` on the bank's ``5_cts.odb``::

   before: scan_hops: other gate, 2019 hops, 1619 buffered, 1919 buffers
   after:  scan_hops: other gate, 110 hops, 52 buffered, 59 buffers

A hop between two leaf nets of one gate almost never needed a buffer (1 of
372 before, 0 of 793 after), so sharing the gate is what counts, not the leaf
net.

.. list-table:: Bank at the clock tree
   :header-rows: 1

   * - Figure
     - Before (3f814a3)
     - After (2dc1e63)
   * - Hold endpoints before repair
     - 2,164
     - 600
   * - Hold buffers inserted
     - 2,763
     - 932
   * - Of them on scan hops
     - 1,920 on 1,620 hops
     - 59 on 52 hops
   * - Setup WNS and TNS after repair (SS)
     - +10 ps, 0
     - +10 ps, 0
   * - Hold after repair, SS and FF
     - +11 ps, +10 ps
     - +29 ps, +10 ps
   * - Instances
     - 15,644
     - 13,813
   * - Cell area, utilization
     - 2,318 um2, 56.1%
     - 2,184 um2, 55.2%
   * - Hops on one clock gate
     - 1,128 of 3,147 (35.8%)
     - 3,037 (96.5%)
   * - Hops on one leaf clock net after the tree
     - 756 (24.0%)
     - 2,244 (71.3%)
   * - Scan hop length, ports to chain ends
     - 4,193 um, 196 um
     - 13,680 um, 218 um
   * - HPWL of the shift nets (whole QN nets at the stitch)
     - 21,160 um
     - 30,403 um

The price is wire. Each PFT entry's 34 info flops are spread over about 47 by
39 um, so one entry's walk is about 230 um, and the 48 entries take about
11 mm of the 13.7 mm. The greedy walk alone gave 14.8 mm and left hops of up
to 85 um at the ends of its groups, which 2-opt took down to 42 um. The bank's
global route shows the wire and the extra load on the scan flops' outputs
before repair, and repair takes both back:

.. list-table:: Bank at global route
   :header-rows: 1

   * - Figure
     - Before (3f814a3)
     - After (2dc1e63)
   * - Wire length, usage, overflow
     - 162,788 um, 20.81%, 0
     - 172,476 um, 22.24%, 0
   * - Setup WNS and TNS before repair
     - -144 ps, -3.302 ns
     - -227 ps, -8.767 ns
   * - Slew and capacitance violations before repair
     - 56 and 0
     - 110 and 2
   * - Buffers for slew and capacitance
     - 29
     - 62
   * - Hold buffers at the stage
     - 229
     - 164
   * - Setup WNS after repair
     - +1 ps
     - +6 ps
   * - Instances, cell area, utilization
     - 15,907, 2,340 um2, 56.3%
     - 14,044, 2,206 um2, 55.3%

.. list-table:: Top at the clock tree (placed bank's views)
   :header-rows: 1

   * - Figure
     - Before (3f814a3)
     - After (2dc1e63)
   * - Hold endpoints before repair
     - 4,917
     - 2,271
   * - Hold buffers inserted
     - 6,367
     - 3,106
   * - Of them on scan hops
     - 3,540 on 2,735 hops
     - 154 on 96 hops
   * - Setup endpoints failing before repair, TNS
     - 511, -20.0 ns
     - 839, -51.4 ns
   * - Setup WNS and TNS after repair (SS)
     - +0.8 ps, 0
     - +0.3 ps, 0
   * - Hold after repair, SS and FF
     - +5 ps, +4 ps
     - +5 ps, +4 ps
   * - Instances
     - 43,000
     - 39,738
   * - Cell area, utilization with the banks
     - 6,262 um2, 85.8%
     - 6,024 um2, 85.5%
   * - Hops on one clock gate
     - 2,182 of 8,791 (24.8%)
     - 8,624 (98.1%)
   * - Hops on one leaf clock net after the tree
     - 1,659 (18.9%)
     - 6,388 (72.7%)
   * - Scan hop length, ports to chain ends
     - 12,956 um, 1,246 um
     - 26,185 um, 1,142 um

We also took the top through global route (``make top-grt`` with the same
settings), where the picture is mixed. Both runs end with setup and FF hold
misses that the stage's repair could not remove (RSZ-0062, RSZ-0064), so this
configuration does not close at global route with either stitch.

.. list-table:: Top at global route (placed bank's views)
   :header-rows: 1

   * - Figure
     - Before (3f814a3)
     - After (2dc1e63)
   * - Wire length, extra iterations, overflow
     - 466,881 um, 0
     - 478,519 um, 19 iterations, 0
   * - Setup WNS and TNS before repair
     - -226 ps, -111.4 ns
     - -243 ps, -67.0 ns
   * - Slew violations before repair
     - 48
     - 96
   * - Hold endpoints found, hold buffers at the stage
     - 2,354, 33
     - 952, 3
   * - Setup WNS and TNS after repair
     - -64 ps, -17.4 ns
     - -81 ps, -13.8 ns
   * - Hold after repair, SS and FF
     - +6 ps, -10 ps
     - +14 ps, -30 ps
   * - Slew violations after repair
     - 23
     - 27
   * - Cell area, utilization with the banks
     - 6,415 um2, 86.0%
     - 6,088 um2, 85.6%

The worst setup paths are the stream's row-buffer paths from
``u_stream.stage2_forward_delta[1]_reg`` in both. The worst FF hold after
the change is a hop between gate groups, from
``u_dispatch3.u_probe_queue.entries[131]_reg`` into
``u_stream.buffer_rows[716]_reg/SI`` (-30.0 ps), whose capture clock comes
116 ps after the launch through a heavily loaded leaf above the stream gate.
Before the change the worst were three hops into other row-buffer flops
(-9.5 ps and better). The second worst after is functional
(``init_busy_reg/D``, -28.8 ps).

Both levels keep the chain lengths of the old stitch (bank 787 and 788; top
2,893 to 2,899 and 109 with the synchronizer first stages), and no chain ends
on a first stage. A first trial that walked the first group from ``scan_in``
without choosing it put the top's ``scan_in[19]`` 52 ps of wire from its
first flop and missed setup there by 5.4 ps. The groups nearest the pins now
go first and last.

``make check-scan_shift BANK_THREADS=3 TOP_THREADS=3`` on the stitched
databases of 2dc1e63 shifted all 20 chains with their lengths::

   CHECK scan_shift PASS 20 20

Not checked
===========

The bank was not routed in detail with the new order, so the longer scan
wires were not seen by the detailed router, the post-route hold stage or
sign-off. The top was judged on the placed bank's views only, and its global
route fails setup and FF hold with either stitch there. The hops left between
gate groups are placed without any knowledge of the tree, and at the top one
of them is the worst hold miss at global route. Ordering the groups so that
neighbours share a parent gate or module was not tried.
