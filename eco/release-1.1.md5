# release 1.1 DEF as signed off in signoff-4
0a11cfd92a682b5ddfed7ad5a15499db  release-1.1/final/gather_engine.def
