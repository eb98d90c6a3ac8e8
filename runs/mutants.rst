=================
Mutant survivors
=================

Two one-line faults and the cases that catch them
==================================================

Each of these faults, one line of the RTL, fails a bench run at the ports of
``rce_top``:

.. list-table::
   :header-rows: 1

   * - Fault
     - What it does at the ports
     - Other cases that pass with it
     - Case that now fails on it
   * - ``rce_regs_ahb``, the pending TAKE: ``else if (!(snapshot_start))`` in
       place of ``else if (snapshot_start)``
     - A TAKE written while the request of the one before is still crossing
       is dropped, so the held counters are the first copy's. The interface,
       register SNAPSHOT, says that such a TAKE takes one more snapshot after
       the current one.
     - "snapshot read while busy" writes its two TAKEs on an idle block, so
       both copies hold the same counts.
     - ahb run, "TAKE while busy takes a later snapshot": the same 96 misses
       run twice from the same ``clk`` and ``hclk`` phase, with one TAKE and
       then with two in consecutive transfers 20 cycles after the first miss.
       The copy after two TAKEs must count more lookups than the copy of one.
   * - ``rce_mbist``, the done flag: ``state == BIST_DRAIN || drained`` in
       place of ``&&``
     - ``mbist_done`` and BIST_DONE rise as the final drain starts, 15 cycles
       early, before the last mismatches can arrive.
     - Every MBIST case waits for ``mbist_done`` and ``lookup_ready``
       together, and the ports come back only after the drain.
     - mbist run: every MBIST is timed from ``fill_ready`` falling at the end
       of the quiesce to ``mbist_done`` rising, against the 3,108 or 3,109
       cycles of the specification, section MBIST, and the run fails unless
       all of its MBISTs were timed.

The figures come from the bench built by Verilator with the sign-off's own
build command, with the bench and RTL of 8f54a56, once on the unchanged RTL
and once on a scratch copy of the RTL with each fault (seed 1):

.. list-table::
   :header-rows: 1

   * - RTL
     - ahb run: LOOKUPS counted after one TAKE, after two
     - mbist run: cycles from ``fill_ready`` falling to ``mbist_done`` rising
   * - unchanged
     - 16, 34: BENCH PASS
     - 3,108 in five MBISTs and 3,109 in two: BENCH PASS (the resets run's one
       MBIST: 3,109)
   * - pending TAKE fault
     - 16, 16: BENCH FAIL
     - not run
   * - done flag fault
     - not run
     - 3,093 in five and 3,094 in two: BENCH FAIL on all seven

The two MBISTs of 3,109 cycles are the stuck PLRU and stream bit cases, whose
March starts on an odd cycle of the run; the other five start on even ones. A
bank's issue grid takes an op every second cycle from the end of ``rst_n``, so
the first step waits a cycle more on the grid's other phase. The specification
gives both figures. The resets run's MBIST comes after several ``rst_n``
pulses; its grid phase was not worked out.

The sign-off draw with this bench (``make ci`` from a clean clone of 8f54a56,
``--only lock,design,bench,coverage,mutants -j 8``) is that of the sections
below: ``rce_bank`` 27 of 30 and 17 of 20, ``rce_top`` 26 of 30 (one proved
equivalent, one set aside) and 18 of 20, with the same survivors. Neither
fault above is in that draw.


Draw with macro faults in the bench
===================================

The macro models take a stuck bit that a case selects, and the mbist run
has MBIST cases with a fault in a tag, a PLRU and a stream macro and a case
with a tag way that reads with a parity error (``runs/mbist-fault.rst``).
``signoff run --only mutants -j 4`` on this bench and the unchanged RTL draws
the same mutants as before at both levels. The bank is tested where it stands,
through the top's bench.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
   * - rce_bank, before (0733656)
     - 26 of 30 (86.7%)
     - 16 of 20 (80%)
   * - rce_bank, now
     - 27 of 30 (90%, bar 85%)
     - 17 of 20 (85%, bar 70%)
   * - rce_top, before and now
     - 26 of 30 (86.7%), one equivalent, one set aside
     - 18 of 20 (90%)

The two survivors that no bench could reach are caught by the mbist run: in
the bank's draw, the parity of the tag field (bits 29:0) stuck at "good"
(number 24) and the BIST compare of the tag and PLRU words stuck at "no
mismatch" (number 94). The top's draw holds neither. The survivors left, each
with why no bench run reaches it:

.. list-table::
   :header-rows: 1

   * - Level and mutant
     - Why the bench does not see it
   * - bank: ``u_resp_gate`` enable stuck at 1 (once in each draw)
     - A gate that opens more often changes power only.
   * - bank: a PFT entry's sector gate clocked from the inverted clock of a read
       register gate
     - The entry's flops take their new value half a cycle early in a
       zero-delay simulation, which no output shows. A timing check would.
   * - bank: ``plru_init`` run over all 256 addresses; top: ``u_bank1.plru_init``
       stuck at 0
     - A set's PLRU bits are rewritten by the accesses to all eight ways before
       a victim is walked, since empty ways are taken lowest first. The zeroing
       matters for four-state and gate-level starts, which the four-state
       check and gatesim cover.
   * - bank (control): ``u_pft.read_live`` stuck at 1
     - A freed entry has no sectors left, so a completion for it is a stray by
       the sector test as well.
   * - bank (control): ``u_issue.req_reject`` stuck at 0
     - The term only keeps the macro address register from loading for a
       rejected lookup, so the address pins move with no chip enable, which
       changes power, not function.
   * - top: ``u_bank0.u_root_gate`` enable stuck at 1; ``u_regs.cfg_acknowledge``
       stuck at 1 in the ``active`` term
     - A gate that opens more often changes power only.
   * - top: ``!rst_n`` stuck in the enable of ``u_prefetch.u_gate_offset``
     - The offset registers hold data only, with no reset value that anything
       reads, because ``offset_valid`` is reset on the free clock.
   * - top (control): ``stream_init_done`` stuck at 1 in READY
     - The stream macros' 64-row zeroing always ends before the banks' 256-set
       one, so READY does not move.
   * - top (control): ``head_lookup_valid`` stuck at 1 in the pair test
     - An invalidate alone is held back only when its bank's host queue has
       exactly one free place, and then only by a cycle.

The top's set-aside mutant is number 28, ``u_bank1.u_issue.read_tag[2]`` stuck
at 1, which only adds reads of tag macro 2 that its read register never takes.
Sign-off sets such a mutant aside only when the macro's model drives X after an
edge without a read in the form ``rd_out <= 'x``. Our first model of
``fakeram_256x128`` wrote ``{128{1'bx}}``, and in two draws number 28 then
stayed a survivor (its proof ran out of time) and the top fell to 25 of 30. The
model now writes the kit's form, and the draw is back to that of the kit's
model.

Earlier draws
=============

From ``signoff run --only mutants`` at commit 17bd116, with the first draw of
each level. The bank is tested where it stands, through the top's bench.

.. list-table::
   :header-rows: 1

   * - Level
     - All modules
     - Control logic
   * - rce_bank
     - 26 of 30 (86.7%, bar 85%)
     - 16 of 20 (80%, bar 70%)
   * - rce_top
     - 26 of 30 (86.7%, bar 85%)
     - 17 of 20 (85%, bar 70%)

Six survivors of the first draw got new bench cases: the READY term that waits
for the banks' initialization, a PLRU address bit stuck at one, a PFT entry's
sector bit stuck at zero, two faults in the PFT read-index compare, an eligible
way lost from the PLRU walk's right half, and (control) a partial allocation let
through with no free PFT entry. The survivors left are below, each with why no
bench run reaches it. None is waived; they count against the bars above.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why the bench does not see it
   * - bank root gate enable stuck at 1; resp-register gate enable stuck at 1
       (twice); prefetch offset gate and a stream row-buffer gate with the reset
       term broken; ``u_regs.active`` term
     - A gate that opens more often changes power only. The proof that would set
       these aside does not finish on the whole design.
   * - a PFT entry's sector gate clocked on the falling edge
     - The entry's flops take their new value half a cycle early in a zero-delay
       simulation, which no output shows. A timing check would.
   * - PLRU initialization skipped, or run over all 256 addresses
     - A victim is chosen only among eight present ways, and all eight have been
       touched since reset, which overwrites every bit of the set's tree. The
       zeroing matters for four-state and gate-level starts, which the
       four-state check and gatesim cover, not for function.
   * - tag parity check of the tag field stuck at "good"
     - The bench could not corrupt a macro word, so no parity error reached
       the compare. Caught since the macro faults, as above.
   * - BIST compare stuck at "no mismatch"
     - The macro models never failed, so MBIST never saw a mismatch. Caught
       since the macro faults, as above.
   * - ``u_pft.read_live`` stuck at 1
     - A freed entry has no sectors left, so a completion for it is a stray by
       the sector test as well.
   * - ``u_issue.req_reject`` stuck at 0
     - The term only keeps the macro address register from loading for a
       rejected lookup. The address pins then move with no chip enable, which
       changes power, not function.
   * - ``stream_init_done`` dropped from READY
     - The stream macros' 64-row zeroing always ends before the banks' 256-set
       one, so READY does not move.
   * - ``head_lookup_valid`` stuck at 1 in the host interface's pair test
     - An invalidate alone is held back only when its bank's host queue has
       exactly one free place, and then only by a cycle.
   * - top: the lowest-index pick of the oldest stream (``lowest_set`` of
       ``oldest``) with its running OR stuck at 0
     - Equivalent: ``oldest`` is already one-hot, because it requires every
       lower-index stream to be strictly younger. The proof that replaces it
       finished in one run at 17bd116 and not within its time in another, taken
       while an 8-thread routing run shared the machine; the top then reaches
       25 of 30 and the check fails. A run with ``patience = 3`` under the same
       load still left it undecided. CI runs the mutants with 8 jobs on a machine
       of its own, but the verdict still depends on the machine's load.

Draw at the RTL freeze
----------------------

The queue gates of the freeze move the top's draw again. ``signoff run --only
mutants`` on that RTL (scratch, 3 jobs) catches 26 of 30 in all modules
(86.7%), with one more proved equivalent and one set aside by rule and
redrawn, and 17 of 20 in the control logic (85%). The survivors:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why the bench does not see it
   * - ``u_bank0.u_root_gate`` enable stuck at 1
     - A gate that opens more often changes power only.
   * - ``!rst_n`` stuck in the enable of ``u_prefetch.u_gate_offset``
     - The offset registers hold data only, with no reset value that anything
       reads: ``offset_valid``, which qualifies them, is reset on the free
       clock.
   * - ``u_bank1.plru_init`` stuck at 0
     - A set's PLRU bits are rewritten by the accesses to all eight ways
       before a victim is walked, since empty ways are taken lowest first.
   * - ``u_regs.cfg_acknowledge`` stuck at 1 in the ``active`` term
     - The top's root gate tail covers the configuration transfer, so the
       term changes power only.
   * - (control) ``stream_init_done`` stuck at 1 in READY, a stream gate's
       reset term inverted, ``head_lookup_valid`` stuck at 1 in the pair test
     - As in the earlier draws above.

Draw with the unit gates
------------------------

At a18f2d1 the top's draw catches 25 of 30 in all modules (83.3%) and 17 of 20
in the control logic. The survivors are those of the freeze above and
``u_stream.active`` stuck at 1, which holds the stream side's unit gate open and
changes power only. With the enables reworked and main merged (3a4e1b0) the
draw catches 26 of 30 (86.7%) and 18 of 20 (90%). The survivors are the
freeze's four in all modules and ``stream_init_done`` and ``head_lookup_valid``
in the control logic, and the stream gate's inverted reset term is now caught
by the streams run (``runs/unit-gates.rst``).
