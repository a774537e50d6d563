=======================
Kinta-UFA late changes
=======================

Two functional changes follow the netlist freeze. They are delivered as two
revisions of the block beside the base ``ufa``:

- ``ufa_eco1`` is the base with ECO 1, a turn for a lower queue after a run
  of eight fragments from the top queue,
- ``ufa_eco2`` is ``ufa_eco1`` with ECO 2, a larger opening minimum of 24
  bytes.

The base keeps strict priority and the 13-byte opening minimum. Both changes
act in P1, in ``ufa_packer_select``, where the base already chooses the queue
and decides every opening and every pad. ECO 1 also takes one more bit per
queue from the queue writer, and each revision has its own ``ID`` value.
Everything else in ``plan.rst`` and ``interface.rst`` holds for all three
revisions, the capacities that a commit accepts included.

.. list-table::
   :header-rows: 1
   :widths: 16 44 20 20

   * - Revision
     - Queue choice for a new fragment
     - ``OPEN_MIN``
     - ``ID``
   * - ``ufa``
     - Top queue
     - 13 bytes
     - 0x55FA0100
   * - ``ufa_eco1``
     - Top queue, lower-queue turn after a run of 8
     - 13 bytes
     - 0x55FA0101
   * - ``ufa_eco2``
     - As ``ufa_eco1``
     - 24 bytes
     - 0x55FA0102

Each revision is fixed in its netlist, and no register bit selects the rules.
The chip takes one of the three netlists, so the choice of netlist already is
the operator's approval, and a bit would add a register field, its read path
and a wire to P1 in a frozen layout for a choice that the netlists already
give. Software tells the revisions apart by ``ID`` bits 7:0, because the
queue order and the pad rule that it can observe differ between them.


Terms
=====

An opening is one P1 decision. It sends a replay, sends a new fragment, or
makes the rest of the symbol pad (``plan.rst``, Fragment opening). P1 commits
at most one opening every two cycles, or in consecutive cycles after a pad of
a whole symbol under 24 bytes, each on the evaluation that it made in the
cycle before, and that evaluation cycle is the decision time for every rule
below. Openings follow one another in the order in which P1 commits
them, which is the order of their first bytes at the egress. Two openings are
back to back when no opening lies between them, whether they fall in one
symbol, in two symbols of a burst or in two grants.

- A queue **waits** at an opening when, at the decision time, it holds more
  stored frames than it has frames whose last fragment P1 has committed and
  the frame buffer has not yet freed. These are exactly the queues that hold
  a frame with bytes that no new fragment has carried yet. A frame is stored
  once its descriptor is written after its last beat, and a dropped frame is
  never stored.
- The **top queue** is the highest waiting queue. It is the base's choice.
- A **lower queue** is a waiting queue below the top queue.
- New fragments are **consecutive** when no other new fragment is committed
  between them. Replays and pads may lie between them, and so may the end of
  a symbol or of a grant.

A frame that waits at an opening waits at every later opening until P1
commits its last fragment.

Decision time at the ports
--------------------------

The decision time is not seen at the ports, so a frame that arrives close to
an opening may or may not count for it. We tie the window to two transfers,
the frame's last beat on the MAC port at edge ``a`` and, at edge ``h``, the
egress word that holds the opening's first byte (header byte 0, or the first
byte of pad).

- If ``h - a`` is at least 40 cycles plus the number of cycles between ``a``
  and ``h`` in which ``mod_ready`` is low, the frame is stored at the
  decision time of that opening.
- If ``h - a`` is smaller, the outcome is free. The frame may count from this
  opening or only from a later one, and either is correct.

The window holds in every revision. In the base it bounds when an opening
must send a stored frame rather than pad, and in the revisions it also
bounds when a queue waits.

The 40 cycles hold three parts, 34 cycles in all, and a margin. A frame is
visible to P1's evaluation from the third edge after its last beat (capture,
descriptor push, queue state). From the evaluation to the commit is one
edge. After the commit, fewer than 104 bytes that P1 decided earlier wait for
their issue (``LEAD_BYTES`` of 96 and one word counted a cycle late), which is
at most 20 egress words even in symbols of 17 bytes, and at most 9 issued
words wait in the output FIFO and the output register. With ``mod_ready``
high these leave one a cycle, so the opening's first word follows within 30
edges, or within 9 edges of the commit when nothing waits ahead of it. A
cycle with
``mod_ready`` low moves every later transfer by one cycle, and P1 stops
within the same bounds, so such cycles add to the window one for one.


ECO 1, lower-queue turn
=======================

Rule
----

P1 keeps a count ``N`` of consecutive new fragments sent from the top queue
while a lower queue waits, and the queue ``R`` that those fragments came
from. ``N`` runs from 0 to 8. At each opening that sends a new fragment, with
``T`` the top queue, the first of these rules that holds applies.

1. No lower queue waits. The fragment comes from ``T``, and ``N`` becomes 0.
2. ``N`` is 8 and ``R`` is ``T``. The fragment comes from the highest lower
   queue, and ``N`` becomes 0.
3. Otherwise the fragment comes from ``T``. ``N`` rises by one if ``R`` is
   ``T`` and becomes 1 if it is not, and ``R`` becomes ``T``.

The count is thus always one of consecutive fragments of the present top
queue while a lower queue waits. A turn therefore goes only to a queue that
waited through the run of eight, because a lower queue stops waiting only when
it sends and a queue that starts to wait while it is the top queue starts a
new run.

The turn fragment is one fragment of the lower queue's head frame, sized by
the usual rule, ``L = min(frame bytes left, space - 12, FRAG_LIMIT)``. The
rest of that frame waits for the next turn or for the queues above it to run
empty. With queue 3 holding ten frames and queue 0 one, every frame short
enough for one fragment, the new fragments leave in the queue order 3, 3, 3,
3, 3, 3, 3, 3, 0, 3, 3.

We keep one count for all lower queues. The requirement gives the turn to the
highest lower queue and not to the queue that has waited longest, and one
count of the top queue's run is all that this needs. A count per lower queue
would take three counts instead of one, and with the turn given to the
highest lower queue it would break the rule. With queues 3, 2 and 0
waiting, queue 0's count would stay above 8 after queue 2's turn, so queue 2
would then take every opening and hold off queue 3.

What changes the count
----------------------

Apart from core reset, ``N`` and ``R`` change only when P1 commits a new
fragment.

- A replay leaves ``N`` and ``R`` unchanged, whichever queue its fragment
  came from. A replay repeats a fragment that was counted, or that took its
  turn, when it was first sent. Replays also go ahead of every queue by the
  base's rule, so counting them would let retransmissions decide the turn,
  and a lost fragment of the top queue could then keep a lower queue waiting.
- A pad leaves ``N`` and ``R`` unchanged, whatever its cause (space below
  ``OPEN_MIN``, no window entry, no store room, no queue waiting). A pad is
  no fragment of any queue.
- The end of a symbol or of a grant leaves ``N`` unchanged. A top queue that
  fills every grant with fewer than nine fragments would otherwise hold a
  lower queue off for good.
- Bad grants, profile commits, ``CTRL.writer_enable`` and register accesses
  leave ``N`` unchanged.
- Core reset clears ``N``. A ring reset leaves it unchanged, as it leaves
  every core-domain state.

Blocked turn
------------

A new fragment needs a window entry and store room for its ``W`` words
(``plan.rst``, Fragment opening), and the base pads the symbol when they are
missing. In ``ufa_eco1`` the test applies to the fragment that the rules
above choose. When rule 2 chooses the lower queue and its fragment finds no
window entry or too little store room, the symbol is padded, also when the
top queue's next fragment would fit. ``N`` stays 8, and rule 2 applies again
at the next opening, so the turn is not lost. The pad lasts until
acknowledges free the entries or words, exactly as a pad for a top-queue
fragment does in the base. The 11-cycle grant latency of ``interface.rst``
holds only with a window entry and store room for the chosen fragment, in
every revision.

Several lower queues
--------------------

Only the highest lower queue gets the turn, and ``N`` then starts again.
With queues 3, 2 and 0 waiting, the order is eight fragments from queue 3,
one from queue 2, eight from queue 3, one from queue 2, and so on. Queue 0 is
sent only when queue 3 or queue 2 runs empty. The lowest waiting queue can
therefore still be held off while two queues above it have traffic. This
follows from the requirement, which names the highest lower queue as the one
that sends, and we list it as a limit of the rule.

A new top queue
---------------

When the top queue changes, the next new fragment starts a new run.

- Queue 3 sends eight fragments while queues 1 and 0 wait, and then runs
  empty. Queue 1 is the new top queue. ``R`` is 3, so rule 3 applies, queue
  1 sends, and ``N`` becomes 1. Queue 0 takes its turn after eight fragments
  of queue 1.
- Queue 3 sends eight fragments while only queue 1 waits, and runs empty.
  Queue 0 then stores a frame. Queue 1 sends first, and queue 0 gets no turn
  for the run of queue 3, through which it did not wait.
- Queue 2 is the top queue with ``N`` at 5 and queue 0 waiting, and queue 3
  stores a frame. Queue 3 is the top queue and starts a run at 1, while
  queues 2 and 0 are lower queues.

``N`` and ``R`` are looked at only at openings that send a new fragment. A
top queue that runs empty and stores a frame again before the next such
opening keeps its run, because no fragment of another queue came between. A
queue 3 that fills a grant with seven fragments and runs empty, with queue 0
waiting, sends its eighth fragment in the next grant if it has stored a
frame by then, and queue 0 takes the turn after it.

Queues that P1 cannot see
-------------------------

P1 sees only the two oldest frames of a queue. The queue writer also gives
one bit per queue that is 1 while the queue holds three or more stored
frames, formed from its existing frame count. With both visible frames cut
and not yet freed, the queue waits only while that bit is 1. P1 therefore
knows at every evaluation which queues wait, and no opening is held for
that purpose.

When the queue that the rules choose has both visible frames cut and a third
frame stored, P1 cannot read the third frame's descriptor, and it holds the
opening until the older cut frame is freed. This is the base's hold, which
the base applies to the top queue. ``ufa_eco1`` applies it to the chosen
queue, the top queue or the turn queue, and never to any other. The older
frame's last fragment lies ahead of the newer one in the egress, within the
104 bytes that P1 may decide ahead of the issue, so the hold ends with that
fragment's last read, as in the base. A turn queue cannot meet it in practice,
because two of its frames would have to be cut in two turns, which are at
least nine fragments and more than 104 bytes apart. The throughput and the
latency of ``plan.rst`` are therefore unchanged. In the base a queue with both
visible frames cut and no third frame still counted as waiting and held the
top queue's opening. In ``ufa_eco1`` it does not wait, and the opening goes to
the next waiting queue or to pad at once.

Registers
---------

``N`` cannot be read over the ring, and no register bit changes it. ``ID``
reads 0x55FA0101. ``FRAGMENTS`` counts a turn fragment like any new fragment.
At the egress the turn is seen in the priority field of the headers.

Logic change
------------

In ``ufa_packer_select``, queue choice:

- ``waiting`` takes a queue with both visible frames cut only while its
  third-frame bit is 1,
- a 4-bit count ``run_count`` and a 2-bit ``run_queue``, with asynchronous
  reset, loaded at a commit with ``take_new``, and a flop ``run_full`` loaded
  beside them that is 1 exactly while ``run_count`` is 8,
- a second priority encoder over ``waiting`` with the top queue's bit
  removed, its OR as "a lower queue waits",
- a turn test formed beside the encoders from ``waiting``, ``run_queue`` and
  ``run_full``. A turn is due when ``run_queue`` waits with no waiting queue
  above it and one below it, which is the top queue matching ``run_queue``
  with a lower queue waiting,
- a 2-bit multiplexer that passes the second encoder's queue in place of
  ``choice`` when a turn is due, so that the hold and the sizing follow the
  chosen queue,
- one evaluate-stage flop that tells the commit to raise the count, the
  count being cleared otherwise.

In ``ufa_queue_writer``, ``qw_third_valid`` is a flop for each queue, loaded
with ``stored_next > 2`` under the reset and clock of ``stored_count``, so it
equals ``stored_count > 2`` in every cycle. It runs through ``ufa`` and
``ufa_packer`` to the select module. The register file changes ``ID`` bit 0.
These are twelve new flops, eight in ``ufa_packer_select`` and four in
``ufa_queue_writer``.

The third-frame flops and the turn test keep the queue choice short. In the
first layout of ``ufa_eco1``, the compare of ``stored_count`` in the queue
writer and a turn test taken from the choice lay on the path to the fragment
sizing (``eval_length``, ``eval_close_new``), which missed setup by 2 to 3 ns
at the slow corner.

Each new flop sits on an existing gated clock leaf of its own unit's gate
that has a free sink, beside the flops of its module, so the clock tree
gains sinks and no cells. Each new flop joins a chain of its clock that is
shortest at that moment, after that chain's nearest flop on the same leaf,
or else its nearest flop of all the shortest chains, so the chains stay
within one flop of each other. (Joined to the nearest flop alone, the seven
flops of an earlier ECO 1 RTL all went on chain 3, which then took six shift
cycles more a load than the others.)


ECO 2, opening minimum of 24 bytes
==================================

Bytes left in a symbol
----------------------

The bytes left in a symbol at an opening are the capacity ``C`` less the
bytes of every fragment already placed in the symbol, header, payload and
trailer included. They are the ``space`` of ``plan.rst`` (Fragment opening),
counted in bytes from the byte after the last trailer, or from byte 0 of the
symbol, up to byte ``C - 1``.

- The header and the trailer of the fragment to be opened lie inside this
  count.
- The 16-byte alignment window, the byte offset of the position within an
  egress word and the symbol's word count play no part. The window places a
  fragment at any byte offset, and the zero lanes of the last word at byte
  ``C`` or above are not part of the symbol.

Rule
----

``OPEN_MIN`` is 24 bytes, a header and 16 bytes, in ``ufa_eco2``. With fewer
than 24 bytes left, the rest of the symbol is pad, and no fragment is opened.
The 16 bytes after the header hold the payload and the 4-byte trailer, so a
fragment opened with exactly 24 bytes left carries at most 12 payload bytes.

- The minimum applies to replays as well as new fragments. With fewer than 24
  bytes left no replay is sent, also one of 13 to 23 bytes that would fit, and
  it waits for a later symbol. The requirement pads the symbol, and P1's
  opening and closing tests are shared by replays and new fragments, so one
  constant changes both. The replay rule of ``plan.rst`` (Fragment opening)
  carries the minimum.
- Fragment sizing is unchanged. ``L = min(frame bytes left, space - 12,
  FRAG_LIMIT)`` still applies, so a frame's last fragment can carry a single
  byte, and a fragment can leave 1 to 23 bytes, which are then pad. The rule
  decides where a fragment may start, not its length, and a sizing rule that
  avoided short tails would add an adder and a compare to the space count that
  updates every cycle.
- As in the base, P1 pads in the same decision as a fragment that leaves fewer
  than ``OPEN_MIN`` bytes.

The cases at the boundary, with no replay pending, a waiting frame of at least
13 bytes left and ``FRAG_LIMIT`` of at least 13, are as follows.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - Bytes left
     - ``ufa`` and ``ufa_eco1``
     - ``ufa_eco2``
   * - 13 to 22
     - New fragment of ``L`` = bytes left - 12, which fills the symbol
     - Pad to the end of the symbol
   * - 23
     - New fragment of ``L`` = 11, which fills the symbol
     - 23 bytes of pad
   * - 24
     - New fragment of ``L`` = 12, which fills the symbol
     - New fragment of ``L`` = 12, which fills the symbol
   * - 25
     - New fragment of ``L`` = 13, which fills the symbol
     - New fragment of ``L`` = 13, which fills the symbol

A shorter frame gives a shorter fragment, and the bytes that it leaves follow
the same table.

Small slots
-----------

The capacity unit is unchanged, so a commit whose sum gives 16 to 23 bytes
leaves the slot VALID in ``ufa_eco2`` as in the base. A symbol of such a slot
starts with fewer than 24 bytes left, so it is all pad, whatever waits and
whatever replay is pending, and a grant on the slot sends ``count`` symbols
of pad. The slot still sets ``FRAG_LIMIT`` to its capacity less 12, 4 to 11
bytes, so fragments in the other slot's symbols stay small enough for it, as
in the base. A replay candidate that fits such a slot fits a VALID slot and
is not dropped. While the slot is the only VALID one, the block keeps that
candidate, and those behind it, until a slot of 24 bytes or more is VALID.
Software that wants the slot to carry data gives it at least 24 bytes.

The requirement asks only for the pad, so we leave the capacity rule alone.
A slot of 16 to 23 bytes made INVALID would also turn its grants into bad
grants, which the scheduler sees in ``BAD_GRANTS`` and ``sch_grant_ready``,
and ``ufa_capacity`` would change as well.

With ECO 1
----------

The pad decision comes before the queue choice. An opening refused for the
minimum is a pad and leaves ``N`` unchanged. A turn due with 23 bytes left
therefore goes to the next new fragment, which is the first new fragment of
the next symbol, while with 24 or 25 bytes left a turn fragment of 12 or 13
payload bytes ends the symbol.

Registers
---------

``ID`` reads 0x55FA0102. ``ERROR`` and ``SLOTn`` behave as in the base. The
receiver's parsing rule is unchanged, because the pad is zero bytes as before.

Logic change
------------

In ``ufa_pkg``, ``OPEN_MIN_BYTES`` becomes 24, so ``OPEN_SPACE`` in
``ufa_packer_select`` becomes 12 instead of 1. That changes four compares
against constants (``open_ok`` and the three closing tests). The replay fit
test also takes ``open_ok``, one gate. In the base any replay that fits has
at least 13 bytes left, so the fit test alone was enough. With 24 bytes it is
not, and a symbol of fewer than 24 bytes whose first commit waits for the
decision lead, as under backpressure, would carry a fitting replay. The
register file changes ``ID`` bits 1:0. No flop is added, and
``ufa_capacity`` is unchanged.


Verification
============

The reference model takes the revision as an option, ``UfaModel(revision=...)``
with ``base`` (the default), ``eco1`` or ``eco2``, and ``--revision`` on its
command line. The receiver takes the opening minimum and reports a fragment
that starts with fewer bytes left. The model's unit tests cover:

- ECO 1 with runs of 8 and of 7, across grants, two lower queues, a new top
  queue during a run, a turn refused to a queue that did not wait through
  the run, a top queue above a run, replays of a higher and of a lower
  queue, a pad with the count at 8, a blocked turn, and a core reset,
- ECO 2 with 23, 24 and 25 bytes left, alone and with the turn at the
  boundary, a replay that would fit 23 bytes, symbols of 16, 23 and 24
  bytes, and the capacity rule unchanged,
- the base unchanged, by every directed vector file and by strict priority.

Two directed vector files hold cases for the testbench,
``tests/cases/eco1_turn.vec`` and ``tests/cases/eco2_tail.vec``, written by
``python3 tests/cases/eco_vectors.py``. They are listed in
``tests/cases/eco1_vectors.list`` and ``tests/cases/eco2_vectors.list``, in
the format of ``vectors.list``, with the base's vector files that hold on
that revision, and kept out of ``vectors.list``, which the base runs. Each
revision file passes on its own revision in the model and differs from the
base in its egress words. ``eco1_turn.vec`` also holds on ``ufa_eco2``
except for its ``ID`` read.

The testbench of a revision takes it from the define ``REVISION`` (1 or 2),
which the revision's ``design.json`` sets. The patch of each revision in
``eco/`` carries these bench changes with the RTL, so the base's bench stays
as it is. In a revision the strict-priority check becomes a check of the rules
above. The bench keeps every pair of ``N`` and ``R`` that the openings so far
allow, with every waiting set that the window of Decision time at the ports
leaves free, and fails a new fragment that none of them gives. Its check of
pad while a frame waits takes the fragment that the rules choose, and in
``ufa_eco2`` it fails any fragment that starts with fewer than 24 bytes left.
Two tests hold the directed cases, and the revision runs them after its
vector files in the run ``vectors,turn,tail``:

- ``turn``: runs of 8 and of 7 across grants, three waiting queues, a replay
  inside a run, a turn refused to a queue that did not wait through the run,
  a blocked turn, and a core reset in mid-run,
- ``tail``: 23, 24 and 25 bytes left, alone and with the turn due, a replay
  pending while 23-byte symbols are granted under backpressure, and a 16-byte
  slot.

Each test was seen to fail on a wrong design: ``turn`` on the base RTL and on
a ``ufa_eco1`` without the run queue compare, ``tail`` on a ``ufa_eco2``
without the ``open_ok`` term in the replay fit test.


Implementation
==============

Each revision is built by make from the final routed database of its start
(``make ufa_eco1-gds``, ``make ufa_eco2-gds``); the base's RTL, tests and
scripts stay as they are.

1. ``ufa_eco1-rtl``: the frozen sources are copied to the revision's build
   folder and the patches in ``eco/`` applied in order (ECO 2's on top of ECO
   1's); a patch that does not apply stops the stage.
2. ``ufa_eco1-synth``: the base's synthesis, settings unchanged, on the
   patched copy.
3. ``ufa_eco1-patch`` (``flow/eco_diff.py``): the changed logic. Registers
   match by name between the start's netlist and the new one. The endpoints
   whose next-state logic differs are found by simulation and structure, the
   new netlist's cones of those endpoints are cut at every net that equals a
   start net (by structure, or by simulation alone), and the logic between
   the cuts is synthesized again alone and proved equal to the cone it
   replaces. Then the start netlist as patched is proved against the new
   netlist whole: both are cut at their registers, macros and input ports,
   and Yosys proves by SAT, point by point, that every register's next state
   (D where every clock gate above it is enabled, Q elsewhere), every other
   register and macro input and every output port are equal. Points left
   unproved take the new netlist's own logic in a second attempt, with start
   nets reused by structure only in every cut cone and in those points'
   cones; a patch with a point still unproved after three attempts stops the
   stage. The stage then inverts one reconnected endpoint of the proved patch
   (``tests/cases/break_patch.py``) and the proof must name unproved points
   on it. ECO 2 starts from the base's netlist with ECO 1's patch applied
   under the names that ECO 1's routed stage gives its cells, and with the
   gates swept that that stage sweeps, so that its patch names only cells
   that ``ufa_eco1``'s database holds. The result is a list
   of gates, registers and cut points in ``patch.json``.
4. ``ufa_eco1-route`` (``flow/scripts/eco_apply.tcl``): the patch is mapped
   into the routed database by readable edits, cells found by name: new
   gates and flops are created and connected, the changed endpoints are
   reconnected, start gates left without loads are swept, and the new flops
   go on an existing gated leaf of their unit's clock gate and into a
   shortest scan chain of their clock, after its nearest flop. Repairs run only where the patch leaves a
   miss that the start did not have, in three rounds, each on legalized
   places: new and resized cells are legalized with every other cell
   locked, then ``repair_design`` and ``repair_timing`` run on placement
   estimates (judged at the unlegalized centroids, the repairs of attempt
   7 read -0.286 ns and routed to -2.058 ns). Wires are removed only on
   changed nets and on nets whose lower-layer wires lie over a new cell,
   clock nets excepted (routed again, one clock trunk net of attempt 8 grew
   from 137 to 336 fF and cost 35 hold endpoints); detailed routing, marker
   and open-net passes follow (a marker pass reopens the clock nets over its
   markers too: a kept clock wire has no guide, so the router cannot move
   it, and 40 markers of a polish round stood until the 28 clock nets over
   them were reopened), and the database is written before any
   extraction. On a final database the nets carry no guides, so the
   guide test finds no net over the new cells and routing does not converge
   (runs/release_revisions.rst). The stage now decides from the nets' wire
   shapes (``wire_reopen.tcl``): the nets whose Metal1 or Metal2 wires lie
   over new cells, over the cells of open nets or in the gcell of a new
   antenna diode lose their wires before a global route, so that they get
   guides, and every kept net loses its guide after it. On the release base
   that routed ECO 1 to 0 router violations, 0 antenna nets and 0 open nets
   (attempt 4).
5. ``ufa_eco1-settle`` (``flow/scripts/eco_settle.tcl``): antenna passes,
   and the open nets and markers that their repair leaves. The sweep of
   step 4 takes the diodes on dead nets, which leaves gaps in the
   ``ANTENNA_<n>`` numbering, and ``repair_antennas`` crashes on a gap (its
   name counter counts on from the first free number without looking);
   the stage first renames the highest diodes down into the gaps
   (``diode_names.tcl``; one diode in each revision of attempt 7).
6. ``ufa_eco1-finish`` and ``ufa_eco1-gds``: fill, netlist, abstract, SPEF
   and GDS as the base's. ``ufa_eco1-polish``, the base's polish stage on
   the settled revision, is defined outside the chain; a probe of it on
   ECO 1 did not close setup (runs/release_revisions.rst, attempt 7).

Frozen and disturbance
----------------------

Sign-off's ``[frozen]`` table of each revision compares against its start's
final database: ports, pins, pin order, outline and clock tree, with the new
flops of ECO 1 named as new sinks. Its goal ``cells_disturbed`` is the cells
added plus the cells moved, at most 300.

ECO 1 does not meet it. The patch methods tried, each on the same netlists:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Method
     - New gates
     - Note
   * - Copy of the new netlist's fan-in cones of the 14 changed endpoints
     - 761
     - cones reach back to registers
   * - Cones cut at nets equal to start nets
     - 681
     - 570 start nets reused by structure, 143 by simulation only (not
       proved)
   * - Cut cones synthesized again alone (``area_rewrite``), proved equal
     - 530
     - and 7 flops; proved per cone only; the layout failed sign-off's
       equivalence on 7 registers (attempt 5)
   * - The same, then the whole patch proved; unproved points take the new
       netlist's logic, with start nets reused by structure only in their
       cones and in the cut cones that they read
     - 665
     - and 7 flops; proved whole at the second attempt (run release_eco1,
       attempt 7)

The ECO 1 patch of attempt 5 created 537 cells and swept 295 start cells;
with its repairs, 545 cells were added and 4 moved before routing. The
rule itself is a small counter and a compare, but synthesis spread the new
queue choice through the selector's length, offset and frame-ID logic, and
every gate on a changed cone is new. ECO 2's proved patch has 160 gates
and no flop (run ``release_eco2``, attempt 2). The proved ECO 1 patch needs
665 gates: the
7 points that simulation matched wrongly (the revision register's read-back
bit and the new turn logic) lie below 1,565 public nets of the selector and
register file, whose cut cones then reuse start nets by structure only.

What the proofs cover: each cut cone synthesized again is proved equal to
the cone it replaces, with the cut points as its inputs, and the start
netlist as patched is proved equal to the revision's netlist at every
register's next state, every other register and macro input and every
output port (16,637 points for ECO 1). The first attempt of ECO 1 left 7
points unproved: ``cdc_read_data[0]`` (the revision number read back, which
differs only when that register's address is read, an input that random
simulation of 8,192 patterns did not draw), ``eval_close_new`` and five of
the new turn flops. These are the 7 registers on which sign-off's
equivalence failed the layout of attempt 5, whose patch the proof also
rejects when given it alone (``eco_diff.py --prove``). The proof does not
cover the mapping into the database; sign-off's ``equiv`` and ``rtl``
checks of the final netlist do.
