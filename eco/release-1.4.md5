# release 1.4 grade DEF as signed off in signoff-8
26fa6fff19349707641a982a9e90e773  gather_engine_8800/final/gather_engine.def
