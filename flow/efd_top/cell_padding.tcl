# AO332 has its eight inputs in one row of short M1 pins, and two of them side by side, or one above another,
# leave M2 no way in; each gets two sites of room on either side at every legalization
set_placement_padding -masters [get_lib_cells */AO332*] -left 2 -right 2
