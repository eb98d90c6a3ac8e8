===========================
Falsterbo-RCE specification
===========================

Falsterbo-RCE keeps the tags of the SSD controller's DRAM read cache and decides
what to prefetch from flash. The controller caches host reads in DRAM as 32 KB
lines of eight 4 KB sectors. For every host read it asks this block whether the
line is cached, which of the requested sectors are valid and where the line lives
in DRAM. The block answers with a hit, a pending fill, a new allocation or a miss.
It also watches the host reads for sequential and strided streams and sends
speculative flash reads ahead of them. The block is built in ASAP7 and runs at
900 MHz (1.111 ns).

The ports and registers are specified in the Falsterbo-RCE interface, and what
the surrounding chip must do in the Falsterbo-RCE integration notes.


Design
======

The block has two levels. Four identical tag banks are hardened once as the
partition ``rce_bank`` and placed four times around a shared top ``rce_top``.
Each bank gets its own index from a static ``bank_id[1:0]`` input tied at the top.

.. list-table::
   :header-rows: 1
   :widths: 12 12 20 30 26

   * - Level
     - Module
     - Instances
     - Size estimate
     - First synthesis
   * - partition
     - ``rce_bank``
     - ``u_bank0`` to ``u_bank3``
     - 22,000 cells and 5 SRAM macros each
     - 9,736 cells, 3,151 flops
   * - top
     - ``rce_top``
     - one
     - 17,000 cells of its own and 2 SRAM macros
     - 30,538 cells, 8,724 flops


The plan's estimate was about 105,000 placed cells, of which 39,000 unique, and
22 SRAM macros. The first synthesis (Yosys, ASAP7 SS, the trial-placement run)
gives 69,482 cells in all, of which 40,274 are unique. The bank is far smaller
than estimated, even at the largest PFT allowed. The top is larger, because its
queues, response and speculative-read buffers, counters with their snapshot and
the two stream row buffers hold about 7,000 flops whose depths the throughput and
the register map fix. Both stay inside the 1.5 times the planned cells that
sign-off allows (66,000 for the bank, 51,000 for the top).

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Unit
     - Where
     - What it does
   * - ``rce_host_if``
     - top, west end
     - Port registers for lookups and invalidates, request parity check, hash, and pushes into the bank queues.
   * - ``rce_dispatch``
     - top, under each bank
     - One per bank. A host queue of 8 that keeps lookups and invalidates in arrival order, a fill queue of 4, a probe queue of 2, and the arbiter that loads one op at a time into a request register facing the bank.
   * - ``rce_resp_merge``
     - top, west end
     - A response buffer of 4 per bank, merged round-robin into a two-entry output stage that drives ``resp_``.
   * - ``rce_fread_q``
     - top, east end
     - A speculative-read buffer of 2 per bank, merged round-robin onto ``fread_``, and the fill port, which routes each completion to its bank.
   * - ``rce_stream``
     - top, centre
     - Stream detector on the two 64x256 macros.
   * - ``rce_prefetch``
     - top, centre
     - Turns confident streams into prefetch probes.
   * - ``rce_regs``
     - top, centre north
     - AHB-Lite slave, registers, event counters and the crossings between ``hclk`` and ``clk``.
   * - ``rce_mbist``
     - top, centre
     - March C- controller for all 22 macros.
   * - ``rce_bank``
     - partition
     - Tag pipeline, pending-fill table (PFT) and the bank's part of the MBIST datapath.


A lookup travels as follows. The port register in ``rce_host_if`` takes it,
checks its parity and hashes line address and namespace into a bank and a set.
The op waits in that bank's host queue until the arbiter offers it to the bank,
which looks the line up in five cycles and writes a response into its buffer in
``rce_resp_merge``. When the line is missing and the host asked for allocation,
the bank reserves a way and a PFT entry and answers ALLOC with the slot and the
entry. The controller then reads flash itself, writes the DRAM slot and reports
the completion on ``fill_`` with the same bank and entry. The bank marks the
sectors valid, and the next lookup hits.

Lookups with the train bit set also go to the stream detector. When a stream has
been confirmed often enough, ``rce_prefetch`` hashes the line a few strides ahead
and pushes a probe into the target bank's probe queue. If the bank allocates for
the probe, it sends a speculative read on ``fread_``, and the controller completes
it through ``fill_`` like a demand fill.

Three features follow the L2 tag pipeline of the OpenSPARC T2 processor (L2 tag
control, module ``l2t_tag_ctl``). A bank selects one way per cycle among BIST,
fill, hit and victim, functional fills are held off while BIST runs, and scan
forces every clock gate open.


Hash and slots
==============

The hash folds the 34-bit line address (LA) and the 6-bit namespace (NS) into
ten bits::

   h[9:0] = LA[9:0] ^ LA[19:10] ^ LA[29:20] ^ {LA[33:30], NS[5:0]}
   bank   = h[1:0]
   set    = h[9:2]
   tag    = LA[33:10]

The fold can be undone given the tag and the namespace, so the tag entry stores
only LA[33:10]. A bank rebuilds the low bits as
``LA[9:0] = {set, bank_id} ^ LA[19:10] ^ LA[29:20] ^ {LA[33:30], NS}``, which it
needs for speculative reads and for the LA check of a fill. The function
``line_hash`` in the package ``rce_pkg`` is the single definition for RTL,
testbench and model.

Because the bank comes from the lowest bits, consecutive lines rotate through the
four banks, and each bank sees every fourth line of a sequential command. Those
lines differ in LA[7:2], so they land in different PLRU rows and never wait on
each other in the hazard check. For example, eight consecutive lines in
namespace 5 map as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 20

   * - LA
     - Bank
     - Set
     - PLRU row
   * - ``0x2345670``
     - 3
     - 208
     - 16
   * - ``0x2345671``
     - 2
     - 208
     - 16
   * - ``0x2345672``
     - 1
     - 208
     - 16
   * - ``0x2345673``
     - 0
     - 208
     - 16
   * - ``0x2345674``
     - 3
     - 209
     - 17
   * - ``0x2345675``
     - 2
     - 209
     - 17
   * - ``0x2345676``
     - 1
     - 209
     - 17
   * - ``0x2345677``
     - 0
     - 209
     - 17


A slot is the 13-bit triple {bank, set, way}. There are 4 x 256 x 8 = 8,192 slots,
and the controller keeps one 32 KB DRAM buffer for each, 256 MB in all. The
mapping from slot to DRAM address is the controller's.


Tag entry and memories
======================

Tag entry
---------

Every way of a set has one 64-bit entry.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Bits
     - Field
     - Meaning
   * - 23:0
     - tag
     - LA[33:10] of the line
   * - 29:24
     - NS
     - namespace
   * - 37:30
     - valid[7:0]
     - the sector holds data that the controller may read
   * - 45:38
     - prefetched[7:0]
     - the sector was brought in by a speculative read and no lookup has used it yet
   * - 53:46
     - pending[7:0]
     - a flash read for the sector is in flight
   * - 61:54
     - cancelled[7:0]
     - the host wrote the pending sector after its read started, so the read's data will be dropped
   * - 62
     - parity
     - even parity over bits 29:0
   * - 63
     - parity
     - even parity over bits 61:30


A way is *present* when any of its sectors is valid or pending, and *empty*
otherwise. The all-zero entry that the initialization writes has good parity.
Only four sector states occur.

.. list-table::
   :header-rows: 1
   :widths: 10 10 12 68

   * - valid
     - pending
     - cancelled
     - State of the sector
   * - 0
     - 0
     - 0
     - absent
   * - 1
     - 0
     - 0
     - valid, and prefetched may be set
   * - 0
     - 1
     - 0
     - read in flight
   * - 0
     - 1
     - 1
     - read in flight, its data will be dropped on completion


A sector stays pending until the flash read that targets its DRAM slot has
landed. A way with good parity and any pending sector is never chosen as a
victim, so a slot is never given to another line while a read for it is in
flight. A way whose entry fails its parity check is counted (event TAG_PARITY),
never matches and is treated as empty: its pending bits are not used, and it is
eligible as a victim whatever they hold.

Macros
------

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Macro
     - Count
     - Where
     - Organisation
   * - ``fakeram_256x128``
     - 16
     - bank
     - Tag macro k (0 to 3) at address = set holds way 2k in bits 63:0 and way 2k+1 in bits 127:64.
   * - ``fakeram7_64x28``
     - 4
     - bank
     - PLRU state. Row = set[5:0], and the 7-bit field of set q = set[7:6] sits in bits 7q+6:7q, so one row serves four sets that lie 64 apart.
   * - ``fakeram7_64x256``
     - 2
     - top
     - Stream table. Row = namespace, macro 0 holds streams 0 to 3 (stream i in bits 64i+63:64i) and macro 1 streams 4 to 7.


Every macro sits behind a wrapper (``rce_sram_256x128``, ``rce_sram_64x28``,
``rce_sram_64x256``). Read data is valid only in the cycle after a read, because
the kit model drives X otherwise, so it is always captured in that cycle. We
write our own simulation models of all three macros, so that a write replaces the
word in every one of them. The kit's model of ``fakeram_256x128`` ORs the write
data into the word, and the two ``fakeram7`` macros ship without a model.

After reset each bank writes zeros through its 256 sets and 64 PLRU rows, one
per cycle, and the top writes zeros through the 64 stream rows in parallel. No
port is ready before that is done.

Pseudo-LRU
----------

Each set has a 7-bit tree, b0 to b6. A bit at 0 points to the lower-numbered side
below it.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bit
     - Chooses between
   * - b0
     - ways 0-3 and ways 4-7
   * - b1
     - ways 0-1 and ways 2-3
   * - b2
     - ways 4-5 and ways 6-7
   * - b3
     - way 0 and way 1
   * - b4
     - way 2 and way 3
   * - b5
     - way 4 and way 5
   * - b6
     - way 6 and way 7


A *touch* of way w sets every bit on w's path to point away from w. The victim
is chosen among the *eligible* ways, which are those with no pending sector and
those whose entry fails its parity check. If an eligible way is empty (a way with
a parity error counts as empty), the lowest-numbered empty eligible way is taken.
Otherwise the tree is walked from b0, taking the side that each bit points to
unless that side has no eligible way, in which case the other side is taken.
With no eligible way there is no victim and nothing is allocated.

For example, with every way valid, none pending and the tree at zero, the walk
gives way 0. Touching way 0 sets b0, b1 and b3 to 1, and the next walk gives
way 4.


Pending-fill table
==================

Every bank has a PFT of ``PFT_ENTRIES`` entries, 48 in this design. The plan
allowed 16 to 48, to be settled at trial synthesis against the estimate of
22,000 cells a bank. The first synthesis gave 6,342, 7,525 and 8,870 mapped
cells (before buffering and scan) at 16, 32 and 48 entries, so 48 comes nearest.
The estimate counted far more logic than the pipeline needs, and no logic is
added to reach it. An entry names one outstanding flash read.

.. list-table::
   :header-rows: 1
   :widths: 10 15 75

   * - Width
     - Field
     - Meaning
   * - 8
     - set
     - set of the way
   * - 3
     - way
     - way within the set
   * - 8
     - sectors
     - sectors still outstanding. The entry is live while this is not zero.
   * - 22
     - check
     - LA[21:0] of the line, compared with the check field of a completion
   * - 1
     - spec
     - the entry was allocated by a prefetch probe


A new entry always takes the lowest-numbered free entry. Four entries are held
back for demand misses, so a probe allocates only when more than four are free,
and at most 44 speculative reads are outstanding per bank. Every pending sector
of a bank is named by exactly one live entry. The cancel state lives in the tag
entry and not in the PFT, and a fill reads the tag entry in its own B2, after any
hold, so it never acts on a stale copy.

One entry is 42 flops, so the table is 2,016 flops at 48 entries. With the
48-to-1 read mux for fills, the free-entry search and the free count, it is the
largest part of the bank's logic.


Tag operations
==============

A bank applies every operation to the tag entry and the PFT at B4 (see
`Bank pipeline`_). A lookup with sector mask m first compares the tag and
namespace of all eight ways.

When a present way holds the line, the first row that applies gives the outcome.
The way is touched in every row but the last.

.. list-table::
   :header-rows: 1
   :widths: 30 10 14 16 30

   * - Condition
     - Status
     - Valid mask
     - Pending mask
     - State change
   * - a requested sector is pending and cancelled
     - MISS
     - ``valid & m``
     - 0
     - none
   * - every requested sector is valid
     - HIT
     - ``valid & m``
     - 0
     - prefetched bits of m cleared
   * - a requested sector is pending
     - PENDING
     - ``valid & m``
     - ``pending & m``
     - none
   * - allocate is set and a PFT entry is free
     - ALLOC
     - ``valid & m``
     - ``A = m & ~valid``
     - pending bits of A set, new PFT entry {set, way, A, LA[21:0], spec 0}
   * - otherwise
     - MISS
     - ``valid & m``
     - 0
     - none


When no present way holds the line, a lookup with allocate set, a non-zero mask,
a free PFT entry and a victim answers ALLOC with valid mask 0 and pending mask m.
The victim's entry is rewritten with the new tag and namespace, pending = m and
every other bit 0, a PFT entry {set, way, m, LA[21:0], spec 0} is taken and the
way is touched. Any other lookup of a missing line answers MISS with both masks
0 and changes nothing.

A MISS tells the controller to serve the host from flash itself, without a DRAM
slot. The first row exists because the read in flight will not deliver the
host's newest data. Note that a lookup with an empty mask answers HIT when the
line is present and MISS when it is not, and never allocates.

An invalidate with mask m changes only the way that holds its line. Every
pending sector in m gets its cancelled bit, and every other sector in m loses its
valid and prefetched bits. The PLRU state is not touched and there is no
response. An invalidate of a line that is not present does nothing.

A probe is dropped when any present way holds its line, even a way with only some
sectors valid. Otherwise, if more than four PFT entries are free and a victim
exists, the victim takes the line with pending = 0xFF, a PFT entry
{set, way, 0xFF, LA[21:0], spec 1} is taken, the way is touched and a speculative
read leaves with the slot, the entry and the probe's distance. Otherwise the
probe is dropped. Speculative reads always fetch the whole line.

A fill completion names entry E with completed sectors c, a status and a check.
It is a *stray* when E is not live, when the check differs from E's, or when c
has no sector in common with E. A stray is dropped and counted (event
FILL_STRAY) without any macro access. Otherwise, for every sector in
``x = c & E.sectors``:

* valid becomes 1 when the status is OK and the sector is not cancelled, else 0,
* prefetched becomes the new valid bit when E is speculative, else 0,
* pending and cancelled are cleared.

Then x is removed from E's sectors, and E is freed when none remain. Sectors of c
outside E are ignored, and a fill does not touch the PLRU state.

A lookup with a parity error becomes a REJECT, which has no macro access and
answers ERROR. BIST ops are described under `MBIST`_.

Examples
--------

**Invalidate during a fill.** A lookup of line X for 0xFF misses and allocates
way 5 with entry 7. An invalidate of sector 2 sets cancelled[2]. The completion
of 0xFF with status OK then sets valid = 0xFB, clears pending and cancelled and
frees entry 7. A later lookup of sector 2 with allocate set finds the line
present and the sector absent, and answers ALLOC for 0x04 with a new entry.

**Partial completion.** Entry 3 covers 0xFF. A completion of 0xF7 sets those
sectors valid, and the entry keeps sector 3. A lookup of 0xFF now answers PENDING
with valid mask 0xF7 and pending mask 0x08. A completion of 0x08 makes the line
fully valid and frees entry 3.

**Error completion.** A completion of 0x0F with status ERROR returns sectors 0 to
3 to absent. The next lookup of those sectors can allocate them again.


Bank pipeline
=============

A bank starts one operation every second cycle on a fixed issue grid, kept by a
free-running grid flop. All four tag macros and the PLRU macro are read at the
end of the issue cycle (B1) and written at the end of B4, three edges later. Reads
therefore fall on odd edges and writes on even edges, and they never meet on a
macro port.

.. list-table::
   :header-rows: 1
   :widths: 8 8 84

   * - Stage
     - Cycle
     - Work
   * - B0
     - c0
     - The input register takes the op. It is one op deep. ``req_ready`` leaves a flop and is 1 in a cycle only if the next cycle is an issue slot and the register will be empty then.
   * - B1
     - c1
     - Issue slot. Hazard check and issue decision in one cycle, macro address and enables driven to the pins. A fill takes its set and way from its PFT entry.
   * - B2
     - c2
     - The 512 bits of the four tag macros and the 28-bit PLRU row are captured in a gated register.
   * - B3
     - c3
     - 8-way compare of tag and namespace, parity, sector state and PLRU victim among the eligible ways. Results registered.
   * - B4
     - c4
     - One way select among BIST, fill, hit and victim. The new 64-bit entry is merged into its 128-bit word and written with the new PLRU row. PFT allocate, update or free.
   * - B5
     - c5
     - Response and speculative read formed and loaded into their registers at the end of the cycle.


Only the op in B3 can write after a younger op has read, because an op in B4 or
later has written by the time the next op reads. The hazard check therefore
compares set[5:0] of the issuing op (for a fill, of its PFT entry) with that of
the op in B3, and on a match holds the new op to the next slot, two cycles later.
Comparing set[5:0] covers both the same set and the same PLRU row. This check is
the bank's read-modify-write loop and is fixed to one cycle.

In the example below op B goes to the same PLRU row as op A and is accepted right
behind it. B is held once and reads at the end of c5, after A's write at the end
of c4.

.. list-table::
   :header-rows: 1
   :widths: 12 20 20 48

   * - Cycle
     - Op A
     - Op B
     - Note
   * - c0
     - B0
     - 
     - 
   * - c1
     - B1, read
     - 
     - 
   * - c2
     - B2
     - B0
     - ``req_ready`` was 1 in c2
   * - c3
     - B3
     - B1, held
     - A in B3 has the same set[5:0]
   * - c4
     - B4, write
     - waits
     - 
   * - c5
     - B5
     - B1, read
     - 
   * - c6
     - 
     - B2
     - 
   * - c7
     - 
     - B3
     - 
   * - c8
     - 
     - B4, write
     - 
   * - c9
     - 
     - B5
     - 7 cycles from input register to response register


From input register to response register an op takes 5 cycles, and 7 when held,
against the 8 allowed. An assertion in ``rce_bank`` calls ``$error`` for any op
that takes more than 8. B3 cannot be split, because a split would put the write
on a read edge, and a stage after B4 would use up the one spare cycle.

Macro enables follow the access, not the op, so that no macro is enabled in a
cycle that does not use it.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Macro
     - Read slot
     - Write slot
   * - tag
     - all four for LOOKUP, INVAL, PROBE and BIST, and only the macro holding the way for a FILL
     - only the macro holding the written way, and only when the entry changes. All four for a BIST write.
   * - PLRU
     - LOOKUP and PROBE, and BIST below address 64
     - when its row changes, and BIST writes below address 64


A REJECT, a stray fill and an idle cycle enable no macro.


Ordering
========

Host ops to one bank are served in arrival order. When an invalidate and a lookup
are accepted in the same cycle, the invalidate is ordered first. All ops of a
line go to the same bank, so the host ops of one line are always served in order.
A bank answers its lookups in the order it served them, and the four banks'
responses are merged round-robin, so responses of different banks may overtake
each other.

Fills and prefetch probes are not ordered against host ops. Their safety comes
from the per-sector state and the PFT, not from order. At each issue slot the
arbiter offers a waiting fill first, then the oldest host op, then a probe. A
lookup or reject is offered only when a place in its bank's response buffer is
reserved for it, and a probe only when a place in its bank's speculative-read
buffer is. Invalidates and fills need no place, so fills keep flowing however
long ``resp_`` or ``fread_`` are held, and a bank never stalls an op it has
started.

A bank's speculative read leaves the block only after every response that bank
produced before it has been accepted on ``resp_``. Together with the controller
rule in the Falsterbo-RCE integration notes, this keeps a DRAM slot from being
refilled before the controller has read it for an earlier hit.


Response output stage
=====================

Each bank's responses wait in its buffer of four, and ``rce_resp_merge`` moves
them round-robin into an output stage of two entries: the output register,
which drives ``resp_valid`` and ``resp_data``, and a skid entry behind it. The
stage takes a response in every cycle in which the skid entry is empty. The
response goes on to the output register when that register is empty or its
word is accepted in the same cycle, and into the skid entry otherwise. A full
skid entry moves to the output register at the next transfer, and no response
enters the stage until then. A response that finds its bank buffer empty goes
straight into the stage, so with ``resp_ready`` held at 1 a response leaves one
cycle after the bank's response register, and the stage passes one response
per cycle.

The place in the bank buffer, and with it the bank's response credit, comes back
in the cycle the response enters the stage. Because entry depends only on the
skid entry's valid flag, which is a register, ``resp_ready`` reaches only the
registers below and no clock gate enable. Both gates of the stage open on
registered terms, and ``resp_ready`` only chooses between the new and the held
word.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Register
     - Loads
   * - ``resp_valid``, ``resp_data``
     - the skid entry or the entering response, when the register is empty or ``resp_ready`` is 1
   * - skid valid flag
     - set when a response enters while the output register holds a word that is not accepted, cleared at the next transfer
   * - skid data and bank
     - on every entry while ``resp_valid`` is 1, used only when the flag is set
   * - transfer record
     - ``resp_valid & resp_ready`` and the bank of the word, every cycle


The transfer record tells the speculative-read queue in the next cycle which
bank's response was accepted, as the release rule in `Ordering`_ needs. A bank
then has at most seven responses produced and not yet recorded as accepted:
four in its buffer, two in the output stage and one in the transfer record.


Stream detector and prefetch
============================

A namespace has eight streams of 64 bits, stored as one 512-bit row across the two
stream macros.

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Bits
     - Field
     - Meaning
   * - 33:0
     - last
     - LA of the stream's last event
   * - 41:34
     - stride
     - signed stride in lines, 0 when none has been learned
   * - 43:42
     - confidence
     - 0 to 3
   * - 44
     - valid
     - 
   * - 45
     - re-anchor
     - the next event that chooses this stream only moves ``last``
   * - 48:46
     - age
     - 0 is the most recently used
   * - 63:49
     - 
     - zero


Lookups accepted with train set and good parity become training events, each with
LA, NS and the remaining lines of the host command. Two row buffers in flops hold
the rows of the two most recently used namespaces, so that events of those two
namespaces are served at one per cycle. Any other namespace costs a write-back of
a changed buffer and a row read. Both row buffers are empty after a reset and
after MBIST. Events wait in a 4-entry queue, and an event that finds the queue
full is dropped, counted (TRAIN_DROPS) and sets its namespace's dropped flag.
Which events are dropped depends on row-fetch timing.
The next event of that namespace to enter the queue clears the flag and carries a
re-anchor mark with it. The mark is taken at entry rather than at processing,
because an event queued before the drop must not use it up.

An event is processed on its row in the steps below. WINDOW, PF_DIST, PF_CONF and
PF_EN are fields of the CTRL register.

#. If the event carries a re-anchor mark, the re-anchor bit is set in all eight
   streams of the row.
#. For every stream i, ``delta_i = LA - last_i`` as a signed number, the plain
   difference of the two 34-bit addresses, without wrapping. An event at LA 0
   therefore does not make a stream at LA 2^34 - 1 a candidate. A stream is a
   candidate when it is valid and ``0 < |delta_i| <= WINDOW``, or when it is
   valid with a non-zero stride and ``delta_i == stride_i``. The chosen stream is
   the lowest-index stream with a non-zero stride, re-anchor clear and
   ``delta_i == stride_i``, or else the lowest-index candidate.
#. A chosen stream with re-anchor set takes ``last = LA`` and clears re-anchor,
   keeping stride and confidence. A chosen stream whose delta equals its stride
   is confirmed. Its confidence rises by one up to 3, and ``last = LA``. Any
   other chosen stream learns ``stride = delta_i``, with confidence 0 and
   ``last = LA``. With no candidate, the lowest-index invalid stream, or else the
   oldest (highest age, then lowest index), is allocated as valid with
   ``last = LA`` and stride, confidence and re-anchor at 0.
#. The chosen or allocated stream gets age 0, and every other stream whose age
   was at most that stream's old age ages by one, up to 7. Ties age too, so
   streams that all start at age 0 spread out as they are used.
#. A confirmation whose new confidence is at least PF_CONF, with PF_EN set and
   PF_DIST greater than the remaining lines, sends a probe for
   ``LA + stride * PF_DIST`` (wrapping at 34 bits) with distance PF_DIST.

The test on the remaining lines keeps us from prefetching lines that the host
command will read anyway. In a 32-line command the probes start only at its last
lines.

For example, single-line reads of LA 100, 101, 102, 103 and 104 in one namespace,
with CTRL at its reset value, allocate stream 0 at 100, learn stride 1 at 101 and
confirm at 102 (confidence 1). The confirmation at 103 reaches confidence 2 and
sends a probe for 105 with distance 2, and 104 sends one for 106.

The re-anchor bits keep a drop from teaching a false stride. Take two streams in
one namespace, stream 0 at LA 100, 101, 102 with stride 1 and stream 1 at 500,
502, 504 with stride 2, and let the event for 103 be dropped. The next event of
the namespace is 506, which re-anchors stream 1 and leaves re-anchor set in
stream 0. The following event, 104, lies 2 lines from stream 0's last event, but
stream 0 only moves to 104 and keeps stride 1. With a single flag per namespace,
506 would have used the flag up and stream 0 would have learned a stride of 2.

``rce_prefetch`` registers the target line, hashes it and pushes a PROBE into the
target bank's probe queue. A probe that finds the queue full is dropped and
counted (PROBES_DROPPED).


Protocol models
===============

The fill, invalidate and lookup protocol of a bank is model-checked in Murphi
(``rumur``) ahead of the bank RTL. ``make model`` runs both models outside CI.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Model
     - What it holds
   * - messages
     - Lookups with allocation, invalidates, victim choice, probes (a probe of a partly held line among them), full, partial and error completions in any order, duplicates and strays, and the controller's DRAM slot writes, which may land after the way was reused. A message that a state does not expect is an error.
   * - bank pipeline
     - The bank cycle by cycle with the issue grid, input register, hazard hold, read at B1, capture at B2, decision at B3, write and PFT update at B4, with tag entries, PFT and PLRU row, and only the holds stated in this specification.


Both run at the smallest size at which requests collide, which is one bank, two
sets sharing a PLRU row, two ways, two sectors and two PFT entries. They check
that no way is reallocated while a PFT entry names it, that every pending sector
has exactly one live entry naming it, that no valid sector holds data read before
its last invalidate, that host ops are served in arrival order, and that nothing
deadlocks. The data property uses a version number per sector, which an
invalidate bumps, against the version that the flash read captured.

At this size a probe allocates only while more than one entry is free, which
stands for the four held back in the design. The message model has one set and
three lines and explores 77,336 states in 16 s. The pipeline model has two sets
on one PLRU row and explores 8,785,652 states in 119 s (four threads). To stay
under five minutes, the pipeline model sends whole-line host ops only, always
allocates on a lookup and completes only with OK status, and neither model has
resets, MBIST, request parity, the top's queues and credits, or the host's own
DRAM reads. The models' own notes list these cuts in full.
One counterexample was found: a completion delivered twice is accepted once its
entry has been given to the same line again. The interface therefore forbids
repeated completions (Falsterbo-RCE interface, section Controller rules).


Clocks and power
================

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 1.111 ns
     - core, every unit but the AHB side of ``rce_regs``
   * - ``hclk``
     - 2.5 ns
     - AHB-Lite slave and registers, asynchronous to ``clk``
   * - both
     - 10 ns
     - scan shift


The ``clk`` pin is at the north end of the channel. The top's tree is built
without the banks, and each bank's clock pin is then fed from the root through
a buffer at the centre of the four pins and one beside each pin. A bank's
registers sit at its pin's arrival plus its own median clock latency, which the
bank's timing view records. Whichever level is early gets a chain of delay
buffers ahead of its tree, so the delay that lines the two levels up stands
above every clock gate. When the tree builder balances the banks itself, it
pads each register branch of the top below the gates instead, and the top's
root gate then clocks about 450 ps before the registers it serves.

Clock gating
------------

The job is power, so every register group that can stop does so.

* Each bank has a root gate at its clock pin, enabled when a request or BIST step
  is offered or an op is in the input register or pipeline.
* Every bank pipeline stage has its own gate, enabled by that stage's valid, and
  every PFT entry is gated by its write.
* The top has a root gate for the host interface, the response merge, the
  speculative-read queue, the core side of the registers and the top's own
  flops, enabled only by flops. Its enable
  takes the wake terms directly: a port register that holds a transfer, a
  configuration request and a change of ``mbist_en``. Everything else that
  keeps the top busy (a queue that is not empty, a busy unit or bank, a bank
  output, MBIST) reloads a four-cycle tail register, which holds the gate open.
  None of these terms can rise while the gate is closed, since work reaches the
  gated logic only through a wake term, and an assertion in ``rce_top`` checks
  that the gate never closes while any of them is set. Reset and initialization
  hold the gate open too. The top's root gate stays open at a quarter of the full
  lookup rate, because each lookup keeps some unit busy for more than four
  cycles.
* Each dispatch has a unit gate of its own, and so do the stream detector,
  the prefetch unit and the MBIST controller together. The unit gates sit
  beside the root gate, fed from the ungated ``clk``, and open only in cycles
  in which their unit has work (see `Unit gates`_). At a quarter of the full
  lookup rate they are meant to stop most of the top's clock tree.
* Below the root and unit gates, the top has stage gates for each dispatch, the
  response and speculative-read buffers, the counters and the two stream row
  buffers. The pointers and counts of every queue have a gate of their own, and
  so do each speculative-read buffer's indices and wait counts and the
  counters' increment registers.
* The port registers of ``lookup_``, ``winv_`` and ``fill_`` sit on their own
  gates, fed from the ungated ``clk`` and enabled by the port's valid. The rest of
  the top wakes one cycle after a transfer lands in a port register.

A root gate sits near its clock's source, so its clock arrives early, while a
port's budget counts from the registers' mean arrival. An enable taken straight
from a port therefore misses setup at a root gate once the tree is built (by
530 ps at the top in the first clock-tree run), which is why root gates see only
flops. At the top even a wide OR of flops spread over the die is too slow (it
missed by 390 ps after the second clock tree), so the busy terms go through the
tail register and only the few wake terms reach the gate combinationally.

Stage gates clock ahead of their registers too, by about 250 ps at the top, so
their enables avoid late terms in the same way. A queue's pointer gate opens on
a load or whenever the queue holds an entry, not on a push or pop, since a pop
follows a late grant or ``fread_ready``. A stream row buffer opens all
eight stream gates on a stage 2 update, instead of waiting for the per-stream
change flags, and an unchanged stream reloads its own value. The candidate
registers load on every update and only ``cand_valid`` qualifies them. A
response buffer's entry gate opens on every response from its bank, bypassed to
the output stage or not, so that the grant stays out of its enable. A
bypassed response then loads the free entry at the write pointer, which is
never read. No gate enable depends on ``resp_ready`` (see `Response output
stage`_). For the same reason a bank's gate enables take reset from its registered
reset and not from its ``rst_n`` pin.

Unit gates
----------

A unit gate opens when work can reach its unit and stays open while the unit
holds any. Every flop under it changes only on a push, a returned credit, its
own queued state, an MBIST step or a reset, and in each such cycle some term of
the enable is set. The table gives the terms, apart from the synchronized reset
and initialization that every gate has.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Gate (clocks)
     - Open while
     - Why nothing is lost while it is closed
   * - ``g_dispatch_gate[n]`` (``u_dispatchn``)
     - the host queue, fill queue, probe queue or request register holds an op;
       a response credit or an fread credit is out (``resp_credits`` below
       ``RESP_CREDITS`` or ``fread_credits`` below ``FREAD_CREDITS``); the host
       head holds an op for bank n; the fill head holds a completion for bank
       n; the prefetch target register holds a probe for bank n
     - Pushes come only from the three head registers, in a cycle in which one
       of them holds an op for the bank. Every response, speculative read and
       finished probe of bank n answers an op that took a credit when the bank
       accepted it, and the credit counts back only at the edge after its
       return, so ``credit_return`` of both buffers and ``probe_done`` always
       find the gate open. Pops, issues and the bank's ``req_ready`` act only on
       a queued op. MBIST's flush and holds change only a queue that holds an
       entry.
   * - ``u_stream_gate`` (``u_stream``, ``u_prefetch``, ``u_mbist``)
     - a training event is in ``train_valid``; the stream's queue, row fetch,
       stage 1 or stage 2 holds an event (``busy``); a candidate is in
       ``cand_valid``; the prefetch offset or target register is valid;
       ``ev_probe_drop`` is set; MBIST is busy, has a start pending or clears
       the stream
     - Training events come only through ``train_valid``, and a start only
       through ``start_pending``, which stays on the root gate. Everything else
       that moves these flops is their own state. ``ev_probe_drop`` is in the
       enable so that it clears in the cycle after it is counted. The other
       event pulses and the stream's BIST steps need no term: a dropped
       training event leaves the queue full, so ``busy`` holds in the next
       cycle, a row fetch is always followed by its capture, and every stream
       BIST step lies inside MBIST's busy, drain included.

The terms are flops or decodes of a few flops, because a unit gate clocks as
early as the root gate. A dispatch enable decodes 29 flops. Fifteen are in the
dispatch itself, which lies under the bank's pin window: its queue counts, its
request valid and its two credit counters. Two are the synchronized reset and
the initialization flag. Only the three head terms come from elsewhere, each a
valid flop and the two flops of its bank, twice over for the host head's pair of
ops: the host head at the west end, the fill head at the east end and the
prefetch target in the centre. For this the host interface keeps the bank of
each head op in flops beside its data, and the prefetch unit that of its target,
so the bank hash lies on the ``lookup_data`` and ``winv_data`` paths into the
head registers (two XOR levels). No bank output and no far busy term reaches a
unit enable. Synthesis maps the cones of the unit enables together with the root
enable's, in a module of their own.

The credit terms hold a dispatch gate open from an op's issue until its answer
has left the response or speculative-read buffer. In the testbench's workloads
the dispatch gates open in 41 to 55% of the quarter-rate cycles, and the stream
side's in none, since that run trains no stream. Every unit gate is closed in
the idle run.

Assertions in ``rce_top`` check the unit gates in every testbench run. No
push, credit, finished probe, issue, training event, BIST step or event pulse
passes a closed unit gate, MBIST is never busy while the stream side's gate is
closed, and every unit gate is closed in a cycle in which the root gate is.
The second check fails in the idle stretch of any run when an enable term is
stuck at one, a fault that otherwise costs only power.

Every gate enable also includes the domain's synchronized reset and
initialization in progress. Reset is synchronous, and a flop behind a closed gate
would otherwise keep its value through it. Every gate is forced open by
``scan_en`` on its test enable, and all gates use the wrapper ``rce_clock_gate``
around the kit cell ``ICGx1_ASAP7_75t_R``.

Only the reset synchronizers, the AHB reset register, the crossing
synchronizers, each bank's grid flop and the flops that make gate enables run
ungated. The grid flop must run free so that all four banks keep the same issue
phase, which MBIST relies on.

Power targets
-------------

The power budgets are measured on the final netlist with extracted parasitics by
the project's own scripts.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Target
     - Limit
   * - idle standard-cell power
     - at most 15% of the full-rate load
   * - quarter-rate standard-cell power
     - at most 40% of the full-rate load
   * - flops behind clock gates
     - at least 90%
   * - macros enabled in an idle cycle
     - none


The workloads come from the top testbench. *Idle* is a ready block with no
traffic, and *quarter rate* is one lookup every fourth cycle. *Full rate* is one
evenly hashed lookup per cycle on a warm cache. *Peak* makes every lookup a miss
with allocation and prefetch on, with an invalidate every fourth cycle, from a
fixed pattern (section Peak workload). The sign-off power and IR checks use the
peak run.

In an idle cycle every bank's root gate is closed, so the idle block clocks only
its trunk, the root gates and the few ungated flops.


Resets
======

Each domain has one active-low reset, ``rst_n`` for ``clk`` and ``hresetn`` for
``hclk``. ``rst_n`` is asynchronous and goes through a two-flop synchronizer
(``rce_reset_sync``). ``hresetn`` may be asserted asynchronously but is released
synchronously to ``hclk``, as AHB-Lite requires, and goes through one ``hclk``
register (``u_ahb_reset_reg``). AHB-Lite releases HRESETn just after a rising
edge of HCLK and expects the slave to be out of reset at the next edge, which a
two-flop synchronizer would miss. The flops of a domain are reset synchronously
from the synchronizer or the register, because ASAP7 has no scan flop with an
asynchronous reset, so the clock must run during reset. Each bank takes the
top's synchronized reset on its ``rst_n`` pin and registers it once more. With
``test_mode`` set, the synchronizer and the register are bypassed so that scan
controls reset.

A ``rst_n`` alone clears the pipelines, the queues, the PFT, the stream state and
the counters, and reruns the zeroing of tag, PLRU and stream macros. The AHB
registers keep their values. On leaving reset the core asks the ``hclk`` side for
a full configuration transfer and stays not ready until that transfer and the
initialization are both done. A ``hresetn`` alone returns the registers to their
reset values, and the ``hclk`` side sends the whole configuration again when it
leaves reset. What each reset does at the ports is given in the Falsterbo-RCE
interface, section Resets.


Clock-domain crossings
======================

.. list-table::
   :header-rows: 1
   :widths: 26 18 56

   * - Signal
     - Direction
     - Scheme
   * - configuration (CTRL fields)
     - ``hclk`` to ``clk``
     - request and acknowledge with held data, sent after ``hresetn``, on every CTRL write and on the core's request after ``rst_n``
   * - configuration request
     - ``clk`` to ``hclk``
     - level through ``rce_sync``, part of the handshake above
   * - counter snapshot
     - ``clk`` to ``hclk``
     - request and acknowledge with held data, 16 words of 32 bits
   * - STATUS bits
     - ``clk`` to ``hclk``
     - one ``rce_sync`` per bit
   * - BIST start
     - ``hclk`` to ``clk``
     - handshake through ``rce_sync``, ending in one ``clk`` pulse
   * - ``mbist_en``
     - pin to ``clk``
     - ``rce_sync``, rising edge taken after it
   * - ``rst_n``
     - pin to ``clk``
     - ``rce_reset_sync``
   * - ``hresetn``
     - pin to ``hclk``
     - none, released synchronously to ``hclk`` and taken through one register (``u_ahb_reset_reg``)


Every multi-bit value crosses as held data behind a synchronized request. Only the
STATUS bits cross one by one, and each of them is a level that means something on
its own. On the ``hclk`` side the synchronizers of the acknowledges and of the
STATUS bits are not reset by ``hresetn``, so right after a ``hresetn`` alone
they already show the core's real state. Each crossing path is bounded to one
``clk`` period by a maximum delay that ignores clock latency, and its hold check
is removed.


Test
====

Scan
----

Every flop is a scan flop. Each bank has four chains and the top four of its own,
one of them for the ``hclk`` domain, which makes 20 chains on ``scan_in[19:0]``
and ``scan_out[19:0]``. Chains are stitched after placement. Within a chain the
flops of one clock gate follow each other, ordered by location, because a shift
between the branches of two gates crosses unshared clock tree and most such
shifts need a hold buffer. A chain never mixes clock domains and never ends on a
synchronizer's first stage. The chain lengths are set after the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 10 12 14 18 46

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
     - Use
   * - func
     - 0
     - 0
     - 1.111 ns and 2.5 ns
     - normal operation
   * - shift
     - 1
     - 1
     - 10 ns
     - scan load and unload, every gate open, resets from the pins
   * - mbist
     - 0
     - 0
     - 1.111 ns and 2.5 ns
     - MBIST started from ``mbist_en``


MBIST
-----

``rce_mbist`` runs March C- on all 22 macros, with the elements up(w0),
up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0) and up(r0). Bank macros are tested
through the bank pipeline as BIST ops, all four banks in lock-step, with one way
select per cycle as for any other op. Each bank's ``bist_valid`` comes from a
register of its own, which holds the step until that bank takes it, and the next
step waits until all four have taken it; no ``bist_valid`` depends on a bank's
``bist_ready`` in the same cycle, since it opens the bank's root clock gate. The
stream's step strobe is registered too. A BIST step reads all four tag macros at
one address and, below address 64, the PLRU row. It compares every bit with the
expected all-0 or all-1 word in B3 and writes the next value at B4. The two
stream macros are tested in parallel, one row per step.

BIST ops pass through the same hazard check as other ops. Where an up element
turns into a down element and back (up(r1,w0) to down(r0,w1), and down(r1,w0) to
up(r0)), one address is read in two consecutive steps, and the second read must
come after the first step's write. The controller therefore leaves a gap of three
cycles before each element after the first, and after the last step it waits 16
cycles for the pipelines to drain before it reports done. One step takes two
cycles. A run takes 3,108 or 3,109 cycles, about 3.5 us, from ``fill_ready``
falling at the end of the quiesce to ``mbist_done`` rising, which includes the
gaps between elements and the final drain. A bank's issue grid takes an op on
every second cycle, so the first step waits one cycle more when the March starts
on the grid's other phase. Either figure holds for a run started by register or
by pin, with or without traffic before it.

A start first quiesces the block. Host ops and prefetch stop, the probe queues are
flushed, queued host ops are still served, and fill completions are accepted
until every PFT entry is free and every bank is idle with empty queues. Only then
does the March run, with fills held off, so no flash read is in flight for a slot
that BIST will overwrite. March C- leaves every word at zero, so the cache and
the stream table are empty afterwards. What the ports show during MBIST is given
in the Falsterbo-RCE interface, section MBIST.


Floorplan
=========

Top
---

The four banks sit around a horizontal spine that runs from the west edge to the
east edge.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Instance
     - Position
     - Orientation
     - Ports face
   * - ``u_bank0``
     - north-west
     - R0
     - south, onto the spine
   * - ``u_bank1``
     - north-east
     - MY
     - south
   * - ``u_bank2``
     - south-west
     - MX
     - north
   * - ``u_bank3``
     - south-east
     - R180
     - north


The gap between the two north banks and between the two south banks is a channel
of at most 10 um. The two stream macros (33.25 by 46.8 um) stand in the spine
centre and face each other across the stream detector. The host interface and
response merge sit at the west end, the speculative-read queue and fill router at
the east end, and each bank's dispatch logic under its pin window. The ``clk``
pin and all AHB and test pins sit at the north end of the channel and run down
it to the spine. The banks route only up to M6, but the global router takes M7
as full over a bank, so pins spread along the north edge were routed along the
die edge instead of over the banks (see the record of the first routing run).

The spine width comes from the wires that pass over a stream macro, where only M6
runs horizontally for the top. We count them from the unit ports.

.. list-table::
   :header-rows: 1
   :widths: 60 15 25

   * - Wires
     - Direction
     - Count
   * - two 80-bit host op words and four push strobes for the east banks
     - east
     - 164
   * - responses of the two east banks, valid and 64 bits each
     - west
     - 130
   * - speculative reads of the two west banks
     - east
     - 130
   * - fill completions for the two west banks, 38 bits and two push strobes
     - west
     - 40
   * - probes from the stream detector to one side, 80 bits and two push strobes
     - both
     - 82
   * - credits, release counts, queue status, MBIST steps and results, bank events, scan
     - both
     - about 94
   * - total
     - 
     - about 640


Over the macro, M6 has 46.8 / 0.064 = 731 tracks. We take 10% off for the M6
straps and plan to use at most half of the rest, which carries 329 wires. Above
and below the macro the spine also has M4 (20.8 tracks per um), of which the
local logic needs about half, and M6 (15.6 tracks per um, less 10% for straps).
At half use that strip carries about 12 wires per um, so the remaining 311 wires
need about 25 um. The spine is then 46.8 + 25 = 72 um, and we start at 75 um to
leave room for the stream detector's own wiring. The placed top has a spine of
75.06 um.

With the bank outline of the first pass below (122.184 by 122.04 um) and
channels of 8.088 um, the top's die is 254.664 by 321.3 um.

Bank
----

The bank is shown here as ``u_bank0``, whose ports face south. The four tag
macros stand along the north edge as two facing pairs. Macro 0 is mirrored with
its pins east and macro 1 has its pins west, with a datapath column between them
for ways 0 to 3. Macros 2 and 3 and ways 4 to 7 repeat the pattern, so macros 1
and 2 stand back to back and macros 0 and 3 are flush with the core's sides. The
read register and compare sit in the columns beside the macro pins. The PLRU
macro sits under the back-to-back pair with its pins west, and the PFT and the
control fill the band between the macros and the port window, which lies in the
middle of the south edge on M5. Every macro has a 2 um keep-out.

The 56% utilization is held on the routed bank, counting cells, tap cells and
macros over the core area.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - Area (um2)
   * - 4 tag macros, 16.72 x 84.0 um each
     - 5,618
   * - PLRU macro, 14.63 x 6.0 um
     - 88
   * - cells from synthesis, 22,000 at about 0.136 um2 each
     - 3,000
   * - scan flops in place of plain flops, about 12%
     - 360
   * - clock tree and timing repair, about 16% of the above
     - 538
   * - tap cells, every 25 um in every row
     - about 114
   * - routed total
     - about 9,718


At 56% the core would need 9,718 / 0.56 = 17,350 um2, near 132 by 132 um. The
first synthesis gave far fewer cells than the estimate (9,736 at 48 PFT entries),
and the placed bank with scan flops needs 1,969 um2 of standard cells. The core
is therefore sized from that figure::

   (5,706 um2 macros + 53 um2 taps + 1,961 um2 x 1.16) / 0.56 = 14,390 um2

which gives a core of 120 by 120 um and a die of 122.184 by 122.04 um. The
factor 1.16 is the expected growth from the clock tree and repair. The placed
bank sits at 53.7%. The tag macros fill 84 um of the 120, which leaves a 36 um
band for the PLRU macro, the PFT and control, and the datapath columns are about
26.5 um wide.

The bank has 259 signal pins in its window, which are 82 for requests, 14 for
BIST, 65 for responses, 65 for speculative reads, 14 event pulses, 4 status
outputs, the probe pulse, clock, reset, 2 for the bank index, 2 test controls and
8 scan. They sit on every fourth M5 track (0.192 um), so the window is about
50 um wide and centred on the edge. From west to east it holds responses and
status, MBIST and test, clock and reset, requests and then speculative reads, so
each group faces the top unit that it talks to.


Power grid and IR drop
======================

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Level
     - Grid
   * - bank
     - M1 and M2 rails along the rows, M5 straps 0.12 um wide and M6 straps 0.288 um wide, both at a 5.4 um pitch, supply pins on the M6 straps
   * - top
     - rails and M5 and M6 straps in the spine, M7 straps over the whole die joined to the bank supply pins, and M8 and M9 meshes fed from a 50 um bump array with VDD and VSS in a checkerboard


The IR analysis feeds each rail at its bumps, modelled by their pad footprint on
the M9 straps, not along whole straps. Same-rail bumps are 70.7 um apart on the
diagonal. The M8 and M9 widths and pitches come from an early IR run of the
placed top grid with the SRAM powers at the macro sites. That run (ir-grid-1)
found 2.80% on VDD with 1.6 um pairs every 25 um on both layers, against the
top's 2.0%. The grid now has M8 pairs of 2.0 um (the layer's widest) and M9
pairs of 3.2 um, both every 12.5 um, which dropped 1.70% on VDD and 1.44% on VSS
(ir-grid-2).

Budget
------

The limit is a static drop of 3% per rail at 1.25 times the power of the peak
workload. Static drop is linear in current, so this is 3% / 1.25 = 2.4% at peak
power. The drops of the two levels add, and we share them as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 12 22 54

   * - Level
     - Share
     - At 0.7 V (typical)
     - Path
   * - bank
     - 0.4%
     - 2.8 mV
     - from the bank's M6 supply pins down
   * - top
     - 2.0%
     - 14.0 mV
     - from the bumps to the bank pins, and the top's own cells
   * - sum
     - 2.4%
     - 16.8 mV
     - 


The bank's grid spans only about 132 um between M6 pins, and a block of this size
typically drops about 0.2%, so 0.4% leaves it twice that. The top carries the
current of all four banks from bumps 70.7 um apart, so it gets the rest.

SRAM power for IR
-----------------

The IR runs count each SRAM at its planned power estimate, taken as a total. The
power analysis already gives each macro its Liberty power in the peak run, so
the sign-off configuration adds only the difference, never less than zero.

The kit's Liberty files carry the same figures for all three macros, from one
typical view at 0.7 V and 25 C: 1.345 pJ of internal energy on each clock edge
and 128.9 uW of leakage. A macro whose clock toggled every cycle would draw
2 x 1.345 pJ x 900 MHz + 0.129 mW = 2.550 mW. In the peak run the macros' clocks
stop while their bank is idle, and the bank's sign-off power run (route-3, commit
be1720b) gives each tag macro 1.753 to 1.756 mW and the PLRU macro 1.751 mW. The
added figure is the estimate less the lowest Liberty figure of that macro, so
that every instance reaches its estimate. The stream macros' figure comes from
the top's sign-off power run.

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 16 16 12 14

   * - Macro
     - Count
     - Estimate (mW)
     - Liberty, peak run (mW)
     - Added per instance (mW)
     - Used (mW)
     - Total (mW)
   * - ``fakeram_256x128``
     - 16
     - 4.0
     - 1.753 to 1.756
     - 2.25
     - 4.0
     - 64.0
   * - ``fakeram7_64x28``
     - 4
     - 0.5
     - 1.751
     - 0
     - 1.751
     - 7.0
   * - ``fakeram7_64x256``
     - 2
     - 3.0
     - from the top's run
     - 
     - 3.0
     - 6.0


Note that the PLRU macro's Liberty power is 3.5 times its estimate. We keep it,
since it only makes the IR runs harsher. In one bank the SRAMs draw about
4 x 4.0 + 1.75 = 17.75 mW in the IR run, and the top's two stream macros 6.0 mW.


Timing
======

Timing is signed off at SS, 0.63 V and 100 C with 5% OCV, and hold also at FF,
with 35 ps setup and 8 ps hold uncertainty. SLVT cells may be at most 25% of all
cells.

Top ports
---------

Every top-level input and output is registered at the boundary, and port budgets
count from the mean clock arrival at the port registers. Inside, a port path
keeps the period less the outside delay and the setup uncertainty.

.. list-table::
   :header-rows: 1
   :widths: 34 16 25 25

   * - Ports
     - Clock
     - Outside delay
     - Left inside
   * - ``lookup_`` and ``resp_``
     - ``clk``
     - 500 ps
     - 576 ps
   * - ``winv_`` and ``fill_``
     - ``clk``
     - 445 ps
     - 631 ps
   * - ``fread_``
     - ``clk``
     - 555 ps
     - 521 ps
   * - ``ahb_``
     - ``hclk``
     - 1,250 ps
     - 1,215 ps


Bank ports
----------

Both sides of the bank boundary launch from flops near the pin window. Every
bank output leaves a flop, and the dispatch drives ``req_valid`` and
``req_data`` straight from its registers under the window. A launch costs about
75 ps of clock-to-output at SS, an inverter, a port buffer and 20 um of wire, so
the launching side owns 200 ps and the receiving side gets
1,111 - 35 - 200 = 876 ps. The MBIST steps come from the spine centre, up to
80 um from each window, and the top's core reset spans the die, so those inputs
get more time outside.

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Bank ports
     - Outside delay
     - Left inside the bank
   * - ``req_valid``, ``req_data``, ``bank_id``, test inputs
     - 200 ps
     - 876 ps
   * - ``bist_valid``, ``bist_data``
     - 400 ps
     - 676 ps
   * - ``rst_n``
     - 600 ps
     - 476 ps
   * - every output
     - 876 ps
     - 200 ps


No path runs from a bank output through top logic back to a bank input in one
cycle. The flat timing across both
levels is checked by the project's own script, because the top alone is timed
with the bank's Liberty model.

Tag path
--------

The tag macros' Liberty clock-to-output is 218 ps, about 240 ps with the 5%
derate and the load, which leaves about 780 ps of the cycle to reach the read
register in B2. B3 then has a full cycle from registered data for eight 30-bit
compares, parity over each 64-bit entry, the sector logic and the masked PLRU
walk.


Verification
============

The top testbench checks every response and every speculative read against a
reference model written from this specification, and the bank is tested where it
stands, through the top. Its runs are these.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - Content
   * - directed
     - every directed case, each named after the review finding it covers
   * - random
     - random traffic on all ports
   * - fullrate
     - random lookups, one per cycle, on a warm cache of 512 lines drawn 128 to a bank, so that the lookups are evenly hashed. It prints ``FIGURE lookups_per_kcycle N`` for the throughput given in the Falsterbo-RCE interface.
   * - sequential
     - sequential multi-line commands at one lookup per cycle with prefetch off, with the same figure
   * - streams
     - prefetch on, one and several interleaved namespaces and strided streams, with learned strides and probe targets checked. Three namespaces with all eight streams trained then take turns, so that each row is written back while the other buffer holds a different row and is fetched again into the other buffer, and every stream must confirm once more with its probe.
   * - quarter
     - one lookup every fourth cycle, for power
   * - idle
     - a ready block without traffic, for power
   * - peak
     - every lookup a miss with allocation and prefetch, and an invalidate every fourth cycle, from the fixed pattern below. This is the power and IR workload.
   * - mbist
     - MBIST started through AHB and by ``mbist_en`` in mid-traffic. Then, on an idle block, three MBIST runs with one bit stuck in a tag, a PLRU and a stream macro, each of which must end with ``mbist_fail`` and BIST_FAIL at 1. A tag way that reads with a parity error is looked up, invalidated and replaced. A last MBIST without a fault must end with both at 0.
   * - ahb
     - registers, reset values, errors, counter snapshot and crossings
   * - resets
     - ``rst_n`` alone and ``hresetn`` alone in mid-traffic, with an access in the first cycle after each


A case sticks one bit of one macro word through the package
``rce_tb_fault_pkg``, which our macro models read. The fault shows on the read
port only, so the word holds what was written once the fault is removed, and no
fault is set unless a case sets one.

Beside the bench, a four-state Icarus run checks that no control output is
unknown after reset, a scan shift simulation runs through every chain, and the
MBIST run passes on the final netlist.

Peak workload
-------------

The peak run draws nothing at random, so its power and the IR drop taken from
it do not depend on a seed. It waits for a cycle that is a multiple of 2,500,
where ``clk`` and ``hclk`` edges repeat their phase, primes the two stream rows,
and measures 3,000 cycles after a ramp of 400.

Namespaces 30 and 33 take turns line by line. Each reads host commands of eight
lines with a gap of eight lines after each command, namespace 30 from LA 16
upwards and namespace 33 on the same lines with LA bits 33 to 20 and bit 12
inverted, so consecutive lookups differ in 15 address bits and all six namespace
bits. The two lines of one offset hash 4 apart and reach the same bank in
consecutive cycles. Every lookup asks for all eight sectors with allocation and
training and meets a fresh line, so it misses and allocates. A lookup is offered
in every cycle, and the block takes it as soon as its bank's host queue has
room. With CTRL at its reset value the last two lines of a command send probes
into the gap. Within the first four blocks command lines hash to sets with bit 1
set and probe targets to sets with bit 1 clear, so no probe meets a host op in
its set and the testbench never holds a lookup back. The banks serve fills and
host ops ahead of probes, so under this load most probes are dropped from their
queue and stay unresolved in the testbench until the bank's next speculative
read. A line whose probe would meet such a probe in its set is sent as if its
command went on, so it trains without a probe. In every fourth cycle the line
looked up a fixed number of lookups earlier is invalidated, and the flash model
completes every read after a fixed delay.

``+peak_variant`` selects one of three variants.

.. list-table::
   :header-rows: 1
   :widths: 16 20 40 24

   * - Variant
     - Flash delay
     - Invalidated line
     - Invalidate mask
   * - short (default)
     - 20 cycles
     - 150 lookups back, already filled
     - 0xFF
   * - long
     - 120 cycles
     - 16 lookups back, still pending
     - 0xFF
   * - sector
     - 20 cycles
     - 150 lookups back, already filled
     - 0x01


The long variant keeps the most reads in flight that 48 PFT entries allow. At
125 cycles the burst of probes at the start, before the host queues fill, runs
a bank out of entries and a demand miss cannot allocate. Short is the default
because it gives the most lookups, fills and tag macro enables, and it leaves
the fill table far from full.
``checks/peak_activity.sh`` runs every variant under two seeds, requires the
same figures from both, and reports the activity of each (Project checks,
section Results).
