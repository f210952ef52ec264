# repair in an ECO changes the cells of failing paths alone, and moves none of the others
proc hook_eco_repair_options {} {
    return [list -few_cells -skip_cell_moves]
}
