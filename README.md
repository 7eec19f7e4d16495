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

Release 1.2, power recovery. One `make signoff SIGNOFF_FLAGS=--release` from
a clean checkout of commit RELCOMMIT rebuilt both revisions of every level from RTL
to GDS, the saturation ECO included (run record "Release 1.2"). RELVERDICT
Release 1.2 clocks every SRAM only in its access cycles and gates idle
register groups, which takes the engine from 309.6 to RELPOWER mW on the
dense workload, and it cuts the hold buffers at their causes: a repair
margin derived from the measured drift from estimate to extraction, scan
chains stitched again in the clock tree's order, SRAMs clocked ahead of
their registers, and no repair at the top's global route, whose estimate
read 100 to 140 ps worse than the routed top (run record "Power recovery
for release 1.2"). The RTL freeze was lifted for the clock gates only; the
ports, function and outlines are unchanged.

Figures of release 1.2 are from the release run of commit RELCOMMIT; those of
release 1.1 from its release run of commit b3830e5.

TARGETTABLE

Weak points, each in its record:

- Five mutants of the slice's dispatch stage survive the locked testbench
  (25 of 30 caught, at least 26), three of them in lines rewritten for the
  slot table's clock gates. The testbench could not be changed in this
  release, so the mutants check stands open in `signoff/pending` for the
  slice in both revisions, and the tops that contain it are open with it.
- The top has 577 hold buffers against its bound of 575. Of them 254 sit on
  the two west slices' beat inputs, which the slices reach after the front
  end through the delay chain at their clock pins; a larger margin on the
  slice's side (-30 ps) could not be repaired (power record).
- No signal-integrity analysis was run at any level, and the router's
  crosstalk cures were off at the top while the crossbar and drain buses run
  over the slices on M6 and M7. Each level was extracted alone, so the
  coupling between those buses and the slices' wiring is in no SPEF. Chip
  integration should time it with an SI-aware timer, at SS for setup and at
  FF for hold and glitches (integration notes, Weak points).
- Hold margins at sign-off are thinner than in release 1.1 (a few ps at FF),
  since repair keeps 5 ps in place of 15.
- The top's global route is not repaired, so its global route check reads
  the unrepaired estimate against a -160 ps bound.
- The sign-off command checks DRC on a sample of windows.
- The SRAMs have typical-only views, derated 10%, so figures resting on them
  are estimates.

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
| `make hold-buffers` | each level's hold buffers by the class of endpoint they protect, against the release bounds |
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
