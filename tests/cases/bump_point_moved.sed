# One VDD source point 1 nm east of the strap centre that the grid reports.
s/\["M9", 113\.457, 32\.510\]/["M9", 113.458, 32.510]/
