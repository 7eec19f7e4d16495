# ORFS repairs setup at the floorplan without the flow's dont-use list, and
# its Vt swaps there put RVT into a grade that is to have none.
set_dont_use $::env(DONT_USE_CELLS)
