===========================
Falsterbo-RCE design review
===========================

The plan was reviewed against the requirements before any design work. Each
fault below was shown with a concrete case worked through the plan by hand, and
each is fixed in the design as specified. Findings R1 to R12 come from the first
review of the plan and S1 to S6 from a second review of the corrected plan.
Findings U1 to U7 come from a review of the top's unit clock gates, which were
added to the RTL after the plan.

The review also recomputed these and found them within budget: the interface
widths, the top-level port budgets, the tag read from macro to read register, the
one-cycle hazard loop, the west and bank pin counts, the fit of the macros in the
bank, the read and write slots of the macros, and the 20 scan chains against the
ports.

A directed case of the testbench carries the name of the finding it covers, and
the bench runs are listed in the Falsterbo-RCE specification, section
Verification.

.. list-table::
   :header-rows: 1
   :widths: 6 9 35 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - critical
     - A miss for 0xFF allocates way 5 with entry 7. An invalidate of sector 2 clears that pending bit and cancels the entry, and the completion only frees it, so pending stays 0xFB for good and the way can never be a victim. With a one-sector fill the invalidate empties the way, it goes to line Y, and X's late flash read lands in Y's slot, so Y hits on X's data.
     - Cancelled bits per sector in the tag entry. An invalidate of a pending sector cancels it and leaves it pending, so the slot stays reserved until the read lands. The completion clears pending and cancelled and sets valid only where not cancelled. A lookup of a pending, cancelled sector answers MISS without allocation.
     - Bench run directed, case R1 (miss 0xFF, invalidate one sector, complete, look up, and invalidate, reallocation and completions out of order). Murphi model of the messages.
   * - R2
     - critical
     - A fill copies its PFT entry when it enters the bank. An invalidate in B4 cancels the entry while the fill waits, and the fill then sets valid on the cancelled sector with data read before the host's write.
     - The cancel state lives in the tag entry, which the fill reads in its own B2 after any hold. The PFT holds no cancel flag.
     - Murphi model of the bank pipeline. Bench run directed, case R2 (invalidate and completion one and three cycles apart).
   * - R3
     - critical
     - ``rst_n`` is asserted while a bank is idle with fills outstanding. Its root gate stays closed, so no flop behind it is clocked during reset, the PFT survives, and a stray completion later sets valid on a zeroed way. At power-up the gated flops stay unknown.
     - Every clock gate enable, root and stage, at both levels, includes the domain's synchronized reset and initialization in progress.
     - Bench run resets, case R3 (an idle bank holding fills, then a stray completion dropped and counted and 32 misses that must each allocate). Four-state Icarus run with reset held and no traffic. Gate-level simulation from all ones.
   * - R4
     - critical
     - With bank = h[9:8], a sequential 32-line command lands in one bank, and every four consecutive lines share a PLRU row. Each op is held behind the one before, 4 lookups in 14 cycles, and the in-order lookup port stalls for all banks at 0.29 lookups per cycle.
     - Bank = h[1:0] and set = h[9:2]. The PLRU row holds sets 64 apart (row = set[5:0]), and the hazard compares set[5:0].
     - Bench run sequential, which must reach the full-rate throughput, beside bench run fullrate.
   * - R5
     - critical
     - An op lands in B0 off the grid, is held behind an op to the same row, and a second op waits in a skid buffer behind it. It takes 11 cycles from input register to response register against 8, and the planned sixth stage would put a write on a read edge or add a cycle.
     - No skid buffer in the bank. ``req_ready`` is offered only in the cycle before an issue slot, so the worst case is 5 + 2 = 7 cycles. B3 is not split.
     - The 8-cycle assertion in ``rce_bank`` in every run. Bench run directed, case R5 (a burst of same-row ops with the first off the grid).
   * - R6
     - critical
     - MBIST is started through AHB in mid-traffic. A lookup in B3 allocates after the entries were cleared, the March zeroes its way, and the late completion sets valid on a zeroed tag, so a namespace-0 line hits on another line's data. Queued host ops also slip in between BIST ops and fail the March.
     - A start stops host ops and prefetch, lets every bank drain, keeps accepting completions until every PFT entry is free, and only then runs the March with fills held off.
     - Bench run mbist, at both grid phases, with allocating misses in flight, host ops queued and every fill completed late. ``mbist_fail`` stays low and lookups miss afterwards.
   * - R7
     - major
     - Software turns prefetch off, then ``rst_n`` pulses alone. The core's copy of CTRL returns to prefetch on while the register still reads off. At power-up with ``hresetn`` released late, the core runs with an unknown configuration.
     - On leaving reset the core asks for a full configuration transfer and stays not ready until it and the initialization are done. The ``hclk`` side sends the configuration again when ``hresetn`` ends.
     - Bench run resets, case R7 (``rst_n`` alone in mid-traffic with CTRL away from its reset value, and an access in the first cycle after ready). Four-state Icarus run with ``hresetn`` released 1,000 cycles after ``rst_n``.
   * - R8
     - major
     - The two stream macros are never initialized. The first trained lookup reads an unknown row, and the prefetch decision, a bank's request valid and a root gate enable become unknown. From random starts, junk streams send probes that the model does not predict.
     - Both 64x256 macros are zeroed during the initialization after reset, in parallel with the banks.
     - Bench run directed, case R8 (a trained lookup right after initialization, with no unknown control output). Four-state Icarus run. Gate-level simulation from random and all-ones starts.
   * - R9
     - major
     - Two namespaces are read sequentially and interleaved at one lookup per cycle. Every event switches rows, the queue overflows, and each stream sees every third line and learns a stride of 3.
     - Two row buffers serve two namespaces at full rate. A dropped event makes the next event re-anchor instead of learning a stride, and drops are counted. S6 later refines this.
     - Bench run streams with two and with four interleaved namespaces, learned strides checked against the model and the drop counter printed.
   * - R10
     - major
     - At about 1.4 to 2 W/mm2 and with same-rail bumps 70.7 um apart, the top's share of 1.8% is likely missed, while the bank's 0.6% is three times what a block of its size drops. Adding each SRAM estimate on top of the macro's Liberty power, about 2.4 mW from its clock pin, counts SRAM power twice.
     - The 2.4% at peak is shared as 0.4% bank and 2.0% top. Each SRAM estimate is a total. Bumps are modelled by their pad footprint on the M9 straps, and the M8 and M9 widths come from an early grid-only IR run.
     - Grid-only IR run of the placed top with the SRAM powers at the macro sites. Sign-off IR check at both levels on the peak run.
   * - R11
     - major
     - Over the 46.8 um stream macros in a 55 um spine only M6 runs horizontally for the top. About 640 wires cross the spine centre against about 680 usable tracks, so global routing overflows there.
     - The spine is sized from the wire count, about 75 um to start, and accepted only after a global route without overflow.
     - Global route of the top floorplan with the congestion map over the stream macros.
   * - R12
     - minor
     - A bank core sized to 56% from the first synthesis lands at 61 to 64% once scan, the clock tree and repair are in.
     - 56% is held on the routed bank (cells, taps and macros over the core). The core starts near 132 by 132 um, and the outline is fixed after the first full pass.
     - Floorplan check in CI on the placed bank with the expected growth. Utilization of the routed bank.
   * - S1
     - critical
     - A probe allocates onto a way that holds its line with some sectors valid. The speculative read rewrites the whole DRAM slot from flash, which can still hold an older copy of a sector whose newer data the cache holds as valid.
     - A probe allocates only when no way holds its line.
     - Bench run directed, case S1 (probe of a partly held line, dropped). Murphi model of the messages.
   * - S2
     - critical
     - A completion that covers only some of an entry's sectors frees the entry, and the other sectors stay pending for ever.
     - Completed sectors leave the entry, which is freed when none remain. An error status clears pending and cancelled without setting valid.
     - Bench run directed, case S2 (masks 0xF7 then 0x08, 0x0F then 0xF0, and an ERROR completion). Murphi model of the messages.
   * - S3
     - critical
     - The controller holds ``resp_ready`` or ``fread_ready`` low until its outstanding fills complete. The bank cannot place a response or read, stops, and the fills queued behind it never run, so both sides wait for ever.
     - The dispatch offers a lookup or probe only with a place reserved in the response or speculative-read buffer. Fills and invalidates need none.
     - Bench run directed, case S3 (``resp_ready`` and ``fread_ready`` held low for a long time while fills keep arriving, with nothing lost).
   * - S4
     - critical
     - After ``rst_n`` alone, a flash read requested before the reset lands in a slot that was allocated again after it and overwrites the new line's data. The LA check drops most such completions, but not the DRAM write.
     - An integration rule makes the controller finish or abort every flash read requested before ``rst_n``, including its DRAM write, before its first lookup after it.
     - Bench run directed, case S4 (``rst_n`` with reads outstanding, and an old completion dropped as a stray). The bench keeps the rule as the controller.
   * - S5
     - critical
     - A HIT names slot S. Before the controller has read S, a probe takes the way for another line and its speculative read refills S.
     - A bank's speculative read leaves only after that bank's earlier responses have been accepted. An integration rule makes the controller finish its DRAM reads for earlier responses before it writes new flash data into the same slot.
     - Bench run directed, case S5 (a hit whose response is held while a probe takes its way, and the read must not leave first).
   * - S6
     - major
     - Two streams share a namespace and one of them loses an event. The single dropped flag is used up by the other stream's next event, and the stream that lost the event learns a false stride.
     - Re-anchor bits in all eight streams of the row, each cleared by its own stream's next event.
     - Bench run directed, case S6 (two streams in one namespace with a drop between them). Bench run streams.
   * - U1
     - major
     - A dispatch gate's enable decoded about 32 flops from both ends of the spine, among them two bank outputs (a response through the merge's waiting bit, and ``probe_done``) and the speculative-read queue's registered credit return. Bank clock-to-output is 502.7 ps at SS, route-7 already missed setup on bank 0's ``resp_valid`` into later-clocked stage gates, and a unit gate clocks as early as the root gate, whose wide OR of far flops missed by 390 ps.
     - The response, fread-credit and probe terms are replaced by the dispatch's own credit state (a response or fread credit out). Every response, speculative read and finished probe answers an op that took a credit, so the gate is open when it returns. Only the three head-register wakes come from elsewhere. Synthesis maps the unit enables' cones with the root enable's, as a module of their own.
     - Assertion in ``rce_top`` that no push, returned credit, finished probe or issue passes a closed dispatch gate, in every bench run, and a scratch run without the credit term that fails it. Top synthesis. Setup of the enables after the clock tree is not yet run.
   * - U2
     - major
     - The unit gates are meant to bring the quarter-load power under 40% of full load, but by the estimate of the eighth routing they take about 0.22 mW of the 0.39 mW excess, which leaves about 41.3%.
     - None in the RTL. The two flow changes judged with them (post-route clock buffers as BUFx4, and the bank's free branch without delay buffers) and a power run at quarter load on a rebuilt top are still to come.
     - Power check on a rebuilt top at quarter load, not yet run.
   * - U3
     - minor
     - Removing ``mbist_quiesce`` from a dispatch enable, or any of the stream's event and BIST terms except ``ev_probe_drop``, left every bench run passing, because each is covered in every reachable state by another term.
     - Those terms are removed, which shortens the enable cones. ``ev_probe_drop`` stays, since nothing else holds the gate open for its clearing edge.
     - The eleven bench runs with the closed-gate assertions of ``rce_top``, which also check every event pulse and BIST step.
   * - U4
     - minor
     - With MBIST's busy term stuck at 0 in the stream side's enable, only the mbist run failed, on its scoreboard and watchdog, because no assertion watched the controller's own advance.
     - An assertion that MBIST is never busy while the stream side's gate is closed.
     - Bench run mbist with the new assertion, and a scratch run without the term that fails it.
   * - U5
     - minor
     - The power check's bad case held only the root gates open. With the unit gates closed in idle it no longer holds every top gate open, so the idle limit need not fail on it.
     - The case also holds every dispatch gate and the stream side's gate open.
     - ``make check-power-bad`` on a placed or routed top, not yet run.
   * - U6
     - minor
     - Random traffic with seeds 15 and 18 failed on the model's PFT check. The fault was in the testbench's own ordering of repeated completions and non-allocating lookups, not in the design.
     - The testbench keeps the controller rules for invalidates of lines with lookups waiting, and its random run never repeats a completion. A word naming only sectors that the entry was never given stands in for a repeat, and the bank must drop it as a stray.
     - Bench run random with seeds 15 and 18, and with seeds 1 to 300.
   * - U7
     - minor
     - The bank of each head op is now hashed on the way into the head register, so ``lookup_data`` and ``winv_data`` (500 and 445 ps outside) pass the skid mux and two XOR levels before their flops.
     - None. The margin is expected to hold.
     - Top timing at SS after the clock tree, not yet run.
