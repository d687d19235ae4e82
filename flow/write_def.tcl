# DEF of a database, for the placement picture
read_db $::env(PICTURE_ODB)
write_def $::env(PICTURE_DEF)
