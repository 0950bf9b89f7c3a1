s/\.A(rev2_1_result_off)/.A(_00286_)/
