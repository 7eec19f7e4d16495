Pademelon-RED design review
===========================

Each row is a case that failed against the plan, with the fix now in the
specification and the testbench run or flow run that covers it. R1 to R12 come
from the first review of the plan and R13 to R18 from a second reading of the
fixed plan. E1 to E8 come from the review of the saturation ECO's plan, which
was given the requirements and the plan alone. G1 to G10 come from the
review of the clock gates of release 1.2, which was given the specification
and the change alone and worked concrete cases through them (a gated SRAM
read in the cycle after its last access, a gate's enable in scan shift,
reset during a gated cycle, registered stand-ins for late enables).

.. list-table::
   :header-rows: 1
   :widths: 5 38 9 32 16

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With the slice in ``tag[1:0]`` and the set in ``tag[9:2]``, tags 4k to
       4k+3 fell into one two-way set. Three ports sending tags 0, 1 and 2
       deadlocked with three blocks open.
     - serious
     - Set ``tag[7:0]`` with four ways. A miss on a full set retries from its
       own port. Four open blocks per set joined the capacity contract, and
       set waits are counted.
     - directory, workload
   * - R2
     - Two tags of one set opened a cycle apart, the second read the set before
       the first was written back and took the same way, and both slots
       leaked. A free racing a lookup failed the same way.
     - serious
     - The in-flight table holds every pending allocate and free by set and
       way, and the compare stage merges them.
     - directory, directory model check
   * - R3
     - A list block converted into a reused slab wrote the low half of a row
       and set it valid, and the high half left by the previous block was
       drained with it.
     - serious
     - A valid bit per register file row. A write to an invalid row writes the
       whole row with zero in the other half.
     - slab
   * - R4
     - Dense contributions to one block from two ports interleaved at the
       slice, and each beat waited for the other's write-back (about 1.1
       elements a cycle in the usual all-reduce pattern).
     - serious
     - The crossbar holds a slice's grant from a contribution's first beat to
       its last.
     - directory, workload
   * - R5
     - Behind a two-beat skid buffer the slot was known 2 to 4 cycles after a
       first beat reached the head, so a 32-beat contribution took 34 to 36
       cycles.
     - serious
     - Port queues of 8 beats, with the lookup started when a first beat
       enters the queue.
     - workload
   * - R6
     - Hazards were checked per 64-bit row, so elements sharing a row stalled
       each other. A run of 32 adjacent scatter indices took 112 cycles.
     - serious
     - Stall and forward compare register file, row and half. ``LANES`` = 5 is
       capped at four elements a cycle by the beat width.
     - sparse, accumulate loop model check
   * - R7
     - A beat offered as ``core_rst_n`` fell was still taken on the following
       edges and lost, and egress handed the neighbour a block that the reset
       then wiped.
     - serious
     - ``ingressN_ready`` and ``egress_valid`` are gated at the port by the
       reset of the logic behind them. The egress neighbour discards a result
       cut off by a reset.
     - reset
   * - R8
     - The directory SRAMs kept their contents through a core reset, so a
       resent tag hit a stale entry whose slot the free list had already given
       to a new block.
     - serious
     - The directory is swept for 256 cycles after release, with ``ready``
       low.
     - resets, reset
   * - R9
     - Lowering T with eight list blocks open in a slice made all of them ask
       for a slab, and the eighth waited ahead of beats the others needed.
     - moderate
     - A block keeps the T of its first lookup, so a write to ``THRESHOLD``
       changes no open block.
     - sparse
   * - R10
     - At about 2.1 W/mm2 of SRAM power, point feeds 50 um apart would drop
       more than the whole 3%, and the drop along partition straps between the
       top's via stacks was counted at neither level.
     - serious
     - Feeds over each bump's footprint at 40 um or less per rail. The top
       joins partition straps at every crossing. The budget is 0.5% per
       partition and 2.5% at the top. Each pad feeds three M9 straps of its
       rail, 5.4 um apart.
     - early static IR run of the top grid, and the top's sign-off IR check
       with the workload's power
   * - R11
     - A 30 um offset of the north slice row left a 42 um gap beside the front
       end, against the 12 um channel limit, and no detour around the keep-out
       for beats to the north-west slice.
     - serious
     - No offset. The keep-out is centred on the crossing of the slice
       array's channels, each slice leaves its 6.5 x 6.5 um inner corner empty,
       and the slices are placed R0, MY, MX and R180.
     - CI floorplan check, top placement
   * - R12
     - A 60/40 port split let each partition spend 400 ps at a boundary and
       left the top about 170 ps for a crossing of up to 300 um.
     - moderate
     - Each partition gets 25% of the period inside, and the top half the
       period for its routes.
     - flat timing across the hierarchy
   * - R13
     - Block X, expecting one contribution, held slot 5 with its last beats in
       a stalled queue. The next block with tag X looked up early, hit the
       still-valid entry and was summed into slot 5.
     - serious
     - Lookups count contributions and the last expected lookup closes the
       entry. Completion counts last beats per slot.
     - directory
   * - R14
     - Seven dense blocks filled slice 0. D1's final sparse contribution sat
       behind other beats on port 0 while dense D8 on port 1 won slice 0 and
       waited for a slab with the grant held, for ever.
     - serious
     - The capacity contract counts a block until its result's last beat
       leaves at egress, and states that a slab wait stops every port whose
       head addresses that slice. The case beyond the contract is a
       documented limit.
     - slab (exhaustion within the contract)
   * - R15
     - In a reused slab with 5.0 in the high half of invalid row 0, the list
       0, 10, 20, 30, 40, 50, 1 was converted one entry a cycle. Index 1 read
       the old row while the whole-row write of index 0 was in A6, and
       forwarding by half missed the zero.
     - serious
     - A whole-row write matches both halves and forwards zero for the half it
       does not carry. The write mask counts the write in A6.
     - slab, accumulate loop model check
   * - R16
     - After a core reset the rest of a contribution cut off at ingress had no
       defined handling.
     - serious
     - Each port discards beats until one with ``first`` set. The switch
       resends every block open at the reset.
     - reset
   * - R17
     - The asynchronous assertion of a reset reached the synchronous handshake
       inputs of the neighbours, whose flops could go metastable.
     - serious
     - Both edges of each reset are synchronized. ``ready`` and
       ``egress_valid`` are gated by the clocked reset in the cycle the logic
       enters reset, and that latency is part of the minimum length.
     - reset, crossings check of sign-off
   * - R18
     - After a ring reset in mid-frame the byte-serial ring could not find the
       next frame boundary.
     - serious
     - A frame is one unbroken run of eight valid bytes, with an idle cycle
       between frames. After reset the input is ignored until valid is low,
       and a run of any other length is discarded.
     - ring
   * - E1
     - Element 4 gets 7F00 twice, with an add to element 12 (same register
       file, next row) issued between them. The plan said the second read
       takes the write register's data in A1, but by then that register
       holds the write to row 1, so the first sum looked lost.
     - serious as read
     - No change to the design. The match is made at A0 against the write in
       A6 and the word travels into A1 with the read. A write that has left
       A6 is visible to the register file's next read. The Accumulate loop
       section now says so.
     - saturate (forwarded crossing blocks), slab, accumulate loop model check
   * - E2
     - One adder output bit reaches the rotate cells through a repair
       buffer or a copy of its driver. Moving the loads of one net only
       leaves the other positions unclamped (7FFF0000 stored, 7FC0 sent).
     - moderate
     - The edit script takes every routed net that carries the bit. Nets fed
       by buffers and inverters follow their source, and every other copy
       has its loads moved. More than one source, or none, stops the script.
     - equiv of ``reduce_slice_sat``, saturate run on the netlist
   * - E3
     - Synthesis builds the clamp condition from signals inside the adder
       rather than from the kept adder outputs, so the copied cells read a
       net that the routed netlist does not have.
     - moderate
     - The condition is taken from the A5 registers on purpose (see E4), and
       the script stops its copy only at the kept adder outputs and at
       register and port outputs, which pair by name. Any other input stops
       the script.
     - the ECO record (``eco_patch.txt``), equiv of ``reduce_slice_sat``
   * - E4
     - A condition that reads all 31 bits of the sum adds six or seven
       stages behind the rounding carry. The first layout missed setup by
       309 ps at SS.
     - moderate
     - The condition is computed from the A5 registers, beside the rounding
       increment, and only one gate follows the sum. The new cells are
       sized and buffered with every base cell and net held. Setup is
       +30.0 ps at SS after the ECO.
     - slack of ``reduce_slice_sat``, ECO run record
   * - E5
     - Incremental routing can move a clock leaf's wires or other cells,
       and the plan checked neither.
     - moderate
     - ``[frozen]`` keeps ports, pins and their order, outline, clock tree
       and placement. Only fill cells may give way, and only the nets whose
       pins changed lose their wires.
     - frozen and goals of ``reduce_slice_sat``
   * - E6
     - The count of about 165 cells left out buffers, sizing and the cells
       that repair would move.
     - minor
     - The goal ``eco_cells`` is ``cells_added + cells_moved`` from the
       frozen check, at most 300. Moved loads are listed separately.
     - goals of ``reduce_slice_sat``
   * - E7
     - +inf and -inf for one element from two ports in the same cycle give
       7F7F or FF7F by arrival order, where the base revision gives NaN
       either way.
     - minor
     - Stated in the interface specification (Arithmetic). The order of
       contributions from different ports is already free.
     - saturate (chains 11 and 12, both orders)
   * - E8
     - ``> 0x7F7F0000`` mutated to ``>=`` clamps 0x7F7F0000 to itself, a
       mutant that no test can kill.
     - minor
     - The compare is written as ``>= 0x7F7F0001``, whose mutant misses the
       sum one ulp over the limit.
     - saturate (chain 0, 7F7F + 7380)
   * - G1
     - The free map's gate opens on ``deciding``. If the map took an
       allocation only from the registered ``allocated``, a lookup in the
       next cycle of another slice would leave the gate shut and the slot
       free, and it would be handed out twice.
     - none
     - No failure: the map is written on ``allocate`` itself, and
       ``allocate`` of a slice implies ``deciding`` of that slice in the same
       cycle (both come from ``compare_valid`` and the slice index).
     - directory, workload; ports traced cycle for cycle against the
       ungated RTL on every run
   * - G2
     - The scan reorder read the member list that its own first run had
       rewritten. A second run of the tree stage on the placed database
       would have hung chains on the wrong nets with a correct-looking
       report.
     - moderate
     - Each chain is traced in the database from its scan input to its
       lockup latch. The start net and the port buffer are kept.
     - scan shift run on the routed slice and front end
   * - G3
     - An SRAM gate with no feed early enough falls back to the highest feed
       and largest gate, and the choice is made at SS alone, before
       legalization.
     - moderate
     - Every gate found a feed at its first or second net in the release
       runs (log lines FLW-0166), with the SRAM clocked 3 to 15 ps before
       its register at SS. Hold at FF is repaired with the other endpoints.
       The fallback stays, and the log is read at each run.
     - tree stage logs, hold slack at FF
   * - G4
     - An SRAM gate's enable must meet the gate's setup one leaf buffer
       ahead of the SRAM, and a late chip enable (the list SRAMs' append)
       could fail where it met the macro's own setup.
     - moderate
     - The gating checks were read at global route: the worst was +139.9 ps
       in the slice (list SRAM) and +405.9 ps in the front end.
     - slack of every level (gating checks are setup endpoints)
   * - G5
     - The A0 stage's gate opens on ``p_advance``, the stall decision behind
       the hazard compare.
     - minor
     - Left as it is. Setup is met at every level with the gate, and the
       stage's gating check is among the endpoints timed.
     - slack of ``reduce_slice``
   * - G6
     - A lockup latch moved to its chain's new last flop stretched its clock
       net across the partition.
     - moderate
     - Each latch stays where it was placed. The first trial showed the
       fault (setup -128 ps at ``scan_out[7]``).
     - slack of ``reduce_slice``, run record "Power recovery for release 1.2"
   * - G7
     - An SRAM gate is found by its loads being blocks, which at the top
       would also take a gate in front of a partition.
     - minor
     - No gate drives a partition's clock pin, and the count of gates taken
       off the tree is logged (FLW-0164: 10 a slice, 2 in the front end, 2
       at the top).
     - tree stage logs
   * - G8
     - The reorder's handling of a synchronizer pair at a cut would shorten
       one chain and lengthen another.
     - minor
     - No partition chain holds a synchronizer, so the case does not arise.
       The chain report is written from the traced chains.
     - scan shift run
   * - G9
     - ``scan_en`` might not reach the new gates in ``frontend_port`` and
       ``slice_accumulate``.
     - minor
     - No failure: both modules already had the port for their older gates.
     - scan shift run, four-state reset check
   * - G10
     - The specification said every enable is low during reset, and gave the
       clock pins' energy per edge where the power check counts about
       2.8 mW a pin.
     - minor
     - Wording mended: an enable may stay high until the registers that
       drive it are reset, and the pin power is given as the check counts
       it.
     - specification, Clock distribution and Power
