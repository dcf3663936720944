read_db $::env(ODB)
write_guides $::env(GUIDES)
