# Writes the DEF of a placed database for the layout picture
# Environment: PICTURE_ODB, PICTURE_DEF
read_db $::env(PICTURE_ODB)
write_def $::env(PICTURE_DEF)
