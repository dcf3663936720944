# release 1.0 DEF, written by make base-digest
395d9f5a2ac61f763908287cb75b5be4  gather_engine/final/gather_engine.def
