# Metal revision 2 of the slice: a key held only with behavior 3 punts sidoff (13) in place of sidmiss (9)
#
# In release 1.4 sid_punt[2] takes read_punt[2] alone, since neither 9 nor 10 sets bit 2. It now also takes
# read_punt == 0 & sid_miss & (way0_match | way1_match). Both misses and read_punt == 0 are nets of the release
# (_08303_, _08273_), while the key compares exist only merged with behavior 3 in each way's hit. Way 0's
# mismatch is the OR5 _08247_ of not valid, three compare groups (_08225_, _08226_, _08246_) and behavior 3
# (_08227_). Its not valid (net3860) comes 60 um from the east on M6, so the AO21 _08251_ of the second copy of
# the compare stands in for it: not valid or half of locator bit 0's compare, which _08246_ holds in full. Way 1's
# mismatch is the OR5 _08283_ with _08302_ beside it, where AO22 _08280_ merges behavior 3 with one half of
# function bit 11's compare (read_function[11] & !rdata[54], _08279_), so that half is formed again here. The
# groups are taken without the behavior terms:
#
#   way0_match = NOR(_08251_, _08225_) & NOR(_08226_, _08246_)
#   way1_match = NOR(_08276_, _08278_) & NOR(_08281_, _08282_) & !(read_function[11] & _08279_ | _08302_)
#   sid_punt[2] = read_punt[2] | (read_punt == 0 & sid_miss & (way0_match | way1_match))
#
# Cluster spare_sid_table_0 stands 12 um north of the compare gates, nearer than any other, and between them
# and the punt registers. The AOI22 and OAI22 keep their unused inputs on the cluster's ties (high and low).

spare_gate spare_sid_table_0_nor_0 Y rev2_way0_key_a {A _08251_ B _08225_}
spare_gate spare_sid_table_0_nor_1 Y rev2_way0_key_b {A _08226_ B _08246_}
spare_gate spare_sid_table_0_nor_2 Y rev2_way1_key_a {A _08276_ B _08278_}
spare_gate spare_sid_table_0_and_or_invert_0 Y rev2_way1_key_b {A1 _08281_ B1 _08282_}
spare_gate spare_sid_table_0_and_or_invert_1 Y rev2_way1_key_c {A1 {u_sid_table.read_function[11]} A2 _08279_ B1 _08302_}
spare_gate spare_sid_table_0_nand_0 Y rev2_way1_key_bc_n {A rev2_way1_key_b B rev2_way1_key_c}
spare_gate spare_sid_table_0_inverter_0 Y rev2_way1_key_bc {A rev2_way1_key_bc_n}

# either way holds the key
spare_gate spare_sid_table_0_and_or_0 Y rev2_key_match {A1 rev2_way0_key_a A2 rev2_way0_key_b B1 rev2_way1_key_a B2 rev2_way1_key_bc}
spare_gate spare_sid_table_0_inverter_1 Y rev2_key_match_n {A rev2_key_match}

# no earlier punt and no hit
spare_gate spare_sid_table_0_nand_1 Y rev2_miss_n {A _08273_ B _08303_}

# bit 2 of the punt reason, from read_punt[2]'s QN
spare_gate spare_sid_table_0_or_and_invert_0 Y rev2_punt_2 {A1 _00345_ B1 rev2_miss_n B2 rev2_key_match_n}
move_load {sid_punt[2]$_SDFF_PN0_} D rev2_punt_2
