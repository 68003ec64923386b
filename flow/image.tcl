# Picture of the design, cells, macros and signal wires without the supply nets
read_db $::env(ODB_IN)
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(IMAGE)
