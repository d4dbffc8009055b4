# Move trk_valid 0.072 um east along the south edge
s/^\(south  trk_valid  *output M5  *\)151\.452$/\1151.524/
