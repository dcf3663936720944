# release 1.3 part DEF as signed off in signoff-7
656b1b5c4bbb741563308b12df035eb6  release-1.3/final/gather_engine.def
