Pademelon-RED specification
===========================

Pademelon-RED is the gradient reduction engine of the training-fabric switch,
which carries sixteen of them, one per port group. It sums blocks of 128 BF16
elements sent by up to sixteen contributors and returns each finished block,
rounded to BF16, in the smaller of a sparse and a dense encoding. Four ingress
ports feed a front end that finds each block in a directory and steers its
beats through a crossbar to four identical slices. A slice keeps a block as a
list of sparse entries while it stays sparse and as an FP32 slab once it grows
dense, and drains it to the encoder at the top once the last contribution has
arrived. It is built in ASAP7 at 1.0 GHz as a hardened front end
(``reduce_frontend``), four copies of one hardened slice (``reduce_slice``)
and a top level (``reduce_top``), about 125,000 placed cells and 28 SRAMs.

What is seen at the pins and registers is given in the interface
specification, which this note does not repeat. The RTL is frozen at commit
681131e. The sizes below were planned from the cell estimates, the outline
was then fixed from the synthesized areas at freeze, and release 1.1 drew the
front end and the top again on one basis (Floorplan, Sizes). Every figure
that rests on the typical-only SRAM views is an estimate.

Partitions and units
--------------------

=================== ================================ ============ =======
Level               Instances                        Cells        Macros
=================== ================================ ============ =======
``reduce_frontend`` ``u_frontend``                   19,000       2
``reduce_slice``    ``u_slice0`` to ``u_slice3``     24,000 each  6 each
``reduce_top``      top level                        10,000 (own) 2 (own)
=================== ================================ ============ =======

Front end
~~~~~~~~~

- **Ingress queues.** Each port registers its pins into a queue of 8 beats,
  and ``ready`` comes from a flop. A queue can hold the first beats of several
  contributions. Each of them starts its directory lookup as it enters the
  queue, so the slot is normally known by the time the beat reaches the head.
  A head beat moves on only once its slot is known.
- **Directory pipeline.** Lookups from the four ports are serialized in one
  pipeline with the stages hash, read, compare, allocate and write-back. The
  set is ``tag[7:0]`` and the slice is ``tag[1:0]``, so consecutive tags fall
  in different sets and different slices. Each 34-bit word of the two
  directory SRAMs holds two 17-bit ways (``tag[13:8]``, slot and a 6-bit
  mark). The mark is the block's T inverted. T never exceeds 32, so the mark
  of a valid way is never zero, and a zero mark is an empty way. Both SRAMs
  are read together, which gives four ways per set.
- **In-flight table.** Every directory write that has been decided but cannot
  yet be read back, allocate or free, is held by set and way. The compare
  stage merges these entries over the SRAM data. Two ports that open one
  block in the same cycle then get one block, and two blocks of one set get
  distinct ways. A free that races a lookup of its set is seen by that
  lookup in the same way.
- **Waits.** A miss on a full set, or one whose slice has no free slot,
  leaves the pipeline and retries from its own port. It holds up no other
  port, and both kinds of wait are counted in registers.
- **Per-slot counters.** Each slot of each slice has two counters in flops,
  one for lookups and one for last beats. Lookups count contributions, and
  the lookup of the last expected contribution closes the directory entry.
  The next contribution with that tag then opens a new block, even while
  beats of the old one are still queued. A block that expects one
  contribution is closed by the lookup that opens it, and its way is not
  written at all. Completion is counted separately, from the last beats that
  pass the crossbar for the slot, and the last beat of the final
  contribution is sent with ``final`` set.
- **Free-slot lists.** One list of 32 slots per slice. A slot leaves the list
  at a block's first lookup and returns on ``releaseI_`` after its drain.
- **Crossbar.** A 4x4 crossbar with one round-robin arbiter per slice. A
  grant is held from a contribution's first beat to its last, so a slice sums
  one whole contribution at a time and two contributions to one block never
  interleave. Each slice has 8 credits, one per entry of its input queue.
  A block takes T at its first lookup. The lookup that allocates the slot
  returns the ``THRESHOLD`` register and writes it into the way, and a
  lookup that hits returns the way's T. The port keeps the T with the
  contribution's entry, in the lower tag bits that the lookup no longer
  needs. The first beat of a block to pass carries ``open`` and the T of its
  own contribution, which is the T of the first lookup even when another
  contribution was looked up first.
- **After a core reset** the front end writes every directory word to zero
  (256 cycles) with ``ready`` low. Each port then discards beats until one
  with ``first`` set arrives.

Slice
~~~~~

- **Input queue** of 8 beats. A credit returns to the front end for every
  entry freed.
- **Beat decode.** A dense beat becomes stream-adds of ``LANES`` consecutive
  elements. A sparse beat gives one or two entries, which are appended to the
  list of a list block or scatter-added, one per cycle, into a slab.
- **List append.** The two 256x64 list SRAMs hold 1,024 entries of 32 bits,
  32 for each slot. That is the longest list T allows, so lists need no
  allocation.
- **Density monitor.** Each slot keeps its entry count and the T that
  arrives with ``open``, so a ring write to ``THRESHOLD`` affects only blocks
  opened after it. An entry that would take the count past T, or a dense
  contribution, makes the block convert before its beat is summed.
- **Conversion.** A free slab is taken, its row valid bits are cleared and
  the list entries are scatter-added into it through the accumulate loop. The
  beat that caused the conversion waits at the head of the queue and is then
  summed into the slab.
- **Slab reserve.** Seven slabs serve open blocks and the eighth is kept for
  converting complete list blocks. An open block converts when two slabs are
  free, or when one is free and the drain's current block already holds the
  slab it was converted into (from its conversion until that slab is
  retired). A complete block can then always be finished, and within the
  capacity contract no beat waits for a slab. Past the contract an open
  block that may not take a slab waits at the head of the queue with the
  crossbar grant held (a slab wait).
- **Drain and release.** Complete blocks are finished in completion order. A
  list block is converted first, then the slab is read out on ``drain_`` in
  32 beats of four FP32 elements, each beat spending one encoder credit.
  When the last drain beat has left, the slab's valid bits are cleared, the
  slab is freed and the slot is returned on ``release_``.

Slab layout
~~~~~~~~~~~

The four 128x64 register files hold eight slabs of 128 FP32 elements. Element
g = 128 x slab + index is placed as follows:

- register file (g >> 1) mod 4,
- row g >> 3,
- low 32 bits when g[0] is 0, high 32 bits when it is 1.

Any run of up to seven consecutive elements then lies in distinct register
files, so a window of ``LANES`` elements is one read and one masked write per
register file. With ``LANES`` = 4 a dense beat uses one pair (files 0 and 1
for even beats, 2 and 3 for odd), and the drain reads the other pair in the
same cycle.

Each row of each register file has a valid bit in flops (4 x 128). A row
whose bit is clear reads as zero, so a new slab needs no clearing pass. A
write to an invalid row writes the whole row, with zero in the half it does
not carry, and sets the bit.

Accumulate loop
~~~~~~~~~~~~~~~

The loop takes seven cycles from accumulator read to write-back.

====== ====================================================================
Stage  Work
====== ====================================================================
A0     issue, row addresses registered at the read pins
A1     read data, rotate into lane order, compare-and-select against
       pending writes and the row valid bits, adder input registers
A2-A5  FP32 add in four stages (align, add, normalize, round)
A6     write register at the write pins
====== ====================================================================

The loop keeps three rules. Each compares register file, row and half, so
neighbouring elements that share a row never wait for each other (a sparse
beat with entries 36 and 37 issues back to back).

- **Stall.** An issue waits at A0 while an element it reads is in A1 to A5.
- **Forward.** A read that hits a write the register file cannot yet return
  takes the write register's data instead. The match is made at A0, while
  the write is in A6 and the register file still returns the old word, and
  the forwarded word travels with the read into A1. A write that has left A6
  is already visible to a read issued after it. A whole-row write matches both halves of its
  row and forwards zero for the half it does not carry.
- **Write mask.** The write register chooses between a whole-row and a half
  write from the row's valid bit, counting the row as valid when the write in
  A6 sets it. Without this a half write right behind a whole-row write to the
  same row would write the whole row again and zero the half just written.

Every sum, scatter or stream, leaves through the same ``LANES`` adder outputs
into the write register. The result of a slab is the sum in beat order that
the interface specification defines.

Top
~~~

- **Reset synchronizers.** ``core_rst_n`` is synchronized to ``core_clk`` and
  ``ring_rst_n`` to ``ring_clk``, both edges. The synchronized core reset is
  also carried into ``ring_clk`` so that the ring side knows when the core is
  in reset.
- **Ring bridge.** The ring side on ``ring_clk`` receives, forwards and
  answers frames. The core side on ``core_clk`` runs accesses on the register
  chain. They exchange a request and an acknowledge in a four-phase
  handshake, each level through a two-flop synchronizer, and the request and
  response fields are held in registers while the level that covers them is
  high:

  1. The ring side loads the access and raises the request.
  2. The core side sees it, runs the access, loads the response and raises
     the acknowledge.
  3. The ring side sees the acknowledge, takes the response and drops the
     request.
  4. The core side sees the request low and drops the acknowledge. The ring
     side starts no new request until it sees the acknowledge low.

  While the core is in reset the ring side completes an access with the error
  status and raises no request.
- **Register chain.** Node 0 is the top's own registers, node 1 the front
  end, nodes 2 to 5 the slices and node 6 the encoder, and the chain returns
  to the bridge. A node sets ``done`` only for an address it maps, so a
  request that comes back with ``done`` clear completes with the error status.
- **Encoder.** It takes whole blocks from the four ``drain_`` ports by
  round-robin, with 8 credits per slice, rounds each element to BF16, counts
  the nonzero results and writes the block into one of the two buffer SRAMs,
  alternating by block. The encoding is known only once the whole block has
  been counted, which is why the block is buffered. The sparse packer then
  reads it back and sends it through the egress skid buffer. The buffer holds
  16 finished blocks. A block's buffer slot and its descriptor (tag and
  nonzero count) stay taken until the packer has sent the block's last
  result beat into the egress register, and the write side grants a new
  block to a slice only while fewer than 16 blocks are held.

Memories
--------

Each macro is used through a wrapper with the project's own behavioural model. A read
returns the old data on a same-address write, and the register file has a
write mask per bit. The power column is the figure given for IR-drop analysis.

====================== ============ ========= ====== ============================ ======= ======
Macro                  Size (um)    Where     Count  Use                          mW each mW all
====================== ============ ========= ====== ============================ ======= ======
``fakeram7_256x34``    8.93 x 42.0  front end 2      directory, two ways a word   3       6
``fakeram_256x64``     16.72 x 42.0 slice     2 x 4  sparse lists                 4       32
``fakeregfile_128x64`` 8.36 x 33.6  slice     4 x 4  FP32 slabs, 1R1W             6       96
``fakeram_256x64``     16.72 x 42.0 top       2      encoder buffer, 8 blocks     4       8
total                                         28                                          142
====================== ============ ========= ====== ============================ ======= ======

The kit ships only typical views of these macros. Timing on them is derated by
10%, and figures resting on them are estimates.

Sizing parameter
----------------

``LANES`` is the number of FP32 adder lanes per slice. It is set once, in the
package ``reduce_pkg``, and reported in ``CAPACITY``. It is 4, and 3 to 5
are accepted. The lanes move the slice area more than anything else.
Dense throughput scales with them up to the width of a beat.

======= =============================== ===============================
LANES   Dense elements a cycle, slice   Dense elements a cycle, engine
======= =============================== ===============================
3       2                               8
4       4                               16
5       4 (beat width)                  16
======= =============================== ===============================

Scatter-adds run at one entry a cycle per slice whatever the lane count.

A window of the accumulate loop never crosses a beat, so with three lanes a
dense beat takes a window of three and then one of one. That halves the dense
rate instead of taking it to three quarters, and is a known weakness of the
three-lane build. With five lanes the fifth lane never carries an element.
The slice has four lanes, as the record of the first synthesis explains.

Clocks and modes
----------------

============ ========== ========== ===========================================
Clock        ``func``   ``shift``  Notes
============ ========== ========== ===========================================
``core_clk`` 1.0 GHz    100 MHz    every partition, enters at the south edge
``ring_clk`` 100 MHz    100 MHz    ring side of the bridge and scan chain 8
============ ========== ========== ===========================================

The two clocks are asynchronous. They meet only in the ring bridge, the reset
synchronizers and the core reset carried into ``ring_clk``, all through
``sync_2ff`` or ``reset_sync``. Every path between the two clocks is bounded
to one ``core_clk`` period instead of being cut, because a held field must
settle before the synchronized level that covers it is seen, which takes at
least two edges of either clock. Hold does not apply between them.

In ``shift`` mode ``scan_en`` and ``scan_mode`` are high and both clocks run
at 100 MHz.

Resets
------

Both resets are asserted asynchronously and synchronized on both edges, so
every flop but the synchronizers' own takes a synchronous reset or none. The
partitions receive the synchronized core reset from the top and register it
once at their port.

- **Core reset alone.** The engine drops every block, clears the queues, the
  directory pipeline, the counters and the configuration, and sweeps the
  directory after release. The ring side keeps running and answers accesses
  with the error status until the core is out of reset.
- **Ring reset alone.** The ring side of the bridge is cleared and the frame
  in progress is dropped. The core keeps summing. The core side sees the
  request fall and returns its half of the handshake to idle. A write whose
  request had already crossed may or may not take effect, so the controller
  reads back after a ring reset.
- **Port gating.** ``ingressN_ready`` and ``egress_valid`` are each gated by
  the registered reset that clears the logic behind them, in the same cycle.
  No handshake then completes on the edge at which that logic enters reset,
  and an asynchronous assertion never reaches a neighbour's flops.
- **Minimum length.** Both resets must be low for at least 50 ns, five
  ``ring_clk`` cycles. A reset needs up to four edges of its own clock to be
  seen, because a fall inside the first synchronizer flop's setup window can
  resolve one edge late. The other side of the bridge then needs up to three
  edges of its clock to see the handshake return to idle. The ring reset is
  the longer case, with 40 ns on the ring side and 3 ns on the core side,
  which leaves 7 ns of margin. The synchronizer latency on assertion is part
  of this length.
- **Scan mode** bypasses the synchronizers, so the tester drives the resets
  directly.

The port-level timing of each reset is given in the interface specification
under Resets.

Scan and clock gates
--------------------

- Eight ``core_clk`` chains each run from the top through the front end, the
  slices 0 to 3 and the encoder, in data-flow order. Chain 8 holds the
  ``ring_clk`` flops of the top.
- Every partition ends each of its chain segments on a lockup latch, so the
  shift path meets hold across partition ports whatever the clock latencies
  of the two sides.
- No chain ends on a synchronizer's first stage, so that stage never drives a
  partition port or a lockup latch.
- The chains are stitched by location after the first placement and, in
  the partitions, stitched again after the clock tree in the tree's order.
  Each chain keeps its scan input, its lockup latch and its length, and a
  shift path then mostly stays on one clock leaf.
- Clock gates are ``ICGx*_ASAP7_75t_L`` cells used only through
  ``clock_gate``. They gate idle adder lanes, queue entries, the encoder and
  the register groups below, and their test enable is ``scan_en``, so every
  gate is open while a chain shifts. The SRAM wrappers' gates have no flop
  behind them and a test enable tied low (Clock distribution).

A register group is gated where it holds its value for whole cycles, and
each of these gates opens on a condition computed from registers. Where a
group's load condition settles late in the cycle, its gate opens on a
registered condition that every load implies, and the load condition stays
inside as the write enable. Reset opens the gate of every group with a reset.

============ ============================== ========= ==============================
Partition    Group                          Registers Gate opens on
============ ============================== ========= ==============================
slice        slot table, one gate a slot    960       a held beat of the slot, or
                                                      the slot's conversion
slice        row valid bits, one a slab     512       a write into the slab or its
                                                      clear
slice        completion FIFO                160       ``complete_valid``
slice        drain outputs                  144       ``sent_valid``
slice        held beat                      94        ``head_valid``
slice        A0 stage of the accumulator    86        ``p_advance``
slice        counters, one gate each        96        the counted event, or fewer
                                                      than two free slabs for
                                                      ``slab_waits``
front end    directory slot counts, one     1,152     a lookup of the slice in the
             gate a slice                             compare stage
front end    slot marks of the beat         640       a beat to one of the group's
             outputs, one gate a group of             slots
             eight slots
front end    contribution slots, one gate a 160       ``result_valid`` of the port
             port
front end    free maps, one gate a slice    128       a release, or a lookup of the
                                                      slice in the compare stage
front end    counters, one gate each        96        the counted event
============ ============================== ========= ==============================

Timing budgets
--------------

The core is timed at SS (0.63 V, 100 C) and for hold also at FF (0.77 V,
0 C), with 30 ps setup and 8 ps hold uncertainty, 5% OCV, and a further 10%
on the typical-only SRAM views. LVT cells are unrestricted and SLVT cells may
be at most 25% of the cells.

Partition ports are registered on both sides, so a crossing between two
partitions runs from a flop in one to a flop in the other with only the top's
route between them. Each partition gets 25% of the period for its side of
a port, 250 ps from clock pin to output pin or from input pin to capture.
Each partition is therefore constrained with 750 ps input and output delays
on its ports. The top keeps the middle 500 ps of the period for its routes,
which leaves about 470 ps after uncertainty for a front end to slice crossing
of up to 300 um around the keep-out. A 60/40 split would have left the top
about 170 ps for the same route.

The top's own ports take the chip's budgets below. Every top pin lies on the
edge next to the flops it feeds.

========================== ============================================
Ports                      Budget outside the engine
========================== ============================================
ingress ``valid``, data,   450 ps input delay
header
ingress ``ready``          450 ps output delay
egress ``valid``, data,    500 ps output delay (far neighbour)
header
``egress_ready``           500 ps input delay
ring in and out            5 ns each way of the 10 ns ``ring_clk`` period
scan ports, every port in  30% of the period of the port's clock, each
``shift``                  way
========================== ============================================

The asynchronous reset pins are bounded to one ``core_clk`` period up to the
first stage of their synchronizers, and hold does not apply to them. In
``func`` mode ``scan_en`` and ``scan_mode`` are tied low for analysis.

Hold is budgeted from the mean clock arrival at each partition's registers
with a minimum delay of 0 ps outside every port, with one exception. The
slices are clocked through a delay chain at their clock pins, after the
front end, so the slices' beat inputs take -15 ps, and each slice keeps that
margin itself. A minimum of 20 ps on inputs launched by a register outside
was tried and taken back, because the partitions' timing views then asked
the top for the same delay (run record "Power recovery for release 1.2").

Hold repair before routing keeps 5 ps above the constraints. That is the
99th percentile of the drift of hold slack from the global route estimate to
the final extraction at FF on the release 1.1 layouts (4.1 ps in the slice,
4.7 ps in the front end, 5.2 ps at the top). The few endpoints beyond it are
repaired after routing on extracted wires, which keeps 5 ps as well and so
covers the sign-off extraction's difference from the router's (-0.1 to
+2.8 ps in release 1.1).

At the top the repair after routing keeps 12 ps, and only at the ends that
miss it. The router's hold repair also pads ends that meet its margin
narrowly, and on the top's release 1.2 layout that padding was most of its
work: 825 hold buffers for 82 failing ends, with the west slices' beat
inputs left up to 47.9 ps over at FF. Aimed at the failing ends alone, the
same repair took 79 buffers, and sign-off then read the front end to slice
crossings 7.9 ps below the router (-1.9 against +6.0 ps at FF): its
extraction gives the top's long clock wire to the west slices' branch 4.9 ps
more delay, and the clock port's driver a few ps more, which the common
clock path does not take back. The margin of 12 ps covers that 7.9 ps with
4 ps to spare, and on the same database sign-off then read +5.9 ps at FF
with 324 hold buffers at the top. The partitions keep the padding, since hold inside a block
reads a few ps worse flat than alone, and their hold buffers are within
their bounds (run record "Power recovery for release 1.2").

The 1.1 GHz grade
~~~~~~~~~~~~~~~~~

The switch's faster bin clocks the core at 909 ps. The engine is offered in a
1.1 GHz grade built from the same RTL into the same outlines, pins and pin
order, with the same ports, clocks, modes and SRAMs, in both revisions. Only
the functional ``core_clk`` period changes. Uncertainty, derates, the share
of a partition port, the top's absolute port budgets and the ring clock are
those of the 1.0 GHz grade, so the grade loses 91 ps on every ``core_clk``
path and the partitions' side of a port shrinks by 23 ps.

============================================ ========== ==========
Budget at SS, after 30 ps uncertainty        1.0 GHz    1.1 GHz
============================================ ========== ==========
partition side of a port (25%)               220 ps     197 ps
top's middle of a crossing (50%)             470 ps     425 ps
scan lockup latch to the next ``scan_in``    470 ps     425 ps
ingress inputs and ``ready`` (450 ps out)    520 ps     429 ps
``egress_ready`` and egress outputs          470 ps     379 ps
(500 ps out)
ring crossings, asynchronous resets          1,000 ps   909 ps
============================================ ========== ==========

The longest crossing is a beat from the front end to an east slice, about
300 um around the keep-out on M6 and M7. On the grade's first LVT layout it
met setup by 132.9 ps at SS, using about 290 ps of its 425 ps, so the split
stays at 25/50/25 (run record "The 1.1 GHz grade").

Mapped as the 1.0 GHz grade is (RVT for about 90% of the cells), the grade
met setup between registers at every level. The ports did not close. The
slice's beat inputs read +2.6 ps at SS and -0.9 ps at FF, because a port
path holds little but hold buffers and its window is set by the clock tree
and by how those buffers scale between corners:

- A port budget counts from the mean clock arrival, with no common path to
  credit, so 5% OCV on each side takes 10% of the insertion delay (about
  24 ps at SS on the slice's 239 ps).
- The ungated port registers' leaves and the gated register groups scale
  differently between corners. The beat registers were clocked 48 ps before
  the mean at SS and 17.5 ps after it at FF.
- RVT hold buffers take 1.9 to 2.0 times their FF delay at SS, LVT ones
  1.77, so every picosecond of hold at FF costs more setup at SS in RVT.

The grade therefore maps to LVT, with SLVT where synthesis needs it, and
keeps RVT out of synthesis, repair, hold buffers and the tree, whose buffers
are LVT. The slice's mean clock arrival at SS fell from 239 to 187 ps and its
skew from 44 to 31 ps, and its port window opened to +17.9 ps setup and
+5.1 ps hold. No level needed an RTL change, and SLVT stayed between 0.7%
and 4.0% of the cells (run record "The 1.1 GHz grade"). SLVT is held within
25% of the cells at every level, and the grade's leakage is counted in its
power.

The grade's own checks keep the 1.0 GHz grade's bounds where the period
does not enter. Hold buffers stay at 1,100 a slice, 2,300 in the front end
and 575 at the top, since hold budgets and uncertainty are the same at
either grade. The top's ``scan_en`` slew stays at 256 ps, 80% of the
cells' 320 ps limit. The spread of clock arrival over the top's own
registers after the tree is held to 5% of the period, 50 ps at 1.0 GHz and
45 ps at 1.1 GHz.

Floorplan
---------

Sizes
~~~~~

Each size comes from the cell estimate at about 0.104 um2 per placed cell,
the macro areas and the starting utilization (cells and macros over the core
area).

================ ============ ============ ======= =========== ===============
Level            Cells (um2)  Macros (um2) Util.   Core (um2)  Size (um)
================ ============ ============ ======= =========== ===============
slice            2,496        2,528        48%     10,470      about 126 x 83
front end        1,976        750          52%     5,240       about 29 x 178
================ ============ ============ ======= =========== ===============

The slice height of 83 um holds the 42 um macro row along its south edge and
a band of about 41 um under the pin edge, and the width follows from the
area. The macros take about 67 um of the width, which leaves about 59 um for
the three pin channels. The front end spans the height of the slice array,
two slices and a channel (2 x 83 + 12 = 178 um), so its width follows from
its area. Final dimensions snap to the placement grid with an even number of
0.27 um rows, so that the mirrored slices keep the rail pattern.

The top is two slice rows, the middle channel and 2 um at each edge, 182 um
high. The 2:1 outline then makes it about 365 um wide. Across it lie the
front end, a channel, two slices with a channel between them, a channel and
the east region, which is left with 44 um. The top's own logic (about 1,040
um2) and its two buffer SRAMs (1,404 um2) fill about 31% of the east region.

The first synthesis came out larger than the estimates for the front end
and the top's own logic, and smaller for the slice. At RTL freeze the
outlines followed from the synthesized areas, and release 1.1 drew the front
end and the top again on one basis:

================ =================== =================== ==========================================
Level            Release 1.0 (um)    Release 1.1 (um)    Basis in release 1.1
================ =================== =================== ==========================================
slice            130.2 x 86.1        130.2 x 86.1        18,688 cells at 48%, 126:83 shape
front end        52.0 x 184.3        46.7 x 184.3        synthesized cells and macros at 52%,
                                                         height of the array
top              412.6 x 206.3       394.2 x 197.1       2:1 around the partitions, channels,
                                                         south strip and east region (below)
================ =================== =================== ==========================================

Starting utilization is taken on the usual basis: the standard-cell area of
the synthesized netlist plus the macros' outline area, over the core area
that the rows span. The cell areas are from the synthesis reports, which do
not change with the outline, and the core areas from the rows of the layout.

========= ========== =========== ========= ========================== ====== ======
Level     Cells um2  Macros um2  Sum um2   Core um2                   Start  Target
========= ========== =========== ========= ========================== ====== ======
slice     2,744.8    2,528.1     5,272.9   129.114 x 85.05 = 10,981.1 48.0%  48%
front end 3,584.0    750.1       4,334.1   45.198 x 183.06 = 8,273.9  52.4%  52%
========= ========== =========== ========= ========================== ====== ======

The front end's outline was derived from its release 1.1 cell area of
3,549.7 um2, which gave 52.0%. The block's T in the directory ways and port
entries adds 34.3 um2, so it starts at 52.4%, and at 52.5% in the 1.1 GHz
grade (3,592.5 um2). We keep the outline, so the pins and the top's
floorplan stay as they are.

The macro areas are the outlines of the six slice macros and the two front
end macros. The synthesis reports give their Liberty areas instead (2,476.7
and 731.0 um2), which are not used here.

The front end keeps the height of the slice array, 678 rows or 183.06 um of
core, so its width follows from the release 1.1 area: 4,299.8 / 0.52 /
183.06 = 45.17 um, rounded up to 837 sites of 0.054 um, 45.198 um. With the 0.756 um margin
on each side the die is 46.71 x 184.26 um, 8,606.8 um2. In release 1.0 it was
50.49 um of core and started at 46.5%, 970 um2 more core than the target
called for. Its pins stay on the same edges at the same heights (a pin plan
written from the release 1.0 layout), so the top's routes to them keep their
order, and the slices' pin edges still face theirs.

The top's outline is the smallest 2:1 rectangle that holds, from west to
east, the 2.16 um margin, the 4.32 um port strip, the front end, a 12 um
channel, two slices with a 12 um channel between them, a 12 um channel, the
east region and the margin, and from south to north the margin, the south
strip, the slice array and the margin:

- Fixed width: 2 x 2.16 + 4.32 + 46.71 + 3 x 12 + 2 x 130.219 = 351.79 um.
- Height of the array: the front end's 184.26 um (the slices' 2 x 86.144 + 12
  = 184.29 um, placed 11.95 um apart on their M5 pins).
- East region: the top's own synthesized cells (2,644.7 um2, the encoder,
  the ring bridge, the reset synchronizers and the register block) and the
  two buffer SRAMs' outlines (2 x 16.72 x 42 = 1,404.5 um2) at 50%, 8,098.4
  um2 over the core height. The SRAMs stand as a facing pair (16.72 + 6.48 +
  16.72 = 39.92 um) flush with the core's east edge, and the row pieces
  between them and the slices need 14.04 um to take taps, so the region is at
  least 41.96 um wide.
- South strip: at least 20 rows (5.4 um) for the ring bridge, the reset
  synchronizers (under 100 um2 together in synthesis) and the ring, clock,
  reset and scan pins.

With the width binding, the east region's width E solves E x ((351.79 + E) /
2 - 4.32) = 8,098.4, so E = 42.05 um and the height is 196.92 um, rounded up
to 730 rows: 197.1 um. The die is 394.2 x 197.1 um, 77,696.8 um2, 8.7% under
release 1.0's 85,103 um2. The east region is 42.41 um wide (42.48 um as
placed, since the slice columns stand 11.95 um apart) and its content fills
it to 49.5% on this basis; the south strip is 8.49 um high. With the
area at 60% the pair's 41.96 um binds instead and gives the same 730 rows, so
the facing pair in the east region sets the outline: a smaller one would
need the buffer SRAMs stacked, which the macro placement rule below does not
allow. The derivation is in the top's outline script, which writes the
outline from the partitions' views, the buffer SRAM's LEF and the top's
synthesis report.

In release 1.2 the clock gates lowered the slice's synthesized cell area,
and a core sized again at 48% would have shrunk the die to 130.10 x 86.06
um and the top with it. The slice's core is therefore held at release 1.1's
2,391 sites by 315 rows (129.114 x 85.05 um, die 130.219 x 86.144 um), where
the synthesized cells and the macros start at 47.9%, within a point of the
target, and the top's outline script gives release 1.1's 394.2 x 197.1 um
again.

Outline
~~~~~~~

Coordinates are from the south-west corner of the die, in um, as placed in
release 1.1.

========================= =============== =============== =============
Region                    x               y               Orientation
========================= =============== =============== =============
port strip                2.2 to 6.5      2.2 to 194.9
front end                 6.5 to 53.2     10.6 to 194.8   R0
``u_slice0`` south-west   65.2 to 195.4   10.7 to 96.8    R0
``u_slice1`` south-east   207.3 to 337.6  10.7 to 96.8    MY
``u_slice2`` north-west   65.2 to 195.4   108.8 to 194.9  MX
``u_slice3`` north-east   207.3 to 337.6  108.8 to 194.9  R180
east region (encoder)     349.6 to 392.0  2.2 to 194.9
buffer SRAMs              352.1 to 392.0  81.8 to 123.8   MY, R0
keep-out                  188.9 to 213.9  90.3 to 115.3
========================= =============== =============== =============

- The ingress pins face the front end's own pins across the port strip,
  which holds the ingress port buffers and their hold buffers.
- Every channel between partitions is 12 um wide.
- The slice's pin edge is its own north edge. The four orientations turn every
  pin edge toward the middle channel (y 96.8 to 108.8).
- The keep-out is a 25 um square centred on the crossing of the slice array's
  two channels at (201.4, 102.8). The die centre is (197.1, 98.55), so the
  keep-out lies 4.27 um east and 4.25 um north of it. (In release 1.0 it lay
  at (206.7, 112.0), 0.4 um east and 8.85 um north of that die's centre.) It
  holds the chip's thermal and process monitor, and nothing of the engine
  lies in it below M8.
- The keep-out reaches (25 - 12) / 2 = 6.5 um into each slice. Every slice
  therefore leaves its own north-east corner (its inner corner in all four
  orientations) empty over 6.5 x 6.5 um, with no cells and no routing.
- The top routes the crossbar and drain buses over the slices on M6 and M7
  and drops them to the slice pins at the middle channel. Beats to the east
  slices detour around the keep-out over the slice corners.
- The encoder, its buffer SRAMs and the egress pins sit in the east region.
  The ring bridge, the reset synchronizers and the ring, clock, reset and scan
  pins sit at the south edge, at the foot of the channel between the two
  south slices.

Macro placement
~~~~~~~~~~~~~~~

The macros have their pins on one long edge, so they are placed in facing
pairs (R0 and MY) and two pin edges share each channel.

- **Slice.** All six macros stand along the south edge. The slab register
  files form two pairs, files 0 and 1 and files 2 and 3, which are exactly the
  pairs a window uses, and the accumulate datapath lies between them. The list
  SRAMs form the third pair with the list engine beside them. The input queue
  and the drain lie under the pin edge. The region of the write register keeps
  room and slack for the saturation ECO. All signal pins are on M5 on the pin
  edge.
- **Front end.** The directory SRAMs face each other west of the centre, with
  the ingress logic at the west edge and the crossbar and beat outputs at the
  east edge around the middle channel.
- **Top.** The two buffer SRAMs face each other in the east region with the
  encoder beside them.

Layers
~~~~~~

============= ================ =========================================
Level         Signal routing   Power
============= ================ =========================================
slice         M1 to M5         straps up to M5
front end     M1 to M6         straps up to M6
top           M1 to M7         M8 and M9
============= ================ =========================================

The macros' pins are on M4, so the six slice macros are reached only on M4
and M5 through the pin channels. The top uses M6 and M7 over the slices.

Clock distribution
~~~~~~~~~~~~~~~~~~

``core_clk`` enters at the south edge at the foot of the channel between the
two south slices and runs up that channel to the keep-out. There the trunk
divides west and east along the middle channel, passing the keep-out on M6
and M7 over the slice corners, and reaches each partition's clock pin: the
four slices at the middle channel, the front end at its east edge and the
encoder in the east region. Each slice has its clock pin at the inner end of
its pin edge, next to the empty corner, and the crossing is the centre of the
slice array, so the four slice pins lie at equal distance from the trunk. The
top balances to each clock pin using the partition's insertion delay from its
timing model, so the flops on both sides of a partition port see matched
latency. ``ring_clk`` serves only
the ring side of the bridge at the south edge.

The encoder's input entries are clock gated, and an entry's registers lie
along the middle channel. Each gate is therefore copied into every 40 x 20 um
bin that holds its registers before the tree is built, so that each copy heads
a short subtree like an ungated leaf. After the tree the encoder's parts of
the scan chains are stitched again in tree order, so that a shift path does
not cross between distant subtrees. Each slice's clock pin is driven through
a chain of five buffers (123 ps at SS, 62 ps at FF), because the encoder's
drain registers are clocked after the slices' drain outputs launch, and those
paths have the setup slack to pay for it.

Every SRAM is clocked only in the cycles in which it is read or written.
Its wrapper holds the gates, so the 28 SRAMs have 44 of them:

==================== ===== ============================ =====================
Wrapper              Gates Enable                       Where
==================== ===== ============================ =====================
``regfile_128x64``   2     ``read_enable`` on ``rclk``, slab register files,
                           ``write_enable`` on ``wclk`` 16
``sram_256x64``      1     ``enable``                   list SRAMs, 8, and
                                                        encoder buffer, 2
``sram_256x34``      1     ``enable``                   directory SRAMs, 2
==================== ===== ============================ =====================

- The enable of each gate is the macro's own chip enable, so a cycle that
  reaches the macro with its enable high is clocked exactly as before. In a
  cycle with the enable low the macro holds its read data and its contents,
  so the read data seen by the logic never changes.
- In ``func`` the enable is timed as a clock gating check at the gate. The
  tree builder would hang each gate on the tree as a register and clock the
  SRAM one gate delay after its registers. The gates are therefore taken off
  the tree before it is built and each is then placed at its SRAM's clock
  pin and fed from the input net of the leaf buffer of the nearest ungated
  register, or a net further up. The smallest gate and the lowest net that
  clock the SRAM no later than that register at SS are kept. The gating
  check then has a cycle less the delay from the feed to the leaf.
- No register lies behind these gates, so their test enable is tied low. In
  ``shift`` each gate follows the chip enable that the shifting flops give,
  and the SRAM may be read or written in shift cycles as it was when it was
  clocked on every edge. No test reads an SRAM's contents after shift.
- The gate's latch has no reset. It takes the enable in the first low phase
  of the clock. An enable may stay high in the first cycles of reset, until
  the registers that drive it are reset, and an access then is harmless as
  in release 1.1, because the valid bits, counts and the directory's sweep
  after reset cover every word. The sweep clocks the directory SRAMs as it
  writes them.

``scan_en`` has a tree of its own, built after placement: each leaf buffer
drives at most 24 pins in a 30 x 15 um bin, a bin that the keep-out crosses
being split by the side each pin lies on, and the branches above split in
halves down to groups of 12 within 80 um, with repeaters on longer
connections. Repair leaves the tree alone.

Power grid and IR drop
~~~~~~~~~~~~~~~~~~~~~~

The SRAM powers in the memory table add to 142 mW. On the 365 x 182 um outline
(0.066 mm2) that is about 2.1 W/mm2 before any logic, and inside a slice
(32 mW on 0.0105 mm2) about 3.1 W/mm2.

- M8 and M9 carry power at the top. Each bump feeds the M9 straps over its
  whole footprint, at a pitch of 40 um or less on each rail. Point feeds at
  50 um were worked out to drop more than the whole 3% at this density.
- M8 and M9 have about 0.4 ohm a square, no better than M5, so the top puts a
  1.6 um strap of each net every 5.4 um on both. The bumps stand 32.4 um apart
  on each rail, and each 16 um pad then covers three straps of its net. With
  one strap every 10.8 um the workload's 307.7 mW dropped 3.9%, most of it
  along the single strap that carried each bump's current away from the pad.
- The top joins each partition's straps at every crossing with its own, so a
  partition's current travels at most half a top strap pitch on the
  partition's straps.
- The drops of the two levels add at every cell, so the 3% per rail is shared
  out as 2.5% at the top (15.8 mV) and 0.5% inside each partition (3.2 mV).
  The top carries the current of every partition from the bumps to the
  crossings and takes the larger share. A partition only spreads it over a
  short distance.

Power
-----

Power is judged on the sustained dense workload of the testbench, by the
sign-off power check on the final netlists with extracted parasitics at the
typical corner. Each partition counts with its own run, and the top adds its
own cells and SRAMs. The array power of each SRAM is the figure of the memory
table, added to each instance whatever its activity. By the Liberty's
internal power each clock pin draws about 2.8 mW at 1 GHz on every cycle
whose edge reaches it, enabled or not.

Release 1.1 drew 309.6 mW. The breakdown below is from the power check run
on the release 1.1 layouts rebuilt at commit f3aaef4 (one check per level,
the same workload), and adds up to the release run's figure.

========================= ========== ========== ========== ========= ======
Kind                      Slice      Front end  Top's own  Engine    Share
========================= ========== ========== ========== ========= ======
SRAM arrays, fixed        32.0       6.0        8.0        142.0     46%
SRAM clock pins           27.8       5.6        5.6        122.3     40%
registers                 4.4        5.9        2.2        25.8      8%
clock tree and gates      2.1        2.4        3.3        14.1      5%
logic and hold buffers    0.8        1.2        1.0        5.4       2%
total                     67.1       21.2       20.1       309.6
========================= ========== ========== ========== ========= ======

The engine has four slices, so the slice column counts four times. The SRAM
clock pins are the only large share that the design can change, because
every SRAM was clocked in every cycle. On the workload the slab register
files are read in 18% and written in 16% of cycles, the list SRAMs are never
enabled, the directory SRAMs are enabled in 9% and 8% of cycles and the
encoder buffer SRAMs in 21%. Clocking each SRAM only in its access cycles
therefore saves about 105 mW, a third of the engine. The registers and their
tree come next at 13% together. Most of the slice's registers are in the
accumulate loop and the dispatch stage, and those that hold their value over
whole cycles can be gated where an enable already exists. The hold buffers
draw under 0.5 mW in all, so they are cut for area and routing, not for power.

Capacity contract
-----------------

Every wait for a slot, a directory way or a slab back-pressures an ingress
port. The beats queued behind the waiting beat may be the very ones that
would free the resource, so the engine is correct only while the switch keeps
the counts of the capacity contract in the interface specification. Set and
slot waits hold only their own port. A slab wait holds the slice's crossbar
grant and so stops every port whose head beat addresses that slice.

The slab wait is the hardest case. Seven dense blocks in slice 0 hold all
seven slabs for open blocks. The final contribution of one of them (D1) is
sparse and sits on port 0 behind beats of other blocks. A dense contribution
to an eighth block (D8) on port 1 wins slice 0 and waits for a slab. Its
grant is held, so D1's contribution never reaches the slice, D1 never
completes and no slab is ever freed. The contract forbids D8 because it would
be the eighth slab block in the slice.

A slot or slab is freed only after the block's drain, which itself waits for
the encoder and egress. The switch sees only egress, so a block counts
against the contract until the last beat of its result has left at egress.

Model checks
------------

Two small models are checked with Murphi (``make model``): the block protocol
with two ports, one slice, one set of two ways, two slots and two slabs, and
the accumulate loop cycle by cycle with two register files of two rows. The
first checks that slots and ways have one owner, that each result holds
exactly its own contributions, that contributions enter the slice whole and
in order, and that the engine empties once the switch stops opening blocks.
The second checks every stored element against the sum of its adds in issue
order. Each rule of the loop and of the directory was broken once in a
variant of its model, and each variant fails. The models leave out the FP
arithmetic (lanes add integers), more than two blocks between power-ups of the
loop model, and more than one crossbar credit.

They fixed these rules, which the sections above state:

- The in-flight table holds the one pending directory write as a whole word,
  since the directory SRAM has no write mask, and the compare stage takes it
  by set and way.
- The crossbar holds a slice's grant for a whole contribution, even while
  valid drops between its beats.
- The row valid bit is read with the data in A1, so a whole-row write must be
  forwarded to both halves, zero to the half that it did not sum.
- A tag may be reused for a new block only once the old block's lookups are
  all done, which the switch knows from the first beat of its result at
  egress or from the use of one port, as the interface specification states.
- Within the capacity contract no lookup waits for a way and no beat waits
  for a slab, so ``SET_WAITS`` and ``SLAB_WAITSi`` count only past the
  contract.

The counterexamples within the contract are directed cases of the
testbench's directory and slab runs. The one past it, a switch that lets an
eighth block of a slice become a slab, deadlocks as the capacity contract
says and is not a test.

Saturation ECO
--------------

The base revision lets a sum overflow to infinity. The saturating revision
clamps every adder result beyond the largest finite BF16 value (0x7F7F0000 in
FP32) to that value with its sign, as the interface specification defines
under Arithmetic. Both revisions ship and are signed off at every level, as
``reduce_slice`` and ``reduce_top`` and as ``reduce_slice_sat`` and
``reduce_top_sat``.

Behaviour
~~~~~~~~~

- A result clamps when its magnitude (bits 30:0) is above 0x7F7F0000 and it
  is not a NaN. FP32 overflow to infinity, an infinite operand and a finite
  FP32 result between 0x7F7F0001 and 0x7F7FFFFF all clamp. A result of
  exactly 0x7F7F0000 is kept.
- A NaN result stays the quiet NaN 0x7FC00000. Since a slab of the
  saturating revision never holds an infinity, the sum of infinities of
  opposite sign cannot occur there, and only a NaN element gives a NaN.
- An infinite element clamps at its first addition. A later element of the
  opposite infinity then gives the largest finite value of its own sign,
  not NaN.
- The slice forms sums in one place only. Stream-adds, scatter-adds and the
  scatter-adds of a list-to-slab conversion all pass the ``LANES`` adder
  outputs into the write register. The list append, the drain and the
  encoder add nothing. Every element passes an adder, and the encoder rounds
  0x7F7F0000 to 0x7F7F, so the saturating revision never sends a BF16
  infinity.

Change
~~~~~~

- One clamp sits on each adder lane's FP32 result in A5, ahead of the rotate
  into the write register's positions. The write register, and with it the
  forward path from A6 to A1, therefore holds clamped values, and the next
  addition to that element reads the clamped value. The loop stays at seven
  cycles and no register is added.
- A clamp compares the magnitude with 0x7F7F0000, masks the NaN codes, and
  then clears bit 23, sets bits 22:16 and clears bits 15:0. Bits 31:24 are
  unchanged, because every clamped value already has them. That is 24 gates
  and a compare of about 17 cells a lane, so about 165 cells for four lanes,
  against the limit of 300 added or moved cells.
- In the base layout the A5 to A6 paths have 196 ps of setup slack at SS, and
  the clamp adds about two gate delays to them.

Method
~~~~~~

- The RTL change is a patch to a copy of the frozen RTL, so the base
  databases still build from the frozen sources. The patched copy keeps the
  adder outputs and the clamp outputs as nets of their own.
- The patched copy is synthesized with the base settings. The ECO script
  finds each adder output bit in the routed base netlist by random
  simulation of both netlists from the same register, port and SRAM values,
  copies the clamp cells between the kept nets into the routed database,
  moves the loads of each changed adder output onto the clamp output, and
  places the new cells in the free sites kept beside the write registers.
  Unchanged cells stay locked. The touched nets are routed incrementally,
  fill is added again and the views are written.
- The SRAMs, pins and clock tree of the slice, the front end and the top's
  own layout stay frozen. The top of the saturating revision is the base
  top with the patched slice's GDS and timing views.
- The equivalence check proves the patched layout's netlist equal to the
  synthesized patched RTL, register by register.
