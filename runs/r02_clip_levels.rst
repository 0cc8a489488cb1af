R02: number of clip levels
==========================

Both levels were synthesized with the slow-corner library at each number of
clip levels that the RTL accepts, from a copy of ``rtl/tmu_pkg.sv`` with
only ``CLIP_LEVELS`` changed (``make synth-pipe`` and ``make synth-top``
with the level's JSON pointing at the copy). Counts exclude the SRAMs and,
at the top, the partitions.

===============  ==========  ===========  ======  ===========  ===========  ======
``CLIP_LEVELS``  pipe cells  pipe area    flops   top cells    top area     flops
===============  ==========  ===========  ======  ===========  ===========  ======
6                11,510      183,936 um2  1,800   6,398        153,791 um2  2,409
8                11,359      180,483 um2  1,776   6,263        151,239 um2  2,373
10               11,233      178,054 um2  1,744   6,112        148,560 um2  2,337
12               11,238      178,233 um2  1,746   6,105        148,355 um2  2,337
===============  ==========  ===========  ======  ===========  ===========  ======

More clip levels add region comparators but narrow the tile coordinates
(``TILE_BITS`` is 11 at 6 levels and 7 from 10 levels on), which shrinks
the tags, the comparators and the request path more than the region test
grows. Six levels come nearest the planned 17,500 and 13,000 cells, so the
package now says 6. Both levels stay well below the plan at every setting,
and the specification states the corrected planned sizes.
