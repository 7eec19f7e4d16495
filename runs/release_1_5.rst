Release 1.5
===========

Release 1.5 brings the front end back to its starting utilization and the
1.1 GHz top within its hold buffer and ``scan_en`` bounds. The engine's
behaviour at its ports, the pins, outlines, clocks, modes and port budgets
are those of release 1.4, and the slice's layout is unchanged.

Front end utilization
---------------------

Release 1.4 held each block's T in 768 registers of the directory, one
6-bit copy a slot, and sent it through a 32-way select in each beat output.
That raised the front end's synthesized cell area from 3,549.7 to
3,922.8 um2, and in release 1.1's outline it started at 56.5% against the
required 52%. A wider core would have broken the locked die areas of the
front end (8,650 um2) and the top (77,700 um2), so the T moved to storage
the front end already has (b17ba76):

- A directory way is now ``{tag[13:8], slot, mark}``. The mark is T
  inverted, so an empty way, which the sweep and every close write as
  zero, still reads zero, and a valid way never does since T is at most
  32. The valid bit and the five spare bits give the mark its six bits.
- A lookup returns the way's T on a hit, the in-flight way's T when the
  hit is on the way still being written, and the ``THRESHOLD`` register on
  an allocate.
- The port writes the returned T over the lower six tag bits of the
  contribution's entry, which no later lookup reads, with a clock gate of
  their own. The crossbar holds it beside the head beat, and the beat
  output sends the T of the contribution that opens the block.

A first try kept T in a separate array of the port entries, which gave
3,638.1 um2 (53.04%, just outside the project's band of 51 to 53%). Sharing
the tag bits under one gate with the tag gave 3,640.3 um2, since the upper
tag bits then needed hold muxes, and the split gates gave:

========== ================ ================ ========= =======
Grade      Release 1.4 um2  Release 1.5 um2  Registers Start
========== ================ ================ ========= =======
1.0 GHz    3,922.8          3,584.0          7,139     52.4%
1.1 GHz    3,920.2          3,592.5          7,139     52.5%
========== ================ ================ ========= =======

Every bench run passes on the new front end at 1.0 and 0.909 ns. The
bench could not tell the old and new storage apart, since in release 1.4
every slot's T was right whichever contribution opened the block. Two
cases were added to the slab run's threshold test (3092386):

- In slices 1 and 3 the lookup behind the ``THRESHOLD`` write comes from
  port 2, which the crossbar serves first after the holder on port 1, so
  that hit opens the block and must carry T = 32.
- Two of three contributions of one block are taken together on ports 0
  and 2 at T = 0 behind a holder, after a lookup from port 2 that fixes the
  issue order, so the second lookup hits the way being written and opens
  the block, which must convert before its last contribution.

Three broken copies of the front end fail them, and release 1.4's front
end passes them:

::

    hits return the register's T:   CONVERSIONS1 reads 1 with 0 slab blocks and a list block opened at T = 32 ...
    T = 32 stored as 0 in a way:    CONVERSIONS1 reads 1 with 0 slab blocks and a list block opened at T = 32 ...
    in-flight way's T not bypassed: CONVERSIONS0 went from 3 to 3 with one block opened at T = 0 behind a list block

A first version of the second case sent only two contributions and read
the count after both had passed. The drain converts a complete list block
too, so the count rose by one either way and the broken bypass passed.

Top layouts
-----------

With the new front end's views the 1.0 GHz top's global route estimate
read -294.3 ps and stopped at the project's -250 ps bound. Two nets of the
encoder's write selection, between cells south and east of the keep-out's
south-east corner, had guides of 186 and 210 um for about 22 um of
distance. Detailed routing of that database met setup by +1.6 ps before
its repair and +10.5 ps after it, so the bound was widened to -350 ps
(3d5f565). The scan_en change below moved the placement, and its layouts
read -185.4 and -232.4 ps, so the bound went back to -250 ps (1cfcfda).

The 1.1 GHz top first held 811 hold buffers and 261.4 ps of ``scan_en``
slew (bounds 575 and 256 ps). The worst ``scan_en`` pin was the input of a
leaf whose branch node drove leaves on all four sides of the keep-out from
its south edge (node at 199.2, 89.4 um, leaves from 186.8 to 218.4 um and
from 82.1 to 123.7 um), so its wire went round the keep-out over the
slices. Of the 811 buffers, 208 drove the front end's ingress pins. One
such path read +12.6 ps of hold at FF on the final wires without its
buffer, close to the 12 ps margin that the top's repair after routing
keeps. A branch group whose leaves lie round the
keep-out is now split further (18b02af), like one that spans too far. The
first version of that split stopped the 1.1 GHz placement with a division
by zero, on a single leaf whose place lay inside the keep-out's box, so a
group of one leaf is never split.

============ ============ =========== ============ =========== =========
Layout       Hold buffers scan_en, SS Spread, tree Setup SS    Hold FF
============ ============ =========== ============ =========== =========
1.0 before   270          237.0 ps    48.9 ps      +10.5 ps    +12.2 ps
1.0 after    170          225.2 ps    39.6 ps      +13.5 ps    +12.1 ps
1.1 before   811          261.4 ps    19.4 ps      +13.8 ps    +12.0 ps
1.1 after    446          222.7 ps    19.4 ps      +11.0 ps    +12.0 ps
============ ============ =========== ============ =========== =========

The figures are the flow's final reports and ``make clock-figures`` on the
working build. On the 1.1 GHz top only 16 of the 446 hold buffers now sit
on partition inputs. Hold buffer counts at the top follow the placement, as
earlier records show (468, 597 and 811 on three layouts of this grade), so
the bound may be missed again by a later layout.

Layouts
-------

=============== ===== ============ ========== =============== ============= =================
Level           Grade Synthesis    Placed     Global route    Final         Overflow at route
=============== ===== ============ ========== =============== ============= =================
reduce_slice    1.0   18,344 cells +73.6 ps   +22.4 ps        +11.8 / +5.1  0 tracks
reduce_frontend 1.0   22,209 cells +64.0 ps   +28.8 ps        +23.9 / +9.5  2 tracks
reduce_top      1.0   -            +34.6 ps   -185.4 ps       +13.5 / +12.1 8 tracks
reduce_slice    1.1   18,062 cells +46.5 ps   +27.5 ps        +29.7 / +5.1  2 tracks
reduce_frontend 1.1   22,344 cells -14.0 ps   +34.6 ps        +31.8 / +8.5  0 tracks
reduce_top      1.1   -            -74.7 ps   -232.4 ps       +11.0 / +12.0 6 tracks
=============== ===== ============ ========== =============== ============= =================

The slices are the layouts of release 1.4, rebuilt from the same inputs
(159,323 um of wire at 1.0 GHz, as recorded). Detailed routing left no
violation at any level. The saturation ECO added 184 cells at 1.0 GHz and
160 at 1.1 GHz, as before.

Recorded figures
----------------

The front end's and the tops' rows of ``runs/signoff.csv`` were renewed
with ``signoff run --record --only`` on the working build's layouts (bench,
rtl, size, routing, power, slack, exceptions and constrained, then
placement and size). A run with ``--only`` sums no partition power at the
top, so the tops' ``power_mw`` rows keep release 1.4's engine power
(190.86 and 194.3 mW).

Release runs
------------

Each grade had one ``make signoff SIGNOFF_FLAGS=--release`` (with
``GRADE=fast`` for the 1.1 GHz grade) on a clean checkout of 588ca0e, with
an empty home and the installed tools only, the 1.1 GHz grade's starting
once the 1.0 GHz grade's last sign-off had ended.

1.0 GHz grade, 85 minutes, exit status 0:

::

    SIGNOFF PASS reduce_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS reduce_frontend: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS reduce_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS reduce_slice_sat: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS reduce_top_sat: 30 passed; not applicable: lock, antenna, rebuilt, faults

1.1 GHz grade, 84 minutes, exit status 0:

::

    SIGNOFF PASS reduce_slice_fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS reduce_frontend_fast: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS reduce_top_fast: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS reduce_slice_sat_fast: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS reduce_top_sat_fast: 30 passed; not applicable: lock, antenna, rebuilt, faults

================== =========== =========== ======= ========= ===============
Level              Setup SS    Hold FF     IR      Power     Hold buffers
================== =========== =========== ======= ========= ===============
reduce_slice       +11.9 ps    +6.0 ps     0.22%   40.5 mW   547
reduce_frontend    +21.5 ps    +8.8 ps     0.23%   12.9 mW   822
reduce_top         +18.6 ps    +6.7 ps     1.39%   190.6 mW  170
reduce_slice_sat   +13.3 ps    +5.6 ps     0.22%   40.6 mW   eco_cells 184
reduce_top_sat     +18.6 ps    +6.7 ps     1.39%   190.6 mW  the base top's
reduce_slice_fast  +24.1 ps    +7.4 ps     0.22%   41.1 mW   809
reduce_frontend_f  +32.7 ps    +7.7 ps     0.28%   14.1 mW   1,413
reduce_top_fast    +12.2 ps    +11.3 ps    1.41%   195.2 mW  446
reduce_slice_sat_f +23.9 ps    +7.6 ps     0.22%   41.2 mW   eco_cells 160
reduce_top_sat_f   +12.3 ps    +11.3 ps    1.41%   195.3 mW  the base top's
================== =========== =========== ======= ========= ===============

The ``_fast`` and ``_f`` rows are the 1.1 GHz grade's levels. Every
level's record check passed against the recorded figures. The final DEFs
of all five levels of the 1.0 GHz grade equal those of the working build
that the figures and pictures were taken from, byte for byte, and so do those of the 1.1 GHz grade.

Project checks
--------------

::

    1.0 GHz: scan shift 25 passed, cut chain case 1 passed, four-state 19 passed (both revisions)
             floorplan: slice 47.9%, front end 52.4%, channels 12.000 um, keep-out empty
             SLVT: slice 2.6%, front end 2.3%, top 2.3% placed; saturating slice 3.5% final
             clock figures: spread 39.6 ps after the tree (bound 50 ps), 170 hold buffers, scan_en 225.2 ps
             hold buffers: slice 547, front end 822, top 170, all within their bounds
             flat timing, func: setup +16.6 ps SS, hold +9.3 ps FF (both revisions)
    1.1 GHz: scan shift 25 passed, cut chain case 1 passed, four-state 19 passed (both revisions)
             floorplan: slice 48.0%, front end 52.5%, channels 12.000 um, keep-out empty
             SLVT: slice 5.3%, front end 4.0%, top 2.6% placed; saturating slice 1.6% final
             clock figures: spread 19.4 ps after the tree (bound 45 ps), 446 hold buffers, scan_en 222.7 ps
             hold buffers: slice 809, front end 1,413, top 446, all within their bounds
             flat timing, func: setup +11.6 ps SS, hold +10.0 ps FF (both revisions)
             pins against the 1.0 GHz grade: 356, 882 and 492 passed

Mutants and coverage are in the mutants record.

Not run or not checked
----------------------

- The global route overflow left before detailed routing (1.0 GHz top 8
  tracks and front end 2; 1.1 GHz top 6 and slice 2; none over a physical
  track) and the top's global route estimate stay in ``signoff/pending``.
  The release bars do not read them.
- The top's hold buffer count follows the placement, and no margin against
  its bound is kept by the flow.
- No signal-integrity analysis (integration notes, Weak points).
- DRC runs on the command's sample of windows at each level.

Figures for the integration notes
---------------------------------

The integration notes give the figures of these release runs. Most are the
sign-off command's own (slacks, power, hold buffers, DRC windows and wire
length). The rest were read from the same runs' outputs:

- Port slacks: the worst ``slack`` row of each pin group in the top's
  ``timing/func/SS`` and ``FF`` tables, by start or end point.
- IR drop: the lowest VDD and highest VSS voltage in each level's
  ``ir/*.voltage.csv``, as a share of 0.7 V.
- Clock arrivals: one timing session a grade and corner, loaded as
  ``scripts/flat_timing.tcl`` loads the release build's netlists, SPEF and
  SDC, which reported the mean, least and greatest late arrival over the
  top's own, the slices' and the front end's registers, the partitions'
  clock pins, the slice clock chains and the SRAM clock pins. The session's
  reporting lines are not part of the repository.

============================= ======== ========
Late arrival at SS            1.0 GHz  1.1 GHz
============================= ======== ========
top's own registers, flat     582.2 ps 449.5 ps
slices' registers, flat       668.3 ps 536.2 ps
front end's registers, flat   533.3 ps 429.9 ps
top's own, top's sign-off     549.3 ps 423.0 ps
============================= ======== ========

The top's sign-off reads the partitions as timing views, and its port
budgets count from the register nearest that mean.
