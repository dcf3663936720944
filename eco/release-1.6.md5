# release 1.6 part DEF, written by make release16-digest
2132bb0bf1a2814f41e90192317cb00e  release-1.6/final/gather_engine.def
