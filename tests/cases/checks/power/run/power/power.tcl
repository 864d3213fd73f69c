set ::so::libs [list "KIT_LIB"]
