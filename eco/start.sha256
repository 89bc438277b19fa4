be8091d656e8006094b857fb0d3322d1456b1d19ffd0d4ae304be06482b535db  build/pnr/urr_top/6_finish.def
