# Release 1.2's final DEF, from both clean builds of be3c35e (run 20)
fc780dec100687ff3c46b0e6635f90f4dd475c63d14d73b6cde33d5f82ba7648  build/imd/final/imd_final.def
