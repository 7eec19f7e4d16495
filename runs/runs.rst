Runs
====

One row for each run that decided something. Slack is at SS in functional
mode with 5% OCV and the specified uncertainty. Figures from placed
databases use ideal clocks and typical-only SRAM views, so they are estimates.
A dash means that the run did not reach the stage that gives the figure.

============================ ======= =============== ======= ====== ====== ========= ===== ================= ===================
Run                          Commit  Stage reached   WNS ps  TNS ps Hold   Overflow  DRC   Area (cells, um2) Record
============================ ======= =============== ======= ====== ====== ========= ===== ================= ===================
slice, first synthesis       26f01ed synthesis       -       -      -      -         -     18,698, 2,748     first synthesis
slice, LANES = 5 copy        26f01ed synthesis       -       -      -      -         -     20,057, 2,950     first synthesis
front end, first synthesis   f5f01e2 synthesis       -       -      -      -         -     22,196, 3,557     first synthesis
top, first synthesis         531f0da synthesis       -       -      -      -         -     13,404, 2,645     first synthesis
slice, trial placement       a574d47 detailed place  +100.8  0      -      -         -     19,943, 3,187     trial placement
front end, trial placement   a574d47 detailed place  +36.9   0      -      -         -     24,526, 4,262     trial placement
top, first placement         a574d47 detailed place  -126.8  -      -      -         -     -                 trial placement
top, second placement        a574d47 detailed place  -23.4   -      -      -         -     -                 trial placement
top, trial placement         a574d47 detailed place  +125.8  0      -      -         -     18,147, 3,600     trial placement
top grid, early static IR    a574d47 placement       -       -      -      -         -     -                 early IR
slice, routed                c30a347 GDS             +29.9   0      +14.7  0         0     22,541, 3,417     routing the partitions
front end, routed            c30a347 GDS             +17.9   0      +13.9  0         0     29,591, 4,670     routing the partitions
slice, sign-off              c30a347 sign-off        +33.2   0      +14.6  0         0     22,541, 3,417     routing the partitions
front end, sign-off          c30a347 sign-off        +16.0   0      +12.5  0         0     29,591, 4,670     routing the partitions
slice, sign-off again        4b640f4 sign-off        +33.2   0      +14.6  0         0     22,541, 3,417     SIGNOFF PASS
front end, sign-off again    4b640f4 sign-off        +16.0   0      +12.5  0         0     29,591, 4,670     SIGNOFF PASS
top, routed                  f0640df GDS             +33.5   0      +16.0  0         0     39,125, 4,961     routing the top
top, sign-off                f0640df sign-off        +12.8   0      -3.1   0         1,126 33,543, 4,799     routing the top
hierarchy, flat timing       f0640df flat timing     +35.1   0      +13.9  -         -     -                 flat timing
scan shift, every chain      9f560de simulation      -       -      -      -         -     -                 scan chains
top, mutants, first draw     2fd1fca mutants         -       -      -      -         -     -                 mutants (FAIL, 25 of 30)
top, mutants, sharper bench  bb8d0d6 mutants         -       -      -      -         -     -                 mutants (28 of 30)
CI on a clean clone          0ba8c9b CI              -       -      -      -         -     -                 12 passed, 0 failed
top, equiv and rtl again     8f18746 equivalence     -       -      -      -         -     -                 routing the top (PASS)
top grid, early IR again     fe32240 placement       -       -      -      -         -     -                 early IR (0.44%)
top, second routing          fe32240 GDS             +58.5   0      +14.4  0         0     38,350, 4,846     routing the top
top, sign-off in tree        4f970ac sign-off        -       -      pass   0         -     31,314, 4,640     routing the top (stopped in DRC)
CI on a clean clone          4f970ac CI              -       -      -      -         -     -                 12 passed, 0 failed
slice, clean sign-off        1432200 sign-off        +33.2   0      +14.6  0         0     22,541, 3,417     clean checkout, PASS
front end, clean sign-off    1432200 sign-off        +16.0   0      +12.5  0         0     29,591, 4,670     clean checkout, PASS
top, clean sign-off          1432200 sign-off        +61.8   0      +14.0  0         0     31,314, 4,640     clean checkout, PASS
hierarchy, flat timing again 1432200 flat timing     +47.1   0      +13.9  -         -     -                 clean checkout
top, DRC second draw         d76bc4c sign-off (drc)  -       -      -      -         0     -                 clean checkout
CI on a clean clone          75a0059 CI              -       -      -      -         -     -                 12 passed, 0 failed
slice ECO, compare from sum  f5a6365 GDS             -309.5  -      -      -         0     -                 saturation ECO
slice ECO, compare from regs bc90816 GDS             -134.5  -      -      -         0     -                 saturation ECO
slice ECO, sized             bc90816 GDS             +30.0   0      +14.7  -         0     22,698, 3,432     saturation ECO
saturating slice, sign-off   3ecf985 sign-off        +33.1   0      +14.6  0         0     22,698, 3,432     saturation ECO, PASS
saturating hierarchy, checks 3ecf985 simulation      +47.1   0      +13.9  -         -     -                 scan 25, four-state 19
top, tree-order chains       0af1fdc global route    -0.6    -0.6   +15.1  1,177     -     30,868, 4,328     third pass
top, input regions           0af1fdc detailed place  -57.7   -106.0 -      -         -     19,958, 3,742     third pass (dropped)
top, gate copies             baa814c GDS             +19.9   0      +16.7  0         0     29,039, 4,193     third pass (2,850)
top, inputs 40 ps early      baa814c global route    +33.5   0      +15.1  597       -     28,710, 4,206     third pass (dropped)
top, slices 3 buffers later  c1ac2eb GDS             +43.1   0      +14.9  0         0     27,533, 4,073     third pass (1,553)
top, slices 5 buffers later  6f42a54 GDS             +35.1   0      +15.2  0         0     26,968, 4,027     third pass (991)
top, scan_en leaves          d14be74 GDS             +31.0   0      +15.7  0         0     27,993, 4,123     third pass (857)
top, third pass              6cdb1bc GDS             +11.1   0      +14.8  0         0     27,090, 4,052     third pass (994)
top, part sign-off           6cdb1bc sign-off (part) +21.4   0      +14.0  0         -     27,090, 4,052     third pass (PARTIAL)
top, third pass, sign-off    46cfa2c sign-off        -       -      -      -         -     -                 equiv FAIL, 2 registers
top, tails at own buffers    dbc2104 GDS             +34.2   0      +14.2  0         0     20,062, 3,852     third pass (1,062)
top, hold margin 10 ps       dbc2104 GDS             +27.9   0      +13.3  0         0     -                 third pass (1,096, dropped)
CI on a clean clone          d7c89cb CI              -       -      -      -         -     -                 14 passed, 0 failed
release, first start         e2d81e7 floorplan       -       -      -      -         -     -                 release 1.0 (stopped)
release, second start        34c5436 sign-off        -       -      -      -         -     -                 release 1.0 (stopped)
release, every level         c3ffae2 sign-off        +16.0   0      +11.7  0         0     -                 release 1.0, 5 PASS
CI on a clean clone          97a9859 CI              -       -      -      -         -     -                 14 passed, 0 failed
front end, 46.71 um, placer  b53c2a9 GDS             +14.6   0      +14.6  0         0     -                 area, FE-1 (pins moved)
front end, pin plan          b53c2a9 GDS             +17.6   0      +11.0  0         0     -                 area, FE-2 (odd pin widths)
front end, even pin widths   b53c2a9 GDS             +10.5   0      +9.0   0         0     31,414, 4,735     area, FE-3
front end, sign-off          b53c2a9 sign-off        +3.9    0      +11.8  0         0     -                 area, FE-3, record FAIL
front end, sign-off again    b53c2a9 sign-off        +3.9    0      +11.8  0         0     -                 area, FE-3, PASS, recorded
top, 394.2 x 197.1, FE-2     c9d19e8 global route    -       -      -      -         -     -                 area, Top-1 (stopped)
top, 394.2 x 197.1, FE-3     ca25712 GDS             +44.3   0      +13.2  397       0     19,750, 3,857     area, Top-2 (575 hold buffers)
top, sign-off                0882451 sign-off        +47.0   0      +12.5  0         0     19,750, 3,857     area, Top-2, PASS, recorded
hierarchy, flat timing       0882451 flat timing     +44.7   0      +13.2  -         -     -                 area, Top-2
saturating top, sign-off     0882451 sign-off        +47.1   0      +12.5  0         0     19,750, 3,857     area, PASS, recorded
release 1.1, every level     b3830e5 sign-off        +3.9    0      +11.8  0         0     -                 release 1.1, 5 PASS
CI on a clean clone          586e348 CI              -       -      -      -         -     -                 13 passed, 1 failed
CI on a clean clone          e8f9215 CI              -       -      -      -         -     -                 14 passed, 0 failed
slice, SRAM gates (P-1)      3c43008 routed          +20.7   0      +12.8  0         0     23,358, 3,420     power, 43.6 mW
front end, SRAM gates (P-1)  3c43008 routed          +14.1   0      +12.8  0         0     31,121, 4,714     power, 16.2 mW
slice, scan order (P-3)      2a298e9 tree            -129.6  -826.6 +6.5   -         -     22,253, 3,336     power, latch moved
slice, latches kept (P-4)    4ad35fe routed          +38.6   0      +7.0   1         0     22,265, 3,339     power, 544 hold
top on P-4 (T-2)             2a298e9 global route    -       -      -      333       -     -                 power, 1,448 hold
slice, inputs at 0 (P-5)     c86821c routed          +31.8   0      +8.8   2         0     -                 power, 825 hold
top on P-5 (T-3)             f54bf87 global route    -11.5   -11.5  +6.4   21        -     27,293, 4,155     power, 1,159 hold
slice, SRAM lead (P-6)       d4cd849 routed          +12.8   0      +5.4   1         0     22,344, 3,353     power, 626 hold
front end (P-6)              d4cd849 routed          +15.8   0      +8.9   0         0     27,319, 4,464     power, 1,038 hold
top on P-6 (T-4)             d4cd849 routed          +50.6   0      +7.0   8         0     27,006, 4,084     power, 916 hold
top, no route repair (T-6)   cbac1ce routed          +11.2   0      +12.0  21        0     26,544, 4,030     power, 577 hold
slice, --record              046a4e2 sign-off        +15.4   0      +4.3   1         0     -                 power, OPEN mutants
front end, --record          046a4e2 sign-off        +17.6   0      +6.9   0         0     -                 power, PASS
saturating slice, --record   046a4e2 sign-off        +14.2   0      +4.3   1         0     -                 power, OPEN mutants
saturating top, --record     046a4e2 sign-off        +18.2   0      +11.8  21        -     -                 power, decks not run
top power, --record          046a4e2 sign-off        -       -      -      -         -     -                 power, 191.8 mW
release 1.2, first try       046a4e2 global route    -181.8  -1617  -30.0  55        -     25,615, 3,986     release 1.2, stopped at check
release 1.2, every level     7e795fb sign-off        +17.6   0      +6.9   55        0     -                 release 1.2, 1 PASS, 4 FAIL
CI on a clean clone          581450a CI              -       -      -      -         -     -                 11 passed, 3 failed
CI on a clean clone          3bcf69c CI              -       -      -      -         -     -                 13 passed, 1 failed
CI on a clean clone          0f5d565 CI              -       -      -      -         -     -                 14 passed, 0 failed
top, failing ends at 5 ps    fa00b38 routed          +10.5   0      +5.3   55        0     25,711, 3,992     power, 230 hold, sign-off -1.9
top, failing ends at 12 ps   431b281 routed          +10.5   0      +12.0  55        0     25,805, 3,997     power, 324 hold
top, no M7 reserve (T-9)     0ca4be7 global route    -217.3  -      -      1         -     -                 power, on T-8's tree
slice, 1.1 outline           615a6ce routed          +16.3   0      +5.1   2         0     22,418, 3,355     release 1.2
slice, M3 reserve 15%        (none)  global route    +23.2   0      -      1         -     -                 release 1.2, rejected
slice, M2 and M3 at 15%      (none)  global route    +23.2   0      -      2         -     -                 release 1.2, rejected
every level, --record        0ca4be7 sign-off        +17.6   0      +4.2   2         0     -                 release 1.2, 1 PASS, 2 OPEN, 2 FAIL
saturating slice, ECO at 80  e32d8a6 sign-off        +18.8   0      +5.0   2         0     -                 release 1.2, 170 cells
CI on a clean clone          52e56bc CI              -       -      -      -         -     -                 15 passed, 0 failed
release 1.2, every level     52e56bc sign-off        +17.6   0      +4.2   2         0     -                 release 1.2, 1 PASS, 4 FAIL (mutants)
CI on a clean clone          0860567 CI              -       -      -      -         -     -                 15 passed, 0 failed
release 1.2.1, first try     e573147 sign-off        +20.4   0      +4.2   2         0     -                 release 1.2.1, stopped, 13 runs
slice mutants, slot 19       e450d14 sign-off        -       -      -      -         -     -                 release 1.2.1, 27 of 30
CI on a clean clone          6724cf7 CI              -       -      -      -         -     -                 15 passed, 0 failed
release 1.2.1, every level   6724cf7 sign-off        +17.6   0      +4.2   2         0     -                 release 1.2.1, 5 PASS
1.1 GHz slice, 1.0 settings  d4669ac sign-off        +2.6    0      -0.9   2         0     22,620, 3,368     1.1 GHz grade, FAIL
1.1 GHz front end, same      d4669ac sign-off        +11.2   0      +3.3   0         0     27,604, 4,477     1.1 GHz grade, FAIL
1.1 GHz top, same            d4669ac sign-off        +21.7   0      +9.7   2         0     25,673, 3,973     1.1 GHz grade, FAIL
1.1 GHz, LVT, partitions     89a3db5 sign-off        +17.9   0      +5.1   1         0     21,541, 3,321     1.1 GHz grade
1.1 GHz, LVT, every level    89a3db5 sign-off        +17.9   0      +5.1   14        0     -                 1.1 GHz grade, 3 PASS
1.1 GHz, LVT, pins frozen    b45c2ed GDS             +10.9   0      +12.0  12        0     26,135, 3,985     1.1 GHz grade
1.1 GHz, no RVT, every level 2340ca0 sign-off        +16.7   0      +4.7   11        0     -                 1.1 GHz grade, 2 PASS
CI on a clean clone          2340ca0 CI              -       -      -      -         -     -                 21 passed, 0 failed
CI on a clean clone          667acc6 CI              -       -      -      -         -     -                 21 passed, 0 failed
1.0 GHz layouts rebuilt      89a3db5 GDS             -       -      -      -         0     -                 identical to 1.2.1
reset run, seeds 1 to 120    2340ca0 simulation      -       -      -      -         -     -                 1.1 GHz grade, 2 fail
top GRT estimate, 3 trials   6724cf7 global route    -       -      -      -         -     -                 1.1 GHz grade, none fit
release 1.3, first try       a616e48 sign-off        +20.4   0      +4.2   2         0     -                 release 1.3, stopped
1.1 GHz, exact pins          116da3e GDS             +13.9   0      +12.1  11        0     25,915, 3,966     1.1 GHz grade, pins
release 1.3, 1.1 GHz         116da3e sign-off        +19.9   0      +4.7   11        0     -                 release 1.3, 2 PASS, 3 FAIL
release 1.3, 1.0 GHz         116da3e sign-off        +17.6   0      +4.2   2         0     -                 release 1.3, 5 PASS
CI on a clean clone          b31c923 CI              -       -      -      -         -     -                 21 passed, 0 failed
port fault runs, before      d3c12bb simulation      -       -      -      -         -     -                 release 1.4, 3 fail
port fault runs, after       c1764f4 simulation      -       -      -      -         -     -                 release 1.4, all pass
1.0 GHz layouts, mended RTL  623ba4d GDS             +11.0   0      +5.1   3         0     -                 release 1.4
1.1 GHz layouts, mended RTL  623ba4d GDS             +27.9   0      +5.1   10        0     -                 release 1.4
record, first try            de2314e sign-off        -       -      -      -         -     -                 release 1.4, 14 runs
record, --only, both grades  c1764f4 sign-off        +11.9   0      +5.6   -         -     -                 release 1.4, PARTIAL
release 1.4, first try       15080bd sign-off        +11.9   0      +6.0   0         0     -                 release 1.4, stopped
CI on a clean clone          da4f2d3 CI              -       -      -      -         -     -                 21 passed, 0 failed
release 1.4, 1.0 GHz         bad67d9 sign-off        +11.9   0      +5.6   3         0     -                 release 1.4, 5 PASS
release 1.4, 1.1 GHz         bad67d9 sign-off        +23.2   0      +7.4   10        0     -                 release 1.4, 5 PASS
CI on a clean clone          106692a CI              -       -      -      -         -     -                 21 passed, 0 failed
front end, T in a port array 96bf92f synthesis       -       -      -      -         -     22,437, 3,638.1   release 1.5, 53.04%
front end, T in the tag bits b17ba76 synthesis       -       -      -      -         -     22,209, 3,584.0   release 1.5, 52.4%
T bench, broken copies       3092386 simulation      -       -      -      -         -     -                 release 1.5, 3 fail
1.0 GHz top, new front end   3092386 GDS             +10.5   0      +12.2  3         0     25,729, 3,964.6   release 1.5, GRT -294.3
1.1 GHz top, new front end   3092386 GDS             +13.8   0      +12.0  9         0     26,638, 4,050.1   release 1.5, 811 hold
1.1 GHz top, first split     18b02af placement       -       -      -      -         -     -                 release 1.5, crashed
1.0 GHz layouts, scan_en     1cfcfda GDS             +11.8   0      +5.1   8         0     -                 release 1.5
1.1 GHz layouts, scan_en     1cfcfda GDS             +11.0   0      +5.1   6         0     -                 release 1.5
record, --only, both grades  1cfcfda sign-off        +11.9   0      +6.0   -         -     -                 release 1.5, PARTIAL
CI on a clean clone          588ca0e CI              -       -      -      -         -     -                 21 passed, 0 failed
release 1.5, 1.0 GHz         588ca0e sign-off        +11.9   0      +5.6   8         0     -                 release 1.5, 5 PASS
release 1.5, 1.1 GHz         588ca0e sign-off        +12.2   0      +7.4   6         0     -                 release 1.5, 5 PASS
ring fault, bench copy       14dffc1 simulation      -       -      -      -         -     -                 mutants record, 3 fail
CI on a clean clone          14dffc1 CI              -       -      -      -         -     -                 21 passed, 0 failed
============================ ======= =============== ======= ====== ====== ========= ===== ================= ===================

The trial placement rows name the commit whose flow scripts produced them.
The partitions' sign-off rows were run on the layouts of commit c30a347 with
the bench as it stood before the mutant tests were added. A later sign-off
of the slice was stopped at its start, which emptied its report
folder, and was run again at commit 4b640f4 with the sharper bench, as was the front end. Both gave SIGNOFF PASS with the same figures. The DRC count of the top
counts sign-off markers in its power grid, not router markers.

The third pass's rows name the commit nearest to the scripts they ran
with. The gate-copy row ran with square 40 um bins, and the two dropped rows
with scripts that were not committed. Their hold buffers stand in brackets.

The first two front end rows of the area work ran with scripts that were
committed later in that commit with a change: FE-1 before the pin plan, FE-2
before the even pin widths.

The first sign-off of the front end's FE-3 layout failed only its record
check, on the changed outline, wire length and slack; the run with
``--record`` that followed wrote the new figures. A sign-off of the FE-1
layout was stopped once the pin plan replaced it.

The release 1.2 rows before the records name the commit nearest to the
scripts they ran with. The ``--record`` runs were made on the layouts of
commit 4a8b17a and their figures committed in 046a4e2; the tops' ran without
the decks, and the top's power was recorded in a run of its own once the
partitions had full runs.

The CI run of 3bcf69c failed one step: the sign-off command refused the
pending rows of the project's own misses under the top's name, which
0f5d565 moved to a key of their own.

The top rows at failing ends ran the repair after routing again on the
release run's routed top (7e795fb), and T-9 its global route on T-8's tree.
The two slice rows with lower reserves were judged at global route on the
slice of the 1.1 outline and not committed. The ``--record`` row of 0ca4be7
ran on a clean checkout; its figures are the worst over the five levels.
The front end passed, the slice and the saturating slice were open on their
mutants, the top failed only on its stale pending row for the record check,
and the saturating top also failed its slack check, where the patched
slice's view asked for a 1,006.8 ps period. The saturating levels were
signed off with ``--record`` again after the ECO change of e32d8a6.

The first release 1.2.1 run (e573147) signed off the slice and the front
end and failed the saturating slice's design check, because the saturating
bench held 13 runs and the command allows 12. It was stopped there, and the
two new runs were joined into one (6724cf7). Its slice row gives the slice's
figures, which equal release 1.2's. The e450d14 row is ``signoff run --only
bench,coverage,mutants`` of the slice and the saturating slice on release
1.2's layouts, after the slot 19 scenario was added: 27 of 30 in both.

The 1.1 GHz grade's rows give the worst level's slack. The first three ran
each level's sign-off on its own; the slice missed hold at three beat
inputs, the front end had 17 pins over the slew limit, and the top failed
one gate-level run on the testbench fault of its run record. The 89a3db5
partitions row is ``--only slack,electrical,clocks`` of the slice (the front
end gave +30.0 and +6.1 ps). The b45c2ed row is the top's flow report, with
no sign-off, since 2340ca0 followed within the hour. Its overflow column is
the top's.

The rebuild row is the 1.0 GHz grade's slice, front end and top laid out
from 89a3db5, whose final DEFs equal release 1.2.1's byte for byte. The
reset row is ``+test=resets`` on seeds 1 to 120 of the base RTL and bench at
1.0 ns, where seeds 7 and 37 fail on the testbench fault. The global route
row is the three estimate trials on release 1.2.1's top (no M2 to M5
reserve, fewer rip-up rounds) and on the grade's top (placement estimate).

The first release 1.3 run (a616e48) was stopped after the 1.0 GHz
slice had passed, when the 1.1 GHz grade's pin shapes were found to differ
by a unit; its row gives that slice. The exact-pins row is the 1.1 GHz
front end and top laid out again from 116da3e, with the top's flow report.
The two release 1.3 rows ran one after the other on clean checkouts of
116da3e and give the worst level's figures; the 1.1 GHz grade's three
failing levels failed only on the testbench fault.

The release 1.4 rows before the release ran from the working build. The
port fault rows are the three new tests on the RTL before the mends and
after them (seeds 1 to 40 at both periods). The layout rows give the
worst level's flow report and the top's overflow. The first ``--record``
run of de2314e stopped when the slice's design check found 14 bench runs
(at most 12), and the three tests were folded into two runs (c1764f4). A
run with both ``--release`` and ``--record`` was refused by the command.
The ``--record`` rows ran with ``--only`` on both grades' layouts, and
their figures were committed in 15080bd, da4f2d3 and bad67d9. The first
release run of 15080bd passed the slice and failed the front end's record
check on the cell area, which the ``--only`` set had left out, and was
stopped. The two release 1.4 rows ran on clean checkouts of bad67d9, the
1.1 GHz grade's starting while the 1.0 GHz grade's last sign-off and
project checks ran.

The release 1.5 rows before the release ran from the working build. The
two synthesis rows are the front end at 1.0 GHz with T in an array of the
port entries (not committed) and in the entries' lower tag bits. The bench
row is the slab run on three broken copies of the new front end. The two
top rows of 3092386 give the top's flow report. The 1.0 GHz one stopped at
its global route check and was then routed with the route and final
targets to read the routed result, and the 1.1 GHz one failed the top's
hold buffer and ``scan_en`` bounds. The first split row ran a version of
18b02af without its one-leaf guard, which divided by zero in the 1.1 GHz
placement; the 1.0 GHz top of that version placed and equals the committed
one. The layout rows of 1cfcfda give the worst level's flow
report and the top's overflow. The ``--record`` runs ran on those layouts
and their figures were committed in 588ca0e. CI and both release runs ran
on clean checkouts of 588ca0e, the 1.1 GHz grade's release run starting
once the 1.0 GHz grade's last sign-off had ended.

The ring fault row is the testbench of 14dffc1 on a copy of the RTL with
the ring bridge's error finish taken outside ``ACCESS`` (mutants record,
"Ring bridge error finish outside an access"): the ring run failed on its
three frames passed on during a core reset, and the other ten runs passed.

