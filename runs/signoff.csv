name,figure,value
cache_slice,cell_area_um2,7180.26
cache_slice,core_area_um2,49070.8
cache_slice,die_area_um2,56556.2
cache_slice,synth_cells,26574
