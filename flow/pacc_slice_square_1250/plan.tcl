# The square built against the 1.25 GHz grade starts from the macro plan, grid, trunk and hold
# settings of the square built against 888.8 ps (flow/pacc_slice_square/plan.tcl), copied here so
# that a change for 800 ps leaves that layout as it is.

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
# M6 and M8 keep the base's pitch and offset from the core's south-west corner. M9 takes the
# base's pitch with an offset of its own, which puts a VDD and a VSS strap wholly over each of the
# ten macros, all flush with a core edge, each strap at least 0.26 um inside the macro. In release
# 1.4 a first VDD strap 5 um east of the west banks gave 3.01% of drop at the north-west bank.
set strap_pitch 5.4
set m6_offset 1.206
set m9_pitch 9.18
set m9_offset 1.75

# clock trunk
# The input and banks gates take the trunk end without a tap buffer, since their local gates
# add a stage below them.
set trunk_buffer_spacing 40.0
set untapped_gates {input banks}
set local_split_registers 64

# hold
# Sign-off reads hold up to 3 ps below the routed timing for two causes. The port budgets'
# reference register, chosen when the constraints are read, moves every port of a clock by about
# 1 ps, so the routed timing reads the extraction first and chooses it as sign-off does. The
# router's extraction puts about 10% more capacitance on the wires than sign-off's, so it reads
# the hold of short paths up to 2.8 ps better, and hold is mended to a floor of 3 ps over the
# whole layout.
set hold_floor 3.0
set spef_before_sdc 1

# floorplan check
set check_aspect 1.0
set check_gap_blockages 0
