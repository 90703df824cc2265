# MACRO VIEWS PER CORNER
array set macro_libraries {slow {} fast {}}
