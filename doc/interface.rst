Pademelon-RED interface
=======================

Pademelon-RED sums gradient blocks of 128 BF16 elements sent by up to sixteen
contributors and returns each finished block, rounded to BF16, on one egress
port. This note gives everything that is seen at the ports and registers of
``reduce_top``, and the ports of the two hardened partitions. A testbench can
be written from it alone.

Ports of reduce_top
-------------------

Every port is synchronous to ``core_clk`` unless the table says otherwise.

================================ ====== ======= ==========================================
Port                             Dir    Width   Use
================================ ====== ======= ==========================================
``core_clk``                     in     1       core clock, 1.0 GHz
``ring_clk``                     in     1       ring clock, 100 MHz, asynchronous to the core
``core_rst_n``                   in     1       core reset, active low, asynchronous
``ring_rst_n``                   in     1       ring reset, active low, asynchronous
``ingressN_valid`` (N = 0 to 3)  in     1       a beat is offered
``ingressN_data``                in     64      beat payload
``ingressN_header``              in     24      beat header
``ingressN_ready``               out    1       the beat is taken on this edge
``egress_valid``                 out    1       a result beat is offered
``egress_data``                  out    64      result payload
``egress_header``                out    24      result header
``egress_ready``                 in     1       the neighbour takes the beat
``ring_in_valid``                in     1       ``ring_clk``, byte present
``ring_in_data``                 in     8       ``ring_clk``, frame byte
``ring_out_valid``               out    1       ``ring_clk``, byte present
``ring_out_data``                out    8       ``ring_clk``, frame byte
``scan_en``                      in     1       scan shift enable
``scan_mode``                    in     1       test mode: bypasses reset synchronizers
``scan_in``                      in     9       chains 0 to 7 on ``core_clk``, 8 on ``ring_clk``
``scan_out``                     out    9       chain outputs
================================ ====== ======= ==========================================

In functional mode ``scan_en`` and ``scan_mode`` are held low.

Both handshakes follow the usual valid/ready rule. A beat moves on a rising
edge of ``core_clk`` at which valid and ready are both high. Once the sender
raises valid it holds the beat unchanged until the beat moves. Ready may rise
and fall freely.

Header
------

Every ingress and egress beat carries the same 24-bit header.

=========== ============ ========================================================
Bits        Field        Meaning
=========== ============ ========================================================
13:0        tag          block tag
14          dense        1 for a dense contribution or result, 0 for sparse
15          first        first beat of a contribution or result
16          last         last beat of a contribution or result
20:17       expected     number of contributions to the block, minus one
22:21       count        entries in a sparse beat (0, 1 or 2; 3 is never sent),
                         ignored on a dense beat
23          reserved     sent as 0, ignored
=========== ============ ========================================================

On egress the expected field is 0, and count is 0 on a dense beat.

Beat payload
------------

A dense contribution is exactly 32 beats. Beat k carries elements 4k to 4k+3,
element 4k+i in bits 16i+15 to 16i, each a BF16 value.

A sparse beat carries ``count`` entries. Entry 0 is bits 31:0 and entry 1 is
bits 63:32. Slots past ``count`` are ignored. An entry holds a BF16 value in
bits 15:0 and the element index in bits 22:16. Its other bits are sent as 0
and ignored. A sparse contribution has one or more beats. An empty sparse
contribution is one beat with first, last and a count of 0. A beat with a
count of 0 may come anywhere in a sparse contribution.

Contributions and blocks
------------------------

A contribution is one contributor's copy of a block. Its beats arrive back to
back in order on one ingress port, though valid may drop between them. Tag,
dense and expected are equal on all beats of a contribution. The first beat
has first set and the last has last set. A one-beat contribution has both.

A block is open from the first lookup of its tag until its result leaves.
Its contributions may arrive on any ports, in any order and interleaved
between ports, and may mix dense and sparse. The block completes when
expected + 1 contributions have been counted. The expected field of the
contribution that opened the block applies.

Lookups count contributions. The lookup of a block's last expected
contribution closes its directory entry, so the next contribution with the
same tag opens a new block, even while beats of the old one are still queued.
Lookups of different ports are ordered by the engine, not by their arrival,
so the switch may send a tag for a new block only after the first beat of the
old block's result has left egress, or at once on the port that carried every
contribution of the old block. The new block's contributions on other ports
wait for that first result beat.

Element values are summed in FP32, in the order in which their beats enter
the slice, entry 0 before entry 1, starting from +0. An element that no
contribution names is +0.

Arithmetic
----------

- A BF16 input is widened to FP32 exactly. A subnormal input is flushed to
  zero with its sign.
- Each addition is an IEEE 754 FP32 addition rounded to nearest even. A
  subnormal result is flushed to zero with its sign. An exact zero sum of
  operands of opposite sign is +0.
- Any NaN input, and the sum of infinities of opposite sign, gives the quiet
  NaN 0x7FC00000.
- The base revision lets a sum overflow to infinity. The saturating revision
  (``reduce_top_sat``) replaces every adder result whose magnitude exceeds
  0x7F7F0000, infinities included and NaN excluded, by 0x7F7F0000 with the
  result's sign.
  The next addition to that element reads the clamped value, so an
  infinite element followed by the opposite infinity gives the largest
  finite value of the later sign, not NaN. Where the two come from
  different ports, their order, and with it the sign, is free.
- The result is rounded from FP32 to BF16 to nearest even. NaN gives 0x7FC0.

Result encoding
---------------

A result is nonzero when its BF16 value is not +0 or -0 (NaN counts as
nonzero). With nnz nonzero results the block is sent sparse when
ceil(nnz / 2) is below 32, in max(1, ceil(nnz / 2)) beats, else dense in 32
beats. A sparse result lists its nonzero elements in ascending index, two to
a beat, entry 0 first. Its last beat has count 1 when nnz is odd. An
all-zero block is one sparse beat with count 0, first and last set. Unused
slots and the other bits of an entry are sent as 0.

The beats of one result leave back to back, though valid may drop between
them. Results of blocks held by one slice leave in the order the blocks
completed, so two blocks with one tag keep their order. Results of different
slices may leave in any order.

Capacity contract
-----------------

The switch must keep every count below, published in ``CAPACITY``. A block
counts against each limit from its first lookup until the last beat of its
result is taken at egress.

======================================= ======= =========================================
What                                    Limit   Wait when reached
======================================= ======= =========================================
open blocks per slice (``tag[1:0]``)    32      the port's lookup waits for a slot
open blocks per directory set           4       the port's lookup retries until a way frees
(``tag[7:0]``)
blocks per slice that are slabs         7       the slice waits at the beat that needs a slab
======================================= ======= =========================================

A lookup that waits holds only its own port. It waits from its first attempt
that finds no room until the attempt that succeeds, and ``SET_WAITS`` and
``SLOT_WAITS`` count every cycle of that span, however often the lookup is
retried. A lookup that finds neither a free way nor a free slot counts in
``SET_WAITS`` only. The encoder holds at most 16 finished results that have
not left egress, and any further complete block keeps its slab until its
result can move. A slab wait holds the slice's crossbar grant, so it stops
every port whose head beat addresses that slice.
Past these counts the engine can deadlock. Wait cycles of each kind are
counted in registers.

Throughput
----------

Each slice stream-adds four elements or scatter-adds one entry per cycle, and
appends a sparse beat to a block that is still a list in one cycle, whichever
blocks the beats belong to.
With dense contributions spread over the four slices, one per port, the
engine takes a beat on every port in nearly every cycle (at least 15.0
elements per cycle over a long run). Egress sends four elements per cycle,
so a sustained run needs four or more contributions per block.

Resets
------

Both reset inputs are asynchronous. Each is taken through a two-flop
synchronizer of its own clock, for assertion as well as release, and all
logic of that domain uses the synchronized signal as a synchronous reset.
``scan_mode`` bypasses the synchronizers.

============== ================ ==================================================
Reset          Minimum low time What it does
============== ================ ==================================================
``core_rst_n`` 50 ns            clears every block, the queues, the directory
                                pipeline, the counters and the threshold.
                                ``ingressN_ready`` and ``egress_valid`` fall
                                within four ``core_clk`` edges of the fall, on
                                the edge from which the logic behind them is
                                held in reset. After release the directory is
                                swept, and ``ingressN_ready`` stays low for at
                                least 256 further cycles.
``ring_rst_n`` 50 ns            clears the ring bridge and drops the frame in
                                progress. The core keeps running. ``ring_out_valid``
                                falls within four ``ring_clk`` edges of the fall.
============== ================ ==================================================

Both clocks run during a reset. The minimum length covers five ``ring_clk``
cycles, the time the other side of the bridge handshake needs to see the
reset and settle.

After a core reset each ingress port discards beats until one arrives with
first set, and the switch resends every block that was open at the reset.
The switch may withdraw a beat offered during a core reset. A first beat
still offered when ``ingressN_ready`` rises opens its block with its own
expected field, and where that block was open at the reset, its contribution
is one of the resent ones.
A result cut off at egress by a core reset is discarded by the neighbour.
A ring access that reaches the engine while the core is in reset completes
with the error status.

The first cycle after a reset is an ordinary cycle. A beat offered while
``ingressN_ready`` is low waits, and moves on the first edge at which it rises.
A ring frame may start in the first ``ring_clk`` cycle after release, provided
``ring_in_valid`` was low in the cycle before. ``ring_rst_n`` and ``ring_in``
are sampled on the same ``ring_clk`` edge, so a run whose first byte is
sampled while ``ring_rst_n`` is still low is ignored, even though its other
bytes follow the release.

Ring
----

The ring is a daisy chain of engines on ``ring_clk``. A frame is one unbroken
run of exactly eight valid bytes, and frames are separated by at least one
cycle with ``ring_in_valid`` low. A run of valid bytes of any other length is
discarded. After its reset the engine ignores ``ring_in`` until it sees valid
low. One frame is on the ring at a time: the controller sends the next frame
only after the previous one has returned.

====== =========== =================================================================
Byte   Field       Meaning
====== =========== =================================================================
0      hop         the engine with hop 0 carries out the access; each engine
                   forwards the frame with hop minus one
1      command     bit 0: 1 write, 0 read; bits 7:1 sent as 0
2      address     register address
3 to 6 data        write data, or read data on return, least significant byte first
7      status      bit 0 done, bit 1 error; sent as 0
====== =========== =================================================================

The engine receives the whole frame before it sends it on. A frame with hop 0
whose done bit is clear is carried out. On return it has done set, and error
set when the core was in reset or the address is not mapped. A read puts the
register value in the data bytes. A write leaves them as sent, and so does
every frame that returns with the error bit set. Other frames
leave unchanged but for the hop byte.

Registers
---------

All registers are 32 bits wide and cleared by the core reset. Counters wrap.
A write to a read-only register is ignored but completes without error. An
unmapped address returns error.

========== =================== ==== ========================================================
Address    Name                Type Contents
========== =================== ==== ========================================================
0x00       ``CAPACITY``        RO   [7:0] slots per slice (32), [15:8] slabs per slice for open
                                    blocks (7), [23:16] ways per set (4), [31:24] ``LANES``
0x01       ``SCRATCH``         RW   free for ring tests
0x10       ``THRESHOLD``       RW   [5:0] list threshold T (reset 16, values above 32 act as
                                    32), [31:6] read 0
0x11       ``SET_WAITS``       RO   cycles in which some lookup waited for a directory way
0x12       ``SLOT_WAITS``      RO   cycles in which some lookup waited for a slot
0x13       ``CONTRIBUTIONS``   RO   contributions looked up
0x20+16i   ``SLAB_WAITSi``     RO   slice i: cycles a beat waited for a slab
0x21+16i   ``CONVERSIONSi``    RO   slice i: lists converted to slabs
0x22+16i   ``BLOCKS_DONEi``    RO   slice i: blocks drained
0x60       ``RESULTS``         RO   results sent
0x61       ``SPARSE_RESULTS``  RO   of them, sent sparse
0x62       ``EGRESS_STALLS``   RO   cycles ``egress_valid`` was high and ``egress_ready`` low
========== =================== ==== ========================================================

A block takes T at its first lookup. It stays a list while its entry count is
at most T, and becomes a slab when an entry would take the count past T, or
when it receives a dense contribution. A write to ``THRESHOLD`` changes
only blocks opened after it.

Where requests meet
-------------------

============================================== ==============================================
Case                                           Outcome
============================================== ==============================================
Two ports open one tag in the same cycle       one block; the order of the two lookups is
                                               free
Two tags of one set open in the same cycle     distinct ways; each is a block of its own
A free races a lookup of the same set          the lookup sees the free; a freed way can be
                                               taken by the lookup right behind it
A fifth block in one set                       waits until a way frees, then opens
33rd block, or eighth slab, in a slice         waits as in the capacity contract
Same tag after its last lookup                 opens a new block; the old one finishes alone
Two ports send contributions to one block      the slice takes one whole contribution at a
                                               time; which first is free
A read hits an element still in the adder      the issue waits, or takes forwarded data; the
                                               sum is as if every add were in beat order
Threshold write with blocks open               only blocks opened after the write use it
Ring access during a core reset                done and error set
Ring frame cut by a ring reset                 not forwarded or returned. A write may or may
                                               not take effect, so the controller reads back
Beat in the first cycle after a core reset     waits for the directory sweep, then moves
============================================== ==============================================

Partition ports
---------------

The partitions are timed and tested where they stand. Their reset inputs are
the synchronized core reset. Each has ``scan_en``, ``scan_mode``,
``scan_in[7:0]`` and ``scan_out[7:0]`` for the eight ``core_clk`` chains, and a
register chain input ``regs_in_`` and output ``regs_out_`` with the fields
``valid``, ``write``, ``done``, ``address[7:0]`` and ``data[31:0]``.

A register request is a one-cycle pulse on ``valid``. A partition whose
address nibble is 0 and finds ``done`` clear carries out the access and sets
``done``. Every partition passes the request on with the address's upper
nibble decremented. The chain runs from the top's own registers (node 0)
through the front end (1), the slices 0 to 3 (2 to 5) and the encoder (6),
back to the ring bridge.

Front end to slice i, ``beatI_`` (outputs of the front end):

================ ===== ========================================================
Field            Width Meaning
================ ===== ========================================================
``valid``        1     a beat for this slice
``data``         64    ingress payload
``tag``          14    block tag
``slot``         5     slot of the block in the slice
``dense``        1     dense contribution
``first``        1     first beat of the contribution
``last``         1     last beat of the contribution
``count``        2     sparse entries in the beat
``open``         1     first beat of the block to pass the crossbar
``final``        1     last beat of the block's last contribution
``threshold``    6     the block's T, valid with ``open``
``credit``       1     input to the front end: the slice freed one queue entry
================ ===== ========================================================

The front end starts with 8 credits for each slice and sends a beat only with
a credit in hand.

Slice to front end, ``releaseI_``: ``valid`` and ``slot[4:0]``, one slot freed
after its drain.

Slice to encoder, ``drain_``: ``valid``, ``data[127:0]`` (four FP32 elements,
element 4k+i in bits 32i+31 to 32i on drain beat k), ``tag[13:0]``, ``first``
and ``last``; and ``credit`` from the encoder, which starts with 8 credits for
each slice. A drain sends 32 beats in element order.
