# MACRO VIEWS PER CORNER
# The register file has a typical view only, which both corners take.
set register_file build/hlb_top/fakeregfile_128x64.lib
array set macro_libraries [list slow [list $register_file build/hlb_chan/hlb_chan_slow.lib] \
  fast [list $register_file build/hlb_chan/hlb_chan_fast.lib]]
