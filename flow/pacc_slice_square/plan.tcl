# macro plan
# The four bank pairs stand in the corners, each pair facing across a 32 um channel that holds its
# two engines. The tables stand flush with the north edge in the 39.2 um column between the north
# pairs, and the middle band between the pairs is open to the logic, the trunk and the side pins.
# The tables' lane gap of 18.4 um lets each table's keep-out meet that of the bank beside it,
# where 16 um would leave a strip of rows 1 um wide that no strap reaches.
set bank_arrangement corners
set bank_channel 32.0
set bank_gap 14.0
set table_place north
set table_gap 18.4

# power grid
# The base's pitches, with the offsets moved by the square's shift of the clock pin row and the
# centre line, so that the straps keep their phase to the trunk and the pins.
set strap_pitch 5.4
set m6_offset 3.366
set m9_pitch 10.8
set m9_offset 8.048

# clock trunk
set trunk_buffer_spacing 40.0

# hold
set hold_floor 9.0

# floorplan check
set check_aspect 1.0
set check_gap_blockages 0
