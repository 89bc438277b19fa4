553e04e5bb669f43454211360e1ebc9757c405370ee8d846efb500c946a419d7  build/pnr/urr_top_eco2/6_finish.def
