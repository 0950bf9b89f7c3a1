u_tap.data_shift[28].D
u_tap.data_shift[29].D
