# release 1.1 (3242daa): its final DEF and netlist, rebuilt at eight threads by its ECO on release 1.0
4a477a426a7a7df026aa2f2378e35bdfbdbe3d811d61dc874a80d97cb48348fe  build/eco/final.def
9622eae09f796701e2c37644376d5160e323bc348a6ccbe3b0032b28fd369608  build/eco/final.v
