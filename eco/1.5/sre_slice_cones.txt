sid_punt[2].D
