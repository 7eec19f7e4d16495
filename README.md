# Pademelon-RED

Pademelon-RED is the gradient reduction engine of a training-fabric switch.
It sums blocks of 128 BF16 elements, sent dense or as sparse index and value
lists by up to sixteen contributors on four ingress ports, in FP32, and returns
each finished block rounded to BF16 on one egress port in the smaller of the
two encodings. It is built in ASAP7 for 1.0 GHz at the slow corner as four
copies of a hardened slice, a hardened front end and a top level, with
28 SRAMs in all. It ships in two revisions: the base revision lets a sum
overflow to infinity, and the saturating revision clamps every sum beyond the
largest finite BF16 value to that value with its sign, made as an ECO on the
routed slice.

![Routed top level](doc/images/reduce_top_routed.png)

The picture shows the routed top level (make readme-picture, on the layout
that `make signoff` builds at commit c3ffae2): the front end in the west
column behind the port strip, the four slices around the keep-out at the
crossing of their channels, the crossbar and drain buses over the slices on
M6 and M7, and the encoder with its two buffer SRAMs in the east region. The
M8 and M9 supply straps are left out. `doc/images` also holds pictures of the
routed slice and front end.

## Status

Release 1.0. One `make signoff SIGNOFF_FLAGS=--release` from a clean checkout
of commit c3ffae2 rebuilt both revisions of every level from RTL to GDS,
the saturation ECO included, and gave SIGNOFF PASS with the sign-off
command's release bars at `reduce_slice`, `reduce_frontend`, `reduce_top`,
`reduce_slice_sat` and `reduce_top_sat` (run record "Release 1.0"). The
project's own checks passed but one: the top carries 1,062 hold buffers
against its target of 1,000, listed in `signoff/pending`. The RTL is frozen
at commit 681131e, and the saturating revision's change is the patch in
`eco/`. Later commits change documents and records only.

| Target | Limit | Base revision | Saturating revision | Commit, run |
|---|---|---|---|---|
| Core clock setup, SS | 1.0 GHz, 5% OCV, 30 ps | slice +33.2 ps, front end +16.0 ps, top +40.3 ps | slice +33.1 ps, top +40.3 ps | c3ffae2, release run of each level |
| Hold, FF | 8 ps uncertainty | slice +14.6 ps, front end +12.5 ps, top +11.7 ps | slice +14.6 ps, top +11.7 ps | as above |
| Flat timing across levels | met | setup +36.8 ps (SS), hold +13.9 ps (FF), ports included | setup +36.7 ps, hold +13.9 ps | c3ffae2, flat timing in the release run |
| Dense throughput | at least 15.0 elements a cycle | 15.59 | 15.59 | c3ffae2, workload run |
| Coverage, lines and branches | 90% at every level | 100% and 99.1 to 100% | 100% and 99.1% (slice) | c3ffae2, release run; in CI since the freeze |
| Mutants caught | 26 of 30, 14 of 20 control | top 28 and 20, slice 27 and 18, front end 30 and 19 | slice 27 and 18 | c3ffae2, release run |
| Cells, all levels | about 125,000 | 110,400 synthesized, 121,537 placed, 139,817 routed | 140,445 routed | c3ffae2, release run and level areas |
| Outline (die area) | slice 11,240, front end 9,600, top 85,300 um2 | 11,218, 9,582 and 85,103 um2 | the same | c3ffae2, release run goals |
| Utilization at start, on one basis | slice 48%, front end 52% | 48.0% and 46.5% (front end under its target) | the same | c3ffae2, synthesis of the release run; specification, Sizes |
| SLVT share | at most 25% | slice 4.3%, front end 2.1%, top 1.6% (placed) | slice 2.6% (final) | c3ffae2, SLVT checks |
| Top channels | at most 12 um | 12.000 um widest | the same | c3ffae2, floorplan check in the release run |
| Static IR drop | 0.5% a partition, 2.5% the top | slice 0.35%, front end 0.38%, top 2.33% (VDD) and 2.10% (VSS) | top 2.33% and 2.10% | c3ffae2, release run |
| Router and DRC | no violation | 0 router violations, DRC passed at every level (sampled windows) | the same | c3ffae2, release run |
| Saturation ECO | at most 300 cells a slice, added or moved | none | 157 added, 0 moved, loop still 7 cycles | c3ffae2, `eco_cells` goal |
| Top hold buffers, final stage | at most 1,000 | 1,062 (open, listed) | the same | c3ffae2, `make clock-figures` |
| Top clock spread after the tree, SS | under 50 ps | 29.0 ps | the same | c3ffae2, `make clock-figures` |
| `scan_en` slew at SS | at least 10% under 320 ps | 218.4 ps | the same | c3ffae2, `make clock-figures` |

Closed: both revisions signed off at every level from one clean run with the
release bars, the saturation ECO (157 cells, SIGNOFF PASS of the patched
slice and of its top, equivalence of the routed change against the patched
RTL), the hand-off views of both revisions (`make views`), the outline goals,
the clock spread and the `scan_en` margin at the top, scan chains with their
shift test and the four-state reset check on both hierarchies, and flat
timing on both. Open: the top's hold buffers, 1,062 against 1,000 after
three rounds of causes removed (12,847 at the previous sign-off, routing
record of the top).

Weak points, each in its record:

- No signal-integrity analysis was run at any level, and the router's
  crosstalk cures were off at the top while the crossbar and drain buses run
  over the slices on M6 and M7. Each level was extracted alone, so the
  coupling between those buses and the slices' wiring is in no SPEF. Chip
  integration should time it with an SI-aware timer, at SS for setup and at
  FF for hold and glitches (integration notes, Weak points).
- On one basis (synthesized standard cells plus macro outlines, over the core
  area) the slice starts at 48.0% and the front end at 46.5% against its 52%
  target, so the front end's core is about 970 um2 larger than the target
  calls for. The outlines stay as frozen.
- The sign-off command checks DRC on a sample of windows (177 of 882 at the
  top per draw).
- The top's hold-buffer count moves with placement (857 to 1,489 over the
  runs of its last pass), and the top's hold margin is +11.7 ps at FF.
- Eight mutants survive at the base levels, traced one by one, none
  reaching a top-level port (mutant record).
- The SRAMs have typical-only views, derated 10%, so figures resting on them
  are estimates.

CI ran green (14 passed, 0 failed, 9 minutes) on a clean clone of commit
97a9859.

Figures that rest on the SRAMs' typical-only views are estimates. The records
behind each row are in `runs/`.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the unit tests, the testbench, coverage and mutants at every level
through the sign-off command, the saturating slice's testbench, the slice
through global placement with an equivalence proof, the floorplan check and
early sign-off of every level. Other targets:

| Target | Result |
|---|---|
| `make test` | unit tests and the testbench runs |
| `make bench-sat` | the saturating revision's testbench on its patched RTL |
| `make place-reduce_slice`, `make place-levels` | synthesis and placement of each level under `build/flow/` |
| `make model` | model checks of the block protocol and the accumulate loop |
| `make ir-early` | early static IR analysis of the top grid |
| `make eco-reduce_slice` | the saturation ECO on the routed slice (`eco/` holds the RTL and test patches) |
| `make signoff` | both revisions of every level from RTL to GDS, the sign-off command at each, the project's own checks and the hand-off views |
| `make signoff SIGNOFF_FLAGS=--release` | the same, with the sign-off command's release bars |
| `make views` | the top's hand-off views of each revision in `build/handoff/base` and `build/handoff/sat` |
| `make clock-figures` | the top's hold buffers, clock spread and `scan_en` slew against their targets |
| `make readme-picture` | the pictures of the routed levels in `doc/images` |

The project needs the `signoff` command (the project's sign-off), Verilator,
`patch`, OpenROAD with ORFS in `$FLOW_HOME` and the ASAP7 platform, and the
team's own synthesis, layout, simulation and equivalence tools.
`tools/README.rst` names them, with their versions and the step each one runs.

## Documents

The folder `doc/` holds the specification (with floorplan, clocking, budgets
and the saturation ECO), the interface specification (ports, formats, resets,
ring and registers), the integration notes and the design review. The folder
`runs/` holds the table of runs and a record of each.
