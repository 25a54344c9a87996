# DEF of a database, for the digest of its placement and wiring
read_db $::env(DIGEST_DB)
write_def $::env(DIGEST_DEF)
