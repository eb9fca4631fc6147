Placement seeded by the plan's regions
======================================

The first placement put the divider, the rotator and the ring node away from the regions that the
plan gives them and spread the classifier over most of the die. This run tested whether starting
each unit in its region improves the result. Every register was given the region of its unit
(bank engines in their pair's channel, lanes and router north, drain, divider, rotator and
settings in the middle, classifier, result FIFO and stream output south, ring node and bridge in
the north-west band). Every other cell took the region of the nearest register that it feeds.
Cells were then spread at random over their region, and global placement went on from there,
with all else as in ``place_first``. The seeding script was a trial and is not part of the flow.

===========================================  ==============  ==============
Figure                                       place_first     place_seeded
===========================================  ==============  ==============
Setup, func, worst slack                     +23.7 ps        +22.7 ps
Hold, ideal clocks                           +13.2 ps        +2.5 ps
Setup, shift, worst slack                    +458.3 ps       +382.6 ps
Legalized wire length (HPWL)                 209,851 um      304,022 um
Global route wire length                     321,648 um      428,044 um
Global route overflow, first pass            843 tracks      2,304 tracks
Die above the detailed router's capacity     1.1%            2.0%
Classifier registers, vertical spread        5 to 112 um     1 to 61 um
===========================================  ==============  ==============

The units stayed near their regions, but the wires grew by a third and the first routes
overflowed nearly three times as often, with no gain in slack. The settings registers feed the
rotator and every classifier region, and the router feeds all eight banks, so splitting them
across the die lengthens more nets than it shortens. The flow therefore keeps placement free
inside the floorplan. The spread of the classifier's registers is left to the clock tree, whose
trunk report will show whether that region's tree stays within its 150 ps.

On this run the floorplan check first lost chain 7: repair had hung a scan input on a pair of
clock inverters after its driver. The chain trace now passes through any single-input cell.
