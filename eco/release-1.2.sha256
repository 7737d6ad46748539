# release 1.2 (1df9e6b): its final DEF and netlist, rebuilt at eight threads by its metal-only change on release 1.1
cbcf6c41bc244fdf0d2ebb8751facd7444f782705ceb192a2859b920167f492c  build/metal/final.def
4741481e9be4edce41dc23cdee2497be8434b56b5239a2dc54371fcb23403dbf  build/metal/final.v
