# ============================================================================
# spare_connections.txt  Spares used by release 1.3 and their new connections
# ============================================================================
# One row moves one pin onto one net: an existing net of release 1.2's final
# DEF, or a new net named eco_*. Existing nets were found by their function
# with eco/net_functions.py and the spares by place with eco/spare_query.py.
# A used spare's pins that no row names keep their planned connection, so
# the unused inputs of a four-input gate stay on the cluster's tie-low net.
#
# Existing nets (A is access_addr, W access_write, P pending, EA the answer
# of a detector entry read, S a hit on STATUS, ERR access_err of release 1.2)
#   _000264_ _000265_ _000266_ _000267_   ~A[4] ~A[5] ~A[6] ~A[7]
#   _044923_   A[15:8] == 0                _028832_   A[3:0] == 0
#   _056243_   S, A == 0x000C              _015772_   ~W
#   _015771_   ~P                          _057337_   EA
#   _063377_   ~P & ~EA                    _074364_   ~ERR
#   _063518_   ~(P & W & S), a write of STATUS
#   net6081    ~access_wdata[24]
#   _076385_   ~(rdata_hold[0] next state of release 1.2)
#   _076389_   ~(rdata_hold[24] next state of release 1.2)
#   net23498   synchronized core reset, active low
#   net23530   its complement
#   net10926   the capture term of the configuration gate's enable
#
# The flag register holds the flag itself, as the synthesized reference
# does, and its QN output is inverted for every reader. It is the spare flop
# that follows a lockup latch in its chain, so that no other spare flop
# feeds a register that the equivalence check pairs.
#
# A net of "-" leaves the pin open: the two inverters that drove the read
# data registers are left off the path.
#
# instance                          pin   net

# Decode of 0x0020, next to the address registers
spare_r5_c04_nand2_0                A     _000264_
spare_r5_c04_nand2_0                B     _000266_
spare_r5_c04_nand2_0                Y     eco_revision_low_n
spare_r5_c04_nor2_0                 A     eco_revision_low_n
spare_r5_c04_nor2_0                 B     _000265_
spare_r5_c04_nor2_0                 Y     eco_revision_low
spare_r5_c04_nand2_1                A     eco_revision_low
spare_r5_c04_nand2_1                B     _000267_
spare_r5_c04_nand2_1                Y     eco_revision_field_n
spare_r5_c04_nand2_2                A     _044923_
spare_r5_c04_nand2_2                B     _028832_
spare_r5_c04_nand2_2                Y     eco_revision_outer_n
spare_r5_c04_nor2_1                 A     eco_revision_field_n
spare_r5_c04_nor2_1                 B     eco_revision_outer_n
spare_r5_c04_nor2_1                 Y     eco_revision_hit

# Read of REVISION, and the error term without it, ~ERR | read of REVISION
spare_r5_c04_oai22_0                A1    eco_revision_hit
spare_r5_c04_oai22_0                B1    _015772_
spare_r5_c04_oai22_0                Y     eco_revision_read_n
spare_r5_c04_inv_0                  A     eco_revision_read_n
spare_r5_c04_inv_0                  Y     eco_revision_read
spare_r5_c04_xnor2_0                A     _074364_
spare_r5_c04_xnor2_0                B     eco_revision_read_n
spare_r5_c04_xnor2_0                Y     eco_access_error_n

# Answer of a register access, not of an entry read
spare_r5_c04_nor2_2                 A     _015771_
spare_r5_c04_nor2_2                 B     _057337_
spare_r5_c04_nor2_2                 Y     eco_register_answer
spare_r5_c04_buf_1                  A     _015771_
spare_r5_c04_buf_1                  Y     eco_pending_n

# Error answer: none on a read of REVISION
spare_r5_c05_nor2_0                 A     _063377_
spare_r5_c05_nor2_0                 B     eco_revision_read
spare_r5_c05_nor2_0                 Y     eco_error_answer
_137101_                            A2    eco_error_answer

# Read data bit 0: REVISION
spare_r5_c05_nand2_1                A     eco_register_answer
spare_r5_c05_nand2_1                B     eco_revision_read
spare_r5_c05_nand2_1                Y     eco_revision_answer_n
spare_r5_c05_nand2_2                A     _076385_
spare_r5_c05_nand2_2                B     eco_revision_answer_n
spare_r5_c05_nand2_2                Y     eco_read_bit0
u_regfile.rdata_hold[0]$_DFFE_PP_   D     eco_read_bit0
_135872_                            Y     -

# Read data bit 24: STATUS[24]
spare_r5_c04_aoi22_0                A1    _056243_
spare_r5_c04_aoi22_0                A2    _015772_
spare_r5_c04_aoi22_0                Y     eco_status_read_n
spare_r5_c04_buf_0                  A     eco_error_state
spare_r5_c04_buf_0                  Y     eco_error_flag
spare_r5_c05_nand2_0                A     eco_register_answer
spare_r5_c05_nand2_0                B     eco_error_flag
spare_r5_c05_nand2_0                Y     eco_error_read_n
spare_r5_c05_oai22_0                A1    eco_status_read_n
spare_r5_c05_oai22_0                A2    eco_error_read_n
spare_r5_c05_oai22_0                B1    _076389_
spare_r5_c05_oai22_0                Y     eco_read_bit24
u_regfile.rdata_hold[24]$_DFFE_PP_  D     eco_read_bit24
_135876_                            Y     -

# Access error flag: set, clear by writing 1, core reset
spare_r5_c03_nor2_0                 A     eco_pending_n
spare_r5_c03_nor2_0                 B     eco_access_error_n
spare_r5_c03_nor2_0                 Y     eco_error_set
spare_r5_c03_oai22_0                A1    _063518_
spare_r5_c03_oai22_0                A2    net6081
spare_r5_c03_oai22_0                B1    net23498
spare_r5_c03_oai22_0                Y     eco_error_keep_n
spare_r5_c03_inv_0                  A     eco_error_keep_n
spare_r5_c03_inv_0                  Y     eco_error_keep
spare_r5_c03_inv_1                  A     spare_r4_c02_sdf_1_scan_qn
spare_r5_c03_inv_1                  Y     eco_error_state
spare_r5_c03_aoi22_0                A1    eco_error_state
spare_r5_c03_aoi22_0                A2    eco_error_keep
spare_r5_c03_aoi22_0                B1    net23498
spare_r5_c03_aoi22_0                B2    eco_error_set
spare_r5_c03_aoi22_0                Y     eco_error_next_n
spare_r5_c03_inv_2                  A     eco_error_next_n
spare_r5_c03_inv_2                  Y     eco_error_next
spare_r4_c02_sdf_1                  D     eco_error_next

# The flag's clock gate opens on the configuration gate's three terms
spare_r5_c03_nor2_1                 A     net23530
spare_r5_c03_nor2_1                 B     net10926
spare_r5_c03_nor2_1                 Y     eco_error_enable_n
spare_r5_c03_nand2_0                A     eco_error_enable_n
spare_r5_c03_nand2_0                B     eco_pending_n
spare_r5_c03_nand2_0                Y     eco_error_enable
spare_r4_c02_icg_0                  ENA   eco_error_enable
