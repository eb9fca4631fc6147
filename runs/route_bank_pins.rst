Detailed routing at the west inner banks
========================================

The first pass of the back half took the placed design of ``place_first`` through the clock
stage and global routing without overflow (6 gcell edges over the adjusted capacity, all with
free tracks). Detailed routing then stopped after five rounds with 589 violations, which the
router judged not to converge::

    [INFO DRT-0199]   Number of violations = 589.
    [WARNING DRT-9910] 589 violations are left after 5 rounds; this layout does not close.

Every marker lay on M4 between x = 44.195 and 44.218 um, beside the pins of ``u_bank1`` and
``u_bank3``, the inner macros of the west bank block, and every one paired a bank signal net
with VDD or VSS:

================================  =====
Violation                         Count
================================  =====
Metal spacing                     210
Short                             154
End-of-line keep-out              106
End-of-line spacing               57
Corner spacing                    54
Cut spacing (V4)                  8
================================  =====

Cause
-----

Both macros stand at x = 44.170 um in orientation N, so their 24 nm pins span 44.170 to
44.194 um. The M5 track at 44.172 um falls inside that span, and the router reaches each pin by
a V4 cut dropped into it. The cut's M4 enclosure runs past the pin into the gap before the
macro's M4 supply rectangles, which start 48 nm inside its edge. The east inner macros at
x = 160.174 um have no M5 track inside their pins, are reached on M4 from outside, and gave no
marker.

Fix
---

As a test, ``u_bank1`` and ``u_bank3`` were moved 8 nm east in a copy of the placed database, so
their pins span 44.178 to 44.202 um, between the tracks at 44.172 and 44.220 um. The same
clock, global and detailed routing then closed:

==============================  ===========  ===========
Figure                          Before       After
==============================  ===========  ===========
Detailed-route violations       589          0
Router rounds                   5 (halted)   converged
Setup slack, func SS (ps)       --           +40.2
Hold slack, func FF (ps)        --           +4.4
==============================  ===========  ===========

The lasting fix belongs to the macro placement, which must keep every macro's pin span clear of
the M5 tracks. Until it does, the back half is run on the shifted copy.
