# Pademelon-RED

Pademelon-RED is the gradient reduction engine of a training-fabric switch.
It sums blocks of 128 BF16 elements, sent dense or as sparse index and value
lists by up to sixteen contributors on four ingress ports, in FP32, and returns
each finished block rounded to BF16 on one egress port in the smaller of the
two encodings. It is built in ASAP7 at the slow corner in two speed grades, 1.0 GHz and
1.1 GHz, each as four copies of a hardened slice, a hardened front end and a
top level, with 28 SRAMs in all. The grades share the RTL, the outlines, the
pins and their order, so either drops into the same chip floorplan. It ships in two revisions: the base revision lets a sum
overflow to infinity, and the saturating revision clamps every sum beyond the
largest finite BF16 value to that value with its sign, made as an ECO on the
routed slice.

![Routed top level](doc/images/reduce_top_routed.png)

The picture shows the routed top level of the 1.0 GHz grade in release 1.5
(`make readme-picture` on the working build's layout, whose final DEF
equals the one that the release run of commit 588ca0e built): the front
end in the west column behind the port strip, the four slices around the
keep-out at the crossing of their channels, the crossbar and drain buses
over the slices on M6 and M7, and the encoder with its two buffer SRAMs in
the east region. The M8 and M9 supply straps are left out. `doc/images`
also holds pictures of the routed slice and front end, and of the 1.1 GHz
grade's routed levels (`*_fast_routed.png`, `make readme-picture
GRADE=fast` on that grade's layouts of the same commit).

## Status

Release 1.5 keeps the engine's behaviour at its ports, its pins and
outlines, and brings the last project checks of release 1.4 within their
bounds:

- The front end keeps each block's T in its directory way and in its
  ports' entries, in place of 768 per-slot registers, so it starts at
  52.4% (52.5% at 1.1 GHz) in its outline, against the required 52%
  (release 1.4: 56.5%).
- The top's `scan_en` tree splits groups whose leaves lie round the
  keep-out. The 1.1 GHz top now holds 446 hold buffers and 222.7 ps of
  `scan_en` slew (bounds 575 and 256 ps; release 1.4: 597 and 315.7 ps).
- The testbench gained two threshold cases in which a contribution looked
  up after the block's first lookup opens the block, one of them on the
  way that the lookup ahead is still writing.

The front end and the top of both grades were laid out again. The slices
and the saturation ECO are release 1.4's (run record "Release 1.5"). Each
grade had one `make signoff SIGNOFF_FLAGS=--release` (with `GRADE=fast`
for the 1.1 GHz grade) on a clean checkout of commit 588ca0e, one after
the other:

- The 1.0 GHz grade gave SIGNOFF PASS with the release bars at all five
  levels: the slice, the front end, the top, the saturating slice and the
  saturating top. The project's own checks passed, and the run ended with
  exit status 0 (85 minutes).
- The 1.1 GHz grade gave SIGNOFF PASS with the release bars at all five
  levels as well. Its project checks passed, including the top's hold
  buffers and `scan_en` slew, and the run ended with exit status 0 (84
  minutes).

| Target | Bound | 1.0 GHz grade | 1.1 GHz grade |
|---|---|---|---|
| `core_clk` period, setup at SS | 1,000 and 909 ps | slice +11.9, front end +21.5, top +18.6 ps; saturating slice +13.3 ps | slice +24.1, front end +32.7, top +12.2 ps; saturating slice +23.9 ps |
| Hold, FF | met | slice +6.0, front end +8.8, top +6.7 ps; saturating slice +5.6 ps | slice +7.4, front end +7.7, top +11.3 ps; saturating slice +7.6 ps |
| Flat timing, SS and FF | met | +16.6 and +9.3 ps, both revisions | +11.6 and +10.0 ps, both revisions |
| Engine power on the dense workload (`power_mw`, locked) | at most 278.0 mW | 190.6 mW | 195.2 mW |
| Static IR drop | 0.5% a partition, 2.5% the top | slice 0.22%, front end 0.23%, top 1.39% | slice 0.22%, front end 0.28%, top 1.41% |
| SLVT share | at most 25% | slice 2.6%, front end 2.3%, top 2.3% placed; saturating slice 3.5% final | slice 5.3%, front end 4.0%, top 2.6% placed; saturating slice 1.6% final |
| Hold buffers: slice, front end, top | at most 1,100, 2,300, 575 | 547, 822, 170 | 809, 1,413, 446 |
| Top clock spread after the tree, SS | under 50 and 45 ps | 39.6 ps | 19.4 ps |
| Top `scan_en` slew at SS | at most 256 ps | 225.2 ps | 222.7 ps |
| Starting utilization | slices 48%, front end 52% | slice 47.9%, front end 52.4% | slice 48.0%, front end 52.5% |
| Die areas | held | 11,218, 8,607, 77,697 um2 | the same |
| Pins against the 1.0 GHz grade | all equal | - | 356, 882 and 492 pins equal to the database unit |
| Dense throughput | at least 15.0 elements a cycle | 15.59 | 15.59 |
| Saturation ECO | at most 300 cells | 184 | 160 |
| Mutants caught, all and control | the sign-off's bars | slice 27 and 19, front end 30 and 20, top 28 and 19 | slice 27 and 19, front end 30 and 20, top 28 and 19 |
| Global route overflow before detailed routing | none | top 8 tracks, front end 2, slice 0 | top 6, slice 2, front end 0 |
| Sign-off with the release bars | SIGNOFF PASS | 5 of 5 levels | 5 of 5 levels |

Figures are from the release runs of 588ca0e: the sign-off command's at
each level and the project's own checks (`make hold-buffers`, `make
clock-figures`, flat timing, SLVT, pin and scan checks). The recorded
figures in `runs/signoff.csv` come from `--record --only` runs on the same
layouts in the working build (run record "Release 1.5"), and the release
runs' record checks passed against them. The final DEFs of all five levels of both grades equal the working
build's, byte for byte.

Since the release, the testbench alone has changed (commit 14dffc1). The
ring run's core reset case now also sends frames that the engine passes on,
and their status byte must come back unchanged. A copy of the ring bridge
that writes the error status into every frame passing during a core reset
fails it (mutants record). CI on a clean clone of 14dffc1 passed, and its
mutants checks gave the slice, front end and top counts in the table.

Closed: the front end's starting utilization, and the 1.1 GHz top's hold
buffers and `scan_en` slew. Open, in `signoff/pending`: the global route
overflow left before detailed routing (1.0 GHz top 8 tracks and front end
2, 1.1 GHz top 6 and slice 2, none over a physical track) and the top's
global route estimate.

Weak points, each in its record:

- The top's global route estimate reads 57 to 300 ps below the routed top
  (-185.4 against +13.5 ps at 1.0 GHz and -232.4 against +11.0 ps at
  1.1 GHz in the flow's reports; one earlier layout read -294.3 ps where
  the detailed route met setup by +1.6 ps before its repair), because the
  router detours nets round the keep-out's corners that the detailed router
  fits there. The top is repaired only after routing, and its global route
  check reads the unrepaired estimate against a -250 ps bound, which such a
  layout can miss (run records "The 1.1 GHz grade" and "Release 1.5").
- The top's hold buffer count follows its placement: three layouts of the
  1.1 GHz grade held 597, 811 and 446, against a bound of 575.
- Three of the slice's drawn mutants and one of its control draw survive
  the testbench, inside the bars, and none changes the engine's ports (two
  are proved to change no output of the dispatch stage). The top's
  survivors 0, 10 and 108 are those of release 1.3 (mutants record). The
  dispatch stage's unit test and its slab proof model slot 12, while the
  drawn slab mutant sits in slot 19, and one proof assumes that the drain
  finishes list blocks only, which it does.
- The new tests are directed. The egress hold test checks the limit of 16
  held results only through the results' contents. The slab reserve test
  counts a wait shorter than 2,000 cycles only through `SLAB_WAITS0`. The
  threshold test holds a port idle by a testbench hook, and its two new
  cases rely on the arbiters' round-robin order to make the later lookup's
  contribution cross first, so a change of arbitration would leave them
  passing without reaching that case. A block whose first beat is taken
  within 64 cycles of a `THRESHOLD` write may keep either T in the
  testbench's bookkeeping, so a conversion count between the two is not
  caught there.
- The testbench's reset flush withdraws every waiting first beat whose
  expected field is not its block's count, so the case of a block opened
  with another count, which the interface allows, is not sent.
- The tops, the 1.0 GHz front end and the 1.1 GHz slice start detailed
  routing with tracks over the adjusted capacity, on edges with free tracks
  (power record).
- Hold margins at sign-off are a few ps at FF, since repair keeps 5 ps in
  the partitions and 12 ps at the top's failing ends.
- No signal-integrity analysis was run at any level, and the router's
  crosstalk cures were off at the top while the crossbar and drain buses run
  over the slices on M6 and M7. Each level was extracted alone, so the
  coupling between those buses and the slices' wiring is in no SPEF. Chip
  integration should time it with an SI-aware timer, at SS for setup and at
  FF for hold and glitches (integration notes, Weak points).
- The sign-off command checks DRC on a sample of windows.
- The SRAMs have typical-only views, derated 10%, so figures resting on them
  (timing through an SRAM, power and IR drop) are estimates.

CI ran green on a clean clone of 588ca0e, the release commit (21 passed,
0 failed, 26 minutes at six threads; mutants top 28 of 30 and 19 of 20,
front end 30 of 30 and 20 of 20, slice 27 of 30 and 19 of 20). The
records behind each row are in `runs/`; earlier releases are in their run
records and the run table.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the unit tests, the testbench, coverage and mutants at every level
through the sign-off command, the saturating slice's testbench, the slice
through global placement with an equivalence proof, the floorplan check and
early sign-off of every level. For the 1.1 GHz grade it checks that the
grade's SDCs, designs and configurations are what `scripts/fast_grade.py`
writes, and runs the lock and design checks of its five configurations. The
grade's testbench, coverage and mutants are those of the 1.0 GHz grade on
the same RTL, so CI does not run them again, and its layout is left to
sign-off to keep CI near 20 minutes. Other targets:

| Target | Result |
|---|---|
| `make test` | unit tests and the testbench runs |
| `make dispatch-proofs` | proofs that two of the slice's surviving dispatch mutants change no output |
| `make bench-sat` | the saturating revision's testbench on its patched RTL |
| `make place-reduce_slice`, `make place-levels` | synthesis and placement of each level under `build/flow/` |
| `make model` | model checks of the block protocol and the accumulate loop |
| `make ir-early` | early static IR analysis of the top grid |
| `make eco-reduce_slice` | the saturation ECO on the routed slice (`eco/` holds the RTL and test patches) |
| `make signoff` | both revisions of every level from RTL to GDS, the sign-off command at each, the project's own checks and the hand-off views |
| `make signoff SIGNOFF_FLAGS=--release` | the same, with the sign-off command's release bars |
| `make signoff GRADE=fast` | the same for the 1.1 GHz grade, under `build/flow_fast/`, with views in `build/handoff_fast/` |
| `make check-pins GRADE=fast` | every pin of the 1.1 GHz grade against the 1.0 GHz grade's layout |
| `make path-classes-reduce_top` | the top's worst setup slack at SS by crossing and port class |
| `make views` | the top's hand-off views of each revision in `build/handoff/base` and `build/handoff/sat` |
| `make clock-figures` | the top's hold buffers, clock spread and `scan_en` slew against their targets |
| `make hold-buffers` | each level's hold buffers by the class of endpoint they protect, against the release bounds |
| `make readme-picture` | the pictures of the routed levels in `doc/images` |

The project needs the `signoff` command (the project's sign-off), Verilator,
`patch`, OpenROAD with ORFS in `$FLOW_HOME` and the ASAP7 platform, Yosys
with SymbiYosys and Yices for the dispatch proofs, and the team's own
synthesis, layout, simulation and equivalence tools.
`tools/README.rst` names them, with their versions and the step each one runs.

## Documents

The folder `doc/` holds the specification (with floorplan, clocking, budgets
and the saturation ECO), the interface specification (ports, formats, resets,
ring and registers), the integration notes and the design review. The folder
`runs/` holds the table of runs and a record of each.
