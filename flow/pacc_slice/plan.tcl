# macro plan
# Two facing pairs of banks on each side, one above the other, with the trunk and the side pins
# in the gap between them. The tables stand flush with the north edge on either side of the
# photon pins.
set bank_arrangement stacked
set bank_channel 35.0
set bank_gap 14.0
set table_place north
set table_gap 16.0

# power grid
# M6 and M8 share one strap pitch, with each M8 strap centred over an M6 strap of its own net.
set strap_pitch 5.4
set m6_offset 1.206
# The M9 pitch and offset put a VDD and a VSS strap wholly over every macro flush with a core
# edge, the west and east banks and both tables, each strap at least 0.37 um inside the macro.
# The 10.8 um pitch of release 1.4 has no offset that does this at both side edges.
set m9_pitch 9.18
set m9_offset 1.24

# clock trunk
# The input and banks gates take the trunk end without a tap buffer, since their local gates
# add a stage below them.
set trunk_buffer_spacing 40.0
set untapped_gates {input banks}

# A write-behind group of 63 registers on one buffer meets the 50 ps slew limit of the tuning only
# in the fastest flavour, and then stands 10 to 13 ps ahead of its bank's loop gates, so the base
# splits local groups of more than 48 registers over two buffers.
set local_split_registers 48

# hold
# Sign-off reads hold up to 3 ps below the routed timing for two causes. The port budgets'
# reference register, chosen when the constraints are read, moves every port of a clock by about
# 1 ps, so the routed timing reads the extraction first and chooses it as sign-off does. The
# router's extraction puts about 10% more capacitance on the wires than sign-off's, so it reads
# the hold of short paths up to 2.8 ps better, and hold is mended to a floor of 3 ps over the
# whole layout. These are the square's settings; the 9 ps floor of releases 1.3 and 1.4 cost the
# base 386 hold buffers.
set hold_floor 3.0
set spef_before_sdc 1

# floorplan check
set check_aspect 1.5
set check_gap_blockages 2
