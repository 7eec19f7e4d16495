RTL freeze
==========

The RTL is frozen at commit 681131e. The first full pass through layout and
sign-off called for three RTL changes, all made before that commit. No run
since has called for another.

RTL changes called for by the first pass
----------------------------------------

======= ======================== ===============================================
Commit  File                     Report line that called for it
======= ======================== ===============================================
2fd1fca ``frontend_directory``   ``error run: with no mutant on, run
                                 test=sparse,seed=2 of reduce_tb does not pass
                                 on the RTL as Yosys reads it``
505ec6f ``reduce_slice``         four-state reset check: the release slot was
                                 unknown between blocks and the front end's
                                 free map offered a slot still in use
681131e ``frontend_free_slots``  four-state reset check: a shift by an unknown
                                 released slot spread X over the whole map
                                 while ``release_valid`` was low
======= ======================== ===============================================

The mutant record and the scan record give the runs in full.

Areas at freeze
---------------

Cell areas count standard cells without taps, end caps and fill. Synthesized
figures are from the synthesis database (``1_synth.odb``), placed figures
after detailed placement (``3_place.odb``) and routed figures from the final
database (``6_final.odb``). The partitions are from commit 4b640f4, the top
from commit fe32240. ``make level-areas`` prints every figure, reading each
database with ``scripts/level_areas.tcl``.

============= ====================== ====================== ====================== =========== ===========
Level         Synthesized            Placed                 Routed                 Macros um2  Core um2
============= ====================== ====================== ====================== =========== ===========
slice         18,688 cells, 2,744.8  19,931 cells, 3,181.7  22,541 cells, 3,417.4  2,528.1     10,981.1
front end     22,304 cells, 3,549.7  24,358 cells, 4,225.7  29,591 cells, 4,669.8  750.1       9,242.7
top (own)     13,404 cells, 2,644.7  17,461 cells, 3,533.3  31,314 cells, 4,640.3  55,856.7    82,448.2
============= ====================== ====================== ====================== =========== ===========

The top's macro area holds the five partitions and the two buffer SRAMs.
All levels together place 121,543 cells (four slices, the front end and the
top's own) and finished with 151,069 in the layout of the freeze. The top's
third routing pass (routing record of the top) took the top's own cells from
31,314 to 20,062 at the end, of which 1,062 are hold buffers, counted by
``make clock-figures`` on the layout that the release run of commit c3ffae2
builds.

The outline that follows
------------------------

- Slice, 130.2 x 86.1 um: 18,688 synthesized cells at 48% utilization in the
  126:83 shape of the specification, 54.6% once routed.
- Front end, 52.0 x 184.3 um: 22,304 cells at 52% (59.4% once routed), as tall as the slice
  array (two slices and a 12 um channel).
- Top, 412.6 x 206.3 um: the partitions' views with 12 um channels, the
  4.32 um port strip west of the front end and the 55 um east region, at the
  2:1 shape.
