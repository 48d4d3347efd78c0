# Release 1.3's final DEF, from both clean builds of 840f6a6 (run 24)
7c8230eb497f82f0e47e2ab3efc04eb1d522c5151f28297a6e00d85cd6ad45ff  build/imd_r13/final/imd_final.def
