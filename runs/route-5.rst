route-5: global routing overflow and the network pins
======================================================

Four builds in a row (commits 8a9ab3b to 0b5cc9a and two trials) stopped in
the routing step, where global routing left overflow after a repair round,
although route-4 had routed. The router's reports placed the peaks at the
two narrow gaps between the north band's columns (883 and 1,283 um, up to
155% of the tracks) and in the strip above the band, and named mostly clock
nets with the tree's wide spacing rule among the nets there.

The transmit streams' pins stood in those narrow gaps, so their logic was
drawn into the strip above the band, and every net between that logic and
the core had to pass a 60 um channel that also carries the banks' side pins.
All four streams now share the 238 um gap between the band and the east
column, and the tree's nets take the normal spacing rule (commit 2b83cc3).
The build then routed with no overflow and no router violations. Two builds
from the same inputs gave the same layout, so the flow repeats.

Two further trials did not route and were not kept: the clk_dsp reset
synchronizer moved to the centre of its stages after global placement (its
output then drove only 4 cells at that point, so the move did nothing
useful), and a hold margin of 0.05 ns with a reset bound ending at the
synchronizer's clear pins. Each changed synthesis or placement, and global
routing then overflowed at other places (the southwest front end, 172%).
The layout is close to the limit of met1 to met4 at 79% of the free core:
the routed peaks stay near 138% in builds that route.

Hold repair is the largest single addition to the layout. The final
database has about 12,000 hold cells, and 7,400 of their loads are scan
inputs: the chains were stitched by location before the tree, so many hops
join flops on different leaves or behind different clock gates.

A reorder of the chains after the tree was tried on a copy of the flow
(not taken into it): each chain kept its flops and ends, and was ordered
in 60 um tiles along the first stitch's serpentine, with the flops of one
clock net together in each tile. The hold repair after the tree then added
1,161 cells instead of 3,339, but global routing of that build overflowed
at the southwest front end (162%). Grouping whole clock nets without tiles
overflowed worse (203% at the west edge), since a per-line bank's clock
net spans up to 1.8 mm. The reorder needs a layout with more routing room
to be judged.
