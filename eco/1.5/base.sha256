# Release 1.4's routed levels, the base of metal revision 2: sha256sum of the files that release 1.4 signs, in the build folder of its make signoff run (c361349)
658897df6966bdf2bdf75f80270c14045539b2642c62204c9a6ec403d7767069  build/sre_slice/final.odb
453570655d9defe7804a0ac5425cfb54d302463433cedc25f8d913db3a5f4715  build/sre_slice/final.gds
9fb6024a834e007dec2ee5127de6ee8a8372fd8b3d86ad2b505fc9ee9ff54245  build/sre_slice/final.v
e55b7cda01800ce02404cca4929c5cac1f2540c8c5aaede939b760b705f0def0  build/sre_top/final.odb
87f37edcecc5d152fe2e0e17c471dd1b7aeff45c663f076d5382acbc5aa6c3d6  build/sre_top/final.gds
bf74441c6c3a637804d10ebb1bcf20767e40186ebf21ea494c1b61326814ca14  build/sre_top/final.v
