name,figure,value
giske_tas,synth_cells,104636
