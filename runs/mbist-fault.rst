=====================================
MBIST and tag parity with a stuck bit
=====================================

Until 00b4be2 nothing in the bench could put a fault into a macro, so no run
ever saw MBIST or the tag parity check find one. A bench with the bank's BIST
compare, the stream's compare or the fail path of ``rce_mbist`` forced to "no
mismatch" still passed every run, and the mutant draw of 17bd116 left the BIST
compare and the tag field's parity check as survivors. The macro models in
``tb/models`` now read ``rce_tb_fault_pkg``, through which a case sticks one bit
of one word at the read port. ``fakeram_256x128`` has our own model as well,
in place of the kit's with sign-off's correction, and both configurations name
it under ``[[macro]]``. The cases are in the mbist run (75e002d).

Cases
=====

We added the cases to the existing mbist run, not as a twelfth run, because
they need the MBIST flow that the run already has and they start from the
empty cache that its last MBIST leaves. The run grows from 14,110 to 28,013
cycles and from 0.49 s to 1.13 s. The eleven runs take 3.84 s of simulation in
all, against 3.87 s before, because the machine's load (4 to 12 while we ran)
moves every run's time by more than the new cycles cost.

.. list-table::
   :header-rows: 1

   * - Case
     - Fault
     - Required
   * - MBIST, tag macro
     - ``u_bank0`` tag macro 2, word 165, bit 77 stuck at 0
     - ``mbist_done`` 1, ``mbist_fail`` 1, STATUS 0x0d
   * - MBIST, PLRU macro
     - ``u_bank2`` PLRU macro, word 33, bit 17 stuck at 1
     - as above, and both flags 0 after the start
   * - MBIST, stream macro
     - stream table 1, row 12, bit 200 stuck at 0
     - as above
   * - tag parity, tag field
     - ``u_bank0`` set 90, way 3, tag bit 5 stuck at 1 (every line of the case
       has it at 0)
     - its line misses with no valid sector, way 2 of the same word hits, an
       invalidate of the line hits nothing, and a ninth line is allocated into
       way 3 while the other seven ways are valid. TAG_PARITY counts 5.
   * - tag parity, state field
     - set 90, way 5, prefetched bit of sector 0 stuck at 1, tag intact
     - its line misses, TAG_PARITY counts 1, and it hits again once the fault
       is removed
   * - MBIST without a fault
     - none
     - ``mbist_fail`` 0, STATUS 0x05, and the lines of the parity case miss

The bench's reference model and the Python model take the parity fault per way
from a ``TXN fault`` line, so the scoreboard and the log replay check every
response and counter of the parity case. Both pass on all eleven logs.

Seen to fail
============

Each of these RTL edits was built into a scratch bench (not committed), and
``+test=mbist`` failed as shown.

.. list-table::
   :header-rows: 1

   * - Edit
     - Failures
   * - ``rce_bank_compare``: ``bist_error`` forced to 0
     - tag and PLRU cases: ``mbist_fail is 0 at the end``, STATUS reads
       0x05 for 0x0d
   * - ``rce_stream``: ``bist_mismatch`` forced to 0
     - stream case, the same two lines
   * - ``rce_mbist``: ``fail`` never set
     - all three fault cases
   * - ``rce_bank_compare``: parity of bits 29:0 taken as good
     - the ninth line takes way 4, TAG_PARITY counts 0 for 5
   * - ``rce_bank_compare``: parity of bits 61:30 taken as good
     - way 5's line hits with valid 0xFF, TAG_PARITY counts 0 for 1

The replay of the log fails on both parity edits as well.

Gate-level MBIST
================

The synthesized bank of main (``/work/main/build/rce_bank/1_synth.v``, written
at 06:47 on 24 December from RTL whose bank files equal this branch's) was run
through sign-off's gatesim with a scratch copy of ``signoff/rce_bank.toml``
under ``build/``, whose design lists only ``+test=mbist`` and whose
``files.synth`` names that netlist::

   signoff run build/scratch/gate/rce_bank.toml --only gatesim -j 4 --out build/signoff/tb26_gate_mbist

   synth/test=mbist  pass  passes from seed1, seed2, seed3, ones
   final/build       error files.odb: there is no file build/rce_bank/6_final.odb

The bench places the flattened netlist for all four banks, so the tag and the
PLRU faults were found by the netlist's own compare. From the seed 1 log::

   NOTE c=14101 u_bank0 g_tag[2] word 165 bit 77 stuck at 0
   TXN ahb c=17233 op=read sel=1 trans=2 addr=008 size=2 d=0000000d resp=0 waits=1
   NOTE c=17233 u_bank2 u_plru_ram word 33 bit 17 stuck at 1
   TXN ahb c=20365 op=read sel=1 trans=2 addr=008 size=2 d=0000000d resp=0 waits=1

The parity case passed on the netlist too. No routed bank and no top netlist
existed yet, so the final netlist and the stream fault at gate level were not
run.
