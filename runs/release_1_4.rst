Release 1.4
===========

Release 1.4 mends three faults that show at the ports of ``reduce_top``
inside the capacity contract, in both revisions and both grades, and routes
the saturation ECO with the slice's own layer adjustments. The pins,
outlines, clocks, modes and port budgets are unchanged. Every level of both
grades was laid out again from the changed RTL, and the saturation ECO ran
on each grade's new routed slice.

Faults and mends
----------------

Encoder past 16 results (18ff73d). The write side counted free buffer
slots as ``write_block - read_block``, and ``read_block`` advanced once the
reader had issued a block's 32 reads. The packer reads the block's
descriptor (tag and nonzero count, indexed by the low four bits of the
block number) until the block ends. With egress held the packer trails the
reader by the row buffer, its entry queue and the skid buffer, so block
k+16 overwrote block k's descriptor while block k was still being packed.
Nineteen one-beat list blocks of slice 1 behind a held egress gave block
2's entries under block 18's tag (header 0x418015 in place of 0x418055).
Slots now count against the blocks that the packer has ended, a five-bit
count in the packer.

Slab reserve kept twice (585ad22). An open block converted only with two
slabs free. A complete list block that the drain had converted already
held the reserved slab while it waited for encoder credits, so a seventh
slab block of slice 0 waited with the crossbar grant held until egress
moved, and ``SLAB_WAITS0`` read about 2,100. The drain now flags its
current block from the conversion until the slab is retired, and an open
block converts on one free slab under that flag. Open blocks still hold at
most seven slabs.

Threshold taken at the crossbar (72f92dd). The beat that carried ``open``
sent the register's current T when it passed the crossbar, so a
``THRESHOLD`` write between a block's first lookup and its first beat at
the slice changed an open block. With seven slab blocks open, a list block
then asked for an eighth slab and the slice hung. The directory now holds
T for each slot beside the expected count, written by the lookup that
allocates the slot, and each beat output sends its slot's T with ``open``.
The front end gains 768 registers (7,109 to 7,877 after synthesis).

ECO route settings (623ba4d). The saturation ECO set M2 0.25 and M4 0.10
while the slice's global route uses 0.20 and 0.05. Both now source
``flow/reduce_slice/layers.tcl``.

Tests
-----

The testbench gained three tests (de2314e). The sign-off command allows
twelve runs and the saturating revision adds one, so they run inside two
existing runs after a core reset (c1764f4): ``+test=slab`` goes on with the
slab reserve and threshold-at-lookup tests, and ``+test=random`` with the
egress hold test. On the RTL before the mends (d3c12bb) both runs fail, and
on the mended RTL every run passes at 1.0 and 0.909 ns:

::

    before, test=slab,seed=4:   the seventh slab block of slice 0 took 17 of its 32 beats while egress was held
                                SLAB_WAITS0 reads 2125 with seven slab blocks open in slice 0
                                CONVERSIONS2 reads 1 with 0 slab blocks and a list block opened at T = 32 ...
    before, test=random,seed=10: egress beat with tag 34d inside the result for tag 31c
                                result header differs, tag 31c beat 31: got 01434d ..., expected 01431c ...
    after, make bench:          11 runs pass, 13.8 s (14.6 s at 0.909 ns); make bench-sat 12 runs pass

The egress hold test covers the nineteen list blocks, eighteen dense blocks
drained with egress ready one cycle in ten, and random traffic with long
egress stalls. Run standalone on seeds 1 to 40 at both periods, each of the
three tests failed every seed before the mends and passed every seed after.

The testbench's core reset flush follows the interface's rule for a beat
held across a reset. A first beat still offered is kept as one of its
block's resent contributions only when its expected field is the block's
count, and any other is withdrawn by the driver during the reset. On seeds
1 to 120 of ``+test=resets`` the old flush failed seeds 7 and 37 at 1.0 ns
and 53 and 83 at 0.909 ns (a block opened for more contributions than were
sent), and the new flush passes all 120 at both periods, on the RTL before
and after the mends and in the saturating revision.

The dispatch unit test models the drain's flag, checks every conversion
and slab wait against the new rule and covers conversions on the reserve.
Since no slab wait is left inside the contract, some blocks stop counting
at completion, one step past it, so that slab waits stay covered. A new
broken copy (``dispatch_reserve``) takes the last free slab while the drain
does not hold the reserve, and fails the test. The three dispatch proofs
hold with the flag as a shared input.

Layouts
-------

Every level of both grades was laid out from the mended RTL with the
release's thread counts. The flow's own reports, at SS for setup and FF
for hold:

=============== ===== ============ ========== =============== ============= =================
Level           Grade Synthesis    Placed     Global route    Final         Overflow at route
=============== ===== ============ ========== =============== ============= =================
reduce_slice    1.0   18,350 cells +73.6 ps   +22.4 ps        +11.8 / +5.1  0 tracks
reduce_frontend 1.0   24,735 cells +68.9 ps   +28.5 ps        +25.9 / +8.0  0 tracks
reduce_top      1.0   -            +20.4 ps   -45.9 ps        +11.0 / +12.1 3 tracks
reduce_slice    1.1   18,068 cells +46.5 ps   +27.5 ps        +29.7 / +5.1  2 tracks
reduce_frontend 1.1   24,061 cells +31.9 ps   +31.4 ps        +27.9 / +7.0  0 tracks
reduce_top      1.1   -            +15.2 ps   -103.7 ps       +28.9 / +12.1 10 tracks
=============== ===== ============ ========== =============== ============= =================

Detailed routing left no violation at any level. The top's global route
estimate is not repaired (run record "The 1.1 GHz grade"). The front end
holds 30,692 cells after routing at 1.0 GHz (29,656 at 1.1 GHz), and its
die is unchanged at 51.6% utilization at start. The 1.0 GHz slice starts
detailed routing with no track over the adjusted capacity, where release
1.3's had 2. The saturation ECO added 184 cells at 1.0 GHz and 160 at
1.1 GHz (bound 300) and routed clean.

No ECO script or metal change of an earlier layout is tied to that layout:
the saturation ECO's edit script is written from the routed and the
patched netlists in each run, and the top's repairs are queries in the
flow, so nothing is left outside the build.

Recorded figures
----------------

The sign-off command refuses ``--record`` together with ``--release``, so
the figures were recorded first, on the same layouts in the working build,
with ``signoff run --record --only`` on each level (bench, rtl, size,
routing, power, slack, exceptions and constrained, then placement and size
for the cell area, and frozen and goals for the ECO's cell count). A run
with ``--only`` sums no partition power at the top, so the tops'
``power_mw`` rows keep the last full runs' engine power (190.86 and
194.3 mW), which the new figures lie within 2% of. A first release run of
15080bd failed the front end's record check on the cell area (4,881.2
against the recorded 4,407.4 um2), since that row had not been renewed,
and was stopped after the slice had passed.

Release runs
------------

Each grade had one ``make signoff SIGNOFF_FLAGS=--release`` (with
``GRADE=fast`` for the 1.1 GHz grade) on a clean checkout of bad67d9, with
an empty home and the installed tools only. The 1.1 GHz grade's run
started while the 1.0 GHz grade's top sign-offs and project checks were
still running, to fit the session.

1.0 GHz grade, 126 minutes, exit status 2:

::

    SIGNOFF PASS reduce_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS reduce_frontend: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS reduce_slice_sat: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS reduce_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS reduce_top_sat: 30 passed; not applicable: lock, antenna, rebuilt, faults
    FAIL  utilization   56.5% starting, (3922.8 + 750.1) / 8273.9 um2, target 52% (51 to 53)

1.1 GHz grade, 100 minutes, exit status 2:

::

    SIGNOFF PASS reduce_slice_fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS reduce_frontend_fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS reduce_slice_sat_fast: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS reduce_top_fast: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS reduce_top_sat_fast: 30 passed; not applicable: lock, antenna, rebuilt, faults
    FAIL  utilization   56.4% starting, (3920.2 + 750.1) / 8273.9 um2, target 52% (51 to 53)
    FAIL  597 hold buffers, more than 575
    FAIL  scan_en slew 315.7 ps, more than 256 ps

================== =========== =========== ======= ========= ===============
Level              Setup SS    Hold FF     IR      Power     Hold buffers
================== =========== =========== ======= ========= ===============
reduce_slice       +11.9 ps    +6.0 ps     0.22%   40.5 mW   547
reduce_frontend    +26.8 ps    +8.0 ps     0.25%   12.9 mW   992
reduce_top         +12.9 ps    +9.8 ps     1.39%   190.6 mW  155
reduce_slice_sat   +13.3 ps    +5.6 ps     0.22%   40.6 mW   eco_cells 184
reduce_top_sat     +12.9 ps    +9.8 ps     1.39%   190.6 mW  the base top's
reduce_slice_fast  +24.0 ps    +7.4 ps     0.22%   41.1 mW   809
reduce_frontend_f  +23.2 ps    +8.0 ps     0.32%   14.0 mW   1,318
reduce_top_fast    +26.4 ps    +10.7 ps    1.41%   194.8 mW  597
reduce_slice_sat_f +23.9 ps    +7.6 ps     0.22%   41.2 mW   eco_cells 160
reduce_top_sat_f   +26.4 ps    +10.7 ps    1.41%   194.8 mW  the base top's
================== =========== =========== ======= ========= ===============

The ``_fast`` and ``_f`` rows are the 1.1 GHz grade's levels. The
saturating top's power is the base top's within 0.1 mW in both grades. Every level's record
check passed against the recorded figures, and the final DEFs of the
1.0 GHz grade's slice, front end and top equal those of the working build
that the figures and pictures were taken from, byte for byte.

Project checks
--------------

Every project check passed in both runs except the front end's floorplan
check, and at 1.1 GHz two of the top's release bounds: 597 hold buffers
against 575 (release 1.3's layout held 468) and 315.7 ps of ``scan_en``
slew against 256 ps (210.3 ps in release 1.3; the sign-off's own limit of
320 ps passes). The new top layout of that grade was not traced for either
in this release, and both stay open in ``signoff/pending``. The per-slot thresholds raised the front end's synthesized cell
area from 3,549.7 to 3,922.8 um2, and the front end kept release 1.1's
outline, so it starts at 56.5% against the required 52%. A core of 910
sites (49.14 um, a 50.65 um die) would start at 52%, and the top's west
column would have to be drawn again around it. That was not done in this
release, and the miss stays open in ``signoff/pending``.

::

    1.0 GHz: scan shift 25 passed, cut chain case 1 passed, four-state 19 passed (both revisions)
             floorplan: slice 47.9%, front end 56.5% (FAIL, target 52%), channels 12.000 um, keep-out empty
             SLVT: slice 2.6%, front end 2.8%, top 2.6% placed; saturating slice 3.5% final
             clock figures: spread 31.9 ps after the tree (bound 50 ps), 155 hold buffers, scan_en 217.5 ps
             hold buffers: slice 547, front end 992, top 155, all within their bounds
             flat timing, func: setup +7.9 ps SS, hold +8.0 ps FF (both revisions)
    1.1 GHz: scan shift 25 passed, cut chain case 1 passed, four-state 19 passed (both revisions)
             floorplan: slice 48.0%, front end 56.4% (FAIL, target 52%), channels 12.000 um, keep-out empty
             SLVT: slice 5.3%, front end 0.9%, top 2.6% placed; saturating slice 1.6% final
             clock figures: spread 30.8 ps (bound 45 ps), 597 hold buffers (FAIL, bound 575),
                            scan_en 315.7 ps (FAIL, bound 256 ps)
             hold buffers: slice 809, front end 1,318, top 597 (FAIL)
             flat timing, func: setup +25.3 ps SS (+21.2 ps saturating), hold +10.1 ps FF
             pins against the 1.0 GHz grade: 356, 882 and 492 passed

Mutants and coverage are in the mutants record. The testbench of 7a59bb1
adds a test that catches the two new survivors; the release runs did not
run it.

Not run or not checked
----------------------

- The front end's starting utilization, and the 1.1 GHz top's hold
  buffers and ``scan_en`` slew (above).
- The global route overflow left before detailed routing (1.0 GHz top 3
  tracks; 1.1 GHz top 10 and slice 2; none over a physical track) and the
  top's global route estimate stay in ``signoff/pending``. The release bars
  do not read them.
- The release runs ran the testbench of bad67d9. The later tests of
  a5d0af6 and 7a59bb1 ran on the RTL at both periods, in the front end's
  mutants check and in CI on a clean clone of 106692a, not in a release
  run.
- No signal-integrity analysis (integration notes, Weak points).
- DRC runs on the command's sample of windows at each level.
