# Model estimate window of five lanes
s/return (lane < 6) ? estimate_place(layer, index, lane) : -1;/return (lane < 5) ? estimate_place(layer, index, lane) : -1;/
