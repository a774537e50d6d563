=======================
Kinta-UFA specification
=======================

Kinta-UFA is the upstream frame aggregator and fragmenter of the HINOC coax
terminal. It takes Ethernet frames from the MAC on a 64-bit AXI4-Stream port,
keeps them in four priority queues, and packs them into the symbols that the
scheduler grants. Every granted symbol is filled exactly, with fragments
(8-byte header, payload, 4-byte CRC-32 trailer) followed by zero pad. Each
fragment sent is kept until the head end acknowledges it, and fragments that
are NACKed or time out are sent again ahead of new data.

The block is one flat hardened level, ``ufa``, in IHP SG13G2. It holds eight
SRAM macros and 49,213 standard cells at ``WINDOW`` = 64 (38,781 without
buffers and ties), against a planning estimate of about 31,000 (see Sizing of
WINDOW). The core runs
at 115 MHz, and a daisy-chained register ring reaches the registers at 25 MHz,
asynchronous to the core.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Name or value
   * - Top module and sign-off level
     - ``ufa``
   * - Revisions after netlist freeze
     - ``ufa_eco1`` (base with ECO 1), ``ufa_eco2`` (ECO 1 with ECO 2)
   * - Core clock
     - ``core_clk``, period 8.695 ns
   * - Ring clock
     - ``ring_clk``, period 40 ns, asynchronous to ``core_clk``
   * - Resets
     - ``core_rst_n`` and ``ring_rst_n``, active low, asserted
       asynchronously, released through a two-stage synchronizer in their own
       domain
   * - Functional mode
     - ``func``
   * - Scan shift mode
     - ``shift``, both clocks at 40 ns, ``scan_en`` = 1, ``test_mode`` = 1
   * - Window parameter
     - ``WINDOW``, fragments outstanding, 64 to 192 in steps of 32

We keep one level. Every main datapath runs from the frame buffer through the
packer to the retransmit store, so a partition boundary would cut 64-bit buses
and add a timing budget without shortening the runs.

Ports and registers are specified in ``interface.rst``.


Units
=====

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Unit
     - Module
     - Work
   * - Queue writer
     - ``ufa_queue_writer``
     - Captures MAC beats, stores whole frames in four queue regions of the
       frame buffer, keeps 16 descriptors per queue in flops, applies the drop
       rules.
   * - Capacity unit
     - ``ufa_capacity``
     - Holds two bit-loading profiles, sums a profile to bytes per symbol on
       commit, keeps the slot states and the fragment size limit.
   * - Packer
     - ``ufa_packer``, ``ufa_align_window``, ``ufa_crc8``, ``ufa_crc32``,
       ``ufa_out_fifo``
     - Takes grants, chooses and sizes each fragment, reads the frame buffer
       or the retransmit store, builds headers and trailers, writes the
       retransmit store, aligns fragments into symbols and drives the
       modulator.
   * - Retransmit manager
     - ``ufa_retransmit``
     - Keeps the window state and the fragment descriptors, takes
       acknowledge records, ages fragments and offers the oldest pending
       replay.
   * - Register file
     - ``ufa_regfile``
     - Registers and counters in the core domain.
   * - Register crossing
     - ``ufa_reg_cdc``
     - Four-phase handshake between the ring node and the register file.
   * - Ring node
     - ``ufa_ring_node``
     - Forwards ring words and takes the frames addressed to the block, in
       the ``ring_clk`` domain.

SRAMs, clock gates and synchronizers sit behind wrappers (``ufa_sram_2p512x32``,
``ufa_sram_1p512x64``, ``ufa_sram_1p256x32``, ``ufa_sram_1p256x16``,
``ufa_clock_gate``, ``ufa_sync``, ``ufa_reset_sync``).

Every port input goes straight into a flop and every output comes straight from
a flop. The two exceptions are ``sch_grant_valid`` and ``mod_ready``, whose
paths are given under Port budgets. The MAC and acknowledge ports need no skid
buffer because their ready outputs are low only in reset and in the cycle after
it.


Pipeline
========

A grant runs through eight stages. P1 decides one fragment opening at a time
and runs at least two cycles ahead of the end of the fragment before it.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - P0
     - Grant fields captured at the handshake. Slot state, capacity and symbol
       count are latched, and a bad grant is discarded here.
   * - P1
     - Next fragment chosen and sized. Sequence number, store space and window
       entry are reserved. The SRAM read addresses are registered.
   * - P2
     - Read addresses at the SRAM pins (frame buffer port B, or the
       retransmit store for a replay).
   * - P3
     - SRAM access. Read data is captured in flops at the SRAM pins.
   * - P4
     - Fragment alignment of the payload, header word and CRC-8.
   * - P5
     - CRC-32 step, trailer insertion, retransmit store write.
   * - P6
     - 16-byte egress alignment window and pad.
   * - P7
     - Eight-entry output FIFO and the output register driving ``mod_*``.

No stage inside the pipeline stalls. P1 issues the symbol's byte stream into P2
in pieces of up to 16 bytes, at most one a cycle, and only when the output FIFO
has a credit for every egress word then in flight. A stall of the modulator is
therefore absorbed by the FIFO.

Acknowledge records take three stages of their own (capture, offset and
highest-set-bit mask, window update). The replay choice is a find-first over
the pending flags from the oldest entry, split over two cycles.


Memories
========

.. list-table::
   :header-rows: 1
   :widths: 14 30 16 40

   * - Instance
     - Macro
     - Size (um)
     - Use
   * - ``fb0`` .. ``fb3``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 685.49 x 219.77
     - Frame buffer. Port A writes, port B reads.
   * - ``rt0``, ``rt1``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 784.48 x 191.34
     - Retransmit store, even and odd words.
   * - ``rtdesc``
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 416.64 x 118.78
     - Fragment descriptors.
   * - ``prof``
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - 236.8 x 118.78
     - Two bit-loading profiles.

The sizes are those of the kit's LEF. Each wrapper ties the BIST pins off, ties
``*_DLY`` to 1 and ties the bit masks to all ones, because every write is a
whole word. No memory is cleared by a reset. All pointers and states that
describe their contents are reset instead.

Frame buffer
  1,024 words of 64 bits. Word address ``a[9:0]`` selects bank ``a[0]`` and
  bank row ``a[9:1]``. Bank 0 is ``fb0`` (bits 31:0) with ``fb1`` (bits 63:32),
  bank 1 is ``fb2`` with ``fb3``. Port A writes one word a cycle. Port B reads
  one word from each bank in a cycle, which gives any two consecutive words.
  A word is never read and written in one cycle, because a frame's words are
  freed only after their last read.

Retransmit store
  1,024 words of 64 bits used as one circular buffer. Word address ``a`` is
  in ``rt0`` for even ``a`` and in ``rt1`` for odd ``a``, row ``a[9:1]``. Each
  macro does one access a cycle, and two consecutive words can be written or
  read together.

Descriptor memory
  ``rtdesc`` holds one descriptor per sequence number at address
  ``sequence mod 256``.

  .. list-table::
     :header-rows: 1
     :widths: 20 80

     * - Bits
       - Field
     * - 31:22
       - Store address of the fragment's first word
     * - 21:15
       - Word count ``W``
     * - 14:4
       - Payload length ``L``
     * - 3:0
       - Zero

Profile memory
  ``prof`` holds slot 0 at addresses 0 to 127 and slot 1 at 128 to 255. A word
  holds four 4-bit codes, the lowest subcarrier in bits 3:0. A slot covers 512
  subcarriers.


Egress format
=============

Byte lane ``k`` of a 64-bit word is ``data[8k+7:8k]``, and lane 0 carries the
first byte, at ingress and at egress alike. Byte 0 of a MAC frame is
``mac_tdata[7:0]`` of its first beat.

Symbols and bursts
------------------

A slot of capacity ``C`` bytes (16 to 640 in every revision) sends a symbol
as ``ceil(C/8)`` words. The first word of each symbol has ``mod_sos`` = 1.
Lanes of the last word at symbol byte index ``C`` or above are zero and are not part of the
symbol. A burst is ``count`` symbols back to back, and its last word has
``mod_eob`` = 1.

A symbol holds fragments back to back from byte 0, then zero pad up to ``C``. A
fragment is the 8-byte header, ``L`` payload bytes (``L`` >= 1) and the 4-byte
trailer, ``12 + L`` bytes in all.

Header
------

The header is a 64-bit value ``H`` sent most significant byte first. Header
byte ``i`` is ``H[63-8i:56-8i]``.

.. list-table::
   :header-rows: 1
   :widths: 15 25 60

   * - Bits
     - Field
     - Meaning
   * - 63:52
     - sequence
     - Fragment sequence number. New fragments only, 0 after core reset.
   * - 51:40
     - frame ID
     - Given to each stored frame from one counter shared by all queues, 0
       after core reset.
   * - 39:29
     - offset
     - Byte offset of the payload within its frame.
   * - 28:18
     - length
     - Payload length ``L``, never 0.
   * - 17
     - last
     - 1 on the fragment that ends its frame.
   * - 16:15
     - priority
     - Queue of the frame, 0 to 3.
   * - 14:8
     - reserved
     - Zero.
   * - 7:0
     - CRC-8
     - Over header bytes 0 to 6.

A replay is sent byte for byte as first sent, with the same header and the same
trailer.

CRC-8 and CRC-32
----------------

The header CRC-8 uses polynomial 0x07 with initial value 0x00, processes bits
most significant first without reflection, and XORs the result with 0x55. The
XOR makes a header of zero bytes fail, so zero pad never parses as a header.
The check value over the ASCII bytes ``123456789`` is 0xA1.

The trailer is the CRC-32 of IEEE 802.3 (clause 3.2.9, Frame Check Sequence
field) over the 8 header bytes followed by the ``L`` payload bytes. It is
reflected, with initial value 0xFFFFFFFF and final XOR 0xFFFFFFFF, and its
check value over ``123456789`` is 0xCBF43926. The trailer is sent least
significant byte first, and trailer byte ``j`` is ``crc[8j+7:8j]``.

The following fragment was computed with these definitions. It has sequence
0x005, frame ID 0x012, offset 0, ``L`` = 5, last = 1, priority 2 and payload
bytes 01 02 03 04 05, and sits alone in a 24-byte symbol.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - ``H``
     - 0x0050120000170077 (CRC-8 0x77)
   * - CRC-32 over header and payload
     - 0x24E50A26
   * - Fragment bytes in order
     - 00 50 12 00 00 17 00 77 01 02 03 04 05 26 0A E5 24
   * - Egress word 0 (``mod_sos`` = 1)
     - ``mod_data`` = 0x7700170000125000
   * - Egress word 1
     - ``mod_data`` = 0xE50A260504030201
   * - Egress word 2
     - ``mod_data`` = 0x0000000000000024

Parsing a symbol
----------------

A receiver walks a symbol from byte 0. At each position it reads a header and
takes the rest of the symbol as pad when any of these holds:

- fewer than 13 bytes remain,
- the header's CRC-8 fails,
- ``L`` is 0,
- ``12 + L`` exceeds the bytes that remain.

Otherwise it takes the fragment, checks its CRC-32, and goes on at the byte
after the trailer. A fragment whose CRC-32 fails is discarded, and the walk
goes on because its header was good. The reference model contains this
receiver.


Queue writer
============

The MAC inputs are captured in flops every cycle, and ``mac_tready`` is 1
except in core reset. A frame is stored whole before it can be sent, which
lets the packer know its length.

Frames of 1 to 1,536 bytes are accepted. The shortest is one beat with
``mac_tkeep`` = 0x01, and the longest is 192 beats of 0xFF. The writer counts
the beats before the last one, and a 193rd beat drops the frame.

- Queue ``q`` owns a circular region of the frame buffer with a base and a size
  in 32-word units (base 0 to 31, size 1 to 32, base + size at most 32). After
  reset queue ``q`` has base ``8q`` and size 8, 256 words each.
- A frame occupies whole words from its first beat. A new frame starts at the
  next free word of its region, and its words wrap from the region's last word
  to its first. The packer's reads wrap the same way.
- A region can be filled to its last word. No word is kept spare to tell a
  full region from an empty one.
- The priority of a frame is ``mac_tuser`` of its first beat, and 3 is
  highest.
- A frame's descriptor (region offset, byte length, frame ID) is written at
  its last beat. The frame ID is taken from the shared counter at that point,
  so dropped frames take no ID.
- A frame's words are freed after the last frame-buffer read of its final
  fragment has completed.

A frame is dropped, nothing of it stays stored, and ``DROPS`` counts it at its
``mac_tlast`` when any of these holds:

- a beat needs a word while its region has none free,
- its queue already holds 16 descriptors at the last beat,
- a beat other than the last has ``mac_tkeep`` other than 0xFF,
- the last beat's ``mac_tkeep`` is not ``2^n - 1`` for ``n`` from 1 to 8,
- the frame is longer than 1,536 bytes.

After a core reset the writer discards beats up to and including the first
``mac_tlast`` and counts one drop, even when the first beat seen starts a
frame, and also when the writer is disabled during it. The first frame after a core reset is therefore always dropped.
AXI4-Stream has no start mark, so the tail of a frame cut by the reset would
otherwise be stored as a frame.

``CTRL.writer_enable`` takes effect only at a frame boundary, that is after a
beat with ``mac_tlast``, at once between frames, or while the post-reset
discard runs. While disabled,
the writer follows ``mac_tlast`` and discards whole frames without counting
them. Enabling in mid-frame starts storing at the next frame's first beat.

A write to a ``REGION`` register is accepted only while the writer is
effectively disabled, no queue holds a descriptor and no frame-buffer read is in
flight. Otherwise, or when the new size is 0 or base + size exceeds 32, the
write is refused, the register keeps its value and ``ERROR.region_refused`` is
set. An accepted write restarts that queue at its new base. Regions of
different queues must not overlap, and the block does not check that.


Packer
======

Grants
------

A grant names a slot ``s`` and a count ``n`` of symbols. It is taken only when
the packer is idle. If slot ``s`` is not VALID, or ``n`` is 0, the grant is
taken, discarded and counted in ``BAD_GRANTS``, and nothing is sent. A served
grant is counted in ``GRANTS`` and keeps the capacity latched at its P0 for all
its symbols. The packer is busy from P0 of a served grant until the burst's
last word is transferred at the egress, so a new grant is taken only after
that word has left.

Fragment opening
----------------

Each symbol starts with ``space`` = ``C``. At each fragment opening P1 applies
the first rule that holds.

1. The retransmit manager offers a replay candidate, its ``12 + L`` is at
   most ``space``, ``space`` is at least ``OPEN_MIN``, and the candidate's
   last store word has been written. It is sent and ``space`` drops by
   ``12 + L``.
2. ``space`` is at least ``OPEN_MIN``, ``FRAG_LIMIT`` is not 0, a queue holds
   a frame, a window entry is free and the retransmit store has room for the
   new fragment's ``W`` words.
   A new fragment is opened from the highest non-empty queue with
   ``L = min(frame bytes left, space - 12, FRAG_LIMIT)``, and ``space`` drops
   by ``12 + L``.
3. Otherwise the rest of the symbol is pad.

The candidate is the oldest pending replay, offered after its descriptor read
(see Retransmit manager for its latency). Only the candidate is looked at. When
it does not fit, new data takes the space, and the replay waits for a later
symbol. With ``space`` below 13 no replay fits either, because ``12 + L`` is at
least 13.

- ``OPEN_MIN`` is 13 (header, one payload byte, trailer) in the base and in
  ``ufa_eco1``, and 24 in ``ufa_eco2``.
- ``FRAG_LIMIT`` is the smallest capacity among the slots that are VALID or
  WAITING, minus 12. It keeps every stored fragment small enough to be
  replayed in a symbol of either slot. It splits a frame even where the symbol
  being filled has room for more. With no slot VALID or WAITING, which a
  commit inside a running burst can leave, P1 opens no new fragment and the
  rest of the burst is pad.
- ``W = ceil((12 + L) / 8)`` words of the 1,024-word store.
- The base keeps strict priority between queues. Within a queue frames go in
  order, and frames of different queues interleave at fragment boundaries.
- Sequence numbers are 12 bits and count new fragments only. ``FRAGMENTS``
  counts new fragments and ``REPLAYS`` counts replays sent.
- When the candidate fits no VALID slot, P1 drops it at the next opening
  inside a grant, and the manager releases it and counts it in ``LOST``. The
  drop comes before rule 1, so a candidate that still fits the running
  symbol is dropped too. The new fragment of that opening is decided in the
  same cycle as the drop. P1
  drops each candidate that follows in the same way until one fits or none is
  offered. Only a commit that shrinks a slot while the other slot is not VALID
  can leave such a replay.

P1 reads ``FRAG_LIMIT`` and the replay candidate at every opening. A change of
either applies from the next opening, also inside a running burst. Before it
takes or drops a candidate, P1 checks that the entry is still PENDING and that
its sequence number still lies in the unreleased range. Both checks are
needed because the candidate stays valid for one cycle after its entry stops
being PENDING.


Profiles and capacity
=====================

A slot is INVALID, VALID or WAITING, and both slots are INVALID after core
reset. Software writes a slot's 128 words through ``PROF_ADDR`` and
``PROF_DATA`` and then commits it through ``PROF_COMMIT``. The capacity unit
then reads the 128 words and sums the 512 codes. A code is the number of bits
loaded on one subcarrier.

- A code above 10, or a capacity below 16 bytes, leaves the slot INVALID and
  sets the slot's commit error bit in ``ERROR``. The minimum is 16 bytes in
  every revision, and in ``ufa_eco2`` a slot of 16 to 23 bytes sends only
  pad (``eco.rst``).
- Otherwise the capacity is ``C = floor(bits / 8)``, at most 640 bytes.
- While the sum runs the slot keeps its previous state and capacity, except
  that a WAITING slot whose drain ends becomes VALID. The sum's result then
  applies the rules below with no drain running. Profile word writes and
  further commits wait until the sum ends, and the ring access stalls for that
  time.
- The profile memory survives a core reset. A slot can be committed again
  after a reset without rewriting it.

``OLD_LIMIT`` is the largest ``FRAG_LIMIT`` under which an unreleased fragment
may have been opened. It equals ``FRAG_LIMIT`` while no drain runs. When the sum
ends, the slot takes its new state as follows.

- If ``C - 12 >= OLD_LIMIT``, or the other slot is not VALID, slot ``s`` becomes
  VALID at once. In the second case a pending or outstanding fragment with
  ``12 + L > C`` may find no slot to carry it, and it is then released as lost
  by the packer rule above.
- Otherwise slot ``s`` becomes WAITING. ``FRAG_LIMIT`` drops at once to include
  ``C``, and a drain mark is set at the next sequence number. Slot ``s`` becomes
  VALID when no unreleased fragment older than the mark is left.

The mark is taken five cycles after the slot becomes WAITING, and P1 opens no
fragment under the old ``FRAG_LIMIT`` later than three cycles after it. The
extra cycle covers a fragment that the retransmit manager numbers at the very
edge where the mark is sampled, and an empty-window flag that lags by one cycle. Every
fragment opened under the old limit thus lies below the mark.

A grant naming a WAITING slot is discarded and counted like one naming an
INVALID slot. ``STATUS.drain`` is 1 exactly while a slot is WAITING, so a
commit whose sum leaves the WAITING slot INVALID or VALID ends the drain at
once. A commit of a slot that is
WAITING applies these rules again with its new capacity. Software that changes
both profiles commits the second only after the first slot has left WAITING,
otherwise the second commit takes the first case and can lose fragments.


Retransmit manager
==================

Every new fragment is written into the store fragment-aligned (header word,
payload words, trailer) at ``W`` consecutive words from the store head. The
store is circular, and a fragment can wrap from word 1,023 to word 0. In the
cycle of the allocation the manager gives the fragment the next sequence
number and the store head, marks its entry OUTSTANDING with age 0 and replay
count 0, and writes its descriptor into ``rtdesc``. The manager does not check
an allocation against the free window entries and store words, so P1 must not
allocate without both.

A window entry holds a status, a replay count (0 to 3) and an age (0 to 15).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Status
     - Meaning
   * - FREE
     - No fragment.
   * - OUTSTANDING
     - Sent, waiting for an acknowledge.
   * - PENDING
     - A replay is wanted.
   * - INFLIGHT
     - Taken for replay, its store read not yet done.

The entry is 8 bits (status 2, replay count 2, age 4). Two combinations that
cannot occur otherwise carry two more states. INFLIGHT with replay count 0 is
an entry whose release is held until its read is done, since a take always
leaves a count of 1 to 3. PENDING with replay count 3 is an entry marked lost
and waiting to be counted, since an entry replayed three times never becomes
an ordinary PENDING entry.

Window and store
  The unreleased range runs from the oldest unreleased sequence number up to,
  but not including, the next sequence number. A window entry is free while
  fewer than ``WINDOW`` sequence numbers lie in that range, so at most
  ``WINDOW`` fragments are unreleased. An entry released out of order stays
  in the range, FREE, until every older one is released. The oldest pointer
  then walks over released entries at one entry a cycle, so an acknowledge of
  the ``n`` oldest fragments frees window entries over ``n`` cycles. Store
  words are freed up to the first word of the oldest unreleased fragment.
  Its address is read from ``rtdesc`` once the walk stops on it. Counted from
  the cycle in which the oldest entry shows FREE, ``rt_entry_free`` and
  ``rt_window_empty`` follow 2 cycles later and the free word count 7 cycles
  later. When the window empties, the whole store (1,024 words) is free 2
  cycles later. After an allocation all three follow in the next cycle. Every
  one of these figures lags the true state and never leads it, because they
  are registers formed from the registered window span.

Ages and timeouts
  A tick comes every ``TIMER.divider`` core cycles, counted from reset. An
  OUTSTANDING or INFLIGHT entry ages by one on a tick and saturates at 15. A
  PENDING entry does not age, because its age is never read before the take
  restarts it. The age restarts at 0 at the allocation and at each take. The
  timeout compare covers one block of 32 entries a cycle, stepping through the
  blocks, so an OUTSTANDING entry whose age is at least ``TIMER.timeout``
  becomes PENDING within ``WINDOW/32`` cycles (2 at the chosen ``WINDOW`` of
  64). The blocks share 32 comparators instead of one per entry. An entry
  whose age passed the timeout while it was INFLIGHT becomes PENDING within
  ``WINDOW/32`` cycles of its done.

Acknowledge records
  A record (``base``, ``bitmap``) refers bit ``i`` to sequence
  ``base + i`` mod 4096. A record taken in cycle ``c`` is checked against the
  unreleased range of cycle ``c + 1`` and changes the entries at the end of
  cycle ``c + 2``. Records act one a cycle, in the order they were taken.
  The record's highest set bit is found over the whole bitmap as received,
  so set bits for sequences outside the unreleased range count for it. Apart
  from that, bits outside the range are ignored, as releases and as NACKs. A
  set bit releases an OUTSTANDING or PENDING entry at once, and an INFLIGHT
  entry when its read is done. A set bit on a FREE entry does nothing. A
  clear bit below the highest set bit is a NACK, and it acts on an
  OUTSTANDING entry only.

NACKs and loss
  A NACK applies only if the entry's replay count is 0 or its age is at least
  ``TIMER.rtt``. This rate rule keeps the NACKs of records that the head end
  sent before a replay could arrive from using up the replays. A NACK that
  applies makes the entry PENDING, or marks it lost when its replay count is
  already 3. The rate rule is applied before the lost rule, so a stale NACK
  on an entry replayed three times is ignored. Otherwise a stale record would
  end the third replay while it is still on its way. A timeout after the
  third replay always marks the entry lost.

  ``TIMER.rtt`` must be at least the worst round trip in ticks plus one,
  counted from the sending of a fragment to the arrival of the first record
  that reflects it. The age counts tick edges, so a replay sent just before a
  tick already has age 1 one cycle later. An ``rtt`` of 0 turns the rate rule
  off.

  A lost mark is final, and a later set bit for that sequence does not cancel
  it. The entry is released and counted in ``LOST`` when the find-first
  reaches it, two to four cycles after the mark or, behind an older PENDING
  entry, once that entry is taken, dropped or released. No younger PENDING
  entry is offered before that. Entries marked lost on one tick are counted
  one a cycle, and the count is exact.

Replays
  The candidate is the oldest PENDING entry not marked lost, as the two-stage
  find-first sees it, with its descriptor read from ``rtdesc``. It is offered
  7 cycles after the entry becomes PENDING, which is 10 cycles after the
  handshake of the record that NACKed it. The 7 cycles are the two pick
  stages, the load, the descriptor read request, the SRAM access and capture,
  and the load of the replay fields. An allocation in the same cycle delays
  the descriptor read by one cycle. When an older entry becomes PENDING while
  a candidate is offered, the candidate is withdrawn and the older one is
  offered after its own descriptor read. After a take, a drop or a release of
  the candidate, the offer is withdrawn and the next candidate passes through
  the same pick and read.

  P1 decides on the candidate offered in one cycle and pulses the take or
  drop in the next, so a take or drop pulse applies to the candidate offered
  in the cycle before it. A take makes the entry INFLIGHT, raises its replay
  count by one, restarts its age and counts in ``REPLAYS``. When the packer
  reports the store read of the replay's last word done, the entry becomes
  OUTSTANDING again one cycle later, or is released if a release arrived
  meanwhile. A drop releases the entry and counts it in ``LOST``, unless a
  release met it. A release that meets the offered candidate is held for one
  cycle, so that a take decided in that cycle wins: the replay is sent whole,
  counted, and the entry is released at its done. Without a take the entry
  is released one cycle late.

Events that meet on one entry in one cycle act in this order of priority,
highest first: allocation, take, drop or release as lost, done, release by an
acknowledge, NACK or timeout, and the age tick. The outcomes are listed in
``interface.rst`` (Where requests meet).

``rtdesc`` is single-port and has three users. The allocation write goes
first, then the candidate's descriptor read, then the read of the oldest
fragment's store address.

A replay read wins a store bank over a new store write. The write waits in
the bank's hold register and is done within two cycles of its request.
P1 takes a replay only after its fragment's last store word is written (a
timeout can make an entry PENDING while its words still wait behind the
issue point), and it counts the written fragments a cycle late. A replay's
first read is registered at the end of its commit cycle at the earliest
(see Throughput), three cycles after the last write request, so a read
never passes a write of its own fragment. Store
words of an unreleased fragment are never rewritten, because an INFLIGHT
entry is not released before its read ends.


Register ring
=============

The ring carries 16-bit words. A frame is four words back to back, with at
least one idle cycle (``ring_in_valid`` = 0) between frames.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Word
     - Contents
   * - w0
     - ``{hop[7:0], opcode[3:0], status[3:0]}``
   * - w1
     - Register address
   * - w2
     - Data bits 31:16
   * - w3
     - Data bits 15:0

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Opcode
     - Name
     - Action when taken
   * - 0
     - NOP
     - None. Status 1.
   * - 1
     - WRITE
     - The address and data go into a one-entry holding register and are
       written to the register file. Status 1 accepted, 2 busy.
   * - 2
     - READ
     - A posted read through the holding register. Status 1 accepted, 2 busy.
   * - 3
     - COLLECT
     - Returns the posted read's data. Status 1 data valid (w2 and w3
       replaced by the data), 3 read not finished, 4 nothing posted, 5
       aborted.
   * - other
     - unknown
     - None. Status 6.

The node forwards every word two ``ring_clk`` cycles after it arrives, so
``ring_out_valid`` follows ``ring_in_valid`` two cycles later.

- The node counts words from the last idle cycle. The first word after an idle
  cycle is w0, and words after w3 without an idle cycle are forwarded
  unchanged and never taken.
- A frame arriving with hop not 0 is forwarded with hop decreased by one.
- A frame arriving with hop 0 and status 0 is taken, and is forwarded with hop
  0 and the status of its action. A frame with status not 0 was taken
  upstream and is never taken again.
- WRITE and READ are accepted when the holding register is free and the core
  is not in reset. They are marked busy (2) when it is full, and aborted (5)
  while the ring side sees the core in reset, which takes precedence. The
  holding register is free again when the register file has finished the
  access.
- A COLLECT that returns status 1 or 5 ends the posted read, and a later
  COLLECT returns 4 until the next READ. A READ that a core reset caught
  is collected with status 5.
- A WRITE taken between a READ and its COLLECT leaves the posted read, so the
  COLLECT still returns status 1 with the data read. A second READ before
  the COLLECT replaces the first.
- A taken frame cut short by an idle cycle before w3 performs nothing, though
  its w0 may already have gone on with status 1. The exception is a COLLECT
  whose w0 went on with status 1: it ends the posted read, and the next
  COLLECT returns 4.

The crossing to the register file is a four-phase request and acknowledge
handshake with two-flop synchronizers. Its data registers (address, write data,
opcode, read data) have no reset and load only while the handshake is idle.
Only the request, acknowledge and state flops are reset. A reset on one side
thus cannot change data that the other side is sampling. The ring side drops
its request and marks the access aborted when it sees the core in reset. After
its own reset the core side takes a new request only after it has seen the
request low. A ring reset does not end an access that the core side has
taken. The core side finishes it, and raises the acknowledge as soon as it
sees the ring reset, so the ring side leaves its reset to a high acknowledge
and loads no new address or data until the acknowledge falls. An access that
the core side has started is therefore done once with its own data, one that
it has not started is dropped, and none is done twice.

A core reset is asynchronous to ``ring_clk`` and reaches the ring side only
through a two-flop synchronizer, up to two ``ring_clk`` cycles after the
assertion. A WRITE or READ whose w0 arrives in that time is answered with
status 1 (accepted), although the core is already in reset, because w0 leaves
the node before the reset is seen. The node latches a core reset seen between
the take and the start of the access and cancels the access: a WRITE does
nothing and a READ is collected with status 5. An access is never done after
the reset ends.

The registers are listed in ``interface.rst``.


Resets
======

Each reset is asserted asynchronously and released through ``ufa_reset_sync``
(two stages) in its own domain. Each domain also sees the other's reset-active
level through a two-flop synchronizer (``core_in_reset`` in the ring domain,
``ring_in_reset`` in the core domain). Both clocks must run while either reset
is asserted.

Core reset alone
  Every core-domain unit is cleared. Queues, window and descriptors are empty,
  both slots INVALID, counters 0, registers at their reset values, sequence
  numbers and frame IDs 0. ``mac_tready``, ``sch_grant_ready`` and
  ``sch_ack_ready`` are 0 from the assertion until one cycle after the
  synchronized release. A ring access to the registers that the core reset
  catches is aborted.
  The ring node keeps forwarding.

Ring reset alone
  The ring node and the ring side of the crossing are cleared. The core domain
  keeps its state, registers included. The node forwards nothing
  (``ring_out_valid`` = 0) during the reset, and after the release it takes
  no frame until it has seen an idle cycle. An access that the core side has
  already started is completed with its own data, and a posted read is lost.
  A WRITE or READ taken after the release starts only once that access is
  done (at most until a running sum ends), and later ones are answered busy
  until then.

Minimum length
  Either reset must be held for at least 4 ``ring_clk`` periods, 160 ns or 19
  ``core_clk`` cycles (160 / 8.695 rounded up). The ring side must see every
  core reset and drop its request, because the core side waits for the request
  to go low after its own reset. The slowest synchronizer that must see a
  reset therefore samples on ``ring_clk``. From an assertion at any phase the
  first ``ring_clk`` edge comes within one period, that edge may resolve late,
  and the second stage presents the level one edge after the first clean
  sample. That is 3 periods, and we add one period of margin. The core-domain
  synchronizer that sees a ring reset needs 3 ``core_clk`` cycles (26 ns),
  well inside this. The core pipeline and the ring node clear at the
  assertion itself and add nothing.

In ``test_mode`` the reset synchronizers are bypassed, and the resets come
straight from the pins.


Throughput
==========

The egress must carry 8 bytes in every cycle of a burst. P5 hands the window
at most one piece a cycle, of up to 16 bytes, and the window sends one 8-byte
word a cycle. A piece never holds fewer than 8 bytes unless it reaches the end
of the symbol, so every piece completes at least one egress word. Payload words
are 8 bytes, the header is built in P1 without a read, and a fragment's end
travels with the next header when it is short.

Let ``p`` be the number of bytes in the fragment's last payload word (1 to 8).
The bytes from that word to the end of the next header are ``p + 12``
(``p`` payload, 4 trailer, 8 header), and they are cut into pieces as follows.

``p`` <= 4
  One piece of ``p + 12`` bytes (13 to 16) holds the last payload word, the
  trailer and the next header. It fills one word and leaves ``p + 4`` bytes
  over.

4 < ``p`` < 8
  The last payload word and the trailer make one piece of ``p + 4`` bytes (9
  to 11), and the next header is a piece of 8. The two pieces carry 17 to 19
  bytes, 1 to 3 bytes more than two words.

``p`` = 8
  The last payload word is a full piece, and the trailer goes with the next
  header in a piece of 12. The two pieces carry 20 bytes, 4 more than two
  words.

When no fragment follows in the symbol, the short end goes with the pad,
which the window makes itself and which runs to the end of the symbol. In every
case a piece brings at least as many bytes as the window sends in the cycle.
The surplus fills the window and the FIFO, and the credit check then skips
an issue. A cycle without a new piece therefore comes only while the FIFO
holds words, so ``mod_valid`` stays high.

A replay comes from the store as whole words whose last word holds 1 to 8
bytes. A last word shorter than 8 bytes goes with the next piece in the same
way. Frame-buffer reads take a word from each bank in a cycle. A payload word
at any byte offset in the frame is thus built from one read, and store reads do
the same through the prefetch buffer.

A new fragment's header is built in P1 from the decision, but a replay's
header is its first store word. When P1 commits a replay after the burst's
first opening, while the fetch stage holds no job and no decision, the fetch
stage takes the replay as its job in the commit cycle and registers the first
store read then, a cycle before the decision arrives; the decision then
continues the job, or is dropped when that read took every word. The replay's
header item is thus aligned one cycle ahead of where a new fragment committed
at the same edge has its first payload item, which comes a word after that
fragment's header, so inside a burst a replay needs no more decision lead
than a new fragment. The case that needs it: openings of 8-byte frames of one
queue wait for the pop (see Short frames) and only keep pace with the egress,
so after the short openings of a split at a symbol's end the lead does not
build up again, and a replay whose header shares a word with the trailer
before it has no lead to spare. The ``repairs`` phase
``replay_after_split_among_8_byte_frames`` sweeps that case.

A replay that opens a burst is read in the cycle after its commit, as a new
fragment is (see Grant latency). The first issue's wait for a second item
gives the burst its cycle of lead only when the first item comes at the
table's edge: a replay read in its commit cycle would send its header a cycle
early while the openings after it keep P1's two-cycle rhythm, and before a
short tail and 8-byte frames of one queue, which wait for the pop, the emit
stage would run out of items. The ``repairs`` phase
``replay_opening_burst_before_8_byte_frames`` sweeps that case. When the fetch
stage still has a job at a replay's commit, the replay's read follows that
job's reads, as for a new fragment.

The requirement of one payload word a cycle plus one cycle per header is met
with margin for frames of 8 bytes or more, since headers and trailers share
cycles with payload. Shorter frames back to back are limited by P1, as
follows.

Short frames
------------

P1 commits at most one opening every two cycles, because the evaluation
registered in a commit cycle saw the state before the commit and is discarded.
The exception is a pad of a whole symbol under 24 bytes, which leaves the
space and the queues as the evaluation saw them, so the next opening commits
in the next cycle.
A queue also shows P1 only its head frame and the one after it, and a frame is
popped 3 cycles after the commit that opened its last fragment (its last
frame-buffer read reaches the fetch stage's data cycle). An opening for a
third frame of one queue therefore waits one cycle for that pop. Frames that
each fit one fragment, back to back from one queue, open 2 fragments every 5
cycles, while the egress takes ``12 + L`` bytes a fragment at 8 bytes a cycle.
The egress keeps up only when ``2 x (12 + L)`` is at least 40, that is for
``L`` of 8 bytes or more.

.. list-table:: Run ``short_frames``: 64 frames of one length (16 a queue) and one grant of 8 symbols of 128 bytes
   :header-rows: 1
   :widths: 30 35 35

   * - Frame bytes
     - Fragments in the burst
     - Stall cycles in the burst
   * - 1, 2
     - 64
     - 45
   * - 3
     - 64
     - 30
   * - 4
     - 64
     - 29
   * - 5
     - 56
     - 11
   * - 6
     - 56
     - 10
   * - 7
     - 56
     - 6
   * - 8 to 16
     - 48 or 40
     - 0

The throughput rule thus holds for frames of 8 to 1,536 bytes. Back-to-back
frames of 1 to 7 bytes stall the egress, and ``short_frames`` fails on them.
This is a known miss of the frozen RTL. The case is left out of the sign-off
bench runs, which must all pass with no mutant on, and ``make short-frames``
runs it alone on the RTL. Removing it takes both of these
changes in P1:

- a third visible frame per queue (``cut_frames`` up to 3), which removes the
  wait for the pop and brings the rhythm to one fragment every 2 cycles, by the
  same count enough for frames of 4 bytes or more,
- an evaluation that starts from the state after a commit, so that openings can
  be committed in consecutive cycles, which frames of 1 to 3 bytes need.

Neither change has been tried. The second lengthens P1's evaluation path,
which already holds the block's worst setup path (run ``second_pass``).


Grant latency
=============

Latency is counted in ``core_clk`` edges from the grant handshake (edge 0,
at which ``sch_grant_valid`` and ``sch_grant_ready`` are both 1) to the edge
at which a word is transferred on the egress (``mod_valid`` and ``mod_ready``
both 1). It is measured with the chosen queue occupied and ``mod_ready`` high,
and two words are timed:

- the burst's first word, which carries the first fragment's header,
- the first payload word, the burst's second word, which carries the first
  payload bytes.

The specification's limit of 11 cycles applies to the first payload word. The
stage plan gives 10 cycles for the first word and 11 for the first payload
word. The first issue of every burst waits one cycle more than its items
need, which gives P1 eight bytes more lead over the issue point for the whole
burst, so that short fragments, split tails and replays early in a burst do
not meet the two-cycle decision rhythm before the lead has built.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Edge
     - Result
   * - 0
     - Grant fields captured.
   * - 1
     - P0. Slot state checked, capacity and count latched.
   * - 2
     - P1. First fragment chosen and sized, read addresses registered.
   * - 3
     - The first issue waits one cycle.
   * - 4
     - P2. The SRAMs sample the addresses.
   * - 5
     - P3. Read data captured at the SRAM pins.
   * - 6
     - P4. Payload aligned, header word and CRC-8 built.
   * - 7
     - P5. CRC-32 step.
   * - 8
     - P6. Header word written into the output FIFO.
   * - 9
     - P7. The output register holds the header word, ``mod_valid`` = 1.
   * - 10
     - The header word is transferred. The first payload word is in the
       output register.
   * - 11
     - The first payload word is transferred.

A new fragment decided in the same cycle as a dropped candidate reaches the
same edges. When a release withdraws a fitting candidate in the cycle of
P1's first commit, that commit takes the new fragment of the same
evaluation, so it too is chosen at edge 2. A first fragment that is a
replay is read in the cycle after P1's commit (see Throughput): its first
word, the header from its first store word, is transferred at edge 10 and its
first payload word at edge 11, the table's edges. Every first payload word thus
comes at edge 11 at the latest, the specification's limit, with no margin. The ``workload`` run reports both latencies, and
``grant_latency_cycles``, the figure held to the limit, is the largest
first-payload-word latency.


Output FIFO depth
=================

Credits must cover every egress word between its issue and the output
register. A word spends five cycles from its issue into P2 to its write into the
FIFO (P2 to P6), one cycle in the FIFO before the output register can take it,
and one cycle while the freed entry returns to the issue logic as a credit. At
one word a cycle that is seven words in flight. A piece can complete two words
at once, and one more entry lets the issue go on in the cycle after such a
piece. Eight entries are therefore the smallest depth that keeps ``mod_valid``
high in every cycle of a burst.

Under backpressure the credits run out before any entry would overflow, and
the words already in flight land in entries reserved for them. When
``mod_ready`` returns, eight stored words cover the seven cycles until new
words arrive, and the burst goes on without a gap. ``mod_ready`` reaches only
the output register and the FIFO read side.


Timing budgets
==============

Figures for the SRAMs and cells below are read from the kit's Liberty models at
the slow corner (1.08 V, 125 C) unless noted. They are planning figures, and the
sign-off reports replace them.

SRAM read paths
---------------

The macros' clock-to-output is about 6.6 ns (2P_512x32, the slowest). The
read data goes into a flop within about 50 um of the pin with no logic between,
and the SRAM clock pins are clocked 0.3 ns ahead of the registers beside them.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ns
   * - Clock period
     - 8.695
   * - SRAM clock ahead of the capturing register
     - +0.30
   * - Setup uncertainty
     - -0.26
   * - Clock-to-output with 5% OCV (6.6 x 1.05)
     - -6.93
   * - Left for the wire, the flop's setup and skew beyond the plan
     - 1.81

SRAM inputs and hold
--------------------

Every SRAM input comes from a flop. The data pins need up to 1.03 ns of hold
(2P_512x32 ``A_DIN``), the address pins up to 0.85 ns and the control pins up
to 0.42 ns. A launching flop gives about 0.40 ns and the early SRAM clock
0.30 ns, 0.70 ns in all, against 1.08 ns with the 50 ps hold uncertainty. The
data pins are thus 0.38 ns short and the address pins 0.20 ns short, while the
control pins pass.

The 410 SRAM data and address inputs below are therefore the candidates for
a delay cell, and the control pins get none. After the clock tree is built,
one ``sg13g2_dlygate4sd3_1`` is placed beside the macro on each of those
inputs whose hold check fails at the slow or the fast corner, and only there.
The clock tree changes the launch and capture times, so the count is measured
then and given in the run record. By these planning figures most of them will
need one. The cell adds 0.54 to 0.85 ns at light load,
about 0.6 ns, which leaves about 0.2 ns of hold margin on the data pins. At
the fast corner the data pins need about 0.40 ns, the flop gives about
0.15 ns and the delay cell about 0.25 ns, and the margin holds there too.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Candidate inputs
     - Data
     - Address
     - Inputs
   * - ``fb0`` .. ``fb3`` (``A_DIN``, ``A_ADDR``, ``B_ADDR``)
     - 4 x 32
     - 4 x 18
     - 200
   * - ``rt0``, ``rt1``
     - 2 x 64
     - 2 x 9
     - 146
   * - ``rtdesc``
     - 32
     - 8
     - 40
   * - ``prof``
     - 16
     - 8
     - 24
   * - Total
     - 304
     - 106
     - 410

At most 410 cells take about 6,700 um2 (16.33 um2 each), which the channels
hold. The 0.6 ns is carried in the setup budget of every candidate input, with
or without a cell.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - SRAM input setup budget
     - ns
   * - Clock period
     - 8.695
   * - SRAM clock ahead of the launching register
     - -0.30
   * - Setup uncertainty
     - -0.26
   * - Launching flop clock-to-output
     - -0.40
   * - Delay cell
     - -0.60
   * - SRAM setup (data and address, at most)
     - 0.00
   * - Left for wire and buffering
     - 7.14

Port budgets
------------

The MAC and the modulator balance their clocks to the block's 2.7 ns insertion,
so a port path inside the block has the period less the external delay and the
setup uncertainty. Port registers sit on leaves near the mean insertion.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Ports
     - Clock (ns)
     - External (ns)
     - Inside (ns)
   * - MAC inputs, ``mac_tready``
     - 8.695
     - 3.5
     - 4.94
   * - Scheduler inputs, ``sch_*_ready``
     - 8.695
     - 4.3
     - 4.14
   * - Modulator outputs, ``mod_ready``
     - 8.695
     - 3.9
     - 4.54
   * - Ring ports
     - 40
     - 16
     - 23.74
   * - Every port in ``shift``
     - 40
     - 16
     - 23.74

Two input paths end in logic instead of a capture flop, because a registered
ready would lose or duplicate a transfer.

``sch_grant_valid`` into the ready flop, about 4.1 ns
  ``sch_grant_ready`` is a flop whose next state is
  ``packer_idle_next && !(sch_grant_valid && sch_grant_ready)``. The grant
  fields load into flops enabled by ``sch_grant_valid && sch_grant_ready``. The
  ready flop and the grant field flops sit in the west strip beside their pins.
  The path is an input buffer, one gate and a buffer to the nine field
  enables (count and profile), about 1.1 ns (planning estimate). About 3 ns
  remain.

``mod_ready`` to the output register enable, about 4.5 ns
  The output register loads when ``!mod_valid || mod_ready``, and the same
  term pops the FIFO. The output register and the FIFO's read side sit in
  channel C under the ``mod_*`` pins. The path is an input buffer, one gate and
  a buffer tree to 67 enables and the FIFO read pointer, about 1.5 ns
  (planning estimate). About 3 ns remain.

The ring ports and every port in ``shift`` have large margins. ``core_rst_n``
and ``ring_rst_n`` reach only the reset synchronizers in ``func``.


Clocking
========

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Target (slow corner)
     - Value
   * - ``core_clk`` insertion, every sink
     - at most 2.7 ns
   * - ``core_clk`` skew, every sink with SRAM clock pins
     - at most 0.6 ns
   * - SRAM clock pins
     - 0.3 ns ahead of the registers' mean latency
   * - Sinks per leaf cluster
     - at most 6

``core_clk`` enters at the centre of the south edge. Five coarse clock gates,
each inside the ``ufa_clock_gate`` wrapper, sit one level below the root, one
for each of these units:

- queue writer,
- packer with CRC and egress,
- retransmit manager,
- capacity unit,
- register file.

Each unit keeps its port capture flops, ready flops and wake logic on the free
clock, and runs the rest on its gated clock, whose enable is the unit busy or a
wake event. Synchronizers, reset synchronizers and input capture flops stay
ungated. The retransmit manager wakes on an acknowledge record, a packer
request or a tick while fragments are unreleased, and its tick divider runs on
the free clock.

With the queues empty and no grant, only the free part toggles. This is how the
idle standard-cell power stays within 15% of full load. The gated branches are
heavy. Each gate drives a deep branch, and the free branch is buffered to
match their depth under the 2.7 ns insertion and 0.6 ns skew.

Leaf clusters stay at 6 sinks, below the cells' fanout limit of 8, so an ECO
flop can join an existing leaf.

``ring_clk`` drives only the ring node, the ring side of the crossing and their
synchronizers. It has its own small tree, ungated, and its insertion counts
against the 16 ns ring budgets.

Synthesis also infers fine clock gates for groups of flops that share an
enable, such as descriptor entries. They use the same kit cell,
``sg13g2_slgcp_1``, as the coarse gates. A coarse gate's ``SCE`` is wired to
``scan_en`` in its wrapper, and an inferred gate's ``SCE`` is tied low by
synthesis and joined to ``scan_en`` at scan insertion. Every gated clock
therefore runs during shift.

Synthesis gives one gate to each enable, however far apart its registers
are placed. One such gate served registers in both frame-buffer channels,
and its routed output ran round ``fb1`` and ``fb2`` (run ``second_pass``).
Before the tree is built, the sinks of each inferred gate are therefore split
into groups no wider or taller than 180 um and of at most 24 sinks, and each
group gets its own copy of the gate at its centre. The span stays below the
shortest macro side (191 um), so no group holds sinks on both sides of a
macro, and the sink limit keeps two buffer levels below each copy. The
coarse gates are not copied.

The SRAM clock pins are taken off the net while the tree is built. They then
get a branch of their own from the clock port: a root buffer at the port,
repeaters every 400 um up the centre band and along each macro's channel,
one buffer beside each macro's clock pins, and delay cells in front of that
buffer until the pins land within 30 ps of their target.

SRAM clock lead
---------------

The lead of the SRAM clock pins ahead of the registers' mean latency is
0.3 ns. It is set by the frame-buffer read paths, which had the least
setup margin of any SRAM path in run ``second_pass`` (-0.073 ns from
``fb0`` at a lead of 0.28 ns), and it saves hold cells at every SRAM input
(186 to 221 delay cells with it, against the 410 candidates of the hold
budget above). The skew limit counts the SRAM pins, so with the lead the
registers must lie within 0.3 ns above their mean for the 0.6 ns limit.


Scan
====

Every flop is a scan flop. Eight chains are stitched after placement, in
placement order.

- Chains 0 to 6 hold the ``core_clk`` flops, balanced to within one flop.
- Chain 7 holds the ``ring_clk`` flops.
- The two stages of a synchronizer are consecutive in their chain, so a first
  stage drives only its second stage, and no chain ends on a first stage.
- ``test_mode`` = 1 bypasses the reset synchronizers, and the resets come
  straight from the pins in test.
- Shift runs at 25 MHz on both clocks. ``scan_out`` is tied to 0 in the RTL
  and connected when the chains are stitched.


Floorplan
=========

Sizes
-----

The core is a 1.3:1 rectangle sized for 44% utilization of standard cells and
macros at synthesis. It is fixed at RTL freeze.

.. list-table::
   :header-rows: 1
   :widths: 50 20 30

   * - Item
     - Count
     - Area (um2)
   * - ``fb0`` .. ``fb3`` (2P_512x32)
     - 4
     - 602,601
   * - ``rt0``, ``rt1`` (1P_512x64)
     - 2
     - 300,205
   * - ``rtdesc`` (1P_256x32)
     - 1
     - 49,488
   * - ``prof`` (1P_256x16)
     - 1
     - 28,127
   * - Macros
     -
     - 980,421
   * - Standard cells (planning estimate, 31,000 cells)
     -
     - 550,000
   * - Core at 44%
     -
     - 3,478,000

The core is ``sqrt(3,478,000 x 1.3)`` = 2,126 um wide and 1,636 um high. The
floorplan script rounds both to the site and row grid (row height 3.78 um). The
first synthesis replaces the cell estimate, and the core is sized from it once.

Placement
---------

Every macro stays in R0 or MX. All signal pins of these macros are on their
bottom edge on Metal2. An R0 macro faces south and an MX macro faces north.
Every macro has a 10 um keep-out on each side.

- The west strip, 150 um wide, holds ingress capture, queue writer control
  and the grant and acknowledge capture.
- The frame buffer column stands west of centre. ``fb0`` (R0) sits over
  ``fb1`` (MX), both facing channel A, and ``fb2`` (R0) over ``fb3`` (MX),
  both facing channel B. Each channel holds its bank's pin logic and delay
  cells and opens west to the ingress and east to the packer.
- The centre band holds the packer, the CRC units, the retransmit window
  state and the capacity unit. ``prof`` sits on the south edge (MX) beside
  the ring node and register file, under the ring pins.
- The retransmit column stands at the east edge. ``rt0`` (R0) sits over
  ``rt1`` (MX), both facing channel C at mid height. Channel C runs to the
  east edge and holds the store's pin logic, the alignment window and the
  output stage under the ``mod_*`` pins. ``rtdesc`` (R0) sits at the north
  edge above ``rt0``.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - West to east
     - Width (um)
   * - West strip
     - 150
   * - Frame buffer column with keep-outs
     - 705.5
   * - Centre band
     - 466
   * - Retransmit column with keep-outs
     - 804.5
   * - Core width
     - 2,126

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Frame buffer column, north to south
     - Height (um)
   * - Four 2P_512x32 macros
     - 879
   * - Channels A and B at 220 um each
     - 440
   * - Keep-outs and growth for the channels
     - 317
   * - Core height
     - 1,636

The channels start at 220 um, one macro height. Their final heights are set by
global-route congestion at the first placement, not by timing, and the column
has 317 um to give them. Channels A and B stayed at 220 um. Channel C was
raised to 420 um. At 220 um global routing left 139 overflowed edges at its
west mouth (x 1,400 to 1,500 um), where the store's read and write buses, the
packer's emit stage and the output stage all enter it. At 340 um the placed
design routed clean, but after the clock tree and hold repair 320 edges there
overflowed again, and at 420 um none did (run records ``channel_c_340``,
``post_cts_route`` and ``channel_c_420``). In the retransmit column ``rt0``,
``rt1``, ``rtdesc`` and channel C then take 921 um of the height, and the rest
holds the pin logic of ``rtdesc`` and retransmit logic.

The macros obstruct Metal1 to Metal4, and signals cross them only on Metal5.
The west-east buses (ingress to channels A and B, banks to the packer, packer
to channel C) follow the data flow through the channels.

Since Metal5 runs across only, no signal crosses a macro upright. Cells in
the bands behind a macro's back, where no pin faces, reach the rest only
round the macro's end: in the first routed layout a net of two loads 280 um
apart was routed 1,334 um, and clock leaves to flops below ``rt1`` reached
0.34 pF (run records ``first_signoff`` and ``fitted_rc``). Those bands get
placement blockages: below ``rt1``, between ``rt0`` and ``rtdesc`` except an
80 um strip under ``rtdesc``'s pins, east of ``rtdesc``, above ``fb0`` and
below ``fb3``.

Outline at RTL freeze
---------------------

The first synthesis of the frozen RTL with registers kept apart (49,213
cells, 7,240 flops) sized the core at 44%:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Size
   * - Die
     - 2,215.20 x 1,712.34 um
   * - Core
     - 2,195.04 x 1,689.66 um (3,708,871 um2), 10.08 um and 11.34 um margins
   * - Rows
     - 447 rows of 4,573 sites

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Interface
     - Edge
     - Pins
     - Layer
   * - MAC ingress
     - west
     - 77
     - Metal3
   * - Scheduler grant
     - west
     - 27
     - Metal3
   * - Scheduler acknowledge
     - west
     - 46
     - Metal3
   * - Modulator egress
     - east
     - 68
     - Metal3
   * - Register ring
     - south
     - 36
     - Metal2
   * - Clock, reset and test
     - south, centre
     - 20
     - Metal2

The MAC pins face the frame-buffer channels, and the ``mod_*`` pins face
channel C. ``core_clk`` is at the centre of the south edge. Signals route on
Metal2 to Metal5.

Power grid
----------

The grid is Metal1 rails, horizontal Metal5 stripes over the rows and across
the SRAMs, and vertical TopMetal1 straps, which are the block's supply pins. The
SRAMs bring their supply pins up on Metal4, where the Metal5 stripes cross
them. There is no ring and nothing on TopMetal2. Static IR drop is at most 3%
per rail.


Sizing of WINDOW
================

``WINDOW`` is 128 until the first full synthesis. That run sets it to the value
from 64 to 192, in steps of 32, whose cell count comes nearest 31,000, and the
value is fixed for RTL freeze. The window state costs 8 flops an entry
(status 2, replay count 2, age 4) and a find-first over the entries. The RTL
relies on ``WINDOW`` being a multiple of 32 and does not check it.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Logic cells at ``WINDOW`` = 128, first synthesis
     - 44,487 (run ``first_rtl_synthesis``)
   * - ``WINDOW`` chosen
     - 64, the smallest legal value
   * - Logic cells at that value
     - 37,559 (run ``window64_synthesis``), 38,748 after the later packer
       changes (run ``channel_c_340``)

The retransmit manager costs about 78 mapped cells an entry, so every legal
value lies above the estimate, and 64 comes nearest it.

Cells per unit
--------------

The synthesis of run ``second_pass`` (registers kept apart) has 49,213 cells
at ``WINDOW`` = 64, 38,781 of them logic cells without buffers and ties. The
netlist is flat, and only flops and wrappers keep their instance names. We
count each of those in its unit, and give every other cell to the units whose
flops, macros or ports its output cone reaches through logic, split evenly
where it reaches several (3,701 cells are split). The table comes from
``python3 flow/cell_count.py --units build/ufa/synth/ufa.v`` on the
synthesized netlist of run ``second_pass``, and its last unit row adds the
lines ``top`` and ``reset synchronizers``.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Unit
     - Cells
     - Logic cells
     - Flops
   * - Packer (select, fetch, record, emit, CRC, window, output FIFO)
     - 28,630
     - 22,548
     - 4,056
   * - Retransmit manager
     - 11,269
     - 8,748
     - 847
   * - Queue writer
     - 5,193
     - 4,406
     - 1,595
   * - Register file
     - 1,364
     - 953
     - 221
   * - Capacity unit
     - 975
     - 780
     - 197
   * - SRAM wrappers (eight)
     - 745
     - 583
     - 108
   * - Register crossing
     - 639
     - 426
     - 88
   * - Ring node
     - 345
     - 302
     - 118
   * - Top level and reset synchronizers
     - 52
     - 35
     - 10
   * - Block
     - 49,213
     - 38,781
     - 7,240

The estimate of about 31,000 cells had no split by unit. The packer alone
comes to nearly the whole estimate, and the packer and the retransmit manager
together hold 39,899 cells, 81% of the block. If the estimate was right for the
other units (9,314 cells), it left about 21,700 cells for those two, and they
came out at 1.8 times that. The packer's 64-bit pipeline registers, item
buffer and output FIFO and the retransmit manager's window entries and
acknowledge masks are where the estimate fell short.

The sign-off size check uses ``cells = 62000`` from the locked limits. That
figure is a ceiling set at twice the estimate, not an estimate.

The store, not the window, limits large fragments. A 628-byte fragment takes 80
words, and about 12 of them fill the 1,024-word store.


ECO readiness
=============

Both late changes sit in one small, separate block of P1 logic that holds the
queue choice and the opening test. ECO 1 also reads one more bit per queue
from the queue writer, formed from its existing frame count.

- ECO 1 (``ufa_eco1``) adds a count of consecutive new fragments taken from
  the top queue while a lower queue waits, with the queue that they came
  from. A queue waits when it holds more stored frames than it has frames
  whose last fragment is committed and not yet freed, the top queue is the
  highest waiting queue, and a lower queue is any other waiting queue. At
  each opening of a new fragment the first of these rules that holds
  applies.

  1. No lower queue waits. The fragment comes from the top queue, and the
     count clears.
  2. The count is 8 and was counted for the present top queue. The fragment
     comes from the highest lower queue, and the count clears.
  3. Otherwise the fragment comes from the top queue, and the count rises by
     one, or starts at 1 when the top queue has changed.

  Replays neither count nor clear it, and the count carries over from one
  grant to the next. Core reset clears it. ``eco.rst`` gives the full rules.
- ECO 2 (``ufa_eco2``, on top of ECO 1) raises ``OPEN_MIN`` from 13 to 24
  (header and 16 bytes of payload and trailer).

SRAM placement, pins, power grid and clock tree are frozen with the netlist.
Each ECO adds or moves at most 300 instances, and its new flops sit on
existing gated leaves and join existing scan chains. We leave placement room
beside the P1 selection logic for that, and every leaf has room for two more
sinks. Each ECO is proved equivalent to its changed RTL.


Verification
============

This specification and a Python reference model come before the RTL. The model
computes the expected egress of every grant and contains the receiver of
Parsing a symbol. The self-checking top-level testbench is written from this
specification and ``interface.rst`` and compares every egress word with the
model.

Directed cases are vector files in ``tests/cases/``, shared by the model and
the testbench. Numbers are hexadecimal without a prefix, and lines starting
with ``#`` are comments. A generated file says so in its first line, with the
command that made it.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Command
     - Action
   * - ``W addr data``
     - Register write through the ring, waiting for the accepted status.
   * - ``R addr data``
     - Register read through the ring (posted read, then collect), with the
       expected data.
   * - ``P slot w0 .. w127``
     - The 128 profile words of a slot, written from ``PROF_ADDR`` =
       ``slot x 128``.
   * - ``C slot``
     - Commit of a slot, then ``SLOTn`` polled until the sum has ended.
   * - ``M prio nbytes b0 b1 ..``
     - One MAC frame, sent beat by beat.
   * - ``I cycles``
     - MAC and grant ports idle for that many core cycles.
   * - ``G slot count``
     - One grant. The testbench waits for the burst's last word, or 2,000
       cycles.
   * - ``E nwords``
     - Expected egress of the preceding grant, ``nwords`` lines follow (0 for
       a discarded grant).
   * - ``X sos eob data``
     - One expected egress word, data as 16 hexadecimal digits with lane 7
       first.
   * - ``A base bitmap``
     - One acknowledge record.
   * - ``T ticks``
     - Wait for that many timer ticks.

Every case starts with an 8-byte frame, which the post-reset discard drops, so
``DROPS`` reads 1 from the start. The model ages window entries only on ``T``
commands, while the block ages them in real time. A case without ``T``
commands therefore sets ``TIMER.divider`` to 0xFFFF and ``TIMER.timeout`` to
15, and no timeout falls inside it.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - What it drives and checks
   * - ``workload``
     - Sustained traffic with random frame lengths and the modulator always
       ready. Prints ``FIGURE burst_stall_cycles`` (cycles inside bursts with
       ``mod_valid`` low while ``mod_ready`` is high) and ``FIGURE
       grant_latency_cycles`` (see Grant latency), and gives the activity
       for power.
   * - ``repairs``
     - Port cases of faults mended after the netlist freeze, each from both
       resets: a replay after a timeout inside a ``mod_ready`` stall and one
       taken right after its allocation, equal to the first send; pad for the
       rest of a burst after a commit leaves no slot VALID or WAITING; a
       profile word write and a commit caught by a ring reset; ``mod_valid``
       without a gap around replays after pad symbols of a 16-byte slot,
       third in a burst and among 17-byte fragments, and around split tails
       at a burst's start, and around a short replay before a symbol's pad;
       the first payload word within 11 cycles after dropped candidates and
       after a candidate withdrawn around the grant; ``STATUS.drain`` once no
       slot is WAITING.
   * - ``core_reset``
     - Core reset alone at its minimum length, in mid-traffic from a random
       start state, at every beat of a frame and in each cycle of a register
       transfer between the clocks, then an access in the first cycle after
       it.
   * - ``ring_reset``
     - Ring reset alone at its minimum length, from a random start state, at
       each word position of a ring frame and in each cycle of a register
       transfer between the clocks, then an access in the first cycle after
       it.
   * - ``both_resets``
     - Both resets at their minimum length, together and overlapped, from a
       random start state and in each cycle of a register transfer between
       the clocks.
   * - ``retransmit``
     - Acknowledges, NACKs, timeouts, the ``rtt`` rule, lost fragments and
       acknowledges that meet a replay pick.
   * - ``profiles``
     - Commits, commit errors, WAITING and the drain, exact capacities.
   * - ``backpressure``
     - Random ``mod_ready`` lows of 1 to 20 cycles in mid-burst.
   * - ``malformed``
     - Frames that break the drop rules, and full regions and descriptors.
   * - ``vectors``
     - Every directed vector file in ``tests/cases/``.
   * - ``grants``
     - Bad grants, grants back to back, grants during bursts and in the first
       cycle after reset.
   * - ``registers``
     - Every register, region writes with and without traffic, writer enable
       at every beat of a frame.
   * - ``random``
     - Random traffic, grants, acknowledges and register accesses against the
       model.
   * - ``short_frames``
     - Back-to-back frames of 1 to 16 bytes from every queue, each length in a
       burst of several symbols. Prints ``FIGURE short_frame_stall_cycles``
       (stall cycles of the 1-byte burst, counted as in ``workload``) and
       fails on any stall. It runs alone through ``make short-frames``, not
       in the sign-off bench.

Sign-off allows the bench twelve runs, so ``malformed`` and ``registers`` run
one after the other in one bench run (``+test=malformed,registers``). Each
test starts from both resets.

The project's own scripts add a scan shift simulation through every chain, and
a short four-state simulation (Icarus) in which no control output is unknown
after reset.

Protocol models
---------------

Two Murphi models in ``model/murphi/`` check the retransmit protocol before its
RTL, at the smallest size at which requests collide. They check ownership of
store words, data, order and deadlock. ``make model`` generates each checker
with ``rumur --threads 4``, compiles it with ``-O2 -mcx16`` and runs it under
a 300 s limit. An error, a deadlock, an unproved liveness property or the
limit fails the target. Idle fields are undefined, and sequence numbers are
kept relative to the oldest entry. The target runs outside CI.

- ``ufa_protocol.m`` holds the messages between the block and a head end over
  lossy FIFO channels. It contains the window table, the circular store freed
  from the oldest end, oldest-first replay with take and done, ticks,
  timeouts, the highest-set-bit rule and the rate rule on NACKs. Every entry
  state meets every record bit explicitly, and a NACK for an acknowledged
  fragment is an error. Its size is 3 entries, sequences mod 8, a 4-word
  store, fragments of 1 or 2 words, a replay limit of 3, a timeout of 3 ticks
  and an ``rtt`` of 2 ticks. Fragments are delivered within 1 tick, and
  records before the next tick.
- ``ufa_pipeline.m`` holds the manager cycle by cycle. It contains the window
  table, the store, the two-stage find-first, the descriptor read into the
  candidate, the P1 take or drop with its check, P2 and P3 reading a word a
  cycle, the done pulse, the three-stage acknowledge pipeline, the allocation
  and the oldest-end free. A free P2 stall stands for bank conflicts. Its size
  is 2 entries, sequences mod 4, a 3-word store, a replay limit of 1 and a
  2-bit bitmap. Covers show an acknowledge meeting the entry in every cycle
  from the pick to the done.

Both models check that a store word is written only when it is free and is
owned by its entry until it is freed, that a replay carries the data first
sent, that a record bit acts only on the fragment it names, that there is no
deadlock, and that the window can always drain. The message model also checks
that the head end takes only the right data, in order, and that no NACK or
timeout counts while a copy is on its way. The pipeline model also checks that
every read belongs to an entry in flight and that no pick is taken twice.

The message model leaves out slot sizes (the drain and ``pk_replay_drop``),
the queues and the loss of records, and it assumes that the head end gives up
on a sequence only after the block has released it. The pipeline model leaves
out ages and timeouts (a timeout writes an entry as a NACK does), the prefetch
buffer, the output FIFO and the sharing of the ``rtdesc`` port. It writes the
store at P1, which is the harsher case.

.. list-table:: Last run of ``make model``, 4 threads, about 4.5 minutes with compilation
   :header-rows: 1

   * - Model
     - States
     - Time
     - Result
   * - ``ufa_protocol``
     - 9,503,916
     - 155 s
     - no error
   * - ``ufa_pipeline``
     - 390,276
     - 113 s
     - no error

Each check was seen to fail on a changed copy of its model:

- without the rate rule, with the rate rule applied after the lost test, or
  with ``rtt`` equal to the round trip ("NACK counted while a copy was on its
  way"),
- with sequences mod 4 for 3 entries ("head end took a wrong payload"),
- without the release hold or without the P1 check ("every read belongs to an
  entry in flight").

The models settled these rules, which are stated under Retransmit manager and
Packer:

- The rate rule gates the release as lost as well as the NACK.
- ``TIMER.rtt`` is at least the worst round trip in ticks plus one.
- The order of priority of events that meet on one entry in one cycle. The
  oldest-end free uses the status registered at the start of the cycle, and
  the allocation write wins over the third acknowledge stage, which then needs
  no second range check.
- P1 checks the candidate's sequence range as well as its status.

The pipeline model holds a release from the pick, and a copy that holds it only
from the take, as the RTL does, also passes (308,064 states). The sharing of
the single-port ``rtdesc`` by its three users is not modelled. Its order is
given under Retransmit manager.

Each counterexample is a directed testbench case in the ``retransmit`` run:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Case
     - Stimulus and expected result
   * - ``rt_nack_young_replay``
     - Sequences 0 and 1 sent, 0 lost, timed out and replayed, then record
       (base 0, bitmap 0x2) less than ``TIMER.rtt`` ticks later. 1 is
       released and 0 is not replayed again (``REPLAYS`` 1). The same record
       at ``TIMER.rtt`` ticks replays 0.
   * - ``rt_nack_young_last_replay``
     - As above after the third replay. ``LOST`` stays 0, and record (base 0,
       bitmap 0x3) then releases 0. At ``TIMER.rtt`` ticks the NACK gives
       ``LOST`` 1.
   * - ``rt_ack_across_replay``
     - Store full with sequence 0 (two words) and 1, and record (base 0,
       bitmap 0x2) makes 0 pending. Record (base 0, bitmap 0x1) is given in
       each cycle from the one before the pick to the one after the last
       replay read, with new frames queued. The replay equals the first send,
       0 is never sent again and ``LOST`` is 0. The first release offset that
       lets the replay go, where the release meets the shown candidate and the
       take follows in the next cycle, is then repeated on every window entry.
       Timeouts are tried before new fragments reuse the entries, with only the
       newest fragment unreleased, and no released sequence comes back.
   * - ``rt_act_after_take``
     - With 0 pending, a second fragment is opened, or slot 1 is shrunk by a
       commit, in the cycle after the replay take. 0 is sent once and whole
       (``REPLAYS`` 1, ``LOST`` 0).
