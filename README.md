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

The picture shows the routed top level of release 1.1 (make readme-picture,
on the layout that `make signoff` builds at commit b3830e5): the front end in
the west column behind the port strip, the four slices around the keep-out at
the crossing of their channels, the crossbar and drain buses over the slices
on M6 and M7, and the encoder with its two buffer SRAMs in the east region.
The M8 and M9 supply straps are left out. `doc/images` also holds pictures of
the routed slice and front end.

## Status

Release 1.1. One `make signoff SIGNOFF_FLAGS=--release` from a clean checkout
of commit b3830e5 rebuilt both revisions of every level from RTL to GDS, the
saturation ECO included, and gave SIGNOFF PASS with the sign-off command's
release bars at `reduce_slice`, `reduce_frontend`, `reduce_top`,
`reduce_slice_sat` and `reduce_top_sat` (run record "Release 1.1"). The
project's own checks all passed, and `signoff/pending` is empty. Release 1.1
recovers area: the front end now starts at its 52% target and the top's
outline is derived from what it must hold (specification, Floorplan, Sizes;
run record "Area recovery for release 1.1"). The RTL is frozen at commit
681131e, the slice and its saturation ECO are as in release 1.0 (the rebuilt
slice's DEF is identical), and the saturating revision's change is the patch
in `eco/`. Later commits change documents and records, and where the
floorplan check finds the synthesis report when CI points it at another
build folder (e8f9215).

Figures of release 1.1 are from the release run of commit b3830e5; those of
release 1.0 from its release run of commit c3ffae2 (tags v1.1 and v1.0).

| Target | Limit | Base revision | Saturating revision | Commit, run |
|---|---|---|---|---|
| Core clock setup, SS | 1.0 GHz, 5% OCV, 30 ps | slice +33.2 ps, front end +3.9 ps, top +47.0 ps | slice +33.1 ps, top +47.1 ps | b3830e5, release run of each level |
| Hold, FF | 8 ps uncertainty | slice +14.6 ps, front end +11.8 ps, top +12.5 ps | slice +14.6 ps, top +12.5 ps | as above |
| Flat timing across levels | met | setup +44.7 ps (SS), hold +13.2 ps (FF), ports included | setup +44.8 ps, hold +13.2 ps | b3830e5, flat timing in the release run |
| Dense throughput | at least 15.0 elements a cycle | 15.59 | 15.59 | b3830e5, workload run |
| Coverage, lines and branches | 90% at every level | 100% and 99.1 to 100% | 100% and 99.1% (slice) | b3830e5, release run |
| Mutants caught | 26 of 30, 14 of 20 control | top 28 and 20, slice 27 and 18, front end 30 and 19 | slice 27 and 18 | b3830e5, release run |
| Cells, all levels | about 125,000 | 110,460 synthesized, 121,687 placed, 139,385 routed | 140,013 routed | b3830e5, release run and level areas |
| Static IR drop | 0.5% a partition, 2.5% the top | slice 0.35%, front end 0.38%, top 1.96% (VDD) and 2.30% (VSS) | top 1.96% and 2.30% | b3830e5, release run |
| Router and DRC | no violation | 0 router violations, DRC passed at every level (sampled windows) | the same | b3830e5, release run |
| Saturation ECO | at most 300 cells a slice, added or moved | none | 157 added, 0 moved, loop still 7 cycles | b3830e5, `eco_cells` goal |
| Utilization at start, on one basis | slice 48%, front end 52%, within a point | 48.0% and 52.0% | the same | b3830e5, floorplan check |
| SLVT share | at most 25% | slice 4.3%, front end 1.9%, top 1.6% (placed) | slice 2.6% (final) | b3830e5, SLVT checks |
| Top channels | at most 12 um | 12.000 um widest | the same | b3830e5, floorplan check |
| Top hold buffers, final stage | at most 1,000 | 575 | the same | b3830e5, `make clock-figures` |
| Top clock spread after the tree, SS | under 50 ps | 26.0 ps | the same | b3830e5, `make clock-figures` |
| `scan_en` slew at SS | at least 10% under 320 ps | 278.3 ps (13% under) | the same | b3830e5, `make clock-figures` |

Die areas of the two releases, each the same in both revisions:

| Level | Goal | Release 1.0 (c3ffae2) | Release 1.1 (b3830e5) |
|---|---|---|---|
| slice | 11,240 um2 (locked) | 130.2 x 86.1 um, 11,218 um2 | the same |
| front end | 8,650 um2 (locked; 9,600 at 1.0) | 52.0 x 184.3 um, 9,582 um2 | 46.71 x 184.26 um, 8,607 um2 |
| top | 77,700 um2 (the project's own; locked 85,300) | 412.6 x 206.3 um, 85,103 um2 | 394.2 x 197.1 um, 77,697 um2 |

Closed: both revisions signed off at every level from one clean run with the
release bars; the front end at its 52% starting utilization, checked by the
floorplan check on the specification's basis within one point (which fails
on the release 1.0 front end); the top's outline 8.7% smaller, derived in
the specification and held by the project's own goal; the top's hold
buffers under 1,000 (575), its clock spread and `scan_en` margin; the
saturation ECO (157 cells); the hand-off views of both revisions (`make
views`); scan chains with their shift test and the four-state reset check on
both hierarchies, and flat timing on both. Open: nothing is listed in
`signoff/pending`.

Weak points, each in its record:

- No signal-integrity analysis was run at any level, and the router's
  crosstalk cures were off at the top while the crossbar and drain buses run
  over the slices on M6 and M7. Each level was extracted alone, so the
  coupling between those buses and the slices' wiring is in no SPEF. Chip
  integration should time it with an SI-aware timer, at SS for setup and at
  FF for hold and glitches (integration notes, Weak points).
- The front end's setup margin fell from +16.0 to +3.9 ps at SS, on ingress
  inputs whose port registers carry hold buffers for the FF budget (area
  record).
- The `scan_en` slew at the top is 278.3 ps against 320 ps, 13% under the
  limit where the target asks 10% (218.4 ps in release 1.0); the cause of the
  rise was not traced.
- The sign-off command checks DRC on a sample of windows.
- The top's hold-buffer count moves with placement (857 to 1,489 over the
  runs of the release 1.0 pass; 575 in release 1.1), and the top's hold
  margin is +12.5 ps at FF.
- Eight mutants survive at the base levels, traced one by one, none
  reaching a top-level port (mutant record).
- The SRAMs have typical-only views, derated 10%, so figures resting on them
  are estimates.

CI ran green (14 passed, 0 failed, 12 minutes) on a clean clone of commit
e8f9215. A first CI run of commit 586e348 failed one step (the floorplan
check of the globally placed slice could not find its synthesis report), which
e8f9215 mends; the release run is unaffected, since its checks read the
flow's own build.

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
