Mutants at every level
======================

The sign-off command draws mutants from the RTL as Yosys reads it and runs
every bench run on each. Commands: ``signoff run signoff/LEVEL.toml --only
mutants``.

First run: the baseline failed
------------------------------

With no mutant on, the top's ``sparse`` run failed on the RTL as Yosys reads
it, though it passed on the RTL as written::

    error run: with no mutant on, run test=sparse,seed=2 of reduce_tb does not
    pass on the RTL as Yosys reads it: BENCH FAIL cycle 37389: sparse at T 0:
    1 blocks without a result after 30000 cycles (tags 26db)

The front end's own run failed the same way, so benches were built with one
front-end module at a time taken from its Yosys reading. Only
``frontend_directory`` failed. A side-by-side run of both readings showed the
in-flight word differ first (``200414400`` against ``296c74400``): the
variable part-select write ``new_word[target_index[0]*WAY_BITS +: WAY_BITS]``
merged garbage into the other way's slot and spare bits. A plain select on the
way index fixed it (commit 2fd1fca), and every baseline then passed.

Draws and survivors
-------------------

============ ======= =================== =================== ==========
Level        Commit  All modules         Control logic       Verdict
============ ======= =================== =================== ==========
reduce_top   2fd1fca 25 of 30            19 of 20            FAIL
reduce_slice 2fd1fca 27 of 30            17 of 20            PASS
frontend     2fd1fca 26 of 30            19 of 20            PASS
reduce_top   bb8d0d6 28 of 30            20 of 20            PASS
reduce_slice bb8d0d6 27 of 30            18 of 20, 1 proved  PASS
frontend     bb8d0d6 30 of 30            19 of 20            PASS
============ ======= =================== =================== ==========

The bar is 26 of 30 over all modules and 14 of 20 in control logic. The
sharper bench checks the wait counters on every port within bounds, every
set-address bit of the directory, every way's close and reopen, all slots of
every slice at once, forwarded sums beside a BF16 tie, deep cancellation on
every lane, a ring frame that starts inside the reset, and a list append rate.

The survivors left are taken as equivalent, each for a stated reason: a dense
beat index already zero at every first beat, a ring data copy that equals the
frame's own bytes on writes and errors, slot-table fields always rewritten by
a block's opening beat before they are read, a conversion index that is zero
in both states, and a finishing conversion that only moves in time. None was
proved by the command, so they stay counted as survivors.

Review of the survivors at 7b2ee06
----------------------------------

The same draw at 7b2ee06, with the bench unchanged, gives reduce_top 28 of 30
and 20 of 20, reduce_slice 27 of 30 and 18 of 20 (1 proved), front end 30 of
30 and 19 of 20, and the mutants check passes at every level. Each of the eight
survivors was built on its own and run with a trace of the top's outputs beside
the RTL's, and no run showed a difference at the top except for mutant 95 of
the slice, where only timing moved. None of them gets a new test. Slice 14
clears the conversion index in BEAT instead of TAKE, and TAKE always comes
straight from BEAT, so the index is zero in both on entry to SCATTER. Slice
18, 28 and 107 change the reset value of slot 23's slab flag, of slot 3's
entry count, or drop the count's reset, and a block's opening beat always
rewrites these fields before anything reads them. Slice 95 lets a finishing
conversion start between the two entries of a sparse beat into a slab. The
sums and the completion order are unchanged, and the interface leaves this
timing free. Top 0 drops the first flag from ports 0 and 1 into slice 1, which
only resets a dense beat counter that is already zero at every first beat,
because dense contributions are exactly 32 beats long and a core reset clears
the counter. Top 10 copies the returned data on writes and errors as well, but
those data are the frame's own bytes. Front end 108 does change the front
end's chain done and data outputs, for one cycle inside a core reset with
valid low, when an access is passing node 0 on the reset edge. A simulator run
with a ring read cut by a core reset showed this. Those bits stop at the
encoder, which takes chain data only with valid, so a bench at the top cannot
see them.

Release 1.2.1: survivors caught at the engine's ports
------------------------------------------------------

Release 1.2 added clock gates to the slice's dispatch stage, and its release
run (52e56bc) left the slice at 25 of 30 in both revisions, under the bar of
85% over all modules. The draw and its seed are unchanged since then, since
the RTL is. The bench gained one run, ``+test=tables +seed=12``, with a 150 us
watchdog. The sustained workload run is unchanged.

- Dispatch scenarios. Blocks are opened from one port in each slice, so that
  the n-th block takes slot n. A block in slot 12 and then one in slot 19
  converts onto slab 2 while slabs 0 and 1 are held, and is summed there. A
  list of exactly T = 20 entries stays a list in slot 17 while six dense
  blocks hold slabs, and a seventh slab block must then see no slab wait
  (``SLAB_WAITS`` of every slice reads 0). Slot 8 holds a slab block across
  a core reset and is reopened as soon as the directory sweep ends.
- Front end scenarios. Every slot of every slice holds a block of sixteen
  contributions, and the later contributions go round the slots in
  alternate directions, so that each slot's lookup count passes through
  every value with an even number of other lookups of its slice in between.
  A slot wait and a set wait follow, and a core reset taken while nothing
  waits must clear both wait counters.

The two sets of scenarios first ran as two runs (e573147). The saturating
bench then held 13 runs, and the sign-off's design check allows 12, so they
were joined into one run (6724cf7). The new run simulates about 39 us in
1.3 s, and all runs together take about 13 s of the sign-off's 40 s.

============================= ================= ================= ================= =================
Level and draw                52e56bc           6724cf7           116da3e, 1.0 GHz  116da3e, 1.1 GHz
============================= ================= ================= ================= =================
``reduce_slice``, all         25 of 30 (FAIL)   27 of 30          27 of 30          27 of 30
``reduce_slice``, control     19 of 20          19 of 20          19 of 20          19 of 20
``reduce_slice_sat``, all     25 of 30 (FAIL)   27 of 30          27 of 30          not judged
``reduce_slice_sat``, control 19 of 20          19 of 20          19 of 20          not judged
``reduce_frontend``, all      30 of 30          30 of 30          30 of 30          30 of 30
``reduce_frontend``, control  16 of 20          20 of 20          20 of 20          20 of 20
``reduce_top``, all           28 of 30          28 of 30          28 of 30          28 of 30
``reduce_top``, control       19 of 20          19 of 20          19 of 20          19 of 20
``reduce_top_sat``, all       28 of 30          28 of 30          28 of 30          28 of 30
``reduce_top_sat``, control   19 of 20          19 of 20          19 of 20          19 of 20
============================= ================= ================= ================= =================

The 52e56bc column is release 1.2's release run. The 6724cf7 column is
release 1.2.1's release run. CI on a clean clone of the same commit
gave the same counts at the slice, the front end and the top. The 116da3e
columns are release 1.3's release runs of the two grades (levels
``reduce_*_fast`` at 1.1 GHz), on the same RTL and testbench. At 1.1 GHz the
saturating slice's mutants were not judged: its run without mutants fails
on the testbench fault of the run record "The 1.1 GHz grade".

Mutants that the command proves equivalent are left out of each count (one
in the slice's draws and the top's, two in the saturating slice's draw over
all modules).

Survivors of release 1.2 and what catches them now:

===== ====== =========================================== ===================
Level Number Change                                      Caught by
===== ====== =========================================== ===================
slice 12     slab index bit 1 of slot 19 read inverted   tables run
slice 21     bit 4 of slot 17's room dropped             tables run
slice 24     slot 8's gate shut during reset             none (trace below)
slice 2      slot 29 counts an opening beat's entries    none (proof)
slice 16     conversion index cleared in BEAT            none (proof)
slice 96     finish served between a beat's entries      none (trace below)
front 92     slice 3 slot 29's count bit 0 inverted      tables run
front 98     slice 1 slot 23's last-lookup flag          tables run
front 99     slot wait counter gate shut during reset    tables run
front 106    slice 2 slot 8's count bit 3 stuck at 0     tables run
top   0      first flag dropped at slice 1's input       none (trace below)
top   10     ring result data copied on every finish     none (trace below)
top   108    slice 3 slot 14's room written every cycle  none (trace below)
===== ====== =========================================== ===================

Hand-made copies of the RTL with each caught change fail the new scenarios
and pass without it. For example, slot 19's inverted slab bit gave ``tag
3b4e: 8 result beats, expected 32``, slot 17's room gave ``SLAB_WAITS0 reads
325 with six slabs and a list of 20 entries at T = 20 open``, and the slot
wait gate gave ``register SLOT_WAITS (12) reads 0000016b, expected
00000000``.

Survivor 12 was first read as slot 12, and the dispatch stage's unit test
and its proof model that slot. The command's note names bit 37 of the
select's data input, and in its netlist that bit is driven by
``g_slot[19].slab``, because synthesis packs the unpacked slot table with
slot 0 at the top and selects with the inverted slot number. A run that
covered only slot 12 passed on this mutant, so the scenario now converts
slot 19 too. Front end 92 flips its count bit on every lookup of slice 3,
because the inverted bit is fed back while the slot is not written. With the
contributions sent round the slots in one direction, an odd number of flips
came between two lookups of slot 29 and cancelled, so the mutant passed
until the direction alternated.

Survivor 24 cannot be seen at the ports. Slot 8's entry (slab flag, count,
room, slab) keeps its value through the reset, and a probe in a scratch copy
showed ``is_slab`` still set in the first cycle after it. But the front end
holds ``ready`` low for the 256-cycle directory sweep, so the first beat of
slot 8 after a reset always carries ``open``. With ``held_open`` set the
stage reads a count of 0, the room from T and no slab flag, and the same
beat rewrites the entry (``open_write``). The drain reads the slab flag only
of slots in its completion queue, which a reset empties. The unit test
catches the mutant because it reads the table directly.

Survivor 96 only lets a finishing conversion start between the two entries
of a sparse beat into an open slab block (``part`` is 1 only there). The
second entry and the conversion go to different slots and slabs, a finish
always finds a free slab, and completion order is unchanged, so only the
drain's timing moves by a few cycles, which the interface leaves free. The
case occurs eight times in the ring, resets and random runs, which pass on
the mutant. The unit test catches it by its cycle-level checks.

Top 0 drops the held first flag into slice 1, whose only use of
``beat_first`` is to restart the dense beat index. That index is cleared by
a core reset and steps once for each dense beat consumed, and the crossbar
keeps a contribution's beats together, so it is back at 0 at every dense
first beat because a dense contribution is exactly 32 beats. Only a dense
contribution of another length would show the change, and the interface
forbids it. Top 10 copies the returned data on writes and errors as well,
but every node passes the data through unless it serves a mapped read, so
those bytes are the frame's own. Top 108 writes slot 14's room in every
cycle that the slot's gate is open. With a later beat held it writes the
same value, with the opening beat held it writes T before the real write
does, and after a finishing conversion the room is not read until the slot
reopens. A copy of each change passed every run.

Survivors 2 and 16 stay with their proofs (``make dispatch-proofs``) and
inside the bar's allowance.

Release 1.4
-----------

The release runs of bad67d9 drew from the mended RTL and ran the
testbench with the port fault tests in its slab and random runs:

============================= ================= =================
Level and draw                bad67d9, 1.0 GHz  bad67d9, 1.1 GHz
============================= ================= =================
``reduce_slice``, all         27 of 30          27 of 30
``reduce_slice``, control     19 of 20          19 of 20
``reduce_slice_sat``, all     27 of 30          27 of 30
``reduce_slice_sat``, control 19 of 20          19 of 20
``reduce_frontend``, all      30 of 30          30 of 30
``reduce_frontend``, control  19 of 20          19 of 20
``reduce_top``, all           27 of 30          27 of 30
``reduce_top``, control       19 of 20          19 of 20
============================= ================= =================

The slice's survivors are those of release 1.3 (2, 16 and 24 of the all
draw, 96 of the control draw), with their proofs and the dispatch unit
test's broken copies above. Two new survivors sit in the front end's
per-slot T, and both act only while a block's first beat waits at the
crossbar:

- Front end 95 (control) makes the write condition of one slot's T in
  slice 0 true on every allocation in the slice, so that slot takes the
  current T at each later lookup.
- Top 4 (all) clears bit 3 of slot 21's T in slice 3 whenever the slice's
  counts are clocked and the slot is not written.

A first better test (8b52273, a5d0af6) opened another block and looked
the waiting block up again behind the ``THRESHOLD`` write. Copies of the
directory that rewrite every slot's T failed it, but front end 95 still
survived ``signoff run --only bench,mutants``, since the test's block
lands in one slot only. The tables run now goes on with two rounds in
each slice in which one block holds the crossbar grant while 21 and then
7 blocks are looked up at T = 15, T = 0 is written, one more block is
looked up, and the waiting blocks get 15 entries each (7a59bb1). The
sign-off's own mutant benches, built with that testbench, fail with front
end 95 (CONVERSIONS0 reads 1) and top 4 (CONVERSIONS3 reads 1) and pass
without a mutant. With that testbench, ``signoff run
signoff/reduce_frontend.toml --only bench,mutants`` on the 1.0 GHz grade's
front end caught 30 of 30 and 20 of 20. CI on a clean clone of 106692a,
which holds that testbench, ran the mutants check at the three levels: top
28 of 30 and 19 of 20 (survivors 0, 10 and 108, as in release 1.3), front
end 30 of 30 and 20 of 20, slice 27 of 30 and 19 of 20. The release runs ran the testbench of bad67d9,
so the table above gives their counts.

Release 1.5
-----------

The release runs of 588ca0e drew from the RTL with the block's T in the
directory ways and port entries, and ran the testbench with the two new
threshold cases:

============================= ================= =================
Level and draw                588ca0e, 1.0 GHz  588ca0e, 1.1 GHz
============================= ================= =================
``reduce_slice``, all         27 of 30          27 of 30
``reduce_slice``, control     19 of 20          19 of 20
``reduce_slice_sat``, all     27 of 30          27 of 30
``reduce_slice_sat``, control 19 of 20          19 of 20
``reduce_frontend``, all      30 of 30          30 of 30
``reduce_frontend``, control  20 of 20          20 of 20
``reduce_top``, all           28 of 30          28 of 30
``reduce_top``, control       19 of 20          19 of 20
============================= ================= =================

The slice's survivors are those of release 1.3 and 1.4, and the top's are
0, 10 and 108, as in release 1.3. The front end has no survivor. The three
broken copies of the new front end in the run record "Release 1.5" were
written for the new storage of T, not drawn, and the slab run fails on
each.

Ring bridge error finish outside an access
------------------------------------------

A hand-made copy of the ring bridge takes the error finish in every state
but ``ACCESS`` while the core is in reset, in place of ``ACCESS`` alone
(``state != ACCESS`` in the third term of ``finish_error``). The copy
writes the error status into byte 7 of every frame that passes while the
core is in reset. Frames carried out here end with status ``03`` either
way, so only a frame that the engine passes on shows the change.

The ring run's core reset case therefore sends, after its write and read,
three frames inside the same core reset: hop ``01`` and hop ``80`` with
status ``00``, and hop ``00`` with done set (status ``01``). Each must come
back with its hop less one and its other bytes as sent, and the case fails
if the core reset has ended before the last of them returns.

The copy was built in a separate checkout with line 97 of the ring bridge
edited, and ``make bench`` run there with a build folder of its own. The
ring run failed on all three frames, and every other run passed::

    BENCH FAIL cycle 29820: ring frame passed on during a core reset at 01
    returned hop 00 command 01 address 01 status 03, expected 00 01 01 00

The four-state simulator's run of the ring run alone (``make bench-4state``
with the arguments of the ring run's line in ``tb/runs.txt``) failed the
copy with the same three lines and passed the RTL as written. The unchanged RTL passes
``make bench`` and ``make bench-sat``.
