Power recovery for release 1.2
==============================

Release 1.1 drew 309.6 mW on the sustained dense workload, 46% of it in the
SRAM arrays' fixed figures and 40% in the SRAMs' clock pins, which every SRAM
drew on every edge (specification, Power). It also carried 13,904 hold
buffers, most of them bought by a 15 ps repair margin, scan chains stitched
before the clock tree, and port budgets that the top already covers. This
record follows the trials that took the engine to release 1.2. The function,
ports and outlines are unchanged.

Each trial was judged at placement and global route before it was routed.
Flow figures are the layout tool's own (SS for setup, FF for hold, in ps);
power and sign-off figures are the sign-off command's. Hold buffers are
counted on each level's database by ``scripts/hold_buffers.tcl``. The
release 1.1 figures come from its layouts rebuilt at commit f3aaef4, which
reproduced the release run.

Power
-----

The power check was run alone (``signoff run --only power``) on each
partition's final layout after each power change.

======== ========= ================================ ======== ========= =====================================
Trial    Commit    Change                           Slice    Front end Decided
======== ========= ================================ ======== ========= =====================================
1.1      f3aaef4   release 1.1                      67.07    21.20     reference, top's own 20.1 mW
P-1      3c43008   SRAM clock gates in the wrappers 43.64    16.18     kept: -23.4 mW a slice, -5.0 mW front end
P-6      d4cd849   register gates, SRAMs clocked    40.74    12.94     kept: engine about 191.8 mW with the
                   20 ps ahead, tree-order scan                        top's own 15.94 mW
======== ========= ================================ ======== ========= =====================================

Power in mW. In P-1 the slice's SRAMs fell from 59.7 to 36.5 mW (arrays
32.0 of it), the front end's from 11.6 to 6.7 mW. The registers and the tree
were unchanged (4.4 and 1.9 mW in the slice). P-6's figures are from the
sign-off runs with ``--record`` on its layouts; the register gates took
the slice from 43.6 to 40.7 mW and the front end from 16.2 to 12.9 mW.

Hold buffers and timing
-----------------------

=========== ========= ===================================== ================ ================ ==========================================
Trial       Commit    Change                                Slice            Front end        Decided
=========== ========= ===================================== ================ ================ ==========================================
1.1         f3aaef4   15 ps margin, chains by location      +29.9/+14.7 2183 +10.5/+9.0 4597  reference
P-1         3c43008   SRAM gates                            +20.7/+12.8 1645 +14.1/+12.8 3796 kept (hold buffers at global route)
P-2         (none)    P-1 with a 4 ps margin                +30.6/- 1093     +28.3/- 1767     the margin's share; not routed
P-3         2a298e9   register gates, 5 ps margin, chains   -129.6 at tree   +29.4/+6.2 948   rejected: each lockup latch moved to its
                      in tree order, 20 ps minimum inputs                                     chain's new end took 150 ps more clock
P-4         4ad35fe   latches left in place                 +38.6/+7.0 544   +16.9/+8.9 958   rejected at the top: 801 hold buffers on
                                                                                              partition inputs, 1,448 in all
P-5         c86821c   inputs back at 0 ps, chains traced    +31.8/+8.8 825   +15.7/+6.5 1031  the top still took 457 on the west
                      in the database                                                         slices' beats and 249 on its SRAMs
P-6         d4cd849   SRAMs clocked 20 ps ahead, slice      +12.8/+5.4 626   +15.8/+8.9 1038  kept; sign-off +15.4/+4.3 (slice),
                      beats -15 ps                                                            +17.6/+6.9 (front end)
P-7         (none)    slice beats -30 ps, drains -15 ps     +0.2/-9.6 746    (unchanged)      rejected: hold repair left -15 ps at the
                                                                                              tree on the slice's ports
=========== ========= ===================================== ================ ================ ==========================================

Setup over hold at the final stage, then hold buffers on the final
database (at global route where the trial was not routed).

What decided each step:

- The hold buffers of release 1.1, by the endpoint each protects, were
  scan inputs (1,022 in the slice, 3,176 in the front end), input ports
  (414 and 1,110), SRAM inputs (707 and 124) and others (40 and 187). Only
  a sixth of them guarded paths that fail hold at 0 ps margin.
- Scan: 44% of the slice's and 60% of the front end's shift paths ran
  between clock leaves that meet high in the tree, where the derate on the
  unshared branches reads as 10 to 12 ps of skew. After the tree the chains
  are stitched again in the tree's order: the hops between clock nets fell
  from 2,179 to 253 in the slice and from 4,892 to 437 in the front end, and
  the scan-input buffers from 1,022 to 19 and 3,176 to 23.
- Margin: the drift of hold slack from the global route estimate to the
  final extraction at FF had a 99th percentile of 4.1 ps (slice), 4.7 ps
  (front end) and 5.2 ps (top) on the release 1.1 layouts, so repair before
  routing keeps 5 ps, and the repair on extracted wires keeps 5 ps.
- Ports: a 20 ps minimum input delay on inputs launched by a register
  outside took the partitions' port buffers away, but the partitions'
  timing views then asked the top for the difference, so it was taken back
  (P-4). The short routes from the front end to the two west slices still
  missed hold at the top, and the slice now takes 15 ps of that margin on
  its beat inputs. A larger margin (P-7) could not be repaired.
- SRAM inputs: the SRAMs' hold time is a flat 50 ps, and the gate of each
  SRAM now clocks it 20 ps ahead of its registers where a feed allows,
  which took the slice's SRAM-input buffers from 377 to 130.

Top
---

Each top trial ran on the views of the partitions' trial named beside it.

===== ======= ================================= ===== ================= =========== ====================================================
Trial Commit  Change                            Parts Global route      Final       Decided
===== ======= ================================= ===== ================= =========== ====================================================
1.1   f3aaef4 release 1.1                       1.1   397 tracks, +10.4 +44.3/+13.2 575 hold buffers, scan_en 278.3 ps
T-1   3c43008 SRAM gates                        P-1   328 tracks, +9.4  -           overflow unchanged; not routed
T-2   2a298e9 5 ps margin                       P-4   333 tracks        -           1,448 hold buffers, 801 on partition inputs
T-3   f54bf87 no M6 reserve, scan_en bins split P-5   21 tracks, -11.5  -           1,159 hold buffers: 457 on beats, 249 on SRAMs
T-4   d4cd849 partitions of P-6                 P-6   8 tracks, -27.6   +50.6/+7.0  916 hold buffers, 811 from the global route's repair
T-5   (none)  slice beats -30 ps                P-7   -                 -           stopped: P-7 failed hold
T-6   cbac1ce no repair at global route         P-6   21 tracks, -142.7 +11.2/+12.0 kept: 577 hold buffers, scan_en 237.4 ps
R-1   7e795fb release run of 1.2                R-1   55 tracks, -181.8 +11.1/+11.9 971 hold buffers, 825 from the repair after routing
T-7   fa00b38 repair after routing aims only    R-1   (as R-1)          +10.5/+5.3  230 hold buffers; sign-off hold -1.9 ps at FF on
              failing ends, 5 ps                                                    the front end to slice2 crossing: rejected
T-8   431b281 the same with 12 ps               R-1   (as R-1)          +10.5/+12.0 kept: 324 hold buffers, sign-off +22.5/+5.9
T-9   0ca4be7 no M7 reserve                     R-1   1 track, -217.3   -           kept: M7's 54 tracks gone, one M2 track left
===== ======= ================================= ===== ================= =========== ====================================================

Global route figures are the tracks over the adjusted capacity (none over
the physical tracks in any trial), the tightest area and setup slack in ps.
Final figures are the flow's setup over hold.

- Overflow: in release 1.1, 317 of the 397 tracks were on M6, on five gcell
  columns over the slices' innermost M5 straps, where the grid's via stacks
  leave 1 to 5 usable M6 tracks and every west to east bus crosses. M6 has
  no cell pins over the slices, so its 25% reserve bought nothing there. With
  no reserve the overflow fell to 8 to 21 tracks, all on edges with free
  tracks.
- ``scan_en``: the slowest pin sat on a leaf whose bin the keep-out crossed,
  and the router took 128 um round the keep-out to reach one pin north of
  it. Such bins are now split by side; the worst slew fell to 232.9 and
  237.4 ps.
- Hold buffers: at the tree stage the top had 105. Its global route
  estimate read the encoder's write selection 100 to 140 ps worse than the
  routed top, and the repair there resized 1,589 cells and then put 811
  hold buffers on paths that met after routing (T-4). Without that repair,
  the repair on extracted wires after routing took 472 (T-6). The 254 on
  the west slices' beats remain, and the count is 2 over its bound.
- The release run's top (R-1, on partitions laid out from scratch) took
  971: 146 at the tree and 825 in the repair after routing, which found 82
  ends under its 5 ps margin. The router's hold repair also pads ends that
  meet the margin narrowly, and that padding was most of the 825: 178
  buffers sat on ``u_slice0``'s beat data, whose worst end then met hold by
  47.9 ps at FF. Aimed at the failing ends alone (T-7), the repair on the
  same routed database took 79 buffers and the top 230, but sign-off read
  -1.9 ps at FF where the router read +6.0 ps, on the front end's
  ``beat2_slot[2]`` into ``u_slice2``. The path's launch side agreed within
  1 ps; the capture clock reached the slice's pin 6.1 ps later in sign-off,
  4.9 ps of it on the long wire from ``clkbuf_2_1_0_core_clk`` to the west
  slices' branch buffer, and the rest on the clock port's driver, which the
  common path does not take back. With a 12 ps margin (T-8) the top took 324
  hold buffers and sign-off's slack check read +22.5 ps setup and +5.9 ps
  hold.
- Global route (T-9, judged at global route on R-1's tree): the 55 tracks
  of R-1 were 54 on M7, vertical, at the south slice row's pin edge beside
  the keep-out (y 89 to 90 um, x 184 to 220 um), where the clock, scan_en
  and crossbar nets rise to M7, with M7 used to 9% over the die. An M7
  reserve of 10% left 3 tracks and none left 1, on M2 at the north row's
  pin edge; M7 keeps none, like M6.

Outline, slice global route and the saturation ECO
--------------------------------------------------

The release run of 7e795fb sized the slice's core from its synthesized
cells at 48%, and the clock gates' smaller area took the slice to 130.10 x
86.06 um and the top to 77,484 um2. From 615a6ce the slice's core is held at
release 1.1's 2,391 sites by 315 rows (47.9% at start), and the top's
outline script gives 394.2 x 197.1 um again. On that slice the top's global
route met the tree stage's timing far better (placed +27.4 ps, global route
estimate -9.9 ps, against -39.6 and -181.8 ps on R-1) and its repair after
routing left 105 hold buffers, one of them on a partition input.

The slice starts detailed routing with 2 tracks over the adjusted capacity,
one on M3 at slab bank 1's pin column (x 88.4 um) and one on M2 in the
strip under the macros, both on edges with free tracks. The bank pair faces
across an empty 16 um channel, and every wire from both pin columns climbs
it to the logic above. A 15% reserve on M3 in place of 20% left one track
on M2 under bank 2, and 15% on M2 and M3 left two, so neither was kept.

The record run of 0ca4be7 failed the saturating top's slack check on its
minimum period: the patched slice's view asked for 1,006.8 ps (935.2 ps for
the base slice). The clamp's select nets drive up to 18 loads each from x1
cells (``eco_cell_12``, AO331x1, 295 ps of slew; ``eco_cell_56``, INVx1,
141.5 ps of delay), and the slab write path ``write_word[176]`` read -6.2 ps
on the flow's extraction and +15.9 ps in sign-off. The ECO's repair changed
nothing: the fill cells left no free site, so it undid every move, and its
estimate, with the new cells at their neighbours' centre, read every path
between registers at +44.9 ps or better. Since e32d8a6 the fill cells are taken out while the new
cells are sized and put back where they stood, and the new nets are
repaired to 80 ps of slew. The ECO then added 170 cells (157 before), the
view's minimum period fell to 935.3 ps and the patched slice signed off at
+18.8 ps setup and +5.0 ps hold.

Not checked
-----------

- The power figures of the trials are the power check alone on the final
  netlists; the release figures are from the full run.
- P-2 and P-7 were not committed. P-2 was judged at global route only.
- T-7 and T-8 ran the repair after routing again on R-1's routed top and
  were signed off on slack alone; T-8's layout was not routed on the new
  slice before the record run.
