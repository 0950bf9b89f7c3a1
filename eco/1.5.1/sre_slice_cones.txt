res_data[0].D
res_data[10].D
res_data[11].D
res_data[12].D
res_data[13].D
res_data[14].D
res_data[15].D
res_data[16].D
res_data[17].D
res_data[18].D
res_data[19].D
res_data[1].D
res_data[20].D
res_data[21].D
res_data[22].D
res_data[23].D
res_data[24].D
res_data[25].D
res_data[26].D
res_data[27].D
res_data[28].D
res_data[29].D
res_data[2].D
res_data[30].D
res_data[31].D
res_data[32].D
res_data[33].D
res_data[34].D
res_data[35].D
res_data[36].D
res_data[37].D
res_data[38].D
res_data[39].D
res_data[3].D
res_data[40].D
res_data[41].D
res_data[42].D
res_data[43].D
res_data[44].D
res_data[45].D
res_data[46].D
res_data[47].D
res_data[48].D
res_data[49].D
res_data[4].D
res_data[53].D
res_data[54].D
res_data[55].D
res_data[56].D
res_data[57].D
res_data[58].D
res_data[59].D
res_data[5].D
res_data[60].D
res_data[61].D
res_data[62].D
res_data[63].D
res_data[6].D
res_data[7].D
res_data[8].D
res_data[9].D
res_tag[0].D
res_tag[10].D
res_tag[11].D
res_tag[12].D
res_tag[13].D
res_tag[14].D
res_tag[15].D
res_tag[1].D
res_tag[2].D
res_tag[3].D
res_tag[4].D
res_tag[5].D
res_tag[6].D
res_tag[7].D
res_tag[8].D
res_tag[9].D
ring_out_data[0].D
ring_out_data[10].D
ring_out_data[11].D
ring_out_data[12].D
ring_out_data[13].D
ring_out_data[14].D
ring_out_data[15].D
ring_out_data[16].D
ring_out_data[17].D
ring_out_data[18].D
ring_out_data[19].D
ring_out_data[1].D
ring_out_data[20].D
ring_out_data[21].D
ring_out_data[22].D
ring_out_data[23].D
ring_out_data[24].D
ring_out_data[25].D
ring_out_data[26].D
ring_out_data[27].D
ring_out_data[28].D
ring_out_data[29].D
ring_out_data[2].D
ring_out_data[30].D
ring_out_data[31].D
ring_out_data[32].D
ring_out_data[33].D
ring_out_data[34].D
ring_out_data[35].D
ring_out_data[36].D
ring_out_data[37].D
ring_out_data[38].D
ring_out_data[39].D
ring_out_data[3].D
ring_out_data[40].D
ring_out_data[41].D
ring_out_data[42].D
ring_out_data[43].D
ring_out_data[44].D
ring_out_data[45].D
ring_out_data[46].D
ring_out_data[47].D
ring_out_data[48].D
ring_out_data[49].D
ring_out_data[4].D
ring_out_data[50].D
ring_out_data[51].D
ring_out_data[52].D
ring_out_data[53].D
ring_out_data[54].D
ring_out_data[55].D
ring_out_data[56].D
ring_out_data[57].D
ring_out_data[58].D
ring_out_data[59].D
ring_out_data[5].D
ring_out_data[60].D
ring_out_data[61].D
ring_out_data[62].D
ring_out_data[63].D
ring_out_data[64].D
ring_out_data[65].D
ring_out_data[66].D
ring_out_data[67].D
ring_out_data[68].D
ring_out_data[69].D
ring_out_data[6].D
ring_out_data[70].D
ring_out_data[71].D
ring_out_data[72].D
ring_out_data[73].D
ring_out_data[74].D
ring_out_data[78].D
ring_out_data[79].D
ring_out_data[7].D
ring_out_data[8].D
ring_out_data[9].D
