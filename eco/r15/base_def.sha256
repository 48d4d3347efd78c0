# Release 1.4's final DEF, from both clean builds of 9fb6186 (run 31)
d124efe261b030f78aaee9017d95c47a69b20f472b4dfd2259fcff8a864490b1  build/imd_r14/final/imd_final.def
