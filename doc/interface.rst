Shebelle-CVE interface
======================

The engine takes light-view triangles and tile commands from the binner, draws
each cascade's tiles into its depth buffers and returns finished tiles on one
drain port. Software sets the cascades up over APB. This document gives every
port, word format, register and ordering rule that a testbench needs. The
floorplan, clocking and budgets are in the Shebelle-CVE plan.

All arithmetic below is on two's complement integers of unlimited width.
``>>>`` is an arithmetic shift right, which rounds toward minus infinity.
``sat(v, n)`` clamps ``v`` to the signed n-bit range.

Top ports
---------

Every core-clock port is sampled and driven on the rising edge of ``clk``.
A valid/ready transfer takes place in each cycle in which both are high. Once
``valid`` is high it stays high, with its data unchanged, until the transfer.
``ready`` may change at any time.

On an idle port, ``tri_ready`` and ``cmd_ready`` rise two cycles after
their ``valid``. ``cmd_ready`` is low during reset, during the configuration
load after ``rst_n`` and while a command FIFO is full, which counts the
commands already accepted. Besides these, it can be low for one cycle after
the dispatch has emptied. Otherwise one command is taken each cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - core clock, 0.740 ns
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to ``clk``
   * - ``preset_n``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``tri_valid``, ``tri_ready``
     - in, out
     - 1, 1
     - clk
     - triangle handshake
   * - ``tri_data``
     - in
     - 256
     - clk
     - triangle word
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1, 1
     - clk
     - tile-command handshake
   * - ``cmd_data``
     - in
     - 64
     - clk
     - tile-command word
   * - ``drain_valid``, ``drain_ready``
     - out, in
     - 1, 1
     - clk
     - drain handshake
   * - ``drain_data``
     - out
     - 256
     - clk
     - one beat of a finished tile
   * - ``drain_cascade``
     - out
     - 2
     - clk
     - cascade of the tile on the port
   * - ``drain_last``
     - out
     - 1
     - clk
     - high on the 96th beat of a tile
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1 each
     - pclk
     - APB3 control
   * - ``apb_addr``
     - in
     - 12
     - pclk
     - byte address
   * - ``apb_wdata``, ``apb_rdata``
     - in, out
     - 32, 32
     - pclk
     - write and read data
   * - ``apb_ready``, ``apb_slverr``
     - out
     - 1, 1
     - pclk
     - transfer done, error response
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40, 40
     -
     - scan chains; bits 8c to 8c+7 belong to cascade c, bits 32 to 39 to the top

Triangle word
-------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 9:0
     - ``slot``
     - record slot to write, 0 to 1,023
   * - 15:10
     - reserved
     - ignored
   * - 16+56k +: 16
     - ``x[k]``
     - vertex k, signed, in 1/16 of a light-space unit
   * - 32+56k +: 16
     - ``y[k]``
     - signed, same unit
   * - 48+56k +: 24
     - ``z[k]``
     - unsigned depth, 0 is nearest
   * - 255:184
     - reserved
     - ignored

k runs from 0 to 2. The triangle may have either winding.

Triangle setup
~~~~~~~~~~~~~~

The setup unit turns each triangle into one record::

    D = (x1 - x0) * (y2 - y0) - (x2 - x0) * (y1 - y0)

If ``D < 0``, vertices 1 and 2 are exchanged, so that ``D`` becomes ``-D``. If
``D == 0`` the record is marked empty and draws nothing. With vertices in
this order, for k = 0, 1, 2 and k+1 taken modulo 3::

    A[k] = y[k] - y[k+1]
    B[k] = x[k+1] - x[k]

The edge function of edge k is ``E[k](x, y) = A[k]*(x - x[k]) + B[k]*(y - y[k])``
and a point is inside the triangle when all three are at or above zero. The
depth plane is ``z(x, y) = z0 + (gx*(x - x0) + gy*(y - y0)) / 2^16``, with the
gradients formed from a normalized reciprocal of ``D``::

    Nx = (z1 - z0) * (y2 - y0) - (z2 - z0) * (y1 - y0)
    Ny = (z2 - z0) * (x1 - x0) - (z1 - z0) * (x2 - x0)
    lz = leading zeros of D as a 35-bit unsigned number      (1 to 34)
    m  = ((D << lz) mod 2^35) >> 19                          (2^15 to 2^16 - 1)
    R  = floor(2^32 / m)                                     (2^16 + 1 to 2^17)
    gx = sat((Nx * R) >>> (35 - lz), 32)
    gy = sat((Ny * R) >>> (35 - lz), 32)

An empty record has ``gx = gy = 0``; its other fields are computed as above.

Record
~~~~~~

A record is 256 bits, held in slot ``slot`` of the parameter buffer.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 16:0, 50:34, 84:68
     - ``A[0]``, ``A[1]``, ``A[2]``
     - signed 17 bits
   * - 33:17, 67:51, 101:85
     - ``B[0]``, ``B[1]``, ``B[2]``
     - signed 17 bits
   * - 117:102
     - ``x0``
     - signed 16 bits, vertex 0 after the exchange
   * - 133:118
     - ``y0``
     - signed 16 bits
   * - 157:134
     - ``z0``
     - unsigned 24 bits
   * - 189:158
     - ``gx``
     - signed 32 bits
   * - 221:190
     - ``gy``
     - signed 32 bits
   * - 222
     - ``empty``
     - 1 when ``D`` was 0
   * - 255:223
     - zero
     -

The other vertices follow from the edges: ``x1 = x0 + B[0]``, ``y1 = y0 - A[0]``,
``x2 = x1 + B[1]``, ``y2 = y1 - A[1]``.

Tile-command word
-----------------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - ``cascade``
     - cascade that the command is for
   * - 3:2
     - ``kind``
     - 0 RECORD, 1 TILE, 2 END, 3 reserved
   * - 13:4
     - ``slot``
     - RECORD: the record to draw
   * - 9:4
     - ``tile_x``
     - TILE: tile column, 0 to 63
   * - 15:10
     - ``tile_y``
     - TILE: tile row, 0 to 63
   * - 16
     - ``pass_start``
     - TILE: first tile of a pass in this cascade
   * - 63:17
     - reserved
     - ignored

Bits that a command's kind does not use are ignored.

Each cascade's commands form tiles: one TILE, any number of RECORDs, one END.
A RECORD or END outside a tile is discarded. A TILE inside an open tile first
ends that tile, as an END would. A command of kind 3 is discarded.

A tile covers cascade samples ``X = 32*tile_x + u`` and ``Y = 32*tile_y + v``
for u and v from 0 to 31. Its 64 blocks of 4x4 samples are numbered
``r = 8*(v/4) + u/4``.

Drawing a record
----------------

The cascade's applied configuration gives ``step`` (light-space sixteenths per
cascade sample, unsigned 8.8 fixed point), ``inv_step`` (cascade samples per
sixteenth, unsigned 8.16), ``ox`` and ``oy`` (the light-space position of
sample 0, in sixteenths, signed 16 bits) and the clear depth. The light-space position of
sample X is ``ox + step*X/256``.

For each edge and for depth, in cascade samples::

    a[k] = A[k] * step
    b[k] = B[k] * step
    c[k] = 256 * (A[k] * (ox - x[k]) + B[k] * (oy - y[k]))
    zx   = gx * step
    zy   = gy * step
    zc   = z0 * 2^24 + 256 * (gx * (ox - x0) + gy * (oy - y0))

A sample (X, Y) is covered when the record is not empty and
``a[k]*X + b[k]*Y + c[k] >= 0`` for all three edges. Its depth is::

    zs = clamp((zx*X + zy*Y + zc) >>> 24, 0, 2^24 - 1)

These values are exact. An implementation may use any width that gives the
same coverage and depth. An empty record visits no block and takes no
evaluation cycle.

Only blocks that meet the record's bounding box are visited. With
``xmin = min(x0, x1, x2)`` and the other bounds alike::

    Xlo = ((xmin - ox) * inv_step) >>> 16
    Xhi = (((xmax - ox) * inv_step) >>> 16) + 1
    Ylo = ((ymin - oy) * inv_step) >>> 16
    Yhi = (((ymax - oy) * inv_step) >>> 16) + 1

Block r is visited when its samples meet ``[Xlo, Xhi]`` in X and ``[Ylo, Yhi]``
in Y. A covered sample in a block that is not visited is not drawn, so
software must give ``inv_step`` as ``round(2^24 / step)``. The one
sample of margin on each side covers the rounding of that value.

A drawn sample replaces the stored depth when ``zs`` is less than it. The
stored depth of a sample that no record has drawn since the tile began is the
tile's clear depth, which is the clear depth applied in the cascade when the
tile's TILE command entered it. A configuration applied later, while the tile
is still drawn or drained, does not change it. The result of a tile is the smallest of its clear depth
and the depths of every record that covers each sample, so the order of the
records within a tile does not change it.

Drain
-----

A finished tile leaves as 96 beats. Row r holds block r as 16 samples of 24
bits, sample (u mod 4, v mod 4) = (i, j) at bits ``24*(4*j + i) +: 24``. Beats
3q, 3q+1 and 3q+2 carry bits 0-255, 256-511 and 512-767 of the 768-bit word
``{row(2q+1), row(2q)}``. ``drain_last`` is high on beat 95.
``drain_cascade`` is constant over a tile.

Each cascade's tiles leave in the order of their END commands. Tiles of
different cascades leave whole, in rotation among the cascades that have a
finished tile. In steady state there is no idle cycle between tiles of
different cascades, and a cascade's own next tile follows after one idle
cycle.

Parameter buffer and slot ordering
----------------------------------

A RECORD command names the content of its slot written by the last triangle
accepted for that slot before the command was accepted. A triangle and a
command accepted in the same cycle are ordered with the command first. The
engine keeps this order itself:

- A fetch of a slot whose triangle has been accepted but not yet written waits
  for that write.
- A triangle whose slot is named by a RECORD command that was accepted earlier
  and whose fetch has not yet been granted waits before setup until that fetch
  is granted. ``tri_ready`` falls while it waits. Fetches accepted after the
  triangle are not granted before its write.

So the binner may write a slot again as soon as it has sent the commands that
name the old content. Without contention a fetch returns 4 to 5 cycles after
the cascade's request.

Where the setup write and cascade fetches meet on one bank in one cycle, the
write wins. Fetches from different cascades on one bank are granted in
rotation. Each cascade's records return in the order of its commands.

Passes and configuration
------------------------

A pass starts in each cascade with a TILE command whose ``pass_start`` is set.
The first such command of a new pass fixes one configuration set, the most
recently committed one, for all four cascades. The set is fixed when that
command reaches the head of its cascade's command queue at the top, so a
commit whose transfer ended before the command was accepted is always in it,
and one that ends while the command waits in the queue may be. That set is kept until every
cascade has started the pass, and each cascade applies it as its start command
enters the cascade, in order with its records. A commit made during a pass is
held as pending and is fixed by the next pass.

The binner must give every cascade a pass-start command in every pass, and must
send the start command of pass p+1 for any cascade only after it has sent the
start commands of pass p for all four.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Keeps
   * - ``rst_n`` alone
     - 40 ns and 16 ``clk`` cycles
     - every triangle, command, fetch, block and tile in flight, both tile
       buffers of every cascade, the performance counters, the pass state,
       the core side of each crossing
     - APB registers, the records in the parameter buffer (a triangle in
       setup when ``rst_n`` falls may or may not be written)
   * - ``preset_n`` alone
     - 40 ns
     - APB registers to their reset values, the APB side of each crossing
       but the two synchronizers named under Keeps. A commit whose transfer
       it cuts short is made pending or lost.
     - the configuration that the core has applied, its pending set, all
       core work, the synchronizer of the core's configuration request and
       those of the cascade status (``STATUS`` bits 7:4), which only
       ``rst_n`` clears
   * - both
     - 40 ns and 16 ``clk`` cycles, overlapping by the same
     - all of the above
     -

Both resets may be asserted at any time, asynchronously, and both clocks run
throughout. With a ``clk`` period above 2.3 ns, ``preset_n`` is asserted
only together with ``rst_n``. While ``rst_n`` is asserted, and until its
release has been synchronized, ``tri_ready``, ``cmd_ready`` and
``drain_valid`` are low. While ``preset_n`` is asserted ``apb_ready`` is low.
A tile cut short at the drain port is not continued. The binner and the
drain receiver reset their own interface state with ``rst_n``.

After ``rst_n`` the core holds no configuration. It asks the APB side for
its committed set, and ``cmd_ready`` stays low until that set has been loaded
into every cascade. The APB side answers whenever it is out of reset, so a
``preset_n`` that ends later, or one that cuts a transfer short, still leads
to a load; after ``preset_n`` the set is the reset values. ``tri_ready`` does
not wait for the configuration.

The APB side leaves the core reset at the second ``pclk`` rising edge after
``rst_n`` rises, raises the core's request at the third, and sees the answer
through a two-flop synchronizer. A ``STATUS`` read whose access phase ends at
the fifth ``pclk`` rising edge after ``rst_n`` rises, or earlier, therefore
returns ``core_wait`` set.

Clock gates and reset pipeline
------------------------------

Each cascade's clock passes through a gate at its clock pin, which is open
while the cascade is in reset, has a command offered or a fetch outstanding,
or holds any command, record, block or tile. Each top unit has a gate with the
same kinds of terms. With ``scan_en`` high every gate is open.

APB registers
-------------

APB3 at ``pclk``. A transfer ends in its access phase when ``apb_ready`` is
high. Transfers take no wait state, except a write to ``CTRL`` while
``STATUS.busy`` is set, which waits until it clears. An address that is not
listed, or a write to a read-only register, ends with ``apb_slverr`` high and
changes nothing. Byte strobes are not used.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Description
   * - 0x000
     - ``CTRL``
     - W
     - 0
     - bit 0 ``commit``: copy the staging set to the committed set and send it
       to the core. Bit 1 ``snapshot``: send a transfer without a commit.
       Both start one transfer, after which the counters are refreshed.
       A write with neither bit set starts nothing. Reads as 0.
   * - 0x004
     - ``STATUS``
     - R
     - 0
     - bit 0 ``busy``: a transfer is in flight. Bit 1 ``core_wait``: the core
       is in reset or waits for its configuration. Bits 3:2 read 0. Bit 4 + c
       ``cascade_busy[c]``: cascade c holds work, as seen in ``pclk`` (see
       Cascade status below; from release 1.1, and read as 0 in release 1.0).
       Bits 31:8 read 0.
   * - 0x008
     - ``CLEAR_DEPTH``
     - RW
     - 0xFFFFFF
     - bits 23:0, clear depth of every cascade
   * - 0x00C
     - ``SAMPLES``
     - R
     - SAMPLES
     - samples evaluated per cycle per cascade
   * - 0x010 + 16c
     - ``STEP[c]``
     - RW
     - 0x0100
     - bits 15:0, ``step`` of cascade c, 2 to 0xFFFF
   * - 0x014 + 16c
     - ``INV_STEP[c]``
     - RW
     - 0x010000
     - bits 23:0, ``inv_step`` of cascade c
   * - 0x018 + 16c
     - ``ORIGIN[c]``
     - RW
     - 0
     - bits 15:0 ``ox``, bits 31:16 ``oy`` of cascade c
   * - 0x100 + 8c
     - ``EVAL[c]``
     - R
     - 0
     - cycles in which cascade c evaluated SAMPLES samples
   * - 0x104 + 8c
     - ``SPAN[c]``
     - R
     - 0
     - cycles from the first such cycle of cascade c to its last, both counted

Reads of a staging register return the value written. Bits outside a
register's field are ignored when written and read 0. The committed set is
not readable. ``EVAL`` and ``SPAN`` are counted from the end of ``rst_n`` and
read as they stood when the last transfer ended. They stop at 2^32 - 1.
The sustained rate of cascade c is ``SAMPLES * EVAL[c] / SPAN[c]``.

A transfer carries the committed set and a commit flag to the core and brings
the counters back. With the flag set the core makes the set pending.
After ``rst_n`` the core asks for a transfer by itself, and loads its set at
once, with or without the flag.

The request and the acknowledge each pass a two-flop synchronizer, both as
they rise and as they fall, so a transfer keeps ``STATUS.busy`` set for at
least six ``pclk`` cycles. Number the ``pclk`` rising edges after the one that
ends the ``CTRL`` write's access phase, the first being edge 1. A ``STATUS``
read whose access phase ends at edge 6 or earlier returns ``busy`` set.

Cascade status
--------------

From release 1.1, ``STATUS`` bits 7:4 show which cascades hold work, so that
the GPU's power manager can end a pass without watching the drain. Bit 4 + c
follows the partition's ``stat_busy`` of cascade c (see Partition ports),
which is set in every ``clk`` cycle after one in which the partition holds
any command, record, block or tile, and clear in every other cycle. The
partitions drive it from a register, and each bit passes its own two-flop
synchronizer into ``pclk``.

The bit counts only what partition c holds. Two kinds of work for cascade c
wait at the top and are not counted: tile commands in the dispatch's queue
for the cascade (up to 16) and its offer register, and the beats of a tile
that the partition has passed to the drain arbiter, which holds up to two in
its output and skid registers until the drain port takes them. So the
engine is idle when bits 7:4 read 0 after the binner has sent its last
command, every command has been accepted at the partition, and
``drain_valid`` has fallen after the last tile's ``drain_last``.

``stat_busy`` is not seen at the top's ports, and no cycle count is given
from a port to it. A testbench that sees only the ports takes a cascade's
level as unknown from a command's acceptance at ``cmd_valid`` and
``cmd_ready`` until the command can have reached the cascade, and from the
last beats of a tile until the drain arbiter can have passed them.

The crossing adds two to three ``pclk`` cycles. Number the ``pclk`` rising
edges that follow the ``clk`` edge at which ``stat_busy`` changes, the first
being edge 1. During the access phase of a ``STATUS`` read the read data
follow the synchronizer's second stage, and the master samples them at the
edge that ends the phase. A read therefore returns the value that the second
stage took at the edge that began its access phase, so:

.. list-table::
   :header-rows: 1

   * - Access phase ends at
     - Bit 4 + c reads
   * - edge 2 or earlier
     - the old value
   * - edge 3
     - either value
   * - edge 4 or later
     - the new value

Edge 3 can go either way because the change may reach the first stage just
at edge 1. The wire from the partition pin to the first stage is bounded to
one ``clk`` period (0.740 ns), far less than a ``pclk`` period, so edge 2
always takes the new value into the first stage. In a simulation of the RTL,
where that wire has no delay, a read that ends at edge 3 returns the new
value. This holds in a netlist simulation without delays too. A
``stat_busy`` level that lasts at least two ``pclk`` periods and one ``clk``
period (20.74 ns) holds the bit for at least two ``pclk`` cycles, so that
reads back to back, one every second edge, see it. A shorter pulse can be
missed.

The four bits are sampled independently, so a read is no snapshot across
cascades. When two cascades change in the same ``clk`` cycle, a read that
ends at edge 3 can return the new value of one and the old value of the
other.

The synchronizers are cleared by ``rst_n`` as seen in ``pclk``, which asserts
at once, and are not cleared by ``preset_n``.

.. list-table::
   :header-rows: 1

   * - Reset
     - Bits 7:4 read
   * - ``rst_n`` asserted
     - 0 in every read whose access phase ends at the third ``pclk`` edge
       after ``rst_n`` falls or later, until the reset ends (from the second
       edge in a simulation of the RTL). A read that ends at the first edge
       returns the value before the reset.
   * - after ``rst_n``
     - 0, since the partitions leave reset with no work, until a cascade
       accepts a command; then as in normal operation
   * - ``preset_n`` asserted
     - no read completes, since ``apb_ready`` is low
   * - after ``preset_n``
     - the cascades' state, with the latency of normal operation; the first
       read after the reset is already valid, since the synchronizers ran
       through it
   * - both
     - no read completes while ``preset_n`` is asserted; after both, as
       after ``rst_n``

Partition ports
---------------

``cve_cascade`` carries no cascade number. Every output comes from a
register, and every input goes to a register through at most one level of
logic, so that the top's wires have the cycle to themselves.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - ungated core clock, synchronous reset from the top's reset pipeline
   * - ``tcmd_valid``, ``tcmd_ready``
     - in, out
     - 1, 1
     - command handshake from the dispatch
   * - ``tcmd_data``
     - in
     - 17
     - bits 16:0 of the command word; bits 1:0 are not used
   * - ``fetch_valid``, ``fetch_ready``
     - out, in
     - 1, 1
     - fetch request handshake; ``fetch_ready`` comes from a top register
   * - ``fetch_slot``
     - out
     - 10
     - slot to fetch
   * - ``record_valid``, ``record_data``
     - in
     - 1, 256
     - returned record, in request order, with no back-pressure
   * - ``tile_valid``, ``tile_ready``
     - out, in
     - 1, 1
     - drain handshake to the arbiter
   * - ``tile_data``, ``tile_last``
     - out
     - 256, 1
     - beat and last flag, as on the drain port
   * - ``cfg_load``
     - in
     - 1
     - load ``cfg_*`` as the applied configuration now
   * - ``cfg_step``, ``cfg_inv_step``
     - in
     - 16, 24
     - configuration of this cascade
   * - ``cfg_origin_x``, ``cfg_origin_y``
     - in
     - 16, 16
     -
   * - ``cfg_clear_depth``
     - in
     - 24
     -
   * - ``stat_eval``
     - out
     - 1
     - the raster evaluated SAMPLES samples in the cycle before
   * - ``stat_busy``
     - out
     - 1
     - the cascade holds any work
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - scan; outputs are tied low in the RTL

The cascade also loads ``cfg_*`` as it accepts a TILE command with
``pass_start`` set. The top holds ``cfg_*`` at the pass's set whenever it
offers such a command. Between fetch acceptance and return at most 16
requests are outstanding, and the cascade accepts a fetch only when its
record buffer has room for every outstanding reply. A cascade holds at most
16 RECORD commands that it has accepted and not yet requested, and requests
each RECORD without waiting for a later command, since a triangle may wait
before setup for that fetch.
