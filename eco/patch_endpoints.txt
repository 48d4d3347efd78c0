# patch_endpoints.txt  Pins of the release 1.3 patch whose worst paths
# make change-paths lists, on the change's layout and on release 1.2's.
# One pin a line, as a timer pattern (brackets escaped). An input pin is
# timed to, an output pin from.
u_regfile.rdata_hold\[0\]$_DFFE_PP_/D
u_regfile.rdata_hold\[24\]$_DFFE_PP_/D
u_regfile.err_hold$_DFFE_PP_/D
spare_r4_c02_sdf_1/D
spare_r4_c02_sdf_1/QN
spare_r4_c02_icg_0/ENA
