# release 1.6 part DEF, written by make release16-digest
7ceb629076db959d78393ad4e5b7317c  release-1.6/final/gather_engine.def
