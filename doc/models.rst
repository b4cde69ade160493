Protocol models
===============

Two ordering rules carry the engine's correctness: the parameter buffer's
slot protocol, which lets the binner reuse a slot while older commands still
name it, and the depth loop, which reads, tests and writes a row in five
cycles while younger blocks read the same row. We check each in a small
Murphi model with Rumur before the RTL, at the smallest size at which
requests collide. The slot model exchanges messages between the units and
treats any message that a unit does not expect as an error. The depth model
steps one cascade's loop edge by edge. Both model the rules in the
Shebelle-CVE interface specification and the implementation plan, not the
RTL. Fields of empty registers and queue entries are undefined, so that
stale contents neither split states nor can be used unnoticed, since Rumur
stops on a read of an undefined value.

``make model`` (``make -C model``) builds the verifiers in
``build/model/`` and runs the slot model and the depth model at ``SAMPLES``
= 16 and 4. It fails when a model finds an error or gives no result within
five minutes. ``make -C model variants`` runs the failing variants below and
passes only when each fails with its own error.

Slot model
----------

``model/slot.m`` holds the binner, the triangle setup, the command queues,
the crossbar with its banks and two cascades.

The binner sends four triangles. Each goes to a slot of its choice, and each
must be named by one RECORD command in each cascade, in any order and
interleaved in any way with the triangles. The binner may rewrite a slot as
soon as the RECORD commands naming its content have been accepted in both
cascades. A triangle moves from the entry register through two setup stages
to the crossbar's write register, and the write makes the slot hold the
triangle's generation number. A RECORD goes into its cascade's command queue
and into that cascade's shadow list at the top. The cascade moves the head
of its queue into its request register, and the crossbar grants each bank
once per step: the setup write wins its bank, and the cascades rotate. A
granted fetch reads the slot and its record is delivered to the cascade at
once. The return path has a fixed latency and holds nothing that another
unit reads, so delivering at the grant loses no ordering.

The two ordering rules are modeled as follows:

- A triangle in the entry register records a snapshot, per cascade, of the
  number of entries in the shadow list at its acceptance. Each grant of that
  cascade counts the snapshot down. The triangle leaves the register when no
  entry within a snapshot names its slot.
- The crossbar holds a fetch when a triangle past the entry check and not
  yet written has its slot, or when the entry-register triangle has its slot
  and the fetch's cascade has a snapshot of zero.

Every RECORD carries the generation that the binner meant and its position
in the cascade's command stream. These travel with the message and are
compared on delivery.

.. list-table::
   :header-rows: 1

   * - Check
     - Where
   * - every fetch returns the generation its command named
     - assertion on delivery
   * - each cascade's records return in command order
     - assertion on delivery
   * - every command completes from every reachable state
     - liveness property, and Rumur's deadlock check for states with no
       enabled rule
   * - no unexpected message
     - a record with no fetch outstanding, a fetch into a full request
       register or a write into a full write register is an error
   * - each shadow list holds every accepted, ungranted RECORD
     - invariant

Sizes: two cascades, two banks (bank = slot mod 2), three slots, four
triangles, a command queue of two per cascade, two triangles in setup. With
four triangles and three slots one slot is always rewritten, so every run
meets a rewrite while the old content may still be queued, in flight or
being fetched by either cascade.

The model leaves out the other two cascades and banks, TILE and END
commands, passes and configuration, resets, record contents and every
latency. Queues of two stand for the sixteen-entry FIFOs. A run with five
triangles (two rewrites) also passed, with 9,922,414 states in 212 s, and
is not part of ``make model`` because it comes close to the five-minute
limit.

Depth model
-----------

``model/depth.m`` is one cascade's depth loop with both tile buffers, the
written flags, the drain and the start of each tile. Each rule of the model
is one rising edge of ``clk``. Every register is loaded from the values
before the edge, and a read on an edge returns the array as it was before
that edge's write.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Contents
   * - n
     - ``address``
     - buffer, row, the block's depths, the row and its written flag as read
   * - n+1
     - ``steered``
     - read data through the A/B mux, or the buffer's clear depth when the
       flag was clear
   * - n+2
     - ``compared``
     - row after forwarding and the compares, write lanes
   * - n+3
     - ``write_port``
     - the same, at the write port
   * - n+4
     - array, ``history[1]``
     - row written, flag set
   * - n+5
     - ``history[2]``
     - kept for forwarding only

Forwarding takes each lane from the youngest block among ``compared``
(n-1), ``write_port`` (n-2), ``history[1]`` (n-3) and ``history[2]`` (n-4)
with the same buffer and row whose write covers that lane, and from the
read data otherwise. At ``SAMPLES`` = 16 a block writes the whole row. At
``SAMPLES`` = 4 each of a block's four cycles writes its own lanes with the
write mask, except that a block that read a clear flag writes every lane.

Each TILE carries a clear depth. The tile waits until the other buffer has
finished draining, then latches the clear depth into that buffer's own
register and becomes the active buffer. A buffer whose tile has ended may
start draining once 4 + 16/``SAMPLES`` edges have passed since the first
cycle of its last block. The drain may read one row on any edge once it
is allowed to, which stands in for ``tile_ready``. It compares the row with
the reference and clears the row's flag. Buffers drain in the order their tiles
ended. ``rst_n`` may arrive on any edge and clears the flags, the loop, both
buffers' state and the drain.

The environment chooses on every edge: an idle cycle, one cycle of a block
(any row and depths), END, or TILE with either clear depth. At
``SAMPLES`` = 4 a block's four cycles follow each other on one row. The
reference for each row is the smallest of its buffer's clear depth and
every depth drawn on it in the tile, updated as each block is issued.

.. list-table::
   :header-rows: 1

   * - Check
     - Where
   * - every drained row equals its reference
     - assertion at each drain read, which covers a clear depth applied while
       the other buffer drains
   * - the drain never reads a row with a write still in the loop
     - assertion at each drain read
   * - no block is issued or written to a buffer that is not drawing
     - assertions at issue and at the array write
   * - no tile starts in a buffer that is draining or has blocks in flight
     - assertion at tile start
   * - no deadlock
     - invariants, see below

``rst_n`` and the idle cycle make every state live, so a liveness property
would hold trivially. Instead we check that each waiting unit waits on one
that moves by itself: a finished buffer is next to drain or queued behind
the one that is, a waiting tile waits for a buffer that is not drawing, and
a finished buffer's count towards its drain start is defined.

Sizes: two rows per buffer and two depth values (near and far). Because
the loop keeps minima, any stale or lost update drains a far value where the
reference holds a near one. At ``SAMPLES`` = 16 a row is one lane, since
every write covers the whole row and the lanes cannot differ in timing. At
``SAMPLES`` = 4 a row has two lanes and cycle k of a block writes lane
k mod 2. That writes each lane twice within a block, which gives the loop
more same-lane hazards than the hardware has, not fewer. A lane that a
block does not cover carries the far depth, which never replaces a stored
one.

The model leaves out ``SAMPLES`` = 8, the packing of rows into beats, the
drain arbiter, the raster and everything before it, the record contents, the
configuration crossing, scan and the clock gates.

Results
-------

Rumur 2025.02.02, two threads, verifier compiled with ``cc -O2 -mcx16``.
``make model`` took 3 min 15 s including the builds.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - States
     - Rules fired
     - Time
   * - ``slot``
     - no error
     - 2,081,162
     - 6,751,243
     - 40 s
   * - ``depth16``
     - no error
     - 2,507,188
     - 29,371,148
     - 69 s
   * - ``depth4``
     - no error
     - 3,526,094
     - 23,977,746
     - 74 s

Runs with three depth values gave more than 18 million states at
``SAMPLES`` = 16 without finishing in five minutes, so both depth runs use
two.

Failing variants
----------------

Each variant changes one constant in its model. Rumur stops at the first
error with a shortest trace, and with two threads a variant may report
either of its errors first.

.. list-table::
   :header-rows: 1

   * - Variant
     - Change
     - Error
   * - ``slot_drain_contract``
     - no entry check, and the binner rewrites a slot only after every tile
       naming it has begun to drain (the plan's first contract)
     - deadlock
   * - ``slot_no_entry_check``
     - no entry check, binner as specified
     - a fetch returns a newer generation
   * - ``slot_no_snapshot``
     - the entry check waits on every shadow entry naming its slot
     - deadlock
   * - ``slot_no_entry_wait``
     - the crossbar does not hold fetches for the entry-register triangle
     - a fetch returns an older generation
   * - ``depth16_forward3``, ``depth4_forward3``
     - forwarding against n-1 to n-3 only
     - a drained row differs from the reference
   * - ``depth16_drain4``
     - drain start one edge early (4 at ``SAMPLES`` = 16)
     - the drain reads a row whose write is still in the loop
   * - ``depth4_drain5``
     - drain start at 5 edges with ``SAMPLES`` = 4
     - the drain reads a row whose write is still in the loop, or a write
       reaches a draining buffer
   * - ``depth16_clear_flags``
     - applying a new clear depth clears every written flag
     - a drained row gives the clear depth instead of its drawn depth

The first variant deadlocks as follows. Three triangles fill slots 1, 2 and
0, and both cascades fetch and draw all three records. The tile still needs
a fourth triangle, but every slot is named by a tile that has not begun to
drain, so the binner may not send it, and the tile can never end. In the
engine this is a tile covered by more than 1,024 triangles. The entry check
removes the deadlock because the binner may rewrite a slot as soon as it has
sent the RECORD commands naming the old content.

Decisions
---------

Writing the models required these decisions, which the RTL must follow:

#. The triangle entry register is the triangle input register, so a
   triangle is accepted, snapshotted and checked from the same cycle. A
   RECORD accepted in the same cycle as the triangle is counted in the
   snapshot, because it is ordered first.
#. A shadow list holds every RECORD of its cascade from its acceptance at
   the command port to its grant: the dispatch FIFO, the cascade's own
   sixteen, and the request and skid registers. It needs one entry for each
   of these places, or the command port must stop while it is full.
#. The snapshot is a count per cascade, counted down on each grant of that
   cascade. Because each cascade is granted in order, a fetch is newer than
   the entry-register triangle exactly when its cascade's count is zero, so
   the crossbar needs no sequence numbers. Without the snapshot the check
   deadlocks with RECORDs sent right after their triangle.
#. A written flag is sampled on the read edge n and set on the array write
   at n+4, so a block read on the edge of a first write sees the flag clear
   and the old data. It then takes every lane from forwarding, which is why
   forwarding must cover n-4 (see ``depth16_forward3``).
#. Forwarding selects per lane from the youngest matching block whose write
   covers that lane. This is also correct when a block at ``SAMPLES`` below
   16 carries only its own samples.
#. The drain's first read of a buffer is on edge n + 4 + 16/``SAMPLES`` or
   later, with n the edge that registers the address of the first cycle of
   the tile's last block. One edge earlier it reads on the edge of the last
   write and gets the old row. A tile with no blocks may drain once its END
   is seen.
#. Applying a new clear depth does not clear the written flags. Each TILE
   carries the clear depth applied when it entered the cascade, and the
   buffer latches it when the tile starts. A tile starts only after the
   drain has read, and so cleared, every row of its buffer, and ``rst_n``
   clears every flag, so no changed clear depth or stale row can reach a
   depth test. Clearing the flags on the change would erase a finished tile
   that has not drained (``depth16_clear_flags``).
#. A tile starts in its buffer on the edge after the drain's last read of
   that buffer, not on the same edge, since the flag cleared on that edge is
   still set for a read on it. The raster waits for the start.

Testbench cases
---------------

Each counterexample gives one testbench case, and the same-cycle rule of
decision 1 adds one.

.. list-table::
   :header-rows: 1

   * - Case
     - Port-level scenario
     - Expected
   * - slot reuse in a long tile
     - One tile in a cascade named by 1,100 triangles. The binner rewrites
       each slot in the cycle after the last RECORD naming it was accepted.
     - every record drawn with its own triangle, the tile drains
   * - rewrite behind queued fetches
     - Triangle A to slot s. RECORDs naming s for cascades 1 and 0, the
       latter behind other commands in its FIFO. Triangle C to slot s in the
       next cycle.
     - both cascades draw A, ``tri_ready`` is low until both fetches are
       granted, then C is drawn by later RECORDs
   * - RECORD right after its triangle
     - Triangle to slot s in cycle 0, RECORDs naming s for every cascade in
       cycle 1, with no other traffic. Repeat with setup busy, so that the
       triangle is held before setup.
     - the new triangle is drawn, no hang
   * - RECORD and triangle in one cycle
     - A RECORD naming slot s and a new triangle to s accepted in the same
       cycle.
     - the RECORD draws the old content
   * - n-4 hazard at ``SAMPLES`` = 16
     - A tile with clear depth far. Block r is drawn near as the first write
       of its row, and a later record covers block r again (farther) 4 cycles
       after it. Repeat for 1, 2, 3 and 5 cycles.
     - the block drains near
   * - n-4 hazard at ``SAMPLES`` = 4
     - The same block drawn by two records with two idle cycles between them
       (first cycles 6 apart), the first nearer.
     - the block drains with the nearer depths
   * - drain start at ``SAMPLES`` = 16
     - A tile whose last block is block 0, END at once, ``drain_ready`` high.
     - beats 0 to 2 carry the drawn depths
   * - drain start at ``SAMPLES`` = 4
     - The same at ``SAMPLES`` = 4, the last block's last cycle drawing the
       sample that drains first.
     - beats 0 to 2 carry the drawn depths
   * - clear depth changed while a tile waits to drain
     - The last tile of pass p draws near depths. ``drain_ready`` is held low,
       and pass p+1 starts with a different committed ``CLEAR_DEPTH``.
     - the tile of pass p drains its drawn depths and its own clear depth,
       the first tile of pass p+1 drains the new clear depth
