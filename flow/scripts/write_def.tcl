read_db 7_place.odb
write_def 7_place.def
