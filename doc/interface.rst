=======================
Falsterbo-RCE interface
=======================

Falsterbo-RCE talks to the SSD controller over five valid/ready links on the core
clock ``clk`` and to the system over an AHB-Lite slave on its own clock ``hclk``.
The controller sends host lookups and write-invalidates and receives one response
per lookup. For every slot the block reserves, the controller reads flash into
DRAM and reports the completion, and it also serves the block's speculative flash
reads. The design behind these ports is described in the Falsterbo-RCE
specification.


Ports
=====

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 10 10 44

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Use
   * - ``clk``
     - in
     - 1
     - 
     - north
     - core clock, 1.111 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - north
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     - 
     - north
     - AHB clock, 2.5 ns
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - north
     - AHB reset, active low, asserted asynchronously and released synchronously to ``hclk``
   * - ``lookup_valid``
     - in
     - 1
     - ``clk``
     - west
     - host lookup
   * - ``lookup_ready``
     - out
     - 1
     - ``clk``
     - west
     - 
   * - ``lookup_data``
     - in
     - 96
     - ``clk``
     - west
     - 
   * - ``resp_valid``
     - out
     - 1
     - ``clk``
     - west
     - lookup response
   * - ``resp_ready``
     - in
     - 1
     - ``clk``
     - west
     - 
   * - ``resp_data``
     - out
     - 64
     - ``clk``
     - west
     - 
   * - ``winv_valid``
     - in
     - 1
     - ``clk``
     - west
     - write-invalidate
   * - ``winv_ready``
     - out
     - 1
     - ``clk``
     - west
     - 
   * - ``winv_data``
     - in
     - 48
     - ``clk``
     - west
     - 
   * - ``fread_valid``
     - out
     - 1
     - ``clk``
     - east
     - speculative flash read
   * - ``fread_ready``
     - in
     - 1
     - ``clk``
     - east
     - 
   * - ``fread_data``
     - out
     - 64
     - ``clk``
     - east
     - 
   * - ``fill_valid``
     - in
     - 1
     - ``clk``
     - east
     - fill completion
   * - ``fill_ready``
     - out
     - 1
     - ``clk``
     - east
     - 
   * - ``fill_data``
     - in
     - 40
     - ``clk``
     - east
     - 
   * - ``ahb_hsel``
     - in
     - 1
     - ``hclk``
     - north
     - AHB-Lite slave select
   * - ``ahb_haddr``
     - in
     - 12
     - ``hclk``
     - north
     - byte address
   * - ``ahb_htrans``
     - in
     - 2
     - ``hclk``
     - north
     - 
   * - ``ahb_hwrite``
     - in
     - 1
     - ``hclk``
     - north
     - 
   * - ``ahb_hsize``
     - in
     - 3
     - ``hclk``
     - north
     - 
   * - ``ahb_hwdata``
     - in
     - 32
     - ``hclk``
     - north
     - 
   * - ``ahb_hready``
     - in
     - 1
     - ``hclk``
     - north
     - bus ready from the interconnect
   * - ``ahb_hreadyout``
     - out
     - 1
     - ``hclk``
     - north
     - this slave's ready
   * - ``ahb_hrdata``
     - out
     - 32
     - ``hclk``
     - north
     - 
   * - ``ahb_hresp``
     - out
     - 1
     - ``hclk``
     - north
     - 0 OKAY, 1 ERROR
   * - ``test_mode``
     - in
     - 1
     - test
     - north
     - bypasses the reset synchronizer and register
   * - ``scan_en``
     - in
     - 1
     - test
     - north
     - scan shift, opens every clock gate
   * - ``scan_in``
     - in
     - 20
     - shift
     - north
     - scan chain inputs
   * - ``scan_out``
     - out
     - 20
     - shift
     - north
     - scan chain outputs
   * - ``mbist_en``
     - in
     - 1
     - async
     - north
     - MBIST start on its rising edge
   * - ``mbist_done``
     - out
     - 1
     - ``clk``
     - north
     - mirrors STATUS.BIST_DONE
   * - ``mbist_fail``
     - out
     - 1
     - ``clk``
     - north
     - mirrors STATUS.BIST_FAIL


Every input is captured by a flop right behind its port and every output leaves a
flop, so each port path is one register stage deep. The two exceptions are
``resp_ready`` and ``fread_ready``. Each drives the load of its link's output
register through a few gates, because an output register that must take a new
word in the cycle its word is accepted cannot wait a cycle for a registered copy
of ready and still send one word per cycle. ``resp_ready`` reaches only the
registers of the response output stage (the output register, a skid entry's
valid flag and a record of the transfer). Both paths are timed against the
port's budget of the specification.


Handshake
=========

A link transfers one word on a rising edge of ``clk`` where its valid and ready
are both 1. A source holds valid and data unchanged from the cycle it raises valid
until that transfer. A ready may rise or fall in any cycle, whether or not valid
is set, and every ready comes straight from a flop. The block's own valid
outputs never depend on the ready of the same link in the same cycle.

The block accepts one lookup and one invalidate in the same cycle. With
``resp_ready`` held at 1 and lookups hashed evenly over the four banks, it
sustains at least 990 lookups per 1,000 cycles. The latency from a lookup to its
response is not part of the interface.


Data words
==========

lookup_data
-----------

.. list-table::
   :header-rows: 1
   :widths: 12 24 64

   * - Bits
     - Field
     - Meaning
   * - 33:0
     - LA
     - line address of a 32 KB line
   * - 39:34
     - NS
     - namespace
   * - 47:40
     - mask
     - requested sectors, bit s for 4 KB sector s
   * - 71:48
     - id
     - request id, returned in the response
   * - 87:72
     - remaining
     - lines of the host command after this one
   * - 88
     - allocate
     - allocate a slot on a miss
   * - 89
     - train
     - feed the stream detector
   * - 95:90
     - parity
     - bit k is the XOR of every bit j of 89:0 with j mod 6 = k


The parity is even, so a word is good when each of the six parity bits equals the
XOR of its group. A lookup with any parity bit wrong changes nothing in the cache
or the stream detector and is answered with ERROR through the bank that its
received LA and NS hash to.

For example, a lookup of LA ``0x2345674`` in namespace 5 for all sectors, with id
``0x00ABCD``, 7 remaining lines, allocate and train, is
``0x9B000700ABCDFF1402345674``, with parity bits ``100110``.

winv_data
---------

.. list-table::
   :header-rows: 1
   :widths: 12 24 64

   * - Bits
     - Field
     - Meaning
   * - 33:0
     - LA
     - line address
   * - 39:34
     - NS
     - namespace
   * - 47:40
     - mask
     - sectors that the host wrote


An invalidate has no parity and no response.

resp_data
---------

.. list-table::
   :header-rows: 1
   :widths: 12 24 64

   * - Bits
     - Field
     - Meaning
   * - 23:0
     - id
     - request id of the lookup, as received
   * - 26:24
     - status
     - 0 MISS, 1 HIT, 2 ALLOC, 3 PENDING, 4 ERROR. Codes 5 to 7 are never sent.
   * - 34:27
     - valid mask
     - requested sectors that are valid in the slot
   * - 42:35
     - pending mask
     - for ALLOC the sectors that the controller must read into the slot, for PENDING the requested sectors in flight, else 0
   * - 45:43
     - way
     - slot way
   * - 53:46
     - set
     - slot set
   * - 55:54
     - bank
     - slot bank
   * - 61:56
     - entry
     - fill entry for ALLOC, else 0
   * - 62
     - parity
     - XOR of bits 30:0
   * - 63
     - parity
     - XOR of bits 61:31


The fields follow from the outcome of the lookup, which is defined in the
Falsterbo-RCE specification, section Tag operations. Here m is the lookup's mask.

.. list-table::
   :header-rows: 1
   :widths: 20 18 18 26 18

   * - Status
     - Valid mask
     - Pending mask
     - Slot
     - Entry
   * - HIT
     - m
     - 0
     - the way that holds the line
     - 0
   * - PENDING
     - ``valid & m``
     - ``pending & m``
     - the way that holds the line
     - 0
   * - ALLOC
     - ``valid & m``
     - sectors to read
     - the way allocated
     - the new entry
   * - MISS, line present
     - ``valid & m``
     - 0
     - the way that holds the line
     - 0
   * - MISS, line absent
     - 0
     - 0
     - way 0, hashed set and bank
     - 0
   * - ERROR
     - 0
     - 0
     - way 0, set and bank hashed from the received LA and NS
     - 0


The controller reads the valid sectors of a HIT, PENDING, ALLOC or MISS from the
DRAM slot. For ALLOC it reads the pending-mask sectors from flash into the slot
and completes them on ``fill_``. For PENDING it waits for the read in flight,
which is either one of its own allocations or one of the block's speculative
reads. For MISS it serves the missing sectors from flash without using the slot.

For example, the lookup above, arriving at an empty cache, is answered with
``0x40F447F80200ABCD``, which is ALLOC in bank 3, set 209, way 0 with entry 0 and
pending mask ``0xFF``.

fread_data
----------

.. list-table::
   :header-rows: 1
   :widths: 12 24 64

   * - Bits
     - Field
     - Meaning
   * - 33:0
     - LA
     - line to read from flash, whole line
   * - 39:34
     - NS
     - namespace
   * - 42:40
     - way
     - slot way
   * - 50:43
     - set
     - slot set
   * - 52:51
     - bank
     - slot bank
   * - 58:53
     - entry
     - fill entry to complete
   * - 61:59
     - distance
     - prefetch distance in strides
   * - 62
     - parity
     - XOR of bits 30:0
   * - 63
     - parity
     - XOR of bits 61:31


A speculative read always covers all eight sectors. The controller reads the line
into the slot and completes it on ``fill_`` like a demand fill. It may also drop
the read, but then it must still complete the entry, with status ERROR, because
the slot stays reserved until then.

fill_data
---------

.. list-table::
   :header-rows: 1
   :widths: 12 24 64

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - bank
     - bank of the fill entry
   * - 7:2
     - entry
     - fill entry
   * - 15:8
     - sectors
     - sectors completed by this word
   * - 17:16
     - status
     - 0 OK, 1 ERROR. Codes 2 and 3 are taken as ERROR.
   * - 39:18
     - check
     - LA[21:0] of the line


A completion may cover some of an entry's sectors, and the rest follow in later
completions. A completion whose entry is not live, whose check differs or whose
sectors are none of the entry's outstanding ones is a stray. It is accepted and
dropped, and counted in FILL_STRAYS. Entries from ``PFT_ENTRIES`` to 63 are never
live.


Readiness
=========

The core is *ready* when it is out of reset, every bank and the stream table have
been zeroed, a full configuration has arrived from the ``hclk`` side since the
reset, and no MBIST is busy. STATUS.READY shows this state.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Rule
   * - ``lookup_ready``
     - 0 unless the core is ready. It also falls whenever a host queue cannot take more.
   * - ``winv_ready``
     - as ``lookup_ready``
   * - ``fill_ready``
     - 0 unless the core is ready or an MBIST is quiescing. It also falls for a few cycles when completions to one bank come faster than one every second cycle.
   * - ``resp_valid``, ``fread_valid``
     - 0 while the core is in reset


The controller must not rely on any number of free places behind a ready. The
time from the end of reset to ready is at least the 256 cycles of the tag
zeroing, and it also waits for the configuration transfer.


Registers
=========

The registers sit on ``hclk`` behind an AHB-Lite slave. A transfer is a cycle
with ``ahb_hsel``, ``ahb_hready`` and ``ahb_htrans`` NONSEQ or SEQ. Only 32-bit
transfers (``ahb_hsize`` = 2) at word-aligned addresses are legal. IDLE and BUSY
cycles get an OKAY response and have no effect.

* A write completes with no wait state.
* A read inserts one wait state, so ``ahb_hreadyout`` is 0 in the first
  data-phase cycle and the data comes in the second.
* An error takes two cycles. ``ahb_hresp`` is 1 in both, and ``ahb_hreadyout`` is
  0 in the first and 1 in the second. The transfer has no effect.

A transfer gets an ERROR response when its address is not in the map, its size is
not 32 bits, its address is not word-aligned, or it goes to BIST, SNAPSHOT or a
COUNT register while the core is not ready. That covers reset, the initialization
and configuration transfer after it, and a busy MBIST. A write to a read-only
register is ignored with OKAY, a read of a write-only register returns 0, and
unused bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 16 44

   * - Address
     - Name
     - Access
     - Reset value
     - Content
   * - ``0x000``
     - ID
     - RO
     - ``0x52434501``
     - block identifier
   * - ``0x004``
     - CTRL
     - RW
     - ``0x00001025``
     - prefetch settings, below
   * - ``0x008``
     - STATUS
     - RO
     - 
     - state of the block, below
   * - ``0x00C``
     - BIST
     - WO
     - 
     - bit 0 START. Writing 1 starts MBIST.
   * - ``0x010``
     - SNAPSHOT
     - WO
     - 
     - bit 0 TAKE. Writing 1 copies all 16 counters at one ``clk`` edge into a held snapshot. SNAP_BUSY is 1 until the copy is readable. A TAKE while SNAP_BUSY is 1 takes one more snapshot after the current one.
   * - ``0x100 + 4i``
     - COUNT_i
     - RO
     - 0 after ``rst_n``; ``hresetn`` alone keeps the held snapshot
     - counter i in the held snapshot, for i = 0 to 15. A read while SNAP_BUSY is 1 waits until the snapshot is readable.


.. list-table::
   :header-rows: 1
   :widths: 12 18 14 56

   * - CTRL bits
     - Field
     - Reset
     - Use
   * - 0
     - PF_EN
     - 1
     - prefetch enable
   * - 3:1
     - PF_DIST
     - 2
     - prefetch distance in strides
   * - 5:4
     - PF_CONF
     - 2
     - confidence needed before a probe is sent
   * - 12:8
     - PF_WINDOW
     - 16
     - largest distance in lines at which an event joins a stream


CTRL is copied to the core after ``hresetn``, after every write to it, and whenever
the core asks for it after a ``rst_n``. Training events accepted from 64 ``clk``
cycles before the write's data phase to 16 ``hclk`` cycles after it may use the
old or the new value of each field. Earlier events use the old value and later
ones the new. The same window applies around the rise of ``hresetn``, which sends
the reset value.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - STATUS bit
     - Field
     - Meaning
   * - 0
     - READY
     - the core is ready, see `Readiness`_
   * - 1
     - BIST_BUSY
     - an MBIST is quiescing or running
   * - 2
     - BIST_DONE
     - the last MBIST has finished
   * - 3
     - BIST_FAIL
     - the last MBIST found a mismatch
   * - 4
     - CORE_RESET
     - the core is in reset
   * - 5
     - SNAP_BUSY
     - a snapshot is in progress


The core's STATUS bits are levels synchronized into ``hclk``, so they follow the
core two or three ``hclk`` cycles late.

Counters
--------

The 16 counters are 32 bits wide, wrap, and are cleared by ``rst_n``. A bank
counter is the sum over the four banks, and an operation counts once even when it
touches several sectors or ways. A response or speculative read is counted when
its bank produces it, before it is transferred.

.. list-table::
   :header-rows: 1
   :widths: 8 20 72

   * - i
     - Name
     - Counts
   * - 0
     - LOOKUPS
     - lookups with good parity served by the banks
   * - 1
     - HITS
     - HIT responses
   * - 2
     - MISSES
     - MISS responses
   * - 3
     - ALLOCS
     - ALLOC responses
   * - 4
     - PENDING
     - PENDING responses
   * - 5
     - INVAL_HITS
     - invalidates that found their line present
   * - 6
     - CANCELS
     - invalidates whose sector mask meets at least one pending sector of their line, cancelled already or not
   * - 7
     - FILLS_DONE
     - completions applied
   * - 8
     - FILL_STRAYS
     - completions dropped as strays
   * - 9
     - PROBES_ISSUED
     - speculative reads produced
   * - 10
     - PROBES_DROPPED
     - probes dropped by a bank or for a full probe queue
   * - 11
     - PREFETCH_USED
     - HIT responses that cleared at least one prefetched bit
   * - 12
     - TAG_PARITY
     - operations that found at least one way with a parity error
   * - 13
     - REQ_ERRORS
     - lookups answered ERROR for parity
   * - 14
     - TRAIN_DROPS
     - training events dropped for a full queue
   * - 15
     - ROW_FETCHES
     - stream rows read for a namespace that was not in a row buffer



Where requests meet
===================

The outcomes below follow from the operation rules in the Falsterbo-RCE
specification, sections Tag operations and Ordering. Host ops to one bank are
served in arrival order, and in one cycle the invalidate is served before the
lookup. Fills and probes have no order against host ops, and where their order
is free the table says so.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - lookup and invalidate of one line in one cycle
     - The invalidate is served first. A line valid in 0xFF that meets a lookup of 0xFF with allocate and an invalidate of 0x01 answers ALLOC with valid mask 0xFE and pending mask 0x01, or MISS with valid mask 0xFE without allocate.
   * - lookup and invalidate of one line in consecutive cycles
     - Arrival order. A lookup first answers from the state before the invalidate, for example HIT, and the sector is invalidated after it. An invalidate first gives the same-cycle outcome.
   * - invalidate of a pending sector
     - The sector is cancelled and stays pending. A lookup of it answers MISS without allocation until the completion arrives. The completion then leaves it absent.
   * - invalidate of a cancelled sector
     - No change.
   * - invalidate against a completion of the same sector
     - Order free, same result. Applied first, the completion sets the sector valid and the invalidate clears it. Applied second, it finds the sector cancelled and leaves it absent. Only CANCELS and the answer of a lookup served between the two depend on the order.
   * - stray completion
     - Accepted, dropped and counted in FILL_STRAYS. Nothing else changes.
   * - duplicate completion
     - The sectors were already removed from the entry, or the entry was freed, so it is a stray. If the entry has been given to another line with the same LA[21:0] meanwhile, the duplicate cannot be told apart and is applied to that line, which is why the controller must never send one.
   * - completion for a freed entry
     - A stray, with the same exception as a duplicate.
   * - prefetch probe and demand lookup of one line
     - Order free. If the lookup is served first and allocates, the probe finds the line present and is dropped. If the probe is served first, it allocates all sectors and the lookup answers PENDING with pending mask m. Either way exactly one flash read is outstanding for every sector.
   * - probe of a line that is partly held
     - Dropped, even if some sectors are absent.
   * - two ops to one set or one PLRU row
     - Served as if one after the other in issue order. The second waits two cycles when it would issue right behind the first. Two allocating lookups of one missing line answer ALLOC and then PENDING. Two allocating lookups of different missing lines in one set take different ways.
   * - all eight ways of a set pending
     - No victim exists. A lookup of a missing line answers MISS with both masks 0 and a probe is dropped. A lookup of a present line still allocates its absent sectors in its own way when a PFT entry is free.
   * - PFT full
     - A lookup that would allocate answers MISS, with valid mask ``valid & m`` when its line is present. Probes are already dropped when four or fewer entries are free. Allocation resumes as completions free entries.



Back-pressure
=============

The dispatch of each bank reserves a place in the bank's response buffer before
it starts a lookup, and a place in the bank's speculative-read buffer before it
starts a probe. The buffer sizes are given in the Falsterbo-RCE specification,
section Design. Invalidates and fills need no place. So no back-pressure on ``resp_`` or
``fread_`` ever stops a fill, and the block cannot deadlock with a controller
that waits for fills before it accepts responses.

* With ``resp_ready`` low, each bank stops starting lookups once its places are
  taken. Its host queue then fills, and ``lookup_ready`` and ``winv_ready``
  fall. Invalidates queued behind a waiting lookup wait with it, to keep the
  order. Fills go on, and ``fill_ready`` stays up apart from the short drops
  given under `Readiness`_.
* With ``fread_ready`` low, probes wait in their probe queues, and later probes are dropped and counted in PROBES_DROPPED. Lookups, invalidates
  and fills go on.

A bank's speculative read is transferred on ``fread_`` only after every response
that the same bank produced before it has been transferred on ``resp_``. In
particular, a read that reuses a slot never leaves before a response that named
the slot for the line it held.

Nothing is lost under back-pressure except probes. Every accepted lookup is
answered, and every speculative read that a bank produced is transferred.


Controller rules
================

The block relies on these rules, and the testbench keeps them as the controller.

#. Completions issued before a ``rst_n`` never arrive after it. The controller
   finishes or aborts every flash read requested before the ``rst_n``, including
   its DRAM write, before it sends the first lookup after it.
#. The controller finishes its DRAM reads for earlier responses before it writes
   new flash data into the same slot.
#. The controller completes every entry that it was given, by ALLOC or by a
   speculative read, exactly once per sector, and never repeats a completion.
#. An OK completion is sent only after the DRAM writes of its sectors have
   landed, and an ERROR completion only when no write for them can still land.

Rule 1 keeps an old flash read from landing in a slot that was allocated again
after the reset. The LA check catches most completions that break it, but not the
DRAM write. Rule 2 protects the data of a HIT from a refill of its slot. Rule 3
keeps every slot from being reserved for ever. It also forbids repeats, because
the bank cannot tell a repeat from a real completion once the entry has been
given to the same line again. The Murphi message model found this case: a line
is allocated, invalidated and completed, allocated again to the same entry, and
the first completion is then delivered a second time. The second allocation's
sector would turn valid before its own flash read has written DRAM. A generation
bit in the fill id would catch it, but ``fill_data`` has no spare bit, so the rule
stands in its place. Rule 4 is what makes a valid sector safe to read.


Resets
======

``rst_n`` alone
---------------

* Within four ``clk`` cycles of ``rst_n`` falling, ``lookup_ready``,
  ``winv_ready`` and ``fill_ready`` are 0 and ``resp_valid``, ``fread_valid``,
  ``mbist_done`` and ``mbist_fail`` are 0. A valid that falls this way is not a
  transfer. STATUS.CORE_RESET follows on the ``hclk`` side.
* Everything queued or in flight is lost. A lookup that was accepted but not
  answered gets no response, a speculative read not yet transferred is dropped,
  and every fill entry is forgotten. A running MBIST is abandoned.
* The tags, the PLRU state, the stream table and the counters return to zero.
  CTRL keeps its value and is transferred to the core again.
* The ports become ready once the zeroing and the configuration transfer are
  done. A lookup presented while ``lookup_ready`` rises is accepted on the first
  edge where ready is 1 and is answered normally, as a miss, since the cache is
  empty.
* Over AHB, ID, CTRL and STATUS work throughout. BIST, SNAPSHOT and the COUNT
  registers answer ERROR until the core is ready again. The snapshot is held
  through the reset and the initialization that follows it and is cleared when
  the initialization ends, so the COUNT registers read 0 once the core is ready
  again, until the next TAKE. A COUNT read in progress when ``rst_n`` falls
  returns the held snapshot or 0, or ends in ERROR, which can follow OKAY wait
  states.

``hresetn`` alone
-----------------

* While ``hresetn`` is low the slave ignores the bus and drives
  ``ahb_hreadyout`` 1 and ``ahb_hresp`` OKAY.
* CTRL returns to ``0x00001025``. The snapshot is held on the core side and keeps
  its values, and a TAKE in progress is abandoned.
* The functional ports carry on without a break. When ``hresetn`` rises, the
  reset value of CTRL is sent to the core, and training events use it as given
  under `Registers`_.
* An access in the first cycle after ``hresetn`` rises is served normally.
  STATUS shows the core's state from then on, and BIST, SNAPSHOT and the COUNT
  registers are served while the core is ready.

When ``rst_n`` ends while ``hresetn`` is still low, the core stays not ready until
``hresetn`` has risen and the configuration has arrived.


MBIST
=====

An MBIST starts with a write of 1 to BIST.START, which is taken only while the
core is ready, or on a rising edge of ``mbist_en``. An edge during the
initialization after a reset, or ``mbist_en`` already at 1 when ``rst_n`` ends,
starts the run as soon as the initialization is done. An edge while an MBIST is
busy is ignored, and a write to BIST then answers ERROR.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Phase
     - What the ports show
   * - start
     - STATUS.BIST_BUSY rises, BIST_DONE and BIST_FAIL clear, and ``mbist_done`` and ``mbist_fail`` fall. A lookup or invalidate accepted up to the cycle that ``lookup_ready`` and ``winv_ready`` fall is served normally.
   * - quiesce
     - ``lookup_ready`` and ``winv_ready`` stay 0. Queued host ops are answered on ``resp_``, and speculative reads already produced leave on ``fread_``. No new probes are made, and probes in the probe queues are discarded without being counted. ``fill_ready`` stays up, and the quiesce lasts until every fill entry of every bank is complete, so the controller must complete all its reads, speculative ones included.
   * - run
     - Every ready is 0 and nothing is sent while the March runs, for the time given in the Falsterbo-RCE specification, section MBIST.
   * - end
     - BIST_BUSY falls, BIST_DONE is 1 and BIST_FAIL is 1 if any bit mismatched. Both stay until the next start, and the pins follow them. The ports become ready again. Every tag and stream entry is zero, so every lookup misses. CTRL and the counters are unchanged.



Bank partition ports
====================

Each ``rce_bank`` is a hardened block with these ports. All its outputs leave
flops.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 64

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``
     - in
     - 1
     - ungated core clock. The root clock gate is inside.
   * - ``rst_n``
     - in
     - 1
     - synchronous active-low reset from the top
   * - ``bank_id``
     - in
     - 2
     - static bank index, tied at the top
   * - ``scan_en``
     - in
     - 1
     - 
   * - ``test_mode``
     - in
     - 1
     - 
   * - ``scan_in``
     - in
     - 4
     - four scan chains
   * - ``scan_out``
     - out
     - 4
     - 
   * - ``req_valid``
     - in
     - 1
     - one op, valid/ready
   * - ``req_ready``
     - out
     - 1
     - 1 only in the cycle before an issue slot, with the input register free
   * - ``req_data``
     - in
     - 80
     - request word, below
   * - ``bist_valid``
     - in
     - 1
     - one MBIST step, valid/ready
   * - ``bist_ready``
     - out
     - 1
     - 
   * - ``bist_data``
     - in
     - 12
     - BIST word, below
   * - ``resp_valid``
     - out
     - 1
     - one-cycle pulse with each response. There is no ready, because the top reserved the place.
   * - ``resp_data``
     - out
     - 64
     - as ``resp_data`` of the top
   * - ``fread_valid``
     - out
     - 1
     - one-cycle pulse with each speculative read, with its place reserved too
   * - ``fread_data``
     - out
     - 64
     - as ``fread_data`` of the top
   * - ``probe_done``
     - out
     - 1
     - pulse in each probe's B5, sent or dropped
   * - ``bank_event``
     - out
     - 14
     - one-cycle event pulses, below
   * - ``init_done``
     - out
     - 1
     - tag and PLRU zeroing finished
   * - ``idle``
     - out
     - 1
     - no op in the input register or pipeline
   * - ``pft_empty``
     - out
     - 1
     - no live fill entry
   * - ``bist_error``
     - out
     - 1
     - pulse when a BIST read mismatched


.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - req_data bits
     - Field
     - Meaning
   * - 2:0
     - op
     - 0 LOOKUP, 1 INVAL, 2 FILL, 3 PROBE, 4 REJECT
   * - 10:3
     - set
     - hashed set, zero for FILL
   * - 34:11
     - tag
     - LA[33:10], zero for FILL
   * - 40:35
     - NS
     - namespace, zero for FILL
   * - 48:41
     - mask
     - sector mask, for FILL the completed sectors
   * - 78:49
     - aux
     - For LOOKUP and REJECT the request id in bits 23:0, for FILL the entry in 5:0, the status in 7:6 and the check in 29:8, and for PROBE the distance in 2:0. Unused bits are zero.
   * - 79
     - allocate
     - allocate on a miss. Probes carry 1.


.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - bist_data bits
     - Field
     - Meaning
   * - 7:0
     - address
     - tag macro address, and PLRU row below 64
   * - 8
     - read
     - read and compare
   * - 9
     - expect
     - expected word, all 0 or all 1
   * - 10
     - write
     - write after the read
   * - 11
     - value
     - written word, all 0 or all 1


.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - bank_event bit
     - Event
     - Pulse for
   * - 0
     - LOOKUP
     - a lookup served
   * - 1
     - HIT
     - a HIT response
   * - 2
     - MISS
     - a MISS response
   * - 3
     - ALLOC
     - an ALLOC response
   * - 4
     - PENDING
     - a PENDING response
   * - 5
     - INVAL_HIT
     - an invalidate that found its line
   * - 6
     - CANCEL
     - an invalidate whose sector mask meets at least one pending sector of its line, cancelled already or not
   * - 7
     - FILL_DONE
     - a completion applied
   * - 8
     - FILL_STRAY
     - a completion dropped as a stray
   * - 9
     - PROBE_ISSUED
     - a speculative read sent
   * - 10
     - PROBE_DROPPED
     - a probe dropped in the bank
   * - 11
     - PREF_USED
     - a HIT that cleared a prefetched bit
   * - 12
     - TAG_PARITY
     - an op that met a way with a parity error
   * - 13
     - REQ_ERROR
     - a REJECT answered

