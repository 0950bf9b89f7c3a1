# Metal revision 2 of the top: the IDCODE version field goes from 1 to 2 (0x15E0E001 to 0x25E0E001)
#
# Capture-DR under IDCODE loads bit 28 with 1 and bit 29 with 0 in release 1.4. Both registers keep their
# release cones and take the capture term on top of them:
#
#   capture_idcode = (state == CAPTURE_DR) & (instruction is IDCODE or MBIST_STATUS) & !instruction[3]
#   data_shift[28] = d28 & !capture_idcode
#   data_shift[29] = d29 | capture_idcode
#
# where d28 and d29 are the release's next states (_04198_, _04197_), state == CAPTURE_DR is the AND3 _11077_
# in front of the capture fan-out, _11070_ decodes instructions 1 and 9 and _11095_ is instruction[3]. The TAP
# has no spares of its own, and spare_counters_1 stands 45 um west of it, nearer than any other cluster. TCK
# runs at 25 MHz, so the wire to the cluster and back costs no slack worth counting.

spare_gate spare_counters_1_nand_0 Y rev2_capture_id_n {A _11077_ B _11070_}
spare_gate spare_counters_1_nor_0 Y rev2_capture_idcode {A rev2_capture_id_n B _11095_}

# bit 28 cleared
spare_gate spare_counters_1_inverter_0 Y rev2_idcode_28_n {A _04198_}
spare_gate spare_counters_1_nor_1 Y rev2_idcode_28 {A rev2_idcode_28_n B rev2_capture_idcode}
move_load {u_tap.data_shift[28]$_DFFE_PP_} D rev2_idcode_28

# bit 29 set
spare_gate spare_counters_1_nor_2 Y rev2_idcode_29_n {A _04197_ B rev2_capture_idcode}
spare_gate spare_counters_1_inverter_1 Y rev2_idcode_29 {A rev2_idcode_29_n}
move_load {u_tap.data_shift[29]$_DFFE_PP_} D rev2_idcode_29
