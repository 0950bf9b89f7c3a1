# Release 1.4's routed levels, the base of metal revision 2: sha256sum of the files that release 1.4 signs, from its make signoff run
658897df6966bdf2bdf75f80270c14045539b2642c62204c9a6ec403d7767069  build/sre_slice/final.odb
453570655d9defe7804a0ac5425cfb54d302463433cedc25f8d913db3a5f4715  build/sre_slice/final.gds
9fb6024a834e007dec2ee5127de6ee8a8372fd8b3d86ad2b505fc9ee9ff54245  build/sre_slice/final.v
c706c565228509575c69377d47db90160540f69ffb5320c94b3e3ab41ae1575c  build/sre_top/final.odb
e1a0150ff77383e50c545313fa35fb902c855cf771eb52d682cf6f9108e7c2d8  build/sre_top/final.gds
aa7268cbdf718c530962c533207f6f2235158c36fd5b87fc9cf6dc20a35d0e13  build/sre_top/final.v
