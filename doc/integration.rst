Pademelon-RED integration notes
===============================

The chip places sixteen Pademelon-RED engines, one per port group, each a
hardened ``reduce_top`` of 394.2 x 197.1 um (77,697 um2), the outline of
release 1.1. Inside it the front end (``reduce_frontend``) and four copies
of the slice (``reduce_slice``) are hardened partitions of their own, so the
chip sees one macro with one outline and one set of pins. The saturating
revision (``reduce_top_sat``, with ``reduce_slice_sat`` inside) replaces the
base revision in place. No register tells the two revisions apart.

Figures that rest on a layout are from the release runs of 588ca0e (run
record "Release 1.5"), whose layouts are the delivered ones, unless a
section names another run. The kit has only typical views of the SRAMs,
which are timed with a 10% derate, so every figure that rests on them
(timing through an SRAM, power and IR drop) is an estimate.

Speed grades
------------

The engine comes in a 1.0 GHz and a 1.1 GHz grade, each in the base and the
saturating revision. The grades share the RTL, the outline, every pin with
its layer, position and order, the ports, clocks, modes, SRAMs, bumps,
keep-out and the top's port budgets, so the chip floorplan takes either.
Chip integration picks a grade by the folder of views it takes:

========= =========================== ===========================
Grade     Base revision               Saturating revision
========= =========================== ===========================
1.0 GHz   ``build/handoff/base``      ``build/handoff/sat``
1.1 GHz   ``build/handoff_fast/base`` ``build/handoff_fast/sat``
========= =========================== ===========================

``make views`` writes the 1.0 GHz grade's folders and ``make views
GRADE=fast`` the 1.1 GHz grade's. The cells keep their names in every
folder. The grades differ in these respects:

- The functional SDC runs ``core_clk`` at 909 ps in place of 1,000 ps, and
  the ring crossings and reset pins are bounded to that period. The shift
  SDC is the same file.
- The 1.1 GHz grade is mapped to LVT with some SLVT and no RVT, where the
  1.0 GHz grade is mostly RVT. Its netlists, SPEF, GDS and Liberty models
  are its own, and its leakage, power and IR drop are higher (Power and IR
  drop below).
- Clock insertion delays are shorter (Clocks below).

Both grades are signed off at every level in both revisions. Their worst
slacks and the top's figures with a bound of the project are:

===================================== ====================== ======================
Figure                                1.0 GHz                1.1 GHz
===================================== ====================== ======================
Setup at SS: slice, front end, top    +11.9, +21.5, +18.6 ps +24.1, +32.7, +12.2 ps
Hold at FF: slice, front end, top     +6.0, +8.8, +6.7 ps    +7.4, +7.7, +11.3 ps
Saturating slice: setup SS, hold FF   +13.3, +5.6 ps         +23.9, +7.6 ps
Saturating top: setup SS, hold FF     +18.6, +6.7 ps         +12.3, +11.3 ps
Flat timing: setup SS, hold FF        +16.6, +9.3 ps         +11.6, +10.0 ps
Top's hold buffers (bound 575)        170                    446
``scan_en`` slew at SS (bound 256 ps) 225.2 ps               222.7 ps
===================================== ====================== ======================

Flat timing links every level's netlist and SPEF, one corner a session, and
reads the same in both revisions. It is the only timing that sees each
partition's registers in place.

``make check-pins GRADE=fast`` holds every pin of the 1.1 GHz grade's
slice, front end and top to the 1.0 GHz grade's layout, layer and corners
to the database unit, so the LEF pins of the two grades are the same
shapes.

Pins
----

Pins are placed on three edges. The north edge has none. Positions are from
the south-west corner of the die, in um.

=============================== ===== ======= ====================================
Group                           Edge  Layers  Position
=============================== ===== ======= ====================================
``ingress0_``, ``ingress1_``    west  M4, M6  y 12.6 to 79.6, the two ports
                                              interleaved
``ingress2_``, ``ingress3_``    west  M4, M6  y 125.6 to 179.4, the two ports
                                              interleaved
``egress_``                     east  M4, M6  y 56.6 to 78.8
``ring_in_``, ``ring_out_``     south M5, M7  x 196.0 to 197.0
``ring_clk``                    south M7      x 195.9
``core_clk``                    south M5      x 264.2
``core_rst_n``, ``ring_rst_n``  south M7, M5  x 197.1 and 197.1
``scan_mode``, ``scan_en``      south M5      x 197.2 and 245.6
``scan_in``                     south M5, M7  x 195.5 to 203.2
``scan_out``                    south M5, M7  x 195.5 to 368.8
``VDD``, ``VSS``                die   M9      straps over the whole die, see Power
=============================== ===== ======= ====================================

Each ingress port has 89 inputs (``valid``, ``data[63:0]``,
``header[23:0]``) and the ``ready`` output, and the egress port the same
count the other way round. The port list itself is in the interface
specification (Pademelon-RED interface, Ports of reduce_top).

========= ============= ==========================================================
Level     Signal layers Notes
========= ============= ==========================================================
slice     M1 to M5      all signal pins on M5 on the edge facing the middle channel
front end M1 to M6      ingress pins on the west edge, beat and release pins on the
                        east edge around the middle channel
top       M1 to M7      crossbar and drain buses over the slices on M6 and M7
chip      M8 and M9     power only over the engine
========= ============= ==========================================================

The chip routes no signal over the engine.

Clocks
------

``core_clk`` and ``ring_clk`` are asynchronous to each other. ``core_clk``
feeds a trunk that divides along the middle channel to every partition's
clock pin and to the top's own registers. The top balances its tree against
the partitions' insertion delays from their timing views.

The mean arrival of each clock at the registers that it reaches, counted
from the engine's clock pin, is:

======================= ======= =================== ======= ==============
Registers               Grade   SS, mean (range)    FF mean Clock pin, SS
======================= ======= =================== ======= ==============
``core_clk``, top's own 1.0 GHz 582 ps (551 to 641) 319 ps
``core_clk``, slices    1.0 GHz 668 ps (627 to 696) 368 ps  367 to 379 ps
``core_clk``, front end 1.0 GHz 533 ps (508 to 549) 301 ps  286 ps
``ring_clk``, top's own 1.0 GHz 91 ps (90 to 91)    51 ps
``core_clk``, top's own 1.1 GHz 450 ps (433 to 473) 262 ps
``core_clk``, slices    1.1 GHz 536 ps (497 to 560) 306 ps  335 to 338 ps
``core_clk``, front end 1.1 GHz 430 ps (413 to 441) 257 ps  233 ps
``ring_clk``, top's own 1.1 GHz 75 ps (75 to 76)    45 ps
======================= ======= =================== ======= ==============

The figures are late arrivals in flat timing of the release runs' layouts,
and the last column is the arrival at the partitions' clock pins. Each slice
pin is reached through a chain of five buffers (116 to 120 ps at SS and
about 60 ps at FF), which holds the slices' drain outputs back against the
encoder's registers. With the chain, the slices' registers are clocked
about 86 ps after the top's own. The top's sign-off reads the partitions as
timing views and puts the top's own registers 14 to 33 ps earlier than flat
timing does (Port budgets below). The Liberty models count from the clock
pin and carry these delays in their arcs.

Clock gates
~~~~~~~~~~~

The engine gates the clocks of idle SRAMs and register groups. The chip's
clock and test teams should know these gates, although none is visible at
the engine's pins:

============== ===== ======================================= =============
Where          Gates Enable or registers                     Test enable
============== ===== ======================================= =============
SRAMs, engine  44    the macro's own chip enable, read and   tied low
                     write apart in the slab register files
each slice     59    slot table, row valid bits, drain, held ``scan_en``
                     beat, A0 stage, adder lanes, queue
                     entries
front end      127   slot counts, free maps, beat outputs'   ``scan_en``
                     slot marks, contribution slots, and the
                     beat, tag and T of each ingress entry
top            39    encoder entries and stages              ``scan_en``
============== ===== ======================================= =============

The counts are those of the synthesized netlists. Each register gate opens
on a condition computed from registers. The top's layout copies the
encoder's gates into every bin of their registers (specification, Clock
distribution).

- Every register gate is open while ``scan_en`` is high, so every flop
  shifts. The SRAM gates have no flop behind them and follow the chip
  enable in shift too, so an SRAM may be read or written in shift cycles.
  Its contents are not part of any scan test.
- Each gate is an ``ICGx*_ASAP7_75t_L`` latch gate. The enables are timed
  as clock gating checks at SS in both modes and are in the engine's
  Liberty models only through the paths that they end.
- The SRAM gates are placed beside their SRAMs and fed from the tree above
  a register leaf. At SS each SRAM is clocked 13 to 38 ps before the mean
  arrival at its level's registers in flat timing. The models carry this in
  their arcs.

Resets
------

============== ============ ==============================================
Reset          Clock        Minimum low time and behaviour
============== ============ ==============================================
``core_rst_n`` ``core_clk`` Pademelon-RED interface, Resets
``ring_rst_n`` ``ring_clk`` Pademelon-RED interface, Resets
============== ============ ==============================================

Both are active low, may be asserted and released at any time, and either may
be applied alone. Each enters a two-flop synchronizer of its own clock for
assertion and release. The wire from each pin to the first stage is bounded to
1,000 ps, and hold is not checked on it. With ``scan_mode`` high the
synchronizers are bypassed and the tester drives the resets directly.

Port budgets
------------

The chip keeps its side of each port within the delays below, at SS and at
FF. They are the budgets of the specification (Timing budgets), as the
``func`` SDC applies them. Every minimum delay is 0. The delays count from
``core_clk`` or ``ring_clk`` at the engine's register nearest the mean
arrival of the top's own registers, not from the clock pin, so the chip's
flops on the far side of a port should see the clock about as late as the
engine's registers. In the top's sign-off that register is clocked at
549 ps at SS and 303 ps at FF in the 1.0 GHz grade, and at 423 and 248 ps
in the 1.1 GHz grade.

=========================== ===== ======== ======== ========== ========= ========== =========
Pins                        Clock Input    Output   1.0 GHz    1.0 GHz   1.1 GHz    1.1 GHz
                                  delay    delay    setup, SS  hold, FF  setup, SS  hold, FF
=========================== ===== ======== ======== ========== ========= ========== =========
ingress valid, data, header core  450 ps            +158.8 ps  +24.6 ps  +171.1 ps  +13.5 ps
``ingressN_ready``          core           450 ps   +371.1 ps  +54.8 ps  +274.1 ps  +57.9 ps
egress valid, data, header  core           500 ps   +129.0 ps  +64.9 ps  +129.8 ps  +57.9 ps
``egress_ready``            core  500 ps            +85.6 ps   +13.9 ps  +49.7 ps   +23.3 ps
``ring_in_``                ring  5 ns              +4,845 ps  +15.7 ps  +4,858 ps  +15.7 ps
``ring_out_``               ring           5 ns     +4,758 ps  +63.8 ps  +4,796 ps  +55.0 ps
scan chains 0 to 7          core  30% of   30% of
                                  period   period
scan chain 8                ring  3 ns     3 ns
=========================== ===== ======== ======== ========== ========= ========== =========

The slack columns are the worst of each group in the ``func`` sign-off,
read from the endpoint slacks that the sign-off command writes. The scan
budgets are 300 ps at 1.0 GHz and 273 ps at 1.1 GHz. In ``shift`` mode both
clocks run at 100 MHz, the ingress, egress and scan ports have 3 ns each way
and the ring ports keep their 5 ns. The outputs are timed into 10 fF, the
egress outputs into 20 fF, and the inputs are driven by a
``BUFx4_ASAP7_75t_L``.

Power
-----

On the sustained dense workload of the testbench, at the typical corner,
the engine and its levels draw the power below, within the engine's
sign-off limit of 278 mW:

============ ========= ========= ============================
Level        1.0 GHz   1.1 GHz   Of which SRAMs (1.0 GHz)
============ ========= ========= ============================
slice, each  40.5 mW   41.1 mW   36.5 mW (arrays 32.0)
front end    12.9 mW   14.1 mW   6.7 mW (arrays 6.0)
top's own    15.5 mW   16.5 mW   encoder buffer SRAMs
engine       190.6 mW  195.2 mW
============ ========= ========= ============================

The figures are the sign-off command's power check in each level's own run,
and the top's own is the engine's figure less its partitions'. The SRAM
column is the check's macro power. The arrays' fixed figures in it come to
142 mW for the engine (specification, Power). The SRAM clocks draw only in
access cycles. The SRAM views are typical only, so the figures are
estimates. The saturating revision draws less than 0.1 mW more in each
grade. The IR analysis below uses the same power.

The engine's supplies are its M9 straps, 1.6 um wide and running south to
north over the whole die, with one strap of each rail every 5.4 um, so that
VDD and VSS alternate 2.7 um apart. The chip lands bumps of each rail on them
at a pitch of 40 um or less and feeds every strap of the rail under a bump's
footprint. Any drop above the bumps is the chip's.

The sign-off models 16 um pads on a 32.4 um grid on each rail, 72 a rail,
each centred on a strap of its rail so that it covers three straps. The VDD
pads are centred at x = 11.26 + 32.4 i and y = 8.0 + 32.4 j, the VSS pads at
x = 8.56 + 32.4 i and y = 24.2 + 32.4 j (i = 0 to 11, j = 0 to 5). Each pad
feeds each of its three straps at five points 3.5 um apart, which gives the
1,080 source points of each rail in the top's sign-off power settings
(``signoff/reduce_top.power.toml``, written by ``scripts/bump_sources.py``
from the early IR run's bump and strap lists). A chip bump map that differs
from this grid should be fed back through that script and the top's IR
analysis run again.

Inside the engine the top's M8 and M9 grid joins every partition's straps at
each crossing with them (M5 in the slices, M6 in the front end). The chip
connects to the M9 straps only.

Keep-out
--------

The 25 um square at x 188.9 to 213.9 and y 90.3 to 115.3, centred on the
crossing of the slice array's channels at (201.4, 102.8), 4.27 um east and
4.25 um north of the die's centre (197.1, 98.55), holds the chip's thermal and process
monitor. The engine has no cells and no routing in it below M8, and the LEF
leaves it open on M1 to M7. The engine's M8 and M9 straps cross the square,
so the monitor's wiring leaves it on M8 or above between those straps, or
stays inside it.

IR drop
-------

The drops of the top and of a partition add at every cell. The specification
(Power grid and IR drop) shares 3% of the supply on each rail as 2.5% at the
top and 0.5% inside each partition. The static analysis ran at the
workload's power (Power above), with the supplies held ideal at the pads'
source points, and the drops are given as a share of 0.7 V. These figures
are estimates.

========= ===== ================ ================ ================ ================
Level     Share 1.0 GHz, VDD     1.0 GHz, VSS     1.1 GHz, VDD     1.1 GHz, VSS
========= ===== ================ ================ ================ ================
slice     0.5%  0.217% (1.52 mV) 0.216% (1.51 mV) 0.217% (1.52 mV) 0.217% (1.52 mV)
front end 0.5%  0.218% (1.52 mV) 0.226% (1.58 mV) 0.284% (1.99 mV) 0.274% (1.92 mV)
top       2.5%  1.185% (8.29 mV) 1.389% (9.73 mV) 1.202% (8.42 mV) 1.410% (9.87 mV)
========= ===== ================ ================ ================ ================

The top's worst VDD drop lies over ``u_slice1`` and its worst VSS drop over
``u_slice2`` in both grades. The worst sum on one rail is on VSS, 1.389% +
0.226% = 1.62% of the 3% in the 1.0 GHz grade and 1.410% + 0.274% = 1.68% in
the 1.1 GHz grade.

Views
-----

``make views`` writes the views of both revisions, the base revision's into
``build/handoff/base`` and the saturating revision's into
``build/handoff/sat``. The cells keep their names (``reduce_top``,
``reduce_slice``, ``reduce_frontend``) in both, so the chip takes either
folder without other changes.

======= ============================================ ==========================================
View    Base revision                                Saturating revision
======= ============================================ ==========================================
LEF     ``reduce_top``, pins, obstructions on M1     the same file
        to M7, the M8 and M9 straps
Liberty ``reduce_top`` at slow (SS, 0.63 V, 100 C),  the same corners, from the patched
        typical (TT, 0.7 V, 25 C) and fast (FF,      slice's models
        0.77 V, 0 C), with each partition's models
netlist ``reduce_top``, ``reduce_frontend``,         the same top and front end, the
        ``reduce_slice``                             patched ``reduce_slice``
SPEF    the top, the front end and the slice, one    the patched slice's, the others the same
        file a corner
SDC     ``func`` and ``shift``                       the same files
GDS     merged, partitions included                  merged with the patched slice
======= ============================================ ==========================================

The kit has one set of extraction rules, so a level's SPEF is the same at
every corner, and the sign-off's SS, TT and FF parasitics of a level read
the same wire capacitance. Each slice copy takes the slice's SPEF by its
instance path.

The merged GDS holds the SRAMs as empty cells under the kit's macro names
(``fakeram_256x64``, ``fakeregfile_128x64`` and ``fakeram7_256x34``), since the
kit has no layout for them. The chip fills those cells with its own SRAM
layouts.

Changes from release 1.4
------------------------

Release 1.5 keeps the engine's behaviour at its ports, the pins, outline,
clocks, modes and port budgets of both grades, and the slice's layout.

- The front end keeps each block's T in its directory way and in the
  port's entry of each contribution, in place of 768 per-slot registers.
  It holds 7,139 registers (7,877 in release 1.4) and 32 more clock
  gates, and starts at 52.4% in its outline.
- The 1.1 GHz top is within the release bounds on hold buffers and
  ``scan_en`` slew (Speed grades above).
- The front end's and the top's netlists, Liberty models, SPEF and GDS are
  new. The slice and the saturating slice are unchanged.

Changes from release 1.3
------------------------

Release 1.4 changes the engine's behaviour at its ports in three cases,
each inside the capacity contract, and leaves the pins, outline, clocks,
modes and port budgets of both grades as they were. Every level is laid
out again from the changed RTL.

- More than 16 finished results while egress is held: every result leaves
  whole under its own tag. Before, a block could be sent under another
  block's tag, and blocks could go unanswered.
- A seventh slab block in a slice while the drain holds a converted list
  block behind a full encoder: the block takes the last free slab, and
  ``SLAB_WAITSi`` stays 0. Before, it waited with the slice's crossbar
  grant held until egress moved.
- A ``THRESHOLD`` write between a block's first lookup and its first beat
  at the slice: the block keeps the T of its first lookup. Before, it took
  the new value, and could hang the slice.
- The partitions' netlists, Liberty models, SPEF and GDS are new. The
  front end holds 768 more registers for the per-slot T.

Changes from release 1.1
------------------------

- Power: release 1.1 drew 309.6 mW on the workload. Clock gates on every
  SRAM and on idle register groups (Clock gates above) bring it down to the
  figures under Power above.
- Outline: unchanged, 394.2 x 197.1 um (77,697 um2). The clock gates
  lowered the slice's synthesized cell area, and the slice's core is held
  at release 1.1's size in place of being sized again from it
  (specification, Floorplan).
- Hold margins inside the partitions are thinner (Weak points).
- The pins, their order and layers, the clocks, resets and port budgets are
  unchanged.

Changes from release 1.0
------------------------

- Outline: 394.2 x 197.1 um (77,697 um2) in place of 412.56 x 206.28 um
  (85,103 um2). The pins stay on the same edges; the ingress pins moved
  9.2 um south with the front end, keeping their order, the egress pins
  now span y 56.6 to 78.8 (was 68.2 to 87.8) on the new east edge, and the
  south pins moved 5 to 13 um west (table above).
- Keep-out: x 188.9 to 213.9, y 90.3 to 115.3 (was 194.2 to 219.2, 99.5 to
  124.5).
- Bumps: 72 a rail on the same 32.4 um grid and offsets (was 78).
- The front end is 46.71 um wide (was 52.0). Its west and east pins keep
  their heights inside the block.
- Clock: the top's own registers are clocked about 100 ps earlier at SS than
  in release 1.0, and the partitions' pins about as much; the Liberty models
  carry the new arcs.
- The slice, its saturation ECO and every RTL file are unchanged.

Revisions
---------

The revisions differ only in the slice. The saturating slice is the routed
base slice with a clamp on each adder lane, placed and routed as an ECO with
every other cell locked, so its layout, netlist, SPEF and timing views
change. The top of the saturating revision is the base top with the new
slice's views. Its own layout, its pins and their layers, its power hook-up,
its SDC and its port budgets are the same as the base revision's, so the
chip's floorplan and power plan take either revision unchanged. Only the
top's Liberty models and merged GDS and the slice's own netlist, SPEF, GDS
and Liberty models change.

Scan
----

- Nine chains: ``scan_in[7:0]`` and ``scan_out[7:0]`` on ``core_clk``,
  ``scan_in[8]`` and ``scan_out[8]`` on ``ring_clk``. Chain lengths come with
  the stitched netlist.
- ``scan_en`` selects shift and opens every clock gate. ``scan_mode`` takes
  the reset pins straight to the logic, bypassing the synchronizers.
- Both are held low in functional use.

Ring
----

The sixteen engines form one daisy chain on ``ring_clk``. Each engine's
``ring_out_`` drives the next one's ``ring_in_``, and the controller closes
the loop. The chip times the wires between engines with the Liberty models
against the ring budgets above. The frame and the registers are given in the
interface specification under Ring and Registers.

What the switch must do
-----------------------

The engine depends on the switch for these rules:

- Keep the counts of the capacity contract in the interface specification,
  read from ``CAPACITY``. A block counts from its first lookup until the last
  beat of its result has been taken at egress. Past these counts the engine
  can deadlock, and it has no way out short of a core reset.
- After a core reset, resend every block that was open at the reset, each
  contribution from its first beat. Beats before the first ``first`` on a
  port are discarded. A beat offered during the reset may be withdrawn. A
  first beat still offered when ``ready`` rises opens its block with its own
  expected field, and where that block was open at the reset, its
  contribution is one of the resent ones.
- Discard a result whose egress beats were cut off by a core reset.
- Send one ring frame at a time, framed as the interface specification gives
  under Ring, and the next only after the previous one has returned.
- After a ring reset, read back any register that was being written, because
  the write may or may not have taken effect.

Weak points
-----------

Each weak point below comes with the check that chip integration should make.

- **DRC is sampled.** The sign-off command runs the deck on a draw of
  windows. In the release runs each level was checked on one draw, which
  covered 160 of the top's 800 windows, 36 of the slice's 126 and 36 of the
  front end's 95, and every draw was clean. The chip's full DRC must cover
  the whole engine, and in particular the top's power grid, where the via
  stacks from M5 to M9 broke the M6 and M7 width and V6 and V7 rules before
  the grid was mended (run record "Routing the top").
- **No signal-integrity analysis.** The router's crosstalk cures were turned
  off at the top, while the crossbar and drain buses run over the slices on
  M6 and M7 (142,404 um of wire on M6 and 64,123 um on M7 in the 1.0 GHz
  grade, 146,484 and 76,518 um in the 1.1 GHz grade). No signal-integrity
  analysis was run at any level, so crosstalk delay and glitches on those
  buses are unchecked. Each level was also extracted on its own, so the
  coupling between the top's buses and the slices' M5 wiring under them is
  in no SPEF. Chip integration should extract the engine with the slices'
  wiring in place and time the coupling on those buses with an SI-aware
  timer, at SS for setup and at FF for hold and glitches, against the top's
  worst slacks under Speed grades.
- **SRAM views are typical only.** The SRAMs are timed from typical views
  with a 10% derate at SS and FF, and their power comes from the same
  typical views, so every timing path through an SRAM, the power and the IR
  drop above are estimates. With the chip's own SRAM views, the engine
  should be timed again at both corners and its IR analysis run again.
- **Hold buffers at the top.** The top's hold buffers are within the bound
  of 575 in both grades (Speed grades), but their count follows the
  placement. Earlier layouts of the 1.1 GHz grade held up to 811 (run record
  "Release 1.5"), so a later layout may miss the bound. The chip's SI-aware
  hold analysis should include them.
- **Surviving mutants.** In the release runs the testbench catches 27 of the
  slice's 30 drawn mutants over all modules and 19 of 20 in control logic,
  in both revisions, 30 and 20 of 20 in the front end and 28 and 19 of 20 at
  the top, in both grades. The survivors left in the slice change nothing at
  the engine's ports: two are proved to change no output of the dispatch
  stage, one is a slot table entry that a reset leaves stale but the next
  opening beat rewrites before any read, and one moves a finishing
  conversion by a few cycles. The top's three survivors were each run as a
  copy of the RTL and passed every bench run: one drops the first flag into
  slice 1, which only restarts a dense beat index that is already zero, one
  copies the ring's returned data on writes and errors, where the data are
  the frame's own bytes, and one rewrites a slot's room with the value that
  it gets anyway before it is read (mutants record). The chip's own tests
  should include a ring read cut by a core reset and a reset in the middle
  of traffic.
- **Drive of** ``scan_en``. The top's ``scan_en`` tree is built after
  placement. Its slowest pin, the test enable of a clock gate in an encoder
  input entry, sees the slew under Speed grades, within the project's 256 ps
  and the cells' 320 ps limit, from the port buffer that the pin drives. The
  chip must drive the ``scan_en`` pin at least as strongly as the port
  budget's ``BUFx4_ASAP7_75t_L``.
- **Setup margins.** The worst setup slack at SS is under 35 ps at every
  level (Speed grades). The chip's ingress wiring should keep within the
  input budget at SS.
- **Thin hold margins.** Hold repair now keeps 5 ps above the constraints in
  the partitions instead of 15, and 12 ps at the top's failing ends, so the
  sign-off hold slacks at FF and flat timing's (Speed grades) are under 12
  ps at every level. The margins are derived in the specification (Timing
  budgets). The chip's SI-aware hold analysis has correspondingly less room.
- **Clock gates.** The SRAM and register gates of release 1.2 (Clock gates
  above) are timed at SS and FF in both modes. The testbench was not changed
  for them in release 1.2. Release 1.2.1 adds bench runs that reach the
  dispatch stage's slot table and the front end's slot counters from the
  engine's ports (mutants record).
