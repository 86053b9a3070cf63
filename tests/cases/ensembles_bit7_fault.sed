# Bit 7 of each slice's ring copy of ENSEMBLES held at 0
s/status_ensembles <= status_hold\[RING_W-1:0\];/status_ensembles <= status_hold[RING_W-1:0] \& 16'hff7f;/
