# The picture is drawn by KLayout from a DEF (picture.py): the GUI's save_image
# writes nothing when openroad runs without a display.
read_db $::env(ODB)
write_def $::env(DEF)
